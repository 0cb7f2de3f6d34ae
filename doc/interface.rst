Abingdon-CORR interface specification
=====================================

Abingdon-CORR is seen from outside as one synchronous block on ``clk``. A stream of 64-bit sample words
enters on the west edge and leaves unchanged on the east edge, the integrated frames leave on a 32-bit
valid/ready port on the east edge, and memory BIST and scan are controlled from the south edge. The only
programmer-visible register set is the configuration that in-band packets write. Status is reported in the
header and trailer of each frame and on the BIST outputs.

Edges are numbered as in the specification's Top-level timing reference: edge -2 is the first edge at which
``rst_n`` is sampled high after a reset, and a word sampled by the input stage at edge T has sample time T.
An output driven after edge t is sampled by its receiver at edge t + 1. Every rule that the specification
already gives edge by edge is referred to by its section there.

Ports
-----

===================  ===  =====  =====  =================================================================
Port                 Dir  Width  Edge   Function
===================  ===  =====  =====  =================================================================
``clk``              in   1      west   the only clock, 100 MHz (25 MHz in scan shift)
``rst_n``            in   1      west   reset, active low, synchronous to ``clk``
``smp_in_valid``     in   1      west   the word on ``smp_in_flag`` and ``smp_in_data`` is valid
``smp_in_flag``      in   1      west   the word is a configuration packet
``smp_in_data``      in   64     west   16 receivers, 4 bits each, or a configuration packet
``fwd_valid``        out  1      east   ``smp_in_valid`` forwarded
``fwd_flag``         out  1      east   ``smp_in_flag`` forwarded
``fwd_data``         out  64     east   ``smp_in_data`` forwarded
``rd_valid``         out  1      east   a frame word is offered
``rd_last``          out  1      east   the offered word is a trailer
``rd_data``          out  32     east   frame word
``rd_ready``         in   1      east   the receiver takes the offered word
``bist_en``          in   1      south  requests memory BIST while high
``bist_done``        out  1      south  the march has completed
``bist_pass``        out  8      south  bit b: bank b gave no mismatch
``scan_en``          in   1      south  scan shift enable, static outside ``shift``
``scan_in``          in   28     south  scan chain inputs
``scan_out``         out  28     south  scan chain outputs
===================  ===  =====  =====  =================================================================

Every input is sampled at the rising edge of ``clk``. None of ``rd_valid``, ``rd_last`` and ``rd_data``
depends on ``rd_ready`` within a cycle, since the port budgets of 5.0 ns on both leave no time for such a
path. Only the readout port has flow control. The input stage takes
a word at every edge at which ``rst_n`` is sampled high, and ``fwd_*`` has no ready.

Sample input and forwarded stream
---------------------------------

==================  =================  ======================================================================
``smp_in_valid``    ``smp_in_flag``    Word
==================  =================  ======================================================================
0                   any                empty, carries nothing
1                   0                  sample word
1                   1                  configuration packet
==================  =================  ======================================================================

Receiver r (0 to 15) occupies ``smp_in_data[4r+3:4r]``. Bits 1:0 of the field are I and bits 3:2 are Q, and
in each 2-bit component bit 1 is the sign (1 is negative) and bit 0 the magnitude (1 means 3, 0 means 1).

Every accepted word, empty words and packets included, is driven on ``fwd_valid``, ``fwd_flag`` and
``fwd_data`` after edge T + 2, so the detector samples it at edge T + 3. The latency is the same in ``func`` and
``bist`` and for every word. While ``fwd_valid`` is low, ``fwd_flag`` and ``fwd_data`` have no meaning.

Configuration packet
--------------------

The configuration packet is the only register write. It is also forwarded east like any other word.

=============  ======  =======  ==========================================================================
Bits           Field   Reset    Meaning
=============  ======  =======  ==========================================================================
12:0           N       8        integration length in dump periods of 256 cycles, 8 to 4,096
13             enable  1        readout enable: 1 gives a frame for the integration
63:14          none             ignored
=============  ======  =======  ==========================================================================

====================================  ==============================================================
Rule                                  Outcome
====================================  ==============================================================
8 <= N <= 4,096                       accepted, and it replaces any accepted packet not yet applied
N < 8 or N > 4,096                    rejected whole (neither N nor the enable is taken). The header of the
                                      frame of the integration that it was aimed at has bit 28 set
Packet of sample time T               reaches the decoder at edge T + 2 and is aimed at the first
                                      integration boundary B with B >= T + 3
Applied                               N and the enable hold for the whole integration that starts at B
====================================  ==============================================================

Integration boundaries follow from the lengths as given under Schedule and integrations. After a reset,
integration 0 starts at edge 256, so a packet sampled at edge -2 to 253 sets integration 0.

Readout port
------------

A word is transferred at every edge at which ``rd_valid`` and ``rd_ready`` are both high. While ``rd_valid``
is high and ``rd_ready`` low, the sender holds ``rd_valid``, ``rd_last`` and ``rd_data`` unchanged until the
word is transferred. ``rd_ready`` may change at any edge. While ``rd_valid`` is low, ``rd_last`` and
``rd_data`` have no meaning.

The words of one frame are sent in order, and frames follow one another with no words between them. Only
the trailer has ``rd_last`` high.

Frame format
~~~~~~~~~~~~

With ``M = 30 * LAGS`` (90 at 3 lags), a frame has ``8M + 18`` words, numbered f = 0 to ``8M + 17``.

=====================  ===================================================================================
Word f                 Content
=====================  ===================================================================================
0                      header
1 to 8M                bank word w of bank b, where slot ``j = (f - 1) div 30``, ``b = j mod 8`` and
                       ``w = 30 (j div 8) + (f - 1) mod 30``
8M + 1 to 8M + 16      IxQ word of receiver ``f - 8M - 1``
8M + 17                trailer, with ``rd_last`` high
=====================  ===================================================================================

==========  ======================================================================================
Header bit  Field
==========  ======================================================================================
31:29       3'b101
28          a configuration packet aimed at this integration was rejected
27:21       frames dropped, and integrations cancelled by BIST, since the previous header, saturating
            at 127
20:13       integration number n, modulo 256
12:0        integration length N of this integration
==========  ======================================================================================

===========  =====================================================================================
Trailer bit  Field (release 1.3)
===========  =====================================================================================
31:29        3'b110
28:7         0
6:1          number of zero-filled slots of this frame, the last slot included: 0 to ``8 LAGS + 1``
0            overrun: at least one slot of this frame was zero-filled; equals "bits 6:1 not zero"
===========  =====================================================================================

Bits 6:1 count every bank slot of the frame sent as 30 words of 0, and the last slot when it sends 16 words of
0 in place of the IxQ words, whatever the cause: the bank's half reused, the IxQ registers reloaded, or BIST
stopping the readout. A frame that loses only its IxQ words reads 1, a frame that BIST stops before its slot c
(``0 < c < 8 LAGS``), with no slot before c zero-filled, reads ``8 LAGS + 1 - c``, and a frame with every slot zero-filled reads ``8 LAGS + 1``
(25 at 3 lags, 57 at 7); the 6-bit field never saturates. A frame cut short by a reset has no trailer. Nothing
else in any frame differs from release 1.2, which sends 0 in bits 28:1 and the same bit 0.

A bank word is a 32-bit two's-complement sum, and it decodes as follows. Bank b holds stream ``b mod 2`` (0 is
stream A) of engine ``k = b div 2``. Word w belongs to row ``w div (2 LAGS)`` of that stream, and so to
baseline ``i = row + 15 (b mod 2)`` of the package ``corr_map_pkg``, whose receivers are
``PORT_RECEIVER[k][PAIR_FIRST[i]]`` and ``PORT_RECEIVER[k][PAIR_SECOND[i]]`` (the second one is conjugated,
as the receiver-to-port map states). Its lag is ``l = (w mod (2 LAGS)) div 2 - H`` and it is the real part
for even w and the imaginary part for odd w. Its value is half of the lag sum over the sample times given
under Integrations in a bank.

An IxQ word is the 32-bit two's-complement sum of ``I_r * Q_r`` (not halved) over the valid sample words of
sample times ``B_n`` to ``B_{n+1} - 1``, as given under Zero-lag IxQ.

Bank and IxQ words never exceed 25 bits with sign, so their bits 31:29 are 000 or 111. A header (101) or a
trailer (110) can therefore be recognised anywhere in the stream, for example after a frame that a reset
cut short. A zero-filled slot sends 30 words of 0, and a zero-filled last slot sends 16 words of 0 in place
of the IxQ words, followed by the trailer.

Frame timing
~~~~~~~~~~~~

The edges at which each slot is decided and read, the credit rule and the zero-fill and drop rules are given
under Readout in the specification. With ``rd_ready`` high the frame of integration n starts 154 edges before
``B_{n+1}`` and ends about 640 edges after it, at 3 lags. The waits that a frame survives at each length
are tabulated under Stall tolerance.

BIST port
---------

Let X be the edge at which the BIST controller, out of reset and not in BIST, samples ``bist_en`` high, and Y
the first edge after X at which it samples ``bist_en`` low.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Signal
     - Behaviour
   * - ``bist_en``
     - High from X requests BIST. Its fall at Y ends BIST, whether the march is complete or not.
   * - ``bist_done``
     - Cleared at edge X, so it reads 0 from X + 1. High when the march on all eight banks is complete, and held
       until the next X or reset. A march stopped at Y leaves it low.
   * - ``bist_pass[b]``
     - Cleared with ``bist_done``. Set together with ``bist_done`` if bank b gave no mismatch on either port,
       and held until the next X or reset. It has a meaning only while ``bist_done`` is high.

The march is March C- with a solid background and then a checkerboard background, on both ports of all eight
banks at once, as given under BIST in the specification. Forwarding, the IxQ accumulators and the engines run
on during BIST.

Scan ports
----------

In ``shift`` the clock runs at 25 MHz and ``scan_en`` is high while the chains shift; its changes are timed
in that mode, with 20 ns of the period. Engine k uses ``scan_in[6k+5:6k]`` and
``scan_out[6k+5:6k]``, and the top's own four chains use bits 27 to 24. No chain is longer than 2,000 flops.
In ``func`` and ``bist``, ``scan_en`` must be held low, ``scan_in`` is not used, and ``scan_out`` has no
meaning (the RTL drives 0 and the stitched netlist the last flop of each chain).

Engine ports
------------

The engine ``corr_engine`` is one hardened layout placed four times. Each of its inputs is captured by an
input register at every edge, and each output comes straight from a flop.

=================  ===  =====  =====  ============================================================
Port               Dir  Width  Edge   Function
=================  ===  =====  =====  ============================================================
``clk``            in   1      north  clock
``rst_n``          in   1      north  reset, active low, in force while the input register
                                      holds 0
``smp_valid``      in   1      north  a sample word is on ``smp_data``
``smp_data``       in   48     north  port p on bits ``4p+3:4p``, in the sample format
``dump_start``     in   1      north  starts the dump schedule (edge d, as the specification defines)
``dump_a_valid``   out  1      north  stream A word valid, one cycle per word
``dump_a_data``    out  14     north  stream A word, half the lag sum, two's complement
``dump_b_valid``   out  1      south  stream B word valid, one cycle per word
``dump_b_data``    out  14     south  stream B word, half the lag sum, two's complement
``scan_en``        in   1      south  scan shift enable, and test enable of the row clock gates
``scan_in``        in   6      south  scan chain inputs
``scan_out``       out  6      south  scan chain outputs
=================  ===  =====  =====  ============================================================

Stream A word s leaves after edge ``d + 3 + s`` and stream B word s after edge ``d + 35 + s``, as given under
Dump schedule. Both valid outputs are low in reset and outside these cycles. The top wires receiver
``PORT_RECEIVER[k][p]`` to port p of engine k, and delivers a sample word of sample time T to the engine's
input register at edge T + 3.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or resource, or states that their
order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Read-modify-write write against read, one bank
     - In the cycle in which port 0 writes word w, port 1 reads word w + 2 of the same half, so the two never
       meet on one address. Neither result depends on the other.
   * - Readout read against read-modify-write, port 1
     - Bank b is read out only in its window, 32 edges from ``256P + 32b + 12 + M``, which lies in the bank's
       idle time after its last write. The readout reads the half of the finished integration, and the
       read-modify-write the other half, so they never meet on the port or on an address.
   * - Two banks read out, or two words into the FIFO, in one cycle
     - Never. The eight windows tile the period, and every bank has the same collection depth.
   * - Configuration packet at an integration boundary
     - A packet with T + 3 = B applies to the integration that starts at B. A packet with T + 3 = B + 1
       applies at the next boundary.
   * - Two packets in consecutive cycles
     - If both are aimed at one boundary, the second one applies. If the first is aimed at B and the second,
       one cycle later, at the next boundary, each applies at its own boundary.
   * - Out-of-range packet
     - Rejected whole. An accepted packet that is still pending stays pending. Bit 28 of the header of the
       frame of the integration that the packet was aimed at is set.
   * - ``rd_ready`` low at the header
     - The header stays offered. Slot 0 had its 31 words counted when it was decided, so its bank words still
       enter the FIFO. Later slots are taken only when the credit count allows.
   * - ``rd_ready`` low inside a slot
     - The offered word is held. The rest of the slot still enters the FIFO. The next slot is decided at its
       own edge and waits if the count is too low.
   * - ``rd_ready`` low between slots
     - The sequencer takes a slot only if the credit count before its decision edge is at least the slot's
       words. Otherwise the slot waits 256 edges for the same bank's next window, and every later slot of the
       frame moves with it, so the word order never changes.
   * - ``rd_ready`` low at the last slot
     - The last slot needs 17 credits (16 IxQ words and the trailer), and it waits whole periods like a bank
       slot, in bank 0's window time.
   * - ``rd_ready`` low at the trailer
     - The trailer stays offered with ``rd_last`` high. It does not hold back the next frame, which starts if
       the last slot of this one was taken before the decision of its own slot 0. That slot needs 31 credits.
   * - Overrun
     - A bank slot decided after its bank has written word 0 of integration n + 2, or while BIST has stopped
       the readout, is zero-filled. The last slot sends zeros in place of the IxQ words if the holding
       registers have loaded integration n + 1 before its decision, or while BIST has stopped the readout. The
       frame keeps its length, and its trailer has bit 0 set.
   * - Dropped frame
     - If the previous frame (the last frame that started) has not taken its last slot before the decision
       edge of slot 0 of frame n, frame n is not sent, and it is counted once in bits 27:21 of the next
       header. An integration with readout
       disabled gives no frame and is not counted.
   * - BIST entry in mid-frame
     - No integration starts at a boundary at X + 1 or later. Every slot of the frame in progress decided at
       X + 4 or later is zero-filled, so the frame completes with the overrun flag. The integration in
       progress at X (the last one to start at or before X) gives no frame if its frame has neither started
       nor been dropped by X + 3, and then counts as dropped at X + 3 if its readout was enabled.
   * - BIST exit
     - At Y the march stops and the banks are handed back. The next integration starts at the first boundary
       ``256P >= Y + 16``, with the configuration pending then, and takes the next number after the last
       integration to start at or before X (0 if none has started since the reset). The controller leaves
       BIST at Y + 15, and ``bist_en`` sampled high from Y + 16 on is a new entry. A frame that started
       before X + 4 stays zero-filled to its end, even after the hand-back.
   * - Configuration packet during BIST
     - Decoded as usual. A packet decoded during BIST, or aimed at a boundary at which BIST lets no
       integration start, is aimed at the first integration after BIST. An accepted one applies to it unless
       a later accepted packet replaces it. If it was rejected, that integration's header has bit 28 set.
   * - Reset in mid-traffic
     - The frame in progress ends without a trailer, the FIFO is cleared, BIST is aborted, ``bist_done`` and
       ``bist_pass`` are cleared and the default configuration (N = 8, readout enabled) is restored. Words
       accepted before the reset are still forwarded.

Reset at the ports
------------------

``rst_n`` must stay low for at least four consecutive edges. Let t be the first edge at which it is sampled
low. The top's units are in reset from edge t + 2 to edge -1 and the engines from t + 3 to edge 0, as given
under Reset. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Port
     - During reset
     - First edges after reset
   * - ``smp_in_*``
     - A word sampled while ``rst_n`` is low is neither forwarded nor decoded.
     - The word sampled at edge -2 is accepted, forwarded and decoded.
   * - ``fwd_*``
     - Words accepted before edge t are still forwarded. ``fwd_valid`` is low after edges t + 2 to -1.
     - The word of edge -2 is driven after edge 0.
   * - ``rd_*``
     - The last word can be handed over at edge t + 2, and ``rd_valid`` is low after that edge.
     - No word can be handed over before the first frame, which starts no earlier than the decision of slot 0
       of integration 0 (edge 2,146 with N = 8 at 3 lags).
   * - ``bist_en``
     - Ignored.
     - ``bist_en`` high through the release is taken at edge 0 (X = 0).
   * - ``bist_done``, ``bist_pass``
     - Low after edge t + 2.
     - Low until a march completes.
   * - configuration
     - N = 8 and readout enabled.
     - A packet sampled at edge -2 or -1 reaches the decoder at edge 0 or 1 and applies to integration 0.
