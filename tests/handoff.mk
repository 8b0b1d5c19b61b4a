# BUS PLAN AS BUILT
# The routed top's long buses family by family: wire by layer, hops and the
# stations' regions. The family slacks come from the port budget sessions
# when these have run, so run port-budgets first for the whole table.
BUSPLAN_ARGS ?=

.PHONY: bus-plan port-budgets

bus-plan:
	@test -f $(CHECK_TOP_BUILD)/final.odb || { echo "BUSPLAN FAIL: $(CHECK_TOP_BUILD)/final.odb is missing"; exit 1; }
	$(OPENROAD) -python -exit tests/handoff/busplan.py $(CHECK_TOP_BUILD)/final.odb $(CHECKS_DIR)/busplan \
		--slack $(CHECKS_DIR)/ports/families.txt $(BUSPLAN_ARGS)

# PORT BUDGETS
# Both levels linked flat as in flat-timing, with the slack read at every
# slice pin group of every instance and at the top's port groups. The func
# sessions run side by side, then the shift sessions for the scan ports.
PORTS_ARGS ?=

port-budgets:
	$(PYTHON) tests/handoff/ports.py $(FLAT_ARGS) --work $(CHECKS_DIR)/ports $(PORTS_ARGS)
