Release 1.3 ECO: the trailer's count of zero-filled slots
==========================================================

The change adds to the trailer, in bits 6:1, the number of zero-filled slots of the frame (the specification's
Readout). It is made as a functional ECO on release 1.2's routed top, and release 1.2's RTL, testbench, model,
constraints and layout scripts are unchanged. The ECO's figures below come from ``make signoff THREADS=8
SIGNOFF_ARGS="-j 6 --record"`` on a clean checkout of commit ``9601d5a`` with an empty build folder (Release
run, below), which rebuilt the engine, release 1.2's top and the ECO; the release 1.2 column is release 1.2's
own sign-off (``runs/signoff_abingdon_corr.txt``) and records.

Patches
-------

``eco/abingdon_corr_tb_model.patch`` (testbench and model) was committed before ``eco/readout_sequencer.patch``
(RTL), and was written from the specification's new text. It adds checks and removes none: the model's trailer
carries the count of bank slots zero-filled plus the last slot when it is, every trailer is compared word for
word, bit 0 is checked against the count, and the backpressure, bist and new ``zero_fill`` runs check exact
counts (1 for the IxQ-only loss, 25 - c for the BIST cut before slot c, 24 for frames cut after slot 0, and 25
for two frames with every slot zero-filled). Against release 1.2's RTL the runs backpressure (both seeds), bist
and zero_fill fail on the trailer, and the others pass. With the RTL patch, ``make bench-eco`` passes all eight
runs.

Cell list
---------

The patched top, synthesized with release 1.2's settings, has 18,585 cells against 18,524 (6,538 flops against
6,526). ``eco/functional_patch.py`` simulates both netlists with the same random values on every register,
port and macro output of the same name, finds the registers whose next state differs (``insert_data_q[1]`` to
``[6]`` of the readout sequencer) and the new ones (``zero_count_q`` and ``trailer_count_q``, six bits each),
and copies their cones from the patched netlist. A cone is cut at a net of the routed top only where the two
nets agree for every value of the registers, macro outputs and inputs that they read, enumerated in full (at
most 20 of them); a net of the routed top is a candidate when its random values equal the reference net's, and
the nearest candidate that passes is taken. 65 nets are tapped; 61 candidates were refused, 9 because they
differ for some values and 52 because they read more than 20 sources. The list, ``runs/eco_1.3_cells.txt``,
is the ECO's own estimate: 12 registers and 81 gates, 93 cells. Seven cells of the old cone of bits 6:1 lose
their last load and are removed. ``make eco-plan-selftest`` shows the comparison finding a pair of nets
different that random values cannot tell apart.

Layout
------

``eco/trailer_count.tcl`` works on release 1.2's ``final.odb``. Each new cell takes the fill sites nearest to
the driver of its inputs and the loads of its output, and only the fill under it is taken out. The new
registers are scan flops (``sdfxtp_1``), each on the nearest clock leaf that has taken fewer than two of them
(six leaves take them), stitched into chain 27 behind ``u_readout_sequencer.ixq_send_q``. After the first
route the tapped net ``_07201_`` (the trailer word's select) broke its slew limit at its new loads, so a
buffer (``eco13_buffer1``, ``buf_2``) took them, and the new net ``eco13_n27`` broke it at 0.90 ns against
0.75 ns, so its driver ``eco13_27`` took the next drive strength (``o21ai_2``) on fill near its connections.
The stage then holds every clock pin of the six leaves to 150 ps at the typical corner: 106.2 ps worst.

==================================  =========================  ==========================================
Figure                              release 1.2                after the ECO (release 1.3)
==================================  =========================  ==========================================
cells added                         --                         94 (12 registers, 81 gates, 1 buffer)
cells removed                       --                         7 (listed in the configuration)
cells moved / resized               --                         0 / 0
fill cells taken out / added        --                         160 / 133
nets rerouted                       --                         247 by sign-off's frozen check (the
                                                               stage routed 79 existing and 94 new nets)
setup, func and bist, ss            +0.905 ns                  +0.815 ns (``frame_period_q[2]`` to
                                                               ``trailer_count_q[5]``, a new path)
setup, shift, ss                    +15.905 ns                 +15.905 ns
setup, func and bist, ff            +3.434 ns                  +3.434 ns
setup, shift, ff                    +18.434 ns                 +18.434 ns
hold, every mode, ss                +0.549 ns                  +0.549 ns
hold, every mode, ff                +0.101 ns                  +0.101 ns
flat timing, func, ss               setup +0.946, hold +0.355  setup +0.815, hold +0.357 ns
flat timing, func, ff               setup +3.457, hold +0.065  setup +3.457, hold +0.065 ns
clock spread, ss / ff               268.7 / 123.6 ps           268.7 / 123.6 ps
clock-pin slew, tt                  108.8 ps                   108.8 ps
power                               270.56 mW                  270.64 mW
scan chains                         28, top 1,632 x 3 + 1,630  28, top 1,632 x 3 + 1,642 (longest)
placed cells, top / design          27,809 / 112,073           27,896 / 112,160
utilization of the top's core       70.88%                     70.89%
router and antenna violations       0 / 0                      0 / 0
==================================  =========================  ==========================================

Frozen table
------------

``signoff/abingdon_corr_eco.toml`` starts its ``[frozen]`` table from release 1.2's ``final.def``, because the
sign-off command's database reader refused the flow's ``.odb`` (schema 0.139 against 0.129). It keeps ports,
pins, pin order, outline, placement and the clock tree, except the 7 removed cells and the 12 new registers;
it releases the netlist, the logic and the base layers, with the reasons written in the file. Filler cells are
left out of the placement comparison by the check itself, and the ECO stage fails if any cell of the start,
fill included, stands elsewhere or has another master. ``frozen`` passed 7 of 7 with ``cells_added=94
cells_removed=7 cells_resized=0 cells_moved=0 nets_rerouted=247``, and the ECO's goals passed: no cell moved,
7 removed against 7, 94 added against at most 186 (twice the list's 93).

Equivalence
-----------

``make equiv-eco`` proves the ECO's routed netlist equivalent to the patched RTL (scan held off, the engines
compared at their pins); ``make equiv-eco-bad`` ends with the damaged gate named as the suspect
(``tools/logs/equiv_eco.txt``). The first ECO of this release (commit ``0c36fa6``) cut its cones at nets
matched by random simulation alone; its proof ended undecided twice, and a run with other seeds took other cut
points. Nine of those candidates differ for some values of the registers they read. That ECO is replaced by
this one (review table, DR-42).

Release run
-----------

``make signoff THREADS=8 SIGNOFF_ARGS="-j 6 --record"`` on a clean clone of commit ``9601d5a`` with an empty
build folder took 1 h 40 min on 2026-12-24 and ended with ``make signoff: every step passed``: ``SIGNOFF PASS``
for ``corr_engine`` (28 checks), ``abingdon_corr`` (30) and ``abingdon_corr_eco`` (32, the frozen table, the
ECO's goals and its three faults among them; ``runs/signoff_abingdon_corr_eco.txt``), and every own check
passing on release 1.2's top and on the ECO'd top (``runs/*_eco.txt``). Release 1.2's layout netlists are
those of its records: the netlist lines of ``runs/clock_skew.txt`` and ``runs/flat_timing.txt`` are unchanged,
and the SPEF files differ only in their date line. The ECO's netlist of that run is the one of the build above
byte for byte (sha256 ``0f9f66ed...``), as is the ECO that CI builds on a clean clone. The release bars are
in ``runs/release_1.3.rst``.
