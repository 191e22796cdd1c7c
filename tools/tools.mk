# Tool commands of the flow, included by the top-level Makefile.
SYNTH = gatesyn tools/synth.tcl
PNR = laypnr -exit -no_splash
EQUIV = tools/equiv.sh
SYNTH_VERSION = $(shell gatesyn --version 2>/dev/null | head -1)
PNR_VERSION = $(shell laypnr -version 2>/dev/null | head -1)
