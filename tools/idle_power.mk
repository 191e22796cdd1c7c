# IDLE POWER
# Idle and workload power of a routed design with the engine, corner, Liberty, parasitics and port
# loads of sign-off's power check (doc/verification.rst, Idle power). IDLE_SIGNOFF names a sign-off
# report.json whose power_mw the workload must match within 2%. IDLE_DESIGN and IDLE_GATES give the
# design file and clock-gate count of another top, such as the derivative's.
IDLE_FLOW ?= $(FLOW)
IDLE_OUT ?= build/idle/v1.0
IDLE_TAG ?= $(notdir $(IDLE_OUT))
IDLE_NETLIST ?= $(IDLE_FLOW)/final.v
IDLE_ODB ?= $(IDLE_FLOW)/final.odb
IDLE_SPEF ?=
IDLE_DEF ?= $(if $(IDLE_SPEF),$(IDLE_FLOW)/final.def,$(IDLE_OUT)/final.def)
IDLE_SIGNOFF ?=
IDLE_TIMEOUT ?= 1800
IDLE_DESIGN ?= design.json
IDLE_GATES ?= 129
IDLE_USED_SPEF = $(or $(IDLE_SPEF),$(IDLE_OUT)/vshader_typ.spef)

.PHONY: idle-power
idle-power:
	@for file in $(IDLE_DESIGN) $(IDLE_NETLIST) $(if $(IDLE_SPEF),$(IDLE_SPEF) $(IDLE_DEF),$(IDLE_ODB)) $(IDLE_SIGNOFF); do \
	    test -f $$file || { echo "FAIL idle power $(IDLE_TAG): $$file does not exist"; exit 1; }; \
	done
	@mkdir -p $(IDLE_OUT)/logs
	IDLE_TIMEOUT=$(IDLE_TIMEOUT) DESIGN_JSON=$(IDLE_DESIGN) IDLE_GATES=$(IDLE_GATES) \
	    python3 tools/idle_run.py $(IDLE_NETLIST) $(IDLE_OUT)/sim
ifeq ($(IDLE_SPEF),)
	@rm -f $(IDLE_OUT)/vshader_typ.spef $(IDLE_OUT)/final.def
	IDLE_ODB=$(IDLE_ODB) IDLE_SPEF=$(IDLE_OUT)/vshader_typ.spef IDLE_DEF=$(IDLE_DEF) timeout -k 30 $(IDLE_TIMEOUT) \
	    $(PNR) scripts/idle_spef.tcl > $(IDLE_OUT)/logs/spef.log 2>&1 || { tail -20 $(IDLE_OUT)/logs/spef.log; exit 1; }
	@grep "^IDLE \(DEF\|SPEF\)" $(IDLE_OUT)/logs/spef.log | grep -c . | grep -qx 2 || \
	    { echo "FAIL idle power $(IDLE_TAG): no SPEF or DEF written"; exit 1; }
endif
	python3 scripts/idle_power.py --def $(IDLE_DEF) --spef $(IDLE_USED_SPEF) --sim $(IDLE_OUT)/sim \
	    --out $(IDLE_OUT) --tag $(IDLE_TAG) --timeout $(IDLE_TIMEOUT) $(if $(IDLE_SIGNOFF),--signoff $(IDLE_SIGNOFF))
