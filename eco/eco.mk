# RELEASE 1.1: IDLE CLOCK GATING
# A functional ECO on the routed 1.0 database. The 1.0 sources stay as they are, and make builds the
# ECO from a patched copy of them under build/eco/src.
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_FLOW := $(ECO)/flow
ECO_HANDOFF := $(ECO)/handoff
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_TB_FILES := $(wildcard tb/*.sv tb/*/*.sv tb/*/*.sh tb/*/*.py tb/*/*.f tb/pending)

$(ECO)/%.sums: FORCE
	@mkdir -p $(@D)/logs
	@(echo "$(TOOL_VERSION)"; sha256sum $(filter-out FORCE,$^)) > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# SOURCES
# The copy holds the RTL and the testbenches, patched, and a design.json that names the patched
# files. The locked bench files are named where they stand, since no patch may touch them.
$(ECO)/src.sums: $(ECO_PATCHES) $(RTL_FILES) $(ECO_TB_FILES) design.json scripts/eco_design.py

$(ECO_SRC)/design.json $(ECO_RTL_FILES) &: $(ECO)/src.sums
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(ECO_SRC) > $(ECO_SRC)/design.json

# SYNTHESIS
$(ECO_FLOW)/synth.sums: TOOL_VERSION = $(SYNTH_VERSION)
$(ECO_FLOW)/synth.sums: $(ECO_RTL_FILES) $(SDC_FILES) tools/synth.tcl flow/settings.tcl

$(ECO_FLOW)/synth.v: $(ECO_FLOW)/synth.sums
	@mkdir -p $(ECO_FLOW)/logs
	$(SYNTH) $@ constraints/vshader.sdc $(ECO_RTL_FILES) > $(ECO_FLOW)/logs/synth.log 2>&1 || (tail -30 $(ECO_FLOW)/logs/synth.log; exit 1)
	@grep -E "^(cells|registers|area|worst slack|total negative slack) " $(ECO_FLOW)/logs/synth.log

.PHONY: eco-src eco-synth
eco-src: $(ECO_SRC)/design.json
eco-synth: $(ECO_FLOW)/synth.v

# PATCH
# The endpoints that the new netlist changes against the routed one, and the gates of their cones.
# scan_en stays free in the comparison: a routed net that equals a new one only with scan_en low,
# such as an SRAM enable's stall term, would hold a clock-gate enable low in shift mode.
LIBERTY_SLOW = $(shell printf 'source flow/settings.tcl\nputs [concat $$cell_libs(slow) $$sram_libs(slow)]\n' | tclsh)

$(ECO)/patch.sums: $(FLOW)/final.v $(ECO_FLOW)/synth.v scripts/eco_patch.py flow/settings.tcl eco/eco.mk

$(ECO_FLOW)/eco_patch.tcl: $(ECO)/patch.sums
	python3 scripts/eco_patch.py $(FLOW)/final.v $(ECO_FLOW)/synth.v $(LIBERTY_SLOW) --inserted 'scan_out*' \
	    -o $@ > $(ECO_FLOW)/logs/eco_patch.log
	@head -1 $(ECO_FLOW)/logs/eco_patch.log

# LAYOUT
# The ECO reads the routed 1.0 database and writes the ECO's as a stage of its own.
$(ECO)/final.sums: TOOL_VERSION = $(PNR_VERSION)
$(ECO)/final.sums: flow/eco.tcl $(ECO_FLOW)/eco_patch.tcl $(FLOW)/final.odb $(FLOW)/final.v $(FLOW)/scan_chains.txt \
    $(FLOW_COMMON) $(BACKEND_TCL)

$(ECO_FLOW)/final.odb $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v $(ECO_FLOW)/scan_chains.txt &: $(ECO)/final.sums
	ECO_START=$(FLOW) FLOW_BUILD=$(ECO_FLOW) $(PNR) flow/eco.tcl > $(ECO_FLOW)/logs/eco.log 2>&1 || (tail -30 $(ECO_FLOW)/logs/eco.log; exit 1)
	@grep -E "^(ECO|ROUTER|ANTENNAS)" $(ECO_FLOW)/logs/eco.log
	@grep -A12 "^STAGE" $(ECO_FLOW)/logs/eco.log

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.def scripts/merge_gds.py
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def=$< -rd out=$@ > $(ECO_FLOW)/logs/gds.log 2>&1 || (tail -20 $(ECO_FLOW)/logs/gds.log; exit 1)
	@tail -1 $(ECO_FLOW)/logs/gds.log

.PHONY: eco
eco: $(ECO_FLOW)/final.gds

# CHECKS
# The project's own checks run on the ECO's database, netlist and sources as on 1.0's, in a second make
# that takes the ECO's results as they stand.
ECO_MAKE = $(MAKE) --no-print-directory FLOW=$(ECO_FLOW) HANDOFF=$(ECO_HANDOFF) STALL_BUILD=$(ECO)/stall_run \
    DESIGN_JSON=$(ECO_SRC)/design.json EQUIV_BUILD=$(ECO)/equiv \
    $(foreach file,final.odb final.def final.v final.gds scan_chains.txt synth.v,-o $(ECO_FLOW)/$(file))

# The unit tests run from the patched copy, with the RTL and benches it holds.
ECO_UNIT_SCRIPTS := tb/model/run_selftest.sh tb/unit/run_vs_sequencer.sh tb/unit/run_pipe.sh tb/unit/run_ring.sh \
    tb/unit/run_smoke.sh
ECO_UNIT_PYTHON := tb/unit/run_vs_scalar.py tb/unit/run_arith.py

.PHONY: eco-checks eco-ci eco-unit
eco-unit: $(ECO_SRC)/design.json tables
	for script in $(ECO_UNIT_SCRIPTS); do sh $(ECO_SRC)/$$script || exit 1; done
	for script in $(ECO_UNIT_PYTHON); do python3 $(ECO_SRC)/$$script || exit 1; done

eco-checks: $(ECO_FLOW)/final.gds $(ECO_FLOW)/scan_chains.txt $(ECO_SRC)/design.json enable-report eco-unit
	$(ECO_MAKE) $(OWN_CHECKS)

# CI builds the ECO from the flow's routed database, with the sign-off command's bench groups on the
# patched sources and the checks that take minutes.
eco-ci: $(ECO_FLOW)/final.gds $(ECO_FLOW)/scan_chains.txt $(ECO_SRC)/design.json enable-report eco-unit
	$(SIGNOFF) run signoff/vshader_idle.toml --only lock,design,bench,coverage,mutants --out $(ECO)/signoff-bench
	$(ECO_MAKE) gds flow-check check-floorplan equiv clock-report scan-flush reset-check

# The clock-gate enables that the ECO reconnects, with their setup and hold slack.
.PHONY: enable-report
enable-report: $(ECO_FLOW)/final.odb $(ECO_FLOW)/eco_patch.tcl
	FLOW_BUILD=$(ECO_FLOW) $(PNR) scripts/enable_report.tcl > $(ECO_FLOW)/logs/enable_report.log 2>&1; \
	status=$$?; grep -E "^(ENABLES|  |PASS|FAIL)" $(ECO_FLOW)/logs/enable_report.log; exit $$status
