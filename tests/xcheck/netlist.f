+define+NETLIST
+incdir+build/checks/xcheck
sim/fakeram7_2048x39.sv
sim/fakeregfile_128x64.sv
build/checks/cells/threshold_cells.v
tests/xcheck/tb_xcheck.sv
