PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_BUILD ?= $(PROJECT)/build/flow
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
FLOW_THREADS ?= 8

PORT_VERILOG_FILES ?= $(sort $(wildcard $(PROJECT)/rtl/port/*.v $(PROJECT)/rtl/common/*.v $(PROJECT)/rtl/mem/*.v))
TOP_VERILOG_FILES ?= $(sort $(wildcard $(PROJECT)/rtl/top/*.v $(PROJECT)/rtl/common/*.v $(PROJECT)/rtl/mem/*.v))

# the platform overwrites DONT_USE_CELLS, so it goes on make's command line
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

PORT_DIR = $(FLOW_BUILD)/lro_port
TOP_DIR = $(FLOW_BUILD)/lro_top
PORT_ORFS_RESULTS = $(PORT_DIR)/orfs/results/asap7/lro_port/base
TOP_ORFS_RESULTS = $(TOP_DIR)/orfs/results/asap7/lro_top/base

PORT_SDC = $(PROJECT)/constraints/lro_port.sdc $(PROJECT)/constraints/lro_port_scan.sdc
TOP_SDC = $(PROJECT)/constraints/lro_top.sdc $(PROJECT)/constraints/lro_top_scan.sdc

# A stage reruns only when the content of its inputs changes: its hash of
# input files and settings is rewritten only when it differs.
define flow_hash
	@mkdir -p $(dir $(1))
	@{ cat $(2) /dev/null | sha256sum; echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs of $(notdir $(basename $(1))) changed"; fi
endef

.DELETE_ON_ERROR:

.PHONY: FORCE port-synth port-floorplan port-place port-check port-abstract port-cts port-route port-final top-synth top-scan top-floorplan top-place top-check top-cts top-route top-final
FORCE:

# lro_port synthesis
$(PORT_DIR)/synth.hash: FORCE
	$(call flow_hash,$@,$(PORT_VERILOG_FILES) $(PROJECT)/flow/lro_port/config.mk $(PORT_SDC),$(PORT_VERILOG_FILES) $(FLOW_DONT_USE))

$(PORT_DIR)/1_synth.v: $(PORT_DIR)/synth.hash
	rm -rf $(PORT_DIR)/orfs
	SIGNOFF_MODE=func_fast PROJECT=$(PROJECT) $(MAKE) -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(PROJECT)/flow/lro_port/config.mk WORK_HOME=$(PORT_DIR)/orfs \
	  PORT_VERILOG_FILES="$(PORT_VERILOG_FILES)" DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	  NUM_CORES=$(FLOW_THREADS) synth
	cp $(PORT_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(PORT_DIR)/orfs/reports/asap7/lro_port/base/synth_stat.txt $(PORT_DIR)/synth_stat.txt

port-synth: $(PORT_DIR)/1_synth.v

# own stages run openroad with these settings in the environment
FLOW_ENV = PROJECT=$(PROJECT) FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(FLOW_THREADS)
define flow_stage
	cd $(dir $@) && STAGE_DIR=$(dir $@) $(FLOW_ENV) $(3) $(OPENROAD) -no_init -no_splash -exit $(1) > $(2).log 2>&1 \
	  || { tail -20 $(2).log; exit 1; }
	@grep -E '^(floorplan|scan|placement|timing):' $(dir $@)$(2).log || true
endef

# lro_port floorplan
PORT_FLOORPLAN_INPUTS = $(PORT_DIR)/1_synth.v $(PROJECT)/flow/lro_port/settings.tcl $(PROJECT)/flow/lro_port/floorplan.tcl $(PROJECT)/flow/lro_port/pdn.tcl \
  $(PROJECT)/flow/scan_swap.tcl $(PROJECT)/flow/common.tcl $(PORT_SDC)

$(PORT_DIR)/floorplan.hash: $(PORT_DIR)/1_synth.v FORCE
	$(call flow_hash,$@,$(PORT_FLOORPLAN_INPUTS),)

$(PORT_DIR)/2_floorplan.odb: $(PORT_DIR)/floorplan.hash
	$(call flow_stage,$(PROJECT)/flow/lro_port/floorplan.tcl,floorplan)

port-floorplan: $(PORT_DIR)/2_floorplan.odb

# lro_port placement
PLACE_SCRIPTS = $(PROJECT)/flow/place.tcl $(PROJECT)/flow/report_timing.tcl $(PROJECT)/flow/path_units.py $(PROJECT)/flow/common.tcl \
  $(PROJECT)/flow/scan_swap.tcl
PORT_PLACE_INPUTS = $(PORT_DIR)/2_floorplan.odb $(PROJECT)/flow/lro_port/settings.tcl $(PLACE_SCRIPTS) $(PORT_SDC)

$(PORT_DIR)/place.hash: $(PORT_DIR)/2_floorplan.odb FORCE
	$(call flow_hash,$@,$(PORT_PLACE_INPUTS),)

$(PORT_DIR)/3_place.odb: $(PORT_DIR)/place.hash
	$(call flow_stage,$(PROJECT)/flow/place.tcl,place_global,LEVEL=lro_port PLACE_PART=global)
	$(call flow_stage,$(PROJECT)/flow/place.tcl,place,LEVEL=lro_port PLACE_PART=legal)
	python3 $(PROJECT)/flow/path_units.py $(PORT_DIR)/timing_place_*.json > $(PORT_DIR)/paths_place.txt

port-place: $(PORT_DIR)/3_place.odb

# lro_port floorplan and scan check
port-check: $(PORT_DIR)/3_place.odb
	cd $(PORT_DIR) && LEVEL=lro_port FLOORPLAN=$(PORT_DIR)/2_floorplan.odb PLACED=$(PORT_DIR)/3_place.odb \
	  SETTINGS=$(PROJECT)/flow/lro_port/settings.tcl $(FLOW_ENV) \
	  $(OPENROAD) -no_init -no_splash -exit $(PROJECT)/scripts/check_floorplan.tcl > check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|check_floorplan)|Error' check_floorplan.log; exit $$status

# clock trees, routing and the final database of each level
BACKEND_SCRIPTS = $(PROJECT)/flow/common.tcl $(PROJECT)/flow/scan_swap.tcl $(PROJECT)/flow/report_timing.tcl $(PROJECT)/flow/modes.tcl

$(PORT_DIR)/cts.hash: $(PORT_DIR)/3_place.odb FORCE
	$(call flow_hash,$@,$(PORT_DIR)/3_place.odb $(PROJECT)/flow/cts.tcl $(PROJECT)/flow/lro_port/settings.tcl $(BACKEND_SCRIPTS) $(PORT_SDC),)

$(PORT_DIR)/4_cts.odb: $(PORT_DIR)/cts.hash
	$(call flow_stage,$(PROJECT)/flow/cts.tcl,cts,LEVEL=lro_port)

$(PORT_DIR)/route.hash: $(PORT_DIR)/4_cts.odb FORCE
	$(call flow_hash,$@,$(PORT_DIR)/4_cts.odb $(PROJECT)/flow/route.tcl $(PROJECT)/flow/lro_port/settings.tcl $(BACKEND_SCRIPTS) $(PORT_SDC),)

$(PORT_DIR)/5_1_grt.odb: $(PORT_DIR)/route.hash
	$(call flow_stage,$(PROJECT)/flow/route.tcl,route,LEVEL=lro_port)

# The partition routes to the router's own convergence (PORT_DETAIL_PASSES
# empty; a number bounds the passes). At 4:1 (run P8) it took six passes,
# 20,144, 3,381, 2,805, 137, 28 and 0 violations, in 2 h 33 min on 14
# threads beside other runs; at 8:1 (run P6) it stalled near 6,500. The
# detailed routes run on DETAIL_THREADS, pinned, so that they repeat.
PORT_DETAIL_PASSES ?=
DETAIL_THREADS ?= 14

$(PORT_DIR)/detail.hash: $(PORT_DIR)/5_1_grt.odb FORCE
	$(call flow_hash,$@,$(PORT_DIR)/5_1_grt.odb $(PROJECT)/flow/detail.tcl $(PROJECT)/flow/lro_port/settings.tcl $(BACKEND_SCRIPTS) $(PORT_SDC),$(PORT_DETAIL_PASSES))

$(PORT_DIR)/5_route.odb: $(PORT_DIR)/detail.hash
	$(call flow_stage,$(PROJECT)/flow/detail.tcl,detail,LEVEL=lro_port DETAIL_ROUTE_PASSES=$(PORT_DETAIL_PASSES) FLOW_THREADS=$(DETAIL_THREADS))

# The final stage takes the post-route ECO's database (flow/eco.mk).
$(PORT_DIR)/final.hash: $(PORT_DIR)/5_2_eco.odb FORCE
	$(call flow_hash,$@,$(PORT_DIR)/5_2_eco.odb $(PROJECT)/flow/finish.tcl $(PROJECT)/flow/lro_port/settings.tcl $(BACKEND_SCRIPTS) $(PORT_SDC),)

$(PORT_DIR)/6_final.odb: $(PORT_DIR)/final.hash
	$(call flow_stage,$(PROJECT)/flow/finish.tcl,final,LEVEL=lro_port FINISH_INPUT=5_2_eco)

# The kit's layer map and cell GDS are merged by the stock flow's stream
# step, from the final DEF placed where it looks for it.
$(PORT_DIR)/6_final.gds: $(PORT_DIR)/6_final.odb
	mkdir -p $(PORT_ORFS_RESULTS)
	cp $(PORT_DIR)/6_final.def $(PORT_ORFS_RESULTS)/6_final.def
	PROJECT=$(PROJECT) $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT)/flow/lro_port/config.mk WORK_HOME=$(PORT_DIR)/orfs \
	  PORT_VERILOG_FILES="$(PORT_VERILOG_FILES)" do-gds > $(PORT_DIR)/gds.log 2>&1 || { tail -20 $(PORT_DIR)/gds.log; exit 1; }
	cp $(PORT_ORFS_RESULTS)/6_final.gds $@

port-cts: $(PORT_DIR)/4_cts.odb
port-route: $(PORT_DIR)/5_route.odb
port-final: $(PORT_DIR)/6_final.gds

# lro_port views for the top, one corner and mode a session
# all_modes: the view that the top's sign-off takes in every mode
PORT_VIEW_MODES = func_fast func_slow scan_shift all_modes
PORT_VIEW_CORNERS = SS TT FF
PORT_VIEWS = $(foreach mode,$(PORT_VIEW_MODES),$(foreach corner,$(PORT_VIEW_CORNERS),$(PORT_DIR)/lro_port_$(mode)_$(corner).lib))

# The views come from the final partition. VIEW_STAGE = 3_place gives
# early views of the placed one, for a quick pass of the top.
VIEW_STAGE ?= 6_final
VIEW_INPUTS_6_final = $(PORT_DIR)/6_final.gds
VIEW_INPUTS_3_place = $(PORT_DIR)/3_place.odb

$(PORT_DIR)/abstract.hash: $(VIEW_INPUTS_$(VIEW_STAGE)) FORCE
	$(call flow_hash,$@,$(PORT_DIR)/$(VIEW_STAGE).odb $(wildcard $(PORT_DIR)/$(VIEW_STAGE).spef) $(PROJECT)/flow/abstract.tcl $(PROJECT)/flow/kit_gates.tcl $(PROJECT)/flow/liberty_text.tcl $(PROJECT)/flow/lro_port/settings.tcl $(PORT_SDC),$(PORT_VIEW_MODES) $(PORT_VIEW_CORNERS))

# The sessions run side by side, a thread each.
$(PORT_DIR)/lro_port.lef: $(PORT_DIR)/abstract.hash
	rm -f $(PORT_DIR)/abstract_*.failed
	for mode in $(PORT_VIEW_MODES); do for corner in $(PORT_VIEW_CORNERS); do \
	  ( cd $(PORT_DIR) && STAGE_DIR=$(PORT_DIR)/ VIEW_STAGE=$(VIEW_STAGE) VIEW_MODE=$$mode VIEW_CORNER=$$corner $(FLOW_ENV) FLOW_THREADS=1 \
	    $(OPENROAD) -threads 1 -no_init -no_splash -exit $(PROJECT)/flow/abstract.tcl > abstract_$${mode}_$${corner}.log 2>&1 \
	    || touch abstract_$${mode}_$${corner}.failed ) & \
	done; done; wait
	@for failed in $$(ls $(PORT_DIR)/abstract_*.failed 2>/dev/null); do \
	  tail -20 $${failed%.failed}.log; rm -f $@; exit 1; done

$(PORT_VIEWS): $(PORT_DIR)/lro_port.lef

port-abstract: $(PORT_DIR)/lro_port.lef

# lro_top synthesis, with the partition as a black box
# The top's netlist takes only the partition's ports, so synthesis reads a
# black box written from the partition's RTL and needs none of its views.
# Floorplan and placement depend on the partition's LEF, its outline and
# pins, and take its timing from the view at hand. The clock tree stage and
# all after it rerun whenever the views change.
TOP_PORT_LEF = $(PORT_DIR)/lro_port.lef
TOP_PORT_VIEWS = $(PORT_DIR)/lro_port.lef $(PORT_DIR)/lro_port_func_fast_SS.lib $(PORT_DIR)/lro_port_func_fast_FF.lib
TOP_PORT_RTL = $(PROJECT)/rtl/port/lro_port.v
YOSYS ?= yosys

$(TOP_DIR)/synth.hash: FORCE
	$(call flow_hash,$@,$(TOP_VERILOG_FILES) $(TOP_PORT_RTL) $(PROJECT)/flow/lro_top/config.mk $(TOP_SDC),$(TOP_VERILOG_FILES) $(FLOW_DONT_USE))

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/synth.hash
	rm -rf $(TOP_DIR)/orfs
	mkdir -p $(TOP_DIR)/orfs
	$(YOSYS) -q -p "read_verilog -sv -lib $(TOP_PORT_RTL); write_verilog -blackboxes $(TOP_DIR)/orfs/lro_port_blackbox.v"
	SIGNOFF_MODE=func_fast PROJECT=$(PROJECT) $(MAKE) -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(PROJECT)/flow/lro_top/config.mk WORK_HOME=$(TOP_DIR)/orfs \
	  TOP_VERILOG_FILES="$(TOP_VERILOG_FILES) $(TOP_DIR)/orfs/lro_port_blackbox.v" DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	  NUM_CORES=$(FLOW_THREADS) $(TOP_ORFS_RESULTS)/1_2_yosys.v
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(TOP_DIR)/orfs/reports/asap7/lro_top/base/synth_stat.txt $(TOP_DIR)/synth_stat.txt

top-synth: $(TOP_DIR)/1_synth.v

# lro_top scan chains on the synthesized netlist, stitched as the floorplan
# stitches them, for the early sign-off run of CI
$(TOP_DIR)/scan.hash: $(TOP_DIR)/1_synth.v $(TOP_PORT_VIEWS) FORCE
	$(call flow_hash,$@,$(TOP_DIR)/1_synth.v $(PROJECT)/scripts/scan_netlist.tcl $(PROJECT)/flow/lro_top/settings.tcl \
	  $(PROJECT)/flow/scan_swap.tcl $(PROJECT)/flow/common.tcl $(TOP_PORT_LEF),)

$(TOP_DIR)/1_scan.v: $(TOP_DIR)/scan.hash
	$(call flow_stage,$(PROJECT)/scripts/scan_netlist.tcl,scan_netlist,PORT_VIEWS=$(PORT_DIR))

top-scan: $(TOP_DIR)/1_scan.v

# lro_top floorplan
TOP_FLOORPLAN_INPUTS = $(TOP_DIR)/1_synth.v $(PROJECT)/flow/lro_top/settings.tcl $(PROJECT)/flow/lro_top/floorplan.tcl \
  $(PROJECT)/flow/lro_top/pdn.tcl $(PROJECT)/flow/scan_swap.tcl $(PROJECT)/flow/common.tcl $(TOP_SDC) $(TOP_PORT_LEF)

$(TOP_DIR)/floorplan.hash: $(TOP_DIR)/1_synth.v $(TOP_PORT_VIEWS) FORCE
	$(call flow_hash,$@,$(TOP_FLOORPLAN_INPUTS),)

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/floorplan.hash
	$(call flow_stage,$(PROJECT)/flow/lro_top/floorplan.tcl,floorplan,PORT_VIEWS=$(PORT_DIR))

top-floorplan: $(TOP_DIR)/2_floorplan.odb

# lro_top placement
TOP_PLACE_INPUTS = $(TOP_DIR)/2_floorplan.odb $(PROJECT)/flow/lro_top/settings.tcl $(PLACE_SCRIPTS) $(TOP_SDC) $(TOP_PORT_LEF)

$(TOP_DIR)/place.hash: $(TOP_DIR)/2_floorplan.odb FORCE
	$(call flow_hash,$@,$(TOP_PLACE_INPUTS),)

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/place.hash
	$(call flow_stage,$(PROJECT)/flow/place.tcl,place_global,LEVEL=lro_top PORT_VIEWS=$(PORT_DIR) PLACE_PART=global)
	$(call flow_stage,$(PROJECT)/flow/place.tcl,place,LEVEL=lro_top PORT_VIEWS=$(PORT_DIR) PLACE_PART=legal)
	python3 $(PROJECT)/flow/path_units.py $(TOP_DIR)/timing_place_*.json > $(TOP_DIR)/paths_place.txt

top-place: $(TOP_DIR)/3_place.odb

# lro_top clock trees, routing and final database
$(TOP_DIR)/cts.hash: $(TOP_DIR)/3_place.odb FORCE
	$(call flow_hash,$@,$(TOP_DIR)/3_place.odb $(PROJECT)/flow/cts.tcl $(PROJECT)/flow/lro_top/settings.tcl $(BACKEND_SCRIPTS) $(TOP_SDC) $(TOP_PORT_VIEWS),)

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/cts.hash
	$(call flow_stage,$(PROJECT)/flow/cts.tcl,cts,LEVEL=lro_top PORT_VIEWS=$(PORT_DIR))

$(TOP_DIR)/route.hash: $(TOP_DIR)/4_cts.odb FORCE
	$(call flow_hash,$@,$(TOP_DIR)/4_cts.odb $(PROJECT)/flow/route.tcl $(PROJECT)/flow/lro_top/settings.tcl $(BACKEND_SCRIPTS) $(TOP_SDC),)

$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/route.hash
	$(call flow_stage,$(PROJECT)/flow/route.tcl,route,LEVEL=lro_top PORT_VIEWS=$(PORT_DIR))

# The top's detailed route is bounded to twelve passes (empty runs to the
# router's own limit). Runs T8 and T11 were bounded to one pass (about
# 2 h 12 min on eight threads, 33 GB) and left 54,440 and 52,753
# violations, far too many for the ECO. Run T19's unbounded route left
# 67,042, 12,896, 9,716 and 1,065 after its first four passes (2 h 48 min
# on fourteen threads) and then hovered between 240 and 690 from its fifth
# to its 23rd pass, 1 to 4 min each, without converging; twelve passes
# write the database after the first four's work, and the ECO stage's
# route reworks every region that still holds a violation.
TOP_DETAIL_PASSES ?= 12
# The top changes nothing after its global route, so its detailed route
# takes that stage's guides from the database.
TOP_DETAIL_GUIDES ?= database

$(TOP_DIR)/detail.hash: $(TOP_DIR)/5_1_grt.odb FORCE
	$(call flow_hash,$@,$(TOP_DIR)/5_1_grt.odb $(PROJECT)/flow/detail.tcl $(PROJECT)/flow/lro_top/settings.tcl $(BACKEND_SCRIPTS) $(TOP_SDC),$(TOP_DETAIL_PASSES) $(TOP_DETAIL_GUIDES))

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/detail.hash
	$(call flow_stage,$(PROJECT)/flow/detail.tcl,detail,LEVEL=lro_top PORT_VIEWS=$(PORT_DIR) DETAIL_ROUTE_PASSES=$(TOP_DETAIL_PASSES) DETAIL_GUIDES=$(TOP_DETAIL_GUIDES) FLOW_THREADS=$(DETAIL_THREADS))

$(TOP_DIR)/final.hash: $(TOP_DIR)/5_2_eco.odb FORCE
	$(call flow_hash,$@,$(TOP_DIR)/5_2_eco.odb $(PROJECT)/flow/finish.tcl $(PROJECT)/flow/lro_top/settings.tcl $(BACKEND_SCRIPTS) $(TOP_SDC),)

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/final.hash
	$(call flow_stage,$(PROJECT)/flow/finish.tcl,final,LEVEL=lro_top PORT_VIEWS=$(PORT_DIR) FINISH_INPUT=5_2_eco)

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(PORT_DIR)/6_final.gds
	mkdir -p $(TOP_ORFS_RESULTS)
	cp $(TOP_DIR)/6_final.def $(TOP_ORFS_RESULTS)/6_final.def
	PROJECT=$(PROJECT) $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT)/flow/lro_top/config.mk WORK_HOME=$(TOP_DIR)/orfs \
	  TOP_VERILOG_FILES="$(TOP_VERILOG_FILES)" PORT_VIEWS=$(PORT_DIR) do-gds > $(TOP_DIR)/gds.log 2>&1 || { tail -20 $(TOP_DIR)/gds.log; exit 1; }
	cp $(TOP_ORFS_RESULTS)/6_final.gds $@

top-cts: $(TOP_DIR)/4_cts.odb
top-route: $(TOP_DIR)/5_route.odb
top-final: $(TOP_DIR)/6_final.gds

# lro_top floorplan check
top-check: $(TOP_DIR)/3_place.odb
	cd $(TOP_DIR) && LEVEL=lro_top FLOORPLAN=$(TOP_DIR)/2_floorplan.odb PLACED=$(TOP_DIR)/3_place.odb \
	  SETTINGS=$(PROJECT)/flow/lro_top/settings.tcl PORT_VIEWS=$(PORT_DIR) $(FLOW_ENV) \
	  $(OPENROAD) -no_init -no_splash -exit $(PROJECT)/scripts/check_floorplan.tcl > check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|check_floorplan)|Error' check_floorplan.log; exit $$status

# post-route ECO stages (port-eco, top-eco)
include $(PROJECT)/flow/eco.mk
