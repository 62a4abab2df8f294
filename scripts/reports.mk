REPORT_DIR := build/reports
REPORT_FLAT_DIR := build/sta
ENGINE_CELLS_REQUIRED := 120000
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
REPORT_LEFS := $(foreach vt,R L SL,--cell-lef $(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(foreach size,128x64 64x64,--macro-lef $(PLATFORM_LEF)/fakeregfile_$(size).lef) \
               --macro-lef build/views/dqe_slice/dqe_slice.lef
# the ECO level's synthesis is that of the patched copy
REPORT_NETLIST_dqe_top_eco2 := build/eco/synth/dqe_top/synth.v
REPORT = python3 scripts/reports.py --level $(1) --out $(REPORT_DIR)/$(1) --signoff $(SIGNOFF_OUT)/$(1) \
           --layout build/flow/$(1)/final.def --netlist $(or $(REPORT_NETLIST_$(1)),build/synth/$(1)/synth.v) \
           --config signoff/$(1).toml --excluded build/cells/excluded.txt $(REPORT_LEFS)

.PHONY: reports release-excerpts

# timing, drop and cells of each level, the ECO level's as the top's, from
# the final build, its sign-off runs and the flat runs; the inputs are read
# and never made here, and a missing one fails the target
reports:
	@status=0; \
	$(call REPORT,dqe_slice) || status=1; \
	$(call REPORT,dqe_top) --flat $(REPORT_FLAT_DIR) --slice-signoff $(SIGNOFF_OUT)/dqe_slice \
	  --required-cells $(ENGINE_CELLS_REQUIRED) || status=1; \
	$(call REPORT,dqe_top_eco2) --module dqe_top --flat $(REPORT_FLAT_DIR) --flat-top dqe_top_eco2 \
	  --slice-signoff $(SIGNOFF_OUT)/dqe_slice --required-cells $(ENGINE_CELLS_REQUIRED) || status=1; \
	exit $$status

# The excerpts in runs/release are committed and name the commit of the
# build, which is HEAD unless BUILD_COMMIT names the one that made build/.
BUILD_COMMIT ?= $(shell git rev-parse --short HEAD)

release-excerpts: $(FLOW_DIR)/dqe_top_eco2/layers.txt
	python3 scripts/release_excerpts.py --reports $(REPORT_DIR) --commit $(BUILD_COMMIT) --out runs/release \
	  --eco-layout $(FLOW_DIR)/dqe_top_eco2 --eco-signoff $(SIGNOFF_OUT)/dqe_top_eco2
