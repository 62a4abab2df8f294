# the functional ECO of the routed top: the patched copy of the RTL and
# testbench, its synthesis, the ECO stage on the routed top and its checks

ECO_LEVEL := dqe_top_eco1
ECO_DIR := build/eco
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tests.patch)
ECO_SOURCES := $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv)) design.json

.PHONY: eco-source eco-function

# The patches go onto a fresh copy every time, never onto rtl/ or tb/.
eco-source: $(ECO_DIR)/design.json

$(ECO_DIR)/design.json: $(call hashed,$(ECO_PATCHES) $(ECO_SOURCES) scripts/eco_design.py)
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/patched
	mkdir -p $(ECO_DIR)/patched
	cp -r rtl tb design.json $(ECO_DIR)/patched/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --batch --no-backup-if-mismatch -d $(ECO_DIR)/patched < $$patch > $(ECO_DIR)/patch.log 2>&1 \
	    || { cat $(ECO_DIR)/patch.log; echo "eco: $$patch does not apply"; exit 1; }; \
	done
	mv $(ECO_DIR)/patched/rtl $(ECO_DIR)/patched/tb $(ECO_DIR)/
	python3 scripts/eco_design.py $(ECO_DIR)/patched/design.json $(ECO_DIR) $@

# sign-off's function checks on the patched copy
eco-function: $(ECO_DIR)/design.json
	signoff run signoff/$(ECO_LEVEL).toml -j $(FUNCTION_CORES) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function/$(ECO_LEVEL)
