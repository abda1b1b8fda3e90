# speed grade 1G
# make grade-1g-TARGET makes TARGET of the 1G grade in its own build folder.
GRADE_1G_BUILD := $(BUILD)/grade_1g

grade-1g-%:
	+$(MAKE) --no-print-directory BUILD=$(GRADE_1G_BUILD) GRADE=_1g $*

# stepping C0
# make c0-TARGET makes TARGET of the C0 top in its own build folder, on the B0 partitions of
# the main build folder, which it brings up to date first.
C0_BUILD := $(BUILD)/c0
C0_MAKE = $(MAKE) --no-print-directory BUILD=$(C0_BUILD) GRADE=_c0 MAIN_BUILD=$(BUILD)

c0-%:
	+$(MAKE) --no-print-directory eco-part
	+$(C0_MAKE) $*

# a grade's or stepping's design descriptions alone (make c0-designs, make grade-1g-designs)
designs: $(GRADE_DESIGNS)

.PHONY: designs

ifeq ($(GRADE),_1g)
# design descriptions at 1.000 ns
$(GRADE_PART_DESIGN): designs/mro_part.json scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $< $@ --clock clk_core=1.0 \
		--config flow/mro_part$(GRADE)/config.mk --sdc constraints/mro_part$(GRADE)_func.sdc

$(GRADE_TOP_DESIGN): $(BUILD)/rc/src/design.json scripts/grade_design.py
	python3 scripts/grade_design.py $< $@ --clock clk_core=1.0 \
		--config flow/kratie_mro$(GRADE)/config.mk --sdc constraints/kratie_mro$(GRADE)_func.sdc
endif

ifeq ($(GRADE),_c0)
# the C0 top's design description: the 900 MHz clocks, its own flow settings and constraints
$(GRADE_TOP_DESIGN): $(BUILD)/rc/src/design.json scripts/grade_design.py
	python3 scripts/grade_design.py $< $@ \
		--config flow/kratie_mro$(GRADE)/config.mk --sdc constraints/kratie_mro$(GRADE)_func.sdc
endif
