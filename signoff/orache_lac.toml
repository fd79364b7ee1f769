include = ["signoff/orache_lac.limits.toml", "signoff/orache_lac.bumps.toml"]
design = "designs/orache_lac.json"

# the top holds four partitions and 120,000 cells, so every tool gets three times its time-out
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/orache_lac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/orache_lac_shift.sdc"]

# chains are stitched after synthesis, so scan is compared in functional mode
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# the hardened pipe partition; its views come from the partition's own build
[[macro]]
name = "lac_pipe"
lef = "build/orache_lac/views/lac_pipe.lef"
gds = "build/lac_pipe/6_final.gds"
lib = { slow = "build/orache_lac/views/lac_pipe_SS.lib", typical = "build/orache_lac/views/lac_pipe_TT.lib", fast = "build/orache_lac/views/lac_pipe_FF.lib" }

[files]
synth = "build/orache_lac/1_synth.v"
odb = "build/orache_lac/6_final.odb"
gds = "build/orache_lac/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# The scan enable rule needs scan_en high, which would shift every flop of the
# scan-stitched netlist, so it stays out of the main bench and its gate-level runs
[[extra_bench]]
top = "orache_lac_scan_tb"
files = ["tb/orache_lac_scan_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
