Power recovery of release 1.4
=============================

Sign-off's power check runs the testbench's workload run (``+test=workload``, 21,388 cycles at 10 ns) on the
routed netlist, at the typical corner with extracted parasitics. The top counts each engine with the engine's
own figure and each bank with its Liberty power and the limits' 4 mW. The power table
(``scripts/power_table.py``, ``make power-engine power-top``) repeats that measurement with the project's own
simulation and the router's power report, and splits it by unit and class.

Starting point
--------------

The power table on release 1.3's routed levels reads 32.468 mW for the engine against sign-off's 32.472, and
270.554 mW for the ECO'd top against sign-off's 270.642 (``runs/power_1.3_corr_engine.txt``,
``runs/power_1.3_abingdon_corr.txt``). The RTL with release 1.3's count folded in (commit ``0193b0e``) was
synthesized and laid out once with the flow of that commit. Sign-off's power check of that top, with release
1.3's engine, reads 271.75 mW, and the power table 271.661 mW
(``runs/power_1.4_folded_abingdon_corr.txt``): the banks' Liberty 44.33 mW, the top's flops 28.38 mW, its
clock tree 23.26 mW and its repair cells 11.20 mW, none of its 6,538 flops gated.

Steps
-----

Each row is one level as routed after the step. Slack is sign-off's, worst over modes. Clock spread is the flat clock skew record at ss for release 1.3 and sign-off's clock skew
figure for the folded top; the flow's leaf balancing left a spread of 0.433 ns at ss in the row of
``b479cae``, and the last two rows' are the clock skew records of the ``make signoff`` runs of ``892313b``
and ``5442472`` (``runs/release_1.4.rst``).

=========================  ======  =========  ========  =======  ========  ========================
Step                       Level   Power mW   Setup ns  Hold ns  Spread    Cells
=========================  ======  =========  ========  =======  ========  ========================
Release 1.3                engine  32.47      +1.042    +0.050             19,229 synthesized
Release 1.3 (ECO'd top)    top     270.64     +0.815    +0.101   268.7 ps  27,896 placed
Folded RTL (``0193b0e``)   top     271.75     +1.085    +0.122   242 ps    18,573 synthesized
Accumulator gates          engine  26.38      +1.014    +0.057             19,633 synthesized,
(``36be338``)                                                              180 gates added
Bank port and register     top     204.46     +0.841    +0.077             16,329 synthesized,
gates (``b479cae``)                                                        135 gates, 242 copies
Gate buffers, leaf         top     199.87     +1.335    +0.064   310.4 ps  16,317 synthesized,
balancing (``892313b``)                                                    135 gates, 256 copies,
                                                                           375 gate buffers
Gate clusters balanced     top     199.86     +1.335    +0.070   269.9 ps  25,698 placed (25,693)
(``5442472``, release)
=========================  ======  =========  ========  =======  ========  ========================

The engine's figure is from ``make signoff-engine`` with ``--record`` on the routed engine, which gave
``SIGNOFF PASS``. The table splits its 26.372 mW as flops 7.38 mW (13.23 in release 1.3), logic 9.61,
clock tree 5.71 (6.53), repair 2.48 and the 240 clock gates 1.06 mW (``runs/power_1.4_corr_engine.txt``).

The top's 204.46 mW is sign-off's figure for the CI dry run's routed top (commit ``b479cae``): 66.95 mW for
the top's cells and the banks' Liberty, four engines at 26.38 mW and the 32 mW of allowance. Of the 66.95 mW,
the banks' Liberty is 15.52 mW (44.33 before), the flops 15.16 mW and the clock gates and their copies
1.35 mW, by a split of sign-off's per-instance table on cell names; the project's power table was not run on
that top. That sign-off run ended ``SIGNOFF FAIL`` on the clocks and electrical checks alone
(``runs/signoff_abingdon_corr_1.4_ci.txt``).

The power table of the build of ``892313b``, run on its clean clone after its ``make signoff``, read
199.826 mW for the top against sign-off's 199.873 mW. That of release 1.4 (``5442472``,
``runs/power_1.4_abingdon_corr.txt``, run on the clean clone after its ``make signoff``) reads 199.817 mW
for the top against sign-off's 199.864 mW, and 26.372 mW for the engine against 26.380
(``runs/power_1.4_corr_engine.txt``); the last balancing round's 5 delay cells and 24 weaker gate buffers
changed the top's clock tree class from 17.555 to 17.548 mW and its clock gates from 1.216 to 1.214 mW. By
class:

=========================  ============  ============  ==============  ==============
Class (power table, mW)    Engine 1.3    Engine 1.4    Top 1.3 (fold)  Top 1.4
=========================  ============  ============  ==============  ==============
Flops                      13.225        7.383         28.379          15.087
Clock gates                0.552         1.064         0               1.214
Clock tree                 6.533         5.709         23.255          17.548
Repair                     2.904         2.478         11.195          10.448
Hold and port buffers      0.131         0.133         0.493           0.522
Logic                      9.124         9.605         2.098           2.010
SRAM macros (Liberty)      -             -             44.329          15.463
SRAM allowance             -             -             32.000          32.000
Engines                    -             -             129.913         105.524
Total                      32.468        26.372        271.661         199.817
Sign-off's figure          32.47         26.38         271.75          199.86
=========================  ============  ============  ==============  ==============

Bank clocks
-----------

Each port's gate opens at the edge at which the port latches csb low, at the edge after each port-0 write
and in reset. In the workload run bank 0's ``clk0`` ran 7,553 and ``clk1`` 7,380 of 21,380 edges, and the
macro's Liberty charges its clock energy only for those.

Engine accumulators
-------------------

``make accumulator-activity`` (``runs/accumulator_activity.txt``) counts, over the workload run of engine
0, how often each bit changes and how often a gate above each split point would open. With the split at bit
5, the addend's width, a word's gate opens at 9.19% of edges and a gate shared by a row's six words at
42.90%, which clocks 5.83 against 8.86 flops a word and edge; the split at 4 clocks 5.75, a near tie, but
its gate opens twice as often. Each word has its own gate.

Top register gates and the clock tree
-------------------------------------

The gated groups of the top are spread by the placer with their data, up to the die's width. A tree behind
a gate came up to 2.7 ns later than the registers beside it, and the leaf balancing then delayed hundreds of
leaves. The flow now copies each gate whose registers span more than 150 um or number more than 32, one copy
for each cluster of at least 8, so that every gate drives its own cluster (through a buffer since
``892313b``, below) and the tree builder balances the gates' clock pins with the registers beside them
(``flow/clock_gates.tcl``). Two groups were taken back
to the free clock: the IxQ holding registers, whose copies along the west strip came 1.2 ns late and
overflowed the strip's routes, and the read capture flops, which stand in a row along each macro's edge.

Gate buffers and the leaf balancing
-----------------------------------

The CI dry run's top of ``b479cae`` failed sign-off's clock slew limits: 2,449 of 6,685 clock pins over
150 ps at tt (worst 524.71 ps at ``u_bank7.bist_addr0_q[2]``) and 32 pins over 0.75 ns at ss. Every pin
over the limit hung on a clock gate or copy (a ``sdlclkp_4``, about as strong as a ``clkbuf_4``), which drove
its cluster alone: 8 registers over up to 150 um already gave 152 ps on average, and bank 0's march gate,
which had no copy and was never moved, stood 537 um from its registers. In ``892313b`` each gate and copy
stands at the centre of its cluster and drives only a clock buffer there (``gate_bufferN``, 39 ``clkbuf_8``
and 336 ``clkbuf_16`` by the cluster's estimated load), and a cluster of fewer than 16 registers is split
further if it spans over 300 um (bank 7's march registers had spanned 760 um). Sign-off's clocks and
electrical checks of the next routed top passed, and both slew rows left ``signoff/pending``.

The leaf balancing then drove the spread up, from 0.359 to 0.61 ns in three passes, until three causes were
found in the routed database and mended: a delay cell outside its leaf's region was legalized up to 263 um
away (in the east strip) and came 1.7 ns late, so it now joins the region; a gate's buffer and the leaf in
front of its gate were both delayed, so a gated register now hangs on the tree's cell in front of its gate;
and a leaf that also drives cells of the tree moved every leaf below it, 0.4 to 0.7 ns past its estimate, so
such a leaf is judged over every sink below it. With these the balancing settled at 0.310 ns on the flow's
extraction, against 0.359 ns before it, and the skew check read the same 310.4 ps on sign-off's.

The last round
--------------

In ``892313b`` every top sink earlier than 4.666 ns at ss was a cluster behind a clock gate whose leaf had
no room. A last ECO round now gives each cluster still more than 220 ps ahead of the latest sink a weaker
buffer in place of its gate's buffer where one keeps the slew limit (24 clusters), and the five that lay
more than 270 ps ahead a delay cell between gate and buffer
(``runs/clock_gate_clusters_1.4.rst``). The spread came to 269.9 ps at ss in the flow and in the skew check
alike, 134.3 ps at ff, for 5 more cells and 0.01 mW less at the top (``5442472``).

What is not met
---------------

The power goals and the clock spread are met at both levels. The IxQ holding registers and the read capture
flops are not gated, and the flow's own leaf window of 220 ps is not met (269.9 ps).
