Clock gate clusters of the top, release 1.4
===========================================

The build of commit ``892313b`` missed the clock spread by 10.4 ps: 310.4 ps at ss on sign-off's parasitics
and in the flow's own leaf balancing alike (``runs/release_1.4.rst``). These runs decided the last ECO round
of the top's clock balancing (``balance_gate_clusters`` in ``flow/clock_balance.tcl``).

Cause
-----

The arrivals of that build's skew check (``clock_arrivals.tsv`` of ``make check-clock-skew``) were joined with
the driver of each clock pin in the routed netlist. Of the top's 6,685 flops, 3,606 hang behind the 375 clock
gate buffers and 3,079 on a leaf of the tree itself. The earliest flop on a leaf came at 4.6664 ns; every flop
earlier than that was behind a gate, 81 clusters below the leaf window's floor of 4.6806 ns, the earliest
``gate_buffer72`` (4 march registers of bank 7 behind a copy of the bank's march gate) at 4.5902 ns. Their
leaves drive cells of the tree below them, or sinks that come late, so the leaf balancing found no edit that
fits. The latest sink was ``clk0`` of bank 5 at 4.9006 ns.

Trials
------

Each trial ran the ECO stage on that build's ``route.odb`` at 8 threads (about 20 min), or, for the last,
resumed from the database saved after the leaf passes (5 min). Figures are the flow's own, at ss, after the
round.

=====================================================  =====  =========  ==================================
Round                                                  Edits  Cells      Spread (earliest - latest, ns)
=====================================================  =====  =========  ==================================
None (``892313b``)                                     -      -          0.3104 (4.5902 - 4.9006)
Weaker buffers and delay cells for every cluster more  86     62 added   0.3576 (4.6557 - 5.0133)
than 220 ps ahead, 40 ps short of the latest
Weaker buffers only                                    24     0          0.2998 (4.6008 - 4.9006)
Weaker buffers; delay cells more than 260 ps ahead,    26     2 added    0.2998 (4.6008 - 4.9006)
120 ps short of the latest
Weaker buffers; delay cells more than 270 ps ahead,    29     5 added    0.2699 (4.6307 - 4.9006)
60 ps short of the latest (committed, ``5442472``)
=====================================================  =====  =========  ==================================

In the second row the delay cells between gates and buffers came out 40 to 120 ps later on the routed wires
than estimated, most of them in front of the readout FIFO's clusters of eight registers, and the latest sink
moved to ``clock_leaf_delay144`` at 5.0133 ns. On the clusters of one to four registers that lie more than
270 ps ahead, the same cells came out 11 to 24 ps later than estimated (bank 7's march registers 4.8175 ns
against 4.7945, the header registers 4.8000 against 4.7788, bank 6's 4.8326 against 4.8217 and the FIFO's
head 4.8459 against 4.8220), so the committed round gives delay cells only to those, kept 60 ps short.
Weaker buffers in place lift a cluster by 0.5 to 36 ps; the weakest ones broke the 150 ps slew limit.

With the committed round, the finish stage and sign-off's clocks, electrical and slack checks ran on the
trial's database, and the project's skew check on sign-off's parasitics read 269.9 ps at ss (PASS; earliest
``u_readout_fifo.g_group[3].g_word[10].entry_q[19]`` at 4.6307 ns, latest ``clk0`` of bank 5 at 4.9006 ns)
and 134.3 ps at ff. Sign-off's clocks check passed with setup +1.3355 ns and hold +0.0704 ns. The clean
rebuild of the release is in ``runs/release_1.4.rst``.
