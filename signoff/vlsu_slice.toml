include = "signoff/vlsu_slice.limits.toml"
design = "designs/vlsu_slice.json"
name = "vlsu_slice"
# the constraint audit of the slice ran past the command's time-out on a loaded machine
# (run slice-closure-signoff-1); this doubles every tool's time-out
patience = 2

[files]
synth = "build/flow/vlsu_slice/synth.v"
def = "build/flow/vlsu_slice/final.def"
gds = "build/flow/vlsu_slice/final.gds"

# the kit's model of the register file has the wrong ports
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/vlsu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vlsu_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the chains by location after global placement"

# slice budgets, derived from the top's in the budgets chapter
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["lane_*"]
input_ns = [-0.045, 0.425]
output_ns = [-0.010, 0.415]
load_ff = 5

[[timing.port]]
name = ["bank_*"]
input_ns = [-0.045, 0.520]
output_ns = [-0.010, 0.510]
load_ff = 5

[[timing.port]]
name = ["aring_*", "dring_*"]
input_ns = [0.0, 0.355]
output_ns = [-0.020, 0.600]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.400]

# tied at the top
[[timing.port]]
name = ["slice_id"]
input_ns = [0.0, 0.100]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [-0.040, 2.045]
output_ns = [-0.040, 2.045]
load_ff = 5
