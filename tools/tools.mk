# Tool commands of the flow, included by the top-level Makefile.
SYNTH = gatesyn tools/synth.tcl
PNR = laypnr -exit -no_splash
EQUIV = tools/equiv.sh
SYNTH_VERSION = $(shell gatesyn --version 2>/dev/null | head -1)
PNR_VERSION = $(shell laypnr -version 2>/dev/null | head -1)

# The flow needs all four tools; CI stops here when one is missing.
.PHONY: tools
tools:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	    command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
