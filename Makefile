include tools/tools.mk

FLOW := build/flow
OPENROAD ?= openroad
SIGNOFF ?= signoff

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv 2>/dev/null)
SDC_FILES := constraints/vshader.sdc constraints/vshader_common.sdc
FLOW_COMMON := flow/settings.tcl flow/common.tcl $(SDC_FILES)

.PHONY: synth floorplan place early check-floorplan equiv FORCE

synth: $(FLOW)/synth.v
floorplan: $(FLOW)/5_grid.odb
place: $(FLOW)/8_detail.odb $(FLOW)/8_detail.png

# STAMPS
# A stage runs again when the content of one of its inputs changes, not its date. Each stage keeps the
# checksums of its inputs in a .sums file, which is rewritten only when they differ. Each make writes
# its own temporary file, so that two makes on one build folder do not mix their sums.
$(FLOW)/%.sums: FORCE
	@mkdir -p $(@D)/logs
	@(echo "$(TOOL_VERSION)"; sha256sum $(filter-out FORCE,$^)) > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# SYNTHESIS
$(FLOW)/synth.sums: TOOL_VERSION = $(SYNTH_VERSION)
$(FLOW)/synth.sums: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl flow/settings.tcl

$(FLOW)/synth.v: $(FLOW)/synth.sums
	$(SYNTH) $@ constraints/vshader.sdc $(RTL_FILES) > $(FLOW)/logs/synth.log 2>&1 || (tail -30 $(FLOW)/logs/synth.log; exit 1)
	@grep -E "^(cells|registers|area|worst slack|total negative slack) " $(FLOW)/logs/synth.log

# LAYOUT
# $(call stage,NAME,SCRIPT,INPUT,OTHERS): one step of the layout, from the database INPUT to NAME.odb,
# NAME.def and any OTHERS it writes. All are targets of the one recipe, so that a file read later is
# known to change whenever the stage runs.
define stage
$(FLOW)/$(1).sums: TOOL_VERSION = $(PNR_VERSION)
$(FLOW)/$(1).sums: $(2) $(3) $(FLOW_COMMON)

$(FLOW)/$(1).odb $(FLOW)/$(1).def $(4) &: $(FLOW)/$(1).sums
	FLOW_BUILD=$(FLOW) $(PNR) $(2) > $(FLOW)/logs/$(1).log 2>&1 || (tail -30 $(FLOW)/logs/$(1).log; exit 1)
	@grep -A3 "^STAGE" $(FLOW)/logs/$(1).log
endef

$(eval $(call stage,1_floorplan,flow/floorplan.tcl,$(FLOW)/synth.v))
$(eval $(call stage,2_macros,flow/macros.tcl,$(FLOW)/1_floorplan.odb))
$(eval $(call stage,3_pins,flow/pins.tcl,$(FLOW)/2_macros.odb))
$(eval $(call stage,4_scan,flow/scan.tcl,$(FLOW)/3_pins.odb))
$(eval $(call stage,5_grid,flow/grid.tcl,$(FLOW)/4_scan.odb))
$(eval $(call stage,6_global,flow/place.tcl,$(FLOW)/5_grid.odb))
$(eval $(call stage,7_resize,flow/resize.tcl,$(FLOW)/6_global.odb))
$(eval $(call stage,8_detail,flow/detail.tcl,$(FLOW)/7_resize.odb))

# PICTURE
$(FLOW)/picture.sums: TOOL_VERSION = $(shell $(OPENROAD) -version 2>/dev/null)
$(FLOW)/picture.sums: $(FLOW)/8_detail.def flow/picture.tcl flow/settings.tcl

$(FLOW)/8_detail.png: $(FLOW)/picture.sums
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(FLOW) PICTURE_STAGE=8_detail PICTURE_FILE=$@ $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW)/logs/picture.log 2>&1

# The README's picture of the routed design: macros, and the cells as a density map.
doc/layout.png: $(FLOW)/final.def scripts/floorplan_picture.py
	python3 scripts/floorplan_picture.py $< $@ --width 480

# CHECKS
early: $(FLOW)/8_detail.def
	$(SIGNOFF) run signoff/vshader.toml --early $< --out $(FLOW)/early -j 8

CHECK_DEF ?= $(FLOW)/final.def
CHECK_SETTINGS ?= flow/settings.tcl
check-floorplan: $(if $(filter $(FLOW)/%,$(CHECK_DEF)),$(CHECK_DEF))
	CHECK_DEF=$(CHECK_DEF) CHECK_SETTINGS=$(CHECK_SETTINGS) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# EQUIVALENCE
# EQUIV_STAGE is the last stage of the flow, or synth for the netlist of synthesis.
# DESIGN_JSON and EQUIV_BUILD name the design and folder of another release.
EQUIV_STAGE ?= final
DESIGN_JSON ?= design.json
EQUIV_BUILD ?= build/equiv
equiv: $(FLOW)/synth.v $(filter-out $(FLOW)/synth.odb,$(FLOW)/$(EQUIV_STAGE).odb)
	FLOW=$(FLOW) DESIGN_JSON=$(DESIGN_JSON) EQUIV_BUILD=$(EQUIV_BUILD) $(EQUIV) $(EQUIV_STAGE)

# TESTS
# The testbench, its coverage and mutants run through the sign-off command, each group in a folder of
# its own. The unit tests and the model's self-test build their own Verilator models under build/.
BENCH_GROUPS ?= lock,design,bench,coverage,mutants
.PHONY: bench unit tables net-report power-sources ci signoff

bench:
	$(SIGNOFF) run signoff/vshader.toml --only $(BENCH_GROUPS) --out build/signoff-bench

tables:
	@mkdir -p build/tables
	python3 scripts/gen_scalar_tables.py -o build/tables/vs_scalar_table_pkg.sv > /dev/null
	cmp build/tables/vs_scalar_table_pkg.sv rtl/vs_scalar_table_pkg.sv

UNIT_SCRIPTS := tb/model/run_selftest.sh tb/unit/run_vs_sequencer.sh tb/unit/run_pipe.sh tb/unit/run_ring.sh \
    tb/unit/run_smoke.sh
UNIT_PYTHON := tb/unit/run_vs_scalar.py tb/unit/run_arith.py
TB_FILES := $(wildcard tb/*.sv tb/*/*.sv tb/*/*.sh tb/*/*.py tb/*/*.f tb/pending)

unit: tables
	for script in $(UNIT_SCRIPTS); do sh $$script || exit 1; done
	for script in $(UNIT_PYTHON); do python3 $$script || exit 1; done

# The ring cases: requests during a core reset, response order and store reads in the wait, two
# seeds each.
.PHONY: ring-bench
ring-bench:
	DESIGN_JSON=design.json BUILD_DIR=$(CURDIR)/build/ring-bench sh tb/ringreset/run_ringreset.sh

# FLOW CHECKS
# The routed design: legal macros, connected supplies, every net routed, no router marker, nothing
# unconstrained, and no negative slack at either corner.
.PHONY: flow-check
flow-check: $(FLOW)/final.odb
	FLOW_BUILD=$(FLOW) $(PNR) scripts/check_flow.tcl > $(FLOW)/logs/check_flow.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|FLOW)" $(FLOW)/logs/check_flow.log; exit $$status

# REPORTS
# The stall and broadcast report is also a hand-off result. NET_REPORT_SDC can name other constraints.
NET_REPORT_SDC ?= constraints/vshader.sdc
NET_REPORT_FILE ?= $(HANDOFF)/net_report.txt
net-report: $(FLOW)/final.odb
	FLOW_BUILD=$(FLOW) NET_REPORT_SDC=$(NET_REPORT_SDC) NET_REPORT_FILE=$(NET_REPORT_FILE) $(PNR) scripts/net_report.tcl \
	    > $(FLOW)/logs/net_report.log 2>&1; \
	status=$$?; sed -n '/^NET REPORT of/,$$p' $(FLOW)/logs/net_report.log; exit $$status

power-sources: $(FLOW)/final.def
	@mkdir -p build/power
	python3 scripts/power_sources.py $< build/power/vshader_power.toml
	cmp build/power/vshader_power.toml signoff/vshader_power.toml

# The static drop with the chip's TopMetal2 pairs IR_PITCH um apart instead of 180.
IR_PITCH ?= 360
.PHONY: ir-pitch
ir-pitch: $(FLOW)/final.def $(FLOW)/final.gds
	@mkdir -p build/power
	python3 scripts/power_sources.py $< build/power/vshader_power_$(IR_PITCH).toml --pitch $(IR_PITCH)
	$(SIGNOFF) run signoff/vshader.toml -D power=build/power/vshader_power_$(IR_PITCH).toml --only power,ir \
	    --out build/signoff/ir-$(IR_PITCH)

include flow/backend.mk

# CONTINUOUS INTEGRATION
# The bench with coverage and mutants, the unit tests, the ring cases, the flow at full size to the
# routed database and its GDS, and every check on them. The derivative vshader_l2 goes through
# detailed routing with its bench in l2-ci, which shares no build folder with these, so .ci/run runs
# the two side by side.
.PHONY: ci-vshader
ci: ci-vshader l2-ci
ci-vshader: tools bench unit ring-bench reset-paths gds flow-check check-floorplan early equiv clock-report \
    scan-flush reset-check net-report handoff-check

# SIGN-OFF
# Both levels from a clean checkout: the flow of vshader (release 1.5) and that of the derivative
# vshader_l2 (release 2.2), the project's own checks on each database and the whole sign-off command
# for each configuration. A release run holds both to the release bars, with nothing open and the
# figures of runs/signoff.csv. Every configuration runs even when one before it fails.
OWN_CHECKS := gds flow-check check-floorplan equiv clock-report scan-flush reset-check stall-run net-report \
    power-sources handoff-check ring-bench reset-paths
SIGNOFF_CONFIGS := vshader vshader_l2
.PHONY: release
signoff release: $(OWN_CHECKS) l2-checks
	status=0; for config in $(SIGNOFF_CONFIGS); do \
	    $(SIGNOFF) run signoff/$$config.toml $(if $(filter release,$@),--release) --out build/signoff/$$config || status=1; \
	done; \
	$(MAKE) --no-print-directory idle-compare || status=1; \
	exit $$status

include l2/l2.mk
include tools/idle_power.mk

# IDLE POWER
# Each level after a batch that ends on a MAD start instruction, checked against its sign-off power
# and held to no open clock gate at idle.
.PHONY: idle-compare
idle-compare:
	$(MAKE) --no-print-directory idle-power IDLE_FLOW=$(FLOW) IDLE_OUT=build/idle/v1.5 \
	    IDLE_SIGNOFF=build/signoff/vshader/report.json
	python3 scripts/idle_compare.py --closed build/idle/v1.5/report.txt
	$(MAKE) --no-print-directory l2-idle
	python3 scripts/idle_compare.py --closed $(L2_IDLE)/report.txt

# RESET PATHS
# Paths from an asynchronously asserted reset into logic, on each level's synthesized netlist. The
# synchronizer stages are named here, because their data inputs may take a reset of another domain.
# The whole report stays in the level's logs.
RESET_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*_slow_1p08V_125C.lib)
RESET_SYNC := u_core_reset* u_core_port_reset* u_ring_reset* u_ring_edge_reset* u_ring.u_*_crossing_reset* \
    u_ring.u_core_reset_view* u_ring.u_node.live_sample* \
    *.u_wr_sync.* *.u_rd_sync.*
RESET_PATHS = python3 scripts/reset_paths.py $< $(addprefix --liberty ,$(RESET_LIBS)) \
    $(foreach pattern,$(RESET_SYNC),--sync '$(pattern)') > $(<D)/logs/reset_paths.log; \
    status=$$?; awk '/^sources / { done = 1 } NR <= 20 || done' $(<D)/logs/reset_paths.log; exit $$status
.PHONY: reset-paths l2-reset-paths
reset-paths: $(FLOW)/synth.v
	$(RESET_PATHS)

l2-reset-paths: $(L2_FLOW)/synth.v
	$(RESET_PATHS)
