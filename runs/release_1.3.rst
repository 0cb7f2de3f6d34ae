Release 1.3 build: the trailer's count of zero-filled slots, as a functional ECO
==================================================================================

Release 1.3 is release 1.2 with the trailer's count of zero-filled slots, made as a functional ECO on release
1.2's routed top (``runs/eco_1.3.rst``). Commit ``9601d5a`` was cloned into a fresh checkout, with ``build`` a
link to an empty folder, and built with::

    make signoff THREADS=8 SIGNOFF_ARGS="-j 6 --record"

The run took 1 h 39 min 42 s on 2026-12-24 and ended with ``make signoff: every step passed``. It built the
engine, release 1.2's top and the ECO'd top from the RTL and the patches, and gave ``SIGNOFF PASS`` for
``corr_engine`` (``runs/signoff_corr_engine.txt``, 28 checks), ``abingdon_corr`` (``runs/signoff_abingdon_corr.txt``,
30 checks) and ``abingdon_corr_eco`` (``runs/signoff_abingdon_corr_eco.txt``, 32 checks, the frozen table, the
ECO's goals and its three counter faults among them), with the figures written to ``runs/signoff.csv``. Every
project check passed on release 1.2's top and on the ECO'd top: view read-back, scan shift, four-state reset,
latencies, BIST on the routed netlists, flat timing, clock skew, IR share, cells by class, the equivalence of
the layout netlists with their RTL (the ECO'd top's with the patched RTL), and for the ECO'd top the floorplan
check (12 of 12, 0 cells on the 512 read-data nets). ``signoff/pending`` was empty.

Release 1.2's layout netlists are those of its records: the netlist lines of ``runs/clock_skew.txt`` and
``runs/flat_timing.txt`` did not change, and the SPEF files differ only in their date line. The ECO's routed
netlist of this run is byte for byte the one of the working build and of a CI dry run on a clean clone.

Release bars
------------

On that build, the engine and the ECO's configuration were then run once more with the release bars, one after
the other, each in a folder of its own::

    signoff run signoff/corr_engine.toml --release -j 8 --out build/release/corr_engine
    signoff run signoff/abingdon_corr_eco.toml --release -j 8 --out build/release/abingdon_corr_eco

======================  ==============================================  ======================================
Configuration           Verdict                                         Time
======================  ==============================================  ======================================
``corr_engine``         SIGNOFF PASS, 29 passed, 5 not applicable       about 10 min
``abingdon_corr_eco``   SIGNOFF PASS, 33 passed, 1 not applicable       about 32 min
======================  ==============================================  ======================================

At a release the mutants check counts each level's own bench alone. The ECO'd top's bench leaves two of the 30
drawn mutants alive, 28 of 30 (93.3%) against the bar of 85%: mutant 13 (header bit 18 inverted in its flop),
which ``make prove-header18`` proves equal to the design from reset, and mutant 8, a constant bit inverted in
the BIST controller's ``DRAIN`` state in the logic of ``clear_q``, the same two that release 1.2's release run
left (``runs/release_1.2_abingdon_corr.txt``); 100% of the control mutants are killed.
The draw is sign-off's and is not aimed at the new counter; the configuration's three counter faults, each of
which the patched bench catches, passed in the ``faults`` check. The engine's bench kills 96.7% of its
mutants and 85% of the control mutants (bar 70%). The record check found every figure of both within the
limits of ``runs/signoff.csv``, and the ECO's frozen table and goals passed again. The full output is in
``runs/release_1.3_corr_engine.txt`` and ``runs/release_1.3_abingdon_corr_eco.txt``.

=====================  =================  =======================
Figure                 ``corr_engine``    ``abingdon_corr_eco``
=====================  =================  =======================
Setup slack (ns)       +1.042             +0.815
Hold slack (ns)        +0.050             +0.101
Die area (um2)         384,530            5,911,771
Cell area (um2)        215,050            327,458
Synthesized cells      19,229             18,573
Lines / branches       100% / 100%        99.4% / 99.0%
Mutants / control      96.7% / 85%        93.3% / 100%
Power (mW)             32.5               270.6
=====================  =================  =======================
