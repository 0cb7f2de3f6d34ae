include = "signoff/abingdon_corr.limits.toml"
design = "designs/abingdon_corr.json"

[files]
synth = "build/abingdon_corr/synth/abingdon_corr.v"
def = "build/abingdon_corr/final.def"
gds = "build/abingdon_corr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/abingdon_corr_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/abingdon_corr_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/abingdon_corr_shift.sdc"]

# The LEF is a copy of the kit's with an antenna gate area on every input pin, which the kit's view lacks.
# The model is the SRAM model that can inject a fault on a +fault plusarg; without one it behaves as the
# plain model, and the BIST fault bench below needs it in place of that one.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tests/cases/faulty_bank_sram.v"]

# BIST on faulty banks: stuck and coupling faults, faults that one port alone sees in every bank, and an
# intermittent fault that a second march must not report
[[extra_bench]]
top = "bist_fault_tb"
files = ["tests/bist_fault_tb.sv"]
plusargs = ["+fault=stuck1", "+fault=coupling", "+fault=port0 +fault_banks=a5", "+fault=port0 +fault_banks=5a",
            "+fault=port1 +fault_banks=a5", "+fault=port1 +fault_banks=5a", "+fault=intermittent"]

[[macro]]
name = "corr_engine"
lef = "build/corr_engine/views/corr_engine.lef"
gds = "build/corr_engine/final.gds"
lib = { slow = "build/corr_engine/views/corr_engine_ss_100C_1v60.lib", typical = "build/corr_engine/views/corr_engine_tt_025C_1v80.lib", fast = "build/corr_engine/views/corr_engine_ff_n40C_1v95.lib" }

[[timing.macro_pin]]
name = ["*/addr0[*]", "*/addr1[*]", "*/wmask0[*]"]
reason = "the SRAM's Liberty limits the slew at its address and mask pins to 0.04 ns, which no cell of the library can drive; these pins are held to the SDC's limit of 0.75 ns instead"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout, and the RTL ties the scan outputs low"

# the trailer's count of zero-filled slots
[[fault]]
patch = "tests/cases/trailer_last_slot_not_counted.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/trailer_no_clear_at_frame_start.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/trailer_step_every_slot.patch"
fails = "bench"
