SHELL := /bin/bash
PROJECT := $(abspath .)
BUILD := build
PYTHON ?= python3
SIGNOFF ?= signoff
LEVELS := lro_port lro_top

.PHONY: all test ci cases cases-check unit model bench early pictures final-pictures clean signoff

all: test

# The test command of every landing. The function checks read only the RTL, so they run
# beside the flow items. The top's synthesis reads the partition's RTL alone, so it runs
# beside the partition's flow, and the early runs follow both. The floorplan check and
# the early runs go one after the other, since each make walks the partition's stage
# hashes and two at once raced on them. The function checks run at a lower priority.
test ci:
	mkdir -p $(BUILD)
	nice -n 10 $(MAKE) cases-check unit bench > $(BUILD)/test_function.log 2>&1 & function=$$!; \
	$(MAKE) -j2 --output-sync=recurse port-place top-synth && $(MAKE) port-check && $(MAKE) early; flow=$$?; \
	wait $$function; status=$$?; \
	cat $(BUILD)/test_function.log; \
	echo "function checks exit $$status, flow checks exit $$flow"; \
	exit $$(( status || flow ))

# generated bench inputs
cases:
	$(PYTHON) model/make_cases.py --out tests/cases

cases-check:
	rm -rf $(BUILD)/cases
	$(PYTHON) model/make_cases.py --out $(BUILD)/cases
	diff -r -q tests/cases $(BUILD)/cases

# unit benches
unit:
	$(MAKE) -C tests/unit BUILD=$(PROJECT)/$(BUILD)/unit

# protocol models, outside CI
model:
	$(MAKE) -C proto BUILD=$(PROJECT)/$(BUILD)/proto

# function checks of both levels, side by side; the partition is tested where it stands
bench:
	mkdir -p $(BUILD)/signoff
	pids=; for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$$level.function \
	    > $(BUILD)/signoff/$$level.function.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(LEVELS); do cat $(BUILD)/signoff/$$level.function.log; done; \
	exit $$status

# constraints and taps before routing
# The partition's run takes its placed database. CI does not place the top, so the top's
# run takes its synthesized netlist with the scan chains that its floorplan stitches, and
# views of the placed partition, so that paths through the partition are judged. An early
# run judges less where a macro's view is missing, so a missing view fails here.
EARLY_VIEWS = VIEW_STAGE=3_place PORT_VIEW_MODES="func_fast all_modes" PORT_VIEW_CORNERS="SS TT FF"
EARLY_TOP_VIEWS = $(foreach corner,SS TT FF,$(FLOW_BUILD)/lro_port/lro_port_all_modes_$(corner).lib)

early:
	$(MAKE) $(EARLY_VIEWS) port-abstract top-scan
	for view in $(EARLY_TOP_VIEWS); do test -s $$view || { echo "FAIL: no view $$view"; exit 1; }; done
	mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run signoff/lro_port.toml --early $(FLOW_BUILD)/lro_port/3_place.odb --out $(BUILD)/signoff/lro_port.early \
	  > $(BUILD)/signoff/lro_port.early.log 2>&1 & port=$$!; \
	$(SIGNOFF) run signoff/lro_top.toml --early $(FLOW_BUILD)/lro_top/1_scan.v -D flow=$(FLOW_BUILD) \
	  --out $(BUILD)/signoff/lro_top.early; top=$$?; \
	wait $$port; status=$$?; \
	cat $(BUILD)/signoff/lro_port.early.log; \
	exit $$(( status || top ))

# layout pictures of the placed levels for runs/
pictures: port-place top-place
	openroad -python -exit scripts/layout_picture.py $(FLOW_BUILD)/lro_port/3_place.odb runs/pictures/lro_port_place.png 120
	openroad -python -exit scripts/layout_picture.py $(FLOW_BUILD)/lro_top/3_place.odb runs/pictures/lro_top_place.png 300

# pictures of the final layouts, drawn from the GDS with the platform's colours
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
final-pictures: port-final top-final
	$(KLAYOUT_PYTHON) scripts/gds_picture.py $(FLOW_BUILD)/lro_port/6_final.gds runs/pictures/lro_port_final.png 100
	$(KLAYOUT_PYTHON) scripts/gds_picture.py $(FLOW_BUILD)/lro_top/6_final.gds runs/pictures/lro_top_final.png 640

# Every level from the committed files to GDS, the hand-off views, the whole
# sign-off of the partition and then of the top, and the project's own
# checks. Outside CI. The hand-off sessions run two at a time (about 3 GB
# each at the top). The sign-off runs and the own checks each run even when
# one before them fails, and the target fails if any of them did.
signoff: port-final port-abstract top-final
	$(MAKE) -j2 handoff
	status=0; \
	$(SIGNOFF) run signoff/lro_port.toml || status=1; \
	$(SIGNOFF) run signoff/lro_top.toml || status=1; \
	$(MAKE) -k own-checks scan-sim four-state rate-switch-netlist || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*

include flow/flow.mk
include flow/handoff.mk
include scripts/own_checks.mk
include scripts/netlist_sims.mk
include scripts/rate_switch.mk
