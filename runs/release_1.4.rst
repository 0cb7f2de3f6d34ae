Release 1.4 build: power recovery (not released)
=================================================

Release 1.4 cuts the correlator's power with release 1.3's function in the RTL (``doc/release.rst``, Release
1.4; ``runs/power_1.4.rst``). Commit ``892313b`` was cloned into a fresh checkout, with ``build`` a link to an
empty folder, and built with::

    make signoff THREADS=8 SIGNOFF_ARGS="-j 8 --record"

A first call with ``SIGNOFF_ARGS="-j 6 --record --release"`` built both levels (15 min 5 s) and stopped at
each sign-off step, since sign-off refuses to record figures in a run with the release bars; its layout,
views and GDS are the ones that the second call found up to date. The second call took 54 min 10 s on
2026-12-25 and ended with ``make signoff failed: check-clock-skew``:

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
``check-flat-timing``   PASS, setup +1.0135 ns and hold +0.4275 ns at ss, hold +0.0638 ns at ff
                        (``runs/flat_timing.txt``)
``check-clock-skew``    FAIL: 310 ps at ss against 300 ps (``runs/clock_skew.txt``)
``check-ir-share``      PASS, engine 0.024%, top 0.144%, 0.168% together (``runs/ir_share.txt``)
``cell-classes``        PASS, 112,913 cells placed in the design (``runs/cell_classes.txt``)
``equiv-layout-*``      both routed netlists equivalent to the RTL, the top from a four-edge reset
======================  ================================================================================

``signoff/pending`` was empty. The figures went to ``runs/signoff.csv``.

==========================  =================  =================
Figure                      ``corr_engine``    ``abingdon_corr``
==========================  =================  =================
Power (mW)                  26.38 (goal 30.0)  199.87 (goal 225)
Setup slack (ns)            +1.014             +1.335
Hold slack (ns)             +0.057             +0.064
Die area (um2)              394,100            5,969,300
Cell area (um2)             220,460            327,080
Synthesized cells           19,633             16,317
Lines / branches            100% / 100%        99.5% / 99.1%
Mutants / control           96.7% / 95.0%      96.7% / 100%
==========================  =================  =================

The engine's mutants check names one survivor, mutant 29, an upper-bit enable held at 1, which ``make
prove-upper-clock`` proves equal (PW-4). The top's check gives 96.7% of the drawn mutants killed by the top's
own bench and 100% of the control mutants, names no survivor, and its table (``mutants/mutants.csv`` of the
run) marks every drawn mutant caught and two control mutants set aside by sign-off's rule. Survivor 101
(``port1_read_q``'s reset value), from a quick run on an earlier RTL of this release, is not in this draw,
and the logic that it changed was removed when the read capture flops went back to the free clock.

The clock spread
----------------

The skew check reads every clock pin's arrival at ss on sign-off's parasitics, with the engines' registers
through their own netlists. The top's 6,685 flops spread over 302.2 ps (4.5902 to 4.8924 ns), the 16 bank
clock pins over 231.7 ps, the engines' 12,700 flops over 166.5 ps, and all 19,401 sinks over 310.4 ps, from
``u_bank7.port0_background_q`` at 4.5902 ns to ``clk0`` of bank 5 at 4.9006 ns. The flow's leaf balancing
read the same 310.4 ps on its own extraction (``reports/clock_balance.txt`` of the build): its window of
220 ps is not met, because the earliest leaves are cells of the tree that also drive cells below them, which
the balancing judges over every sink below them and for which no delay fits. At ff the spread is 137.8 ps.

Release bars
------------

On that build, the two levels were then run with the release bars, one after the other, each in a folder of
its own::

    signoff run signoff/corr_engine.toml --release -j 8 --out build/release/corr_engine
    signoff run signoff/abingdon_corr.toml --release -j 8 --out build/release/abingdon_corr

======================  ==============================================  ======================================
Configuration           Verdict                                         Time
======================  ==============================================  ======================================
``corr_engine``         SIGNOFF PASS, 29 passed, 5 not applicable       about 13 min
``abingdon_corr``       SIGNOFF PASS, 32 passed, 2 not applicable       about 37 min
======================  ==============================================  ======================================

The record check found every figure of both within the limits of ``runs/signoff.csv`` (19 and 20 items).
The engine's draw leaves mutant 29 (an upper-bit enable held at 1, proved equal by ``make
prove-upper-clock``) and control mutant 99 (the reset term of a row's clock enable held at 0, the class that
``make prove-row-clock`` proves equal). The top's draw leaves mutant 10, a constant bit inverted in the BIST
controller's ``DRAIN`` state in the logic of ``clear_q``, the class of release 1.3's mutant 8, which only a
faulty memory shows and the BIST fault bench catches. The full output is in
``runs/release_1.4_corr_engine.txt`` and ``runs/release_1.4_abingdon_corr.txt``. These bars pass on a build
that still misses the clock spread, which no sign-off check holds; release 1.4 is not released for that miss.
