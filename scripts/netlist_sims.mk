FLOW_BUILD ?= build/flow
BUILD ?= build
PYTHON ?= python3
OPENROAD ?= openroad
NETLIST_SIM = $(BUILD)/netlist_sim

# Each level is simulated from its final netlist, or from a netlist written
# from its placed database while the level has no final netlist yet.
netlist_of = $(if $(wildcard $(FLOW_BUILD)/$(1)/6_final.v),$(FLOW_BUILD)/$(1)/6_final.v,$(NETLIST_SIM)/$(1)/3_place.v)
PORT_NETLIST ?= $(call netlist_of,lro_port)
TOP_NETLIST ?= $(call netlist_of,lro_top)
SCAN_TIMEOUT ?= 3600
FOUR_STATE_TIMEOUT ?= 900

.PHONY: scan-sim four-state netlist-sim-always

netlist-sim-always:

$(NETLIST_SIM)/%/3_place.v: netlist-sim-always
	@test -f $(FLOW_BUILD)/$*/3_place.odb || { echo "FAIL: $* has neither $(FLOW_BUILD)/$*/6_final.v nor a placed database"; exit 1; }
	@mkdir -p $(dir $@)
	@if [ ! $@ -nt $(FLOW_BUILD)/$*/3_place.odb ]; then \
	  echo "writing $@ from the placed database"; \
	  DATABASE=$(FLOW_BUILD)/$*/3_place.odb NETLIST=$@ $(OPENROAD) -no_init -no_splash -threads 4 -exit scripts/write_netlist.tcl > $@.log 2>&1 \
	    || { tail -5 $@.log; rm -f $@; exit 1; }; \
	fi

PORT_CHAINS ?= $(FLOW_BUILD)/lro_port/scan_chains.txt
TOP_CHAINS ?= $(FLOW_BUILD)/lro_top/scan_chains.txt
# build jobs of the top's Verilator build, and its time limit (verilation and
# C++ compile); SCAN_TIMEOUT bounds each simulation run
SCAN_JOBS ?= 3
SCAN_BUILD_TIMEOUT ?= 14400

# scan shift through every chain; the top with the partition's netlist in
# each of its eight instances, built once in Verilator and reused while its
# inputs are unchanged
scan-sim: $(filter $(NETLIST_SIM)/%,$(PORT_NETLIST) $(TOP_NETLIST))
	status=0; \
	$(PYTHON) scripts/scan_sim.py --level lro_port --netlist $(PORT_NETLIST) --chains $(PORT_CHAINS) \
	  --build $(NETLIST_SIM)/scan/lro_port --simulator icarus --timeout $(SCAN_TIMEOUT) || status=1; \
	$(PYTHON) scripts/scan_sim.py --level lro_top --netlist $(TOP_NETLIST) --partition-netlist $(PORT_NETLIST) \
	  --chains $(TOP_CHAINS) --partition-chains $(PORT_CHAINS) --build $(NETLIST_SIM)/scan/lro_top --simulator verilator \
	  --threads $(SCAN_JOBS) --build-timeout $(SCAN_BUILD_TIMEOUT) --timeout $(SCAN_TIMEOUT) || status=1; \
	exit $$status

# control outputs known after the resets, in Icarus
four-state: $(filter $(NETLIST_SIM)/%,$(PORT_NETLIST) $(TOP_NETLIST))
	status=0; \
	$(PYTHON) scripts/four_state.py --level lro_port --netlist $(PORT_NETLIST) \
	  --build $(NETLIST_SIM)/four_state/lro_port --timeout $(FOUR_STATE_TIMEOUT) || status=1; \
	$(PYTHON) scripts/four_state.py --level lro_top --netlist $(TOP_NETLIST) --partition-netlist $(PORT_NETLIST) \
	  --build $(NETLIST_SIM)/four_state/lro_top --timeout $(FOUR_STATE_TIMEOUT) || status=1; \
	exit $$status
