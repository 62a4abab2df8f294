# metal revision D1: the patch onto the spare cells of the routed top, and
# the route of its nets with every other net held

ECO_LAYOUT := $(FLOW_DIR)/dqe_top_eco2
ECO_LAYOUT_SETTINGS := flow/dqe_top_eco2/settings.tcl flow/dqe_top/settings.tcl $(FLOW_COMMON)
ECO_LAYOUT_LEFS := $(VIEW_DIR)/dqe_slice/dqe_slice.lef

.PHONY: eco-start eco-patch eco-route

# The patch names nets of the top's netlist, so it applies only to a start
# equal to the routed top that it was made for.
eco-start: $(FLOW_DIR)/dqe_top/final.def
	md5sum -c --quiet flow/dqe_top_eco2/start.md5 \
	  || { echo "eco-start: the rebuilt top differs from the patch's start, see flow/dqe_top_eco2/start.md5"; exit 1; }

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

# Clock arrivals at every clock pin of the ECO level against the start's, at
# each corner. New wires may still pass clock wires below the lowest clock
# layer, so a change up to 0.5 ps is taken as the same arrival.
ARRIVAL_CASES := tests/cases/arrivals
ARRIVAL_LAYOUTS := $(FLOW_DIR)/dqe_top/6_1_final.odb $(ECO_LAYOUT)/6_1_final.odb

.PHONY: eco-clock-arrivals eco-clock-arrivals-bad

eco-clock-arrivals: scripts/clock_arrivals.tcl scripts/compare_arrivals.py $(STA_SCRIPTS) $(ARRIVAL_LAYOUTS)
	@mkdir -p $(STA_DIR); status=0; \
	for corner in $(CORNERS); do \
	  for level in dqe_top dqe_top_eco2; do \
	    log=$(STA_DIR)/arrivals_$${level}_$$corner.log; \
	    LEVEL=$$level CORNER=$$corner $(STA) -log $$log scripts/clock_arrivals.tcl > /dev/null 2>&1 \
	      || { echo "arrivals $$level $$corner: failed, see $$log"; status=1; }; \
	  done; \
	  python3 scripts/compare_arrivals.py $(STA_DIR)/arrivals_dqe_top_$$corner.txt \
	    $(STA_DIR)/arrivals_dqe_top_eco2_$$corner.txt --label "arrivals $$corner" || status=1; \
	done; exit $$status

# one pin later by 1 ps, one lost and one new must each fail
eco-clock-arrivals-bad: scripts/compare_arrivals.py $(ARRIVAL_CASES)/arrivals.awk
	@test -f $(STA_DIR)/arrivals_dqe_top_SS.txt || { echo "eco-clock-arrivals-bad: run eco-clock-arrivals first"; exit 1; }
	@mkdir -p $(STA_DIR)/bad
	@awk -f $(ARRIVAL_CASES)/arrivals.awk $(STA_DIR)/arrivals_dqe_top_SS.txt > $(STA_DIR)/bad/arrivals_broken.txt
	@status=0; python3 scripts/compare_arrivals.py $(STA_DIR)/arrivals_dqe_top_SS.txt $(STA_DIR)/bad/arrivals_broken.txt \
	  --label "arrivals broken" > $(STA_DIR)/bad/arrivals_broken.log || status=$$?; \
	test $$status -ne 0 || { echo "eco-clock-arrivals-bad: the broken arrivals passed"; exit 1; }; \
	for message in 'moved +1.00 ps' 'is not clocked in the changed layout' 'is a clock pin only in the changed layout' ': FAIL'; do \
	  grep -q -- "$$message" $(STA_DIR)/bad/arrivals_broken.log || { echo "eco-clock-arrivals-bad: no '$$message'"; exit 1; }; \
	done; echo "eco-clock-arrivals-bad: the broken arrivals failed as expected"

# the patch's corner of the ECO level, with its spares and nets highlighted;
# highlights need the viewer's window, drawn offscreen
ECO_IMAGE = QT_QPA_PLATFORM=offscreen taskset -c $(PNR_CPUS) openroad -gui -no_splash -threads 1

doc/images/dqe_top_eco2_patch.png: $(call hashed,flow/image_patch.tcl) $(ECO_LAYOUT)/6_1_final.odb
	LEVEL=dqe_top_eco2 IMAGE_DEF=$(ECO_LAYOUT)/final.def IMAGE_NETS=$(ECO_LAYOUT)/eco_nets.txt \
	  IMAGE_PATCH=$(ECO_LAYOUT)/eco_patch.csv IMAGE_WIDTH=1200 IMAGE_FILE=$@ \
	  $(ECO_IMAGE) flow/image_patch.tcl > $(ECO_LAYOUT)/image_patch.log 2>&1 \
	  || { tail -5 $(ECO_LAYOUT)/image_patch.log; exit 1; }
	@test -s $@ || { echo "eco: no picture written, see $(ECO_LAYOUT)/image_patch.log"; exit 1; }

# layers whose wiring differs between the start and the ECO level
$(ECO_LAYOUT)/layers.txt: scripts/layer_diff.py $(FLOW_DIR)/dqe_top/final.def $(ECO_LAYOUT)/final.def
	python3 scripts/layer_diff.py $(FLOW_DIR)/dqe_top/final.def $(ECO_LAYOUT)/final.def \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef > $@ || { rm -f $@; exit 1; }
