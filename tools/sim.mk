# SIMULATION
# Included by tests/checks.mk. The benches and their file lists name no simulator.
SIMULATOR := poppy

# sim_command FILE_LIST TOP
define sim_command
$(SIMULATOR) sim -f $(1) --top $(2) --seed 1
endef

# A netlist runs from x with the kit's cell models as libraries and no specify blocks. The scan shift
# through the 58,000 cells of the placed netlist took 4 s.
# netlist_options CELL_MODELS
define netlist_options
-nospecify $(foreach model,$(1),-v $(model))
endef

# Options for a module whose flops start at random two-state values, as a chip powers up, instead of
# unknown. The epoch and its sent flag have no reset, so a four-state run would keep them unknown.
# random_start_options MODULE
define random_start_options
--two-state=random:1 --two-state-module $(1)
endef
