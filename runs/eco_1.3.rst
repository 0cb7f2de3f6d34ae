Release 1.3 ECO: the trailer's count of zero-filled slots
==========================================================

The change adds to the trailer, in bits 6:1, the number of zero-filled slots of the frame (the specification's
Readout). It is made as a functional ECO on release 1.2's routed top, and release 1.2's RTL, testbench, model,
constraints and layout scripts are unchanged. The figures below come from ``make eco-layout THREADS=8`` on a
build of the release 1.2 top at commit ``1349d43`` (the release 1.2 databases, unchanged), with the ECO's files
of commit ``0c36fa6``.

Patches
-------

``eco/abingdon_corr_tb_model.patch`` (testbench and model) was committed before ``eco/readout_sequencer.patch``
(RTL), and was written from the specification's new text. It adds checks and removes none: the model's trailer
carries the count of bank slots zero-filled plus the last slot when it is, every trailer is compared word for
word, bit 0 is checked against the count, and the backpressure, bist and new ``zero_fill`` runs check exact
counts (1 for the IxQ-only loss, 25 - c for the BIST cut before slot c, 24 for frames cut after slot 0, and 25
for two frames with every slot zero-filled). Against release 1.2's RTL the runs backpressure (both seeds), bist
and zero_fill fail on the trailer, and the others pass. With the RTL patch, ``make bench-eco`` passes all eight
runs, and ``signoff run signoff/abingdon_corr_eco.toml --only lock,design,bench`` passed (11 of 11 bench items).

Cell list
---------

The patched top, synthesized with release 1.2's settings, has 18,585 cells against 18,524 (6,538 flops against
6,526). ``eco/functional_patch.py`` simulates both netlists with the same random values on every register,
port and macro output of the same name, finds the registers whose next state differs (``insert_data_q[1]`` to
``[6]`` of the readout sequencer) and the new ones (``zero_count_q`` and ``trailer_count_q``, six bits each),
and copies their cones from the patched netlist, cut at any net of the routed top with the same values (13 nets
tapped). The list, ``runs/eco_1.3_cells.txt``, is the ECO's own estimate: 12 registers and 40 gates, 52 cells.
Seven cells of the old cone of bits 6:1 lose their last load and are removed.

Layout
------

``eco/trailer_count.tcl`` works on release 1.2's ``final.odb``. Each new cell takes the fill sites nearest to
the driver of its inputs and the loads of its output, and only the fill under it is taken out. The new
registers are scan flops (``sdfxtp_1``) on the nearest clock leaf, stitched into chain 27 behind
``u_readout_sequencer.credits_q[4]``. After the first route the tapped net ``_07201_`` (the trailer word's
select) broke its slew limit (1.50 ns against 0.75 ns at the six new loads), so a buffer
(``eco13_buffer1``, ``buf_2``) took the new loads and the two nets were routed again.

===============================  ======================  ======================
Figure                           release 1.2 (flow)      after the ECO (flow)
===============================  ======================  ======================
cells added                      --                      53 (12 registers, 40 gates, 1 buffer)
cells removed                    --                      7 (listed in the configuration)
cells moved                      --                      0
fill cells taken out / added     --                      94 / 60
existing nets routed again       --                      22 (sign-off's frozen check: 105 nets rerouted)
new nets                         --                      53
chain 27 length                  1,630                   1,642
router and antenna violations    0 / 0                   0 / 0
setup WNS, ss (flow, merged)     +0.842 ns               +0.842 ns
hold WNS, ff (flow, merged)      +0.038 ns               +0.038 ns
slew and load violations         0 / 0                   0 / 0
worst new endpoint, setup        --                      +1.260 ns (``zero_count_q[5]`` D)
worst new endpoint, hold         --                      +0.169 ns (``zero_count_q[2]`` SCD)
===============================  ======================  ======================

Frozen table
------------

``signoff run signoff/abingdon_corr_eco.toml --only frozen,goals`` on this build: ``frozen`` passed 7 of 7
(ports, pins, pin order, outline, placement and clock tree unchanged, with the 7 removed cells and 12 new
registers excepted), with the figures ``cells_added=53 cells_removed=7 cells_resized=0 cells_moved=0
nets_rerouted=105``; the ECO's three goals passed, and the three goals of the top's limits had no figure in a
run of those two checks alone. The router rerouted 105 nets against the 75 that the stage touched (22 existing
and 53 new), so 30 neighbours were rerouted as well. The start is release 1.2's ``final.def``, because the
sign-off command's database reader refused the flow's ``.odb`` (schema 0.139 against 0.129).

Not run yet
-----------

The whole sign-off of ``signoff/abingdon_corr_eco.toml`` (the three counter faults,
timing in every mode, power, IR drop, DRC, LVS), the project's own checks on the ECO'd top, and the release
bars have not been run.

Known defect
------------

The equivalence of the ECO's routed netlist with the patched RTL (``make equiv-eco``) ended undecided twice
(7 min 27 s, and 6 min 50 s with release 1.2's synthesis hints). The checker reported the next state of the 12
new registers (``zero_count_q`` and ``trailer_count_q``) as differing points when the registers start free, and
found no run from its start that separates the designs. A second run of the functional patch with four times
the random vectors and other seeds took three different nets of the routed top for its cut points: ``net3159``
in place of ``net5729`` for the reference nets ``_01449_`` and ``_07250_``, and ``net6214`` in place of
``_11487_`` for ``_07419_``. The first run's random simulation therefore matched nets that are not equal, and
the ECO as built is not shown to implement the patched RTL. The fix is to prove each cut point equal (or to cut
only at registers) before the layout stage, then rebuild the ECO and prove it with ``make equiv-eco``.
