Abingdon-CORR releases
======================

Release 1.4
-----------

Release 1.4 cuts the correlator's power with nothing changed at the ports. Release 1.4 is commit
``5442472``. One ``make signoff`` run of that commit on a clean clone with an empty build folder gave
``SIGNOFF PASS`` at both levels with both power goals met, passed every project check, the clock skew check
among them, with nothing left in ``signoff/pending``, and the release bars then passed at both levels
(``runs/release_1.4.rst``). ``runs/power_1.4.rst`` records each step's figures.

What changed
~~~~~~~~~~~~

* Release 1.3's count of zero-filled slots is folded into ``rtl/readout_sequencer.sv``, with the locked
  testbench and model (commit ``0193b0e``). The ECO's configuration, patches, make targets and CI steps
  retired, the three counter faults became patches of the RTL in the top's configuration, and the folded RTL
  is kept in ``tests/cases/release_1.3`` as the reference of the unit proofs.
* Each SRAM port's clock passes a clock gate in the bank wrapper, open at every edge at which the port latches
  csb low, at the edge after each port-0 write and in reset, with an assertion on each of the 16 gates. The
  gates are fixed beside the clock pins in the layout.
* The top's holding groups take clock gates in place of their hold multiplexers: each readout FIFO word, the
  FIFO's new write registers (a write-data bit now drives four registers, each of them 16 words), the
  configuration, schedule, header, trailer and sequencer registers, the BIST address and result, and in the
  bank units and the collection each group by its own load. The IxQ holding registers and the read capture
  flops stay on the free clock. The layout copies each gate whose registers spread, one copy a cluster, and
  each gate or copy drives a clock buffer at the centre of its cluster (``892313b``).
* Each engine accumulator's upper nine bits take a clock gate opened by a carry or borrow out of bit 4, a
  restart or reset; a word's gate opens at 9.19% of the workload's edges. The engine's outline grew to
  703.34 x 560.32 um at 58% utilization, and the top's west strip to 100 um (die 3,104.08 x 1,923.04 um,
  5.969 mm2).
* The leaf balancing of the top's clock reaches gated registers through their gates, keeps each delay cell
  in its leaf's region and judges a leaf that also drives cells of the tree over every sink below it. A last
  round delays on its own each cluster behind a gate that stays early, by a weaker buffer in place of the
  gate's buffer and, for the five clusters more than 270 ps ahead of the latest sink, a delay cell between
  gate and buffer (``5442472``, ``runs/clock_gate_clusters_1.4.rst``).
* The units that take a gate are proved equal at their ports to release 1.3 from reset (``make prove-units``),
  and the bank unit, on an open prover, for each of the eight banks (``make prove-bank-unit``).

Gates added: 180 on the engine's accumulators (240 clock gates in the engine with the 60 row gates), and at
the top 135 synthesized gates (16 of them the bank port gates) with 256 copies made by the layout and 375
buffers behind them.

Figures
~~~~~~~

From ``make signoff`` of ``5442472`` on a clean clone, against release 1.3's signed-off figures, with the
build of ``892313b`` beside them.

================================  ==================  ==================  ==============================
Figure                            Release 1.3         ``892313b``         Release 1.4 (``5442472``)
================================  ==================  ==================  ==============================
Engine power                      32.47 mW            26.38 mW            26.38 mW
Top power                         270.64 mW           199.87 mW           199.86 mW
Engine setup / hold               +1.042 / +0.050 ns  +1.014 / +0.057 ns  +1.014 / +0.057 ns
Top setup / hold                  +0.815 / +0.101 ns  +1.335 / +0.064 ns  +1.335 / +0.070 ns
Clock spread at ss                268.7 ps            310.4 ps (missed)   269.9 ps (limit 300)
Clock spread at ff                123.6 ps            137.8 ps            134.3 ps
Placed cells, design              112,160             112,913             112,918
================================  ==================  ==================  ==============================

By class, from the power table (``make power-engine power-top``: the workload run on the routed netlists and
the router's per-instance power), release 1.3's engine and the folded top of ``0193b0e`` against release
1.4 (``runs/power_1.3_corr_engine.txt``, ``runs/power_1.4_folded_abingdon_corr.txt``,
``runs/power_1.4_corr_engine.txt``, ``runs/power_1.4_abingdon_corr.txt``):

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

What each step gained, by sign-off's power check: the accumulator gates took the engine from 32.47 to
26.38 mW (6.09 mW, 24.36 mW over four engines); the top went from 271.75 mW (the folded RTL with release
1.3's engines) to 204.46 mW (``b479cae``, with the new engines), so the bank port and register gates gained
42.9 mW, in which the banks' Liberty power fell from 44.33 to 15.52 mW and the top's flops from 28.38 to
15.16 mW; the gate buffers and the new leaf balancing then gave 199.87 mW (``892313b``), and the last
balancing round, which brought the clock spread from 310.4 to 269.9 ps, 199.86 mW.

The release bars (``signoff run --release``) passed at both levels on that build (``runs/release_1.4.rst``).
Open items are listed in the README.

Release 1.3
-----------

Release 1.3 adds to the trailer, in bits 6:1, the number of zero-filled slots of the frame (the specification's
Readout and the interface specification's Frame format), made as a functional ECO on release 1.2's routed
top. Bit 0 keeps its meaning, bits 28:7 stay 0 and nothing else in any frame changes; release 1.2 sends 0 in
bits 28:1. The engine, the ports of both levels, the dump schedule, both latencies and release 1.2's RTL,
testbench, model, constraints and layout scripts are unchanged; the change is held in ``eco/`` as patches and
the ECO stage. Release 1.3 is commit ``9601d5a``. One ``make signoff`` run of that commit on
2026-12-24 rebuilt the engine, release 1.2's top and the ECO'd top with an empty build folder, gave ``SIGNOFF
PASS`` for all three configurations and passed every project check, with nothing left in ``signoff/pending``;
the release bars then passed on the engine and on the ECO's configuration (``runs/release_1.3.rst``).

What changed
~~~~~~~~~~~~

* The readout sequencer counts the frame's zero-filled slots (``zero_count_q``, cleared at the frame's start,
  stepped at each slot taken with zero fill) and loads the count with the last slot's own zero fill into
  ``trailer_count_q``, which the trailer word carries in bits 6:1 (``eco/readout_sequencer.patch``). The count
  runs from 0 to 8 x LAGS + 1 (25 at 3 lags).
* The testbench and model check every trailer word for word, with exact counts in the runs that force zero
  fill, and a new run, ``zero_fill``, gives two frames with every slot zero-filled
  (``eco/abingdon_corr_tb_model.patch``, committed before the RTL patch).
* The ECO on release 1.2's routed top adds 12 scan flops, 81 gates and one buffer, removes the 7 cells of the
  old cone of bits 6:1 and moves no cell; the new registers hang on six leaves of the existing clock tree and
  lengthen chain 27 to 1,642 flops (``runs/eco_1.3.rst``).
* The ECO'd top has its own sign-off configuration, ``signoff/abingdon_corr_eco.toml``, with a frozen table
  from release 1.2's routed top, goals for the cells moved, removed and added, and three faults of the
  counter; and its own hand-off views (``make eco``, integration notes).

Targets and results
~~~~~~~~~~~~~~~~~~~

================================  ================================  ==========================================
Target                            Required                          Measured
================================  ================================  ==========================================
ECO cells                         none moved; removed only the      0 moved, 7 removed, 94 added against at
                                  changed cone; added at most       most 186 (sign-off's frozen table and the
                                  twice the ECO's own estimate      ECO's goals)
ECO function                      equal to the patched RTL          proved (``make equiv-eco``); patched bench
                                                                    passes all eight runs; three counter
                                                                    faults each fail it (sign-off ``faults``)
Clock at ss_100C_1v60             10 ns, setup and hold met         engine +1.042 / +0.050 ns, top +0.815 /
                                                                    +0.101 ns (sign-off)
Flat timing, both levels          met in every mode                 setup +0.815 ns, hold +0.065 ns
Clock spread, both levels         within 300 ps at ss               268.7 ps at ss, 123.6 ps at ff
Clock-pin slew                    at most 150 ps at tt              108.8 ps (sign-off)
Scan                              at most 2,000 flops a chain       28 chains, longest 1,642; all 19,238
                                                                    flops shifted
Static IR drop                    1.5% a level                      engine 0.030%, top 0.073%
Power                             reported                          engine 32.5 mW, top 270.6 mW
Design, placed                    at most 123,200 cells             112,160 (cell classes check)
Coverage and mutants              90% lines and branches; 85% and   top 99.4% / 99.0%, mutants 93.3% and 100%;
                                  70% of mutants                    engine 100% / 100%, mutants 96.7% and 85%
                                                                    (each level's own bench, release bars)
================================  ================================  ==========================================

The rest of the targets of releases 1.0 to 1.2 hold as their tables give them, from the same run (latencies,
BIST on the routed netlists, read capture, die and routing layers, the engine's size goal and the proof of the
engine RTL against release 1.0 in CI).

What stays open
~~~~~~~~~~~~~~~

* the items of release 1.2 that are not closed;
* the ECO's damaged-netlist check ends undecided and passes on the checker naming the damaged gate, and the
  ECO's cut points are proved only where the two nets read at most 20 sources (README, Open).

Release 1.2
-----------

Release 1.2 gives the top a designed clock trunk, keeps every SRAM read-data net free of repair cells and puts
the engine's layout and abstract inside its outline. The RTL, the ports of both levels, the dump schedule and
both latencies are those of release 1.1. Release 1.2 is commit ``8ec3736``. One ``make signoff`` run of that
commit on 2026-12-24 rebuilt both levels with an empty build folder, gave ``SIGNOFF PASS`` at both levels and
passed every project check, with nothing left in ``signoff/pending`` (``runs/release_1.2.rst``).

What changed
~~~~~~~~~~~~

* The top's upper clock tree is a trunk placed by script: a root beside the ``clk`` pin, the west strip in four
  parts on branches of their own, an engine trunk with a buffer beside each engine's clock pin, and a trunk
  along each inner channel with a tap over every engine column and a riser to a tap in the die-edge strip
  beyond each bank (specification, Clocking). The tree builder builds only the leaves below it. Every group is
  brought to the latest by delay chains in the channels, at the clock tree stage and again on the extracted
  wires.
* The routed wires are extracted in the ECO and finish stages as sign-off extracts them, so the flow's clock
  spread equals the skew check's (``tools/README.rst`` gives the reason).
* Every ``dout0`` and ``dout1`` capture flop is fixed beside its pin before global placement, and the 512
  read-data nets are kept from repair in every stage. The floorplan check allows only the macro pin and its
  capture flop on each of these nets and reports a diode there as a finding of its own.
* The engine's core keeps one site from its outline at west and east and one row at south and north, so the
  outline is 703.34 x 546.72 um round a 702.42 x 541.28 um core. The engine row stands at y = 699.82 um, and
  the Power table gives the met5 mesh's offset (27.6 um) and clearance (4.5 um).
* The engine's tree is held to 60 ps of skew, and the engine abstract gives every input pin a gate area for
  all layers.
* ``make signoff`` runs every step after a failure and ends with the list of failed steps.

Targets and results
~~~~~~~~~~~~~~~~~~~

================================  ================================  ==========================================
Target                            Required                          Measured
================================  ================================  ==========================================
Clock spread, both levels         within 300 ps at ss               268.7 ps at ss (305 in release 1.1),
                                                                    123.6 ps at ff (clock skew record)
Flow's own spread                 within the 220 ps window of the   268.7 ps (missed; ``runs/clock_tree_1.2.rst``)
                                  leaf balancing
Insertion delay, latest sink      recorded                          4.742 ns at ss, 1.769 ns at ff (4.876 and
                                                                    1.856 in release 1.1)
Read capture                      no cell between a ``dout`` pin    0 cells on the 512 read-data nets (92 on 78
                                  and its capture flop              in release 1.1); floorplan check
Engine outline                    nothing of the layout or          0 of 285 abstract shapes and 0 GDS layers
                                  abstract beyond it                beyond 703.34 x 546.72 um (views read-back)
Clock at ss_100C_1v60             10 ns, setup and hold met         engine +1.042 / +0.050 ns, top +0.905 /
                                                                    +0.101 ns (sign-off)
Flat timing, both levels          met in every mode                 setup +0.946 ns, hold +0.065 ns
Engine utilization                58%                               58.2% of the core, routed
Static IR drop                    1.5% a level                      engine 0.030%, top 0.073%
Power                             reported                          engine 32.5 mW, top 270.6 mW
Design, placed                    at most 123,200 cells             112,073 (cell classes check)
Coverage and mutants              90% lines and branches; 85% and   top 99.4% / 99.0%, mutants 93.3%
                                  70% of mutants                    and 100%; engine 100% / 100%, mutants
                                                                    96.7% and 85% (each level's own bench)
================================  ================================  ==========================================

The rest of the targets of releases 1.0 and 1.1 hold as their tables give them, from the same checks of this
run (latencies, scan shift, BIST on the routed netlists, die and routing layers, the engine's size goal and the
proof of the engine RTL against release 1.0 in CI).

What stays open
~~~~~~~~~~~~~~~

* the flow's leaf balancing leaves 268.7 ps against its window of 220 ps, although the skew check passes at
  the same figure (``runs/clock_tree_1.2.rst``);
* the accumulator is 70.0 cells against the target of 65; the forms tried are in the specification's Engine
  by unit;
* the top's repair cells (8,149) are not reduced; their cause is the place stage's timing-driven repair pass
  (``runs/repair_split.rst``);
* each lag costs about 6,300 synthesized cells an engine, so the design is 1.8 to 2.0 times the requirements'
  estimate at every lag count from 3 to 7 (the specification's Size by LAGS);
* the items of release 1.0 that are not closed: the SRAM's typical-only timing view, scan in shift only, and
  the two survivors of the mutants check that the equivalence checker proves equal to the design.

Release 1.1
-----------

Release 1.1 recovers the engine's area at ``LAGS`` 3 with nothing changed at the ports of either level: the
same dump schedule, dump-to-write latency (4 edges), forwarding latency (3), flops at the engine's ports and
scan chains. The hand-off views are those of release 1.0, rebuilt, and the engine's abstract is 100.64 um
shorter. Release 1.1 is commit ``0a8e4d3``, tagged ``v1.1``. One ``make signoff`` run of that commit on
2026-12-23 rebuilt both levels with an empty build folder and gave ``SIGNOFF PASS`` at both levels
(``runs/release_1.1.rst``). The commits after it add the top's repair split script and its target, the open
clock spread row of ``signoff/pending``, the records of that run and documents, and change nothing that the
layout or sign-off reads besides the pending row.

What changed
~~~~~~~~~~~~

* The accumulator is one sum of the cleared base and the gated addend (70.0 cells a copy, was 94.1).
* The lag product carries each term as its offset, and each delay line decodes the offset bits of its taps
  once (34.9 cells a copy, was 73.1).
* The row word loads on a clock of its own, gated by the take (77.5 cells a row, was 105).
* The engine is synthesized with its modules kept apart (19,229 cells, was 27,108).
* The engine outline is 703.34 x 541.28 um (was 641.92 um tall). The engine row stands 8.4 um south of
  midway so that the top's met5 mesh clears every macro pin and halo end, and the inner channels are 219.94
  and 236.74 um. The die is unchanged.
* Extraction in the flow takes the kit's via resistance per cut.
* The engine RTL is proved equal to that of release 1.0 from any power-up (``make prove-engine-release``,
  in CI), and two changed copies are proved different.

Targets and results
~~~~~~~~~~~~~~~~~~~

================================  ================================  ==========================================
Target                            Required                          Measured
================================  ================================  ==========================================
Accumulator                       at most 65 cells, at 10 ns with   70.0 cells a copy, estimated slack +0.024
                                  non-negative estimated slack      ns (missed; Engine by unit)
Lag product                       at most 45 cells                  34.9 cells a copy
Engine, synthesized               at most 20,000 cells              19,229 (sign-off goal)
Design, placed                    at most 123,200 cells             112,946 (cell classes check)
Equivalence with release 1.0      proved, and a changed copy fails  equivalent from any power-up; both
                                                                    changed copies not equivalent
Clock at ss_100C_1v60             10 ns, setup and hold met         engine +0.706 / +0.056 ns, top +0.330 /
                                                                    +0.086 ns (sign-off)
Flat timing, both levels          met in every mode                 setup +0.328 ns, hold +0.086 ns
Clock spread, both levels         within 300 ps at ss               305 ps (missed; clock skew record)
Engine utilization                58%                               57.2% of the core, routed
Static IR drop                    1.5% a level                      engine 0.028%, top 0.106%
Power                             reported                          engine 31.8 mW, top 274.5 mW
Coverage and mutants              90% lines and branches; 85% and   top 99.4% / 99.0%, mutants 93.3%
                                  70% of mutants                    and 100%; engine 100% / 100%, mutants
                                                                    96.7% and 85% (each level's own bench)
================================  ================================  ==========================================

The rest of release 1.0's targets hold as its table gives them, from the same checks of this run (latencies,
scan shift, BIST on the routed netlists, die and routing layers).

Release bars
~~~~~~~~~~~~

``signoff run signoff/<level>.toml --release`` on the release build gave ``SIGNOFF PASS`` at both levels
(``corr_engine``: 29 checks passed, ``abingdon_corr``: 31, the lock, the record of figures and the goals
included; ``runs/release_1.1_corr_engine.txt`` and ``runs/release_1.1_abingdon_corr.txt``). The top's two
survivors by its own bench are mutant 13 (header bit 18, proved equivalent) and mutant 8 (the BIST clear
constant, which the BIST fault bench caught in the sign-off run of the same build). The engine's survivor is mutant 28 (the row
clock enable stuck at 1, proved equivalent), and its three control mutants that the own bench misses show
only in the first dump after a reset, where the engine's extra bench catches them (``runs/mutants.rst``). The
row ``clock_skew`` of ``signoff/pending`` has a key of the project's own and is not a sign-off check, so
the release bars do not see it.

What stays open
~~~~~~~~~~~~~~~

* the clock reaches the top's flops, the bank clock pins and the engines' flops over 305 ps at ss, against
  300 ps (``signoff/pending``);
* the accumulator is 70.0 cells against the target of 65; the forms tried are in the specification's Engine
  by unit;
* the top's repair cells (8,266) are not reduced; their cause is the place stage's timing-driven repair pass,
  and no floorplan or placement change tried gave a clean routed top with fewer (``runs/repair_split.rst``);
* 67 of the 512 read-data nets of release 1.0 carried a repair buffer between the SRAM pin and its capture
  flop, which the specification does not allow and sign-off does not check (``runs/repair_split.rst``);
* each lag costs about 6,300 synthesized cells an engine, so the design is 1.8 to 2.0 times the requirements'
  estimate at every lag count from 3 to 7 (the specification's Size by LAGS);
* the items of release 1.0 below that are not closed here: the SRAM's typical-only timing view, scan in
  shift only, mutant 13 counted by the mutants check though proved equivalent, and the engine's abstract 0.24
  um beyond its outline at the north and south edges.


Release 1.0
-----------

Release 1.0 is the hand-off of Abingdon-CORR to chip integration: the top level ``abingdon_corr`` with four
placed copies of the hardened engine ``corr_engine`` and eight SRAM banks, signed off at both levels. Release
1.0 is commit ``3c36d46``, tagged ``v1.0``. One ``make signoff`` run of that commit on 2026-12-23 rebuilt both
levels with an empty build folder, gave ``SIGNOFF PASS`` at both levels and passed every check of the
project's own. The commits after it add only the records of that run and documents, these notes among them,
and change nothing that the build reads.

Contents
~~~~~~~~

``make views`` (which ``make signoff`` runs) writes the hand-off views of each level into
``build/<level>/views``. The integration notes describe each view, the engine's abstract and budgets, the
clock, supplies, scan chains and BIST.

===================================  ====================================================================
Item                                 Where
===================================  ====================================================================
Top GDS with the engines and banks   ``build/abingdon_corr/views/abingdon_corr.gds``
Abstracts                            ``build/<level>/views/<level>.lef``
Timing views                         ``build/<level>/views/<level>_<corner>.lib`` at ss_100C_1v60,
                                     tt_025C_1v80 and ff_n40C_1v95
Netlists and parasitics              ``build/<level>/views/<level>.v``, ``<level>_<slow|typical|fast>.spef``
Constraints of each mode             ``build/<level>/views/<level>_<mode>.sdc``
Scan chain order                     ``build/<level>/scan_chains.tsv``
Engine abstract and budgets          integration notes, Engine abstract
Receiver-to-port map                 ``doc/receiver_map.rst``
Chain and BIST note                  integration notes, Scan and BIST
Interface                            ``doc/interface.rst``
===================================  ====================================================================

Targets and results
~~~~~~~~~~~~~~~~~~~

The figures come from the ``make signoff`` run named above, recorded in ``runs/signoff.csv`` and the other
records in ``runs/``. Figures through the SRAMs rest on the macro's typical-only timing view and are
estimates.

=====================================  ======================================  =====================================
Target                                 Required                                Measured
=====================================  ======================================  =====================================
Clock at ss_100C_1v60                  10 ns, setup and hold met               engine +0.778 / +0.056 ns, top +0.750
                                                                               / +0.091 ns (sign-off, worst of all
                                                                               modes and corners)
Flat timing, both levels               met in every mode, slow and fast        setup +0.749 ns, hold +0.097 ns;
                                                                               functional boundary paths +5.978
                                                                               / +0.252 ns into, +6.528 / +0.304
                                                                               ns out of the engines (flat timing
                                                                               record)
Lag products a cycle                   120 x lags, no stall                    360 at 3 lags, 120 a lag (workload
                                                                               run)
Lags                                   3 to 7                                  3 (first synthesis record)
Forward latency                        constant, at most 3 cycles              3 cycles for every word (latency
                                                                               check)
Dump to SRAM write                     fixed, at most 5 cycles                 4 edges for every word (latency
                                                                               check)
Die                                    about 1.6:1, under 7 mm2; goals of      3,074.18 x 1,923.04 um, 1.60:1,
                                       455,000 um2 (engine) and 6,990,000      5.91 mm2; engine 451,488 um2, top
                                       um2 (top)                               5,911,770 um2 (sign-off goals)
Engine utilization                     58%                                     58.9% of the core in cells and
                                                                               taps on the routed engine (sign-off
                                                                               and floorplan check)
Channels between engines               at most 50 um                           40.02 um
Routing layers                         engine met1-met4, top met1-met5         as required (sign-off routing)
Static IR drop                         1.5% a level, 3% in all                 engine 0.029%, top 0.080%
Scan                                   every flop on a chain, chains inside    28 chains, longest 1,632 flops, all
                                       the engines, at most 2,000 flops        19,226 flops shifted (scan shift
                                                                               check)
BIST                                   march on both ports of all 8 banks,     all 8 pass, and each bank is
                                       pass and done per bank                  reported failed alone, on the RTL
                                                                               and on the routed netlists (BIST
                                                                               netlist record); done at X + 10,304
                                                                               edges
Clock spread, both levels              within 300 ps at ss                     261 ps (clock skew record)
Size                                   about 112,000 cells as placed           148,954 placed (4 x 30,176 +
                                                                               28,250), 33% over; 126,995
                                                                               synthesized, 13% over (cell classes
                                                                               record)
Coverage and mutants                   90% lines and branches; 85% and 70%     top 99.4% / 99.0%, mutants 90.0%
                                       of mutants                              and 100%; engine 100% / 100%,
                                                                               mutants 100% and 95% (by each
                                                                               level's own bench)
=====================================  ======================================  =====================================

BIST in simulation
~~~~~~~~~~~~~~~~~~

BIST passes on all eight banks in these runs:

* on the RTL, the testbench's ``bist`` run (two complete marches, both with ``bist_pass`` ff) and every
  run of the BIST fault bench on the banks that it leaves good, in sign-off's bench check;
* on the routed netlists, the fault bench with no fault and the testbench's ``bist`` run in ``make
  check-bist-netlist`` (``runs/bist_netlist.txt``, in the release build and in CI).

Each bank is reported failed, with ``bist_done`` high and its ``bist_pass`` bit low, in these runs:

* on the RTL, the fault bench's ``stuck1``, ``coupling`` and ``intermittent`` runs (bank 3) and
  its ``port0`` and ``port1`` runs with the masks a5 and 5a, which put every bank once among the faulty
  banks and once among the good ones for each port (sign-off's bench check, extra bench);
* on the routed netlists, one ``stuck0`` run for each bank alone and the same ``port0`` and ``port1`` runs, in
  ``make check-bist-netlist``.

Release bars
~~~~~~~~~~~~

``signoff run signoff/<level>.toml --release`` on the build of that run gave ``SIGNOFF PASS`` at both levels
(``corr_engine``: 29 checks passed, ``abingdon_corr``: 31, the lock, the record of figures and the die area
goals included). At a release the mutants check counts each level's own bench alone, which gives 90.0% of the
top's mutants and 100% of its control mutants, and 100% and 95% for the engine. The record of that run is
``runs/release.rst``. The DRC deck did not check metal density, as its note in the excerpts says.

Rebuilding
~~~~~~~~~~

From a clean checkout of the tag, or of a later commit that changes only records and documents, with
``$PDK_ROOT`` holding sky130A and the tools of ``tools/README.rst`` installed, and ``build`` empty or a link to
an empty folder::

    make signoff THREADS=8 SIGNOFF_ARGS="-j 8"

rebuilds both levels from the RTL to GDS and views and runs the sign-off and the project's own checks. The
layout repeats exactly at a fixed thread count. The release was built with ``THREADS=8``; another count gives
a different layout, which has not been signed off. ``make ci`` is the shorter test that runs on every change.

Open items
~~~~~~~~~~

Each item below is also in the README. None of them is a sign-off miss, and ``signoff/pending`` is empty.

* the design is 33% above the requirements' estimate of about 112,000 cells as placed (148,954) and 13% above
  it as synthesized, even at the smallest accepted lag count (3), because the engine's accumulators and lag
  products came out larger than the plan's estimate (the specification's Size section);
* the SRAM has only a typical timing view, so every figure through the banks is an estimate;
* scan is checked in shift only; no capture or ATPG run exists;
* one of the top's 30 drawn mutants survives the mutants check (header bit 18 inverted in its flop); the
  equivalence checker proves it equal to the design from one reset edge (``make prove-header18``,
  ``runs/mutants.rst``), but the mutants check still counts it;
* the engine's abstract and layout reach 0.24 um beyond its outline at the north and south edges (half a
  met1 rail), which a second placement must keep clear (integration notes, Engine abstract).
