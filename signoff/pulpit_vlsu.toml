include = "signoff/pulpit_vlsu.limits.toml"
design = "designs/pulpit_vlsu.json"

# the slice's views; a diagnostic run may point at another set with -D views=DIR
[vars]
views = "build/flow/vlsu_slice/views"

[files]
synth = "build/synth/pulpit_vlsu/synth.v"
def = "build/flow/pulpit_vlsu/final.def"
gds = "build/flow/pulpit_vlsu/final.gds"

# the kit's model of the register file has the wrong ports
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[macro]]
name = "vlsu_slice"
# the abstract as the layout read it, each layer's obstruction in one piece
lef = "build/flow/pulpit_vlsu/views/vlsu_slice.lef"
gds = "build/flow/vlsu_slice/final.gds"
lib = { slow = "$views/vlsu_slice_SS.lib", typical = "$views/vlsu_slice_TT.lib", fast = "$views/vlsu_slice_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/pulpit_vlsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pulpit_vlsu_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the chains by location after global placement"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# shift mode keeps the functional budgets
[[timing.port]]
name = ["lane_*"]
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["bank_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["seq_*"]
modes = ["shift"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.375]

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_register_unit.acknowledge"]
reason = "four-phase level handshake between reg_clk and clk, each level through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.access_write", "u_register_port.access_address", "u_register_port.access_control", "u_register_unit.read_data"]
reason = "access fields and read data are held while the request or acknowledge level that qualifies them crosses"

# raw resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each raw reset feeds only its own three-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift mode scan_en selects the scan input of every synchronizer flop, so the raw resets are not sampled"
