# Valance-IRT sign-off configuration: the implementation's part
include = "signoff/valance_irt.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/valance_irt.v"
def = "build/flow/results/final.def"
gds = "build/flow/results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Board and neighbour side of every port: a mid-size buffer driving the pin, and about 10 fF of pad or neighbour input
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# Scan ports in func: held still by the tester, a quarter of the core_clk period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
