# floorplan, power grid, scan, placement, clock trees, routing and hand-off
# views of both levels, and the ECO level's views, with laypnr; pictures with
# openroad, the GDS with klayout

PNR_THREADS ?= 4
PNR_CPUS ?= 0-3
PNR = taskset -c $(PNR_CPUS) laypnr -exit -no_splash -threads $(PNR_THREADS)
IMAGE = QT_QPA_PLATFORM=offscreen taskset -c $(PNR_CPUS) openroad -exit -no_splash -threads 1
KLAYOUT = taskset -c $(PNR_CPUS) klayout -zz

# laypnr's own options, which the flow scripts take from the environment: the
# tree builder's skew and slew bounds, and repair without moving placed cells
export FLOW_OPTIONS_TREE = -max_skew SKEW -max_slew SLEW
export FLOW_OPTIONS_REPAIR = -skip_cell_moves
# the router's check of a whole layout, which routes nothing
export FLOW_OPTIONS_CHECK = -check_only

# settings of laypnr's own for every stage, sourced after the database is read
export FLOW_STAGE_SETTINGS = tools/pnr_stage.tcl

# content stamps, as the main Makefile defines them, for a run of this file alone
ifndef hashed
hashed = $(patsubst %,build/hash/%.md5,$(1))

build/hash/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

.PHONY: FORCE
FORCE:
endif

.DELETE_ON_ERROR:

FLOW_DIR := build/flow
VIEW_DIR := build/views
FLOW_COMMON := flow/procs.tcl flow/platform.tcl tools/pnr_stage.tcl
CELL_LIST := build/cells/excluded.txt
CORNERS := SS TT FF

.PHONY: floorplan-slice place-slice detail-place-slice cts-slice route-slice gds-slice views-slice \
        floorplan-top place-top detail-place-top cts-top route-top gds-top views-top views-eco signoff-build \
        check-floorplan check-floorplan-top check-floorplan-bad ci-place layout-images

# stage NAME of LEVEL from SCRIPT, after the stage before it
# $(1) level, $(2) stage, $(3) script, $(4) committed files it reads besides, $(5) what it needs from the build
define pnr_stage
$(FLOW_DIR)/$(1)/$(2).odb: $(call hashed,$(3) flow/$(1)/settings.tcl $(FLOW_COMMON) $(4)) $(5)
	mkdir -p $(FLOW_DIR)/$(1)
	LEVEL=$(1) $(PNR) -log $(FLOW_DIR)/$(1)/$(2).log $(3) \
	  || { echo "$(1) $(2) failed, see $(FLOW_DIR)/$(1)/$(2).log"; exit 1; }
endef

$(foreach level,dqe_slice dqe_top,\
  $(eval $(call pnr_stage,$(level),2_2_grid,flow/$(level)/grid.tcl,,$(FLOW_DIR)/$(level)/2_1_floorplan.odb)) \
  $(eval $(call pnr_stage,$(level),2_3_scan_swap,flow/scan_swap.tcl,,$(FLOW_DIR)/$(level)/2_2_grid.odb)) \
  $(eval $(call pnr_stage,$(level),2_4_spare_cells,flow/spare_cells.tcl,,$(FLOW_DIR)/$(level)/2_3_scan_swap.odb $(CELL_LIST))) \
  $(eval $(call pnr_stage,$(level),3_1_global_place,flow/global_place.tcl,,$(FLOW_DIR)/$(level)/2_4_spare_cells.odb $(CELL_LIST))) \
  $(eval $(call pnr_stage,$(level),3_2_scan_chains,flow/scan_stitch.tcl,,$(FLOW_DIR)/$(level)/3_1_global_place.odb)) \
  $(eval $(call pnr_stage,$(level),3_3_detail_place,flow/detail_place.tcl,,$(FLOW_DIR)/$(level)/3_2_scan_chains.odb)) \
  $(eval $(call pnr_stage,$(level),4_1_clock_tree,flow/clock_tree.tcl,,$(FLOW_DIR)/$(level)/3_3_detail_place.odb)) \
  $(eval $(call pnr_stage,$(level),5_1_global_route,flow/global_route.tcl,,$(FLOW_DIR)/$(level)/4_1_clock_tree.odb)) \
  $(eval $(call pnr_stage,$(level),5_2_detail_route,flow/detail_route.tcl,,$(FLOW_DIR)/$(level)/5_1_global_route.odb)) \
  $(eval $(call pnr_stage,$(level),5_3_eco,flow/eco.tcl,,$(FLOW_DIR)/$(level)/5_2_detail_route.odb)) \
  $(eval $(call pnr_stage,$(level),6_1_final,flow/final.tcl,,$(FLOW_DIR)/$(level)/5_3_eco.odb)))

$(eval $(call pnr_stage,dqe_slice,2_1_floorplan,flow/dqe_slice/floorplan.tcl,constraints/dqe_slice.func.sdc,\
  $(call hashed,build/synth/dqe_slice/synth.v)))
$(eval $(call pnr_stage,dqe_top,2_1_floorplan,flow/dqe_top/floorplan.tcl,constraints/dqe_top.func.sdc,\
  $(call hashed,build/synth/dqe_top/synth.v) $(VIEW_DIR)/dqe_slice/dqe_slice.lef $(foreach corner,$(CORNERS),$(VIEW_DIR)/dqe_slice/dqe_slice_$(corner).lib)))

# GDS: the routed layout merged with the cells' layouts; the top takes the slice's
# (the final stage writes final.def, final.v and final.spef beside its database)
$(FLOW_DIR)/dqe_slice/final.gds: $(call hashed,flow/gds.py) $(FLOW_DIR)/dqe_slice/6_1_final.odb
	$(KLAYOUT) -r flow/gds.py -rd level=dqe_slice -rd layout_file=$(@D)/final.def -rd gds=$@ \
	  > $(FLOW_DIR)/dqe_slice/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/dqe_slice/gds.log; exit 1; }

$(FLOW_DIR)/dqe_top/final.gds: $(call hashed,flow/gds.py) $(FLOW_DIR)/dqe_top/6_1_final.odb $(VIEW_DIR)/dqe_slice/dqe_slice.gds
	$(KLAYOUT) -r flow/gds.py -rd level=dqe_top -rd layout_file=$(@D)/final.def -rd gds=$@ -rd blocks=$(VIEW_DIR)/dqe_slice/dqe_slice.gds \
	  > $(FLOW_DIR)/dqe_top/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/dqe_top/gds.log; exit 1; }

# spare cells of a routed level, with their places and use, for the
# hand-off; a spare cell that is not fixed must fail the list
.PHONY: spare-list spare-list-bad spare-list-used
SPARE_CHECK_DIR := build/checks/spares

$(FLOW_DIR)/%/spare_cells.csv: $(call hashed,scripts/spare_list.tcl $(FLOW_COMMON)) $(FLOW_DIR)/%/6_1_final.odb
	LEVEL=$* $(PNR) -log $(FLOW_DIR)/$*/spare_list.log scripts/spare_list.tcl > /dev/null 2>&1 \
	  || { grep '^spares' $(FLOW_DIR)/$*/spare_list.log; echo "$* spare list failed, see $(FLOW_DIR)/$*/spare_list.log"; exit 1; }
	@grep '^spares' $(FLOW_DIR)/$*/spare_list.log

spare-list: $(FLOW_DIR)/dqe_slice/spare_cells.csv $(FLOW_DIR)/dqe_top/spare_cells.csv $(FLOW_DIR)/dqe_top_eco2/spare_cells.csv

spare-list-bad: $(FLOW_DIR)/dqe_slice/6_1_final.odb tests/cases/spares/loose_spare.tcl
	@mkdir -p $(SPARE_CHECK_DIR)
	@status=0; LEVEL=dqe_slice SPARE_CASE=tests/cases/spares/loose_spare.tcl SPARE_LIST=$(SPARE_CHECK_DIR)/loose.csv \
	  $(PNR) -log $(SPARE_CHECK_DIR)/loose.log scripts/spare_list.tcl > /dev/null 2>&1 || status=$$?; \
	test $$status -ne 0 || { echo "spare list: the loose spare cell passed"; exit 1; }; \
	grep -q '^spares: .* is PLACED, not fixed' $(SPARE_CHECK_DIR)/loose.log \
	  || { echo "spare list: no message on the loose spare cell"; exit 1; }; \
	echo "spare list: the loose spare cell fails as expected"

# the list on a slice whose cluster 0 lends an inverter and a flip-flop to a
# change must mark those two and the inverter's tie used, and nothing else
spare-list-used: $(FLOW_DIR)/dqe_slice/6_1_final.odb tests/cases/spares/used_spares.tcl
	@mkdir -p $(SPARE_CHECK_DIR)
	@LEVEL=dqe_slice SPARE_CASE=tests/cases/spares/used_spares.tcl SPARE_LIST=$(SPARE_CHECK_DIR)/used.csv \
	  $(PNR) -log $(SPARE_CHECK_DIR)/used.log scripts/spare_list.tcl > /dev/null 2>&1 \
	  || { echo "spare list: the list failed on the used spares, see $(SPARE_CHECK_DIR)/used.log"; exit 1; }
	@grep '^spares' $(SPARE_CHECK_DIR)/used.log
	@tie=$$(awk -F, '$$1 ~ /^spare_0_tielo_/ && $$6 == "yes" { print $$1 }' $(SPARE_CHECK_DIR)/used.csv); \
	used=$$(awk -F, '$$6 == "yes" { print $$1 }' $(SPARE_CHECK_DIR)/used.csv | sort | paste -sd' '); \
	test "$$used" = "$$(printf '%s\n' spare_0_inv_1 spare_0_sdfh_1 $$tie | sort | paste -sd' ')" -a -n "$$tie" \
	  || { echo "spare list: used marks on $${used:-no cell}, expected spare_0_inv_1, spare_0_sdfh_1 and one tie"; exit 1; }; \
	grep -q '^spares dqe_slice: 3 used, [0-9]* free (.*inv 1 used .*sdfh 1 used .*tielo 1 used' $(SPARE_CHECK_DIR)/used.log \
	  || { echo "spare list: the summary does not count the three used spares"; exit 1; }; \
	echo "spare list: $$used marked used as expected"

# hand-off views of the routed slice: abstract, netlist and parasitics once,
# timing one corner a session, since several corners in one session give
# every view the slow corner's clock-to-output
SLICE_VIEWS := $(VIEW_DIR)/dqe_slice/dqe_slice.lef $(VIEW_DIR)/dqe_slice/dqe_slice.v \
               $(VIEW_DIR)/dqe_slice/dqe_slice.spef $(VIEW_DIR)/dqe_slice/dqe_slice.gds \
               $(foreach corner,$(CORNERS),$(VIEW_DIR)/dqe_slice/dqe_slice_$(corner).lib)

$(VIEW_DIR)/dqe_slice/dqe_slice.lef: $(call hashed,flow/dqe_slice/abstract.tcl $(FLOW_COMMON)) $(FLOW_DIR)/dqe_slice/6_1_final.odb
	mkdir -p $(@D)
	LEVEL=dqe_slice $(PNR) -log $(@D)/abstract.log flow/dqe_slice/abstract.tcl

$(VIEW_DIR)/dqe_slice/dqe_slice_%.lib: $(call hashed,flow/dqe_slice/views.tcl $(FLOW_COMMON) constraints/dqe_slice.func.sdc) \
  $(FLOW_DIR)/dqe_slice/6_1_final.odb
	mkdir -p $(@D)
	LEVEL=dqe_slice CORNER=$* $(PNR) -log $(@D)/views_$*.log flow/dqe_slice/views.tcl

$(VIEW_DIR)/dqe_slice/dqe_slice.v $(VIEW_DIR)/dqe_slice/dqe_slice.spef: $(FLOW_DIR)/dqe_slice/6_1_final.odb
	mkdir -p $(@D)
	cp $(FLOW_DIR)/dqe_slice/final$(suffix $@) $@

$(VIEW_DIR)/dqe_slice/dqe_slice.gds: $(FLOW_DIR)/dqe_slice/final.gds
	mkdir -p $(@D)
	cp $< $@

# hand-off views of the routed top, which the chip places as one block: the
# abstract, and timing one corner a session with the slices' views of that corner
TOP_VIEWS := $(VIEW_DIR)/dqe_top/dqe_top.lef $(foreach corner,$(CORNERS),$(VIEW_DIR)/dqe_top/dqe_top_$(corner).lib)

$(VIEW_DIR)/dqe_top/dqe_top.lef: $(call hashed,flow/dqe_top/abstract.tcl $(FLOW_COMMON)) $(FLOW_DIR)/dqe_top/6_1_final.odb
	mkdir -p $(@D)
	LEVEL=dqe_top $(PNR) -log $(@D)/abstract.log flow/dqe_top/abstract.tcl

$(VIEW_DIR)/dqe_top/dqe_top_%.lib: $(call hashed,flow/dqe_top/views.tcl $(FLOW_COMMON) constraints/dqe_top.func.sdc) \
  $(FLOW_DIR)/dqe_top/6_1_final.odb $(VIEW_DIR)/dqe_slice/dqe_slice_%.lib
	mkdir -p $(@D)
	LEVEL=dqe_top CORNER=$* $(PNR) -log $(@D)/views_$*.log flow/dqe_top/views.tcl

# hand-off views of the ECO level, made as the top's on the database that
# the ECO stage writes
ECO_VIEWS := $(VIEW_DIR)/dqe_top_eco2/dqe_top_eco2.lef \
             $(foreach corner,$(CORNERS),$(VIEW_DIR)/dqe_top_eco2/dqe_top_eco2_$(corner).lib)

$(VIEW_DIR)/dqe_top_eco2/dqe_top_eco2.lef: $(call hashed,flow/dqe_top/abstract.tcl flow/dqe_top_eco2/settings.tcl $(FLOW_COMMON)) \
  $(FLOW_DIR)/dqe_top_eco2/6_1_final.odb
	mkdir -p $(@D)
	LEVEL=dqe_top_eco2 $(PNR) -log $(@D)/abstract.log flow/dqe_top/abstract.tcl

$(VIEW_DIR)/dqe_top_eco2/dqe_top_eco2_%.lib: $(call hashed,flow/dqe_top/views.tcl flow/dqe_top_eco2/settings.tcl $(FLOW_COMMON) \
  constraints/dqe_top.func.sdc) $(FLOW_DIR)/dqe_top_eco2/6_1_final.odb $(VIEW_DIR)/dqe_slice/dqe_slice_%.lib
	mkdir -p $(@D)
	LEVEL=dqe_top_eco2 CORNER=$* $(PNR) -log $(@D)/views_$*.log flow/dqe_top/views.tcl

floorplan-slice: $(FLOW_DIR)/dqe_slice/2_2_grid.odb
place-slice: $(FLOW_DIR)/dqe_slice/3_2_scan_chains.odb
detail-place-slice: $(FLOW_DIR)/dqe_slice/3_3_detail_place.odb
cts-slice: $(FLOW_DIR)/dqe_slice/4_1_clock_tree.odb
route-slice: $(FLOW_DIR)/dqe_slice/6_1_final.odb
gds-slice: $(FLOW_DIR)/dqe_slice/final.gds
views-slice: $(SLICE_VIEWS)
floorplan-top: $(FLOW_DIR)/dqe_top/2_2_grid.odb
place-top: $(FLOW_DIR)/dqe_top/3_2_scan_chains.odb
detail-place-top: $(FLOW_DIR)/dqe_top/3_3_detail_place.odb
cts-top: $(FLOW_DIR)/dqe_top/4_1_clock_tree.odb
route-top: $(FLOW_DIR)/dqe_top/6_1_final.odb
gds-top: $(FLOW_DIR)/dqe_top/final.gds
views-top: $(TOP_VIEWS)
views-eco: $(ECO_VIEWS)

# both levels from synthesis to GDS and views, then the ECO level on the
# routed top, for the sign-off runs
signoff-build: gds-slice views-slice gds-top
	@$(MAKE) --no-print-directory eco-level

# the floorplan and scan targets, on the last placed database of a level
CHECK_STAGE ?= 3_3_detail_place
check-floorplan: $(FLOW_DIR)/dqe_slice/$(CHECK_STAGE).odb
	LEVEL=dqe_slice CHECK_STAGE=$(CHECK_STAGE) $(PNR) -log $(FLOW_DIR)/dqe_slice/check_floorplan.log \
	  scripts/check_floorplan.tcl

check-floorplan-top: $(FLOW_DIR)/dqe_top/$(CHECK_STAGE).odb
	LEVEL=dqe_top CHECK_STAGE=$(CHECK_STAGE) $(PNR) -log $(FLOW_DIR)/dqe_top/check_floorplan.log \
	  scripts/check_floorplan.tcl

# the check must fail on the broken copy and name every fault put into it
check-floorplan-bad: $(FLOW_DIR)/dqe_slice/$(CHECK_STAGE).odb
	status=0; LEVEL=dqe_slice CHECK_STAGE=$(CHECK_STAGE) CHECK_CASE=tests/cases/floorplan/bad_floorplan.tcl \
	  $(PNR) -log $(FLOW_DIR)/dqe_slice/check_floorplan_bad.log scripts/check_floorplan.tcl || status=$$?; \
	test $$status -ne 0 && \
	grep -q 'floorplan: orientation' $(FLOW_DIR)/dqe_slice/check_floorplan_bad.log && \
	grep -q 'floorplan: pin side' $(FLOW_DIR)/dqe_slice/check_floorplan_bad.log && \
	grep -q 'floorplan: keep-out' $(FLOW_DIR)/dqe_slice/check_floorplan_bad.log && \
	grep -q 'floorplan: chain' $(FLOW_DIR)/dqe_slice/check_floorplan_bad.log && \
	grep -q 'floorplan: FAIL' $(FLOW_DIR)/dqe_slice/check_floorplan_bad.log

ci-place: detail-place-slice check-floorplan check-floorplan-bad

# pictures of the routed levels, with their standard cells; drawn at three
# times the width and scaled down, since smaller cells are left out
layout-images: doc/images/dqe_slice.png doc/images/dqe_top.png doc/images/dqe_top_eco2.png

doc/images/dqe_slice.png: IMAGE_WIDTH = 400
doc/images/dqe_top.png: IMAGE_WIDTH = 1200
doc/images/dqe_top_eco2.png: IMAGE_WIDTH = 1200

doc/images/%.png: $(call hashed,flow/image.tcl) $(FLOW_DIR)/%/6_1_final.odb
	LEVEL=$* IMAGE_DEF=$(FLOW_DIR)/$*/final.def IMAGE_FILE=$(FLOW_DIR)/$*/final.png \
	  IMAGE_WIDTH=$$(( 3 * $(IMAGE_WIDTH) )) $(IMAGE) flow/image.tcl
	magick $(FLOW_DIR)/$*/final.png -resize $(IMAGE_WIDTH)x $@

# the placed netlist of a level, for the cell-list check and equivalence
$(FLOW_DIR)/%/3_3_detail_place.v: $(call hashed,flow/placed_netlist.tcl $(FLOW_COMMON)) $(FLOW_DIR)/%/3_3_detail_place.odb
	LEVEL=$* $(PNR) -log $(FLOW_DIR)/$*/placed_netlist.log flow/placed_netlist.tcl

# flat timing of the top and of its ECO level with the routed slice netlist
# in each instance, and the clock trees' insertion delay and skew at each
# level; laypnr loads one corner a session, since with several the generated
# clocks and views mix corners. Every session runs, and the target fails at
# the end if one did.
STA_DIR := build/sta
STA_CPUS ?= $(PNR_CPUS)
STA = STA_DIR=$(STA_DIR) taskset -c $(STA_CPUS) laypnr -exit -no_splash -threads $(PNR_THREADS)
STA_BAD = STA_DIR=$(STA_DIR)/bad taskset -c $(STA_CPUS) laypnr -exit -no_splash -threads $(PNR_THREADS)
STA_SCRIPTS := scripts/flat_timing_procs.tcl $(FLOW_COMMON) flow/dqe_slice/settings.tcl flow/dqe_top/settings.tcl \
               flow/dqe_top_eco2/settings.tcl
STA_LAYOUTS := $(FLOW_DIR)/dqe_slice/6_1_final.odb $(FLOW_DIR)/dqe_top/6_1_final.odb
ECO_LAYOUT := $(FLOW_DIR)/dqe_top_eco2/6_1_final.odb
FLAT_TOPS := dqe_top dqe_top_eco2
FLAT_RUNS := SS_func SS_shift FF_func FF_shift
CLOCK_RUNS := dqe_slice_SS dqe_slice_TT dqe_slice_FF dqe_top_SS dqe_top_TT dqe_top_FF flat_SS flat_FF \
              dqe_top_eco2_SS dqe_top_eco2_TT dqe_top_eco2_FF flat_dqe_top_eco2_SS flat_dqe_top_eco2_FF

.PHONY: flat-timing flat-timing-bad clock-report clock-report-bad

# The top and its ECO level each take the top's place in the flat runs; the
# ECO level's runs carry its name.
flat-timing: scripts/flat_timing.tcl $(STA_SCRIPTS) $(STA_LAYOUTS) $(ECO_LAYOUT)
	@mkdir -p $(STA_DIR); status=0; \
	for top in $(FLAT_TOPS); do \
	  for run in $(FLAT_RUNS); do \
	    tag=$$([ $$top = dqe_top ] || echo $${top}_); \
	    log=$(STA_DIR)/flat_$$tag$$run.log; \
	    FLAT_TOP=$$top CORNER=$${run%_*} MODE=$${run#*_} $(STA) -log $$log scripts/flat_timing.tcl > /dev/null 2>&1 || status=1; \
	    grep '^flat' $$log || { echo "flat $$top $$run: no summary, see $$log"; status=1; }; \
	  done; \
	done; exit $$status

clock-report: scripts/clock_report.tcl $(STA_SCRIPTS) $(STA_LAYOUTS) $(ECO_LAYOUT) $(SLICE_VIEWS)
	@mkdir -p $(STA_DIR); status=0; \
	for run in $(CLOCK_RUNS); do \
	  log=$(STA_DIR)/clock_$$run.log; \
	  level=$${run%_*}; top=dqe_top; \
	  case $$level in flat_*) top=$${level#flat_}; level=flat ;; esac; \
	  FLAT_TOP=$$top LEVEL=$$level CORNER=$${run##*_} $(STA) -log $$log scripts/clock_report.tcl > /dev/null 2>&1 || status=1; \
	  grep '^clock' $$log || { echo "clock $$run: no summary, see $$log"; status=1; }; \
	done; exit $$status

# each broken input must fail its check with the messages named
STA_CASES := tests/cases/sta
expect_failure = status=0; $(1) > /dev/null 2>&1 || status=$$?; \
	test $$status -ne 0 || { echo "$(strip $(2)): the check passed"; exit 1; }; \
	for message in $(3); do \
	  grep -q -- "$$message" $(2) || { echo "$(strip $(2)): no '$$message'"; exit 1; }; \
	done; echo "$(strip $(2)): failed as expected"

flat-timing-bad: scripts/flat_timing.tcl $(STA_SCRIPTS) $(STA_LAYOUTS) $(STA_CASES)/late_slice_clock.sdc $(STA_CASES)/break_spef.awk
	@mkdir -p $(STA_DIR)/bad
	@$(call expect_failure,STA_OVERLAY=$(STA_CASES)/late_slice_clock.sdc CORNER=SS MODE=func \
	  $(STA_BAD) -log $(STA_DIR)/bad/flat_late_slice_clock.log scripts/flat_timing.tcl,\
	  $(STA_DIR)/bad/flat_late_slice_clock.log,'flat: core_clk setup WNS -' 'flat: core_clk hold WNS -' 'flat SS func: .*FAIL')
	@awk -f $(STA_CASES)/break_spef.awk $(FLOW_DIR)/dqe_slice/final.spef > $(STA_DIR)/bad/slice.spef
	@$(call expect_failure,FLAT_SLICE_SPEF=$(STA_DIR)/bad/slice.spef CORNER=SS MODE=func \
	  $(STA_BAD) -log $(STA_DIR)/bad/flat_broken_spef.log scripts/flat_timing.tcl,\
	  $(STA_DIR)/bad/flat_broken_spef.log,'flat: SPEF: .*has no pin .*NO_SUCH_PIN' 'flat: no parasitics on the net of' 'flat SS func: .*FAIL')

# The slice is judged with one register file's read gate bypassed, which
# must be the only fault. The slice's own slew report is judged again with
# one pin left out (a clock gate's output where the layout has one) and with
# a register file's pin slowed to 75 ps.
clock-report-bad: scripts/clock_report.tcl $(STA_SCRIPTS) $(STA_LAYOUTS) $(STA_CASES)/late_slice_clock.sdc $(STA_CASES)/late_register_clock.sdc \
                  $(STA_CASES)/bypass_register_gate.tcl
	@mkdir -p $(STA_DIR)/bad
	@$(call expect_failure,STA_OVERLAY=$(STA_CASES)/late_register_clock.sdc LEVEL=dqe_slice CORNER=SS \
	  $(STA_BAD) -log $(STA_DIR)/bad/clock_late_register.log scripts/clock_report.tcl,\
	  $(STA_DIR)/bad/clock_late_register.log,'clock: core_clk skew .* among flip-flops. over the limit' 'clock dqe_slice SS: .*FAIL')
	@$(call expect_failure,STA_OVERLAY=$(STA_CASES)/late_slice_clock.sdc LEVEL=flat CORNER=SS \
	  $(STA_BAD) -log $(STA_DIR)/bad/clock_late_slice.log scripts/clock_report.tcl,\
	  $(STA_DIR)/bad/clock_late_slice.log,'clock: skew .* into u_slice2 .* over the limit' 'clock: skew .* out of u_slice2 .* over the limit' 'clock flat SS: .*FAIL')
	@$(call expect_failure,CLOCK_CASE=$(STA_CASES)/bypass_register_gate.tcl LEVEL=dqe_slice CORNER=SS \
	  $(STA_BAD) -log $(STA_DIR)/bad/clock_no_gate.log scripts/clock_report.tcl,\
	  $(STA_DIR)/bad/clock_no_gate.log,'clock: no clock gate drives u_context_address.u_macro/rclk$$' 'clock dqe_slice SS: .*FAIL. 1 faults$$')
	@LEVEL=dqe_slice CORNER=SS $(STA_BAD) -log $(STA_DIR)/bad/clock_slew.log scripts/clock_report.tcl > /dev/null 2>&1 \
	  || { echo "clock-report-bad: the slice's own slew report failed, see $(STA_DIR)/bad/clock_slew.log"; exit 1; }
	@report=$(STA_DIR)/bad/clock_dqe_slice_SS.slew.rpt; \
	removed=$$(awk '$$1 == "gate" && $$2 ~ /GCLK$$/ { print $$2; exit }' $$report); \
	removed=$${removed:-$$(awk '$$1 == "macro" { print $$2; exit }' $$report)}; \
	slowed=$$(awk '$$1 == "macro" { print $$2; exit }' $$report); \
	test -n "$$removed" -a -n "$$slowed" || { echo "clock-report-bad: no pins in $$report"; exit 1; }; \
	awk -v pin="$$removed" '$$2 != pin' $$report > $(STA_DIR)/bad/slew_removed.rpt; \
	awk -v pin="$$slowed" '$$2 == pin { $$3 = "75.00" } { print }' $$report > $(STA_DIR)/bad/slew_slowed.rpt; \
	$(call expect_failure,CLOCK_SLEW_REPORT=$(STA_DIR)/bad/slew_removed.rpt LEVEL=dqe_slice CORNER=SS \
	  $(STA_BAD) -log $(STA_DIR)/bad/clock_slew_removed.log scripts/clock_report.tcl,\
	  $(STA_DIR)/bad/clock_slew_removed.log,"clock: no slew of $$removed " 'clock dqe_slice SS: .*FAIL'); \
	$(call expect_failure,CLOCK_SLEW_REPORT=$(STA_DIR)/bad/slew_slowed.rpt LEVEL=dqe_slice CORNER=SS \
	  $(STA_BAD) -log $(STA_DIR)/bad/clock_slew_slowed.log scripts/clock_report.tcl,\
	  $(STA_DIR)/bad/clock_slew_slowed.log,"clock: slew 75.0 ps at $$slowed .*over the limit of 60.0 ps" 'clock dqe_slice SS: .*FAIL')
