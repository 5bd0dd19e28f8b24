# Commands of the team's tools, included by the Makefile. The flow's scripts stay tool-neutral:
# synthesis reads tools/synth.tcl, and the layout stages are OpenROAD Tcl run by laypnr.

SYNTHESIS := gatesyn
LAYOUT := laypnr
LAYOUT_OPTIONS := tools/layout_options.tcl
ECO_OPTIONS := tools/eco_options.tcl

# SYNTHESIS
# synth_command OUT_DIR [RTL_FILES]
define synth_command
$(SYNTHESIS) tools/synth.tcl $(1) $(THREADS) $(KIT_DIR) $(SDC_FUNC) $(or $(2),$(RTL_FILES))
endef

# LAYOUT
# layout_command SCRIPT, with the stage's variables in front
define layout_command
FLOW_KIT_DIR=$(KIT_DIR) FLOW_DIR=$(FLOW_DIR) FLOW_THREADS=$(THREADS) FLOW_SDC="$(SDC_FUNC)" \
FLOW_NETLIST=$(NETLIST) FLOW_TOOL_OPTIONS=$(LAYOUT_OPTIONS) FLOW_ECO_OPTIONS=$(ECO_OPTIONS) $(LAYOUT) -exit $(1)
endef

# HAND-OFF VIEWS
# handoff_command SCRIPT, with the session's variables in front: a layout session on the final
# database that writes or reads the views in HANDOFF_DIR
define handoff_command
HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC="$(HANDOFF_SDCS)" $(call layout_command,$(1))
endef
