Top repair split
================

Layout adds 9,733 cells to the top's 18,517 synthesized ones, and 8,343 of them are repair cells
(Cells of the routed levels by class). ``make repair-split`` follows every repair cell of the routed top
through the buffers that the layout added, back to the driver and forward to the loads, and classes it by the
nets that it serves. The figures below are from the routed top of release 1.0 (commit 87fb6d7), laid out
again at 4 threads in a build folder of its own, which gave the same final DEF byte for byte. All trial runs
used 4 threads. Figures through the banks rest on their typical-only view and are estimates.

Split
-----

=============  =====  =====  ============================================================
Class          Cells  Nets   Largest parts
=============  =====  =====  ============================================================
bank units     2,667  1,386  read-modify-write adder and its ``din0`` nets, about 1,170;
                             nets of the bank units' registers, 605
dump streams   2,553  1,289  readout FIFO 1,641, collection and sequencer about 820,
                             engine dump pins 91
other          1,604    632  IxQ accumulators 971, schedule 297, BIST 217, scan chains 119
sample bus       801    201  forward stage 2 to stage 3 and the staging registers, 441
scan enable      664      1  the ``scan_en`` tree
reset             54     14
total          8,343  3,523  equal to the top's repair count of the cell classes
=============  =====  =====  ============================================================

The generated records are ``runs/repair_split_before.txt`` and ``runs/repair_split.txt``. The flow is
unchanged at the end of this work, so both hold the same split.

Cause
-----

Every repair cell but 194 comes from the place stage. The scan stage's DEF has none, and the placed DEF
already holds all 7,692 ``rebuffer`` cells, 417 ``load_slew``, 6 ``max_cap``, 3 ``wire`` and the 31 split
ties (8,149). The clock tree, global route and ECO stages add 57 more, and antenna repair 137. The
``rebuffer`` cells come from the repair pass of the timing-driven placement, which the router runs at an
overflow of about 0.3 and keeps. It added 46,437 um2 of cells, 25.1% of the placed area, and reported that
its estimates lead wires round places where every layer of one direction is closed, which over the banks and
engines leaves only met5 east to west. The explicit repairs after it added 315 and 111 buffers. The lines are
kept in ``tools/logs/top_place_repair.txt``.

The pass repairs limits, not the clock. Letting placement trade slack for area left 8,133 repair cells, and
barring inverters from the pass 8,285. When a scratch copy kept none of the pass's changes, the plain repair
on the finished placement found 2,351 slew and 1,236 capacitance violations and inserted 4,134 buffers, so
about half of the pass's cells repair limits that the finished placement breaks too. The rest is margin
that the layout needs: that copy left setup at -0.591 ns at placement (``din0`` of bank 0 and the IxQ sums),
and after detailed routing 116 pins had slews of up to 1.54 ns, at the buffers that global-route repair had
put at the junctions of the west strip with both inner channels (x = 70 to 136 um, y = 622 and 1,300 um).
With the later stages' 10% margins at placement as well, global-route repair ended at -1.813 ns with slews of
2.6 ns in the west strip (IxQ and input stage). The west strip, 62.6 um wide, holds the input stage, decoder,
schedule and IxQ in half of its rows, carries the west-side nets of banks 0 and 1, and admits no buffer of
another unit. It is the congestion report's tightest place (capacity 23, usage 25 at (62, 1,283) um).

The bank units are the largest class. Their nets run round the bank, whose outline blocks met1 to met4,
through the 60-um gaps, which hold no cells, so the repeaters gather at both ends. The picture of the repair
cells (``openroad`` ``read_def`` and ``save_image``) shows them along every bank's ``dout1`` edge and in the
die-edge strips at the ``din0`` ends. The 32-bit adder itself spreads along the 683-um bank edge, since its
inputs come from the ``dout1`` capture flops and its outputs go to ``din0`` on the far side, and its carry
chain was buffered inside (placement path of the scratch copy)::

    u_bank0.add_first_q/Q         0.807
    _13641_ (inv_12, fanout 29)   0.970
    carry chain, 4 buffers        7.764
    u_bank0 ... u_sram/din0[22]   slack -0.591 ns

Control bits such as ``add_first_q``, the dump word's sign bit and ``bist_sel_q`` fan out along the bank and
to the multiplexers on both sides of the macro. This follows from the pin map and from the bank unit's place
beside ``dout1``, which the specification fixes. The write register in the die-edge strip that the
specification allows (latency 5) would turn the ``din0`` nets into local ones, but it is a change of the RTL.

The readout FIFO's 2,233 flops (92,148 um2 with scan flops) fill the south channel from x = 1,413 to
2,946 um, and each write-data bit reaches 111 to 132 loads over 1.1 mm. At 178 um of channel height the
FIFO cannot be much shorter.

Trials
------

Each trial changed only the top's floorplan or placement in a scratch copy and was judged at placement
first. Unrelated small changes move the count by about 5% either way, so only larger steps count.

=======================================  ==========  =========  ============================================
Trial                                    Repair at   WNS at     Routed
                                         placement   placement
=======================================  ==========  =========  ============================================
release 1.0 flow                         8,149       +0.371     8,343, WNS +0.699, hold +0.106, clean
bank units held to a band along dout1    8,758       +0.760     not run
readout FIFO region (1,113 x 138 um)     8,459       +0.507     not run
pass's changes not kept                  4,511       -0.591     116 slews up to 1.54 ns; ECO made 180
same, with 10% margins at placement      4,439       -0.605     global route -1.813 ns, slews 2.6 ns
only the pass at overflow 0.18 kept      7,803       -0.019     not run
``scan_en`` setup untimed at placement   8,667       +0.385     not run
read-data nets kept from repair          8,065       +0.299     ECO left 48 slews and 3 ``dout1`` pins at
                                                                their 27.6 fF limit, WNS +0.169
IxQ region in the north channel          7,743       +0.571     engine 0's dump nets cross it, ECO left 45
                                                                slews, WNS +0.012
same, 30-um band on the engine side      7,585       +0.223     WNS +0.966, hold +0.073, clean, but clock
                                                                spread 0.319 ns, 589 leaf delay cells and
                                                                318 cells of rebuilt logic
IxQ region in the south channel, bands   not split   +0.189     8,274, WNS +0.490, hold +0.053, clean,
                                                                spread 0.260 ns, 136 leaf delay cells
=======================================  ==========  =========  ============================================

Moving the IxQ out of the west strip cut its own repair from 957 to 405 cells at placement (north) and from
971 to 684 routed (south), but the sample bus
grew by up to 260 (the word bus now runs to the channel), the channel's clock leaves needed many more delay
cells, and in the north channel the tree's spread came out over the specification's 300 ps. No trial gave a
clean routed top with clearly fewer cells, so the flow is left as it was.

Read data
---------

The routed top has a repair buffer at the pin on 67 of the 512 read-data nets (``dout0`` and ``dout1``), 84
repair cells in all on these nets, where the specification allows no cell between the pin and its capture
flop.
Sign-off does not look at it. Keeping those nets from repair (trial above) left three ``dout1`` pins at
their load limit, so the capture flops also need to be held beside their pins before this can be enforced.

Sign-off
--------

``signoff run signoff/abingdon_corr.toml --only lock,macros,grid,routing,antenna,constrained,sdc,slack -j 4
--out build/signoff_top_trial`` on the unchanged top gave SIGNOFF PARTIAL with all 8 checks passed, router
violations 0, setup slack +0.75 ns and hold slack +0.091 ns, in 4 min 52 s.

Not checked
-----------

No trial layout went through sign-off. The clock spread of the trials is the flow's own figure, not
sign-off's. The split of rebuilt logic cells (the IxQ north trial with a band) was not read, because the
split stopped on them. It now takes them as logic, which no routed layout has tried yet. The effect of the
smaller engine of release 1.1 was not tried: its inner channels grow, which gives the FIFO and a moved IxQ
more height.
