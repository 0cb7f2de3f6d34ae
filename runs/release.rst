Release build and release bars
==============================

Commit ``3c36d46`` was cloned into a fresh checkout beside the locked limits, with ``build`` a link to an
empty folder, and built with::

    make signoff THREADS=8 SIGNOFF_ARGS="-j 8 --record"

The run took 29 min 27 s on 2026-12-23. It synthesized, placed and routed both levels from the RTL, wrote
their GDS and hand-off views, ran the complete sign-off at each level and then every check of the project's
own. Both levels gave ``SIGNOFF PASS`` (``runs/signoff_corr_engine.txt``, ``runs/signoff_abingdon_corr.txt``),
and the figures written to ``runs/signoff.csv`` equal those of the previous record. The own checks passed:
view read-back, scan shift, four-state reset, latencies, BIST on the routed netlists, flat timing, clock skew,
IR share, cells by class and the equivalence of both layout netlists with the RTL (their records in ``runs/``).

The layout repeats exactly at a fixed thread count. An earlier run of the same commit, in a checkout with no
locked limits beside it (so sign-off's lock check had nothing to compare, and the run counts for nothing
else), built both levels from an empty folder in 31 min 45 s and gave synthesized and routed netlists and a
routed DEF whose sha256 equal those of the working build, at both levels.

Release bars
------------

On that build, each level was then run once more with the release bars, in a folder of its own::

    signoff run signoff/corr_engine.toml --release -j 8 --out build/release/corr_engine
    signoff run signoff/abingdon_corr.toml --release -j 8 --out build/release/abingdon_corr

==================  ==============================================  ======================================
Level               Verdict                                         Time
==================  ==============================================  ======================================
``corr_engine``     SIGNOFF PASS, 29 passed, 5 not applicable       7 min 6 s
``abingdon_corr``   SIGNOFF PASS, 31 passed, 3 not applicable       14 min 49 s
==================  ==============================================  ======================================

At a release the mutants check counts each level's own bench alone. The top's three survivors there are
mutant 13, which ``make prove-header18`` proves equal to the design from reset, and mutants 9 and 29, which
the BIST fault bench catches as an extra bench (``runs/mutants.rst``). That gives 27 of 30 (90.0%) against
the bar of 85%, and 100% of the control mutants. The engine's bench leaves control mutant 100 alive, 95% of
the control mutants against 70%. The record check found every figure within 2% of ``runs/signoff.csv``, and
the die area goals held at both levels (451,488 um2 against 455,000, and 5,911,770 um2 against 6,990,000).
Density was not checked by the DRC deck, as the excerpts note. The full output is in
``runs/release_corr_engine.txt`` and ``runs/release_abingdon_corr.txt``.

=====================  =================  ===================
Figure                 ``corr_engine``    ``abingdon_corr``
=====================  =================  ===================
Setup slack (ns)       +0.778             +0.750
Hold slack (ns)        +0.056             +0.091
Die area (um2)         451,488            5,911,770
Cell area (um2)        258,508            334,486
Synthesized cells      27,108             18,563
Power (mW)             36.9               288.3
=====================  =================  ===================
