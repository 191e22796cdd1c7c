# DERIVATIVE VSHADER_L2
# The shader at LANES = 2 as a hard macro of its own. Its sources are a copy of the 1.0 RTL and
# testbenches with the patches of 1.1 and 1.2 and then those of l2/ applied, so the frozen sources of
# the releases stay as they are.
L2 := build/l2
L2_SRC := $(L2)/src
L2_FLOW := $(L2)/flow
L2_PATCHES := $(RESTART_PATCHES) $(sort $(wildcard l2/*.patch))
L2_FILES := $(shell grep -v '^\#' l2/files.txt)
L2_RTL_FILES := $(addprefix $(L2_SRC)/,$(L2_FILES))

$(L2)/%.sums: FORCE
	@mkdir -p $(@D)/logs
	@(echo "$(TOOL_VERSION)"; sha256sum $(filter-out FORCE,$^)) > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# SOURCES
$(L2)/src.sums: $(L2_PATCHES) $(RTL_FILES) $(ECO_TB_FILES) design.json l2/files.txt scripts/eco_design.py

$(L2_SRC)/design.json $(L2_RTL_FILES) &: $(L2)/src.sums
	rm -rf $(L2_SRC)
	mkdir -p $(L2_SRC)
	cp -r rtl tb $(L2_SRC)/
	for patch in $(L2_PATCHES); do patch -p1 -s -d $(L2_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(L2_SRC) --top vshader_l2 --files l2/files.txt > $(L2_SRC)/design.json

.PHONY: l2-src
l2-src: $(L2_SRC)/design.json
