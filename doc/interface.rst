Sarnen-CPR interface
====================

Sarnen-CPR removes the cross-phase-modulation phase and the polarization rotation that four subcarriers of one wavelength share.
It sits between four equalizers and the demapper and moves eight dual-polarization 16QAM symbols per cycle at 900 MHz. This document
gives what is seen at the ports and the configuration registers, precisely enough to build a testbench and a reference model from it.
The architecture, pipeline and floorplan are in the plan (plan.rst).

Data format
-----------

A link word is 64 bits and carries two symbols. Symbol 0, the earlier one, is bits 31:0 and symbol 1 is bits 63:32. Each symbol
has four signed two's-complement bytes:

======  =========  ==============================
bits    field      meaning
======  =========  ==============================
7:0     ``XI``     X polarization, in-phase
15:8    ``XQ``     X polarization, quadrature
23:16   ``YI``     Y polarization, in-phase
31:24   ``YQ``     Y polarization, quadrature
======  =========  ==============================

The equalizers normalize their output so that the 16QAM levels of an undistorted symbol sit near ±20 and ±60. A corner symbol then
has a radius of 85, and the worst case of a 45 degree polarization rotation combined with a common phase adds two corners to
120, which still fits in a byte. The block delivers its output at levels near ±32 and ±96, and the demapper slices at 0 and ±64.

A Jones estimate E is a 2x2 complex matrix held as eight signed coefficients of ``JONES_WIDTH`` bits (8 in this design; 8 to 10 are
supported by the RTL), with 1.0 at 2\ :sup:`JONES_WIDTH-2`. Wherever the coefficients travel as one bus, coefficient c occupies bits
``c*w +: w``:

===  ========  ===  ========
c    name      c    name
===  ========  ===  ========
0    E11 re    4    E21 re
1    E11 im    5    E21 im
2    E12 re    6    E22 re
3    E12 im    7    E22 im
===  ========  ===  ========

The window sums use the same order (S11 re to S22 im).

Top-level ports
---------------

Every port is synchronous to ``clk`` except ``rst_n`` and the scan ports. Budgets are given against the mean clock arrival at the
block's registers.

==========================  ===  =====  ======  ===================================================
port                        dir  width  edge    notes
==========================  ===  =====  ======  ===================================================
``clk``                     in   1      west    functional clock, 1.111 ns
``rst_n``                   in   1      west    asynchronous assert, active low
``eqK_valid``               in   1      north   K = 0..3, eq0 westmost, input 500 ps
``eqK_data``                in   64     north   input 500 ps
``eqK_ready``               out  1      north   beside its link, output 560 ps
``dmK_valid``               out  1      south   dm0 westmost, output 560 ps
``dmK_data``                out  64     south   output 560 ps
``dmK_ready``               in   1      south   beside its link, input 500 ps
``cfg_in_valid``            in   1      west    input 610 ps
``cfg_in_data``             in   32     west    input 610 ps
``cfg_in_ready``            out  1      west    output 610 ps
``cfg_out_valid``           out  1      east    output 610 ps
``cfg_out_data``            out  32     east    output 610 ps
``cfg_out_ready``           in   1      east    input 610 ps
``cfg_id``                  in   4      west    strap, timed as an input of 610 ps
``scan_clk``                in   1      west    scan shift clock, 10 ns, asynchronous to ``clk``
``scan_mode``               in   1      west    1 selects ``scan_clk``; static in each mode
``scan_en``                 in   1      west    shift enable
``scan_in``                 in   40     west    chains 0 to 7 are the top's, 8+8k to 15+8k those of ``u_sck``
``scan_out``                out  40     east    tied low in the RTL, stitched after synthesis
==========================  ===  =====  ======  ===================================================

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output carries 2 fF. In shift mode all scan ports are timed at 20% of the
10 ns period each way.

Links
-----

All links are valid/ready links: a word moves in a cycle where both ``valid`` and ``ready`` are 1 at the rising edge of ``clk``.
A sender never withdraws a valid word. Lane K's input ``eqK`` belongs to subcarrier K and leaves on ``dmK``.

* ``eqK_ready`` is registered. It is 0 during reset and while the deskew is disabled (``CTRL.ENABLE`` = 0), and it falls while
  fewer than 4 entries of the lane's 128-entry deskew buffer are free. No word is ever lost on an accepted transfer.
* ``dmK_valid`` and ``dmK_data`` come from an 8-entry output FIFO of subcarrier K. They are 0 during reset. A word stays on the port
  until it is taken.
* With every ``eqK_valid`` and every ``dmK_ready`` held at 1, the block accepts one word on each input link and delivers one word on
  each output link in every cycle once the pipeline is full: 8 symbols per cycle, with no stall.
* The four lanes advance in lockstep. If one demapper link stops taking words, the whole block stops within a few cycles, and every
  ``eqK_ready`` falls once its buffer fills. Nothing is dropped.

Alignment of the lanes
~~~~~~~~~~~~~~~~~~~~~~

The deskew pairs words by their count since the deskew was enabled: the k-th accepted word of each lane, after its discard count,
leaves together with the k-th word of the other lanes. The links carry no marker, so the equalizers must all start from one common
symbol when the deskew is enabled, and ``DISCARDk`` removes the leading words of a lane whose equalizer starts earlier. A reset or
clearing ``CTRL.ENABLE`` loses the alignment; software then restarts the equalizers together and sets ``CTRL.ENABLE`` again. The
deskew holds up to 128 words per lane, so equalizer skews of up to 100 cycles are absorbed.

Configuration link
------------------

Configuration packets travel on a 32-bit link through a chain of blocks. A packet starts with a header word:

=======  ===========  =================================================================
bits     field        meaning
=======  ===========  =================================================================
31:28    ``ID``       block ID
27:26    ``TYPE``     0 write, 1 read request, 2 read reply, 3 reserved
25:24    reserved     0
23:16    ``COUNT``    number of registers (0 to 255)
15:8     reserved     0
7:0      ``ADDR``     first register's word address; later words take ADDR+1, ADDR+2 and so on
=======  ===========  =================================================================

A write (TYPE 0) and a reply (TYPE 2) carry COUNT data words after the header. A read request (TYPE 1) is the header alone. TYPE 3
packets have COUNT data words and are forwarded like any other; a block that receives one with its own ID consumes it and does
nothing.

* A block claims a write or read request whose ``ID`` equals ``cfg_id``. Every other packet, replies included, is forwarded
  unchanged on ``cfg_out``. A claimed packet never appears on ``cfg_out``.
* A claimed write stores its data words in ADDR, ADDR+1 and so on, in order. The address wraps at 255.
* A claimed read request is answered on ``cfg_out`` by a reply packet with ``ID`` = ``cfg_id``, TYPE 2, the request's COUNT and
  ADDR, followed by the COUNT register values.
* A reply word carries the register's value from just before the edge at which the word enters the block's output buffer. With
  the link free, the first word takes it at the second clock edge after the request's header was transferred on ``cfg_in``, and
  each later word one edge after the one before. A written data word is stored at the first edge after its transfer on a free
  link.
* Packets leave ``cfg_out`` whole and in the order of the requests that caused them: a reply leaves before any packet that arrives
  after its read request, and after every packet that arrived before it. A read reply and a forwarded packet are never interleaved.
  While the block sends a reply, it holds ``cfg_in_ready`` at 0.
* ``cfg_in_ready`` is 0 during reset. The link has at least one register stage in each direction.
* A reset in mid-packet ends the packet: after reset the first word accepted on ``cfg_in`` is taken as a header. Since every block on
  the chain shares the chip reset, the controller restarts its packets after a reset. A forwarded packet cut by the reset is not
  completed.

Registers
---------

=======  =================  ====  ========  ============================================================================
address  name               type  reset     fields
=======  =================  ====  ========  ============================================================================
0x00     ``CTRL``           RW    0         [0] ``ENABLE`` deskew enable; [1] ``RESTART`` write 1 to request a restart,
                                            reads 0
0x01     ``WINDOW``         RW    3         [2:0] window code k, window W = 16(k+1) symbols
0x02     ``SLICER``         RW    64        [7:0] slicer level L on the output scale
0x03     ``GAIN_STEP``      RW    4         [7:0] gain step
0x04     ``DISCARD0``       RW    0         [6:0] words dropped from lane 0 after ``ENABLE`` rises
0x05     ``DISCARD1``       RW    0         [6:0] the same for lane 1
0x06     ``DISCARD2``       RW    0         [6:0] the same for lane 2
0x07     ``DISCARD3``       RW    0         [6:0] the same for lane 3
0x08     ``STATUS``         RO    0         [0] ``CTRL.ENABLE``; [1] restart pending; [2] estimate live;
                                            [3] ``SNAPSHOT_VALID`` (tapeout revision)
0x09     ``ACTIVE``         RO    see text  [2:0] window code in use; [15:8] slicer level in use; [23:16] gain step in use
0x0A     ``GAIN``           RO    G0(3)     [11:0] gain G
0x0B     ``ADV_COUNT``      RO    0         [31:0] advances since reset, wrapping
0x0C     ``RESTART_ADV``    RO    0         [31:0] the number of the advance that applied the last restart
0x0D     ``WIDTH``          RO    8         [3:0] ``JONES_WIDTH``
0x0E     ``SNAPSHOT``       WO    0         [0] write 1 to take a snapshot of E and ``ADV_COUNT``, reads 0 (tapeout
                                            revision)
0x0F     ``REVISION``       RO    see text  [3:0] revision number (tapeout revision)
0x10     ``ESTIMATE11``     RO    0         [15:0] E11 re, [31:16] E11 im of the snapshot (tapeout revision)
0x11     ``ESTIMATE12``     RO    0         the same for E12 (tapeout revision)
0x12     ``ESTIMATE21``     RO    0         the same for E21 (tapeout revision)
0x13     ``ESTIMATE22``     RO    0         the same for E22 (tapeout revision)
0x14     ``ESTIMATE_ADV``   RO    0         [31:0] the advance n whose estimate E(n) the snapshot holds (tapeout
                                            revision)
=======  =================  ====  ========  ============================================================================

Unused bits read 0. Other addresses read 0 and ignore writes. ``ACTIVE`` reads 0x00044003 after reset.

``WINDOW``, ``SLICER`` and ``GAIN_STEP`` take effect at the next restart, and ``ACTIVE`` shows what is in use. ``DISCARDk`` is loaded
into the lane's discard counter while ``ENABLE`` is 0 and counts down from the rising edge of ``ENABLE``. Clearing ``ENABLE`` empties
the deskew and holds every ``eqK_ready`` at 0. Up to two advances already launched still take place, each taking its lane's next
word, and then the pipeline holds. Software sets ``ENABLE`` and ``RESTART`` together in one write when it starts traffic.

Estimate snapshot
~~~~~~~~~~~~~~~~~

The rows marked as the tapeout revision's exist from release 1.2 on, in the revision built as an ECO of the outline change
(``sarnen_cpr_snapshot``), and ``REVISION`` from release 1.3 on. The metal fix revision (``sarnen_cpr_metal_fix``), from release 1.3
on, is built from the tapeout revision by a change in metal alone. It has every row and statement of the tapeout revision, except
those marked as holding for the revisions before the fix, and its restarts take a snapshot too (see Snapshot at a restart). In the
base revision, in the outline change and in release 1.1 a write to 0x0E does nothing, and ``STATUS[3]`` and 0x0F to 0x14 read 0.

A link monitor reads the polarization state through a snapshot. A write of ``SNAPSHOT`` with bit 0 set copies the eight coefficients
of the estimate register E and ``ADV_COUNT`` into ``ESTIMATE11`` to ``ESTIMATE22`` and ``ESTIMATE_ADV``. The copy is taken on the
clock edge at which the block stores the write's data word, which is the edge at which a write of ``CTRL`` would take effect. With
the input buffer empty, that is the first edge after the word's transfer on ``cfg_in``. The copy holds the values that E and
``ADV_COUNT`` had just before that edge, so an advance on the same edge is not included. Since E only changes at advances, the
snapshot is always one advance's estimate: with n read from ``ESTIMATE_ADV``, ``ESTIMATE11`` to ``ESTIMATE22`` hold E(n) exactly
(see Numbering). Each coefficient is sign-extended from ``JONES_WIDTH`` bits to 16 bits.

``STATUS[3]`` is set by the first snapshot after reset and stays set until the next reset. On the revisions before the fix, a
restart changes neither the copy nor ``STATUS[3]``. A snapshot never disturbs the deskew, the restart or any other register, so a
monitor never writes ``CTRL``.

Software that needs consecutive snapshots reads 0x10 to 0x14 in one read packet. ``cfg_in_ready`` is 0 while the reply leaves, so
no snapshot write can land between the words of one reply, and on the revisions before the fix every word of the reply comes from
one snapshot. On the metal fix revision a restart that was requested before the read can still be applied while the reply leaves,
and the words read after its application edge then come from the restart's copy. A monitor there reads ``RESTART_ADV`` in one
packet before the reply and in another after it, and keeps the reply only when both reads agree, because ``RESTART_ADV`` changes
at every applied restart.

Revision number
~~~~~~~~~~~~~~~

``REVISION`` tells software which revision of the block it talks to:

===================  ========================  ==============================
revision             design                    ``REVISION``
===================  ========================  ==============================
base                 ``sarnen_cpr``            0 (0x0F is an unused address)
outline change       ``sarnen_cpr_shrunk``     0 (0x0F is an unused address)
tapeout              ``sarnen_cpr_snapshot``   1
metal fix            ``sarnen_cpr_metal_fix``  2
===================  ========================  ==============================

Each bit is driven by its own tie cell, so the value needs no clock, is the same during and after reset, and can be read in the
first packet after reset. The tapeout revision of release 1.2 had no ``REVISION`` and reads 0 at 0x0F. Writes to 0x0F are ignored.

Advances and restart
--------------------

The block's core moves in lockstep on advances. An advance is a clock edge at which every pipeline register of the core, at both
levels, takes its next value; between advances the core holds its state. Advances are numbered from 1 after reset, and the
``ADV_COUNT`` register counts them. The core advances in a cycle where every deskew lane holds at least 3 words and no output FIFO is
almost full, so in steady traffic every clock edge is an advance. Each advance takes one word from each deskew lane: advance a takes
the lane's word a-1, counting words from 0 after the discards.

A restart empties the estimation window and seeds the estimate, so that new settings start cleanly. Writing ``CTRL.RESTART`` = 1
sets a pending flag (``STATUS[1]``). The restart is applied on an advance two clock edges after its launch (see below), so a restart
requested while the core is stalled waits for the traffic to resume. The settings that the restart brings in (shown in ``ACTIVE``)
are the values of ``WINDOW``, ``SLICER`` and ``GAIN_STEP`` written before the write that requested the restart. A settings write
accepted after the restart request, while it is still pending, may or may not be included: the order is free, and software should
wait for ``STATUS[1]`` to clear first. A restart requested while one is pending merges with it. ``RESTART_ADV`` gives the number of
the advance that applied the restart.

On the advance r that applies a restart:

* the words inside the pipeline are dropped: the words taken by advances r-W/4-12 to r-1 of each lane, W/4+12 words per lane, where W
  is the window in use before the restart (24 words at W = 48, 44 words at W = 128);
* the word taken by advance r and every later word are processed with the new settings;
* the output FIFOs keep their words, the deskew keeps its alignment, and no advance is withheld;
* the window sums are cleared, the estimate is reset to the seed, the gain is loaded with G0 of the new window and the gain loop
  restarts.

The clock edge of advance r is the restart's application edge, and every outcome below refers to it. The restart leaves for the
partitions two clock edges earlier, at the launch edge. That is the first edge after the request was stored that ends a cycle in
which the advance conditions hold (``ENABLE``, 3 words in every lane and no output FIFO almost full). ``STATUS[1]`` clears at the
launch edge, so it reads 0 for two edges before the restart is applied. ``ACTIVE`` and the gain loop's step take the new settings
at the launch edge, so a gain move on the edge after it already uses the new step. That edge is an advance (r-1) only if the
advance conditions also held in the cycle before the launch edge, as in steady traffic. Advance r always falls on the application
edge, because the launch edge starts it. In steady traffic a request stored at edge e is launched at e+1 and applied at e+3. A
request stored while another is pending, up to and including that one's launch edge, merges with it. A request stored after the
launch edge is a restart of its own, even before the first is applied.

Snapshot at a restart
~~~~~~~~~~~~~~~~~~~~~

On the metal fix revision the advance that applies a restart also takes a snapshot. With r read from ``RESTART_ADV``,
``ESTIMATE11`` to ``ESTIMATE22`` then hold E(r-1), the estimate just before the restart seeded it, ``ESTIMATE_ADV`` holds r-1, and
``STATUS[3]`` is set. A link monitor so keeps the polarization state that a restart throws away, and tells that copy from one of
its own by ``ESTIMATE_ADV`` = ``RESTART_ADV`` - 1. A copy of its own with the same ``ESTIMATE_ADV`` holds the same values. ``CTRL``
keeps its meaning, and a monitor still never writes it.

Take a restart applied on the application edge A (advance r). Its copy and a ``SNAPSHOT`` write meet as follows, where the write's
copy falls on the edge at which the block stores the write's data word (see Estimate snapshot):

=============================================  =======================================================================
case                                           outcome
=============================================  =======================================================================
the write's copy falls before A                the write's copy, E(n) and n with n ≤ r-1, is read until A; from A on,
                                               the restart's copy, E(r-1) and r-1, replaces it
the write's copy falls on A                    one copy, E(r-1) and r-1, since both take the same values
the write's copy falls after A                 the write's copy, E(n) and n with n ≥ r, replaces the restart's; E(n)
                                               is the seed until the estimate is live again
restart requested while the core is stalled    E and ``ADV_COUNT`` hold while the restart waits, so the copy is the
                                               held estimate and its number, E(r-1) and r-1
restart requested while one is pending         the two merge into one restart, applied on A, with one copy
(stored on the launch edge or earlier)
restart request stored on A-1 or on A          a second restart, applied one or more advances after A, whose copy
                                               replaces the first; in steady traffic it holds the seed
restart that starts traffic after reset        applied on advance 1, with a copy of the seed and ``ESTIMATE_ADV`` = 0;
(``ENABLE`` and ``RESTART`` in one write)      ``STATUS[3]`` is set from then on
reset in the middle of any of these            a restart not applied before the reset is lost with its copy; after
                                               reset the copy, ``ESTIMATE_ADV``, ``RESTART_ADV`` and ``STATUS[3]`` read
                                               0, and ``REVISION`` keeps its value
=============================================  =======================================================================

Reset
-----

``rst_n`` is the block's only reset and resets everything clocked by ``clk``. It clears a two-stage synchronizer at once and is
released through it, then distributed by two register stages (``rst_spine``, then each level's own), so that the top and the four
partitions enter and leave reset on the same clock edge. The minimum reset length is 16 ``clk`` cycles with ``clk`` running. It
covers the synchronizer, the distribution and the deepest control chain, because every clock gate is held open for the whole reset.

The reset takes hold on the second ``clk`` edge after ``rst_n`` falls. Up to that edge the ports still transfer, and what they take
is lost with the block's contents. From the third edge until the release, no port accepts a transfer: ``eqK_ready`` and
``cfg_in_ready`` are 0, and ``dmK_valid`` and ``cfg_out_valid`` are 0. The internal reset is released on the fourth ``clk`` edge
after ``rst_n`` rises, so the configuration link takes a header from the fifth edge on. After reset every register of the map holds
its reset value, the deskew is disabled and empty, the output FIFOs are empty, the window is empty, the estimate is the seed, and the
gain is G0 of the reset window. Words that were inside the block are lost. The equalizer links stay closed until ``CTRL.ENABLE`` is
set.

Processing
----------

This section defines the output values exactly. All arithmetic is on signed integers. ``rnd(x, s)`` is floor((x + 2\ :sup:`s-1`) /
2\ :sup:`s`), and ``sat(x, n)`` limits x to [-(2\ :sup:`n-1`-1), 2\ :sup:`n-1`-1]. Let J = ``JONES_WIDTH``.

Numbering
~~~~~~~~~

Number the advances a = 1, 2, 3 and so on from reset, and let ``X(a)`` be the value of register X just after advance a. Lane K's
word taken from the deskew by advance a is ``u_K(a)``. A partition registers it at the next advance: its stage-1 word is
``r(a) = u(a-1)``, valid for a ≥ 2. The top's estimate register is ``E(a)``, and each partition registers it at stage 1 as
``e(a) = E(a-1)``.

Tentative decisions
~~~~~~~~~~~~~~~~~~~

For each symbol of r(a), with coefficients of e(a):

* coefficients are cut to 6 bits: ``c6 = sat(rnd(c, J-6), 6)``; data bytes are cut to 6 bits: ``x6 = sat(rnd(x, 2), 6)``;
* the tentative derotation is v = e6\ :sup:`H` r6, component by component:

  - vXI = E11r·XI + E11i·XQ + E21r·YI + E21i·YQ
  - vXQ = E11r·XQ - E11i·XI + E21r·YQ - E21i·YI
  - vYI = E12r·XI + E12i·XQ + E22r·YI + E22i·YQ
  - vYQ = E12r·XQ - E12i·XI + E22r·YQ - E22i·YI

* each component v is sliced against T = 4L, with L the slicer level in use: d = 3 if v ≥ T, 1 if 0 ≤ v < T, -1 if -T ≤ v < 0, and
  -3 if v < -T.

The decisions of r(a) are registered at stage 4, that is after advance a+3.

Window sums
~~~~~~~~~~~

The Jones product of one symbol with raw bytes r and decisions d is r d\ :sup:`H`:

* S11 re = XI·dXI + XQ·dXQ, S11 im = XQ·dXI - XI·dXQ
* S12 re = XI·dYI + XQ·dYQ, S12 im = XQ·dYI - XI·dYQ
* S21 re = YI·dXI + YQ·dXQ, S21 im = YQ·dXI - YI·dXQ
* S22 re = YI·dYI + YQ·dYQ, S22 im = YQ·dYI - YI·dYQ

P(a) is the sum of the products of both symbols of word r(a), with their decisions. Each partition keeps a fill count F and eight
18-bit sums S. At advance a+5, if word r(a) is valid:

* if F < W/2, S = S + P(a) and F = F + 1;
* otherwise S = S + P(a) - P(a-W/2).

The window is full once F = W/2, and the sums then hold the products of the last W/2 words (W symbols). The sums cannot overflow:
their magnitude is at most 64 x 1,536 = 98,304.

Estimate
~~~~~~~~

The top adds the four partitions' sums and scales them by the gain G:

* after advance b, stage 7 holds Sn = S(sc1) + S(sc2) and Ss = S(sc0) + S(sc3) of the sums after advance b-1, with the full flag;
* after advance b+1, stage 8 holds St x GB(b) in carry-save form, where St = Sn + Ss is the total and GB(b) the gain register's
  value before that advance (the total itself is never formed: the gain's rows are taken of Sn and Ss separately);
* after advance b+2, ``E = sat(rnd(St x GB(b), 26-J), J)`` for each coefficient if the window was full, else the seed.

The seed is E11 re = E22 re = round(1.6 x 2\ :sup:`J-2`) (102 at J = 8), and every other coefficient 0. The estimation loop is therefore 9
advances long, from E(a) through e(a+1), the decisions after a+4, the sums after a+6 and stages 7 and 8 to E(a+9). The estimate is
live from the first computed E on (``STATUS[2]``) until the next restart or reset.

Gain loop
~~~~~~~~~

The gain G is 12 bits, unsigned. At reset and at each restart G and GB are loaded with G0 of the window in use:

=====  ======  ======  ======  ======  ======  ======  ======  ======
code   0       1       2       3       4       5       6       7
W      16      32      48      64      80      96      112     128
G0     2097    1049    699     524     419     350     300     262
=====  ======  ======  ======  ======  ======  ======  ======  ======

G0 = round(33,554.432 / W) gives an estimate of 1.6 times a unitary matrix for the nominal levels (±20 and ±60, 16QAM with equal
probability, 800W for the sum of the diagonal over four partitions). The gain loop corrects what the signal level leaves over.

A 6-bit gain counter n is cleared at reset and at a restart, and counts every advance at which the estimate was live before it. While
n counts:

* on the advance at which n leaves 0, the energy Q is taken: the sum of the squares of the eight coefficients that the E register
  held before that advance;
* on the advance at which n leaves 9, G moves: G = max(G - step, 1) if Q > Qt + Qt/32, G = min(G + step, 4095) if
  Q < Qt - Qt/32, else G stays; Qt is twice the square of the seed (20,808 at J = 8) and Qt/32 is rounded down (650);
* on the advance at which n leaves 15, GB = G.

A step of 0 freezes the gain.

Output
~~~~~~

The output for word r(a) uses the estimate centered on it, e(a+D) with D = W/4 + 9, at full precision:

* y = E\ :sup:`H` r with the same four formulas as the tentative derotation, on the J-bit coefficients and 8-bit bytes;
* each output byte is ``sat(rnd(y, J-2), 8)``.

The output word enters the FIFO at advance a+D+3 = a+W/4+12 and keeps the symbol order.

Acquisition range
~~~~~~~~~~~~~~~~~

The estimator is decision-directed and starts from the seed, so it acquires only a channel that lies near the seed. The model finds
the limit at about 19 degrees of common phase or polarization angle, at every window length and without noise. The limit holds at
the nominal levels. With the levels 7 to 10% low it falls to about 15 degrees. Beyond it the loop locks to a rotated copy of the
constellation, and the decisions are wrong. Once locked it tracks any rotation that is slow against the window, through 45 degrees
and beyond. A restart seeds the estimate again, so software restarts only while the channel is within the acquisition range, which
normally means right after the equalizers have converged.

On a clean signal the decisions' own cross terms leave a few wrong decisions at short windows: about 2e-3 of the demapper's
decisions at W = 16, 5e-5 at W = 32, 2e-6 at W = 48 and 1e-7 at W = 64, and fewer from W = 80 up. At W = 16 the loop also slips,
about once in 200,000 advances, into a false lock in which a quarter to a third of the decisions are wrong for hundreds to tens of
thousands of advances, or until the next restart.

Cases where requests meet
-------------------------

=====================================================  ====================================================================
case                                                   outcome
=====================================================  ====================================================================
a configuration write and a restart in the same        a restart takes the settings written before the request; a write
packet or cycle                                        accepted while the restart is pending may or may not be included
                                                       (order free)
a read reply and a forwarded packet                    packets leave whole in the order of their requests; never
                                                       interleaved
a deskew lane full while another is empty              the full lane's ready stays 0 and no advance takes place until
                                                       every lane holds at least 3 words; nothing is dropped
``dmK_ready`` low on one lane only                     its FIFO fills, the core stops, and every lane stalls; the other
                                                       FIFOs keep delivering what they hold
reset in mid-packet                                    the packet is lost; the next word after reset is a header
restart while the core is stalled                      pending until the next advance, then applied with its settings
two restart requests, the second stored no later       they merge into one restart
than the first one's launch edge
a restart request stored after another's launch        a restart of its own, applied one or more advances after the other
edge, before or after that one is applied
``ENABLE`` cleared while words are in flight           the deskew empties, and after the advances already launched the
                                                       pipeline holds; set ``ENABLE`` and ``RESTART`` together to start
                                                       again
a snapshot and a restart in one packet (revisions      the snapshot holds E(n) of the edge that stores its word, as any
before the fix)                                        snapshot does; the restart changes neither it nor ``STATUS[3]``
a snapshot and a restart (metal fix revision)          decided by where the snapshot's copy falls against the restart's
                                                       application edge (see Snapshot at a restart)
a snapshot while the core is stalled (tapeout          E and ``ADV_COUNT`` are held, so the snapshot equals them
revision)
a snapshot before the estimate is live (tapeout        the snapshot holds the seed and its advance number
revision)
two snapshots back to back (tapeout revision)          each is taken on its own edge; the later one is read
a read of 0x10 to 0x14 in one packet (revisions        every word comes from one snapshot
before the fix)
a read of 0x10 to 0x14 in one packet while a restart   words read after the application edge come from the restart's copy;
is pending or launched (metal fix revision)            ``RESTART_ADV`` read before and after the packet shows it
reset during any of these (tapeout revision)           the snapshot, ``ESTIMATE_ADV`` and ``STATUS[3]`` read 0
=====================================================  ====================================================================
