# metal revision B1: the patch onto the spare cells of the routed top of
# release 1.4, and the route of its nets with every other net held

ECO_LAYOUT := $(FLOW_DIR)/dqe_top_eco2
ECO_LAYOUT_SETTINGS := flow/dqe_top_eco2/settings.tcl flow/dqe_top/settings.tcl $(FLOW_COMMON)
ECO_LAYOUT_LEFS := $(VIEW_DIR)/dqe_slice/dqe_slice.lef

.PHONY: eco-start eco-patch eco-route

# The patch names nets of the top's netlist, so it applies only to a start
# equal to the routed top of release 1.4.
eco-start: $(FLOW_DIR)/dqe_top/final.def
	md5sum -c --quiet flow/dqe_top_eco2/start.md5 \
	  || { echo "eco-start: the rebuilt top differs from release 1.4's, see flow/dqe_top_eco2/start.md5"; exit 1; }

$(ECO_LAYOUT)/6_0_patched.def: $(call hashed,flow/eco_metal.tcl flow/dqe_top_eco2/patch.tcl flow/dqe_top_eco2/start.md5 $(ECO_LAYOUT_SETTINGS)) \
  $(FLOW_DIR)/dqe_top/final.odb $(FLOW_DIR)/dqe_top/final.spef $(ECO_LAYOUT_LEFS)
	$(MAKE) --no-print-directory eco-start
	mkdir -p $(@D)
	LEVEL=dqe_top_eco2 $(PNR) -log $(@D)/6_0_patched.log flow/eco_metal.tcl > /dev/null \
	  || { grep -i error $(@D)/6_0_patched.log | tail -5; echo "eco: the patch failed, see $(@D)/6_0_patched.log"; exit 1; }

$(ECO_LAYOUT)/6_1_final.odb: $(call hashed,flow/eco_route.tcl $(ECO_LAYOUT_SETTINGS)) $(ECO_LAYOUT)/6_0_patched.def
	LEVEL=dqe_top_eco2 $(PNR) -log $(@D)/6_1_final.log flow/eco_route.tcl > /dev/null \
	  || { grep -i error $(@D)/6_1_final.log | tail -5; echo "eco: the route failed, see $(@D)/6_1_final.log"; exit 1; }
	cp $(FLOW_DIR)/dqe_top/scan_chains.txt $(@D)/scan_chains.txt

eco-patch: $(ECO_LAYOUT)/6_0_patched.def
eco-route: $(ECO_LAYOUT)/6_1_final.odb

$(addprefix $(ECO_LAYOUT)/,final.odb final.def final.v final.spef scan_chains.txt): $(ECO_LAYOUT)/6_1_final.odb
	@test -f $@ || { echo "eco: $@ is missing after the route"; exit 1; }
