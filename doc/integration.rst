Abingdon-CORR integration notes
===============================

Abingdon-CORR is handed to chip integration as one hardened top level, ``abingdon_corr``, that contains four
placed copies of the hardened engine ``corr_engine`` and eight SRAM macros. The ports, budgets and frame
format are those of the interface specification, and the receiver wiring is that of the receiver map.

Hand-off views
--------------

``make views`` builds the views of both levels from the routed databases into ``build/<level>/views``. From
release 1.4 the top's views are again those of ``build/abingdon_corr``, because release 1.3's trailer count is
now part of the top's RTL.

===========================================  ==========================================================
File                                         Content
===========================================  ==========================================================
``abingdon_corr.gds``                        the top with the engines' and the banks' layouts merged in
``abingdon_corr.lef``                        the top's abstract (signal pins on met2 at the south edge and
                                             on met3 at the west and east edges, supply pins on met5)
``abingdon_corr_<corner>.lib``               timing views at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
``abingdon_corr.v``                          the routed netlist, engines and banks as instances
``abingdon_corr_<slow|typical|fast>.spef``   parasitics of the top, engines as instances
``abingdon_corr_<func|bist|shift>.sdc``      the constraints of each mode
``corr_engine.*``                            the same views of the engine, with the constraints of
                                             ``func`` and ``shift``, whose abstract and timing views are
                                             the ones the top was built with
===========================================  ==========================================================

Each timing view is written in a session with one corner loaded, from constraints without the input driver,
so that a view's arcs do not carry the slow clock-to-output or the clock port's driver.

``make check-views`` reads every view back once, as an integrator would, and writes
``runs/views_readback.txt``. It takes the views as they stand and rebuilds nothing, and ``make signoff``
runs it after building the views. Each level is read in a router session of its own, against the PDK's own
technology LEF (``sky130_fd_sc_hd__nom.tlef``), cell LEF and cell Liberty of each corner rather than the
flow's copies. The top also reads the bank's LEF and Liberty from ``build/sram`` and the engine's abstract
and timing views. Each parasitics file and each constraints file is read on a fresh link of the netlist.
Any warning or error of a read fails its item, as does a missing file, item or session. The GDS files are
read with KLayout. The read-back checks names, counts and directions only. Timing, layout against netlist
and DRC are left to sign-off and the flat timing check.

====================  ==========================================  ==========================================
Item                  ``corr_engine``                             ``abingdon_corr``
====================  ==========================================  ==========================================
Netlist, linked       21,805 instances of 141 cells, 95 ports     25,710 instances of 171 cells, 236 ports,
                                                                  4 ``corr_engine`` and 8 banks
Abstract              703.34 x 560.32 um, 95 signal pins,         3,104.08 x 1,923.04 um, 236 signal pins,
                      ``VPWR`` and ``VGND``                       ``VPWR`` and ``VGND``
Timing views          95 pins in each of the three                236 pins in each of the three
Parasitics            every driver with a load annotated in       every driver with a load annotated in
                      each of the three                           each of the three
Constraints           ``func``, 292 commands, and ``shift``,      ``func`` and ``bist``, 725 commands each,
                      291, ``clk`` at 10.0 and 40.0 ns            ``shift``, 716, ``clk`` at 10.0, 10.0 and
                                                                  40.0 ns
GDS                   top cell ``corr_engine``, 157 cells         top cell ``abingdon_corr``, 369 cells,
                                                                  4 ``corr_engine`` and 8 banks
====================  ==========================================  ==========================================

In the read-back of the release build (``runs/views_readback.txt``, from the ``make signoff`` run named
in the README) every item passed, with no warning from any read and no unmatched object. The pins of every
abstract and timing view match the netlist's ports by name and direction. The drivers that carry no
parasitics drive no wire: none in the engine, and at the top its 33 tie cells and 80 outputs without a load,
as the read-back counts them. No cell of either GDS is unresolved or empty, and the engine cell inside the
top's GDS has the outline and instances of the engine's own GDS. The engines are placed unrotated with their
origins at x = 100.28, 843.64, 1,587.00 and 2,330.36 um and y = 681.92 um. The south banks are unrotated and
the north banks mirrored about the x axis.

The read-back also holds every rectangle of each level's abstract and every layer of its GDS inside the
abstract's outline (item ``outline``). ``--levels corr_engine`` reads the engine's views alone, before the
top has any.

``make check-views-bad`` shows that the read-back fails on a damaged copy of one input of the top, each
written to ``build/views_readback/bad``:

* the ``func`` constraints with one more command, an input delay on the port ``smp_in_spare``, which does
  not exist, fail as one unmatched object;
* the netlist without ``u_bank3.u_bank_ram.u_sram`` fails its link with 7 banks of 8 and 64 nets without a
  driver, and each parasitics file then fails on the pins of that bank (369 at the slow corner);
* the GDS without one bank fails with 7 banks of 8.

``make check-views-outline-bad`` reads the engine alone with one rectangle of its abstract and one met1 shape
of its GDS moved 0.24 um beyond the south edge, and the ``outline`` item fails on both. The abstract and GDS of
release 1.1, whose outline was its core, fail the same item with 133 of 1,097 rectangles and 17 GDS layers
beyond the outline, by up to 0.24 um.

Engine abstract
---------------

The engine's abstract, ``build/corr_engine/views/corr_engine.lef``, is the view that the top was placed and
routed with. Its 95 signal pins lie on met2 at the north and south edges only, each 0.14 um wide and 0.49 um
deep, so the top reaches every pin on met2 from outside the outline. The supply pins are seven ``VPWR`` and
seven ``VGND`` straps on met4, 1.60 um wide and alternating 50 um apart, which the top's met5 straps join by
vias. The obstructions cover li1 to met4 over the whole outline, with windows around the signal pins on met2,
while on met4 only the straps themselves are open. met3 is closed and met5 is free, so the top can route
across an engine on met5 alone.

The tables below are generated by ``scripts/lef_pins.py`` from that LEF (``make engine-abstract-table``).

.. include:: engine_abstract.inc

Every shape of the abstract and of the engine's GDS lies inside the outline, because the engine's rows keep
one site from it at the west and east edges and one row at the south and north edges. The engine can
therefore abut anything outside its outline. The top keeps 40.02 um between engines and 218.82 um between an
engine and its south banks and its north banks.

Engine budgets and flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine's port budgets are those of the specification's engine budgets. They count from the mean clock
arrival at the registers, with 0.3 ns setup and 50 ps hold uncertainty and a minimum delay of 0.0 ns at every
port. The top's ``bist`` mode reaches the engines as ``func``. The table sets each budget beside the worst
functional path across the engine boundary in the flat timing record of the ``make signoff`` run of commit
``36cc5f8`` (both levels from their sign-off netlists and parasitics). That record's functional rows leave
out scan data and ``scan_en``. It splits each path at the engine pin into the part outside the engine,
counted from the launching register's clock pin, the wire across the boundary, and the part inside the engine
up to the capturing pin. Delays are in ns. The ``func`` and ``bist`` rows of the record are equal in every
figure and share a row here.

==========  =========  ========================  ============  =====  ======  =============================  =======  =====  ======
Mode        Direction  Budget                    Corner        Check  Slack   Engine pin                     Outside  Wire   Inside
==========  =========  ========================  ============  =====  ======  =============================  =======  =====  ======
func, bist  into       input 6.0, inside 3.7     ss_100C_1v60  setup  5.446   ``u_engine0/smp_data[0]``      2.507    0.001  0.945
func, bist  into       minimum 0.0               ss_100C_1v60  hold   0.766   ``u_engine2/smp_data[7]``      0.648    0.001  0.301
func, bist  into       input 6.0, inside 3.7     ff_n40C_1v95  setup  8.286   ``u_engine0/smp_data[0]``      0.830    0.001  0.349
func, bist  into       minimum 0.0               ff_n40C_1v95  hold   0.214   ``u_engine2/smp_data[7]``      0.210    0.001  0.096
func, bist  out of     output 6.0, inside 3.7    ss_100C_1v60  setup  6.172   ``u_engine2/dump_a_data[5]``   1.704    0.001  0.965
func, bist  out of     minimum 0.0               ss_100C_1v60  hold   1.010   ``u_engine3/dump_a_data[5]``   0.525    0.001  0.866
func, bist  out of     output 6.0, inside 3.7    ff_n40C_1v95  setup  8.578   ``u_engine2/dump_a_data[5]``   0.576    0.000  0.348
func, bist  out of     minimum 0.0               ff_n40C_1v95  hold   0.238   ``u_engine3/dump_b_data[11]``  0.165    0.001  0.321
shift       into       input 20.0, inside 19.7   ss_100C_1v60  setup  35.446  ``u_engine0/smp_data[0]``      2.507    0.001  0.945
shift       into       minimum 0.0               ss_100C_1v60  hold   0.766   ``u_engine2/smp_data[7]``      0.648    0.001  0.301
shift       into       input 20.0, inside 19.7   ff_n40C_1v95  setup  38.286  ``u_engine0/smp_data[0]``      0.830    0.001  0.349
shift       into       minimum 0.0               ff_n40C_1v95  hold   0.214   ``u_engine2/smp_data[7]``      0.210    0.001  0.096
shift       out of     output 20.0, inside 19.7  ss_100C_1v60  setup  36.172  ``u_engine2/dump_a_data[5]``   1.704    0.001  0.965
shift       out of     minimum 0.0               ss_100C_1v60  hold   1.010   ``u_engine3/dump_a_data[5]``   0.525    0.001  0.866
shift       out of     output 20.0, inside 19.7  ff_n40C_1v95  setup  38.578  ``u_engine2/dump_a_data[5]``   0.576    0.000  0.348
shift       out of     minimum 0.0               ff_n40C_1v95  hold   0.238   ``u_engine3/dump_b_data[11]``  0.165    0.001  0.321
==========  =========  ========================  ============  =====  ======  =============================  =======  =====  ======

The inside part is set by the engine's own layout, and the engine's sign-off holds every port to its
budget. On the worst paths above it is at most 0.965 ns (to ``dump_a_data[5]`` at the slow corner) against
the 3.7 ns. The outside part is the top's and is what another placement of the engine changes. It leaves out
the clock skew between the levels, which the 6.0 ns include at up to 0.3 ns, so the top's side of a path is
within budget while its outside part stays under 5.7 ns, less the setup time of the top's register that
captures an engine output. On the worst paths it is at most 2.507 ns
(from the sample fan-out register to ``smp_data[0]`` at the slow corner). Hold is met on every functional
path across the boundary, by at least 0.214 ns at the fast corner. The scan data paths, which the table leaves
out, run between the top's scan ports and the engines and are bound by the top's port budgets. Their worst
setup slack in the record is 1.362 ns out of ``u_engine2`` at the slow corner, in ``func``. In ``shift`` the
worst path into the engines is that of ``scan_en``, with 10.602 ns of slack at the slow corner.

Supplies
--------

The supplies are ``VPWR`` and ``VGND``. The SRAMs' ``vccd1`` and ``vssd1`` are joined to them inside the
top. The top's met5 straps cross the whole die and are its supply pins; the chip's grid joins them on met5.
The static drop measured at sign-off is 2.60 mV at the top and 0.44 mV in an engine in the ``make signoff``
run of release 1.4's commit ``5442472`` (``runs/ir_share.txt``), with 4 mW taken for each bank.

Clock and reset
---------------

``clk`` is the only clock. It enters at mid-west and reaches every register and bank clock pin of the top and
the engines between 4.63 and 4.90 ns after the pin at the slow corner, and between 1.70 and 1.84 ns at the
fast corner, through the trunk that the specification's Clocking section gives (release 1.4, clock skew
record). The engines are balanced into that tree from their own insertion delay, 1.86 to 1.99 ns from the pin
to the registers at the slow corner (the minimum and maximum clock tree paths of the release 1.4 engine's
timing view at an input slew of 0.1 ns). ``rst_n`` is synchronous to ``clk``, registered at the west edge, and must be low for at
least four edges.

From release 1.4 each of the 16 bank clock pins ``clk0`` and ``clk1`` is driven by a clock gate of its own
beside the macro (``u_bank``\ N\ ``.u_bank_ram.u_clk0_gate`` and ``u_clk1_gate``), which the tree reaches in
place of the pin. A gate is open at every edge at which its port is accessed, at the edge after each port-0
write, throughout reset and while ``scan_en`` is high, and holds its pin low in every other cycle.

Scan
----

Every flop is a scan flop (``sky130_fd_sc_hd__sdfxtp``) on one of 28 chains. Each chain runs from its
``scan_in`` bit to the same bit of ``scan_out``, shifts on the rising edge of ``clk`` while ``scan_en`` is
high, and has no lockup latch, because all its flops are on one clock. Clock gates take ``scan_en`` as their
test enable, so they pass the clock while shifting. ``scan_en`` is buffered in a tree at each level.

==============  ===========================  ==========================  ===============================
Chains          Ports                        Flops                       Order
==============  ===========================  ==========================  ===============================
engine k, 0-5   ``scan_in[6k+i]``,           530 (chain 5: 525), 3,175   stitched inside the engine by
                ``scan_out[6k+i]``           an engine                   location
top, 24-27      ``scan_in[24+i]``,           1,672 (chain 27: 1,669),    stitched by location across the
                ``scan_out[24+i]``           6,685 in all                top, west to east
==============  ===========================  ==========================  ===============================

Test conditions
~~~~~~~~~~~~~~~

``scan_en`` must be held low in ``func`` and ``bist`` and high while the chains shift. The constraints of
each mode (``constraints/abingdon_corr_func.sdc``, ``abingdon_corr_bist.sdc`` and
``abingdon_corr_shift.sdc``, all built on ``abingdon_corr_common.sdc``) hold it low by case analysis in
``func`` and ``bist``. In ``shift`` it is free, so that its change between shift and capture is timed against
its 20.0 ns, from the port to every scan enable pin of both levels. The layout stages read a merged variant
in which ``scan_en`` is free, so that repair also sees the shift paths and their hold; its setup there is left
to ``shift``. In the ``make signoff`` run of commit ``36cc5f8`` the port reached all 20,736 scan enable pins
of the top and its engines within 9.76 ns at the slow corner, with setup slack of at least 8.53 ns and hold
slack of at least 0.34 ns at the fast corner (``runs/scan_enable.txt``, ``runs/flat_timing.txt``). In ``shift`` the clock is 40 ns (25 MHz) on the same pin and tree, with the same setup
uncertainty (0.3 ns) and hold uncertainty (50 ps) as in the other modes. Every port then has half the period
as its budget, counted from the mean clock arrival at the top's registers, with minimum delays of 0 ns. As in
the other modes, every input is driven by a ``sky130_fd_sc_hd__buf_4`` and every output drives 10 fF.

=========================================================  ===========  ============
Top-level ports in ``shift``                               Input delay  Output delay
=========================================================  ===========  ============
``scan_en``, ``scan_in``                                   20.0 ns
``scan_out``                                                            20.0 ns
``rst_n``, ``smp_in_*``, ``rd_ready``, ``bist_en``         20.0 ns
``fwd_*``, ``rd_valid``, ``rd_last``, ``rd_data``                       20.0 ns
``bist_done``, ``bist_pass``                                            20.0 ns
=========================================================  ===========  ============

The engine's ports have the same 20.0 ns in ``shift``, as its budgets in the specification give.

Chain order
~~~~~~~~~~~

The place stage stitches the chains by location (``flow/scan_stitch.tcl``) and writes their order to
``build/<level>/scan_chains.tsv``, which the test pattern generator needs. ``make views`` does not copy the
file into the views, so it is taken from the build folder of each level. It is tab-separated text with the
header line ``chain``, ``position``, ``flop`` and one line per flop.

========  ========================================================================================
Column    Content
========  ========================================================================================
chain     the scan port bit of the level: 24 to 27 in the top's file, 0 to 5 in the engine's
position  0 for the flop whose scan input is ``scan_in[chain]``, up to L - 1 for the flop that drives
          ``scan_out[chain]``, in a chain of L flops
flop      the instance name in the layout, with the hierarchy flattened by dots and a backslash
          before each bracket (without the backslashes, the instance's escaped name in the netlist)
========  ========================================================================================

The first lines after the header of the top's file and of the engine's file in the release build are these
(one tab between fields):

::

   24  0  u_ixq_accumulator.sum_q\[2\]\[27\]$_DFF_P_
   0   0  g_row_b\[12\].u_row.g_word\[5\].u_accumulator.upper\[6\]$_DFF_P_

The top's file lists only the top's own chains 24 to 27. The engine's file lists the six chains of one engine,
and chain c of engine k is top-level bit 6k + c, made of the flops of that file inside ``u_engine<k>``. A
chain of L flops returns ``scan_in`` at ``scan_out`` exactly L edges later, so after L shift edges the bit
applied first is held at position L - 1 and the bit applied last at position 0.

Shift check
~~~~~~~~~~~

``make check-scan`` runs ``scripts/scan_shift.py`` on the routed netlists of both levels
(``build/<level>/final.v``) and both chain files. The check fails unless every flop of each netlist is a scan
flop on exactly one listed chain, the files hold chains 24 to 27 and 0 to 5 (28 in all), and no chain is longer
than 2,000 flops. It then simulates the top netlist with its four engines in shift (``scan_en`` high, 40 ns
clock), with the PDK's cell models and a unit delay on each flop, and shifts into all 28 chains at once a
pattern 64 bits longer than the longest chain: a walking one, then 0110 words, then a pseudo-random sequence of
each chain's own. Every ``scan_out`` must return its pattern delayed by exactly the listed length and at no
other delay. ``runs/scan_shift.txt`` records the run on the routed netlists and chain files of the last
sign-off run (its checksums match the chain files quoted above): a pass, 19,385 flops in 28 chains, the
longest of 1,672 flops, every chain at its listed length. The ``--bad`` option breaks one link of engine chain
2 in a copy of the engine netlist. Its last run (``runs/scan_shift_bad.txt``, on the placed netlists) found
chains 2, 8, 14 and 20 one flop short and failed. Capture and pattern generation are not part of this
hand-off.

BIST
----

The BIST controller sits at the centre of the south inner channel and broadcasts the march to all eight bank
units at once. Each bank unit multiplexes the march onto its macro's inputs, captures ``dout1`` straight from
the pin and compares it; a unit in the die-edge strip under the macro's ``dout0`` pins captures and compares
port 0 and returns one fail bit. The march is March C- on a solid and then a checkerboard background, with
port 1 reading two addresses ahead of port 0's write, as the function does.

Run length
~~~~~~~~~~

The test controller raises ``bist_en`` and holds it. Let X be the edge at which the BIST controller, out of
reset and not in BIST, samples ``bist_en`` high (the port goes straight to the controller's state register).
The run then takes these edges:

========================================================  ============================  ======
Phase                                                     Edges                         Length
========================================================  ============================  ======
drain of the read-modify-write and readout pipelines      X + 1 to X + 48               48
March C- on the solid background                          X + 49 to X + 5,168           5,120
March C- on the checkerboard background                   X + 5,169 to X + 10,288       5,120
return of the fail bits from the bank and capture units   X + 10,289 to X + 10,304      16
========================================================  ============================  ======

On each background the six elements of March C- cover the 512 addresses. The first (w0) and the last (r0)
take one edge an address, and the four read-write elements two (the read, then the write), so a background
takes 2 x 512 + 4 x 1,024 = 5,120 edges. ``bist_done`` and ``bist_pass`` are set at edge X + 10,304, so the
run takes 10,304 cycles from X (103.04 us at 100 MHz). In the testbench's ``bist`` run (``+test=bist``, seed
1, 43,658 edges, BENCH PASS), a monitor of the controller's state, added to the simulation for this
measurement and not part of the bench, saw the march start at X + 48, the return start at X + 10,288 and
``bist_done`` rise at X + 10,304, in both marches that the run takes to the end. The BIST fault bench prints
10,305 edges for every march, because it counts edge X as well.

Pass and done
~~~~~~~~~~~~~

``bist_pass[b]`` belongs to bank b, which integrates one stream of engine k = b div 2:

================  ===========  ==================  =======================
Bit               Bank         Stream              Place
================  ===========  ==================  =======================
``bist_pass[0]``  ``u_bank0``  A of ``u_engine0``  north of the engine row
``bist_pass[1]``  ``u_bank1``  B of ``u_engine0``  south of the engine row
``bist_pass[2]``  ``u_bank2``  A of ``u_engine1``  north of the engine row
``bist_pass[3]``  ``u_bank3``  B of ``u_engine1``  south of the engine row
``bist_pass[4]``  ``u_bank4``  A of ``u_engine2``  north of the engine row
``bist_pass[5]``  ``u_bank5``  B of ``u_engine2``  south of the engine row
``bist_pass[6]``  ``u_bank6``  A of ``u_engine3``  north of the engine row
``bist_pass[7]``  ``u_bank7``  B of ``u_engine3``  south of the engine row
================  ===========  ==================  =======================

``bist_done`` and all of ``bist_pass`` are cleared at edge X, so they read 0 from X + 1, and the march's
first command clears the fail flags of every bank unit and port-0 capture unit. At X + 10,304 ``bist_done``
rises and each ``bist_pass[b]`` is set if neither port of bank b gave a mismatch. Both then hold until the
next X or a reset, which also clears them. If ``bist_en`` is sampled low at X + 10,304 or earlier, the
march stops and ``bist_done`` and ``bist_pass`` stay 0. ``bist_pass`` has a meaning only while ``bist_done`` is high.

A failing bank therefore shows as ``bist_done`` high with its ``bist_pass`` bit low. The bit covers both
ports, so the ports tell neither which port nor which address failed. The BIST fault bench
(``tests/bist_fault_tb.sv``, with the faulty macro model ``tests/cases/faulty_bank_sram.v``) makes banks
fail on purpose, and sign-off runs it with the cases in the ``[[extra_bench]]`` table of
``signoff/abingdon_corr.toml``. Each case, run on its own, printed:

===============================  =====================================================================
Fault (``+fault``, banks)        Printed
===============================  =====================================================================
``stuck1``, bank 3               ``first march: bist_done 1 bist_pass f7 after 10305 edges``
``stuck0``, bank 3               ``first march: bist_done 1 bist_pass f7 after 10305 edges``
``coupling``, bank 3             ``first march: bist_done 1 bist_pass f7 after 10305 edges``
``port0``, banks 0, 2, 5, 7      ``first march: bist_done 1 bist_pass 5a after 10305 edges``
``port1``, banks 1, 3, 4, 6      ``first march: bist_done 1 bist_pass a5 after 10305 edges``
``intermittent``, bank 3         ``first march: bist_done 1 bist_pass f7 after 10305 edges``, then
                                 ``second march: bist_done 1 bist_pass ff after 10305 edges``
``none``, expecting bank 3       ``FAIL first march: bist_pass ff, expected f7`` and BENCH FAIL, as it
                                 must
===============================  =====================================================================

Every case with a fault ended with PASS and BENCH PASS. The ``port0`` and ``port1`` cases were also run on
the other four banks (``+fault_banks=5a`` and ``a5``), which gave ``a5`` and ``5a``.

Exit
~~~~

Lowering ``bist_en`` ends BIST, whether the march is complete or not. The interrupted integration gives no
frame, the readout resumes with the integration that starts at the first dump-period boundary at least 16
edges after ``bist_en`` falls, and forwarding continues throughout.
