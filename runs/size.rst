Size as placed, the engine by unit, and utilization
===================================================

These runs read the routed levels and the last whole sign-off as they stand (``build/corr_engine``,
``build/abingdon_corr`` and ``build/signoff``, the layout of commit ``c010991`` on the RTL frozen at
``b72559c``) and rebuild no layout.

The placed count
----------------

Sign-off's ``placed_cells`` counts every instance of a level except taps, fill, decap and macros. Its
survey of ``corr_engine`` holds 30,170 cells of LEF class CORE and 6 antenna diodes (30,176), besides 5,950
taps and 35,851 fill cells, and that of the top 28,210 and 40 (28,250), besides 19,860 taps, 149,826 fill
cells and the 12 macros. ``make cell-classes`` classes every instance of both routed DEFs by rule and writes
``runs/cell_classes.txt``. Its classes add up to sign-off's count, cell area and utilization at both levels::

    corr_engine: sign-off placed_cells 30176, classes 30176
    corr_engine: sign-off cell_area_um2 258507.9, classes 258507.9
    abingdon_corr: sign-off placed_cells 28250, classes 28250
    design: placed cells as sign-off counts them, 4 x engine + top = 148954

The status table's 148,936 is 4 x 30,176 + 28,232. The top had 28,232 such cells before the clock leaf
balancing of its ECO stage added 18 delay cells (11, 6 and 1 in its three passes, ``eco.txt``; the top's
``route.def`` holds 48,104 components and its ``eco.def`` 48,122), so the figure is the count of the run
before that balancing and the routed design now counts 148,954. The engine's count of that earlier run was
not kept, since sign-off empties its folder at every run, so only the sum shows that it was also 30,176.

The table's synthesized figure, 126,965, is sign-off's count over both levels, which leaves the six tie
cells of each synthesized netlist aside (4 x 27,102 + 18,557). The synthesis reports give 4 x 27,108 +
18,563 = 126,995, so the sum written beside 126,965 does not give it. Both are 13.4% above 112,000, and the
placed count is 33.0% above it.

=====================  ========  ========  =========
Class                  Engine    Top       Design
=====================  ========  ========  =========
functional logic       23,807    11,991    107,219
flops                  3,175     6,526     19,226
clock gates            30        0         120
clock tree             218       830       1,702
port buffers           93        234       606
repair                 2,826     8,343     19,647
hold cells             21        286       370
antenna diodes         6         40        64
placed (sign-off)      30,176    28,250    148,954
taps                   5,950     19,860    43,660
fill                   35,851    149,826   293,230
=====================  ========  ========  =========

The place stage removes 96 of the engine's 27,108 synthesized cells (the six tie cells of the scan outputs
and 90 inverters that its repair replaces) and 46 of the top's 18,563.

The check fails on a cell that no rule knows. ``make cell-classes-bad`` adds an instance ``eco_patch1``
(``sky130_fd_sc_hd__buf_2``) to the engine in memory, and the script stops::

    cell_classes: corr_engine: no rule classifies 1 cells: eco_patch1 (sky130_fd_sc_hd__buf_2)

A first version of the rules also failed on the real layout, on a ``sky130_fd_sc_hd__bufinv_16`` that the
list of buffer masters lacked, and on 42 port buffers of the top whose port lies behind repair buffers. The
list now holds every buffer and inverter family of the library, and a port buffer may reach its port
through buffers that the layout added.

The engine by unit
------------------

The flat synthesis names its logic cells by number only, so ``make synth-engine-units`` synthesizes the
engine again with every module kept apart and the cells named by module path, into
``build/corr_engine/units``. The same script without that setting still writes a netlist identical to
``build/corr_engine/synth/corr_engine.v``. The 7-lag figures come from the synthesis script run by hand, with
and without ``SYNTH_KEEP_MODULES=1``, on a scratch copy of the engine's RTL with ``LAGS = 7`` in ``corr_pkg``
(``build/h_size/lags7``). The flat run gave the 7-lag engine of 63,367 cells and 500,001 um2 again, as First
synthesis and the choice of LAGS records it for commit ``fb25303``. The 5-lag engine was not synthesized
again.

================================  ======  ===========  ======  ===========  ======
Unit                              Copies  Cells, 3     Flops   Cells, 7     Flops
================================  ======  ===========  ======  ===========  ======
lag products                      30 L    6,578        0       15,570       0
accumulators                      60 L    16,934       2,520   38,190       5,880
word selection (rows)             30      3,151        420     6,420        420
row selection                     2       401          58      311          58
dump sequencing                   2       150          38      169          40
delay lines                       12      225          88      577          264
clock gates                       30      30           0       30           0
input registers and control       1       195          51      245          51
engine, modules apart                     27,664       3,175   61,512       6,713
engine, flat                              27,108       3,175   63,367       6,713
================================  ======  ===========  ======  ===========  ======

The run with modules apart differs from the flat synthesis by +556 cells (+2.1%) at 3 lags and -1,855
(-2.9%) at 7. An accumulator takes 94.1 cells at 3 lags and 90.9 at 7 (6.72 and 6.49 cells per bit), a lag
product 73.1 and 74.1. The flat engine has 10.76 cells per accumulator bit at 3 lags (27,108 / 2,520) and
10.78 at 7 (63,367 / 5,880), against 4.08 for 24,000 cells at 7 lags.

The accumulators are the unit out of line. Each holds 14 flops and 80 logic cells, of which only two are full
adders. The plan's 5-bit adder and incrementer would be about 5 full-adder cells and 9 half-adder cells,
about 28 cells with the flops. The RTL's upper bits count down as well as up (the addend is signed), every
bit is cleared on restart, and the addend is gated by ``smp_valid``, which synthesis builds from two- and
three-input gates. At 7 lags the accumulators alone (38,190 cells) are 1.6 times the whole engine that the
requirements estimate. The lag products come second, 73 cells for a function of 8 input bits and 10 output
bits, written as four 6-bit signed products and two sums, of which synthesis keeps 16 full adders.

The scan swap of the placed engine replaces 3,088 ``dfxtp_1``, 78 ``dfxtp_2`` and 9 ``dfxtp_4`` by their
scan twins. It adds no cell and 19,863 um2 of area.

Utilization
-----------

Four figures were quoted for the engine, and each measures something else:

===============================================  ===========  ===========
Measure                                          Cells, taps  Cells only
===============================================  ===========  ===========
flow's setting, for sizing the outline           58%
scan netlist before placement (floorplan check)  53.6%
placed design (floorplan check, before)          57.7%        56.0%
routed design, fill aside (sign-off)             58.91%       57.26%
===============================================  ===========  ===========

The status table's 57.7% to 57.9% came from the floorplan check on two placements, and 58.9% from
sign-off, whose ``utilisation_pct`` is cells, taps and macros over the core. Sign-off's 258,508 um2 over
451,488 um2 (57.3%) leaves the taps out. The target is now held to sign-off's measure, and the floorplan check
reads the routed engine's ``final.def`` for it, leaving fill and decap cells out::

    note: before placement 53.6% of the core in cells and taps
    note: placed 57.7% of the core in cells and taps
    PASS utilization: routed, 58.91% of the core in cells and taps, fill aside (57.3% without taps), target 56 to 60%

It stays inside its band of 56% to 60%. ``make check-floorplan`` passes at both levels, and every spoil of
``make check-floorplan-spoils`` is caught, the core-rows spoil by the utilization item::

    FAIL utilization: routed, 65.57% of the core in cells and taps, fill aside (63.7% without taps), target 56 to 60%
    spoil core-rows: caught by the utilization check

Not checked
-----------

The unit figures come from a synthesis that keeps the modules apart, not from the netlist that is placed. The
split of the dump selectors into row selection and dump sequencing follows the registers that each logic
cell feeds. The buffer tree of ``scan_en`` is counted with the repair cells. The engine's outline is sized
with the growth measured at placement (1.081), so the routed engine lands 0.9 points above 58%. Layout
stages were not run again.
