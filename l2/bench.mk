# DERIVATIVE TESTBENCH
# The unit tests run from the patched copy, as those of the releases do. The sequencer, pipe,
# datapath and smoke benches hold at two lanes as l2/unit.patch adapts them.
L2_UNIT_SCRIPTS ?= $(UNIT_SCRIPTS)
L2_UNIT_PYTHON ?= $(UNIT_PYTHON)

.PHONY: l2-bench l2-unit l2-stall-run
l2-unit: $(L2_SRC)/design.json
	for script in $(L2_UNIT_SCRIPTS); do BUILD_DIR=$(L2)/unit sh $(L2_SRC)/$$script || exit 1; done
	for script in $(L2_UNIT_PYTHON); do python3 $(L2_SRC)/$$script || exit 1; done

# The directed cases of the derivative, two seeds each, on the copy's RTL and benches.
l2-bench: l2-unit
	DESIGN_JSON=$(L2_SRC)/design.json BUILD_DIR=$(L2)/bench sh tb/l2/run_l2.sh

# The stall run on the derivative's RTL and on its routed netlist.
l2-stall-run: $(L2_SRC)/design.json $(L2_FLOW)/final.v
	STALL_VIEWS="netlist rtl" DESIGN_JSON=$(L2_SRC)/design.json \
	    python3 tools/stall_run.py $(L2_FLOW)/final.v $(L2)/stall_run $(L2)/handoff/stall_run.txt
