# speed grade 1G
# make grade-1g-TARGET makes TARGET of the 1G grade in its own build folder.
GRADE_1G_BUILD := $(BUILD)/grade_1g

grade-1g-%:
	+$(MAKE) --no-print-directory BUILD=$(GRADE_1G_BUILD) GRADE=_1g $*

ifneq ($(GRADE),)
# design descriptions at 1.000 ns
$(GRADE_PART_DESIGN): designs/mro_part.json scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $< $@ --clock clk_core=1.0 \
		--config flow/mro_part$(GRADE)/config.mk --sdc constraints/mro_part$(GRADE)_func.sdc

$(GRADE_TOP_DESIGN): $(BUILD)/rc/src/design.json scripts/grade_design.py
	python3 scripts/grade_design.py $< $@ --clock clk_core=1.0 \
		--config flow/kratie_mro$(GRADE)/config.mk --sdc constraints/kratie_mro$(GRADE)_func.sdc
endif
