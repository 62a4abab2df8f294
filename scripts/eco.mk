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

# the cones of the changed registers in the patched netlist, as edits for
# the routed top
ECO_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
            build/views/dqe_slice/dqe_slice.lef
ECO_EDITS := $(ECO_DIR)/cones/edits.tcl

$(ECO_EDITS): $(ECO_POINTS) $(ECO_SYNTH) build/views/dqe_slice/dqe_slice.lef $(call hashed,scripts/eco_cones.py)
	mkdir -p $(@D)
	python3 scripts/eco_cones.py --points $(ECO_POINTS) --netlist $(ECO_SYNTH) $(addprefix --lef ,$(ECO_LEFS)) \
	  --output $@ | tee $(@D)/cones.log

# the ECO stage on the routed top, which stays as it is; the level's own
# folder gets the final database, DEF, netlist, parasitics and GDS
ECO_FLOW := $(FLOW_DIR)/$(ECO_LEVEL)

$(ECO_FLOW)/6_1_final.odb: $(call hashed,flow/eco_function.tcl flow/$(ECO_LEVEL)/settings.tcl flow/dqe_top/settings.tcl $(FLOW_COMMON)) \
  $(ECO_EDITS) $(FLOW_DIR)/dqe_top/6_1_final.odb
	mkdir -p $(@D)
	LEVEL=$(ECO_LEVEL) ECO_EDITS=$(ECO_EDITS) $(PNR) -log $(@D)/6_1_final.log flow/eco_function.tcl \
	  || { echo "$(ECO_LEVEL) failed, see $(@D)/6_1_final.log"; exit 1; }
	cp $(FLOW_DIR)/dqe_top/scan_chains.txt $(@D)/scan_chains.txt

$(ECO_FLOW)/final.gds: $(call hashed,flow/gds.py) $(ECO_FLOW)/6_1_final.odb $(VIEW_DIR)/dqe_slice/dqe_slice.gds
	$(KLAYOUT) -r flow/gds.py -rd level=dqe_top -rd layout_file=$(@D)/final.def -rd gds=$@ -rd blocks=$(VIEW_DIR)/dqe_slice/dqe_slice.gds \
	  > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

.PHONY: eco-route eco-gds
eco-route: $(ECO_FLOW)/6_1_final.odb
eco-gds: $(ECO_FLOW)/final.gds
