include = "signoff/abingdon_corr.limits.toml"
design = "designs/abingdon_corr_eco.json"

# Release 1.3's top: release 1.2's routed top with the trailer's count of zero-filled slots added by the ECO
# stage. The design file names the patched copy of the RTL and the testbench, and the synthesized netlist is
# the patched RTL's, the reference of the ECO.
[files]
synth = "build/abingdon_corr_eco/synth/abingdon_corr.v"
def = "build/abingdon_corr_eco/final.def"
gds = "build/abingdon_corr_eco/final.gds"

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

# Kept: the ports, pins, pin order and outline, since the ECO changes no port and the top is handed off in the
# same place; the placement, since no cell of release 1.2 may move and only the changed cone's cells may go;
# the clock tree, since the new registers join existing leaves and no tree cell changes.
# Released: the netlist and the logic, which the functional change alters by design, and the base layers,
# which take the new cells.
# Fill: the ECO takes out the fill cells under each new cell and fills the gaps beside them again under the
# prefix FILLER_ECO_. The placement comparison leaves filler cells out by itself, so they need no entry here;
# the ECO stage fails if any cell of the start, fill included, stands elsewhere or has another master, and it
# counts the fill taken out and put back. The removed cells are the old cone of trailer bits 6:1, which the new
# gates replace, and the twelve new registers are the clock tree's only new sinks.
[frozen]
start = "build/abingdon_corr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_19211_", "_19214_", "_19216_", "remap10661", "remap10747", "remap10748", "rebuffer5678",
          "u_readout_sequencer.zero_count_q*", "u_readout_sequencer.trailer_count_q*"]
reason = "the functional ECO adds cells on fill sites and removes only the changed cone; see the comments above"

# the ECO's own targets: no cell moved, no start cell removed beyond the seven cells of the changed cone, and
# at most twice the 93 cells of the ECO's own list (runs/eco_1.3_cells.txt) added
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 7

[[goal]]
figure = "cells_added"
max = 186

# Faults of the counter, each in the RTL patch, each of which the patched bench must catch.
[[fault]]
patch = "eco/faults/last_slot_not_counted.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "eco/faults/no_clear_at_frame_start.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "eco/faults/step_at_every_slot.patch"
build = "make eco-src"
fails = "bench"
