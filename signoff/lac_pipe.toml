include = "signoff/lac_pipe.limits.toml"
design = "designs/lac_pipe.json"

[[mode]]
name = "func"
sdc = ["constraints/lac_pipe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lac_pipe_shift.sdc"]

# egress: the top's 445 ps plus 20 ps for the top's wire
[[timing.port]]
name = "tx*"
modes = ["func"]
output_ns = [0.0, 0.465]
load_ff = 20

# requests: the first split leaves 150 ps from register to port, after the 27 ps of uncertainty
[[timing.port]]
name = "req_*"
modes = ["func"]
output_ns = [0.0, 0.7119]

# responses: the first split leaves 150 ps from port to register, after the 27 ps of uncertainty
[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.7119]

# reset from the top's reset register, split like the links
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.7119]

# scan out, wired to the top's pins
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.465]

# ingress and scan inputs: the top's 360 ps plus 20 ps
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tx*"
modes = ["shift"]
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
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
