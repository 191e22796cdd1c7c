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
# The endpoints that the new netlist changes against the routed 1.2 netlist, and the gates of their
# cones, found as for release 1.1.
$(RINGRESET)/patch.sums: $(RESTART_FLOW)/final.v $(RINGRESET_FLOW)/synth.v scripts/eco_patch.py flow/settings.tcl eco/ringreset.mk

$(RINGRESET_FLOW)/eco_patch.tcl: $(RINGRESET)/patch.sums
	python3 scripts/eco_patch.py $(RESTART_FLOW)/final.v $(RINGRESET_FLOW)/synth.v $(LIBERTY_SLOW) --inserted 'scan_out*' \
	    -o $@ > $(RINGRESET_FLOW)/logs/eco_patch.log
	@cat $(RINGRESET_FLOW)/logs/eco_patch.log

.PHONY: ringreset-patch
ringreset-patch: $(RINGRESET_FLOW)/eco_patch.tcl
