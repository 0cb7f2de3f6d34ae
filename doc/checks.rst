Abingdon-CORR netlist checks
============================

Several properties of the gate-level design are not measured by the sign-off command: that every scan chain
shifts through its full length, that no control output is unknown after a reset, the two fixed latencies of
the specification (forward path and dump to write), and that the memory test passes and reports failed
banks on the routed netlists. Each is covered by a short simulation of
the top's netlist with four copies of the engine's netlist, the eight SRAM banks on the project's SRAM model
and the kit's cell models, read in place from the PDK with ``FUNCTIONAL`` defined. A Python script builds
the stimulus, runs the testbench in ``tests/``, reads the trace it writes and compares it with the
specification's figures.

Every script exits with 0 only when every comparison holds. A simulator that fails to start or exits
non-zero, a time-out (300 s by default), a trace that is missing, short or cannot be parsed, or a missing
chain file all end the script with a non-zero status. Each writes a small record to ``runs/`` with its
result, the date, the path and sha256 of every netlist it simulated, and its figures.

The whole sign-off
------------------

``make signoff`` rebuilds both levels as far as GDS and views, runs the sign-off command at each level and then
every project check on what they leave: view read-back, scan shift, four-state reset, latencies, BIST on the
netlists, flat timing, scan enable timing, clock skew, IR share, cells by class and the equivalence of both
layout netlists with the RTL. The steps are listed in ``SIGNOFF_STEPS``. Every step runs even when an earlier one fails, so that one
run shows every figure, and the run ends with ``make signoff failed:`` and the failed steps, or with ``make
signoff: every step passed``, and fails in the first case. ``runs/signoff_keep_going.txt`` shows it on a
built design with the IR share check spoiled (``IR_SHARE_SPOIL="--bad over"``): that step fails, the step
after it still runs, and the run fails with the one step in its list.

Running the checks
------------------

The scripts take the netlists as arguments, so that the same commands run on the synthesized, placed and
routed netlists. The simulator is the simulation command of the make include in ``tools/`` (``SIM_CMD``),
to which the script appends the testbench's module name, the source files and the plusargs.

=========================  ===============================================================================
Option                     Meaning
=========================  ===============================================================================
``--top-netlist``          netlist of ``abingdon_corr`` (the engines and macros as instances)
``--engine-netlist``       netlist of ``corr_engine``, used for all four engines
``--top-chains``,          chain files of the two levels (``chain``, ``position``, ``flop``), which the
``--engine-chains``        layout writes when it stitches the chains; scan shift only
``--simulator``            simulator command, ``$SIM_CMD`` if not given
``--unit-delay``           delay of the cell models' flops, empty by default (zero delay)
``--source``               a DEF that the netlists were written from, recorded with its sha256
``--record``               record file, ``runs/NAME.txt`` by default and ``runs/NAME_bad.txt`` with ``--bad``
``--bad``                  the same run on a scratch copy with one fault, which the check must report
``--build``                work folder, ``build/checks`` by default
=========================  ===============================================================================

The layout stages save a database and a DEF but no Verilog. ``scripts/def_netlist.tcl`` writes the netlist
of a placed or routed level from its DEF with OpenROAD's ``read_def`` and ``write_verilog``. It reads the
DEF from ``DEF``, writes to ``NETLIST`` and takes the macros' LEF files from ``MACRO_LEFS`` (the bank's LEF
and the engine's abstract, for the top), and runs in the router::

    DEF=build/corr_engine/place.def NETLIST=build/checks/corr_engine_place.v $(PNR) scripts/def_netlist.tcl
    DEF=build/abingdon_corr/place.def NETLIST=build/checks/abingdon_corr_place.v \
      MACRO_LEFS="build/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef build/corr_engine/views/corr_engine.lef" \
      $(PNR) scripts/def_netlist.tcl

Once the levels carry a clock tree, buffers on the clock can race the data in a zero-delay simulation, so
routed netlists are run with ``--unit-delay '#1'``, which delays only the flops and latches of the kit's
models.

Scan shift
----------

``scripts/scan_shift.py`` and ``tests/scan_shift_tb.sv`` check the 28 chains of the placed or routed design
at the ``shift`` period of 40 ns, with ``scan_en`` high throughout and the functional inputs held.

Before the simulation the script holds the chain files to the netlists and to the specification's limits:
exactly chains 0 to 5 in the engine and 24 to 27 in the top (28 in all), no chain over 2,000 flops, no flop
of either netlist without scan, and every scan flop on exactly one chain. Engine chain c of ``u_engine``\ k
is top chain 6k + c.

Every chain is then shifted with its own pattern of the longest chain's length plus 64 bits: a walking one
at the chain's own position among 32 bits, sixteen ``0110`` words, and a 16-bit LFSR sequence seeded by
the chain number. The simulation runs for the pattern and the longest chain again. A chain passes when its
``scan_out`` shows the whole pattern, bit for bit and with no unknown, delayed by exactly the number of flops
that its chain file lists, and at no other delay. The record gives every chain's listed length, the delays
at which its pattern was found and the bits that differ.

``--bad`` connects the scan input of the middle flop of engine chain 2 to the flop two positions before it
in a scratch copy of the engine netlist. The check then fails on chains 2, 8, 14 and 20, each shifting
with a delay one less than its listed length ("530 flops in the chain file, shifts with a delay of 529" on
the first placement at 3 lags).

The shift does not test the capture cycle (``scan_en`` low for one edge) or any ATPG pattern, and it runs
without timing.

Four-state reset check
----------------------

``scripts/xcheck.py`` and ``tests/xcheck_tb.sv`` start the top and its engines from the unknown state that
a four-state simulator gives every flop, latch and memory word at time 0. ``rst_n`` is low for the
specification's minimum of four edges and then stays high. Every other input is held throughout,
``rd_ready`` high so that a frame can leave and the rest (``scan_en`` among them) low. The default run of
3,200 edges reaches the end of the first frame at the default integration length.

From the state after the last edge that samples ``rst_n`` low (edge T = -3) to the end of the run, every
control output must be 0 or 1 at every edge:

================================  ===================================================================
Outputs                           Data that must be known while the output is high
================================  ===================================================================
``fwd_valid``                     ``fwd_flag``, ``fwd_data``
``rd_valid``                      ``rd_data``
``rd_last``, ``bist_done``,
``bist_pass[7:0]``
``dump_a_valid`` of each engine   ``dump_a_data`` of that engine
``dump_b_valid`` of each engine   ``dump_b_data`` of that engine
================================  ===================================================================

The engines' outputs are probed at the engine instances' pins. Data outputs may be unknown while their valid
is low. Some control output must be unknown after the first edge, as it is in a four-state simulation, or
the check fails, because a two-state simulator would pass any design. The record gives, for every control
output, the first edge from which it stays known, the number of edges at which it was unknown and the
number at which it was high, so that a valid that never rose is seen.

``--bad`` leaves the ``rst_n`` pin of ``u_engine0`` open in a scratch copy of the top netlist. Both dump
valids of engine 0 are then unknown at every edge after the reset ("unknown at 3197 of 3197 edges after the
reset"), and the check also reports the words of banks 0 and 1 that reach ``rd_data`` unknown (180 at 3
lags).

The readout sequencer's count of zero-filled slots and the trailer's copy of it
(``u_readout_sequencer.zero_count_q`` and ``trailer_count_q``) are traced as well, and must be known at every
edge from the last reset edge on. ``make check-x`` passes ``--require-registers``, so a top netlist that lacks
either register fails. ``make check-x-bad`` ties the D input of trailer count bit 0 to an unknown in a scratch
copy of the top netlist, and passes only if the check then fails with ``u_readout_sequencer.trailer_count_q``
unknown after the reset (record ``build/checks2/xcheck_bad.txt``). CI runs both.

The check covers one reset from the unknown state with no traffic. Resets in mid-traffic, from random start
states and during BIST are runs of the testbench.

Latencies
---------

``scripts/latency.py`` and ``tests/latency_tb.sv`` measure both latencies on the netlist at the ``func``
period. The script writes the stimulus, one line per edge, and the testbench drives it and records the top's
ports, the engines' pins and the port-0 pins of every bank macro by hierarchical name. Edges are numbered
as in the specification's Top-level timing reference, from the second of two resets.

The run has three parts:

#. after the first reset, 400 edges of mixed words (three quarters valid, a quarter of those packets, with
   random data), then eight empty words;
#. a second reset of four edges, with valid words offered at every edge of it;
#. after the second reset, 16 sample words of code 0 at chosen sample times, and configuration packets
   with a length above 4,096, which the decoder rejects, at random on other edges, up to the last write of
   dump period 1.

Forward path. Every word that the input stage accepts (valid at an edge that samples ``rst_n`` high) must
appear on ``fwd_valid``, ``fwd_flag`` and ``fwd_data`` after edge T + 2, and nothing else may appear there.
The script finds every delay from 1 to 8 cycles at which the whole forwarded stream equals the accepted
stream, and requires that 3 is the only one. It also finds each word's own delay, which is unique for every
word that differs from its neighbours. The words offered during the reset must not be forwarded.

Sample fan-out. The ``smp_valid`` pin of every engine must follow the accepted sample words at the same
single delay of 3, so that the engine's input register takes a word of sample time T at edge T + 3.

Dump to write. A sample word of code 0 (+1 + 1j on every receiver) that follows a reset, with no other
samples, adds 1 to every Re accumulator and 0 to every Im accumulator at the edge after the engine's input
register takes it. Every word of dump period 1 therefore counts the impulses whose sample times lie in its
window, from 32b + w to 255 + 32b + w for word w of bank b. Two impulses per bank, at sample times
255 + 32b + w1 and 256 + 32b + w2 with the even words w1 = 2(M div 6) and w2 = 2(M div 3) (30 and 60 at 3
lags, M being the words of a bank), lie just inside the end of one even word's window and just outside the
end of another's, so that a window that ends one edge early or late changes the value of a word.

For each bank the script reads the engine's ``d`` from its ``dump_start`` pin, the first M words of the
stream after ``d`` at the engine's pins and the first M writes of port 0 (``csb0`` and ``web0`` low,
latched at the next edge), and requires:

==============================================  =============================================================
Quantity                                        Required
==============================================  =============================================================
``d`` of dump period 1                          256 + 64k + 2 for engine k
word s at the engine pins                       after edge d + 3 + s (d + 35 + s for stream B)
write of word s                                 address s in half 0, ``wmask0`` all ones, ``din0`` the word
                                                sign-extended (the first dump period of an integration)
every word's value                              the number of impulses in its window (0 for Im words)
engine output register to write latch           2 edges, the same for every word
final sum to write latch                        4 edges for every word (the specification's limit is 5)
==============================================  =============================================================

The final sum is formed at the edge after the engine's input register takes the last sample of the window.
The script computes the final-sum latency in two ways and requires 4 from both: from the engine's output
register, adding the engine's row and output registers, and from the window end that the impulse values
confirm, adding the three edges of the fan-out and the one of the accumulation. The edges inside the engine
between its input register and its output pins are not probed.

``--bad`` puts a register in front of ``csb0``, ``web0``, ``wmask0``, ``addr0`` and ``din0`` of bank 3 in a
scratch copy of the top netlist, as a write register in the die-edge strip would. The check then fails with
"bank 3: write latch [3] edges after the engine's output register, 2 expected" and a final-sum latency of 5.

The run covers the first dump period of the first integration, whose writes take the dump word alone. The
read half of the read-modify-write and the later dump periods are covered by the testbench, as are the Im
words, which are zero here.

Flat timing
-----------

The sign-off command times each level alone, and times the top with the engine as its timing view, so no
run of it follows a path through both levels' wires and trees. ``scripts/flat_timing.py`` times the two
levels flat: the top's netlist with its four engine instances linked to the engine's netlist, the top's
parasitics, and the engine's parasitics read once for each copy with ``read_spef -path u_engine``\ k. The
cells take the Liberty of the corner, and the SRAM its typical view, which the constraints derate by 10%
early and late. ``scripts/flat_timing.tcl`` is one session in the router, and the script runs six of them,
one for each mode and corner:

======  ===================================  ==========================
Corner  Cells                                Parasitics
======  ===================================  ==========================
slow    ``sky130_fd_sc_hd__ss_100C_1v60``    maximum RC of both levels
fast    ``sky130_fd_sc_hd__ff_n40C_1v95``    minimum RC of both levels
======  ===================================  ==========================

Each session reads the top's constraints of its mode (``func``, ``bist`` or ``shift``) with the clocks
propagated. The engines have no constraints of their own here. The top's ``scan_en`` reaches every engine's
``scan_en`` pin. In ``func`` and ``bist`` it is held low by case analysis, so the engines run in ``func``;
the session reads the constant at each of the four pins and the check requires 0. In ``shift`` it is free,
so that its paths to the scan enable pins of both levels are timed within the mode's WNS; the check requires
the four pins to be free and a setup and a hold path from ``scan_en`` to exist, and fails on such a path in
``func`` or ``bist``. The record gives the worst path from ``scan_en`` of each check in every session. The
mean clock arrival from which the port budgets count is taken over the registers of both levels.

``make check-flat-timing`` reads the netlists and parasitics that the sign-off runs leave under
``build/signoff``. Other inputs are given by make variables:

=========================================================  ===================================================
Variable                                                   Default
=========================================================  ===================================================
``FLAT_TOP_NETLIST``, ``FLAT_ENGINE_NETLIST``              ``build/signoff/LEVEL/layout/final.v``
``FLAT_TOP_SPEF_SLOW``, ``FLAT_ENGINE_SPEF_SLOW``          ``build/signoff/LEVEL/parasitics/ss_100C_1v60.spef``
``FLAT_TOP_SPEF_FAST``, ``FLAT_ENGINE_SPEF_FAST``          ``build/signoff/LEVEL/parasitics/ff_n40C_1v95.spef``
``FLAT_NOTE``                                              a line for the record, such as the source of an
                                                           estimated SPEF
=========================================================  ===================================================

The check fails on negative setup or hold slack in any mode at either corner, on a driver whose net has no
parasitics or only part of them, on an engine ``scan_en`` pin that does not hold the mode's value, on a
missing path from ``scan_en`` in ``shift`` or one found in another mode, when no
path crosses the engine boundary in either direction, and on a missing functional row (see below). Tie cells
and outputs that drive nothing have no wire and are counted apart. A session that fails, runs past its
time-out (30 minutes) or ends before its last figure fails the check.

The script writes ``runs/flat_timing.txt`` itself. It gives the setup and hold WNS, TNS and failing endpoints
of every mode and corner, the worst path into and out of the engines for setup and hold, the worst functional
boundary paths described below, and the path and sha256 of every input, relative to the repository root. The
paths themselves are in ``build/checks2/flat_timing/MODE_CORNER/`` (``setup_paths.rpt``, ``hold_paths.rpt``,
``boundary.rpt``, which holds the three worst boundary paths of each kind with the clock expanded, and
``functional.rpt``).

``make check-flat-timing-bad`` runs the check on a copy of the engine's parasitics in which every resistor
of the ``dump_a_data`` nets is 10,000 times the extracted one, and passes only if the check fails and both the
worst path and the worst functional path out of the engines have a negative setup slack in ``func`` at the
slow corner. On the routed levels, with the parasitics of their sign-off runs, the check then failed with a
setup WNS of -5.840 ns in ``func`` and ``bist`` at the slow corner, from
``u_engine2/u_selector_a.dump_data[0]`` to ``u_bank4.dump_word_q[0]``. The functional row of that path gave
9.001 ns to the wire across the damaged pin, where the undamaged run gives at most 5 ps.

Functional boundary paths
~~~~~~~~~~~~~~~~~~~~~~~~~

The worst boundary paths in ``func`` and ``bist`` are scan data paths, from ``scan_in`` to the scan data pin
(``SCD``) of an engine register, and they carry nothing while ``scan_en`` is held low. The engine's port
budgets of the specification must cover the functional paths, so the record also gives, under the label
``functional``, the worst path through the following engine pins for every mode, corner, check and direction:

=========  =======================================================  =========================================
Direction  Engine pins                                              Path
=========  =======================================================  =========================================
into       ``rst_n``, ``smp_valid``, ``smp_data``, ``dump_start``   top register to engine input register
out of     ``dump_a_valid``, ``dump_a_data``, ``dump_b_valid``,     engine output register to the register of
           ``dump_b_data``                                          the bank unit, or on to the bank
=========  =======================================================  =========================================

A path that ends on a scan data or scan enable pin (``SCD``, ``SCE``) is passed over, and ``scan_en`` is not
among the pins. The options ``--functional-inputs`` and ``--functional-outputs`` name other engine ports. In
``shift`` the same paths are timed at the 40 ns period, since the engine's shift budget covers every port.

Each row gives the slack, the startpoint, the endpoint and the engine pin, and it splits the path's delay, from
the clock pin of its launching register to its endpoint, at the engine boundary:

======================  ===============================================================================
Column                  Delay
======================  ===============================================================================
``outside_ns``          in the top, from the launching clock pin to the last cell before the engine pin
                        (into), or from the first cell after the engine pin to the endpoint (out of)
``boundary_wire_ns``    on the net that crosses the engine pin, from the last cell of one level to the
                        first cell of the other
``inside_ns``           in the engine, from the first cell after its pin to the endpoint (into), or from
                        the launching clock pin to the last cell before its pin (out of)
======================  ===============================================================================

The timer gives no arrival at a hierarchical pin, so the wire of the crossing net is given apart. It is short,
because the engine's port buffers and the top's cells that drive or take the pins lie beside them. The engine
pin is the engine's own net at the crossing. The delays come from the JSON report of the path
(``functional_DIRECTION_CHECK.json`` in the session's folder), whose four significant digits give them to
1 ps, and the report's slack must agree with that of the path found.

The rows are reported and not judged on their slack, which the WNS of each mode already covers. A missing row
fails the check. For every mode, corner, check and direction a functional path must be found, its report must
cross the engine boundary exactly once and in its own direction, and its engine pin must be known. With
``--modes func --functional-inputs scan_en`` the check failed at both corners with "functional setup path into
the engines: none found" and the same for hold, because ``scan_en`` is held constant in ``func`` and carries no
path.

The run of ``make check-flat-timing`` on the netlists and parasitics of the last sign-off gave these rows in
``func``, in ns. ``bist`` gave the same rows, and ``shift`` the same with 30 ns more setup slack.

======  =====  =========  ========  =======  ======  ======  =============================================
Corner  Check  Direction  Slack     Outside  Wire    Inside  Path
======  =====  =========  ========  =======  ======  ======  =============================================
slow    setup  into       5.978     2.117    0.001   0.873   ``g_fanout[0].u_sample_fanout`` to
                                                             ``u_engine0/smp_data_q[35]``
slow    setup  out of     6.528     0.969    0.005   1.492   ``u_engine3/u_selector_b`` to ``u_bank7``
slow    hold   into       0.967     0.604    0.001   0.476   ``g_fanout[2].u_sample_fanout`` to
                                                             ``u_engine2/smp_data_q[6]``
slow    hold   out of     0.976     0.000    0.000   0.933   ``u_engine2/u_selector_a`` to ``u_bank4``
fast    setup  into       8.497     0.693    0.000   0.294   ``g_fanout[0].u_sample_fanout`` to
                                                             ``u_engine0/smp_data_q[35]``
fast    setup  out of     8.651     0.295    0.000   0.487   ``u_engine0/u_selector_b`` to ``u_bank1``
fast    hold   into       0.252     0.219    0.000   0.148   ``g_fanout[2].u_sample_fanout`` to
                                                             ``u_engine2/smp_data_q[44]``
fast    hold   out of     0.304     0.000    0.001   0.331   ``u_engine2/u_selector_a`` to ``u_bank4``
======  =====  =========  ========  =======  ======  ======  =============================================

At the slow corner the top's part of the worst path into an engine is 2.1 ns against the input delay of
6.0 ns, and the engine's part 0.9 ns against its 3.7 ns. Out of the engines the parts are 1.5 ns in the engine
and 1.0 ns in the top. The budgets count from the mean clock arrival and these parts from the launching clock
pin, so the comparison leaves out the skew between the levels. In the worst hold path out of the engines the
engine's output buffer drives the bank unit's register directly, so the top's part is 0.

The flat run does not cover crosstalk (coupling capacitance counts to ground), the typical corner, or the
slew, capacitance and fanout limits, and it does not look for unconstrained endpoints, which the sign-off
command checks at each level. The functional rows give the worst path of each direction, not one for each
engine or port. The SRAM has a typical view only, so every figure of a path through a bank is an estimate.

Scan enable timing
------------------

``scan_en`` has 20 ns of the 40 ns ``shift`` period at both levels. ``scripts/scan_enable.py`` checks that
some sign-off mode of each level times it: at the slow corner, in one router session for each mode that the
level's sign-off configuration lists, it counts the scan enable pins (``SCE`` of every scan flop and clock
gate), and finds the worst setup and the worst hold path from the ``scan_en`` port to each of them. The
engine is read alone with its own constraints, and the top flat with four engine netlists and its own
constraints (as in Flat timing), so that the top's port reaches the enable pins of both levels. The check
fails unless, at each level, some mode times a setup and a hold path to every enable pin; it also fails on
negative slack in such a mode, on a mode that times only some pins, on pin counts that differ between modes,
and on a session that fails or ends before its last figure. ``runs/scan_enable.txt`` gives, for each level
and mode, the constant on the port, the pins, the pins timed, the worst slacks, the port's arrival (its input
delay from the mean clock arrival at the registers) and the longest delay from the port to an enable pin.

``make check-scan-enable`` reads the sign-off netlists and parasitics, as the flat checks do, and is a step of
``make signoff``. CI runs it on the flow's routed netlists and extraction (``make check-scan-enable-routed``).
``make check-scan-enable-bad`` holds ``scan_en`` high after the constraints of every mode and passes only if
the check fails at both levels with no mode timing ``scan_en``. ``make check-scan-enable-1.4`` runs the check
on the constraints of release 1.4 (commit ``5442472``), which held ``scan_en`` by case analysis in every
mode, and passes only if it fails in the same way (``runs/scan_enable_1.4.txt``).

The check counts timed paths and their slack; it does not judge the budget itself, which the sign-off
command's port limits hold in the SDC, and it does not time the fast corner, which the sign-off command and
flat timing do.

Clock skew and insertion
------------------------

The top's tree reaches each engine's ``clk`` pin earlier by the engine's insertion delay, so that top flops,
bank clock pins and engine flops agree within 300 ps at the slow corner. The sign-off command counts only the
top's own registers at the top, so ``scripts/clock_skew.tcl`` measures the agreement in the flat ``func``
session of each corner. It takes the arrival of the rising edge of ``clk`` at the clock pin of every
rising-edge flop of both levels and at ``clk0`` and ``clk1`` of every bank, midway between the early and the
late arrival with the constraints' derates, as the port budgets count it. Clock gates are no sinks, and the
flops behind them are.

``make check-clock-skew`` runs both sessions and writes ``runs/clock_skew.txt``. For each corner it gives the
number of sinks, the earliest, latest and mean arrival and the spread, with the earliest and latest pin, of
these groups:

=============  ==================================================================
Group          Sinks
=============  ==================================================================
top            rising-edge flops of the top
bank           ``clk0`` and ``clk1`` of the eight banks (16 pins)
engine         rising-edge flops of the four engines, and of each copy alone
all            the three groups together
=============  ==================================================================

The check fails when the spread of all sinks at the slow corner exceeds 300 ps. It also fails when a sink has
no arrival, when the bank pins are not 16, or when the engine copies do not have equal flop counts. The fast
corner is reported and not judged. ``make check-clock-skew-bad`` gives ``u_engine3`` a copy of the engine's
parasitics in which every resistor of its ``clk`` net is 2,000 times the extracted one. On the routed levels
its flops then arrived 1.81 ns later at the slow corner, the spread of all sinks was 1,984 ps, and the check
failed naming a register of ``u_engine3`` as the latest.

Clock paths by segment
----------------------

``make clock-paths`` explains the spread. ``scripts/clock_paths.tcl`` loads the flat design as flat timing
does, takes every sink's arrival as the skew check does, and traces the clock path of chosen sinks from the
sink back to the ``clk`` port, net by net and cell by cell, following the edge through every inverter. The
chosen sinks are the three latest and three earliest of all at the slow corner and the latest and earliest
of each group. ``scripts/clock_paths.py`` places every pin from the DEF of its level (a cell by its centre, a
bank pin by its shape in the LEF) and names its area from the macros' places: west or east strip, north or
south inner channel, gap between banks, die-edge strip, engine, or bank. Each step of the path, a cell's arc
or the wire that a cell drives, is then counted to one segment:

==========  ==============================================================================================
Segment     Steps
==========  ==============================================================================================
pin         the ``clk`` port and its wire to the root
trunk       ``clock_root``, the delay cells in front of a head (``clock_delay``\ N) and the heads' arcs
branch      the heads' output wires, and tree builder cells placed in an inner channel
strip       tree builder cells placed anywhere else: side strips, gaps between banks and die-edge strips
balance     the leaf delay cells of the eco stage (``clock_leaf_delay``\ N)
leaf        the last cell of the top before the sink, with its wire, which for an engine sink runs on to
            the engine's first cell
engine      the engine's own tree up to its row clock gate, or up to the flop where there is none
row         the row clock gate and the row's tree below it
==========  ==============================================================================================

The make variable ``CLOCK_PATHS`` lists the extractions, ``signoff flow`` by default. The first one runs its
slow session, chooses the sinks and then runs its fast session on them. Every later one runs both corners on
the same sinks, and its record adds tables of the first one's segments minus its own, so that the balance and
the correlation are seen per segment. ``signoff`` takes the ``FLAT_*`` files and the sign-off DEFs
(``FLAT_TOP_DEF``, ``FLAT_ENGINE_DEF``), ``flow`` the flow's own ``final.v``, ``final_slow.spef``,
``final_fast.spef`` and ``final.def`` of each level. Each record (``build/checks2/clock_paths/clock_paths_NAME.txt``, or
the stem that ``CLOCK_PATHS_RECORD`` gives) gives the sinks by area, the paths at the slow corner point by
point, where a path that shares its start with one listed before starts where they part, and the segment
sums at both corners. The run fails when an input is missing, a session fails, a sink has no arrival, or a
chosen sink cannot be traced to the rising edge at ``clk``. ``make clock-paths-bad`` names a missing SPEF and
then asks for a sink that the design lacks, and both must fail.

IR share
--------

The static IR drop of the two levels adds, so each level takes 1.5% of the supply and both together at most
3%. At the typical corner's 1.80 V this is 27.0 mV for each level and 54.0 mV together. The sign-off command
measures each level's drop against the level's own limit. ``scripts/ir_share.py`` reads the figures
``ir_drop_pct`` and ``ir_drop_mv`` from each level's report (``build/signoff/LEVEL/report.json``) and
checks both shares and their sum. The two figures of a report must agree on the supply of 1.80 V within 1%,
so that a report of another corner is seen.

``make check-ir-share`` writes ``runs/ir_share.txt`` with both levels' figures, their sum and the worst
point of each rail as the reports give it. The check fails on a report that is missing, cannot be read or
belongs to another design, and on a figure that is missing or not a number. ``make check-ir-share-bad`` runs
it on a copy of the engine's report whose drop is raised to 1.6%, and passes only if the check fails on the
engine's share.

Equivalence of the layout netlists
----------------------------------

CI proves the synthesized netlists equal to the RTL. ``make equiv-layout-engine`` and ``make
equiv-layout-top`` prove the last netlist of each level, with its scan flops and stitched chains. That is the
routed netlist (``build/LEVEL/final.v``) unless a stage has run since, or else a netlist written from the DEF
of the level's last stage with ``scripts/def_netlist.tcl``. It is copied to ``build/checks2`` before the
proof.

The scan logic is held off. The reference is written from the RTL without ``scan_out``, a copy of the netlist
loses its ``scan_out`` port (the chains' last flops then drive plain wires), and ``scan_en`` is held at 0.
The copy also leaves out the pinless tap cells of a netlist written from a DEF. At the top the engines are
compared at their pins as black boxes, since the engine's own proof covers them, and the banks are compared
at their pins too. Registers are matched freely, and only the checker's exit status 0 passes. The commands
stand in ``tools/tools.mk`` (``equivalence_layout``) and ``tools/hooks/equiv_layout.py``.

``make equiv-layout-engine-bad`` changes the first ``nand2_1`` of the engine's copy into a ``nor2_1`` and
passes only if the proof then fails with a difference. The routed engine netlist is also found different
from the RTL when ``scan_en`` is left free, because the scan multiplexers then change its function.

The reference comes from the RTL of the working tree, so a netlist built before an RTL change fails against
the changed RTL. The proof is of the function with scan off. The chains themselves are checked by the scan
shift, and the capture cycle of a scan test is not covered.

BIST on the routed netlists
---------------------------

``make check-bist-netlist`` runs ``scripts/bist_netlist.py`` on the routed netlists of both levels, built
as for the other netlist checks. The BIST fault bench (``tests/bist_fault_tb.sv`` with the faulty macro
model ``tests/cases/faulty_bank_sram.v``) runs once with no fault and once for each fault kind and bank
mask, and once more for each bank with a stuck-at-0 cell in that bank alone. The top testbench's ``bist``
run is added, with its reference model and its monitor of every bank access. A monitor bound to the top
(``tests/bist_monitor.sv``) prints ``bist_pass`` at every rise of ``bist_done``.

A run passes only if the simulator exits with 0, the bench ends with BENCH PASS, every march takes at least
10,240 edges and ``bist_pass`` at each rise of ``bist_done`` equals the expected list exactly. Before it
simulates, the script checks that each bench has a run in which every bank passes and that every bank is
expected to fail in one fault run and to pass in another. The record is ``runs/bist_netlist.txt``.
``make check-bist-netlist-bad`` expects every bank to pass in the run with a fault in bank 4, and passes
only if the check then fails on that run. The runs check function with a unit delay on the flops and no
annotated timing, and each fault model is one fixed word and bit.

Hand-off view read-back
-----------------------

``make check-views`` reads the hand-off views of both levels back in fresh router sessions and KLayout, as
the integration notes describe under Hand-off views, and writes ``runs/views_readback.txt``. Any warning of a
read, an unmatched object, a missing file or a count other than four engines and eight banks in the top's
netlist and GDS fails it, as does any rectangle of a level's abstract or any layer of its GDS that reaches
beyond the abstract's outline. ``make check-views-bad`` damages the top's constraints, netlist and GDS in
turn, and each must fail. ``make check-views-outline-bad`` reads the engine's views alone with one abstract
rectangle and one GDS shape moved 0.24 um beyond its outline, and must fail on both.

Cells by class
--------------

``make cell-classes`` runs ``scripts/cell_classes.py`` on the routed DEFs of both levels and writes
``runs/cell_classes.txt``, the split of the placed cells into the classes of the specification's Size
section. Every cell must fall under exactly one rule, and the counts, area and utilization must equal the
figures of the last sign-off run. ``make cell-classes-bad`` adds a cell that no rule knows, which must fail.

``make repair-split`` runs ``scripts/repair_split.py`` on the top's routed DEF and writes
``runs/repair_split.txt``, which splits the top's repair cells by the nets that they serve: the sample bus, the
dump streams (from the engines' dump pins through the collection and the FIFO to the readout port), the bank
units with their macro pins, the reset, ``scan_en`` and the rest. Each repair cell is followed back through the
buffers that the layout added to the driver ahead of them and forward to their loads. A driver that is a port,
an engine or bank pin or a register of a known unit decides the class, and a driver in unnamed logic takes the
class of the registers and pins that its loads reach. A register of no known unit fails the split, a tree that
reaches none is counted as unclassified under the rest, and the total must equal the top's repair count in
``runs/cell_classes.txt``. ``make repair-split-bad`` renames engine 0's sample staging registers and raises the
record's count by one, and each must fail.

Equivalence with release 1.0
----------------------------

The engine RTL of release 1.1 is rewritten for area with nothing changed at its ports, and must stay equal
to the engine RTL of release 1.0 (commit ``3c36d46``). Release 1.4 puts the upper bits of every accumulator
behind a clock gate of their own, and the same proof covers that change. The release 1.0 RTL is kept in
``tests/cases/release_1.0``, the nine files that ``designs/corr_engine.json`` lists at that commit, each at its
own path. The copy is generated by ``make engine-release-copy`` from the commit and is never edited by hand, so
the proof needs no git history and runs from a shallow clone. ``make check-engine-release-copy`` compares the
copy with the commit. Where the clone does not hold the commit it fails with ``NOT CHECKED``, because nothing
was compared.

``make prove-engine-release`` synthesizes the present engine RTL, proves that netlist equal to the present RTL
from any power-up, and then proves it equal to the release 1.0 RTL with the registers matched freely from any
power-up: for every start of the recovered engine there is a start of release 1.0 from which the ports agree
at every edge. ``scan_en`` is held at 0 in both proofs, as in the layout proofs, because the functional modes
hold it there and the RTL reads it only at the clock gates' test enable. ``scan_out`` is compared as it
stands. The claim with every register paired one to one gives no answer, because each row now has a second
clock gate, whose latch has no partner in release 1.0. The claim from two edges of ``rst_n`` low also passes.
Two edges are the fewest that reset every unit, because the first only loads the engine's own reset
register, and ``rst_n`` is free after them, so every longer reset is covered.

``make prove-engine-release-bad`` runs the proof on three changed copies, each of which must be found not
equivalent: an accumulator without bit 0 of the addend, stream B one slot late, and an upper-bit gate that
neither a restart nor reset opens (``tests/cases/engine_upper_clock_no_clear_change.patch``). CI runs both
targets. Runs on 2026-12-23 at four threads, on the area-recovered RTL of release 1.1, before the third copy
existed:

=====================================================  ==========================  =============  ========
Run                                                    Claim                       Verdict        Time
=====================================================  ==========================  =============  ========
present RTL                                            registers free              equivalent     28 s
present RTL                                            two edges of ``rst_n`` low  equivalent     39 s
present RTL                                            registers paired            no answer      11 s
accumulator without bit 0 of the addend                registers free              not            50 s
                                                                                   equivalent     (both)
stream B one slot late                                 registers free              not
                                                                                   equivalent
=====================================================  ==========================  =============  ========

The changed copies differ first at ``dump_a_data[0]`` and ``dump_b_valid``. On the release 1.0 RTL itself the
targets gave the same verdicts from a shallow clone of one commit. The synthesis of the proof builds for the
proof (no cells barred, no layout estimate), so its netlist is not the flow's netlist.

Lag product against release 1.0
-------------------------------

``make check-lag-product`` simulates the lag product of release 1.1 beside that of release 1.0 (kept as
``tests/cases/lag_product_release.sv``) for all 256 pairs of samples, with the offset bits taken from tap 0 of
a real delay line, and passes only on ``lag_product: 256 passed, 0 failed``. Copies with the sign of one term
inverted, one pair wrong, I and Q swapped in the delay line's offset bits, or a wrong sample bit in one term
failed it (256, 1, 128 and 128 pairs). CI runs it.

Mutants proved equal
--------------------

A clock enable held at 1 changes only power where a hold remains behind the gate, as in the engine's rows
and in the accumulators' upper bits, whose next value stays the sum of the upper bits and the carry. Two such
engine mutants are kept as patches, and each target applies one and runs the proof against release 1.0 on it,
which must pass:

=============================  =====================================================================
Target                         Mutant
=============================  =====================================================================
``make prove-row-clock``       a row's clock enable at 1 (``tests/cases/engine_row_clock_mutant.patch``)
``make prove-upper-clock``     every accumulator's upper-bit enable at 1
                               (``tests/cases/engine_upper_clock_mutant.patch``)
=============================  =====================================================================

CI runs both. In the top, where a gate replaced a hold multiplexer, the gate is the only hold, so an enable
held at 1 changes the function and the testbench can catch it.

Up to release 1.3 the top's mutant 13 (header bit 18 inverted in its flop) was proved equal to the design by
``make prove-header18``. With the header register behind a clock gate, the inverted bit is no longer restored
at the edges that hold the header, so every header carries it and the testbench fails all seven runs. The
proof and its damaged variants were retired.

Unit proofs against release 1.3
-------------------------------

Release 1.4 gives the top's holding registers clock gates in place of their hold multiplexers, with nothing
changed at the ports. The top's RTL of release 1.3, with its trailer count folded in and before any clock
gate, is kept in ``tests/cases/release_1.3`` as the reference. ``make prove-units`` proves every unit that
``UNIT_PROOFS`` in the Makefile lists equal at its ports to the same unit of the reference. The unit's present
RTL is synthesized, that netlist is proved equal to the present RTL, and then to the reference from two edges
of ``rst_n`` low, with ``scan_en`` held at 0 and added unread to a reference unit that lacks it. Registers that
no reset sets power up arbitrary in both designs, so the proof may choose their values after the reset. Each
unit has its own folder under ``build/proofs/units`` and one line of result, and the target fails at its end
if any unit failed. The bank unit is proved on its own by ``make prove-bank-unit``, because the equivalence
checker gave no answer for it: a miter of both releases, proved by an open model checker (signal
correspondence, then property-directed reachability) from arbitrary register values and two reset edges, for
each of the eight banks, two at a time, each with its own folder and result line; only a proof passes, and a
time-out fails. ``make prove-bank-unit-bad`` must find the difference that its patch makes.

The proof-only sources in ``tests/cases/unit_proofs`` are read into both designs, and a unit that has a file
``UNIT_observed.sv`` there is proved through it:

==========================================  ==================================================================
File                                        Use
==========================================  ==================================================================
``readout_collect_observed.sv``             proof top of the collection, with one unit of every delay that the
                                            top places and each stage's data masked to 0 while its valid is low
``sky130_sram_2kbyte_1rw1r_32x512_8.sv``    proof model of the macro, which leaves ``clk0`` and ``clk1``
                                            unread and passes each request pin to the box only where the macro
                                            acts on it
``sram_request_box.sv``                     the box, kept empty, whose inputs are compared and whose read data
                                            are the same free values in both designs
==========================================  ==================================================================

A gated stage holds where release 1.3 loaded at every edge, so its data are masked, and the masked data are
never used, because each reader takes a stage's data only with its valid. The SRAM clock pins are no compare
point, because the gated port clocks differ from release 1.3's free clock in every idle cycle. That each port
gate is open whenever its port is accessed is left to the assertions described below.

``make prove-units-bad`` applies ``tests/cases/collect_stage_late_open.patch``, in which the gate of the first
delay stage of each collection unit opens one cycle after the local word arrives, and passes only if the
checker then finds the collection not equivalent. CI runs both targets.

Bank port clock gates
---------------------

Each SRAM port's clock passes a clock gate in the bank wrapper ``rtl/bank_ram.v`` (``u_clk0_gate`` and
``u_clk1_gate``). Outside synthesis each of the 16 gates carries an assertion, ``clk0_open`` or ``clk1_open``,
which fails the simulation when its port latches ``csb`` low at a rising edge of ``clk`` that the gate held. The
gated clock toggles a flag at each of its rising edges, and the flag is compared at the falling edge of ``clk``.
The assertions are armed from the second edge of a reset, once the gates' latches have seen ``clk`` low, and
are active in every RTL simulation of the top, the testbench's runs and the BIST fault bench included.

``make check-bank-gate-bad`` copies ``rtl/`` to ``build/checks2/bank_gate_bad``, applies
``tests/cases/bank_gate_early_close.patch``, in which every port-1 gate takes the next value of ``csb1`` and so
shuts one cycle early at the last read of each burst, and runs the workload run on the copy. It passes only if
the simulator exits with a failure and the log holds the ``clk1_open`` assertion's message from
``u_bank_ram``. CI runs it. The netlists have no assertions, and there the testbench's data checks and the BIST
check on the routed netlists stand in.

Power table
-----------

``scripts/power_table.py`` gives the power of a routed level at the typical corner (``tt_025C_1v80``), by
class and by unit, with the activity of the testbench's workload run. It simulates the workload run on the
routed netlists of both levels, with a unit delay on the flops, and gives every cell pin of the level the
activity of its net. A router session (``flow/power.tcl``) then reads the level's final DEF, its typical
parasitics and its ``func`` constraints with the clocks propagated, and reports the power of every instance.
The script sorts the instances into classes (flops, clock gates, clock tree, repair, hold buffers, port
buffers, logic, SRAM macros, SRAM allowance, engines and physical cells) and into units, and sets the totals
of internal, switching and leakage power beside the figures in the level's sign-off report. The top counts
each engine with the engine's own table, and adds to each bank the allowance that its sign-off configuration
gives per macro.

``make power-engine`` and ``make power-top`` write ``build/power/power_LEVEL.txt`` and a CSV beside it, the
engine's table first, because the top reads it. ``POWER_ENGINE_BUILD``, ``POWER_TOP_BUILD``,
``POWER_ENGINE_SIGNOFF`` and ``POWER_TOP_SIGNOFF`` point the tables at another build. A table fails when a
file, report section or sign-off figure is missing, the simulation or the router session fails or runs past
30 minutes, the workload run does not pass, fewer than 95% of the pins take their activity from the workload,
an instance falls in no class or has no power, or the instances do not add up to the router's total. The
difference from sign-off's figure is reported and not judged. On release 1.3's routed levels the table gave
32.468 mW for the engine against sign-off's 32.472 mW, and 270.554 mW for the top against 270.642 mW.

``make power-bad`` runs the engine's table once on a copy of the activity file cut to its first half and once
on a copy without every second net, and passes only if both fail, the first because the file was cut short and
the second because fewer than 95% of the pins are annotated.

Accumulator activity
--------------------

``make accumulator-activity`` runs the testbench's workload run on the RTL with the monitor
``tests/accumulator_activity.sv`` bound in, and ``scripts/accumulator_activity.py`` writes
``runs/accumulator_activity.txt`` from the rows of ``u_engine0``. For every bit of the 14-bit accumulators the
table gives how often the bit changes on a valid sample, and for the bit taken as the split, how often a carry
or borrow reaches it, how often a gate for one word or one gate for a whole row would open (carry, borrow,
restart or reset), and the flops clocked per word and edge with that gate. The script fails when the run does
not end with BENCH PASS. In the recorded run (21,383 edges) a word's gate with the split at bit 5 opens at
9.19% of edges, and a gate shared by a row would open at 42.90%.
