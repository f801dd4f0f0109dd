include = "signoff/lb_slice.limits.toml"
design = "designs/lb_slice.json"

[vars]
build = "build/lb_slice"   # signoff run ... -D build=FOLDER for another build

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lb_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lb_slice_shift.sdc"]

# SLICE BENCH
# The slice's own testbench, with the directed walk, stash and reset checks
# that the top's bench does not reach
[[extra_bench]]
top = "lb_slice_tb"
files = ["tb/lb_slice_tb.sv"]
plusargs = ["+seed=1"]

# MACROS
[[macro]]
name = "fakeram_256x128"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flip-flops, adds spare flip-flops on the chains and stitches the four chains, so the RTL ties scan_out low"

# PORT BUDGETS
# 565 ps outside holds the slice to 250 ps inside (840 - 25 - 565)
[[timing.port]]
name = ["rst_n", "req_*", "map_*", "cfg_*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.565]

[[timing.port]]
name = ["rsp_*", "evt_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.565]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
