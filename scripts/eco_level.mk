# the level dqe_top_eco2: revision 2's change is in the RTL of release 1.6, so
# the metal revision has nothing to patch and its layout is the routed top's.
# The folder holds copies of the top's final files, which its sign-off run
# compares with the top's own (frozen, and goals of no change).

ECO_LEVEL := dqe_top_eco2
ECO_FLOW := $(FLOW_DIR)/$(ECO_LEVEL)
ECO_COPIES := 6_1_final.odb final.odb final.def final.v final.spef final.gds scan_chains.txt spare_cells.csv

.PHONY: eco-level

$(addprefix $(ECO_FLOW)/,$(ECO_COPIES)): $(ECO_FLOW)/%: $(FLOW_DIR)/dqe_top/%
	mkdir -p $(@D)
	cp $< $@

eco-level: $(addprefix $(ECO_FLOW)/,$(ECO_COPIES))

# the final stage writes these beside the top's database
$(addprefix $(FLOW_DIR)/dqe_top/,final.odb final.def final.v final.spef scan_chains.txt): $(FLOW_DIR)/dqe_top/6_1_final.odb
	@test -f $@ || { echo "eco-level: $@ is missing after the top's final stage"; exit 1; }
