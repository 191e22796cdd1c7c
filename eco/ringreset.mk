# RELEASE 1.3: RING REQUESTS DURING A CORE RESET
# A functional ECO on the routed 1.2 database. The sources of 1.0 and the patches of 1.1 and 1.2 stay
# as they are, and make builds 1.3 from a copy with those patches and then those of eco/ringreset
# applied.
RINGRESET := build/ringreset
RINGRESET_SRC := $(RINGRESET)/src
RINGRESET_FLOW := $(RINGRESET)/flow
RINGRESET_HANDOFF := $(RINGRESET)/handoff
RINGRESET_PATCHES := $(RESTART_PATCHES) $(sort $(wildcard eco/ringreset/*.patch))
RINGRESET_RTL_FILES := $(addprefix $(RINGRESET_SRC)/,$(RTL_FILES))

$(RINGRESET)/%.sums: FORCE
	@mkdir -p $(@D)/logs
	@(echo "$(TOOL_VERSION)"; sha256sum $(filter-out FORCE,$^)) > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# SOURCES
$(RINGRESET)/src.sums: $(RINGRESET_PATCHES) $(RTL_FILES) $(ECO_TB_FILES) design.json scripts/eco_design.py

$(RINGRESET_SRC)/design.json $(RINGRESET_RTL_FILES) &: $(RINGRESET)/src.sums
	rm -rf $(RINGRESET_SRC)
	mkdir -p $(RINGRESET_SRC)
	cp -r rtl tb $(RINGRESET_SRC)/
	for patch in $(RINGRESET_PATCHES); do patch -p1 -s -d $(RINGRESET_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(RINGRESET_SRC) > $(RINGRESET_SRC)/design.json

# SYNTHESIS
# The netlist of the patched RTL gives the new cones, and sign-off's equivalence check holds the
# layout to it.
$(RINGRESET_FLOW)/synth.sums: TOOL_VERSION = $(SYNTH_VERSION)
$(RINGRESET_FLOW)/synth.sums: $(RINGRESET_RTL_FILES) $(SDC_FILES) tools/synth.tcl flow/settings.tcl

$(RINGRESET_FLOW)/synth.v: $(RINGRESET_FLOW)/synth.sums
	@mkdir -p $(RINGRESET_FLOW)/logs
	$(SYNTH) $@ constraints/vshader.sdc $(RINGRESET_RTL_FILES) > $(RINGRESET_FLOW)/logs/synth.log 2>&1 || (tail -30 $(RINGRESET_FLOW)/logs/synth.log; exit 1)
	@grep -E "^(cells|registers|area|worst slack|total negative slack) " $(RINGRESET_FLOW)/logs/synth.log

.PHONY: ringreset-src ringreset-synth
ringreset-src: $(RINGRESET_SRC)/design.json
ringreset-synth: $(RINGRESET_FLOW)/synth.v

# PATCH
# The pins of 1.2 at which the two new signals enter, and the cones of the new registers and signals.
$(RINGRESET)/patch.sums: $(RESTART_FLOW)/final.v $(RINGRESET_FLOW)/synth.v scripts/ringreset_patch.py scripts/eco_patch.py \
    flow/settings.tcl

$(RINGRESET_FLOW)/eco_patch.tcl: $(RINGRESET)/patch.sums
	python3 scripts/ringreset_patch.py $(RESTART_FLOW)/final.v $(RINGRESET_FLOW)/synth.v $(LIBERTY_SLOW) -o $@ \
	    > $(RINGRESET_FLOW)/logs/eco_patch.log || (cat $(RINGRESET_FLOW)/logs/eco_patch.log; exit 1)
	@cat $(RINGRESET_FLOW)/logs/eco_patch.log

.PHONY: ringreset-patch
ringreset-patch: $(RINGRESET_FLOW)/eco_patch.tcl

# LAYOUT
# The first stage adds the patch to the routed 1.2 database and repairs it under the functional
# constraints, the second times and repairs it under the shift constraints and writes the final
# database.
$(RINGRESET)/func.sums: TOOL_VERSION = $(PNR_VERSION)
$(RINGRESET)/func.sums: flow/ringreset.tcl flow/ringreset_procs.tcl $(RINGRESET_FLOW)/eco_patch.tcl $(RESTART_FLOW)/final.odb \
    $(RESTART_FLOW)/final.v $(RESTART_FLOW)/scan_chains.txt $(FLOW_COMMON) $(BACKEND_TCL)

RINGRESET_FUNC := $(addprefix $(RINGRESET_FLOW)/,ringreset_func.odb ringreset_func.v ringreset_func.spef.slow \
    ringreset_func.spef.fast ringreset_start_cells.txt scan_chains.txt)
$(RINGRESET_FUNC) &: $(RINGRESET)/func.sums
	@mkdir -p $(RINGRESET_FLOW)/logs
	ECO_START=$(RESTART_FLOW) FLOW_BUILD=$(RINGRESET_FLOW) $(PNR) flow/ringreset.tcl > $(RINGRESET_FLOW)/logs/ringreset.log 2>&1 \
	    || (tail -30 $(RINGRESET_FLOW)/logs/ringreset.log; exit 1)
	@grep -E "^(ECO|ROUTER|ANTENNAS)" $(RINGRESET_FLOW)/logs/ringreset.log
	@grep -A12 "^STAGE" $(RINGRESET_FLOW)/logs/ringreset.log

$(RINGRESET)/final.sums: TOOL_VERSION = $(PNR_VERSION)
$(RINGRESET)/final.sums: flow/ringreset_shift.tcl flow/ringreset_procs.tcl $(RINGRESET_FUNC) constraints/vshader_shift.sdc \
    $(FLOW_COMMON) $(BACKEND_TCL)

$(RINGRESET_FLOW)/final.odb $(RINGRESET_FLOW)/final.def $(RINGRESET_FLOW)/final.v &: $(RINGRESET)/final.sums
	FLOW_BUILD=$(RINGRESET_FLOW) $(PNR) flow/ringreset_shift.tcl > $(RINGRESET_FLOW)/logs/ringreset_shift.log 2>&1 \
	    || (tail -30 $(RINGRESET_FLOW)/logs/ringreset_shift.log; exit 1)
	@grep -E "^(ECO|ROUTER|ANTENNAS|SHIFT)" $(RINGRESET_FLOW)/logs/ringreset_shift.log
	@grep -A8 "^SHIFT final" $(RINGRESET_FLOW)/logs/ringreset_shift.log

$(RINGRESET_FLOW)/final.gds: $(RINGRESET_FLOW)/final.def scripts/merge_gds.py
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def=$< -rd out=$@ > $(RINGRESET_FLOW)/logs/gds.log 2>&1 || (tail -20 $(RINGRESET_FLOW)/logs/gds.log; exit 1)
	@tail -1 $(RINGRESET_FLOW)/logs/gds.log

.PHONY: ringreset
ringreset: $(RINGRESET_FLOW)/final.gds

# CHECKS
# The project's own checks run on the 1.3 database, netlist and sources as on those of the releases
# before.
RINGRESET_MAKE = $(MAKE) --no-print-directory FLOW=$(RINGRESET_FLOW) HANDOFF=$(RINGRESET_HANDOFF) \
    STALL_BUILD=$(RINGRESET)/stall_run DESIGN_JSON=$(RINGRESET_SRC)/design.json EQUIV_BUILD=$(RINGRESET)/equiv \
    $(foreach file,final.odb final.def final.v final.gds scan_chains.txt synth.v,-o $(RINGRESET_FLOW)/$(file))

.PHONY: ringreset-checks ringreset-ci ringreset-unit ringreset-bench ringreset-compare
ringreset-unit: $(RINGRESET_SRC)/design.json tables
	for script in $(ECO_UNIT_SCRIPTS); do sh $(RINGRESET_SRC)/$$script || exit 1; done
	for script in $(ECO_UNIT_PYTHON); do python3 $(RINGRESET_SRC)/$$script || exit 1; done

# The directed cases of ring requests during a core reset, two seeds each, on the copy's RTL.
ringreset-bench: $(RINGRESET_SRC)/design.json
	DESIGN_JSON=$(RINGRESET_SRC)/design.json BUILD_DIR=$(CURDIR)/$(RINGRESET)/bench sh $(RINGRESET_SRC)/tb/ringreset/run_ringreset.sh

ringreset-checks: $(RINGRESET_FLOW)/final.gds $(RINGRESET_FLOW)/synth.v $(RINGRESET_SRC)/design.json ringreset-unit ringreset-bench
	$(RINGRESET_MAKE) $(OWN_CHECKS)

# 1.2 beside 1.3 under the locked bench, every output compared at every core and ring clock edge.
# The resets run is left out: it sends ring requests during core resets, which 1.3 refuses and 1.2
# serves, so the two differ there by design (runs/20-ringreset-eco.rst).
RINGRESET_MODELS ?= $(RINGRESET)/signoff-bench/bench/models.sv
RINGRESET_COMPARE_RUNS := '+test=isa' '+test=numbers' '+test=scalar' '+test=control' '+test=errors' '+test=ring' \
    '+test=runctl' '+test=workload' '+test=stalls +seed=1' '+test=stalls +seed=2' '+test=random +seed=3'
ringreset-compare: $(RESTART_SRC)/design.json $(RINGRESET_SRC)/design.json
	python3 scripts/release_compare.py $(RESTART_SRC)/design.json $(RINGRESET_SRC)/design.json $(RINGRESET_COMPARE_RUNS) \
	    --models $(RINGRESET_MODELS) --out $(RINGRESET)/compare

# CI builds 1.3 from the routed 1.2 database, with the sign-off command's bench groups on the patched
# sources, its directed cases and the checks that take minutes.
ringreset-ci: $(RINGRESET_FLOW)/final.gds $(RINGRESET_FLOW)/synth.v $(RINGRESET_SRC)/design.json ringreset-unit ringreset-bench
	$(SIGNOFF) run signoff/vshader_ringreset.toml --only lock,design,bench,coverage,mutants --out $(RINGRESET)/signoff-bench
	$(MAKE) --no-print-directory ringreset-compare
	$(RINGRESET_MAKE) gds flow-check check-floorplan equiv clock-report scan-flush reset-check

# The picture of the run record: where the new cells stand, the flops red, the gates orange and the
# ring_clk leaf buffers that clock the flops green, over the cells of 1.2 in grey.
runs/20-ringreset-cells.png: $(RINGRESET_FLOW)/final.def $(RESTART_FLOW)/final.def scripts/eco_picture.py
	python3 scripts/eco_picture.py $(RESTART_FLOW)/final.def $(RINGRESET_FLOW)/final.def $@ --scale 1.0
