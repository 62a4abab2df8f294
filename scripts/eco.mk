# the ECO level dqe_top_eco2: the patched copy of the RTL and testbench

ECO_LEVEL := dqe_top_eco2
ECO_DIR := build/eco
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tests.patch)
ECO_SOURCES := $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv)) design.json

.PHONY: eco-source

# patched copy
# The patches go onto a fresh copy every time, never onto rtl/ or tb/, and
# without fuzz, so that a patch made for other sources stops the copy.
eco-source: $(ECO_DIR)/design.json

$(ECO_DIR)/design.json: $(call hashed,$(ECO_PATCHES) $(ECO_SOURCES) scripts/eco_design.py)
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/patched
	mkdir -p $(ECO_DIR)/patched
	cp -r rtl tb design.json $(ECO_DIR)/patched/
	: > $(ECO_DIR)/patch.log
	for patch in $(ECO_PATCHES); do \
	  echo "eco: $$patch" >> $(ECO_DIR)/patch.log; \
	  patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_DIR)/patched < $$patch >> $(ECO_DIR)/patch.log 2>&1 \
	    || { cat $(ECO_DIR)/patch.log; echo "eco: $$patch does not apply"; exit 1; }; \
	done
	mv $(ECO_DIR)/patched/rtl $(ECO_DIR)/patched/tb $(ECO_DIR)/
	python3 scripts/eco_design.py $(ECO_DIR)/patched/design.json $(ECO_DIR) $@
	rm -rf $(ECO_DIR)/patched
