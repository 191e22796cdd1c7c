KLAYOUT ?= klayout
BACKEND_TCL := flow/corners.tcl

.PHONY: stitch cts route gds clock-report scan-flush reset-check backend

stitch: $(FLOW)/9_stitch.odb
cts: $(FLOW)/10_cts.odb
route: $(FLOW)/final.odb
gds: $(FLOW)/final.gds
backend: gds clock-report scan-flush reset-check

# LAYOUT
$(eval $(call stage,9_stitch,flow/stitch.tcl,$(FLOW)/8_detail.odb,$(FLOW)/9_stitch.v $(FLOW)/scan_chains.txt))
$(eval $(call stage,10_cts,flow/cts.tcl,$(FLOW)/9_stitch.odb))
$(eval $(call stage,final,flow/route.tcl,$(FLOW)/10_cts.odb,$(FLOW)/final.v))
$(FLOW)/10_cts.sums $(FLOW)/final.sums: $(BACKEND_TCL)

$(FLOW)/final.gds: $(FLOW)/final.def scripts/merge_gds.py
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def=$< -rd out=$@ > $(FLOW)/logs/gds.log 2>&1 || (tail -20 $(FLOW)/logs/gds.log; exit 1)
	@tail -1 $(FLOW)/logs/gds.log

# CHECKS
# Each fails on a missing input, as on a miss.
CLOCK_STAGE ?= final
clock-report: $(FLOW)/$(CLOCK_STAGE).odb
	CLOCK_STAGE=$(CLOCK_STAGE) FLOW_BUILD=$(FLOW) $(PNR) scripts/clock_report.tcl > $(FLOW)/logs/clock_report.log 2>&1; \
	status=$$?; grep -E "^(CLOCK|  |PASS|FAIL)" $(FLOW)/logs/clock_report.log; exit $$status

SCAN_NETLIST ?= $(FLOW)/final.v
scan-flush: $(SCAN_NETLIST) $(FLOW)/scan_chains.txt
	tools/scan_flush.sh $(SCAN_NETLIST) $(FLOW)/scan_chains.txt $(FLOW)/scan_flush

RESET_NETLIST ?= $(FLOW)/synth.v
reset-check: $(RESET_NETLIST)
	tools/reset_check.sh $(RESET_NETLIST) $(FLOW)/reset_check

# Three seeds of 2,000 batches each under random stalls, on the RTL and on the routed netlist.
STALL_NETLIST ?= $(FLOW)/final.v
STALL_BUILD ?= build/stall_run
.PHONY: stall-run
stall-run: $(STALL_NETLIST)
	DESIGN_JSON=$(DESIGN_JSON) python3 tools/stall_run.py $(STALL_NETLIST) $(STALL_BUILD) $(HANDOFF)/stall_run.txt

# HAND-OFF VIEWS
# Each corner's Liberty and SPEF come from a session of their own. The slow session also writes the
# abstract and the netlist.
HANDOFF := build/handoff
HANDOFF_TOP ?= vshader
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SDC := constraints/vshader.sdc constraints/vshader_shift.sdc
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(HANDOFF_TOP)_$(corner).spef)
STA ?= sta

.PHONY: handoff handoff-check

handoff: $(HANDOFF)/$(HANDOFF_TOP).lef $(HANDOFF)/$(HANDOFF_TOP).v $(HANDOFF)/$(HANDOFF_TOP).gds $(HANDOFF_SPEF) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(HANDOFF_TOP)_$(corner).lib) \
    $(addprefix $(HANDOFF)/,$(notdir $(HANDOFF_SDC))) net-report

$(HANDOFF)/views.sums: TOOL_VERSION = $(PNR_VERSION)
$(HANDOFF)/views.sums: $(FLOW)/final.odb flow/handoff.tcl flow/settings.tcl constraints/vshader_views.sdc $(SDC_FILES) FORCE
	@mkdir -p $(@D)/logs
	@(echo "$(TOOL_VERSION)"; sha256sum $(filter-out FORCE,$^)) > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(HANDOFF)/$(HANDOFF_TOP)_%.lib $(HANDOFF)/$(HANDOFF_TOP)_%.spef: $(HANDOFF)/views.sums
	HANDOFF_CORNER=$* HANDOFF_BUILD=$(HANDOFF) FLOW_BUILD=$(FLOW) $(PNR) flow/handoff.tcl > $(HANDOFF)/logs/$*.log 2>&1 || (tail -30 $(HANDOFF)/logs/$*.log; exit 1)
	@grep -A2 "^VIEWS" $(HANDOFF)/logs/$*.log

$(HANDOFF)/$(HANDOFF_TOP).lef $(HANDOFF)/$(HANDOFF_TOP).v: $(HANDOFF)/$(HANDOFF_TOP)_slow_1p08V_125C.lib

$(HANDOFF)/$(HANDOFF_TOP).gds: $(FLOW)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Each mode's constraints stand alone, with every port budget counted from a named register.
$(HANDOFF)/%.sdc: constraints/%.sdc constraints/vshader_common.sdc flow/handoff_sdc.tcl flow/settings.tcl $(HANDOFF_SPEF)
	HANDOFF_SDC=$< HANDOFF_BUILD=$(HANDOFF) FLOW_BUILD=$(FLOW) $(PNR) flow/handoff_sdc.tcl > $(HANDOFF)/logs/$*_sdc.log 2>&1 || (tail -30 $(HANDOFF)/logs/$*_sdc.log; exit 1)
	@grep "^HANDOFF SDC" $(HANDOFF)/logs/$*_sdc.log

# The abstract against the routed DEF, every Liberty file in the timer, then the netlist, SPEF and
# constraints in a folder of their own against the flow's slack. HANDOFF_CHECKED names another folder
# of views to check.
HANDOFF_CHECKED ?= $(HANDOFF)
handoff-check: handoff flow-check $(FLOW)/final.def
	CHECK_DEF=$(FLOW)/final.def CHECK_LEF=$(HANDOFF)/$(HANDOFF_TOP).lef $(OPENROAD) -no_init -exit scripts/check_abstract.tcl
	HANDOFF_TOP=$(HANDOFF_TOP) HANDOFF_BUILD=$(HANDOFF) $(STA) -no_init -exit scripts/check_timing_views.tcl
	HANDOFF_TOP=$(HANDOFF_TOP) STA=$(STA) scripts/check_handoff.sh $(HANDOFF_CHECKED) $(FLOW)/logs/check_flow.log > $(HANDOFF)/logs/check.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|HANDOFF)" $(HANDOFF)/logs/check.log; exit $$status
