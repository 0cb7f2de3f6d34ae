Release 1.1 build: engine area recovery
=======================================

Release 1.1 rewrites the engine's accumulator, lag product and word selection for area, with ``LAGS`` at 3
and nothing changed at the ports of either level. Commit ``0a8e4d3`` was cloned into a fresh checkout beside
the locked limits, with ``build`` a link to an empty folder, and built with::

    make signoff THREADS=8 SIGNOFF_ARGS="-j 8 --record"

The run took 36 min 30 s on 2026-12-23. Both levels gave ``SIGNOFF PASS`` (``runs/signoff_corr_engine.txt``,
28 checks, and ``runs/signoff_abingdon_corr.txt``, 30 checks), with the figures written to
``runs/signoff.csv``. Of the project's own checks, view read-back, scan shift, four-state reset, latencies,
BIST on the routed netlists and flat timing passed. The clock skew check failed: the clock reaches the top's
flops, the bank clock pins and the engines' flops over 305 ps at ss_100C_1v60, against 300 ps
(``runs/clock_skew.txt``). ``make signoff`` stops at the first failing step, so the steps after it (IR share,
cells by class and the equivalence of both layout netlists with the RTL) were run next on the same build with
``make check-ir-share cell-classes equiv-layout-engine equiv-layout-top THREADS=8``, and all passed. The miss
stands in ``signoff/pending``. A CI dry run (``.ci/run`` on a clean clone of ``0a8e4d3``) passed 31 of 31
steps in 28 min 23 s, beside the release build.

Before and after
----------------

Release 1.0 figures are those of its release build of ``3c36d46`` (``runs/release.rst``).

==========================================  ======================  ======================
Figure                                      Release 1.0             Release 1.1
==========================================  ======================  ======================
Engine, synthesized cells                   27,108                  19,229
Engine, placed cells                        30,176                  21,019
Top, synthesized cells                      18,563                  18,561
Top, placed cells                           28,250                  28,870
Design, synthesized (4 engines and top)     126,995                 95,477
Design, placed                              148,954                 112,946
Engine cell area (um2)                      258,508                 211,605
Top cell area (um2)                         334,486                 347,560
Engine outline (um)                         703.34 x 641.92         703.34 x 541.28
Engine utilization, routed                  58.9%                   57.2%
Die (um)                                    3,074.18 x 1,923.04     3,074.18 x 1,923.04
Inner channels, south and north (um)        178.02, 178.02          219.94, 236.74
Power, engine and top (mW)                  36.9, 288.3             31.8, 274.5
Engine setup and hold slack (ns)            +0.778, +0.056          +0.706, +0.056
Top setup and hold slack (ns)               +0.750, +0.091          +0.330, +0.086
Flat setup and hold slack (ns)              +0.749, +0.097          +0.328, +0.086
Static IR drop, engine and top              0.029%, 0.080%          0.028%, 0.106%
Clock spread, flat (ps)                     261                     305 (over 300)
==========================================  ======================  ======================

================  ======================  ======================  ======================  ======================
Unit              1.0 cells               1.0 a copy              1.1 cells               1.1 a copy
================  ======================  ======================  ======================  ======================
Lag products      6,578                   73.1                    3,138                   34.9
Accumulators      16,934                  94.1                    12,594                  70.0
Word selection    3,151                   105.0                   2,324                   77.5
Row selection     401                     200.5                   390                     195.0
Dump sequencing   150                     75.0                    126                     63.0
Delay lines       225                     18.8                    447                     37.2
Clock gates       30                      1.0                     60                      1.0
Input and control 195                     195.0                   150                     150.0
================  ======================  ======================  ======================  ======================

==================  ======================  ======================
Class, design       Release 1.0             Release 1.1
==================  ======================  ======================
Functional logic    107,219                 74,163
Flops               19,226                  19,226
Clock gates         120                     240
Clock tree          1,702                   2,794
Port buffers        606                     598
Repair              19,647                  15,426
Hold cells          370                     444
Antenna diodes      64                      55
Placed              148,954                 112,946
==================  ======================  ======================

The engine units of 1.0 come from its count by unit (27,664 cells), the 1.1 units from the synthesized
netlist itself (``runs/engine_units.txt``). The classes are those of ``runs/cell_classes.txt``.

Cause and fix
-------------

The accumulator is now one 14-bit sum of the cleared base and the gated addend, for which synthesis builds a
fast carry into the upper bits (70.0 cells against 94.1, target 65). The lag product carries each term as its
offset, with the offset bits decoded once per tap (34.9 cells against 73.1, target 45). The row word has a
clock of its own gated by the take (77.5 cells a row against 105). The engine is synthesized with its modules
kept apart, which gave 19,229 cells against 21,049 built flat. The specification's Engine by unit section
gives the forms that were tried for the accumulator and their figures.

The shorter engine moved the engine row's edges under the top's met5 mesh, where the grid lacked vias at the
engine's supply pin ends. The floorplan now sets the engine row at the nearest height, within 12 um of
midway, at which the mesh clears every pin and halo end by 4.5 um (8.4 um south of midway).

The first build of the recovered design read the clock spread at 316 ps in the skew check against 218 ps in
the flow's own extraction. The flow had taken the platform's per-square via resistance, a few milliohms a
cut; with the kit's resistance per cut (9.3 ohms a contact) the flow reads 276 ps and sign-off 305 ps. The
top's setup slack fell from +0.640 to +0.330 ns with the more exact extraction, and the leaf balancing's third
pass left its window of 220 ps unmet. No further change was tried in this release.

The top's repair cells, split by the nets they serve (``make repair-split``, ``runs/repair_split.txt`` against
``runs/repair_split_before.txt``), are 8,266 after and 8,343 before. The cause of the largest classes is the
place stage's timing-driven repair pass, and no floorplan or placement change gave a clean routed top with
fewer of them (``runs/repair_split.rst``).

Release bars
------------

On the same build each level was run with the release bars, in a folder of its own::

    signoff run signoff/corr_engine.toml --release -j 8 --out build/release/corr_engine
    signoff run signoff/abingdon_corr.toml --release -j 8 --out build/release/abingdon_corr

Both gave ``SIGNOFF PASS`` (29 and 31 checks; ``runs/release_1.1_corr_engine.txt`` and
``runs/release_1.1_abingdon_corr.txt``). By each level's own bench the mutants check caught 96.7% and 85% of
the engine's mutants and 93.3% and 100% of the top's, with coverage of 100% / 100% (engine) and 99.4% / 99.0%
(top). The record check found every figure within its bar of ``runs/signoff.csv``.

Unchecked: the DRC deck did not check metal density, as its note in the excerpts says.
