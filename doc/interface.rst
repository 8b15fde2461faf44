.. ============================================================================
.. interface.rst : ports, registers and timing seen at the pins
.. ============================================================================

=====================================
Combahee-CORR Interface Specification
=====================================

Combahee-CORR takes 64 receivers' three-level samples on its west edge,
returns one count word per baseline on its east edge after each window, and
drives the quantizer thresholds back to the receivers on its west edge. This
document gives everything that is visible at the ports, cycle by cycle, so
that the block can be verified from it. The Combahee-CORR Specification
holds the architecture behind it.

1 Conventions
=============

1.1 Cycles
----------

All ports belong to the single clock ``clk``. Cycle *n* is the clock period
that begins with rising edge *n*. An input driven in cycle *n* is sampled at
the rising edge that ends cycle *n*. An output seen in cycle *n* comes from a
register loaded at the rising edge that begins it.

1.2 Pairs
---------

A sample pair is the 512-bit word on ``smp_data`` in one cycle, together with
``smp_strobe``, ``smp_side`` and ``smp_side_valid`` of the same cycle. After
each reset the pairs are numbered 0, 1, 2 and so on, and pair *n* is on the
pins in cycle *c0 + n*, where cycle *c0* is given in section 6. Times below
are given as pair numbers, so "cycle *n*" means the cycle of pair *n*.
A frame is 256 pairs. Frame *F* holds pairs 256 *F* to 256 *F* + 255, and
its frame cycle is *n* mod 256.

2 Ports
=======

The ports are listed below by interface. Budgets are those of mode
``func``, against the mean clock arrival at the port registers.

==================  ===  =====  =====  ================================================
Port                Dir  Width  Edge   Function
==================  ===  =====  =====  ================================================
``clk``             in   1      west   clock, 0.909 ns (1.1 GHz) or 0.833 ns (1.2 GHz)
``rst_n``           in   1      west   reset, active low, asynchronous
``smp_data``        in   512    west   receiver bytes, input delay 360 ps
``smp_strobe``      in   1      west   window strobe, input delay 360 ps
``smp_side``        in   32     west   configuration sideband, input delay 360 ps
``smp_side_valid``  in   1      west   sideband qualifier, input delay 360 ps
``thr_valid``       out  1      west   threshold update, output delay 450 ps
``thr_index``       out  7      west   quantizer index *q*
``thr_hi``          out  10     west   upper threshold code
``thr_lo``          out  10     west   lower threshold code
``cnt_valid``       out  1      east   stream word valid, output delay 400 ps
``cnt_kind``        out  2      east   word kind
``cnt_data``        out  64     east   word
``scan_en``         in   1      south  scan shift enable, 0 in mode ``func``
``scan_in``         in   148    south  scan chain inputs
``scan_out``        out  148    north  scan chain outputs
==================  ===  =====  =====  ================================================

Scan chain *k* runs from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 127
lie in the tiles (chain 8 *t* + *j* is chain *j* of logical tile *t*), and
chains 128 to 147 lie in the top. Every stage inverts, since the scan flops
have only an inverted output, so a chain of odd length returns its input
inverted and one of even length does not.

When ``thr_valid`` is 0, ``thr_index``, ``thr_hi`` and ``thr_lo`` are 0.
When ``cnt_valid`` is 0, ``cnt_kind`` and ``cnt_data`` are 0.

3 Samples and count words
=========================

3.1 Sample format
-----------------

Receiver *r* (0 to 63) occupies ``smp_data[8r+7:8r]`` as the table shows.
Each field is a sign-magnitude code {sign, mag}. Its value is 0 when mag is
0, +1 for {0, 1} and -1 for {1, 1}. Sample 0 is the older of the two.

=======  =====  =====  =====  =====
Bits     1:0    3:2    5:4    7:6
=======  =====  =====  =====  =====
Field    I0     Q0     I1     Q1
=======  =====  =====  =====  =====

3.2 Baselines
-------------

For a baseline of receivers *i* < *j*, with *x* = receiver *i* and *y* =
receiver *j*, each pair adds the sums below over its two samples *s*.

* real part: xI\ :sub:`s` yI\ :sub:`s` + xQ\ :sub:`s` yQ\ :sub:`s`
* imaginary part: xQ\ :sub:`s` yI\ :sub:`s` - xI\ :sub:`s` yQ\ :sub:`s`

Count word *w* = 128 *t* + *b* (0 to 2047) belongs to cell *b* = 16 *r* + *c*
of logical tile *t*. The receivers of its row *r* and column *c* follow from
the table, with pair index *p* = (*t* - 4) div 2 taking the group pairs in
the order (0,1), (0,2), (0,3), (1,2), (1,3), (2,3), and *h* = *t* mod 2.

=========  ==================================  ======================  ======================
*t*        Tile                                Row receiver *r*        Column receiver *c*
=========  ==================================  ======================  ======================
0 to 3     diagonal, group *g* = *t*           16 *g* + *r*            16 *g* + *c*
4 to 15    pair *p* = (*a*, *b'*), half *h*    16 *a* + 8 *h* + *r*    16 *b'* + *c*
=========  ==================================  ======================  ======================

In tiles 4 to 15, *x* is the row receiver and *y* the column receiver. In
the diagonal tiles 0 to 3 the words are assigned as follows.

* *c* > *r*: *x* = receiver 16 *g* + *r*, *y* = receiver 16 *g* + *c*.
* *c* < *r*: *x* = receiver 16 *g* + 8 + *c*, *y* = receiver 16 *g* + 8 + *r*.
* *c* = *r*: the word is idle and always reads 0.

This gives 12 x 128 + 4 x 120 = 2,016 baselines, each pair of receivers
exactly once, and 32 idle words.

3.3 Windows
-----------

A window is a whole number *W* of frames. Window 0 starts at frame 0 after
reset. The window open at frame *F* closes at the end of frame *F* when
``smp_strobe`` is 1 with a pair of frame *F* and *F* + 1 - *F*\ :sub:`s` >= 9,
where *F*\ :sub:`s` is the window's first frame. The close boundary is then
*B* = 256 (*F* + 1), and the next window starts at frame *F* + 1. Each
pair with ``smp_strobe`` at 1 is one strobe.

* A strobe with *F* + 1 - *F*\ :sub:`s` < 9 is ignored and counted.
* Further strobes in the frame of an accepted strobe change nothing and are
  not counted.
* Strobes before pair 0 are ignored and not counted.

Count word *w* = 128 *t* + *b* of a window with boundaries *B*\ :sub:`s` =
256 *F*\ :sub:`s` and *B* holds the real and imaginary sums of its baseline
over pairs *B*\ :sub:`s` + *w* to *B* + *w* - 1, so every baseline's window
has exactly *W* frames of pairs, staggered by one pair for each word. The
sums are two's complement modulo 2\ :sup:`32`. They cannot wrap in a window
of at most 2\ :sup:`21` - 1 frames, and a longer window is flagged.

3.4 East stream
---------------

After the close at boundary *B*, the east port sends the block below. Each
word is on the pins for one cycle, with ``cnt_valid`` at 1, and no other
word is sent between blocks.

==========================  ================  ==========  ==============================
Cycle (pair number)         ``cnt_kind``      Count       ``cnt_data``
==========================  ================  ==========  ==============================
*B* + 8 + *w*               ``2'b01`` count   2,048       {real[31:0], imaginary[31:0]}
*B* + 2056                  ``2'b10`` header  1           status header (section 5.4)
*B* + 2057 + *i*            ``2'b11`` reply   0 to 16     reply *i* (section 5.4)
==========================  ================  ==========  ==============================

Count word *w* therefore leaves 9 cycles after the last pair of its window
(*B* + *w* - 1), the same latency for every word, and the 2,048 words take
2,048 consecutive cycles. The minimum window of 9 frames (2,304 cycles)
leaves room for the status block before the next window's stream.

4 Threshold servo
=================

4.1 Counters and slots
----------------------

Quantizer *q* = 2 *r* + *k*\ :sub:`Q` (*k*\ :sub:`Q` = 0 for I, 1 for Q)
samples two fields of receiver *r* in every pair. Its slot in frame *F* is at
pair *s* = 256 *F* + 2 *q*. The slot takes the counts *p* (samples equal to
+1) and *m* (samples equal to -1) over pairs *s* - 256 to *s* - 1, 512
samples. Quantizer *q*'s window therefore runs from pair *B*\ :sub:`s` + 2 *q*
to pair *B* + 2 *q* - 1, offset by 2 *q* from the frame boundaries, where the
count words of tile *t* are offset by 128 *t* + *b*. The slots in frames
*F*\ :sub:`s` + 1 to *F*\ :sub:`s` + *W* belong to the window, with frame
index *f* = 1 to *W*, and the slot with *f* = *W* is the closing slot.

4.2 Servo state
---------------

Each quantizer has an offset error *e*\ :sub:`off` and a level error
*e*\ :sub:`lvl` (22-bit two's complement) and two codes, ``code_hi`` and
``code_lo`` (0 to 1023). In every slot of frame 1 or later the servo does the
following, in this order.

1. If *f* <= 4095: *e*\ :sub:`off` += *p* - *m* and *e*\ :sub:`lvl` += *p* +
   *m* - *D*\ (*f*). Frames 4096 and later of a window are not accumulated,
   so the errors never exceed 4095 x 512 in size and never wrap.
2. In the closing slot, if the servo is enabled, ``code_hi`` =
   sat(``code_hi`` + floor((*e*\ :sub:`lvl` + *e*\ :sub:`off`) / 2\ :sup:`k`))
   and ``code_lo`` = sat(``code_lo`` + floor((*e*\ :sub:`off` -
   *e*\ :sub:`lvl`) / 2\ :sup:`k`)), with the errors of step 1.
3. If a code write is served in this slot, its codes replace the codes of
   step 2.
4. In the closing slot both errors restart from 0, whether the servo is
   enabled or not.

Here floor is an arithmetic right shift, sat clamps to 0 to 1023, and
*D*\ (*f*) = floor(*f* *L* / 128) - floor((*f* - 1) *L* / 128), so that a
window of *W* <= 4095 frames subtracts exactly floor(*W* *L* / 128). The
enable, *k* and *L* are those in force for the window (section 5.2).

Frame 0 after reset is an initialization pass. Its slots discard the counts,
set both errors to 0 and set the codes to the reset values ``code_hi`` = 640
and ``code_lo`` = 384, or to the codes of a write served in that slot.

4.3 Threshold port
------------------

A slot *s* drives the threshold port for exactly one cycle, in cycle *s* + 8,
when it is an initialization slot, a closing slot (enabled or not) or serves
a code write. ``thr_index`` = *q*, and ``thr_hi`` and ``thr_lo`` carry the
codes stored by the slot. The 128 closing slots of a window drive 128
updates two cycles apart.

5 Configuration
===============

5.1 Packets
-----------

Configuration packets arrive on ``smp_side``, one word per cycle while
``smp_side_valid`` is 1. Sideband words before pair 0 are ignored. A packet
is a header word, *n* data words and a check word, on consecutive cycles.
The header's fields are listed below.

=======  ========  ==================================================
Bits     Field     Value
=======  ========  ==================================================
31:24    marker    ``8'hC5``
23:20    opcode    ``4'h1`` write, ``4'h2`` read
19:12    address   register address (section 5.2)
11:8     length    *n*: 1 for a write, 0 for a read
7:0      unused    ignored
=======  ========  ==================================================

The check word is the bitwise inverse of the XOR of the header and data
words. A packet is malformed and discarded whole, and counted once, in the
cases below. The packet ends, and the next valid word is taken as a header,
at the point given.

==============================================  ======================================
Fault                                           Packet ends at
==============================================  ======================================
marker is not ``8'hC5``                         the header word
``smp_side_valid`` is 0 before the check word   the first cycle with valid at 0
opcode, length or address not allowed           the check word (*n* + 2 words)
check word wrong                                the check word
==============================================  ======================================

A packet is judged in the cycle *c* of the word at which it ends. A good
packet's effect follows from that cycle, as sections 5.2 to 5.4 give.

5.2 Registers
-------------

The registers are listed below. A read that ends in cycle *c* returns the
value last written by a packet that ended before *c*, or the reset value,
except that a read of CODE *q* returns the codes that section 5.3 gives.

==========  ===========  ======  ============================================  ================
Address     Name         Access  Fields                                        Reset
==========  ===========  ======  ============================================  ================
0x00        SERVO_CTRL   R/W     bit 0 enable, bits 12:8 shift *k*             enable 0, *k* 10
0x01        SERVO_LEVEL  R/W     bits 15:0 level target *L*                    0x8A3D
0x02        ID           R       0x434F5252                                    constant
0x80 + *q*  CODE *q*     R/W     bits 25:16 ``code_hi``, bits 9:0 ``code_lo``  640, 384
==========  ===========  ======  ============================================  ================

Other bits of written data are ignored and read as 0. Addresses 0x03 to
0x7F do not exist, and a write to ID is not allowed.

A write to SERVO_CTRL or SERVO_LEVEL that ends in cycle *c* is taken at the
first close boundary *B* >= *c* + 4. The values taken at *B* apply to the
window that starts at *B*, whose first slots come in frame *B* / 256 + 1.
The 128 closing slots of the previous window, which fall in the frame that
starts at *B*, still use the previous window's values. Window 0 uses the
reset values.

5.3 CODE accesses
-----------------

A write or read of CODE *q* that ends in cycle *c* joins the access queue in
cycle *c* + 2 and is served by the first slot *s* of quantizer *q* with *s*
>= *c* + 2. The queue holds accesses to 8 different quantizers. In each cycle
the accesses that join are placed first and the slot of that cycle, if any,
is served afterwards. The outcomes where accesses meet are listed below.

=================================================  ============================================
Case                                               Outcome
=================================================  ============================================
access to a quantizer that already waits           merged into its entry: a later write's codes
                                                   replace an earlier write's, and two reads
                                                   give one reply
read and write of one quantizer waiting together   the reply gives the written codes, whatever
                                                   their order
access to a ninth quantizer                        dropped and counted, even if an entry is
                                                   served in the same cycle
write served in a closing slot                     the written codes are stored and driven, the
                                                   servo's step is lost, and both errors
                                                   restart from 0
write served in an initialization slot             the written codes replace the reset codes
=================================================  ============================================

A read's reply carries the codes stored by the slot that serves it, and is
queued in cycle *s* + 8. The pace that never fills the queue is at most 8
CODE accesses to different quantizers within any 256 cycles.

5.4 Replies and the status block
--------------------------------

A read of SERVO_CTRL, SERVO_LEVEL or ID that ends in cycle *c* queues its
reply in cycle *c* + 4. The reply queue holds 16 replies. A reply that is
queued while 16 replies wait is dropped and counted, even if a reply leaves
in the same cycle. Where a CODE reply and a register reply are queued in one
cycle, the CODE reply is queued first, so it takes the last free place. The
status header in cycle *h* = *B* + 2056 gives the
number *N* of replies queued before cycle *h* and not yet sent, and these
*N* replies, oldest first, follow it in cycles *h* + 1 to *h* + *N*. A reply
word holds the address in bits 39:32 and the register's value in bits 31:0,
and bits 63:40 are 0.

The status header's fields are listed below. Its counts cover the events
in the window's own cycles, *B*\ :sub:`s` to *B* - 1, by the cycle in which
each event happens: a strobe's cycle, the cycle in which a malformed packet
ends, and the cycle in which an access or reply is dropped. Each count
saturates at 31.

=======  ====================================================================
Bits     Field
=======  ====================================================================
63:48    window sequence number, 0 for window 0 after reset, wrapping at 2\ :sup:`16`
47:26    window length *W* in frames, saturating at 2\ :sup:`22` - 1
25:20    flags (below)
19:15    number of replies *N* that follow
14:10    ignored strobes
9:5      malformed packets
4:0      dropped requests (CODE accesses and replies)
=======  ====================================================================

The flags are listed below.

=====  ======================================================================
Bit    Meaning
=====  ======================================================================
20     first window after reset
21     long window, *W* >= 2\ :sup:`21`: the count words may have wrapped
22     servo limit, *W* >= 4096: the servo measured frames 1 to 4095 only
23     at least one strobe was ignored
24     at least one packet was malformed
25     at least one request was dropped
=====  ======================================================================

6 Reset
=======

``rst_n`` is asynchronous at the pin and is synchronized inside the block.
It must be held at 0 for at least 8 consecutive cycles. Cycle *r0* is the
first cycle at whose ending edge ``rst_n`` is sampled 0, and *r1* the last.

* In cycles *r0* to *r0* + 3 the ports continue as without the reset.
* From cycle *r0* + 4 on, ``cnt_valid`` and ``thr_valid`` are 0 until the
  first word or update that this document schedules after the reset.
* Pair 0 is on the pins in cycle *c0* = *r1* + 4, the fourth cycle in which
  ``rst_n`` is 1. Strobes and sideband words before it are ignored. A packet
  that was under way when the reset came is lost and not counted.
* A change of ``rst_n`` within the setup and hold window of the
  synchronizer's first register can be taken one cycle late. The ports may
  then also continue in cycle *r0* + 4, and pair 0 may be in cycle
  *r1* + 5. The initialization update of quantizer 0 (``thr_valid`` with
  ``thr_index`` 0, in cycle *c0* + 8, section 4.3) shows *c0*.
* The reset clears the window count, the registers, the access and reply
  queues and the event counts. Sums, counters and servo state are not
  cleared, and the initialization pass and the discarded first rotations
  make their power-up values invisible.

A reset starts window 0 again. Its first count block comes after the first
accepted strobe, in frame 8 or later, and its header has the flag of the
first window after reset and sequence number 0.

In mode ``shift`` (``scan_en`` = 1) the clock runs at 10 ns and the scan
chains shift. The function is not defined in that mode, and a reset must
follow it.
