FLOW_BUILD ?= build/flow
BUILD ?= build
PYTHON ?= python3

.PHONY: rate-switch-netlist rate-switch-netlist-bad

# rate switch of every partition under traffic, on the partition netlist
rate-switch-netlist:
	$(PYTHON) scripts/rate_switch_netlist.py --flow-build $(FLOW_BUILD) --build $(BUILD)/h_rate

# the same run with the gate enables wired straight to the select, which passes only
# when the pulse monitor fails the run
rate-switch-netlist-bad:
	$(PYTHON) scripts/rate_switch_netlist.py --flow-build $(FLOW_BUILD) --build $(BUILD)/h_rate --bad
