# DERIVATIVE VSHADER_L2
# The shader at LANES = 2 as a hard macro of its own. Its sources are a copy of the RTL and
# testbenches with the patches of l2/ applied.
L2 := build/l2
L2_SRC := $(L2)/src
L2_FLOW := $(L2)/flow
L2_PATCHES := $(sort $(wildcard l2/*.patch))
L2_FILES := $(shell grep -v '^\#' l2/files.txt)
L2_RTL_FILES := $(addprefix $(L2_SRC)/,$(L2_FILES))

$(L2)/%.sums: FORCE
	@mkdir -p $(@D)/logs
	@(echo "$(TOOL_VERSION)"; sha256sum $(filter-out FORCE,$^)) > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# SOURCES
$(L2)/src.sums: $(L2_PATCHES) $(RTL_FILES) $(TB_FILES) design.json l2/files.txt scripts/eco_design.py

$(L2_SRC)/design.json $(L2_RTL_FILES) &: $(L2)/src.sums
	rm -rf $(L2_SRC)
	mkdir -p $(L2_SRC)
	cp -r rtl tb $(L2_SRC)/
	for patch in $(L2_PATCHES); do patch -p1 -s -d $(L2_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(L2_SRC) --top vshader_l2 --files l2/files.txt > $(L2_SRC)/design.json

.PHONY: l2-src
l2-src: $(L2_SRC)/design.json

# FLOW
# The derivative runs the stages of flow/ in its own build folder, with flow/l2/settings.tcl read after
# flow/settings.tcl. A second make for the checks names this folder as FLOW, where the rules below
# would repeat those of the 1.0 flow, so they stand only in the first.
L2_ENV := FLOW_VARIANT=l2 FLOW_BUILD=$(L2_FLOW)
L2_COMMON := $(FLOW_COMMON) flow/l2/settings.tcl
L2_HANDOFF := $(L2)/handoff

ifneq ($(FLOW),$(L2_FLOW))

# SYNTHESIS
$(L2_FLOW)/synth.sums: TOOL_VERSION = $(SYNTH_VERSION)
$(L2_FLOW)/synth.sums: $(L2_RTL_FILES) $(SDC_FILES) tools/synth.tcl flow/settings.tcl flow/l2/settings.tcl

$(L2_FLOW)/synth.v: $(L2_FLOW)/synth.sums
	$(L2_ENV) $(SYNTH) $@ constraints/vshader.sdc $(L2_RTL_FILES) > $(L2_FLOW)/logs/synth.log 2>&1 || (tail -30 $(L2_FLOW)/logs/synth.log; exit 1)
	@grep -E "^(cells|registers|area|worst slack|total negative slack) " $(L2_FLOW)/logs/synth.log

# LAYOUT
define l2_stage
$(L2_FLOW)/$(1).sums: TOOL_VERSION = $(PNR_VERSION)
$(L2_FLOW)/$(1).sums: $(2) $(3) $(L2_COMMON)

$(L2_FLOW)/$(1).odb $(L2_FLOW)/$(1).def $(4) &: $(L2_FLOW)/$(1).sums
	$(L2_ENV) $(PNR) $(2) > $(L2_FLOW)/logs/$(1).log 2>&1 || (tail -30 $(L2_FLOW)/logs/$(1).log; exit 1)
	@grep -A3 "^STAGE" $(L2_FLOW)/logs/$(1).log
endef

$(eval $(call l2_stage,1_floorplan,flow/floorplan.tcl,$(L2_FLOW)/synth.v))
$(eval $(call l2_stage,2_macros,flow/macros.tcl,$(L2_FLOW)/1_floorplan.odb))
$(eval $(call l2_stage,3_pins,flow/pins.tcl,$(L2_FLOW)/2_macros.odb))
$(eval $(call l2_stage,4_scan,flow/scan.tcl,$(L2_FLOW)/3_pins.odb))
$(eval $(call l2_stage,5_grid,flow/grid.tcl,$(L2_FLOW)/4_scan.odb))
$(eval $(call l2_stage,6_global,flow/place.tcl,$(L2_FLOW)/5_grid.odb))
$(eval $(call l2_stage,7_resize,flow/resize.tcl,$(L2_FLOW)/6_global.odb))
$(eval $(call l2_stage,8_detail,flow/detail.tcl,$(L2_FLOW)/7_resize.odb))
$(eval $(call l2_stage,9_stitch,flow/stitch.tcl,$(L2_FLOW)/8_detail.odb,$(L2_FLOW)/9_stitch.v $(L2_FLOW)/scan_chains.txt))
$(eval $(call l2_stage,10_cts,flow/cts.tcl,$(L2_FLOW)/9_stitch.odb))
$(eval $(call l2_stage,final,flow/route.tcl,$(L2_FLOW)/10_cts.odb,$(L2_FLOW)/final.v))
$(L2_FLOW)/10_cts.sums $(L2_FLOW)/final.sums: $(BACKEND_TCL)
$(L2_FLOW)/final.sums: flow/l2/hold.tcl

$(L2_FLOW)/final.gds: $(L2_FLOW)/final.def scripts/merge_gds.py
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def=$< -rd out=$@ > $(L2_FLOW)/logs/gds.log 2>&1 || (tail -20 $(L2_FLOW)/logs/gds.log; exit 1)
	@tail -1 $(L2_FLOW)/logs/gds.log

# PICTURES
$(L2_FLOW)/picture.sums: TOOL_VERSION = $(shell $(OPENROAD) -version 2>/dev/null)
$(L2_FLOW)/picture.sums: $(L2_FLOW)/8_detail.def flow/picture.tcl flow/settings.tcl flow/l2/settings.tcl

$(L2_FLOW)/8_detail.png: $(L2_FLOW)/picture.sums
	QT_QPA_PLATFORM=offscreen $(L2_ENV) PICTURE_STAGE=8_detail PICTURE_FILE=$@ $(OPENROAD) -no_init -exit flow/picture.tcl > $(L2_FLOW)/logs/picture.log 2>&1

doc/layout_l2.png: $(L2_FLOW)/final.def scripts/floorplan_picture.py
	python3 scripts/floorplan_picture.py $< $@ --width 480

endif

.PHONY: l2-synth l2-floorplan l2-place l2-route l2
l2-synth: $(L2_FLOW)/synth.v
l2-floorplan: $(L2_FLOW)/5_grid.odb
l2-place: $(L2_FLOW)/8_detail.odb $(L2_FLOW)/8_detail.png
l2-route: $(L2_FLOW)/final.odb
l2: $(L2_FLOW)/final.gds

include l2/bench.mk

# CHECKS
# The project's own checks run on the derivative's database, netlist and sources as on those of 1.0,
# in a second make that takes its results as they stand, with the unit tests, the stall run and the
# feed points of the derivative.
L2_MAKE = $(L2_ENV) $(MAKE) --no-print-directory FLOW=$(L2_FLOW) HANDOFF=$(L2_HANDOFF) HANDOFF_TOP=vshader_l2 \
    DESIGN_JSON=$(L2_SRC)/design.json EQUIV_BUILD=$(L2)/equiv CHECK_LIMITS=signoff/vshader_l2.limits.toml \
    $(foreach file,final.odb final.def final.v final.gds scan_chains.txt synth.v,-o $(L2_FLOW)/$(file))
L2_CHECKS := flow-check check-floorplan equiv clock-report scan-flush reset-check net-report handoff-check

.PHONY: l2-checks l2-early l2-ci l2-power-sources
l2-checks: $(L2_FLOW)/final.gds $(L2_FLOW)/synth.v $(L2_SRC)/design.json l2-unit l2-bench l2-reset-paths l2-stall-run \
    l2-power-sources
	$(L2_MAKE) $(L2_CHECKS)

l2-early: $(L2_FLOW)/8_detail.def $(L2_SRC)/design.json
	$(SIGNOFF) run signoff/vshader_l2.toml --early $< --out $(L2)/early -j 6

# CI takes the derivative through detailed routing and GDS, with the checks that take minutes, the
# unit tests, and the sign-off command's bench groups on the derivative's sources, whose extra benches
# hold the directed cases.
l2-ci: $(L2_FLOW)/final.gds $(L2_FLOW)/synth.v $(L2_SRC)/design.json l2-early l2-unit l2-bench l2-reset-paths
	$(SIGNOFF) run signoff/vshader_l2.toml --only lock,design,bench,coverage,mutants --out $(L2)/signoff-bench
	$(L2_MAKE) flow-check check-floorplan equiv

# The chip's feed points on the derivative's own straps.
l2-power-sources: $(L2_FLOW)/final.def
	@mkdir -p build/power
	python3 scripts/power_sources.py $< build/power/vshader_l2_power.toml
	cmp build/power/vshader_l2_power.toml signoff/vshader_l2_power.toml

# IDLE POWER
# The derivative carries the idle gates of release 1.1, 107 of them, and is measured as the releases
# are, its workload against its own sign-off.
L2_IDLE := build/idle/l2

.PHONY: l2-idle
l2-idle: $(L2_SRC)/design.json
	$(MAKE) --no-print-directory idle-power IDLE_FLOW=$(L2_FLOW) IDLE_OUT=$(L2_IDLE) \
	    IDLE_SIGNOFF=build/signoff/vshader_l2/report.json IDLE_DESIGN=$(L2_SRC)/design.json IDLE_GATES=107
