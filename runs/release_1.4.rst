Release 1.4: power recovery
===========================

Release 1.4 cuts the correlator's power with release 1.3's function in the RTL (``doc/release.rst``, Release
1.4; ``runs/power_1.4.rst``). Release 1.4 is commit ``5442472``.

Build of ``5442472``
--------------------

Commit ``5442472`` was cloned into a fresh checkout, with ``build`` a link to an empty folder, and built
with::

    make signoff THREADS=8 SIGNOFF_ARGS="-j 8 --record"

The run took 74 min 46 s on 2026-12-25, for about 20 min of it beside a trial of the finish stage and
sign-off's timing checks on another folder, and ended with ``make signoff: every step passed``:

======================  ================================================================================
Step                    Result
======================  ================================================================================
``signoff-engine``      ``SIGNOFF PASS``, 28 checks (``runs/signoff_corr_engine_1.4.txt``)
``signoff-top-level``   ``SIGNOFF PASS``, 31 checks, the three counter faults among them
                        (``runs/signoff_abingdon_corr_1.4.txt``)
``views``               built
``check-views``         PASS, 27 items (``runs/views_readback.txt``)
``check-scan``          PASS, 28 chains, longest 1,672 flops, 19,385 flops (``runs/scan_shift.txt``)
``check-x``             PASS (``runs/xcheck.txt``)
``check-latency``       PASS, forward delay 3, dump to write 4 edges (``runs/latency.txt``)
``check-bist-netlist``  PASS (``runs/bist_netlist.txt``)
``check-flat-timing``   PASS, setup +1.0135 ns and hold +0.4277 ns at ss, hold +0.0702 ns at ff
                        (``runs/flat_timing.txt``)
``check-clock-skew``    PASS, 269.9 ps at ss and 134.3 ps at ff against 300 ps (``runs/clock_skew.txt``)
``check-ir-share``      PASS, engine 0.024%, top 0.144%, 0.168% together (``runs/ir_share.txt``)
``cell-classes``        PASS, 112,918 cells placed in the design (``runs/cell_classes.txt``)
``equiv-layout-*``      both routed netlists equivalent to the RTL, the top from a four-edge reset
======================  ================================================================================

``signoff/pending`` was empty. The figures went to ``runs/signoff.csv``.

==========================  =================  =================
Figure                      ``corr_engine``    ``abingdon_corr``
==========================  =================  =================
Power (mW)                  26.38 (goal 30.0)  199.86 (goal 225)
Setup slack (ns)            +1.014             +1.335
Hold slack (ns)             +0.057             +0.070
Die area (um2)              394,100            5,969,300
Cell area (um2)             220,460            326,892
Synthesized cells           19,633             16,317
Lines / branches            100% / 100%        99.5% / 99.1%
Mutants / control           96.7% / 95.0%      96.7% / 100%
==========================  =================  =================

The engine's routed netlist and DEF are byte for byte those of the build of ``892313b`` (its views' SPEF
files differ in their date line alone), and so are its figures. The top differs
from that build only in the clock balancing's last round, which gives the clusters behind the clock gates
that stay early a weaker buffer or, for the five that lie more than 270 ps ahead, a delay cell
(``runs/clock_gate_clusters_1.4.rst``): 5 more cells, and the top's power 199.86 mW against 199.87.

The engine's mutants check names one survivor, mutant 29, an upper-bit enable held at 1, which ``make
prove-upper-clock`` proves equal (PW-4). The top's check gives 96.7% of the drawn mutants killed by the top's
own bench and 100% of the control mutants, with control mutants 103 and 104 set aside by sign-off's rule.

The clock spread
----------------

The skew check reads every clock pin's arrival at ss on sign-off's parasitics, with the engines' registers
through their own netlists. The top's 6,685 flops spread over 261.8 ps (4.6307 to 4.8925 ns), the 16 bank
clock pins over 231.9 ps, the engines' 12,700 flops over 166.5 ps, and all 19,401 sinks over 269.9 ps, from
``u_readout_fifo.g_group[3].g_word[10].entry_q[19]`` at 4.6307 ns to ``clk0`` of bank 5 at 4.9006 ns
(310.4 ps in the build of ``892313b``, from ``u_bank7.port0_background_q`` at 4.5902 ns). At ff the spread is
134.3 ps (137.8). The flow's leaf balancing read the same 269.9 ps on its own extraction
(``reports/clock_balance.txt`` of the build); its own window of 220 ps is not met.

Release bars
------------

On that build, the two levels were then run with the release bars, one after the other, each in a folder of
its own::

    signoff run signoff/corr_engine.toml --release -j 8 --out build/release/corr_engine
    signoff run signoff/abingdon_corr.toml --release -j 8 --out build/release/abingdon_corr

======================  ==============================================  ======================================
Configuration           Verdict                                         Time
======================  ==============================================  ======================================
``corr_engine``         SIGNOFF PASS, 29 passed, 5 not applicable       about 11 min
``abingdon_corr``       SIGNOFF PASS, 32 passed, 2 not applicable       about 30 min
======================  ==============================================  ======================================

The record check found every figure of both within the limits of ``runs/signoff.csv`` (19 and 20 items).
The engine's draw leaves mutant 29 (an upper-bit enable held at 1, proved equal by ``make
prove-upper-clock``) and control mutant 99 (the reset term of a row's clock enable held at 0, the class that
``make prove-row-clock`` proves equal). The top's draw leaves mutant 10, a constant bit inverted in the BIST
controller's ``DRAIN`` state in the logic of ``clear_q``, the class of release 1.3's mutant 8, which only a
faulty memory shows and the BIST fault bench catches. The full output is in
``runs/release_1.4_corr_engine.txt`` and ``runs/release_1.4_abingdon_corr.txt``.

The earlier build of ``892313b``
--------------------------------

The same command on a clean clone of ``892313b`` (54 min 10 s, 2026-12-25) ended with ``make signoff
failed: check-clock-skew``: ``SIGNOFF PASS`` at both levels (28 and 31 checks), every other project check
passing, and the skew check reading 310.4 ps at ss, from ``u_bank7.port0_background_q`` at 4.5902 ns to
``clk0`` of bank 5 at 4.9006 ns. The release bars passed on that build too (29 and 32 checks, about 13 and
37 min), with the engine's mutant 29 and control mutant 99 and the top's mutant 10 (a constant bit inverted
in the BIST controller's ``DRAIN`` state in the logic of ``clear_q``) left. Its records were replaced by
this run's; they are in the history of this file and of ``runs/``.
