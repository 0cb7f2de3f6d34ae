Surviving mutants
=================

The sign-off command's mutants check, run with ``--only lock,design,bench,mutants -j 4`` at both levels,
left four survivors among the 30 mutants drawn over all modules of the top (26 caught, 86.7% against a bar
of 85%) and one among the 20 control mutants of the engine (19 caught, 95%). Each survivor was judged
against the specification by asking whether some legal stimulus at the top's ports can show the change.
Two of them can be shown only with a faulty memory, one only at the engine's own ports and one only at the
SRAM pins of a bank. The last cannot be shown by any stimulus.

=====  ======  ================================================  ==============================  =========================================
Draw   Level   Change                                            Seen at the top's ports         Caught by
=====  ======  ================================================  ==============================  =========================================
9      top     ``clear_q`` constant inverted, the fail flags     only after a march that failed  ``tests/bist_fault_tb.sv``,
               are not cleared when the march starts             on a fault that has gone        ``+fault=intermittent``
13     top     ``u_readout_sequencer.header_q[18]`` inverted     never                           nothing, equivalent to the design
24     top     bank 6 ``period_write_q`` set, not cleared,       at the SRAM pins of bank 6      the top bench's SRAM access check,
               while the memory test stops the function          only                            ``+test=bist_cycles``
29     top     bank 7 ``port0_check_q`` held low, so port 0 of   only with a fault on the        ``tests/bist_fault_tb.sv``,
               bank 7 is never compared                          port-0 read path of bank 7      ``+fault=port0 +fault_banks=a5``
100    engine  reset term of the row clock enable of stream B    at the engine's ports only      ``tests/corr_engine_tb.sv``
               row 1 stuck at 0
=====  ======  ================================================  ==============================  =========================================

The draw numbers are those of the latest run. The run before it, on the RTL before its last change,
numbered the first two mutants 8 and 12 and drew the same five changes.

Memory faults
-------------

``clear_q`` pulses once when the drain ends and clears the port-1 fail flag of every bank unit and the fail
flag of every port-0 capture unit. These flags are set only by a march read that mismatches, which the
SRAM model of the top bench never gives, so in the top bench the pulse finds nothing to clear. Without it a
bank that failed one march is reported failed by every later march until a reset, although
``bist_pass[b]`` must report the mismatches of the march that raised ``bist_done``. The SRAM model in
``tests/cases`` now has an intermittent stuck cell (``+fault=intermittent``), which the testbench removes
through ``sram_fault_pkg::active`` between two marches. The second march must find every bank good.

Mutant 29 removes the port-0 compare of bank 7. A fault that both ports see is still reported through
port 1, so only a fault on the port-0 read path can show it. The model's ``port0`` and ``port1`` kinds stick
bit 9 of every read of one port in the banks of the ``+fault_banks`` mask. The masks a5 and 5a place every
bank once among the faulty banks and once among the good ones, for each port. With the port-1 compare
removed from every bank in a scratch copy of the RTL, the ``stuck1`` and both ``port0`` runs still passed and
both ``port1`` runs failed.

Both mutants fail the fault test when it is built on the mutated netlist of the sign-off run::

    +fault=intermittent +signoff_mutant=8             FAIL second march: bist_pass f7, expected ff
    +fault=port0 +fault_banks=a5 +signoff_mutant=29   FAIL first march: bist_pass da, expected 5a

The sign-off command compiles the SRAM's macro model ahead of a bench's files, and Verilator keeps the first
of two modules with one name. The fault test therefore counts in the mutants check only where the
configuration names ``tests/cases/faulty_bank_sram.v`` as that model. Without a ``+fault`` plusarg the model
behaves as the plain one, and all seven runs of the top bench passed on it.

Header bit 18
-------------

The mutation inverts the output of the flop for every reader, and the flop's own hold path is one of them,
so the stored bit toggles at every edge while the header is held. The reset clears the stored bit, so the
readers see it set. The header is loaded at the edge that takes slot 0, held through seven edges (six edges
of insertion delay and the launch) and copied into the insertion register at the eighth. Seven is odd, so the
copy always has the loaded value. The words of every frame are compared in full, header included. Before this
record no run reached a frame whose number has bit 5 set, so the run ``+test=bist_cycles`` was added. It
enters the memory test 53 times at random points of a period, each time cancelling one integration, then
sends a packet during the last entry and reads the frame of integration 53 with 53 frames dropped and a
length of 9. Its header has bit 18 set, and the run passed with the mutant, as the other runs pass with bit
18 clear. The mutants check's own proof did not finish within its time.

The equivalence checker proves the mutant equivalent to the design at the readout sequencer's ports::

    make prove-header18

The change is kept as a patch of the sequencer, ``tests/cases/readout_header18_mutant.patch``, written as
the check's mutated netlist reads: the stored bit is cleared by the reset, and every reader, the hold path
included, takes it inverted. Synthesis builds a netlist of the patched copy. That netlist is proved first
against the copy's own reference from any power-up, and then against the reference of the unchanged
sequencer from one edge with ``rst_n`` low in both designs. After that edge every input is free, ``rst_n``
included. Both proofs must end with exit 0. On four cores the proof of the netlist against the copy took
0.3 s and the proof against the unchanged sequencer 38.1 s, and both ended equivalent with exit 0. The
checker's verdict lines are kept in ``tools/logs/prove_header18.txt``.

No depth had to be chosen, and the checker has none to set. The proof from reset is not a bounded run. Its
certificate is a relation between the registers of both designs that holds in every state reached after the
reset, so it covers the copy at the eighth edge after a load, and any later edge. Its search does reach that
far, as the second bad case below shows.

The only assumption is that reset edge. All 204 register bits of the sequencer are set by its reset, and the
specification's reset of at least four edges holds the readout region in reset for at least three, so the top
always gives the sequencer that edge. The messages, ``bist_stop`` and ``word_sent`` stay free, so nothing is
assumed of the units that drive them. No input can load the header again, or copy it, within the eight
edges, because a slot is decided only at a tick of the sequencer's own window counter, every 32 edges. Without
the reset edge the same pair stays undecided (exit 2 after 76 s in a run by hand), with no
relation between the registers found. A state that no reset reaches, such as a header waiting in the
insertion delay while another is being inserted, can copy the toggling bit at both parities.

``make prove-header18-bad`` runs the same proof on two changes that are not equivalent, and passes only if
each is found different (exit 1) while its netlist proof passes:

=======================================  ===========================================  ==============================
Patch in ``tests/cases``                 Change                                       Result
=======================================  ===========================================  ==============================
``readout_insert18_mutant.patch``        ``insert_data_q[18]`` inverted at its        different (exit 1),
                                         output                                       0.3 s; ``insert_data[18]``
                                                                                      differs after the reset edge
``readout_header18_read_mutant.patch``   ``header_q[18]`` inverted where the          different (exit 1),
                                         insertion register copies it, the flop       2.2 s; in a trace of 108
                                         keeping its own value                        edges from the reset edge,
                                                                                      the first header is loaded
                                                                                      at edge 100 and copied at
                                                                                      edge 108
=======================================  ===========================================  ==============================

Every header bit has the same copy distance, so no other header bit gives a bad case. Survivor 13 is
therefore proved equivalent to the design from reset. The mutants check still counts it as a survivor,
because its own proof does not finish.

Bank 6 writes during BIST
-------------------------

With the constant inverted, bank 6 keeps its write flag through the memory test and issues
read-modify-writes in its dump slots until its first period latch after the hand-back. None of these words
reaches a frame. A slot decided at X + 4 or later is zero-filled and issues no read, and the next integration
writes every word of its half in its first dump period before any frame reads that half. The change is seen
only at the bank's SRAM pins, where the specification's rule applies that dump periods belonging to no
integration (period 0 after reset, and the periods during BIST) are neither read nor written.

The top bench now holds every bank to that rule in every run. Both SRAM models, ``tb/models`` for
``make bench`` and ``tests/cases/faulty_bank_sram.v`` for sign-off, declare the package ``sram_access_pkg``
alike and report every access that the macro latches, with the bank number taken from ``u_bank<N>`` in the
instance path, which the RTL and both netlists keep. Only the top bench sets the package's ``enabled`` bit.
At each falling edge the bench takes the accesses latched at the last rising edge T and accepts only these:

=================================  ===========================================================================
Access latched at edge T           Accepted when
=================================  ===========================================================================
port-0 write                       the dump word taken at E = T - 3 = 256P + 32b + 4 + w (w < 90 at 3 lags)
                                   is in a dump period P of integration n, and the address is {n mod 2, w}
port-1 read                        the same with E = T - 1, or read i of a readout slot of bank b decided
                                   with data at D, with T = D + 4 + i and the slot's address
any access, X < T <= Y + 4         all eight banks latch the same access (the march), and ``bist_done`` is
                                   still low
=================================  ===========================================================================

An entry at X drops the dump words of the integrations that started at or before X once E > X + 3. The
specification gives that edge only for the readout, whose slots decided from X + 4 on are zero-filled, and
the check holds the read-modify-write to the same, so the last dump word may be read at X + 4 and written at
X + 6. The march's stop after Y is given the same four edges. Once the march has started, no other access may
come before Y + 4, and port 0 reads only in the march. For every bank this leaves:

* from X + 7 to the march's first access, no write, and reads only for a readout slot decided by X + 3,
  which end by X + 36;
* from Y + 5 and the drain's end on, no access at all until the word-0 write of the integration that
  starts at the first boundary B = 256P >= Y + 16, at B + 32b + 7 (E + 3 of word 0);
* after a reset, no access until the word-0 write of integration 0 at 256 + 32b + 7.

The edge at which the bank units enter reset, the second after ``rst_n`` is sampled low, still latches what
they issued before it and is judged against the integrations before the reset. A bank that the model never
reported fails the run, so an instance path without ``u_bank<N>`` cannot leave the check empty; with the name
changed in a scratch copy of the model every run failed with ``the SRAM model reported no access of bank 0``.

On the unchanged design the ``bist`` run prints in Verilator::

    sram accesses: 429412 checked, 21078 march edges, 7 memory test entries
    after an entry: read-modify-write reads to X + 3, writes to X + 5, readout reads to X + 36
    march: first access at X + 52 to X + 52, last at Y + 2
    first access of a bank after a reset or a hand-back: B + 32b + 7 to B + 32b + 7

The run of ``make bench`` and the gate-level runs of sign-off count other totals, from stimulus of their own,
and print the same edges. The design takes its last dump word at X + 2, one edge inside the allowance, and its
march ends at Y + 2.

The mutants check of the quick sign-off now catches mutant 24 with the top bench in ``+test=bist_cycles``,
where the first entry falls outside bank 6's dump slots and the stray writes start after the hand-back::

    ERROR edge 501 (T 494): bank 6 port-0 write of address 027 latched at T 494 (memory test entered at
      X = 383 and left at Y = 489, Y + 5): word 39 of integration 0 is taken at edge 491, after the stop at X + 3

``tests/cases/bank6_write_flag_mutant.patch`` is the same change as a deliberate test mutation (the flag set
in bank 6 alone). Applied with ``patch -p1`` to a copy of ``rtl/`` and built in Verilator with ``--no-assert``,
as the mutants check's netlists carry no assertions, it fails ``+test=bist_cycles`` with the line above and
``+test=bist`` in the drain of its first entry (X = 0, with ``bist_en`` high through the reset), because bank
6's dump slots wrap past count 0::

    ERROR edge 11 (T 4): bank 6 port-1 read of address 03f latched at T 4 (memory test entered at X = 0,
      X + 4): dump period -1 of the bank belongs to no integration

With the RTL's assertions in place, as the simulator of ``make bench`` and Verilator build by default, the
bank unit's own ``dump_write_taken`` (``bank 6: dump word outside the bank's write slots``) fails as well.
The mutants check never sees those assertions, which is why the mutant survived before.

The check does not cover everything. The stop edges X + 3 and Y + 4 are the check's reading, because the
specification gives none for the bank units. The march is recognised by all eight banks latching alike, and
its order and data are left to the BIST runs and the fault test. A read in the first dump period of an
integration is accepted, since the table in "Read-modify-write, edge by edge" gives ``csb1`` low at E in every
period, although the design issues none. The check also requires no access to happen, so a missing write
shows only in the frames.

Engine row clock enable
-----------------------

Without the reset term a reset with no valid samples and no dump leaves the row's accumulators at their old
values. The first take after the reset restarts each accumulator and falls in dump period 0, which every bank
discards, so the top's outputs never show the old value. At the engine's own ports the first dump after the
reset is wrong. ``tests/corr_engine_tb.sv`` holds the samples low through a reset and checks that dump, and
it fails with the mutant::

    %Error: corr_engine_tb.sv:203: Assertion failed in corr_engine_tb.check_stream: stream B word 6 after
    edge 1815 is -14, expected -16

Results
-------

==============================================  ===========================  ===========================
Run                                             Top: all, control            Engine: all, control
==============================================  ===========================  ===========================
Configuration of the first run                  26 of 30, 20 of 20           30 of 30, 19 of 20
                                                (survivors 9, 13, 24, 29)    (survivor 100)
With the fault test and the engine testbench    28 of 30, 20 of 20           30 of 30, 20 of 20
as extra benches, the fault model as the        (survivors 13, 24)
SRAM's model and ``+test=bist_cycles``
Configuration as it stands, with the fault      29 of 30, 20 of 20           not run
test as extra bench and the SRAM access         (survivor 13)
check in the top bench
The same, top bench alone                       27 of 30, 20 of 20           not run
                                                (survivors 9, 13, 29)
==============================================  ===========================  ===========================

The second row comes from a trial configuration that differs from the project's in those lines alone. The
command counts extra benches for the check but not at a release, where the top bench alone gives 26 of 30
(86.7%) and the engine 19 of 20. The seven runs of the top bench took 7.4 s together in Verilator, and the
seven runs of the fault test 5.1 s. the bench runner in ``tools/`` still runs the fault test on bank 3 only
(``stuck1``, ``stuck0``, ``coupling`` and ``none``), and the new kinds were run by hand.

The last two rows come from the top's quick sign-off on the bench of this record (``signoff run
signoff/abingdon_corr.toml --only lock,design,bench,coverage,mutants -j 4``), which passed every check::

    PASS  mutants      2 of 2 items passed, 425 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 13 (all): rtl/readout_sequencer.sv:174: u_readout_sequencer.header_q[18] inverted
            note: control: 100.0% by the design's own bench alone, which is what binds at a release

With the extra bench the top reaches 96.7% of all mutants and 100% of the control mutants. The top bench alone
gives 90.0% and 100%, which is what binds at a release, and mutants 9 and 29 are caught there only by the fault
test. Mutant 24 is caught by the top bench, and survivor 13 is the one of "Header bit 18". The engine's check
was not rerun.

Bench changes since this record
-------------------------------

The bist run now also covers a reset with ``bist_en`` high (the march from X = 0 to its end, then integration 0
with number 0 and no drop), a re-entry at Y + 16 before the hand-back boundary, two entries just after a
dropped frame (at X = D_0 - 3 and at a random X up to the boundary) and an entry two edges before a header that
waited once. ``bist_done`` and ``bist_pass`` must read 0 at the edge after X, where the bench allowed 256 edges
before, and in the workload, backpressure, bist and bist_cycles runs every header's drop count must equal the
gap in the integration numbers taken at the port.

In the four-state simulator the bench's clock had an event at time 0, which the stimulus counted as a falling
edge, so every reset that the bench asked to hold for four edges held for three (seen in the reset run as
``resets (edges low): 3 4 5``). The clock now starts at 0 in its declaration, and every run fails on a reset
shorter than four edges.

================  ============================  ============================
Run               Before                        After
================  ============================  ============================
``+test=bist``    20,362 edges, 1.3 s           44,170 edges, 3.0 s
All seven runs    7.5 s                         10.0 s
================  ============================  ============================

The top bench also checks every access at the SRAM pins of all eight banks, as described under "Bank 6
writes during BIST". The seven runs took 9.3 s without that check and 10.8 s with it, run one after the other
in Verilator on one machine, and sign-off's bench check counted 8.3 s of simulation. All seven runs passed in
``make bench``, in sign-off's bench check, and in its gate-level check on the synthesized and the final
netlists from three random starts and from all ones (``--only lock,design,bench,gatesim``). The fault test
passed in the bench runner and in the mutants check. The mutants check was run on this bench, and its counts
are the last two rows of the table above.

Release 1.1, the recovered engine
---------------------------------

The mutants and coverage checks were run at both levels on the recovered engine RTL before its layout, with
``--only lock,bench,coverage,mutants -j 4`` (``-j 3`` for the second top run). At a release only each
level's own bench counts, so the figures below are those of the own bench alone.

==========================================  =============  =============  =============  =============
RTL                                         Engine, all    Engine,        Top, all       Top, control
                                                           control
==========================================  =============  =============  =============  =============
First draft (toggle-chain accumulator,      30 of 30       17 of 20       28 of 30       20 of 20
product gated in the lag product)           (one drawn                    (survivor 13)
                                            mutant proved
                                            equivalent by
                                            the check)
Recovered RTL as released                   29 of 30       17 of 20       28 of 30       20 of 20
                                            (survivor 28)                 (survivor 13)
Bars                                        85%            70%            85%            70%
==========================================  =============  =============  =============  =============

Every figure passes its bar, and the locked bench leaves no survivor that a change of the bench could
catch. The three engine control mutants that the own bench misses (reset terms of the row clock enable and
``rst_n_q`` stuck at 1) show only in the first dump after a reset, which every bank discards, and the
engine's extra bench ``tests/corr_engine_tb.sv`` catches all three, as it caught mutant 100 in release 1.0.

Engine survivor 28 sets the row clock enable of stream B row 0 to 1. With the clock always running, an edge
without a valid sample adds a gated zero to every accumulator and the row word keeps its own clock gated by
the take, so the change costs only power. In the first draft the check's own proof found the same change
equivalent; on the released RTL its proof did not finish. ``make prove-row-clock`` applies the change as a
patch (``tests/cases/engine_row_clock_mutant.patch``) and proves the engine equal to release 1.0 from any
power-up, 19 s on four cores, so it is equivalent to the design. The mutants check still counts it.
