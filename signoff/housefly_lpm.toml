include = "signoff/housefly_lpm.limits.toml"
design = "design.json"

# The timing audit searches from each port in turn, before and after the exceptions, at about 35
# ports a minute. On the second full pass it took 120 minutes in each mode, over the standard hour.
patience = 3

[files]
synth = "build/flow/synth/housefly_lpm.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[platform]
lef = [
    "build/kit/asap7_tech_m7.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
gds = [
    "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds",
    "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds",
    "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds",
]

# extraction rules of the seven-layer stack
[[corner]]
name = "SS"
rcx = "build/kit/rcx_patterns_m7.rules"
[[corner]]
name = "TT"
rcx = "build/kit/rcx_patterns_m7.rules"
[[corner]]
name = "FF"
rcx = "build/kit/rcx_patterns_m7.rules"

[[mode]]
name = "func"
sdc = ["constraints/housefly_lpm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/housefly_lpm_shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Scan ports carry no functional transfer. In functional mode they take the budget of the lookups
# (chain 15 that of the control port), and shift mode holds them to 3.0 ns.
[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[[allow]]
what = "constant_output"
names = [
    "ch*_req_addr[28]", "ch*_req_addr[29]", "ch*_req_addr[30]", "ch*_req_addr[31]", "ch*_req_tag[10]", "ch*_req_tag[11]", "ch*_req_tag[12]",
    "ch*_req_tag[13]", "ch*_req_tag[14]", "ch*_req_tag[15]",
]
reason = "node addresses carry a 28-bit index under four zero bits, and request tags use bits 9 to 0 only"

[[allow]]
what = "unread_input"
names = [
    "ch*_rsp_data[127]", "ch*_rsp_data[284]", "ch*_rsp_data[285]", "ch*_rsp_data[286]", "ch*_rsp_data[287]", "ch*_rsp_data[316]", "ch*_rsp_data[317]", "ch*_rsp_data[318]",
    "ch*_rsp_data[319]", "ch*_rsp_data[320]", "ch*_rsp_data[321]", "ch*_rsp_data[322]", "ch*_rsp_data[323]", "ch*_rsp_data[324]", "ch*_rsp_data[325]", "ch*_rsp_data[326]",
    "ch*_rsp_data[327]", "ch*_rsp_data[328]", "ch*_rsp_data[329]", "ch*_rsp_data[330]", "ch*_rsp_data[331]", "ch*_rsp_data[332]", "ch*_rsp_data[333]", "ch*_rsp_data[334]",
    "ch*_rsp_data[335]", "ch*_rsp_data[336]", "ch*_rsp_data[337]", "ch*_rsp_data[338]", "ch*_rsp_data[339]", "ch*_rsp_data[340]", "ch*_rsp_data[341]", "ch*_rsp_data[342]",
    "ch*_rsp_data[343]", "ch*_rsp_data[344]", "ch*_rsp_data[345]", "ch*_rsp_data[346]", "ch*_rsp_data[347]", "ch*_rsp_data[348]", "ch*_rsp_data[349]", "ch*_rsp_data[350]",
    "ch*_rsp_data[351]", "ch*_rsp_data[352]", "ch*_rsp_data[353]", "ch*_rsp_data[354]", "ch*_rsp_data[355]", "ch*_rsp_data[356]", "ch*_rsp_data[357]", "ch*_rsp_data[358]",
    "ch*_rsp_data[359]", "ch*_rsp_data[360]", "ch*_rsp_data[361]", "ch*_rsp_data[362]", "ch*_rsp_data[363]", "ch*_rsp_data[364]", "ch*_rsp_data[365]", "ch*_rsp_data[366]",
    "ch*_rsp_data[367]", "ch*_rsp_data[368]", "ch*_rsp_data[369]", "ch*_rsp_data[370]", "ch*_rsp_data[371]", "ch*_rsp_data[372]", "ch*_rsp_data[373]", "ch*_rsp_data[374]",
    "ch*_rsp_data[375]", "ch*_rsp_data[376]", "ch*_rsp_data[377]", "ch*_rsp_data[378]", "ch*_rsp_data[379]", "ch*_rsp_data[380]", "ch*_rsp_data[381]", "ch*_rsp_data[382]",
    "ch*_rsp_data[383]", "ch*_rsp_data[384]", "ch*_rsp_data[385]", "ch*_rsp_data[386]", "ch*_rsp_data[387]", "ch*_rsp_data[388]", "ch*_rsp_data[389]", "ch*_rsp_data[390]",
    "ch*_rsp_data[391]", "ch*_rsp_data[392]", "ch*_rsp_data[393]", "ch*_rsp_data[394]", "ch*_rsp_data[395]", "ch*_rsp_data[396]", "ch*_rsp_data[397]", "ch*_rsp_data[398]",
    "ch*_rsp_data[399]", "ch*_rsp_data[400]", "ch*_rsp_data[401]", "ch*_rsp_data[402]", "ch*_rsp_data[403]", "ch*_rsp_data[404]", "ch*_rsp_data[405]", "ch*_rsp_data[406]",
    "ch*_rsp_data[407]", "ch*_rsp_data[408]", "ch*_rsp_data[409]", "ch*_rsp_data[410]", "ch*_rsp_data[411]", "ch*_rsp_data[412]", "ch*_rsp_data[413]", "ch*_rsp_data[414]",
    "ch*_rsp_data[415]", "ch*_rsp_data[416]", "ch*_rsp_data[417]", "ch*_rsp_data[418]", "ch*_rsp_data[419]", "ch*_rsp_data[420]", "ch*_rsp_data[421]", "ch*_rsp_data[422]",
    "ch*_rsp_data[423]", "ch*_rsp_data[424]", "ch*_rsp_data[425]", "ch*_rsp_data[426]", "ch*_rsp_data[427]", "ch*_rsp_data[428]", "ch*_rsp_data[429]", "ch*_rsp_data[430]",
    "ch*_rsp_data[431]", "ch*_rsp_data[432]", "ch*_rsp_data[433]", "ch*_rsp_data[434]", "ch*_rsp_data[435]", "ch*_rsp_data[436]", "ch*_rsp_data[437]", "ch*_rsp_data[438]",
    "ch*_rsp_data[439]", "ch*_rsp_data[440]", "ch*_rsp_data[441]", "ch*_rsp_data[442]", "ch*_rsp_data[443]", "ch*_rsp_data[444]", "ch*_rsp_data[445]", "ch*_rsp_data[446]",
    "ch*_rsp_data[447]", "ch*_rsp_data[448]", "ch*_rsp_data[449]", "ch*_rsp_data[450]", "ch*_rsp_data[451]", "ch*_rsp_data[452]", "ch*_rsp_data[453]", "ch*_rsp_data[454]",
    "ch*_rsp_data[455]", "ch*_rsp_data[456]", "ch*_rsp_data[457]", "ch*_rsp_data[458]", "ch*_rsp_data[459]", "ch*_rsp_data[460]", "ch*_rsp_data[461]", "ch*_rsp_data[462]",
    "ch*_rsp_data[463]", "ch*_rsp_data[464]", "ch*_rsp_data[465]", "ch*_rsp_data[466]", "ch*_rsp_data[467]", "ch*_rsp_data[468]", "ch*_rsp_data[469]", "ch*_rsp_data[470]",
    "ch*_rsp_data[471]", "ch*_rsp_data[472]", "ch*_rsp_data[473]", "ch*_rsp_data[474]", "ch*_rsp_data[475]", "ch*_rsp_data[476]", "ch*_rsp_data[477]", "ch*_rsp_data[478]",
    "ch*_rsp_data[479]", "ch*_rsp_data[480]", "ch*_rsp_data[481]", "ch*_rsp_data[482]", "ch*_rsp_data[483]", "ch*_rsp_data[484]", "ch*_rsp_data[485]", "ch*_rsp_data[486]",
    "ch*_rsp_data[487]", "ch*_rsp_data[488]", "ch*_rsp_data[489]", "ch*_rsp_data[490]", "ch*_rsp_data[491]", "ch*_rsp_data[492]", "ch*_rsp_data[493]", "ch*_rsp_data[494]",
    "ch*_rsp_data[495]", "ch*_rsp_data[496]", "ch*_rsp_data[497]", "ch*_rsp_data[498]", "ch*_rsp_data[499]", "ch*_rsp_data[500]", "ch*_rsp_data[501]", "ch*_rsp_data[502]",
    "ch*_rsp_data[503]", "ch*_rsp_data[504]", "ch*_rsp_data[505]", "ch*_rsp_data[506]", "ch*_rsp_data[507]", "ch*_rsp_data[508]", "ch*_rsp_data[509]", "ch*_rsp_data[510]",
    "ch*_rsp_data[511]", "ch*_rsp_tag[10]", "ch*_rsp_tag[11]", "ch*_rsp_tag[12]", "ch*_rsp_tag[13]", "ch*_rsp_tag[14]", "ch*_rsp_tag[15]",
    "lkp_addr[32]", "lkp_addr[33]", "lkp_addr[34]", "lkp_addr[35]", "lkp_addr[36]", "lkp_addr[37]", "lkp_addr[38]", "lkp_addr[39]",
    "lkp_addr[40]", "lkp_addr[41]", "lkp_addr[42]", "lkp_addr[43]", "lkp_addr[44]", "lkp_addr[45]", "lkp_addr[46]", "lkp_addr[47]",
    "lkp_addr[48]", "lkp_addr[49]", "lkp_addr[50]", "lkp_addr[51]", "lkp_addr[52]", "lkp_addr[53]", "lkp_addr[54]", "lkp_addr[55]",
    "lkp_addr[56]", "lkp_addr[57]", "lkp_addr[58]", "lkp_addr[59]", "lkp_addr[60]", "lkp_addr[61]", "lkp_addr[62]", "lkp_addr[63]",
]
reason = "node bits outside the four fields of the node format, response tag bits above the epoch, and IPv6 address bits below /64 are never read"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "reset pins are asynchronous and pass a three-stage synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.core_req", "u_cfg_regs.core_ack"]
reason = "four-phase request and acknowledge of the control port, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.core_write", "u_cfg_port.core_addr", "u_cfg_port.core_wdata", "u_cfg_regs.core_rdata"]
reason = "held stable for the whole handshake phase; the other side loads them only on its synchronized request or acknowledge"

# test cases of the model's script, remade by make cases
[[rebuilt]]
committed = "tests/cases/*.hex"
built = "build/cases/*.hex"

# The own checks each fail once on a damaged input: the four-state check on RTL whose result valid
# register has lost its reset, the scan shift on a routed netlist with two scan inputs swapped, and
# the equivalence check on a routed netlist with one AND gate made an OR.
[[fault]]
name = "xcheck_lost_reset"
build = "sed -i \"/^      out_valid <= 1'b0;$/d\" rtl/lpm_result_merge.sv"
command = "make xcheck"
says = "res_valid unknown"

[[fault]]
name = "scan_swapped_inputs"
build = "python3 tests/scan/break_chain.py swap build/flow/final.v build/flow/final_swapped.v && mv build/flow/final_swapped.v build/flow/final.v"
command = "make scan-shift"
says = "FAIL"
needs = ["build/flow/final.v", "build/flow/reports/scan_chains.rpt"]

[[fault]]
name = "equiv_and_to_or"
build = "sed -E -i '0,/AND2x2_ASAP7_75t_(R|L|SL) /s//OR2x2_ASAP7_75t_\\1 /' build/flow/final.v"
command = "make equiv-final EQUIV_FINAL_DEPS="
says = "is not proved equal to the RTL"
needs = ["build/flow/final.v"]

# PROJECT TARGETS
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.040

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.040

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0

[[goal]]
figure = "placed_cells"
max = 58500

# logic power: the whole at TT without the memories
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 19.0

[[goal]]
figure = "ir_drop_pct"
max = 2.70

# feed points on the M7 straps, written by make power-sources
[power]
sources.VDD = [
    ["M7", 3.000, 1.280],
    ["M7", 41.400, 1.280],
    ["M7", 79.800, 1.280],
    ["M7", 118.200, 1.280],
    ["M7", 162.360, 1.280],
    ["M7", 3.000, 41.280],
    ["M7", 41.400, 41.280],
    ["M7", 79.800, 41.280],
    ["M7", 118.200, 41.280],
    ["M7", 162.360, 41.280],
    ["M7", 3.000, 81.280],
    ["M7", 41.400, 81.280],
    ["M7", 79.800, 81.280],
    ["M7", 118.200, 81.280],
    ["M7", 162.360, 81.280],
    ["M7", 3.000, 121.280],
    ["M7", 41.400, 121.280],
    ["M7", 79.800, 121.280],
    ["M7", 118.200, 121.280],
    ["M7", 162.360, 121.280],
    ["M7", 3.000, 161.280],
    ["M7", 41.400, 161.280],
    ["M7", 79.800, 161.280],
    ["M7", 118.200, 161.280],
    ["M7", 162.360, 161.280],
    ["M7", 3.000, 201.280],
    ["M7", 41.400, 201.280],
    ["M7", 79.800, 201.280],
    ["M7", 118.200, 201.280],
    ["M7", 162.360, 201.280],
]
sources.VSS = [
    ["M7", 6.840, 21.280],
    ["M7", 45.240, 21.280],
    ["M7", 81.720, 21.280],
    ["M7", 122.040, 21.280],
    ["M7", 160.440, 21.280],
    ["M7", 6.840, 61.280],
    ["M7", 45.240, 61.280],
    ["M7", 81.720, 61.280],
    ["M7", 122.040, 61.280],
    ["M7", 160.440, 61.280],
    ["M7", 6.840, 101.280],
    ["M7", 45.240, 101.280],
    ["M7", 81.720, 101.280],
    ["M7", 122.040, 101.280],
    ["M7", 160.440, 101.280],
    ["M7", 6.840, 141.280],
    ["M7", 45.240, 141.280],
    ["M7", 81.720, 141.280],
    ["M7", 122.040, 141.280],
    ["M7", 160.440, 141.280],
    ["M7", 6.840, 181.280],
    ["M7", 45.240, 181.280],
    ["M7", 81.720, 181.280],
    ["M7", 122.040, 181.280],
    ["M7", 160.440, 181.280],
    ["M7", 6.840, 221.280],
    ["M7", 45.240, 221.280],
    ["M7", 81.720, 221.280],
    ["M7", 122.040, 221.280],
    ["M7", 160.440, 221.280],
]
