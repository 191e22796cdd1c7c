KLAYOUT ?= klayout
BACKEND_TCL := flow/corners.tcl

.PHONY: stitch cts route gds clock-report scan-flush reset-check backend

stitch: $(FLOW)/9_stitch.odb
cts: $(FLOW)/10_cts.odb
route: $(FLOW)/final.odb
gds: $(FLOW)/final.gds
backend: gds clock-report scan-flush reset-check

# LAYOUT
$(eval $(call stage,9_stitch,flow/stitch.tcl,$(FLOW)/8_detail.odb))
$(eval $(call stage,10_cts,flow/cts.tcl,$(FLOW)/9_stitch.odb))
$(eval $(call stage,final,flow/route.tcl,$(FLOW)/10_cts.odb))
$(FLOW)/10_cts.sums $(FLOW)/final.sums: $(BACKEND_TCL)

$(FLOW)/9_stitch.def $(FLOW)/9_stitch.v $(FLOW)/scan_chains.txt: $(FLOW)/9_stitch.odb
$(FLOW)/final.def $(FLOW)/final.v: $(FLOW)/final.odb

$(FLOW)/final.gds: $(FLOW)/final.def scripts/merge_gds.py
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def=$< -rd out=$@ > $(FLOW)/logs/gds.log 2>&1 || (tail -20 $(FLOW)/logs/gds.log; exit 1)
	@tail -1 $(FLOW)/logs/gds.log

# CHECKS
# Each fails on a missing input, as on a miss.
CLOCK_STAGE ?= final
clock-report:
	CLOCK_STAGE=$(CLOCK_STAGE) FLOW_BUILD=$(FLOW) $(PNR) scripts/clock_report.tcl > $(FLOW)/logs/clock_report.log 2>&1; \
	status=$$?; grep -E "^(CLOCK|  |PASS|FAIL)" $(FLOW)/logs/clock_report.log; exit $$status

SCAN_NETLIST ?= $(FLOW)/final.v
scan-flush: $(SCAN_NETLIST) $(FLOW)/scan_chains.txt
	tools/scan_flush.sh $(SCAN_NETLIST) $(FLOW)/scan_chains.txt $(FLOW)/scan_flush

RESET_NETLIST ?= $(FLOW)/synth.v
reset-check: $(RESET_NETLIST)
	tools/reset_check.sh $(RESET_NETLIST) $(FLOW)/reset_check
