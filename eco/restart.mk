# RELEASE 1.2: RESTART AFTER AN ERROR
# A metal-only ECO on the routed 1.1 database. The sources of 1.0 and the patches of 1.1 stay as they
# are, and make builds 1.2 from a copy with the patches of 1.1 and then those of eco/restart applied.
RESTART := build/restart
RESTART_SRC := $(RESTART)/src
RESTART_FLOW := $(RESTART)/flow
RESTART_HANDOFF := $(RESTART)/handoff
RESTART_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/restart/*.patch))
RESTART_RTL_FILES := $(addprefix $(RESTART_SRC)/,$(RTL_FILES))

$(RESTART)/%.sums: FORCE
	@mkdir -p $(@D)/logs
	@(echo "$(TOOL_VERSION)"; sha256sum $(filter-out FORCE,$^)) > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# SOURCES
$(RESTART)/src.sums: $(RESTART_PATCHES) $(RTL_FILES) $(ECO_TB_FILES) design.json scripts/eco_design.py

$(RESTART_SRC)/design.json $(RESTART_RTL_FILES) &: $(RESTART)/src.sums
	rm -rf $(RESTART_SRC)
	mkdir -p $(RESTART_SRC)
	cp -r rtl tb $(RESTART_SRC)/
	for patch in $(RESTART_PATCHES); do patch -p1 -s -d $(RESTART_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(RESTART_SRC) > $(RESTART_SRC)/design.json

# SYNTHESIS
# The netlist of the patched RTL is what sign-off's equivalence check holds the layout to.
$(RESTART_FLOW)/synth.sums: TOOL_VERSION = $(SYNTH_VERSION)
$(RESTART_FLOW)/synth.sums: $(RESTART_RTL_FILES) $(SDC_FILES) tools/synth.tcl flow/settings.tcl

$(RESTART_FLOW)/synth.v: $(RESTART_FLOW)/synth.sums
	@mkdir -p $(RESTART_FLOW)/logs
	$(SYNTH) $@ constraints/vshader.sdc $(RESTART_RTL_FILES) > $(RESTART_FLOW)/logs/synth.log 2>&1 || (tail -30 $(RESTART_FLOW)/logs/synth.log; exit 1)
	@grep -E "^(cells|registers|area|worst slack|total negative slack) " $(RESTART_FLOW)/logs/synth.log

.PHONY: restart-src restart-synth
restart-src: $(RESTART_SRC)/design.json
restart-synth: $(RESTART_FLOW)/synth.v

# LAYOUT
# flow/restart.tcl rewires six spare gates of 1.1 on its routed database and routes the changed nets.
$(RESTART)/final.sums: TOOL_VERSION = $(PNR_VERSION)
$(RESTART)/final.sums: flow/restart.tcl $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.v $(ECO_FLOW)/scan_chains.txt \
    $(FLOW_COMMON) $(BACKEND_TCL)

$(RESTART_FLOW)/final.odb $(RESTART_FLOW)/final.def $(RESTART_FLOW)/final.v $(RESTART_FLOW)/scan_chains.txt &: $(RESTART)/final.sums
	@mkdir -p $(RESTART_FLOW)/logs
	ECO_START=$(ECO_FLOW) FLOW_BUILD=$(RESTART_FLOW) $(PNR) flow/restart.tcl > $(RESTART_FLOW)/logs/restart.log 2>&1 || (tail -30 $(RESTART_FLOW)/logs/restart.log; exit 1)
	@grep -E "^(ECO|ROUTER|ANTENNAS)" $(RESTART_FLOW)/logs/restart.log
	@grep -A12 "^STAGE" $(RESTART_FLOW)/logs/restart.log

$(RESTART_FLOW)/final.gds: $(RESTART_FLOW)/final.def scripts/merge_gds.py
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def=$< -rd out=$@ > $(RESTART_FLOW)/logs/gds.log 2>&1 || (tail -20 $(RESTART_FLOW)/logs/gds.log; exit 1)
	@tail -1 $(RESTART_FLOW)/logs/gds.log

.PHONY: restart
restart: $(RESTART_FLOW)/final.gds

# CHECKS
# The project's own checks run on the 1.2 database, netlist and sources as on those of 1.0 and 1.1.
RESTART_MAKE = $(MAKE) --no-print-directory FLOW=$(RESTART_FLOW) HANDOFF=$(RESTART_HANDOFF) \
    STALL_BUILD=$(RESTART)/stall_run DESIGN_JSON=$(RESTART_SRC)/design.json EQUIV_BUILD=$(RESTART)/equiv \
    $(foreach file,final.odb final.def final.v final.gds scan_chains.txt synth.v,-o $(RESTART_FLOW)/$(file))

.PHONY: restart-checks restart-ci restart-unit restart-report
restart-unit: $(RESTART_SRC)/design.json tables
	for script in $(ECO_UNIT_SCRIPTS); do sh $(RESTART_SRC)/$$script || exit 1; done
	for script in $(ECO_UNIT_PYTHON); do python3 $(RESTART_SRC)/$$script || exit 1; done

# The paths through the rewired spare gates, with their setup and hold slack.
restart-report: $(RESTART_FLOW)/final.odb
	FLOW_BUILD=$(RESTART_FLOW) $(PNR) scripts/restart_report.tcl > $(RESTART_FLOW)/logs/restart_report.log 2>&1; \
	status=$$?; grep -E "^(SPARES|  |PASS|FAIL)" $(RESTART_FLOW)/logs/restart_report.log; exit $$status

restart-checks: $(RESTART_FLOW)/final.gds $(RESTART_FLOW)/synth.v $(RESTART_SRC)/design.json restart-report restart-unit
	$(RESTART_MAKE) $(OWN_CHECKS)

restart-ci: $(RESTART_FLOW)/final.gds $(RESTART_FLOW)/synth.v $(RESTART_SRC)/design.json restart-report restart-unit
	$(SIGNOFF) run signoff/vshader_restart.toml --only lock,design,bench,coverage,mutants --out $(RESTART)/signoff-bench
	$(MAKE) --no-print-directory release-compare
	$(RESTART_MAKE) gds flow-check check-floorplan equiv clock-report scan-flush reset-check

# RELEASE COMPARISON
# 1.1 beside 1.2 under the locked bench, every output compared at every core and ring clock edge.
# COMPARE_FIRST and COMPARE_SECOND name another pair of design files, COMPARE_RUNS a few runs (each
# quoted, such as '+test=stalls +seed=1'), and COMPARE_PATCH a patch for a scratch copy of the first.
COMPARE_FIRST ?= $(ECO_SRC)/design.json
COMPARE_SECOND ?= $(RESTART_SRC)/design.json
COMPARE_MODELS ?= $(RESTART)/signoff-bench/bench/models.sv
COMPARE_OUT ?= $(RESTART)/compare

.PHONY: release-compare
release-compare: $(ECO_SRC)/design.json $(RESTART_SRC)/design.json
	python3 scripts/release_compare.py $(COMPARE_FIRST) $(COMPARE_SECOND) $(COMPARE_RUNS) --models $(COMPARE_MODELS) \
	    --out $(COMPARE_OUT) $(if $(COMPARE_PATCH),--patch $(COMPARE_PATCH))
