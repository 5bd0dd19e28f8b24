# EQUIVALENCE
# Included by the Makefile after its own variables. The hints come from the synthesis run that made
# NETLIST, and the placed netlist is compared.
EQUIVALENCE := tclsh tools/equiv.tcl
EQUIV_NETLIST := $(FLOW_DIR)/place.v
EQUIV_HINTS ?= $(dir $(NETLIST))hints
EQUIV_DESIGN ?= design.json

.PHONY: equiv equiv-final equiv-eco equiv-damaged

equiv: $(FLOW_DIR)/place.odb $(NETLIST) $(RTL_FILES)
	KIT_DIR=$(KIT_DIR) $(EQUIVALENCE) $(EQUIV_NETLIST) $(FLOW_DIR)/equiv $(EQUIV_HINTS)

# The routed netlist of the final stage, for the sign-off target. EQUIV_FINAL_DEPS= checks the
# netlist that is there without remaking it.
EQUIV_FINAL_DEPS ?= $(FLOW_DIR)/final.odb $(NETLIST) $(RTL_FILES)

equiv-final: $(EQUIV_FINAL_DEPS)
	DESIGN_JSON=$(EQUIV_DESIGN) KIT_DIR=$(KIT_DIR) $(EQUIVALENCE) $(FLOW_DIR)/final.v $(FLOW_DIR)/equiv_final $(EQUIV_HINTS)

# The ECO's routed netlist: the patched RTL against its synthesis, which gave the patch's cones, then
# that synthesis against the routed netlist, register by register.
EQUIV_ECO_NETLIST ?= build/epoch/synth/housefly_lpm.v

equiv-eco:
	DESIGN_JSON=$(EQUIV_DESIGN) KIT_DIR=$(KIT_DIR) $(EQUIVALENCE) $(EQUIV_ECO_NETLIST) $(FLOW_DIR)/equiv_synth $(EQUIV_HINTS)
	DESIGN_JSON=$(EQUIV_DESIGN) KIT_DIR=$(KIT_DIR) $(EQUIVALENCE) --against $(EQUIV_ECO_NETLIST) $(FLOW_DIR)/final.v \
		$(FLOW_DIR)/equiv_final

# The same check on a copy with one gate changed, which has to end as not equivalent.
equiv-damaged: $(FLOW_DIR)/place.odb $(NETLIST) $(RTL_FILES)
	KIT_DIR=$(KIT_DIR) $(EQUIVALENCE) --damaged $(EQUIV_NETLIST) $(FLOW_DIR)/equiv_damaged $(EQUIV_HINTS)
