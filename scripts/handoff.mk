HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_LEVELS := dqe_slice dqe_top dqe_top_eco2

# the ECO level hands off the top's module under a name of its own
HANDOFF_DESIGN_dqe_top_eco2 := dqe_top
handoff_design = $(or $(HANDOFF_DESIGN_$(1)),$(1))

.PHONY: handoff check-handoff-pins check-handoff-pins-bad check-handoff-sdc-bad

# One SPEF a level serves every corner, since the kit has one set of
# extraction rules. The tap cells are left out of the netlist, because they
# have no pins and no timing view.
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v .spef \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) \
                  $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))
handoff_copy = mkdir -p $(@D) && cp $< $@
handoff_files = $(call handoff_views,$(1)) $(HANDOFF_DIR)/$(1)/$(1)_spare_cells.csv
HANDOFF_CHECK_DIR := build/checks/handoff_sdc
HANDOFF_STA = FLOW_HOME=$(FLOW_HOME) HANDOFF_DIR=$(HANDOFF_DIR) taskset -c $(PNR_CPUS) sta -no_splash -exit scripts/handoff_sdc.tcl
TAP_CELL := TAPCELL_ASAP7_75t_R

# $(1) level, $(2) its GDS with every block drawn whole, $(3) views it reads besides its own
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: $(2)
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)/$(1).lef: build/views/$(1)/$(1).lef
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)/$(1).v: build/flow/$(1)/6_1_final.odb
	mkdir -p $$(@D) && grep -v '^ *$(TAP_CELL) [^ ]* ();$$$$' build/flow/$(1)/final.v > $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.lib: build/views/$(1)/$(1)_%.lib
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)/$(1).spef: build/flow/$(1)/6_1_final.odb
	mkdir -p $$(@D) && cp build/flow/$(1)/final.spef $$@

$(HANDOFF_DIR)/$(1)/$(1).%.sdc: constraints/$(call handoff_design,$(1)).%.sdc scripts/handoff_sdc.tcl $(FLOW_COMMON) \
    $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.v .spef) $(3)
	mkdir -p $(HANDOFF_CHECK_DIR)
	LEVEL=$(1) DESIGN=$(call handoff_design,$(1)) STEP=write MODE=$$* $(HANDOFF_STA) > $(HANDOFF_CHECK_DIR)/$(1).$$*.write.log 2>&1 \
	  || { grep '^handoff sdc' $(HANDOFF_CHECK_DIR)/$(1).$$*.write.log; rm -f $$@; exit 1; }
	grep '^handoff sdc' $(HANDOFF_CHECK_DIR)/$(1).$$*.write.log

# the flow's list of the level's spare cells; a level without one is not
# handed off
$(HANDOFF_DIR)/$(1)/$(1)_spare_cells.csv: build/flow/$(1)/spare_cells.csv
	test -s $$< || { echo "handoff: $(1): $$< is empty"; exit 1; }
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)/SHA256SUMS: $(call handoff_files,$(1)) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/$(1).$(mode).$(corner).log))
	cd $$(@D) && sha256sum $$(notdir $(call handoff_files,$(1))) > $$(@F)
endef

# Each hand-off SDC is read at each corner with the level's hand-off views
# and the kit's cells alone; an error or any warning after the kit's own
# Liberty fails the hand-off. $(1) level, $(2) SDC, $(3) corner, $(4) log
handoff_read = LEVEL=$(1) DESIGN=$(call handoff_design,$(1)) STEP=read SDC=$(2) CORNER=$(3) $(HANDOFF_STA) > $(4) 2>&1; status=$$?; \
	warnings=$$(sed -n '/^handoff sdc: hand-off files$$/,$$p' $(4) | grep -c '^Warning\|^Error'); \
	if [ $$status -ne 0 ] || [ $$warnings -ne 0 ] || ! grep -q '^handoff sdc: hand-off files$$' $(4) \
	  || ! grep -q '^handoff sdc: $(1): read $(2)$$' $(4); then \
	  sed -n '/^handoff sdc: hand-off files$$/,$$p' $(4) | grep '^Warning\|^Error\|^handoff sdc' | head -20; \
	  echo "handoff sdc: $(1) $(2) $(3): FAIL, exit $$status, $$warnings warnings or errors, see $(4)"; exit 1; \
	fi; \
	echo "handoff sdc: $(1) $(2) $(3): read with no warning ($$(grep -c '^Warning' $(4)) warnings of the kit's Liberty)"

$(HANDOFF_CHECK_DIR)/dqe_slice.%.log: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/dqe_slice/dqe_slice.$(mode).sdc) \
    $(call handoff_views,dqe_slice)
	@$(call handoff_read,dqe_slice,$(HANDOFF_DIR)/dqe_slice/dqe_slice.$(basename $*).sdc,$(subst .,,$(suffix $*)),$@.tmp) && mv $@.tmp $@

$(HANDOFF_CHECK_DIR)/dqe_top.%.log: $(call handoff_views,dqe_top) $(call handoff_views,dqe_slice)
	@$(call handoff_read,dqe_top,$(HANDOFF_DIR)/dqe_top/dqe_top.$(basename $*).sdc,$(subst .,,$(suffix $*)),$@.tmp) && mv $@.tmp $@

$(HANDOFF_CHECK_DIR)/dqe_top_eco2.%.log: $(call handoff_views,dqe_top_eco2) $(call handoff_views,dqe_slice)
	@$(call handoff_read,dqe_top_eco2,$(HANDOFF_DIR)/dqe_top_eco2/dqe_top_eco2.$(basename $*).sdc,$(subst .,,$(suffix $*)),$@.tmp) && mv $@.tmp $@

$(eval $(call handoff_level,dqe_slice,build/views/dqe_slice/dqe_slice.gds,))
$(eval $(call handoff_level,dqe_top,build/flow/dqe_top/final.gds,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/dqe_slice/dqe_slice_$(corner).lib)))
$(eval $(call handoff_level,dqe_top_eco2,build/flow/dqe_top_eco2/final.gds,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/dqe_slice/dqe_slice_$(corner).lib)))

handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/SHA256SUMS)

# a copy of the slice's SDC that still sources the sign-off helper from a
# folder that is not there must fail the read
check-handoff-sdc-bad: $(call handoff_views,dqe_slice)
	@mkdir -p $(HANDOFF_CHECK_DIR)/bad; \
	{ echo 'source /opt/missing/sdc.tcl'; cat $(HANDOFF_DIR)/dqe_slice/dqe_slice.func.sdc; } > $(HANDOFF_CHECK_DIR)/bad/sources_helper.sdc; \
	status=0; \
	( $(call handoff_read,dqe_slice,$(HANDOFF_CHECK_DIR)/bad/sources_helper.sdc,TT,$(HANDOFF_CHECK_DIR)/bad/sources_helper.log) ) \
	  > $(HANDOFF_CHECK_DIR)/bad/sources_helper.out 2>&1 || status=$$?; \
	cat $(HANDOFF_CHECK_DIR)/bad/sources_helper.out; \
	test $$status -ne 0 && \
	grep -q 'sources_helper.sdc TT: FAIL' $(HANDOFF_CHECK_DIR)/bad/sources_helper.out && \
	grep -q '/opt/missing/sdc.tcl' $(HANDOFF_CHECK_DIR)/bad/sources_helper.log

# pins of each level's abstract and timing views against its RTL ports, the
# ECO level's against the patched copy; the views are read from the hand-off
# folder and never made here
HANDOFF_PINS = python3 scripts/check_handoff_pins.py --level $(1) --rtl rtl/$(1).sv --package rtl/dqe_pkg.sv
HANDOFF_PINS_ECO := python3 scripts/check_handoff_pins.py --level dqe_top --name dqe_top_eco2 \
  --rtl build/eco/rtl/dqe_top.sv --package build/eco/rtl/dqe_pkg.sv

check-handoff-pins:
	@status=0; \
	for level in $(HANDOFF_LEVELS); do \
	  case $$level in \
	    dqe_top_eco2) check="$(HANDOFF_PINS_ECO)" ;; \
	    *) check="$(call HANDOFF_PINS,$$level)" ;; \
	  esac; \
	  $$check --lef $(HANDOFF_DIR)/$$level/$$level.lef \
	    $(foreach corner,$(HANDOFF_CORNERS),--liberty $(HANDOFF_DIR)/$$level/$${level}_$(corner).lib) || status=1; \
	done; \
	exit $$status

# a LEF with a renamed and a missing pin, and a Liberty view with a pin of
# the wrong direction and a bus one bit short
HANDOFF_CASES := tests/cases/handoff

check-handoff-pins-bad:
	@mkdir -p $(CHECK_DIR)/handoff; \
	awk -f $(HANDOFF_CASES)/break_lef.awk $(HANDOFF_DIR)/dqe_top/dqe_top.lef > $(CHECK_DIR)/handoff/dqe_top.lef && \
	awk -f $(HANDOFF_CASES)/break_liberty.awk $(HANDOFF_DIR)/dqe_top/dqe_top_SS.lib > $(CHECK_DIR)/handoff/dqe_top_SS.lib || exit 1; \
	status=0; \
	$(call HANDOFF_PINS,dqe_top) --lef $(CHECK_DIR)/handoff/dqe_top.lef --liberty $(CHECK_DIR)/handoff/dqe_top_SS.lib \
	  > $(CHECK_DIR)/handoff/bad.out 2>&1 || status=$$?; \
	cat $(CHECK_DIR)/handoff/bad.out; \
	test $$status -eq 1 && \
	grep -q 'dqe_top.lef: no pin cfg_ack (output)' $(CHECK_DIR)/handoff/bad.out && \
	grep -q 'dqe_top.lef: pin cfg_acknowledge is not a port of the RTL' $(CHECK_DIR)/handoff/bad.out && \
	grep -q 'dqe_top.lef: no pin scan_in\[0\] (input)' $(CHECK_DIR)/handoff/bad.out && \
	grep -q 'dqe_top_SS.lib: pin m_axi_rready is input, the RTL has output' $(CHECK_DIR)/handoff/bad.out && \
	grep -q 'dqe_top_SS.lib: bus scan_out is [0-9]* bits \[[0-9]*:0\], the RTL has [0-9]* ' $(CHECK_DIR)/handoff/bad.out && \
	grep -q 'dqe_top_SS.lib: pin scan_out\[[0-9]*\] lies outside bus scan_out' $(CHECK_DIR)/handoff/bad.out && \
	grep -q '^handoff pins: dqe_top: FAIL, 6 faults' $(CHECK_DIR)/handoff/bad.out
