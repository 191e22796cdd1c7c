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
$(ECO)/synth.sums: TOOL_VERSION = $(SYNTH_VERSION)
$(ECO)/synth.sums: $(ECO_RTL_FILES) $(SDC_FILES) tools/synth.tcl flow/settings.tcl

$(ECO_FLOW)/synth.v: $(ECO)/synth.sums
	@mkdir -p $(ECO_FLOW)/logs
	$(SYNTH) $@ constraints/vshader.sdc $(ECO_RTL_FILES) > $(ECO_FLOW)/logs/synth.log 2>&1 || (tail -30 $(ECO_FLOW)/logs/synth.log; exit 1)
	@grep -E "^(cells|registers|area|worst slack|total negative slack) " $(ECO_FLOW)/logs/synth.log

.PHONY: eco-src eco-synth
eco-src: $(ECO_SRC)/design.json
eco-synth: $(ECO_FLOW)/synth.v
