Timing of scan_en in shift
==========================

The requirements give the south scan ports a budget of 20 ns, and the specification's port budgets give
``scan_en`` 20.0 ns in ``shift`` at both levels (19.7 ns inside). Up to commit ``e042b44`` the constraints of
every mode held ``scan_en`` by case analysis (0 in ``func`` and ``bist``, 1 in ``shift``), so that its input
delay constrained nothing, and the flow's repair constraints gave its setup to the shift mode. Commit
``5145029`` holds it only in ``func`` and ``bist``, and adds the scan enable timing check
(``scripts/scan_enable.py``, ``make check-scan-enable``; ``doc/checks.rst``, Scan enable timing).

Before the change
-----------------

``make check-scan-enable-1.4`` runs the check on the constraints of release 1.4 (commit ``5442472``, the same
as those of ``e042b44``) and on the sign-off netlists and parasitics of the build below. It failed at both
levels, as it must (``runs/scan_enable_1.4.txt``):

================  =====  ============  ===========  ==========
Level             Mode   Case on port  Enable pins  Timed pins
================  =====  ============  ===========  ==========
``corr_engine``   func   0             3,415        0
``corr_engine``   shift  1             3,415        0
top, flat         func   0             20,736       0
top, flat         bist   0             20,736       0
top, flat         shift  1             20,736       0
================  =====  ============  ===========  ==========

``make check-scan-enable-bad`` (``scan_en`` held high after the present constraints) failed in the same way.

Layout
------

The layout stages read the merged constraints, in which ``scan_en`` was already free and which the change
leaves as they were; the repair constraints keep their setup false path from ``scan_en``, whose reason is
now true. A rebuild of both levels from the working tree of this change (``make views``, 2026-12-26) gave
final DEFs equal byte for byte to release 1.4's (top ``aa1053696ab8...``, engine ``a663e12bf5dc...``, as
``runs/scan_shift.txt`` of release 1.4 gives them), and the sign-off run below gave sign-off's layout netlists
equal to release 1.4's (``runs/flat_timing.txt``: top ``5fff82ae578b...``, engine ``409a0cc08643...``). Nothing
was left to close: no ECO and no new layout run were needed.

Sign-off of ``36cc5f8``
-----------------------

Commit ``36cc5f8`` was cloned into a fresh checkout, with ``build`` a link to an empty folder, and built
with::

    make signoff THREADS=8 SIGNOFF_ARGS="-j 8 --record"

The run took 47 min 19 s on 2026-12-26, alone on the machine, and ended with ``make signoff: every step
passed``: ``SIGNOFF PASS`` for ``corr_engine`` (28 checks, ``runs/signoff_corr_engine_36cc5f8.txt``) and
``abingdon_corr`` (31 checks, ``runs/signoff_abingdon_corr_36cc5f8.txt``), with ``signoff/pending`` empty,
then views read-back (27 items), scan shift, four-state reset, latencies, BIST on the netlists, flat timing,
scan enable timing, clock skew (269.9 ps at ss, 134.3 ps at ff), IR share, cells by class (112,918 placed) and
the layout equivalence of both levels.

Sign-off's slack, worst path of each mode (ns):

=================  =======================  =======================  =======================
Level, corner      func setup / hold        bist setup / hold        shift setup / hold
=================  =======================  =======================  =======================
engine, ss         +1.014 / +0.327          -                        +16.176 / +0.327
engine, ff         +3.046 / +0.057          -                        +18.438 / +0.057
top, ss            +1.336 / +0.430          +1.399 / +0.430          +8.529 / +0.430
top, ff            +3.617 / +0.070          +3.617 / +0.070          +15.676 / +0.070
=================  =======================  =======================  =======================

Before the change the shift setup slack was the functional paths' at 40 ns (top +16.362 ns at ss in the flat
record of release 1.4). It is now set by ``scan_en``: at the engine, the path to the test enable of an
accumulator's upper-bit clock gate; at the top, the path to the test enable of a readout FIFO clock gate.
Sign-off times 3,415 more endpoints in the engine (16,667) and 7,080 more in the top (50,708): the enable
pins of the top's 6,685 flops and 391 clock gates and the four engines' ``scan_en`` pins.

Scan enable timing (``runs/scan_enable.txt``), slow corner:

================  =====  ===========  ======  ==========  =========  =========  ============
Level             Mode   Enable pins  Timed   Setup (ns)  Hold (ns)  Port (ns)  Longest (ns)
================  =====  ===========  ======  ==========  =========  =========  ============
``corr_engine``   shift  3,415        3,415   +16.176     +0.583     22.164     2.406
top, flat         shift  20,736       20,736  +8.531      +1.144     24.992     9.758
================  =====  ===========  ======  ==========  =========  =========  ============

The port's arrival is its 20.0 ns input delay counted from the mean clock arrival at the registers (2.16 ns
in the engine, 4.99 ns flat). The longest delay from the port to an enable pin is 9.76 ns at the top, through
24 buffers and inverters of the repair tree, within the 19.7 ns that the top has. In ``func`` and ``bist`` no
path from ``scan_en`` is timed.

Flat timing (``runs/flat_timing.txt``): ``shift`` setup WNS +8.531 ns at ss (was +16.362) and +15.688 ns at ff
(was +18.600), the worst path from ``scan_en`` being the same as above; hold from ``scan_en`` +1.144 ns at ss
and +0.336 ns at ff, to ``u_bank5.rmw_b_word_q[6]``; hold WNS unchanged (+0.4277 and +0.0702 ns). ``func`` and
``bist`` are unchanged.

Release bars
------------

On that build, the two levels were then run with the release bars, one after the other, each in a folder of
its own (31 min 28 s in all, 2026-12-26)::

    signoff run signoff/corr_engine.toml --release -j 8 --out build/release/corr_engine
    signoff run signoff/abingdon_corr.toml --release -j 8 --out build/release/abingdon_corr

Both gave ``SIGNOFF PASS``: the engine with 29 checks passed and 5 not applicable, the top with 32 passed and
2 not applicable. The record check found every figure within the limits of ``runs/signoff.csv`` (19 and 20
items). The survivors are release 1.4's: the engine's mutant 29 (an upper-bit enable held at 1) and control
mutant 99 (the reset term of a row's clock enable held at 0), and the top's mutant 10 (a constant bit
inverted in the BIST controller's ``DRAIN`` state in the logic of ``clear_q``). The full output is in
``runs/release_corr_engine_36cc5f8.txt`` and ``runs/release_abingdon_corr_36cc5f8.txt``.
