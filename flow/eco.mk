# Post-route repair (flow/eco.tcl) of each level, included from flow.mk
# after its own rules: it uses their folders, hashes and stage call.
#
# The stage reads the routed database (5_route.odb), extracts it in a
# session that writes only the SPEF (extraction cuts the wires of the
# database in its session), repairs design rules, setup and hold in every
# mode on those parasitics (a second session, which writes
# 5_2_eco_repaired.odb), and routes the signal nets again into
# 5_2_eco.odb (a third session, without the timing data), which
# finish.tcl then takes.
.PHONY: port-eco top-eco

ECO_SCRIPTS = $(PROJECT)/flow/eco.tcl $(PROJECT)/flow/modes.tcl $(PROJECT)/flow/port_balance.tcl

# Passes of the detailed router in the stage, as for the detailed route
# stage; empty lets it run to the router's own limit. The router works
# where the changed nets and any violation lie; on run P6's routed
# partition, which its two passes left with about 7,000 violations, the
# first pass reworked the whole block (probe run P6e), and run P8e's
# (with the wires cut by extraction in its repair session) found 898,563
# violations 30% into its first pass.
PORT_ECO_PASSES ?=
TOP_ECO_PASSES ?=

# the partition's views in every mode, which the top's repair reads
TOP_PORT_MODE_VIEWS = $(foreach mode,func_fast func_slow scan_shift,$(foreach corner,SS FF,$(PORT_DIR)/lro_port_$(mode)_$(corner).lib))

# The partition's route session routes every signal net again from its
# global route (ECO_ROUTE_ALL=1), as the detailed route stage does, which has
# never met a pin without an access point. Routing only the changed nets
# stopped on DRT-1231 in the router's third pass in all four such sessions
# of runs P11 and P12, on pins whose nets and cells the repair had not
# touched, while P12's session that routed every net went past that pass.
# The top's detailed route takes hours, so its ECO routes only the changed
# nets (TOP_ECO_ROUTE_ALL=0): a session that stops on DRT-1231 lists the
# pin's net in 5_2_eco_access_nets.txt and exits with status 3, and the next
# session unroutes those nets too and routes again, up to ECO_ROUTE_SESSIONS
# sessions.
PORT_ECO_ROUTE_ALL ?= 1
TOP_ECO_ROUTE_ALL ?= 0
ECO_ROUTE_SESSIONS ?= 6

define eco_route_stage
	rm -f $(dir $@)5_2_eco_access_nets.txt $(dir $@)eco_route_*.log
	cd $(dir $@) && session=1; while :; do \
	  STAGE_DIR=$(dir $@) $(FLOW_ENV) $(1) $(OPENROAD) -no_init -no_splash -exit $(PROJECT)/flow/eco.tcl > eco_route.log 2>&1; status=$$?; \
	  cp eco_route.log eco_route_$$session.log; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ $$status -ne 3 ] || [ $$session -ge $(ECO_ROUTE_SESSIONS) ]; then tail -20 eco_route.log; exit 1; fi; \
	  session=$$((session + 1)); \
	done
	@grep -hE '^eco:' $(dir $@)eco_route_*.log || true
endef

# lro_port
$(PORT_DIR)/eco.hash: $(PORT_DIR)/5_route.odb FORCE
	$(call flow_hash,$@,$(PORT_DIR)/5_route.odb $(ECO_SCRIPTS) $(PROJECT)/flow/lro_port/settings.tcl $(BACKEND_SCRIPTS) $(PORT_SDC),$(PORT_ECO_PASSES))

$(PORT_DIR)/5_2_eco.odb: $(PORT_DIR)/eco.hash
	$(call flow_stage,$(PROJECT)/flow/eco.tcl,eco_extract,LEVEL=lro_port ECO_PART=extract ECO_INPUT=5_route ECO_OUTPUT=5_2_eco)
	$(call flow_stage,$(PROJECT)/flow/eco.tcl,eco_repair,LEVEL=lro_port ECO_PART=repair ECO_INPUT=5_route ECO_OUTPUT=5_2_eco)
	@grep -E '^(eco|modes):' $(PORT_DIR)/eco_repair.log || true
	$(call eco_route_stage,LEVEL=lro_port ECO_PART=route ECO_OUTPUT=5_2_eco ECO_ROUTE_PASSES=$(PORT_ECO_PASSES) ECO_ROUTE_ALL=$(PORT_ECO_ROUTE_ALL) FLOW_THREADS=$(DETAIL_THREADS))

port-eco: $(PORT_DIR)/5_2_eco.odb

# lro_top
# Between the repair and the route, flow/eco_guides.tcl mends the guides
# of nets that the incremental global route left in pieces (DRT-0218).
$(TOP_DIR)/eco.hash: $(TOP_DIR)/5_route.odb FORCE
	$(call flow_hash,$@,$(TOP_DIR)/5_route.odb $(ECO_SCRIPTS) $(PROJECT)/flow/lro_top/settings.tcl $(BACKEND_SCRIPTS) $(TOP_SDC) $(TOP_PORT_VIEWS) $(TOP_PORT_MODE_VIEWS) $(PROJECT)/flow/eco_guides.tcl,$(TOP_ECO_PASSES))

$(TOP_DIR)/5_2_eco.odb: $(TOP_DIR)/eco.hash
	$(call flow_stage,$(PROJECT)/flow/eco.tcl,eco_extract,LEVEL=lro_top PORT_VIEWS=$(PORT_DIR) ECO_PART=extract ECO_INPUT=5_route ECO_OUTPUT=5_2_eco)
	$(call flow_stage,$(PROJECT)/flow/eco.tcl,eco_repair,LEVEL=lro_top PORT_VIEWS=$(PORT_DIR) ECO_PART=repair ECO_INPUT=5_route ECO_OUTPUT=5_2_eco)
	@grep -E '^(eco|modes):' $(TOP_DIR)/eco_repair.log || true
	$(call flow_stage,$(PROJECT)/flow/eco_guides.tcl,eco_guides,LEVEL=lro_top PORT_VIEWS=$(PORT_DIR) ECO_OUTPUT=5_2_eco)
	@grep -E '^eco_guides:' $(TOP_DIR)/eco_guides.log
	$(call eco_route_stage,LEVEL=lro_top PORT_VIEWS=$(PORT_DIR) ECO_PART=route ECO_OUTPUT=5_2_eco ECO_ROUTE_PASSES=$(TOP_ECO_PASSES) ECO_ROUTE_ALL=$(TOP_ECO_ROUTE_ALL) FLOW_THREADS=$(DETAIL_THREADS))

top-eco: $(TOP_DIR)/5_2_eco.odb
