sim/fakeram7_2048x39.sv
sim/fakeregfile_128x64.sv
sim/ICGx1_ASAP7_75t_R.v
sim/TIEHIx1_ASAP7_75t_R.v
sim/TIELOx1_ASAP7_75t_R.v
rtl/lpm_pkg.sv
rtl/lpm_clock_gate.sv
rtl/lpm_sync.sv
rtl/lpm_reset_sync.sv
rtl/lpm_revision.sv
rtl/lpm_epoch.sv
rtl/lpm_sram_2048x39.sv
rtl/lpm_sram_128x64_1r1w.sv
rtl/lpm_root_table.sv
rtl/lpm_intake.sv
rtl/lpm_node_step.sv
rtl/lpm_engine.sv
rtl/lpm_rsp_xbar.sv
rtl/lpm_req_arb.sv
rtl/lpm_result_merge.sv
rtl/lpm_passthru.sv
rtl/lpm_cfg_port.sv
rtl/lpm_cfg_regs.sv
rtl/housefly_lpm.sv
build/bench/tb_housefly_lpm.sv
tb/lpm_memory_checks.sv
