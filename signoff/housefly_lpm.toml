include = "signoff/housefly_lpm.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/housefly_lpm.v"
def = "build/flow/eco.def"
gds = "build/flow/final/housefly_lpm.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "reset pins are asynchronous and pass a three-stage synchronizer in their own domain"

# feed points on the M7 straps, written by make power-sources
[power]
sources.VDD = [
    ["M7", 18.360, 21.080],
    ["M7", 64.440, 21.080],
    ["M7", 102.840, 21.080],
    ["M7", 141.240, 21.080],
    ["M7", 18.360, 61.080],
    ["M7", 64.440, 61.080],
    ["M7", 102.840, 61.080],
    ["M7", 141.240, 61.080],
    ["M7", 18.360, 101.080],
    ["M7", 64.440, 101.080],
    ["M7", 102.840, 101.080],
    ["M7", 141.240, 101.080],
    ["M7", 18.360, 141.080],
    ["M7", 64.440, 141.080],
    ["M7", 102.840, 141.080],
    ["M7", 141.240, 141.080],
    ["M7", 18.360, 181.080],
    ["M7", 64.440, 181.080],
    ["M7", 102.840, 181.080],
    ["M7", 141.240, 181.080],
    ["M7", 18.360, 221.080],
    ["M7", 64.440, 221.080],
    ["M7", 102.840, 221.080],
    ["M7", 141.240, 221.080],
]
sources.VSS = [
    ["M7", 37.560, 41.080],
    ["M7", 83.640, 41.080],
    ["M7", 122.040, 41.080],
    ["M7", 160.440, 41.080],
    ["M7", 37.560, 81.080],
    ["M7", 83.640, 81.080],
    ["M7", 122.040, 81.080],
    ["M7", 160.440, 81.080],
    ["M7", 37.560, 121.080],
    ["M7", 83.640, 121.080],
    ["M7", 122.040, 121.080],
    ["M7", 160.440, 121.080],
    ["M7", 37.560, 161.080],
    ["M7", 83.640, 161.080],
    ["M7", 122.040, 161.080],
    ["M7", 160.440, 161.080],
    ["M7", 37.560, 201.080],
    ["M7", 83.640, 201.080],
    ["M7", 122.040, 201.080],
    ["M7", 160.440, 201.080],
]
