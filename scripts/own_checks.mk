OWN_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_BUILD ?= build/flow
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
STA ?= sta
OWN_REPORTS ?= $(BUILD)/reports
OWN_TIMEOUT ?= 1800

# inputs, the final databases by default
OWN_STAGE ?= 6_final
PORT_DB ?= $(FLOW_BUILD)/lro_port/$(OWN_STAGE).odb
TOP_DB ?= $(FLOW_BUILD)/lro_top/$(OWN_STAGE).odb
# a SPEF, or "placement" for estimated parasitics
PORT_PARASITICS ?= $(FLOW_BUILD)/lro_port/6_final.spef
TOP_PARASITICS ?= $(FLOW_BUILD)/lro_top/6_final.spef
FLAT_PORT_NETLIST ?= $(FLOW_BUILD)/lro_port/6_final.v
FLAT_TOP_NETLIST ?= $(FLOW_BUILD)/lro_top/6_final.v
FLAT_PORT_SPEF ?= $(FLOW_BUILD)/lro_port/6_final.spef
FLAT_TOP_SPEF ?= $(FLOW_BUILD)/lro_top/6_final.spef
# 0 times the netlists without parasitics and with ideal clocks
FLAT_PARASITICS ?= 1
FLAT_PROPAGATED ?= 1

OWN_MODES = func_fast func_slow scan_shift
OWN_CORNERS = SS FF
OWN_ENV = PROJECT=$(OWN_PROJECT) FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=4 PORT_VIEWS=$(abspath $(FLOW_BUILD))/lro_port
OWN_OPENROAD = timeout $(OWN_TIMEOUT) $(OPENROAD) -threads 4 -no_init -no_splash -exit
level_db = $(abspath $(if $(filter lro_port,$(1)),$(PORT_DB),$(TOP_DB)))
level_parasitics = $(if $(filter placement,$(2)),placement,$(abspath $(2)))

# One session of a check. A session that fails without a FAIL line (a
# missing input, a crash, a time-out) leaves one.
define own_session
$(2) > $(1).log 2>&1 || grep -qs '^FAIL' $(1).txt || echo "FAIL $(notdir $(1)) ended without its summary, see $(1).log" >> $(1).txt;
endef

# the sessions' summaries in one report, failing on any FAIL line
define own_report
cat $(OWN_REPORTS)/$(1)/*.txt > $(OWN_REPORTS)/$(1).txt; \
grep -c '^PASS' $(OWN_REPORTS)/$(1).txt | sed 's/^/$(1): passed /'; \
grep '^FAIL' $(OWN_REPORTS)/$(1).txt | head -40; \
! grep -q '^FAIL' $(OWN_REPORTS)/$(1).txt
endef

.PHONY: own-checks flat-timing clock-report layout-report dcd mux-gating
own-checks: flat-timing clock-report layout-report dcd mux-gating

# flat timing of the top with every partition, one mode and corner a
# session, the two corners side by side
flat-timing:
	@rm -rf $(OWN_REPORTS)/flat_timing; mkdir -p $(OWN_REPORTS)/flat_timing; \
	for corner in $(OWN_CORNERS); do for mode in $(OWN_MODES); do \
	  $(call own_session,$(OWN_REPORTS)/flat_timing/$${mode}_$${corner},$(OWN_ENV) SIGNOFF_MODE=$$mode CORNER=$$corner \
	    TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) PORT_NETLIST=$(abspath $(FLAT_PORT_NETLIST)) \
	    TOP_SPEF=$(abspath $(FLAT_TOP_SPEF)) PORT_SPEF=$(abspath $(FLAT_PORT_SPEF)) \
	    PARASITICS=$(FLAT_PARASITICS) PROPAGATED=$(FLAT_PROPAGATED) \
	    SUMMARY=$(abspath $(OWN_REPORTS))/flat_timing/$${mode}_$${corner}.txt \
	    timeout $(OWN_TIMEOUT) $(STA) -threads 4 -no_init -no_splash -exit $(OWN_PROJECT)/scripts/flat_timing.tcl) \
	done & done; wait; \
	$(call own_report,flat_timing)

# insertion delay, skew and clock-path slew of each level at SS; the
# partitions' registers seen from the top are in the flat timing report
clock-report:
	@rm -rf $(OWN_REPORTS)/clock_report; mkdir -p $(OWN_REPORTS)/clock_report; \
	for level in lro_port lro_top; do for mode in $(OWN_MODES); do \
	  [ $$level = lro_top ] && [ $$mode = func_slow ] && continue; \
	  if [ $$level = lro_port ]; then db=$(call level_db,lro_port); parasitics=$(call level_parasitics,lro_port,$(PORT_PARASITICS)); \
	  else db=$(call level_db,lro_top); parasitics=$(call level_parasitics,lro_top,$(TOP_PARASITICS)); fi; \
	  $(call own_session,$(OWN_REPORTS)/clock_report/$${level}_$${mode},$(OWN_ENV) LEVEL=$$level MODE=$$mode CORNER=SS \
	    DB=$$db PARASITICS=$$parasitics SUMMARY=$(abspath $(OWN_REPORTS))/clock_report/$${level}_$${mode}.txt \
	    $(OWN_OPENROAD) $(OWN_PROJECT)/scripts/clock_report.tcl) \
	done; done; \
	$(call own_report,clock_report)

# utilization, channels and SLVT share of each level
layout-report:
	@rm -rf $(OWN_REPORTS)/layout_report; mkdir -p $(OWN_REPORTS)/layout_report; \
	for level in lro_port lro_top; do \
	  if [ $$level = lro_port ]; then db=$(call level_db,lro_port); else db=$(call level_db,lro_top); fi; \
	  $(call own_session,$(OWN_REPORTS)/layout_report/$$level,$(OWN_ENV) LEVEL=$$level DB=$$db \
	    SUMMARY=$(abspath $(OWN_REPORTS))/layout_report/$$level.txt $(OWN_OPENROAD) $(OWN_PROJECT)/scripts/layout_report.tcl) \
	done; \
	$(call own_report,layout_report)

# duty-cycle distortion of the port clocks at SS and FF
dcd:
	@rm -rf $(OWN_REPORTS)/dcd; mkdir -p $(OWN_REPORTS)/dcd; \
	for level in lro_port lro_top; do for corner in $(OWN_CORNERS); do for mode in func_fast func_slow; do \
	  if [ $$level = lro_port ]; then db=$(call level_db,lro_port); parasitics=$(call level_parasitics,lro_port,$(PORT_PARASITICS)); \
	  else db=$(call level_db,lro_top); parasitics=$(call level_parasitics,lro_top,$(TOP_PARASITICS)); fi; \
	  $(call own_session,$(OWN_REPORTS)/dcd/$${level}_$${mode}_$${corner},$(OWN_ENV) LEVEL=$$level MODE=$$mode CORNER=$$corner \
	    DB=$$db PARASITICS=$$parasitics SUMMARY=$(abspath $(OWN_REPORTS))/dcd/$${level}_$${mode}_$${corner}.txt \
	    $(OWN_OPENROAD) $(OWN_PROJECT)/scripts/dcd.tcl) \
	done; done; done; \
	$(call own_report,dcd)

# gating setup and hold at the partition's side gates, mode mux_gating, at
# SS and FF; GATING_MODE names another mode and SLACK_LIMIT a tighter
# limit for a test
mux-gating:
	@rm -rf $(OWN_REPORTS)/mux_gating; mkdir -p $(OWN_REPORTS)/mux_gating; \
	for corner in $(OWN_CORNERS); do \
	  $(call own_session,$(OWN_REPORTS)/mux_gating/lro_port_$${corner},$(OWN_ENV) CORNER=$$corner \
	    DB=$(call level_db,lro_port) PARASITICS=$(call level_parasitics,lro_port,$(PORT_PARASITICS)) \
	    SUMMARY=$(abspath $(OWN_REPORTS))/mux_gating/lro_port_$${corner}.txt \
	    $(OWN_OPENROAD) $(OWN_PROJECT)/scripts/check_clock_gating.tcl) \
	done; \
	$(call own_report,mux_gating)
