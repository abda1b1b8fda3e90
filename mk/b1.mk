# B1 stepping: the functional change as a patch on a copy of the sources
# The repository's rtl/ and tb/ keep release 1.1's function, which A0 and B0 are built
# from. eco/b1.patch holds the B1 change of RTL, reference model and bench; it is applied
# to a copy in build/b1/src, whose own design.json names the copied files.
B1 := $(BUILD)/b1
B1_SOURCE := $(B1)/src
B1_PATCH := eco/b1.patch
B1_FOLDERS := rtl tb model models

$(B1)/source.sum: FORCE
	$(call content_sum,$(B1_PATCH) design.json scripts/point_design.py $(sort $(shell find $(B1_FOLDERS) -type f)))

$(B1_SOURCE)/design.json: $(B1)/source.sum
	rm -rf $(B1_SOURCE)
	mkdir -p $(B1_SOURCE)
	cp -r $(B1_FOLDERS) design.json $(B1_SOURCE)/
	patch -p1 -s --no-backup-if-mismatch -d $(B1_SOURCE) < $(B1_PATCH)
	python3 scripts/point_design.py $@ $(B1_SOURCE) $(B1_FOLDERS)

b1-source: $(B1_SOURCE)/design.json

.PHONY: b1-source
