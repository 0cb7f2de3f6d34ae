Abingdon-CORR design review
===========================

The specification was reviewed before design work by working concrete cases through it: area and pin
counts against the floorplan, timing budgets across the levels and corners, the clock and power plans, and
the design's own hazards. Each finding below is a case that failed, with the fix that the specification now
carries, or the reason for none, and the test or run that covers it. DR-1 to DR-10 come from the first
review, DR-11 to DR-14 from a second one, and DR-15 to DR-21 from a review of the changes that the
specification made to the plan (one pattern with per-engine wiring, 3 lags, the floorplan at 3 lags, the
readout rules, BIST entry and exit, and the reset rules). DR-22 to DR-27 come from a review of the signed-off
design and its records, DR-28 to DR-32 from a review of the plan for the engine's area recovery in
release 1.1, and DR-33 to DR-36 from a review of the plan for the clock tree and read capture of release
1.2. DR-37 to DR-43 describe release 1.3, which added the trailer's count of zero-filled slots as an ECO on
release 1.2's routed top: DR-37 to DR-41 come from a review of its plan, and DR-42 and DR-43 from the ECO's
own runs. Release 1.3 is built from its own commit (``9601d5a``), and the ECO's make targets, patches and
configuration that these rows name left the build when release 1.4 folded the count into the RTL; ``eco/``
keeps them as that commit runs them. DR-44 to DR-48 come from a review of the plan for the power recovery of
release 1.4, and DR-49 from a review of release 1.4's constraints. Every finding was upheld except
DR-39, which was rejected. Figures are those of the design at 3 lags, except where a case names 7 lags.

A finding is high when the design as specified could not meet the requirements in normal operation, medium
when it gives wrong results without a flag in a reachable case, and low when it wastes resources or leaves a
case untested.

.. list-table::
   :header-rows: 1
   :widths: 6 7 33 32 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - The row clock gates opened only on valid samples or dumps, so a synchronous reset with no valid samples
       never clocked the accumulators. They kept their power-up values, the first dump after release covered
       0 to 433 cycles plus that value, and the first frame was wrong with no flag.
     - The row gate is also enabled in reset, so reset clears every accumulator in one edge. Each bank
       discards its first dump period after reset, and integration 0 starts at each bank's second dump.
     - The reset run, which resets in mid-traffic and at the minimum length and checks the first frame
       against the model, and the four-state reset check of the netlist checks, in which every dump word
       that leaves an engine after a reset from the unknown state must be known.
   * - DR-2
     - high
     - At 7 lags the engine's contents estimate at 345,000 to 410,000 um2 of cells with scan, 54% to 64% of
       a 710 x 900 um core before taps, tree and repair. Sized at 58% with the other dimensions kept,
       the die grew to 7.4 to 7.7 mm2.
     - ``LAGS`` follows the cell count within its range. The first synthesis gave 60,101 cells an engine at
       7 lags, which broke the die at 8.28 mm2, so ``LAGS`` is 3, which gives 27,108 cells an engine, the
       nearest of the accepted values to the planned 24,000. The engine outline is sized on its placed cell
       area, the synthesized cells with scan twins times the growth of 1.081 that placement added at 3 lags,
       at 58%. The engine is 703.34 x 641.92 um and the die 3,074.18 x 1,923.04 um, with inner channels of
       178.02 um that keep it at 1.6:1. Each accumulator has a 5-bit adder and an incrementer. A proposal
       to plan for 5 lags was not taken, because the cell count decides.
     - The run record First synthesis and the choice of LAGS, which gives the cells and area of each level at
       3, 5 and 7 lags and the choice of 3, and the utilization measured by ``scripts/check_floorplan.py``
       on the routed engine, 58.9% of the core in cells and taps against 56% to 60%.
   * - DR-3
     - medium
     - Collection registers along the channels gave nearer banks fewer stages, so the last word of bank 1 and
       the first of bank 2 reached the FIFO in one cycle, three times a period and about 21 words a frame.
     - Every bank has the same collection depth to the FIFO.
     - The workload run, which compares every frame word with the model, and an assertion of at most one
       FIFO write a cycle.
   * - DR-4
     - medium
     - At 8 dump periods the frame started at the boundary with the IxQ words and ended 7.8 periods later,
       and about 28 cycles of ``rd_ready`` low in a frame misplaced words or dropped the next frame.
     - The frame is the header, the bank words in window order, the IxQ words and the trailer. Reading
       starts at each bank's first window after its last write, so a frame ends about 640 edges after the
       boundary. A window is read whole only when the FIFO has room for it, and otherwise waits a period, so
       the order never changes. The tolerated stall is tabulated for each length.
     - The backpressure runs (seeds 1 and 2), with random and long ``rd_ready`` gaps at 8 dump periods,
       checking overrun, zero fill and dropped frames against the model.
   * - DR-5
     - medium
     - ``bist_en`` was static and selected the bank multiplexers by case analysis, so no mode timed it. A
       rise during a readout window switched the port-1 multiplexer at once, and that word and the words in
       flight entered the frame as valid.
     - ``bist_en`` is a timed input of 5.0 ns, registered once. The controller stops the reads, drains the
       pipelines and only then switches the multiplexers, and on exit hands the banks back before the
       boundary that starts the next integration. The ``bist`` mode is set by case analysis on the
       registered mode.
     - The bist run, which enters BIST in mid-frame and leaves it, checking the truncated frame and the next
       integration, and timing in the ``bist`` mode at sign-off.
   * - DR-6
     - medium
     - Only ``dout1``, ``clk1`` and ``addr1[1:0]`` face the engine, and about 55 nets of each bank run round
       the macro. A 30-um die-edge strip had about 44 met3 tracks, too few once the 32 captured ``dout0``
       bits returned. Routed round the macro to the inner channel, a ``dout0`` net was 620 to 800 um long,
       85 to 125 fF against the pin's 27.6 fF, with no cell allowed between pin and flop. The BIST
       controller sat in the gap that these nets use.
     - The pin map is corrected. ``dout0`` is captured and compared in the die-edge strip and only a fail
       bit returns. The strips are 45 um, the gaps hold no logic, the BIST controller is in the south inner
       channel, and the floorplan counts the tracks of the gaps and strips.
     - The top's global route after placement, with no overflow (Top placement at 3 lags), and
       ``scripts/check_floorplan.py`` for pin sides, macro orientation and keep-outs.
   * - DR-7
     - low
     - Every sample is odd, so every Re and Im sum is even, and bit 0 of every engine accumulator (720 in
       the four engines), of both dump streams and of every bank word was always 0.
     - The engine accumulates half of each sum (-9 to +9), and the dump and bank words are half the lag sum.
     - The model and the workload run, which compare every bank word with half of its lag sum, and the
       latency check of the netlist checks, in which a word that holds one impulse must read 1.
   * - DR-8
     - low
     - The march read both ports in one cycle and wrote in another, so a port-1 read during a port-0 write,
       which the function does in 90 of 256 cycles, was never tested.
     - While port 0 writes address a, port 1 reads a + 2.
     - The bist run on all eight banks, and ``tests/bist_fault_tb.sv``, in which BIST must report the bank
       with a fault as failed.
   * - DR-9
     - low
     - ``rst_n`` arrives 5.0 ns after the clock at mid-west and had to cross about 2.8 mm to engine 3 and
       reach about 3,800 top flops in the rest of the cycle, so the engine's input budget could not be met.
     - ``rst_n`` is registered at the west edge and distributed through one register per region.
     - The reset run at the minimum length, and the placed timing of the reset paths (Top placement at 3
       lags).
   * - DR-10
     - medium
     - The buffer half switched at one period boundary for all banks, but the dumps of banks 2 to 7 wrap
       past count 0. Words 32 to 209 of one dump of bank 7 started the new half while words 0 to 31 of the
       next dump were added to what that half held two integrations earlier, so the frames of banks 2 to 7
       were wrong.
     - Each bank has its own integration boundary at its word 0, where its half bit, first-dump flag, first
       readout window and overrun test switch, and the integration is defined for each bank.
     - The workload and configuration runs, which compare every word of every bank with the model across
       integration boundaries and length changes.
   * - DR-11
     - high
     - The four engines needed different pair patterns to cover the 120 baselines, but they are one hardened
       layout, which computes one pattern.
     - All engines compute one port-pair pattern, and only the top's wiring of receivers to engine ports
       differs between them.
     - The receiver map's own check (``scripts/receiver_map.py --check`` and ``--selftest``), and the
       workload run, which checks all 120 baselines.
   * - DR-12
     - medium
     - At 8 dump periods a frame delayed by two waits sent the next integration's IxQ words, with no overrun
       flag.
     - The overrun test includes the IxQ holding registers. The last slot is zero-filled once they have
       loaded the next integration, and the trailer flags it.
     - The backpressure runs (seeds 1 and 2).
   * - DR-13
     - medium
     - An integration whose bank words BIST had overwritten could still be read out as a valid frame.
     - BIST entry cancels the integration in progress, which gives no frame and counts as dropped.
       Integrations restart after the banks are handed back.
     - The bist run.
   * - DR-14
     - medium
     - A configuration word in the first cycle after reset was lost, because the logic behind the input
       stage leaves reset two edges after ``rst_n`` rises.
     - The first stage's valid bit is gated by ``rst_n`` itself, and the register in front of the decoder has
       no reset, so a packet sampled at edge -2 reaches the decoder at edge 0.
     - The reset run.
   * - DR-15
     - medium
     - With ``rd_ready`` held low so that frame m - 1 needed five waits, frame m was dropped at its ``D_0``.
       A BIST entry in the next 161 edges then cancelled integration m again, so the next header counted two
       drops while only one integration number was missing.
     - An integration is counted as dropped at most once. BIST cancels only an integration whose frame has
       neither started nor been dropped by X + 3, and counts it at X + 3. The previous frame in the drop rule
       is the last frame that started.
     - The bist run's case of a BIST entry just after a dropped frame.
   * - DR-16
     - low
     - BIST entered before integration 0 started (a reset with ``bist_en`` high) left the number of the first
       integration after the hand-back undefined.
     - That integration is number 0, and nothing is counted as dropped.
     - The bist run's case of a reset with ``bist_en`` high.
   * - DR-17
     - low
     - The case for 3 lags quoted the capacity of the largest engine without the placement's growth, which as
       written would have let 5 lags fit.
     - The capacity is 391,000 um2 with the growth counted. Five lags overfills it by about 0.5%.
     - The first synthesis record and the engine placement at 3 lags.
   * - DR-18
     - low
     - The SRAM's address and mask pins limit the input slew to 0.04 ns, which no driver of the library meets
       at the distance that the bank gaps' keep-outs impose, so the electrical check fails on 56 pins.
     - The pins are listed as macro pins with a limit that no cell meets, and held to the constraints' 0.75 ns.
     - The electrical check of the sign-off run.
   * - DR-19
     - low
     - The bank grid offset of 0.8 um above a multiple of 6.9 um does not align the banks' side pins with the
       met3 tracks, and the north and south banks differ.
     - None needed: the routed top reaches every bank pin with no router violation, and sign-off's routing,
       DRC and LVS checks pass on it, so the banks stay where the plan puts them.
     - Detailed routing of the top and its sign-off run (Top routing and sign-off).
   * - DR-20
     - low
     - The track budget left out the west and east strips, through which banks 0, 1, 6 and 7 send their side
       nets, and the placement estimate peaked there at 116%.
     - The strips are added to the track budget in the specification. Global routing of the top leaves gcell
       edges over their reduced capacity in the west strip but none overflowed, and detailed routing ends
       with no violation.
     - Global and detailed routing of the top (Top routing and sign-off, Routing).
   * - DR-21
     - low
     - Port 1 reads a + 2 while port 0 writes a, so at the ends of an element it reads addresses that the
       element has already written, which a comparator built from the text would fail.
     - The specification states that those reads expect the written value.
     - The bist run on all eight fault-free banks and the BIST fault test.
   * - DR-22
     - low
     - Mutant 24 keeps bank 6's period write flag set through the memory test, so the bank issues
       read-modify-writes in periods that belong to no integration (4,937 port-0 writes against 2,646 in
       the bist_cycles run). No check held the design to the specification's rule that such periods are
       neither read nor written, and the mutant survived.
     - The testbench checks the rule at the SRAM model's pins, for every bank and every run.
     - The testbench's SRAM access check, which fails the bist_cycles run with the mutant, and the top's
       mutants check, 90.0% by the design's own bench (the record of surviving mutants).
   * - DR-23
     - low
     - Mutant 13 (header bit 18 inverted in its flop) was argued equivalent to the design but not proved, so
       the survivor could hide a real difference.
     - The readout sequencer with the mutation is proved equal to the unchanged one at its ports, from one
       reset edge with every other input free.
     - ``make prove-header18`` and its damaged-input variant, in CI up to release 1.3 (the record of surviving
       mutants). The proof retired in release 1.4, when the mutant stopped being equivalent (DR-47).
   * - DR-24
     - medium
     - The requirements count cells as placed, but the size was compared as synthesized (126,995, 13% over
       112,000), while the placed count is 148,954 (33% over), and nothing showed which classes of cell
       make the difference or why the engine is 2.6 times its planned size.
     - The specification gives both counts, the placed cells of each level by class, the engine by unit
       with 10.8 cells per accumulator bit, and the design's own estimate of 1,360 + 8,650 x ``LAGS``
       cells an engine. The size stays open against the requirements.
     - ``make cell-classes``, held to sign-off's count, and ``make synth-engine-units`` (the size record).
   * - DR-25
     - low
     - Three figures stood for the engine's 58% utilization (58.9% at sign-off, 57.7% to 57.9% in the
       floorplan check, 57.3% from the sign-off cell area), each of another measure.
     - The target is held to cells and taps over the core on the routed engine, fill left out, as sign-off
       measures it, and the floorplan check measures the same.
     - ``make check-floorplan`` on the routed engine (58.9%) and its core-rows spoil.
   * - DR-26
     - medium
     - The flat timing record's worst paths into the engines in ``func`` and ``bist`` were scan-data paths,
       which have no function there, so the paths that the engine's 6.0 ns port budgets must cover were
       not reported.
     - The record gives the worst functional path across the boundary in each direction, mode and corner,
       split at the engine pin, and a missing row fails it.
     - ``make check-flat-timing`` and the budget table of the integration notes.
   * - DR-27
     - low
     - The run records of the netlist checks named build files by absolute paths of one machine, so they
       could not be followed from another checkout.
     - Every generator writes paths relative to the repository root.
     - The records of ``make signoff``'s own checks in ``runs/``.
   * - DR-28
     - high
     - A target of 50 cells an accumulator leaves room only for a ripple carry of full-adder cells, whose carry
       takes 0.83 to 0.89 ns a bit at ss_100C_1v60, so bits 5 to 13 would take about 7.8 ns against 2.8 ns for
       the release 1.0 incrementer, and an accumulator restarted near zero carries through all 14 bits in
       normal operation. A count can also look met on a synthesis whose clock was relaxed by one failing path.
     - The accumulator target is at most 65 cells, counted only from a synthesis at 10 ns whose estimated
       setup slack at ss is not negative, and the upper bits keep a fast carry. The engine's goal of 20,000
       synthesized cells stands.
     - ``make synth-engine-units`` (``runs/engine_units.txt``) and the placed and routed engine's timing at
       ss.
   * - DR-29
     - high
     - The top's sign-off runs the testbench on the SRAM model of the BIST fault bench, which holds the access
       log of the bench's bank access check and the fault injection, and the netlist BIST check binds the
       BIST monitor. Neither file was held by the lock, so the access check could be blinded with the lock
       check still passing.
     - Both files are in the lock.
     - ``signoff lock``.
   * - DR-30
     - medium
     - About 112,000 placed cells is the requirements' estimate at 7 lags; at 3 lags the same estimate is about
       61,600. Comparing the 3-lag design with 112,000 alone hides that each lag costs more than planned.
     - ``LAGS`` stays set by the sizing rule and the design is held to 112,000, and the specification also gives
       the design at 3 lags against about 61,600 and its own estimate at 3 to 7 lags against the requirements',
       with the die that each would need at 58%.
     - The Size section of the specification and the release 1.1 record.
   * - DR-31
     - medium
     - At a release the mutants check counts each level's own bench alone. A mutant in the accumulator's reset
       or restart term shows only in the first dump period after reset, which the banks discard, so only the
       engine's extra bench would see it, and the locked bench cannot be changed to answer it.
     - The mutants check runs at the release bars on the first draft of the recovered RTL, before layout, and a
       survivor that the locked bench misses is listed as open with the bench change that would catch it.
     - The mutants check on the recovered RTL (``runs/mutants.rst``).
   * - DR-32
     - low
     - Giving the accumulator both partial products as addends needs another row of full adders and carry
       stage, and the halved sums then need a carry-in on valid, or bit 0 turns constant again (DR-7). The
       bank row fixes the die width, so a narrower engine would only widen the channels between banks past
       50 um.
     - The two-addend form is not used. The engine keeps its width of 703.34 um and its height follows 58%
       utilization, so the inner channels grow and the die stays 3,074.18 x 1,923.04 um.
     - ``make check-floorplan`` (channels, utilization).
   * - DR-33
     - high
     - The clock spread is set by the sinks next to the root. At ss in release 1.1 the latest sink is
       ``u_input_stage.config_data_q[11]`` in the west strip at 4.876 ns and bank 0's ``clk0`` at 4.848 ns,
       and the earliest the readout FIFO at the east end of the south channel at 4.572 ns. Balancing that only
       delays leaves pads every leaf up to the west strip, and a faster trunk alone makes the far end earlier
       still.
     - The top's trunk is a designed structure (Clocking). The west strip and the ``clk0`` pins of banks 0 and 1
       have branches of their own from the root, the trunk's groups are brought to the latest group at the
       tree stage and again on the extracted wires, and that balancing may take delay out of a branch as well
       as add it. The three latest and three earliest leaves are split by segment before and after.
     - ``make check-clock-skew``; ``make clock-paths`` (``runs/clock_diagnosis_1.1.rst`` and the release 1.2
       record).
   * - DR-34
     - high
     - Keeping the read-data nets from repair conflicts with setup. The one routed trial of it in release 1.0
       lost 0.53 ns (WNS +0.169 against +0.699) on the bank adder from the ``dout1`` capture flops round the
       macro to ``din0``, and release 1.1's top has only +0.330 ns.
     - The capture flops are fixed beside their pins before global placement and their nets kept from every
       repair, judged at routing first. The write register in the die-edge strip (latency 5) stays the
       fallback.
     - ``make check-floorplan`` (read data rule); the read capture record; sign-off setup at the top.
   * - DR-35
     - medium
     - The engine outline cannot simply take a margin: 199 rows of 2.72 um fill the 541.28-um outline exactly,
       a row less leaves the core below the sizing formula's 379,428 um2, and a taller outline moves the
       engine's pin and halo ends under a met5 mesh whose clearance is already at its 4.5-um floor. The Power
       table still gave 6.2 um at an offset of 29.4 um.
     - The outline keeps its width and gets one site at west and east and one row at south and north, the
       core narrowing to 702.42 um. The engine row's height is searched again for the mesh clearance and the
       Power table gives the offset and clearance that the floorplan uses. The top's tree is designed on the
       new engine view.
     - ``make check-views`` (outline item) and ``make check-views-outline-bad``; the power stage, which stops on
       any via that it cannot make.
   * - DR-36
     - low
     - A check that fails on any cell on a read-data net fails on the capture flop itself, and antenna repair
       may put a diode on such a net, since the macro's LEF gives the ``dout`` pins no diffusion area.
     - The check allows exactly the macro pin and its capture flop, and reports a diode as a finding of its
       own.
     - ``make check-floorplan`` and its spoils ``read-data-buffer`` and ``read-data-diode``.
   * - DR-37
     - medium
     - The trailer's count of zero-filled slots would leave out the last slot: the trailer register is loaded
       at the edge at which the last slot is taken, the same edge at which that slot's zero fill steps the
       counter. A frame that loses only its IxQ words would read 0 with bit 0 set, and a model that writes its
       count of bank slots into the trailer agrees with that fault.
     - The trailer takes the counter plus the last slot's own zero fill, as the overrun flag takes
       ``overrun_q | zero``. The model counts the bank slots zero-filled plus the last slot when it is.
     - The ECO's testbench: exactly 1 for the IxQ-only loss, 25 - c for the BIST cut before slot c, 25 in the
       ``zero_fill`` run; the fault ``last_slot_not_counted`` of the ECO's configuration.
   * - DR-38
     - high
     - The ECO's testbench and model changes are patches applied to a copy, outside the locked files, and a
       shared mistake of the RTL patch and the testbench patch would pass everything.
     - The testbench and model patch was written from the specification's new text apart from the RTL patch
       and committed before it. It adds checks and removes none, and the main tree's testbench and model stay
       equal to the locked files.
     - The commit order of ``eco/abingdon_corr_tb_model.patch`` and ``eco/readout_sequencer.patch``; against
       release 1.2's RTL every run with zero fill fails on the trailer (backpressure, bist, zero_fill).
   * - DR-39
     - rejected
     - A configuration named ``abingdon_corr_eco`` was thought unable to pass the lock, which was read as
       requiring a locked limits file of that name.
     - No change. ``signoff/abingdon_corr_eco.toml`` includes ``signoff/abingdon_corr.limits.toml`` unchanged
       and keeps the ECO's own goals in its own file.
     - ``signoff run signoff/abingdon_corr_eco.toml --only lock,design,bench`` passes its lock check.
   * - DR-40
     - high
     - The cells-by-class check knows release 1.2's synthesized names, and gates copied from a flat
       resynthesis reuse numbered names (``_12756_``) that other cells of the routed top already have.
     - Every added gate and net takes the prefix ``eco13_``, and the new registers keep the patched
       synthesis's names. The check is to count an ECO class of those, with its spoiled input still failing.
     - The ECO stage (prefix); ``make cell-classes-eco`` counts the ECO class, and ``make cell-classes-eco-bad``
       fails on an unnamed cell in the engine and in the ECO'd top.
   * - DR-42
     - high
     - The functional patch took a net of the routed top as a cut point when its values under random
       simulation equalled the reference net's. Nets that differ only for rare values of the registers they
       read pass that test, and the ECO built on them was not equivalent to the patched RTL (the proof ended
       undecided, reporting the next state of the new registers).
     - A candidate cut point is taken only when the two nets agree for every value of the registers, macro
       outputs and inputs that they read, enumerated in full (20 at most); wider cones are copied from the
       patched synthesis instead. The ECO list grew from 52 to 93 cells.
     - ``make equiv-eco`` (equivalent), ``make equiv-eco-bad``; ``make eco-plan-selftest`` on a pair that random
       simulation cannot tell apart; the refused candidates in ``runs/eco_1.3_cells.txt``.
   * - DR-43
     - medium
     - The ECO stage joined each new register to the nearest clock leaf without a limit, and ten of twelve took
       one leaf driven by a ``buf_6``: sign-off's clock-pin slew at the typical corner rose to 153.47 ps
       against 150.
     - Each leaf takes at most two new registers, and the stage fails if a clock pin of a leaf that took one
       is over 150 ps at the typical corner after routing.
     - The ECO stage's report (106.2 ps worst); with ``ECO_LEAF_SINKS=12`` the stage fails at 153.5 ps; the
       ``clocks`` check of the ECO's sign-off.
   * - DR-41
     - low
     - The mutants draw cannot be aimed at the new counter, and at 3 lags the count's bit 5 is never 1.
     - The ECO's configuration lists three faults of the counter, each a patch of the RTL patch: the last slot
       not counted, no clear at the frame's start, and a step at every slot taken.
     - ``[[fault]]`` entries of ``signoff/abingdon_corr_eco.toml``, judged by the whole sign-off run.
   * - DR-44
     - medium
     - Reset would never open the accumulators' upper-bit gates. During reset the staging register holds the
       valid low, so the addend is 0, no carry or borrow occurs and no restart is issued. The bits above the
       split (about 1,620 flops an engine with the split at bit 5) would keep their power-up value however
       long reset lasts, until each word's first restart up to about 256 cycles later. The locked bench would
       pass, because each bank discards its first dump period, but the proof against release 1.0 and the
       four-state reset check would fail.
     - The upper-bit gate opens on a carry, a borrow, a restart or reset, as the row gates open on reset. Its
       enable in ``rtl/engine_accumulator.sv`` includes ``clear``, which the row asserts in reset as well as at
       a restart.
     - ``make prove-engine-release``, which still finds the engine equal to release 1.0, in CI. ``make
       prove-engine-release-bad`` with ``tests/cases/engine_upper_clock_no_clear_change.patch``, a gate that
       neither a restart nor reset opens, which is found not equivalent. The four-state reset check ``make
       check-x`` on the routed netlists.
   * - DR-45
     - medium
     - Gating the bank units and the collection to their dump cycles would stop readout and BIST. Port 1 serves
       the read-modify-write reads and the readout reads through the same 32 capture flops, bank b's readout
       window lies in its idle span, and BIST has no dump cycles. A frame would repeat the last dump read 30
       times, and BIST would fail on all eight banks.
     - Each gate of a bank unit or of the collection opens in exactly the cycles in which its group loads: the
       ``dout1`` capture flops after every port-1 read (dump, readout and BIST), the port-1 request registers
       in dump spans and readout windows, the march registers from each BIST command to the check of its read,
       and each collection stage on the valid of the word entering it. Every one of these gates also opens in
       reset.
     - The testbench's workload, bist and bist_cycles runs and the BIST fault bench. ``make prove-units``
       (``port0_capture``, and ``readout_collect`` through a wrapper), and the bank unit's own proof, ``make
       prove-bank-unit``.
   * - DR-46
     - medium
     - A unit proof against release 1.3 cannot cover the SRAM port gates. In each of the 166 idle cycles of a
       period at 3 lags the gated clock is held where release 1.3 toggles it, so a proof with the macro's clock
       pins as compare points fails, and one without them says nothing of the gates, which carry the largest
       saving (about 28 mW).
     - The clock pins are no compare point of the unit proofs. Each of the 16 port gates carries instead an
       assertion in the bank wrapper, active in every RTL simulation, that the gate is open at every rising
       edge at which its port latches ``csb`` low, BIST and the cycles after reset included. On the netlists,
       which have no assertions, the testbench's data checks and BIST stand in.
     - The proof model ``tests/cases/unit_proofs/sky130_sram_2kbyte_1rw1r_32x512_8.sv``, which leaves the clock
       pins unread. The assertions ``clk0_open`` and ``clk1_open`` in ``rtl/bank_ram.v``, active in every RTL
       simulation, and ``make check-bank-gate-bad``, in which ``tests/cases/bank_gate_early_close.patch`` makes
       the assertion fire. On the netlists, the testbench's data checks and ``make check-bist-netlist``.
   * - DR-47
     - low
     - The plan took a clock enable held at 1 to change only power. Where a gate replaces a hold multiplexer,
       the gate is the only hold, so such a mutant changes the function (an IxQ holding register would follow
       the running sum, and a FIFO word would be overwritten at every write) and the bench catches it.
     - Only gates with a hold behind them give equal mutants: the SRAM port gates, behind which ``csb`` still
       decides the access, and the engine's upper bits, whose next value stays the upper bits plus the carry.
       Only a survivor of that class is proved equal and listed by name.
     - ``make prove-upper-clock`` proves the engine with its upper-bit enables held at 1
       (``tests/cases/engine_upper_clock_mutant.patch``) equal to release 1.0, in CI. The engine's mutants check
       at sign-off left one survivor, mutant 29 (``upper_enable`` of ``rtl/engine_accumulator.sv`` stuck at 1),
       which is exactly that class. The top's mutants check left survivor 101 (the reset value of
       ``port1_read_q`` in ``rtl/bank_unit.sv`` stuck at 1), which opens the read capture gate for one more
       cycle after reset and loads a value that is never used. It is not of that class and stays open, because
       it needs a better test, which is not yet written. Header bit 18 inverted in its flop (DR-23) is no longer
       an equivalent mutant: with the header register behind a clock gate the bench fails on it, so ``make
       prove-header18`` retired.
   * - DR-48
     - low
     - Folding release 1.3's count into the RTL changes the testbench and model, which the lock holds, and a
       reference RTL under ``tests/release_1.3`` would lie outside ``tests/cases``, where the project keeps the
       test inputs that it writes.
     - The lock takes the patched testbench and model, and the fold and the copy of the lock land together.
       Both reference RTL copies stand under ``tests/cases``.
     - Commit ``0193b0e``, with the fold and the lock's copy together. The references
       ``tests/cases/release_1.3`` and ``tests/cases/release_1.0``.
   * - DR-49
     - low
     - The shift SDC of both levels held ``scan_en`` at 1 by case analysis, and ``func`` and ``bist`` at 0, so
       its input delay of 20.0 ns constrained nothing: no mode timed the net from the port to the scan enable
       pins, across the die and into the engines, and the flow's setup false path from it gave a reason that
       did not hold.
     - ``shift`` leaves ``scan_en`` free at both levels and times it against its 20 ns at the 40 ns period;
       ``func`` and ``bist`` still hold it low. The flow's false path keeps its place with a true reason. The
       layout is unchanged.
     - ``make check-scan-enable`` (a step of ``make signoff``, and on the routed levels in CI), which fails
       unless some sign-off mode of each level times every scan enable pin; ``make check-scan-enable-1.4``
       fails on release 1.4's constraints and ``make check-scan-enable-bad`` with ``scan_en`` held high
       (``runs/scan_enable_timing.rst``).
