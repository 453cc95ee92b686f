=======================
Langeland-PCP interface
=======================

1 Function
==========

The block ``pcp`` (top module ``pcp_top``) takes one beat per pixel of a
64 x 32-pixel tile on the counts stream, four 12-bit bin counts each, and
returns one beat of four 16-bit line integrals for each accepted pixel on the
line-integral stream, in raster order. The results are defined bit-exactly in
section 5 from the counts, the per-pixel calibration (CAL and AIR words) and
48 charge-sharing coefficients. Calibration, coefficients, control, status and
counters are reached through an AXI4-Lite slave. This document is the
specification of everything seen at the ports and registers.

2 Ports
=======

The ports of ``pcp_top`` are listed below. All names are exactly as given.

=====================  ====  =====  =========  =========================================================
Port                   Dir   Width  Clock      Description
=====================  ====  =====  =========  =========================================================
``clk``                in    1                 Core clock, 115 MHz (base) or 120 MHz (ECO revisions)
``rst_n``              in    1      async      Resets the ``clk`` domain, active low
``cnt_valid``          in    1      clk        Counts beat valid
``cnt_ready``          out   1      clk        Counts beat accepted when high with ``cnt_valid``
``cnt_sof``            in    1      clk        Marks pixel 0 of a view
``cnt_data``           in    48     clk        Count of bin b in [12b+11:12b], unsigned
``li_valid``           out   1      clk        Result valid
``li_ready``           in    1      clk        Result taken when high with ``li_valid``
``li_sof``             out   1      clk        Marks the first result of each view
``li_data``            out   64     clk        Line integral of bin b in [16b+15:16b]
``s_axi_aclk``         in    1                 ``clk_axi``, half of ``clk``, edge-aligned
``s_axi_aresetn``      in    1      async      Resets the ``clk_axi`` domain, active low
``s_axi_awaddr``       in    16     clk_axi    Write byte address
``s_axi_awvalid``      in    1      clk_axi
``s_axi_awready``      out   1      clk_axi
``s_axi_wdata``        in    32     clk_axi
``s_axi_wstrb``        in    4      clk_axi
``s_axi_wvalid``       in    1      clk_axi
``s_axi_wready``       out   1      clk_axi
``s_axi_bresp``        out   2      clk_axi
``s_axi_bvalid``       out   1      clk_axi
``s_axi_bready``       in    1      clk_axi
``s_axi_araddr``       in    16     clk_axi    Read byte address
``s_axi_arvalid``      in    1      clk_axi
``s_axi_arready``      out   1      clk_axi
``s_axi_rdata``        out   32     clk_axi
``s_axi_rresp``        out   2      clk_axi
``s_axi_rvalid``       out   1      clk_axi
``s_axi_rready``       in    1      clk_axi
``irq``                out   1      clk_axi    Interrupt, level, active high
``scan_mode``          in    1      static     0 in functional mode
``scan_en``            in    1                 Scan enable and clock-gate test enable, 0 in
                                               functional mode
``scan_in``            in    8                 Scan chain inputs
``scan_out``           out   8                 Scan chain outputs
=====================  ====  =====  =========  =========================================================

The AXI4-Lite port has no PROT signals. The top module has one parameter,
``LANES`` (2 to 4, default 2), which changes the latency and not the results.

3 Streams
=========

3.1 Handshake
-------------

A beat is transferred at a rising edge of ``clk`` at which valid and ready
are both high. ``cnt_sof`` and ``cnt_data`` are sampled with the beat. Once
``li_valid`` is high it stays high, with ``li_data`` and ``li_sof`` unchanged,
until the result is taken. The block places no rule on ``cnt_valid`` or on
``li_ready`` between transfers.

3.2 Rate
--------

The block works in slots of three ``clk`` cycles on a grid that starts when
the ``clk``-domain reset is released. It accepts at most one beat per slot.
Slot k starts at rising edge O + 3k of ``clk``, where O is the edge at which
the ``clk``-domain reset is released. A beat accepted at an edge starts in
the first slot that starts at or after that edge, unless it waits for a drain
(section 6.3), for ``RUN`` (section 6.4) or for room in the result FIFO. The
slot of pixel p + 65, or the drain step in its place, yields centre p.
With ``li_ready`` high and beats always offered, it accepts one beat every
three cycles and views follow each other every 6,144 cycles. The throughput
figure ``bench_view_cycles`` is the number of cycles between the first output
beats of two consecutive views in steady state, and must be at most 6,144.
With ``li_ready`` low, the result FIFO fills and ``cnt_ready`` then falls.

3.3 Latency and depth
---------------------

The fixed quantities of the streams are listed below. The latency is counted
from the start of the slot that yields the result to ``li_valid``, with the
result FIFO empty ahead of it.

===========================================  ===============================================
Quantity                                     Value
===========================================  ===============================================
Slot                                         3 cycles
Results per accepted pixel                   1
Lag of a centre behind the pixel whose       65 pixels
slot yields it
Latency, slot start to ``li_valid``          31 cycles (``LANES`` = 2 or 3), 30 (``LANES`` = 4)
Result FIFO depth                            11 results
``cnt_ready`` low after a short view ends    At most 66 slots (198 cycles), or 132 slots
                                             (396 cycles) after a ``FLUSH`` that ends a view
                                             whose first beat still waits for the drain
                                             before it
===========================================  ===============================================

3.4 Clocks and resets at the ports
----------------------------------

``s_axi_aclk`` is half of ``clk``, and each of its rising edges coincides with
a rising edge of ``clk``. Each reset port is sampled by the first of two
flip-flops of its domain. In functional mode the internal reset asserts
and releases at the second rising edge of the domain clock after the port
changes, and the port must be held low for at least four cycles of that
clock. With ``scan_mode`` = 1 the port drives the internal reset directly.

4 Data formats
==============

4.1 Pixels and banks
--------------------

Pixel index p = 64y + x, with column x = 0 to 63 and row y = 0 to 31, in
raster order. The calibration bank of pixel p is p[10:9] and its word within
the bank is p[8:0].

4.2 CAL word
------------

The 64-bit CAL word of pixel p holds the fields below.

=======  ===========  ===========  ===================================================
Bits     Field        Format       Meaning
=======  ===========  ===========  ===================================================
9:0      ``tau``      unsigned     Dead time, LSB 2^-25 of a frame per count
10       ``bad``      flag         1 marks a dead or noisy pixel (eco120b, eco120s
                                   and eco120m revisions, section 5.4). Reserved
                                   in the other revisions.
15:11    reserved                  Stored and read back, ignored by the pipeline
27:16    ``gain0``    U2.10        Gain of bin 0 (1.0 = 1024)
39:28    ``gain1``    U2.10        Gain of bin 1
51:40    ``gain2``    U2.10        Gain of bin 2
63:52    ``gain3``    U2.10        Gain of bin 3
=======  ===========  ===========  ===================================================

4.3 AIR word
------------

The 64-bit AIR word of pixel p holds air[b] in bits [16b+15:16b], unsigned
U5.11 (LSB 2^-11 nat). air[b] is the value of L >> 4 (section 5.3) that an
unattenuated air scan gives, so the line integral of an air scan is 0.

4.4 Coefficients
----------------

A coefficient is 12 bits, signed two's complement S1.10 (1.0 = 1024 = 0x400,
range -2.0 to +1.999).

4.5 Line integral
-----------------

A line integral is 16 bits, unsigned U5.11 (LSB 2^-11 nat). A pixel whose
gain-scaled count is zero gives 0xFFFF, and so does a flagged pixel in the
eco120b, eco120s and eco120m revisions (section 5.4).

4.6 Tables
----------

All right shifts in section 5 are floor shifts, arithmetic for signed values.
The tables are rounded half up and given by these formulas:

.. code-block:: text

   EXP_BASE[i]  = floor(4096 * exp(i/32) + 0.5)           i = 0..32
   EXP_SLOPE[i] = EXP_BASE[i+1] - EXP_BASE[i]             i = 0..31  (130..342)
   LN_BASE[i]   = floor(32768 * ln(1 + i/32) + 0.5)       i = 0..32
   LN_SLOPE[i]  = LN_BASE[i+1] - LN_BASE[i]               i = 0..31  (516..1008)
   LN2_Q15      = 22713

Their values are these:

.. code-block:: text

   EXP_BASE = 4096  4226  4360  4499  4641  4789  4941  5098  5259  5426  5599
              5776  5960  6149  6344  6545  6753  6968  7189  7417  7652  7895
              8146  8404  8671  8946  9230  9523  9826 10138 10460 10792 11134
   LN_BASE  =    0  1008  1987  2936  3860  4757  5631  6482  7312  8121  8911
              9682 10435 11171 11892 12596 13286 13962 14624 15273 15909 16533
             17146 17747 18337 18917 19487 20048 20598 21140 21673 22197 22713

5 Arithmetic
============

The definitions in this section are bit-exact. Each result of the block
equals the result of this pseudo-code, and the reference model implements it
as written.

5.1 Pile-up
-----------

A pixel with counts c[0..3] (12 bits each) and dead time ``tau`` (10 bits) is
corrected as follows.

.. code-block:: python

   m = c[0] + c[1] + c[2] + c[3]              # 14 bits, 0..16380
   n = m                                      # 16 bits
   for pass_number in (1, 2, 3):
       product = n * tau                      # 16 x 10 -> 26 bits
       if product >= 2**25:                   # x >= 1.0, beyond the table
           e = EXP_BASE[32]                   # 11134
           pileup_saturations += 1            # one event per saturating pass
       else:
           x = product >> 10                  # U0.15
           segment = x >> 10                  # 5 bits
           fraction = x & 1023                # 10 bits
           e = EXP_BASE[segment] + ((EXP_SLOPE[segment] * fraction) >> 10)   # U2.12
       n = (m * e) >> 12                      # 14 x 14, n <= 44525
   for b in range(4):
       corr[b] = (c[b] * e) >> 12             # e of the third pass, corr <= 11131

5.2 Window
----------

For a view whose accepted pixel count is N (2,048 for a full view), the value
of a position is the corrected count of the pixel there, or zero off the
sensor and beyond the last accepted pixel. The window of centre (cx, cy) is
formed for each input bin bi (b' in the coefficient names).

.. code-block:: python

   def value(px, py, bi):
       on_sensor = 0 <= px <= 63 and 0 <= py <= 31
       if on_sensor and 64 * py + px < N:
           return corr[px, py][bi]
       return 0

   C[bi] = value(cx, cy, bi)                                                # 14 bits
   E[bi] = (value(cx - 1, cy, bi) + value(cx + 1, cy, bi)
            + value(cx, cy - 1, bi) + value(cx, cy + 1, bi))                # 16 bits
   K[bi] = (value(cx - 1, cy - 1, bi) + value(cx + 1, cy - 1, bi)
            + value(cx - 1, cy + 1, bi) + value(cx + 1, cy + 1, bi))        # 16 bits

Edges are not replicated, and no content of the line buffer from an earlier
view or from before a reset reaches a result.

5.3 Lanes
---------

Output bin b of a centre uses the coefficients S[b][b'] (centre), Ec[b][b']
(edges) and Kc[b][b'] (corners), gain[b] of the CAL word and air[b] of the
AIR word of the centre pixel.

.. code-block:: python

   acc = 0
   for bi in range(4):                          # input bin b'
       acc += S[b][bi] * C[bi] + Ec[b][bi] * E[bi] + Kc[b][bi] * K[bi]   # signed, 32 bits
   y = acc >> 10                                # arithmetic shift
   if y < 0:
       y = 0
   # y is 20 bits unsigned
   P = y * gain[b]                              # 20 x 12 -> 32 bits unsigned
   if P == 0:
       li = 0xFFFF
       log_saturations += 1
   else:
       k = P.bit_length() - 1                   # leading-one position, 0..31
       if k >= 15:
           f = (P >> (k - 15)) & 0x7FFF         # 15 bits below the leading one
       else:
           f = (P << (15 - k)) & 0x7FFF
       index = f >> 10
       fraction = f & 1023
       L = k * LN2_Q15 + LN_BASE[index] + ((LN_SLOPE[index] * fraction) >> 10)   # Q.15
       li = air[b] - (L >> 4)
       if li < 0:
           li = 0
           log_saturations += 1
   # li is 16 bits, 0..65535

Each ``pileup_saturations`` event increments ``PSAT_COUNT`` and sets
``STATUS.PSAT``. Each ``log_saturations`` event increments ``LSAT_COUNT`` and
sets ``STATUS.LSAT``. An event reaches its counter and its ``STATUS`` bit at a
rising edge of ``clk`` that is not specified, after the start of its pixel's
slot and no later than the first edge at which that pixel's result can be
taken on ``li``.

5.4 Bad pixels (eco120b, eco120s and eco120m revisions)
-------------------------------------------------------

In the eco120b revision, a centre pixel whose CAL word has ``bad`` = 1 gives
li = 0xFFFF for each of its four output bins, in place of the result of
section 5.3, and none of its four results is a ``log_saturations`` event.

.. code-block:: python

   if bad:                                      # CAL bit 10 of the centre pixel
       li = 0xFFFF                              # for every b, no log_saturations

Everything else is unchanged. The pixel's corrected counts still enter the
windows of its neighbours, its pile-up passes still count in ``PSAT_COUNT``,
and its CAL word reads back as written. A host writes ``bad`` under the rule
of every CAL write (section 7.5), so a flag takes effect from the next view.
The eco120s and eco120m revisions treat the flag in the same way, and
eco120m also reports it in ``STATUS.BAD`` (section 7.3).
In the other revisions bit 10 is reserved, so a flagged pixel gives the
result of section 5.3, and a pixel with zero gains gives 0xFFFF and four
``log_saturations`` events.

6 Views and ordering
====================

6.1 Framing
-----------

One beat carries one pixel, in raster order. A view starts with its first
beat. The first beat after ``rst_n`` and the first beat after a view has ended
are first beats of a view. A first beat without ``cnt_sof`` is still pixel 0,
and ``FRAME_ERR_COUNT`` increments. A view ends in one of three ways, listed
below.

====  ==========================================  ==========  ================================
Case  End of the view                             Kind        Counters that increment
====  ==========================================  ==========  ================================
a     Its 2,048th pixel is accepted               Full        none
b     A beat with ``cnt_sof`` is accepted while   Short       ``FRAME_ERR_COUNT``,
      the view is open with fewer than 2,048                  ``SHORT_COUNT``
      pixels. That beat is pixel 0 of the next
      view.
c     ``CTRL.FLUSH`` (section 7.2)                Short       ``SHORT_COUNT``
====  ==========================================  ==========  ================================

``VIEW_COUNT`` increments when the first beat of a view is accepted, or for a
beat held while ``RUN`` = 0, when its view starts.

6.2 Results
-----------

The block gives one result per accepted pixel, in raster order of the
centres, with the values of section 5 for the view's N. ``li_sof`` is 1 on the
result of pixel 0 of each view and 0 on all other results. No result is lost
or duplicated, whatever the pattern of ``li_ready``. ``STATUS.DONE`` is set
when the last result of a view is taken on ``li``.

6.3 Timing of views
-------------------

A full view followed at once by the next view costs 2,048 slots (6,144
cycles). Its last 65 centres leave in the slots of the next view's row 0 and
of pixel (0, 1).

After a short view, the first beat of the next view starts only when the short
view's drain has finished. The drain takes at most 65 slots, and the waiting
beat starts in the slot after it, so ``cnt_ready`` is low for at most 66 slots
(198 cycles) after the short view ended, or 132 slots (396 cycles) after a
``FLUSH`` that ends a view whose first beat still waits for the drain before
it. Such a view drains after the earlier view's drain, so its result leaves
after both. In case b this is the beat that ended the short view. It is
accepted and waits in the input register, and ``cnt_ready`` is low while it
waits. Unless the beat is held (section 6.4), the view of that beat is open
from its acceptance (``OPEN`` = 1). ``RUN`` = 0 then still lets it take
beats, and a ``FLUSH`` while the beat waits ends it as a view of one pixel.

6.4 RUN and the input
---------------------

With ``RUN`` = 1 beats are accepted. With ``RUN`` = 0 beats are accepted only
while a view is open, so that an open view can complete. A beat with
``cnt_sof`` accepted while ``RUN`` = 0 ends the open view as in case b, and it
is then held in the input register without starting its view until ``RUN``
is set. The held beat does not count in ``BUSY``. With ``RUN`` = 0 and no view
open, ``cnt_ready`` is low.

6.5 BUSY and OPEN
-----------------

``STATUS.OPEN`` is 1 while a view is open, from its first beat until it ends.
``STATUS.BUSY`` is 1 while a view is open, a drain step is due, a pixel or a
result is in flight, or the result FIFO is not empty. ``BUSY`` rises with the
first beat of a view and falls once the last result of the last open view has
been taken on ``li`` (``li_valid`` and ``li_ready`` high).

7 Registers
===========

7.1 Register map
----------------

The AXI4-Lite slave has a 16-bit byte address and 32-bit data. Address bits
[1:0] are ignored. The map is listed below.

==================  ====================  ================  ============  ================================================
Address             Name                  Access            Reset         Description
==================  ====================  ================  ============  ================================================
0x0000-0x3FFF       CAL                   RW                kept          CAL word of pixel p, bits 31:0 at 8p,
                                                                          bits 63:32 at 8p + 4
0x4000-0x7FFF       AIR                   RW                kept          AIR word of pixel p, at 0x4000 + 8p
                                                                          and 0x4000 + 8p + 4
0x8000              ``ID``                RO                0x50435001    Identification, writes ignored
0x8004              ``CTRL``              RW                0             Control (section 7.2)
0x8008              ``STATUS``            RO and W1C        0             Status (section 7.3)
0x800C              ``IRQ_EN``            RW                0             Bits 11:8 enable ``STATUS[11:8]``
                                                                          onto ``irq``
0x8010              ``VIEW_COUNT``        RO, write clears  0             Views started
0x8014              ``FRAME_ERR_COUNT``   RO, write clears  0             Missing and early view-start flags
0x8018              ``SHORT_COUNT``       RO, write clears  0             Views ended with fewer than 2,048 pixels
0x801C              ``PSAT_COUNT``        RO, write clears  0             Pile-up passes with n * tau >= 2^25
0x8020              ``LSAT_COUNT``        RO, write clears  0             Line integrals clamped, zero count or
                                                                          negative (flagged pixels not counted,
                                                                          section 5.4)
0x8100 + 4i         ``COEF[i]``           RW                identity      Coefficient i, bits 11:0 (section 7.4)
==================  ====================  ================  ============  ================================================

``ID`` reads 0x50435001 in every revision, so no register tells the eco120b
revision from the others, and the chip must record which revision it holds.
A view can show it: a pixel flagged with zero gains counts four in
``LSAT_COUNT`` in the other revisions and none in eco120b, eco120s and
eco120m. The eco120s revision is eco120b with spare cells and behaves as
eco120b. In the eco120m revision the same view also sets ``STATUS.BAD``
(section 7.3), which reads 0 in every other revision.

The SRAM contents are undefined after power-up and are kept through either
reset. Bits that the tables of this section do not name read 0, and writes to
them are ignored. The counters are 32 bits and wrap.

7.2 CTRL
--------

The bits of ``CTRL`` are listed below.

=====  ==========  ===================================================================
Bit    Name        Function
=====  ==========  ===================================================================
0      ``RUN``     1 accepts beats. 0 accepts beats only while a view is open.
1      ``FLUSH``   Write 1 together with ``RUN`` = 0 to end an open view as a short
                   view (case c) and drain it. Otherwise no effect. Reads 0.
=====  ==========  ===================================================================

7.3 STATUS
----------

The bits of ``STATUS`` are listed below. A sticky bit is cleared by writing 1
to it.

=====  ==========  ===========  ========================================================
Bit    Name        Access       Set by
=====  ==========  ===========  ========================================================
0      ``BUSY``    RO           Section 6.5
1      ``OPEN``    RO           Section 6.5
8      ``DONE``    sticky, W1C  Last result of a view taken on ``li``
9      ``FRAME``   sticky, W1C  An increment of ``FRAME_ERR_COUNT``
10     ``PSAT``    sticky, W1C  A pile-up saturation
11     ``LSAT``    sticky, W1C  A line-integral clamp
12     ``BAD``     sticky, W1C  A flagged pixel's results (eco120m revision only;
                                reserved, reads 0, in the others)
=====  ==========  ===========  ========================================================

``irq`` is high while any of ``STATUS[11:8]`` is set together with the same
bit of ``IRQ_EN``. It is driven from a ``clk_axi`` register. ``STATUS.BAD``
is not an interrupt source, and ``IRQ_EN`` keeps its four bits.

In the eco120m revision, ``STATUS.BAD`` is set when the results of a pixel
whose CAL word has ``bad`` = 1 (section 5.4) are produced: at the point where
``LSAT_COUNT`` and ``STATUS.LSAT`` take their events. A pixel's four results
reach that point in two consecutive ``clk`` cycles, bins 0 and 1 in the first
and bins 2 and 3 in the second, and ``STATUS.BAD`` is set in each of them,
in the cycles in which ``LSAT_COUNT`` would count those results. It stays set
across views and across ``RUN`` = 0 until the host writes 1 to bit 12 or
``rst_n`` resets the core, as for bits 11:8. If a write of 1 to bit 12 and a new
event meet in one cycle, the event wins and the bit stays set, as for every
sticky bit of ``STATUS``. A write of 0 to bit 12 has no effect. A view
without a flagged pixel does not set it, and a flagged pixel that ends in no
result (a view cut short before it) does not set it.

7.4 Coefficients
----------------

``COEF[i]`` holds coefficient i = 16 kind + 4 b + b', where b is the output
bin, b' the input bin and kind is 0 for S (centre), 1 for Ec (edges) and 2 for
Kc (corners). The 48 registers occupy 0x8100 to 0x81BF. Bits 31:12 read 0.
After reset ``COEF[i]`` is 0x400 where kind = 0 and b = b', and 0 elsewhere,
so the charge-sharing step is the identity.

7.5 Responses
-------------

An access gets one of the responses listed below. The first row that
matches applies.

======================================  ==========================================  ==========  ============================
Access                                  Condition                                   Response    Effect
======================================  ==========================================  ==========  ============================
Any, 0x8024-0x80FF or 0x81C0-0xFFFF     always                                      DECERR      None, ``RDATA`` = 0
Write from 0x8000 up                    ``WSTRB`` not 0b1111                        SLVERR      None
CAL or AIR, read or write               ``RUN`` = 1 or ``BUSY`` = 1                 SLVERR      None, ``RDATA`` = 0
``COEF`` write                          ``RUN`` = 1 or ``BUSY`` = 1                 SLVERR      None
CAL or AIR write                        otherwise                                   OKAY        Bytes written per ``WSTRB``
``COEF`` read                           always                                      OKAY        Current value
Any other                               otherwise                                   OKAY        As in sections 7.1 to 7.4
======================================  ==========================================  ==========  ============================

A write to a counter clears it whatever the data. A write to ``ID`` is
ignored.

7.6 AXI4-Lite front end
-----------------------

The front end handles one transaction at a time and accepts the next address
only after the response of the previous one has been taken. A write is
presented when ``AWVALID`` and ``WVALID`` are both high, and ``AWREADY`` and
``WREADY`` are asserted together in one cycle. A response is held until
``BREADY`` or ``RREADY``. A write to a register is performed at the rising
edge of ``clk`` at which ``AWREADY`` and ``WREADY`` complete its handshake,
and takes effect before its response is given. ``RUN`` takes effect on the
``clk`` cycle in which the write is performed.

8 Where requests meet
=====================

This section gives the outcome wherever two requests can meet on one address
or resource. A value read back from ``STATUS`` or from a counter while events
occur is the value of one ``clk`` cycle between the acceptance of the address
and the response, and the cycle is not specified.

8.1 Register bank and pipeline
------------------------------

The cases between AXI4-Lite accesses and the pipeline are listed below.

==============================================  ==================================================================
Case                                            Outcome
==============================================  ==================================================================
CAL or AIR access, or ``COEF`` write, while     SLVERR, ``RDATA`` = 0, no effect. Results are unchanged.
``RUN`` = 1 or ``BUSY`` = 1
``COEF`` read while the pipeline runs           OKAY with the current value, which cannot change while running.
``RUN`` cleared while a view is open            Beats are still accepted until the view ends. The view completes
                                                with its drain, ``BUSY`` falls after its last result is taken,
                                                and ``cnt_ready`` stays low from the end of the view.
``FLUSH`` = 1 written with ``RUN`` = 0 while    The view ends as a short view (case c) and drains.
a view is open                                  ``SHORT_COUNT`` increments and ``FRAME_ERR_COUNT`` does not.
``FLUSH`` = 1 written with ``RUN`` = 1, or      No effect on the views. ``RUN`` takes the written value.
with no view open
Beat accepted in the ``clk`` cycle in which a   The beat is judged by the old value of ``RUN`` and counts as
``CTRL`` write is performed                     accepted before a ``FLUSH`` of that write.
``RUN`` set while a beat is held                The held beat starts its view. ``VIEW_COUNT`` increments then.
Sticky bit set in the cycle of its W1C clear    The bit stays set.
Counter increment in the cycle of its clear     The counter is 0 and the increment is lost.
Write and read presented together, front end    The write is taken first, the read after its response.
idle
``AWVALID`` without ``WVALID``, with            The read is taken. The write is taken when it is presented.
``ARVALID``, front end idle
==============================================  ==================================================================

8.2 Framing
-----------

The framing cases are listed below. Each is checked against section 5 with the
view's N.

==============================================  ==================================================================
Case                                            Outcome
==============================================  ==================================================================
First beat of a view without ``cnt_sof``        Taken as pixel 0. ``FRAME_ERR_COUNT`` increments, ``STATUS.FRAME``
                                                is set. ``li_sof`` marks its result.
``cnt_sof`` on a beat of an open view, with     Case b. The view is short, the beat is pixel 0 of the next view
``RUN`` = 1                                     and waits for the drain, ``cnt_ready`` low for at most 66 slots, or
                                                132 slots after a ``FLUSH`` that ends a view whose first beat
                                                still waits for the drain before it.
``cnt_sof`` on pixel 0 and again on pixel 1     A view of one pixel with one result. The second beat is pixel 0
                                                of the next view. ``FRAME_ERR_COUNT`` and ``SHORT_COUNT``
                                                increment once each.
``cnt_sof`` while ``RUN`` = 0 and a view is     Case b. The beat is held without starting its view until
open                                            ``RUN`` = 1 and does not count in ``BUSY``.
No beats after a full view                      The drain steps run in empty slots, and the last result is sent.
==============================================  ==================================================================

8.3 Internal resources
----------------------

The internal resources that several requests use are listed below. These cases
are not visible at the ports, except through the rate and the results.

==============================================  ==================================================================
Resource                                        Outcome
==============================================  ==================================================================
CAL macro of a bank                             The dead-time read and the gains read fall in different fixed
                                                phases of the slot. Host accesses occur only with ``RUN`` = 0 and
                                                ``BUSY`` = 0.
Line-buffer macros                              The write of the current row and the reads of the two previous
                                                rows go to different macros. After a full view the drain and the
                                                next row 0 use different buffers. After a short view the next
                                                view waits for the drain.
Pile-up contexts                                Slot g takes context g mod 3, which is free again for slot g + 3.
Lanes                                           Fixed latencies give at most one claim per lane per cycle.
Result FIFO                                     A slot that yields a result reserves its entry by a credit, so the
                                                FIFO cannot overflow.
==============================================  ==================================================================

8.4 Resets
----------

Each reset alone, both together and the first access after each are listed
below. A reset in mid-traffic follows the same rows.

==============================================  ==================================================================
Case                                            Outcome
==============================================  ==================================================================
``rst_n`` alone                                 The pipeline empties with no further output. ``cnt_ready`` and
                                                ``li_valid`` are low while the ``clk`` domain is in reset. The
                                                register bank takes its reset values. SRAM contents are kept. The
                                                slot grid, the context counter and the row pointer restart.
                                                Results not yet taken on ``li`` are lost, including those of
                                                beats accepted before the internal reset asserted.
``rst_n`` alone, AXI4-Lite side                 Rising edges of ``clk`` are counted from the first after ``rst_n``
                                                falls. The ``clk`` domain is in reset from edge 2. The front end
                                                sees the reset at edge 3 or 4, whichever is an ``s_axi_aclk``
                                                edge. A transfer completing there is answered with SLVERR and has
                                                no effect, and none completes later until the front end sees the
                                                release. A transfer completing at edge 1 or 2 is answered normally
                                                or with SLVERR. ``AWREADY``, ``WREADY`` and ``ARREADY`` stay low
                                                while the front end sees the reset. ``irq`` is low from the first
                                                ``s_axi_aclk`` edge after edge 3, because the sticky bits and
                                                ``IRQ_EN`` are cleared.
``rst_n`` with a transaction accepted and not   Answered with SLVERR (``RDATA`` = 0) once the front end sees the
yet answered                                    ``clk`` domain in reset. A late reply for it is discarded. A CAL or
                                                AIR write answered so may or may not have changed its word.
``s_axi_aresetn`` alone                         The front end returns to idle. READY, ``BVALID`` and ``RVALID`` are
                                                low from the second rising edge of ``s_axi_aclk`` after the port
                                                falls. ``irq`` is low from the third edge after the fall until the
                                                third edge after the rise. A transaction in progress gets no
                                                response, and a write in it may or may not take effect. A write
                                                is in progress from the first ``s_axi_aclk`` edge at which it is
                                                presented (section 7.6). The register bank, the calibration and
                                                the pipeline are unaffected.
Reply after ``s_axi_aresetn`` for a             Discarded.
transaction from before it
Both resets together                            Both domains reset. A transaction in progress gets no response.
                                                The front end holds its READY signals low until it sees the
                                                ``clk`` domain out of reset.
First access after ``rst_n``                    The ``clk`` domain leaves reset at the second rising edge of
                                                ``clk`` after the port rises, and an address that waits is taken
                                                at edge 5 or 6, whichever is an ``s_axi_aclk`` edge. It is
                                                answered from the reset values.
First beat after ``rst_n``                      ``cnt_ready`` stays low until ``RUN`` = 1 is written, because
                                                ``RUN`` resets to 0. The beat is pixel 0 of a view and its result
                                                carries ``li_sof``.
First access after ``s_axi_aresetn``            The front end can raise READY at the third rising edge of
                                                ``s_axi_aclk`` after the port rises, so an address that waits is
                                                taken at the fourth, and answered with its own response.
==============================================  ==================================================================
