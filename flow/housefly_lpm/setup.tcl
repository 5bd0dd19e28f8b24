# Settings of housefly_lpm that every stage shares.
source flow/lib/setup.tcl
set design housefly_lpm
set block_dir flow/housefly_lpm

# CELLS
# The layout keeps the synthesis bars but frees the scan flops, which it places itself.
set tap_cell TAPCELL_ASAP7_75t_L
set filler_cells [lmap cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {set cell ${cell}_ASAP7_75t_*}]
set layout_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use $layout_dont_use

# FLOORPLAN NAMES
set root_macro fakeram7_2048x39
set context_macro fakeregfile_128x64

# The pass-through band, in shares of the die height: its pins (see pin_order.tcl), its two stage
# columns and the stretch of the root tables that it crosses.
set passthru_band {0.335 0.615}

# SCAN
set scan_chain_count 16
