include = "signoff/lac_pipe.limits.toml"
design = "designs/lac_pipe.json"

[[mode]]
name = "func"
sdc = ["constraints/lac_pipe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lac_pipe_shift.sdc"]

# Budgets set once from the first flat timing of both levels (run r13), each covering the
# worst of the four copies with 20 ps of setup margin at SS and 10 ps of hold margin at FF.
# rx* and rst_n were set again by the same rule from the flat timing of run r28.
# The minimum of -35 ps on inputs and on the requests covers the top's clock spread at a
# copy's clock pin at FF (24 ps) and the margin.

# egress: the top's port buffer and wire take 529 ps of the flat path at SS
[[timing.port]]
name = "tx*"
modes = ["func"]
output_ns = [0.0, 0.550]
load_ff = 20

# requests: the top takes 365 ps at most, in the outer copies; the top's own hold repair
# covers the flat hold delay of -112 ps in u_pipe1 (run r28), as it did in run r28
[[timing.port]]
name = "req_*"
modes = ["func"]
output_ns = [-0.035, 0.390]

# responses: the top takes 418 ps in the outer copies, and a balanced top gives them back
# the 68 ps by which its spine registers ran ahead of the partitions' in run r13
[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [-0.035, 0.510]

# reset from the top's reset register; the minimum is its flat hold delay of run r13
# (105 ps) less 10 ps, and the maximum its flat delay of run r28 (568 ps) plus 20 ps
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.095, 0.590]

# scan out, wired to the top's pins; the flat path had 31 ps of slack with this budget
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.465]

# ingress: the top's 360 ps, its port buffer and the clock spread take 457 ps (u_pipe3,
# run r28)
[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [-0.035, 0.480]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan inputs and the other ports, wired from the top's pins
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.035, 0.540]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tx*"
modes = ["shift"]
load_ff = 20

# reset in shift: the same wire from the top's reset register as in func, so the same minimum
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.095, 4.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan enable in shift: the top's scan enable tree delivers it 217 ps to 4.59 ns after a copy's
# mean clock (flat timing of run r40, FF and SS)
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.100, 4.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ingress in shift: straight from the top's pins, so the functional minimum
[[timing.port]]
name = "rx*"
modes = ["shift"]
input_ns = [-0.035, 4.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# the top's 4 ns at its own ports, plus its wire and the partition's later clock (run r40)
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# chains are stitched after synthesis, so scan is compared in functional mode
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# the partition alone with a behavioural spine, for the link rules that the top's ports hide
[[extra_bench]]
top = "lac_pipe_tb"
files = ["tb/lac_pipe_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# The header is 54, 56, 58 or 60 bytes, so the top two bits of the header length registers
# are always set, and synthesis removes them as constants
[[retimed]]
registers = ["u_shifter.context_header_length", "shift_header_length"]
reason = "the header length is 54 to 60, so synthesis removes its registers' two constant top bits"

[files]
synth = "build/lac_pipe/1_synth.v"
odb = "build/lac_pipe/6_final.odb"
gds = "build/lac_pipe/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# the spine's template copies, simulated around the partition by the top bench
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# The scan enable rule needs scan_en high, which would shift every flop of the
# scan-stitched netlist, so it stays out of the main bench and its gate-level runs
[[extra_bench]]
top = "orache_lac_scan_tb"
files = [
  "rtl/lac_template_ram.sv",
  "rtl/lac_sequence_file.sv",
  "rtl/lac_config.sv",
  "rtl/lac_spine.sv",
  "rtl/orache_lac.sv",
  "tb/orache_lac_scan_tb.sv"
]
plusargs = ["+seed=1", "+seed=2"]
