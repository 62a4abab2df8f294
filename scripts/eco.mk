# the ECO level dqe_top_eco2: the patched copy of the RTL and testbench, and
# the GDS and spare list of the layout that the ECO stage writes

ECO_LEVEL := dqe_top_eco2
ECO_DIR := build/eco
ECO_FLOW := $(FLOW_DIR)/$(ECO_LEVEL)
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tests.patch)
ECO_SOURCES := $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv)) design.json

.PHONY: eco-source eco-gds eco-spares eco-level

# patched copy
# The patches go onto a fresh copy every time, never onto rtl/ or tb/, and
# without fuzz, so that a patch made for other sources stops the copy.
eco-source: $(ECO_DIR)/design.json

# the names of the patches applied, rewritten when one comes or goes
$(ECO_DIR)/patches.txt: FORCE
	@mkdir -p $(@D)
	@echo $(ECO_PATCHES) | cmp -s - $@ || echo $(ECO_PATCHES) > $@

$(ECO_DIR)/design.json: $(call hashed,$(ECO_PATCHES) $(ECO_SOURCES) scripts/eco_design.py) $(ECO_DIR)/patches.txt
	rm -rf $@ $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/patched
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

# layout products
# The ECO stage leaves final.def, final.v and final.spef beside its database;
# the GDS takes the slice's layout as the top's does.
$(ECO_FLOW)/final.gds: $(call hashed,flow/gds.py) $(ECO_FLOW)/6_1_final.odb $(VIEW_DIR)/dqe_slice/dqe_slice.gds
	$(KLAYOUT) -r flow/gds.py -rd level=dqe_top -rd layout_file=$(@D)/final.def -rd gds=$@ -rd blocks=$(VIEW_DIR)/dqe_slice/dqe_slice.gds \
	  > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

eco-gds: $(ECO_FLOW)/final.gds
eco-spares: $(ECO_FLOW)/spare_cells.csv

# what the sign-off run of the level reads, made once the top is routed
eco-level: eco-source $(ECO_SYNTH) eco-gds eco-spares
