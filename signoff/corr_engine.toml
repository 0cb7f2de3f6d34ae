include = "signoff/corr_engine.limits.toml"
design = "designs/corr_engine.json"

[files]
synth = "build/corr_engine/synth/corr_engine.v"
def = "build/corr_engine/final.def"
gds = "build/corr_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/corr_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_engine_shift.sdc"]

# port budgets of the engine, as the specification derives them
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# The engine is tested inside the top's testbench, whose bank units hold the SRAM.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout, and the RTL ties the scan outputs low"

# the engine's own bench, which sees the first dump after a reset at the engine's ports
[[extra_bench]]
top = "corr_engine_tb"
files = ["tests/corr_engine_tb.sv"]
plusargs = ["+seed=1"]

# the engine's own size target as synthesized, from the area recovery of the accumulators and lag products
[[goal]]
figure = "synth_cells"
max = 20000
