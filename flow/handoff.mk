HANDOFF_DIR ?= $(abspath $(or $(BUILD),$(PROJECT)/build))/handoff
HANDOFF_MODES = func_fast func_slow scan_shift
HANDOFF_CORNERS = SS TT FF
PORT_HANDOFF = $(HANDOFF_DIR)/lro_port
TOP_HANDOFF = $(HANDOFF_DIR)/lro_top
HANDOFF_LOGS = $(HANDOFF_DIR)/logs

.PHONY: handoff handoff-port handoff-top

# The views come from the final databases; VIEW_STAGE = 3_place gives the
# top early views of the partition, which are never handed off.
define handoff_stage_check
	@test "$(VIEW_STAGE)" = 6_final || { echo "hand-off: partition views of $(VIEW_STAGE), not 6_final"; exit 1; }
endef

# mode and corner of a view named MODE_CORNER
view_corner = $(lastword $(subst _, ,$(1)))
view_mode = $(patsubst %_$(call view_corner,$(1)),%,$(1))

# One openroad session for each view, one corner loaded, on one thread:
# level, kind (liberty, sdc or lef), MODE_CORNER and the final database's folder.
define handoff_session
	$(handoff_stage_check)
	@mkdir -p $(dir $@) $(HANDOFF_LOGS)
	cd $(dir $@) && LEVEL=$(1) VIEW_KIND=$(2) VIEW_MODE=$(call view_mode,$(3)) VIEW_CORNER=$(call view_corner,$(3)) \
	  HANDOFF_DIR=$(dir $@) STAGE_DIR=$(4) PORT_VIEWS=$(PORT_DIR) $(FLOW_ENV) FLOW_THREADS=1 \
	  $(OPENROAD) -threads 1 -no_init -no_splash -exit $(PROJECT)/flow/handoff.tcl > $(HANDOFF_LOGS)/$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(1)_$(2)_$(3).log; exit 1; }
endef

HANDOFF_SCRIPTS = $(PROJECT)/flow/handoff.tcl $(PROJECT)/flow/kit_gates.tcl $(PROJECT)/flow/liberty_text.tcl $(PROJECT)/flow/common.tcl

# lro_port
# The LEF and Liberty views are those that the top's flow and sign-off read
# (make port-abstract, flow/abstract.tcl); the SPEF is the final stage's
# extraction, which the kit's one set of rules makes the same at every
# corner.
PORT_HANDOFF_VIEWS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
PORT_HANDOFF_FILES = $(PORT_HANDOFF)/lro_port.gds $(PORT_HANDOFF)/lro_port.lef $(PORT_HANDOFF)/lro_port.v $(PORT_HANDOFF)/lro_port_pg.v \
  $(PORT_HANDOFF_VIEWS:%=$(PORT_HANDOFF)/lro_port_%.lib) $(PORT_HANDOFF_VIEWS:%=$(PORT_HANDOFF)/lro_port_%.sdc) \
  $(HANDOFF_CORNERS:%=$(PORT_HANDOFF)/lro_port_%.spef)

$(PORT_HANDOFF)/lro_port.gds: $(PORT_DIR)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(PORT_HANDOFF)/lro_port.lef: $(PORT_DIR)/lro_port.lef
	$(handoff_stage_check)
	@mkdir -p $(dir $@)
	cp $< $@

$(PORT_HANDOFF)/lro_port_%.lib: $(PORT_DIR)/lro_port_%.lib
	$(handoff_stage_check)
	@mkdir -p $(dir $@)
	cp $< $@

$(PORT_HANDOFF)/lro_port.v: $(PORT_DIR)/6_final.odb
	@mkdir -p $(dir $@)
	cp $(PORT_DIR)/6_final.v $@

$(PORT_HANDOFF)/lro_port_%.spef: $(PORT_DIR)/6_final.odb
	@mkdir -p $(dir $@)
	cp $(PORT_DIR)/6_final.spef $@

# The func_fast SS session also writes the netlist with supply pins.
$(PORT_HANDOFF)/lro_port_func_fast_SS.sdc $(PORT_HANDOFF)/lro_port_pg.v &: $(PORT_DIR)/6_final.odb $(HANDOFF_SCRIPTS) $(PROJECT)/flow/lro_port/settings.tcl $(PORT_SDC)
	$(call handoff_session,lro_port,sdc,func_fast_SS,$(PORT_DIR))

$(PORT_HANDOFF)/lro_port_%.sdc: $(PORT_DIR)/6_final.odb $(HANDOFF_SCRIPTS) $(PROJECT)/flow/lro_port/settings.tcl $(PORT_SDC)
	$(call handoff_session,lro_port,sdc,$*,$(PORT_DIR))

handoff-port: $(PORT_HANDOFF_FILES)

# lro_top
# Each view of the top reads the partition's view of the same mode.
TOP_HANDOFF_VIEWS = $(PORT_HANDOFF_VIEWS)
TOP_HANDOFF_FILES = $(TOP_HANDOFF)/lro_top.gds $(TOP_HANDOFF)/lro_top.lef $(TOP_HANDOFF)/lro_top.v $(TOP_HANDOFF)/lro_top_pg.v \
  $(TOP_HANDOFF_VIEWS:%=$(TOP_HANDOFF)/lro_top_%.lib) $(TOP_HANDOFF_VIEWS:%=$(TOP_HANDOFF)/lro_top_%.sdc) \
  $(HANDOFF_CORNERS:%=$(TOP_HANDOFF)/lro_top_%.spef)
TOP_HANDOFF_INPUTS = $(TOP_DIR)/6_final.odb $(PORT_DIR)/lro_port.lef $(HANDOFF_SCRIPTS) $(PROJECT)/flow/lro_top/settings.tcl $(TOP_SDC)

$(TOP_HANDOFF)/lro_top.gds: $(TOP_DIR)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(TOP_HANDOFF)/lro_top.v: $(TOP_DIR)/6_final.odb
	@mkdir -p $(dir $@)
	cp $(TOP_DIR)/6_final.v $@

$(TOP_HANDOFF)/lro_top_%.spef: $(TOP_DIR)/6_final.odb
	@mkdir -p $(dir $@)
	cp $(TOP_DIR)/6_final.spef $@

# The abstract reads the database alone.
$(TOP_HANDOFF)/lro_top.lef: $(TOP_DIR)/6_final.odb $(HANDOFF_SCRIPTS) $(PROJECT)/flow/lro_top/settings.tcl
	$(call handoff_session,lro_top,lef,func_fast_SS,$(TOP_DIR))

$(TOP_HANDOFF)/lro_top_%.lib: $(TOP_HANDOFF_INPUTS)
	$(call handoff_session,lro_top,liberty,$*,$(TOP_DIR))

# The func_fast SS session also writes the netlist with supply pins.
$(TOP_HANDOFF)/lro_top_func_fast_SS.sdc $(TOP_HANDOFF)/lro_top_pg.v &: $(TOP_HANDOFF_INPUTS)
	$(call handoff_session,lro_top,sdc,func_fast_SS,$(TOP_DIR))

$(TOP_HANDOFF)/lro_top_%.sdc: $(TOP_HANDOFF_INPUTS)
	$(call handoff_session,lro_top,sdc,$*,$(TOP_DIR))

handoff-top: $(TOP_HANDOFF_FILES)

handoff: handoff-port handoff-top
