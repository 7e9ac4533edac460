Sarnen-CPR integration notes
============================

Sarnen-CPR is delivered as one hard block, ``sarnen_cpr``, that contains four hardened copies of ``cpr_subcarrier``. The top is
238.776 um wide and, in the base revision, 280.8 um high. It routes on M2 to M7. Its supply pins are M7 straps, and the chip's
M8 grid joins them from above. The partitions (109.08 x 108 um each) form a 2x2 array around a vertical spine of 11.976 um and
a horizontal channel of 10.08 um. The top's own logic and the four deskew register files sit in a band along the north edge.

=============  ============  ===================  ===========
instance       quadrant      origin (um)          orientation
=============  ============  ===================  ===========
``u_sc0``      south-west    4.32, 5.04           R0
``u_sc1``      north-west    4.32, 123.12         R0
``u_sc2``      north-east    125.376, 123.12      MY
``u_sc3``      south-east    125.376, 5.04        MY
=============  ============  ===================  ===========

The base and the outline-change revision are signed off from an empty clone of one commit: ``make signoff`` in an empty clone of commit 81c019a
(run 20, see the run record "Run 20: make signoff from an empty clone of one commit") built everything from the RTL and
gave ``SIGNOFF PASS`` on the partition, the base top and the outline-change revision, and every own check of the
project passes on both revisions. Its final layouts are byte for byte those of run 19 (the run record "Run 19: faster
cells on the last paths, a crossing repeater, and the clean run"), so the figures below, measured on run 19, hold for
commit 81c019a. Commit 81c019a differs from release 1.1 (commit 359dfb2, on which ``signoff run --release`` passed on
all three) only in the README. Release 1.0 (commit 18e0fe5, run 18) has the same partition and the same tops up to
routing; its final step delayed the configuration input link's clocks, and two own checks missed by a few picoseconds
there.

Revisions
---------

We deliver three revisions. The base revision serves the chip's current trial floorplan. In the outline-change revision the
north edge moves south by 14.04 um (52 rows of 0.27 um), which is 5% of the die height, and all of it comes out of the north
band. The band keeps 35.64 um, enough for the upright register files (33.6 um high). The tapeout revision
(``sarnen_cpr_snapshot``) is the outline change with one functional ECO, the estimate snapshot: ``SNAPSHOT`` at 0x0E,
``ESTIMATE11`` to ``ESTIMATE_ADV`` at 0x10 to 0x14 and ``STATUS[3]`` (interface document, section Estimate snapshot). Only the
tapeout revision has them. In the base and the outline change, as in release 1.1, a write to 0x0E does nothing and those
registers read 0. The tapeout revision keeps the outline change's die, pins, partitions and power grid exactly, so its
views drop into the same place in the chip.

=========================  ==============================  ==============================================
item                       base                            outline change
=========================  ==============================  ==============================================
die                        238.776 x 280.8 um              238.776 x 266.76 um
area                       67,048.3 um\ :sup:`2`           63,695.9 um\ :sup:`2`
north edge                 y = 280.8 um                    y = 266.76 um
north band                 49.68 um                        35.64 um
north pins                 on the north edge               same order and x positions, on the new edge
west, east and south pins  see Pins                        exactly the same shapes
partitions                 four, as placed above           same GDS in the same places
register files             lanes 0 and 3 at the outer      lanes 1 and 2 moved to the other end of their
                           ends of their quarters, lanes   quarters (x = 60.912 um mirrored, 169.344 um),
                           1 and 2 beside the spine        all four upright at the same height
netlist                    run 19                          same up to buffering and sizing, proved
                                                           equivalent
clock root                 spine and channel crossing      same place
status                     ``SIGNOFF PASS`` (run 19)       ``SIGNOFF PASS`` (run 19)
=========================  ==============================  ==============================================

The tapeout revision is built by ``make snapshot`` as an ECO of the outline change's final database (run record "Run 21:
the estimate snapshot as an ECO of the tapeout revision"). It adds 97 scan flops (stitched into one of the top's chains,
which grows to 299 or 300 flops), about 1,000 cells in the north band beside ``cpr_config``, and buffers that tap the
estimate E beside its registers, so the estimate's nets to the partitions keep their load. Its netlist is proved equal
to the patched RTL by sign-off's ``equiv`` check, and run 21d passes sign-off (setup +1.5 ps at SS, hold +16.3 ps).
Run 23, ``make signoff`` in an empty clone of commit 4b4bd7f, rebuilt the same netlist and wires from the ECO stage's
start and gave ``SIGNOFF PASS`` on all four configurations with the same figures; every own check of the three
revisions passes there but the ECO's keep check (What is open). Release 1.2 (commit 067129f, whose stage inputs equal
4b4bd7f's) passed ``signoff run --release`` on all four configurations on run 23's build folder. Its hand-off views are
built by ``make views-tapeout`` (in run 23 by ``make signoff``).

The west and east pins all lie below y = 231.12 um, the foot of the band, which is why the outline change leaves them alone.
The outline-change revision is built by ``make shrunk`` from the base's placed database. In the shorter band the two
register files beside the spine walled the lanes off from it and global routing overflowed (run record "Run 10: first try
of the outline change"), so lanes 1 and 2 have their files at the other end of their quarters, as lanes 0 and 3 have in
both revisions. It then routes with no overflow and no marker (run record "Run 11: the outline change routes"). Its
final ECO adds about 1,100 cells, most of them hold buffers in the band, and there the detailed router stopped once on a
pin without access; the ECO then routes in new sessions, which came to 0 markers (run record "Run 17").

Spare cells and metal fixes
---------------------------

From run 24 on, the tapeout revision carries 16 groups of spare cells over the top's own standard-cell area: seven
along the north band, five along the horizontal channel and four up the spine (plan, section Spare cells). Each group holds
five ``NAND2x1``, four ``NOR2x1``, two ``OR2x2``, one ``AND2x2``, one ``AOI22x1``, two ``INVx1``, two ``BUFx2`` and one
``SDFHx1`` (all RVT), and a ``TIEHI`` and a ``TIELO`` cell. Every spare input is tied low, outputs are open, and every spare
is dont_touch. A fix finds them by name: ``spare_<group>_<kind>_<index>``, for example ``spare_band_4_or2_1``, with the
groups ``band_0`` to ``band_6``, ``channel_0`` to ``channel_4`` and ``spine_0`` to ``spine_3``, and their places in
eco/snapshot/spares.tsv. The spare flop of a group has a clock buffer of its own (``spare_<group>_clock_buffer``) and
shifts in a scan chain, so it needs no new clock wiring when a fix takes it. The partitions carry no spares, because they
are reused exactly as signed off.

The revision number is ``REVISION`` at 0x0F: 1 on the tapeout revision, 2 on the metal fix revision, 0 on the base and the
outline change, where the address is unused. Each of its four bits comes from a tie cell with a tie cell of the other value
beside it (``u_snapshot.u_revision.g_bit[i].u_high`` and ``u_low``), so a metal change raises the number by moving one
connection a bit.

The metal fix revision (``sarnen_cpr_metal_fix``) is the first fix on them. The advance that applies a restart also takes a
snapshot (interface document, section Snapshot at a restart). It is built by ``make metal-fix`` from the tapeout
revision's final database: one spare ``OR2x2`` joins the restart to the snapshot's copy enable, and two revision bits move.
No cell is added, moved or resized, so the base layers are those of the tapeout revision. The new wires run on M2 to M4,
and the stage keeps every wire of the tapeout revision on V4 and above, so that the masks from V4 to M7 can be reused.
Neither revision is signed off with the spares yet (README, What is open); the views of both are built by ``make
views-tapeout`` and ``make views-fix``.

Pins
----

Every signal pin is a rectangle of 0.024 x 0.240 um that touches the die edge. North and south pins are on M5, west and east
pins on M4. The positions below are pin centres along the edge, in um from the die's lower left corner, taken from the routed
base layout. A bus runs from bit 0 at the west (or south) end to its top bit at the east (or north) end, with an even spacing
inside each row.

North edge, inputs in the equalizers' order (264 pins, ordered west to east):

=====  ====================  =====  ====  =================
order  group                 layer  pins  x (um)
=====  ====================  =====  ====  =================
1      ``eq0_valid``         M5     1     6.300
2      ``eq0_data[0:63]``    M5     64    7.116 to 56.076
3      ``eq0_ready``         M5     1     56.844
4      ``eq1_valid``         M5     1     60.876
5      ``eq1_data[0:63]``    M5     64    61.644 to 110.604
6      ``eq1_ready``         M5     1     111.420
7      ``eq2_valid``         M5     1     127.356
8      ``eq2_data[0:63]``    M5     64    128.172 to 177.132
9      ``eq2_ready``         M5     1     177.900
10     ``eq3_valid``         M5     1     181.932
11     ``eq3_data[0:63]``    M5     64    182.700 to 231.660
12     ``eq3_ready``         M5     1     232.476
=====  ====================  =====  ====  =================

South edge, outputs in the demapper's order (264 pins, ordered west to east). Each lane sits exactly under its equalizer lane:

=====  ====================  =====  ====  =================
order  group                 layer  pins  x (um)
=====  ====================  =====  ====  =================
1      ``dm0_valid``         M5     1     6.300
2      ``dm0_data[0:63]``    M5     64    7.116 to 56.076
3      ``dm0_ready``         M5     1     56.844
4      ``dm1_valid``         M5     1     60.876
5      ``dm1_data[0:63]``    M5     64    61.644 to 110.604
6      ``dm1_ready``         M5     1     111.420
7      ``dm2_valid``         M5     1     127.356
8      ``dm2_data[0:63]``    M5     64    128.172 to 177.132
9      ``dm2_ready``         M5     1     177.900
10     ``dm3_valid``         M5     1     181.932
11     ``dm3_data[0:63]``    M5     64    182.700 to 231.660
12     ``dm3_ready``         M5     1     232.476
=====  ====================  =====  ====  =================

West edge, configuration in, clocks, reset and scan inputs (83 pins, ordered south to north). The clocks, reset and scan
controls are in the horizontal channel's rows, the configuration link in the rows of the north-west partition:

=====  ========================  =====  ====  =====================
order  group                     layer  pins  y (um)
=====  ========================  =====  ====  =====================
1      ``scan_in[0:19]``         M4     20    113.532 to 116.268
2      ``scan_clk``              M4     1     116.892
3      ``scan_mode``             M4     1     117.468
4      ``clk``                   M4     1     118.092
5      ``rst_n``                 M4     1     118.668
6      ``scan_en``               M4     1     119.292
7      ``scan_in[20:39]``        M4     20    119.868 to 122.604
8      ``cfg_in_valid``          M4     1     206.124
9      ``cfg_in_data[0:31]``     M4     32    206.748 to 225.996
10     ``cfg_in_ready``          M4     1     226.620
11     ``cfg_id[0:3]``           M4     4     227.244 to 229.116
=====  ========================  =====  ====  =====================

East edge, configuration out and scan outputs (74 pins, ordered south to north):

=====  ========================  =====  ====  =====================
order  group                     layer  pins  y (um)
=====  ========================  =====  ====  =====================
1      ``scan_out[0:39]``        M4     40    113.532 to 122.604
2      ``cfg_out_valid``         M4     1     206.124
3      ``cfg_out_data[0:31]``    M4     32    206.796 to 228.444
4      ``cfg_out_ready``         M4     1     229.116
=====  ========================  =====  ====  =====================

The pin order is set by ``flow/scripts/sarnen_cpr_pins.tcl`` and ``flow/scripts/sarnen_cpr_scan_pins.tcl``, and the
project's final-layout check found every pin on its edge and in order (run 08d). The port list with directions and meaning is
in the interface specification (section Top-level ports).

Clocks
------

``clk`` (1.111 ns, 900 MHz) and ``scan_clk`` (10 ns, 100 MHz, asynchronous to ``clk``) enter on the west edge in the middle
of the horizontal channel. ``clk`` is buffered at its pin (BUFx12f), and both run east along the channel to the clock mux
``u_clock_mux`` (``cpr_clock_mux``, an SLVT AO22x2 with an inverter on the select), which is fixed at x = 118.368 um,
y = 117.99 um, where the spine crosses the channel.
``scan_mode`` selects the clock. It is 0 in the functional mode and 1 in the shift mode, and it must stay static within a
mode. The mux output is the root of the block's only clock tree, the same distance from the four partitions' ``clk`` pins on
their inner edges at mid-height. Each clock gate heads its own branch, the register files take a copy of their write
register's leaf buffer, and each branch, each partition's ``clk`` pin included, is balanced at its head. The root stays at
the crossing in both revisions.

The ``clk`` port net is 26.8 fF of wire plus the mux pin, about 27 fF in all. The figures below assume the SDC's
``BUFx2_ASAP7_75t_R`` driving the port, whose own delay (97.1 to 107.5 ps at SS) is left out, so they count from the port.
Each register's arrival is the rising edge midway between its early and late arrival, which takes out the 5% OCV derates.

Base, run 19:

=======  ======================  ==============  ===============================  ========================
corner   top's registers (1624)  register files  partition ``clk`` pins           partitions' registers
         min, mean, max (ps)     (ps)            u_sc0, u_sc1, u_sc2, u_sc3 (ps)  (ps, estimate)
=======  ======================  ==============  ===============================  ========================
SS       646.7, 668.2, 700.4     630.3 to 679.6  385.6, 397.6, 382.2, 385.4       625.0 to 746.6
TT       474.9, 493.9, 524.1     473.0 to 517.2  283.3, 288.9, 279.7, 283.1       459.7 to 562.3
FF       373.5, 393.4, 421.5     382.3 to 422.6  224.6, 227.3, 221.3, 224.5       364.4 to 454.2
=======  ======================  ==============  ===============================  ========================

Outline change, run 19:

=======  ======================  ==============  ===============================  ========================
corner   top's registers (1624)  register files  partition ``clk`` pins           partitions' registers
         min, mean, max (ps)     (ps)            u_sc0, u_sc1, u_sc2, u_sc3 (ps)  (ps, estimate)
=======  ======================  ==============  ===============================  ========================
SS       623.4, 670.1, 696.8     625.1 to 678.7  371.4, 391.5, 401.6, 371.3       614.1 to 750.6
TT       469.8, 492.4, 518.5     468.3 to 511.1  270.2, 283.3, 290.9, 270.1       450.1 to 564.2
FF       370.5, 390.0, 415.7     377.4 to 413.5  212.6, 221.8, 227.7, 212.5       355.5 to 454.6
=======  ======================  ==============  ===============================  ========================

SS is 0.63 V and 100 C, TT 0.7 V and 25 C, FF 0.77 V and 0 C. The partitions' registers are the ``clk`` pin's arrival plus the
partition view's clock tree path (242.8 to 349.0 ps at SS, 180.0 to 273.3 ps at TT, 143.1 to 226.9 ps at FF), the view's early
and late figures, so they rest on the abstract and are estimates. The port budgets count from the mean arrival at the top's
registers. The SDC's own measure in the same session, which also counts the eight macro clock pins, lies within 1 ps of the
mean in the table (667.5 ps at SS on the base, 669.4 ps on the outline change). The chip should balance the flops that
talk to the block's ports against that mean, about 668 ps at SS on the base and 670 ps on the outline change. The port
registers sit within 38.3 ps (SS) and 34.4 ps (FF) of the flat mean on the base and within 45.1 ps (SS) and 34.2 ps (FF) on the outline change
(own check ``check-clock-levels``, run 19), and sign-off's port skew is 32.2 ps on the base and 46.7 ps on the outline
change, inside the specification's 55.6 ps. No register takes a skew buffer in run 19. The outline change's figure is
the larger because its top's registers spread wider (623.4 to 696.8 ps at SS, against 646.7 to 700.4 ps).

The table was measured on the routed tops of run 19 (the clean run's build folder, ``FLOW=`` that folder, and
``TOP_LEVEL=sarnen_cpr_shrunk`` for the outline change) in one single-threaded sta session per corner, reading
``6_final.v``, ``6_final.spef``, the corner's Liberty, the register file's view, the partition's views and the
functional SDC::

    CORNER=slow sta -no_splash -threads 1 -exit scripts/clock_insertion.tcl

with ``CORNER=typical`` and ``CORNER=fast`` for the other corners, ``FLOW=`` for another build folder than
``build/flow`` and ``TOP_LEVEL=sarnen_cpr_shrunk`` for the outline change. The flat analysis of both netlists
(``make -f checks.mk check-clock-levels``, run 19) put the partitions' clk pins at 391.3 to 406.7 ps at SS with the port
driver included and their registers -5.2 to +10.2 ps from the flat mean on the base, and at 380.4 to 410.3 ps and -12.9
to +17.0 ps on the outline change.

Reset
-----

``rst_n`` is the block's only reset and is active low. The synchronizer ``u_reset_sync`` (``cpr_reset_sync``, two flops
with asynchronous clear at the west end of the channel) clears at once when ``rst_n`` falls, and releases on the second
``clk`` edge after ``rst_n`` rises. From there the reset is synchronous and takes one edge in ``rst_spine`` and one in
each level's ``rst_local``:

================  ========================  ==============================================================================
register          where                     what it resets
================  ========================  ==============================================================================
``u_reset_sync``  top, west end of channel  nothing directly, it drives ``rst_spine``
``rst_spine``     top, channel crossing     the partitions' ``rst`` inputs and the top's ``rst_local``
``rst_local``     top                       the deskew lanes, configuration, advance control, combiner and gain loop
``rst_local``     each partition            its settings, valid flags, pointers, window sums, fill counter and output FIFO
================  ========================  ==============================================================================

The top and all four partitions therefore leave reset on the same clock edge. Only control state is reset (valid flags,
pointers, counters, window sums, the estimate E, the gain and the configuration registers), and the datapath registers are
not. Every clock gate is held open while the reset lasts.

The minimum reset length is 16 ``clk`` cycles with ``clk`` running. It covers the two synchronizer stages, the two
distribution stages and 12 cycles for the deepest control chain. The logic behind the ports enters reset on the second
``clk`` edge after ``rst_n`` falls. Up to that edge the ports still transfer, and what they take is lost with the block's
contents. From the third edge until the release on the fourth edge after ``rst_n`` rises, ``eqK_ready`` and
``cfg_in_ready`` are 0, and ``dmK_valid`` and ``cfg_out_valid`` are 0. The configuration link takes a header from the fifth
edge on, and the equalizer links stay closed until software sets ``CTRL.ENABLE``. A reset loses the lanes' alignment and any
packet in flight (the interface specification, sections Reset and Configuration link).

``rst_n`` has no budget. It is bounded by a maximum delay of 1.111 ns from the port, counted without clock latency, and has
no hold check.

Scan
----

There are 40 chains: 8 of the top's own and 8 in each partition. Scan flops are ``SDFHx*``, and the two synchronizer flops
stay out of the chains. We counted the chains on the routed base netlists with the project's shift simulation
(``python3 scripts/check_scan_shift.py sarnen_cpr --stage 6_final --flow build/top/g``), which traced them, shifted a random
pattern through all 40 at once for 898 cycles and found 0 wrong bits.

===============================  ==========  ======  ===========================
``scan_in`` / ``scan_out`` bits  level       chains  flops per chain
===============================  ==========  ======  ===========================
0 to 7                           top         8       202 or 203 (1,622 in all)
8 to 15                          ``u_sc0``   8       432, the last one 433
16 to 23                         ``u_sc1``   8       432, the last one 433
24 to 31                         ``u_sc2``   8       432, the last one 433
32 to 39                         ``u_sc3``   8       432, the last one 433
===============================  ==========  ======  ===========================

That is 15,450 scan flops, 3,457 in each partition. The partition's own run of the same script on its routed netlist gives
the same 432 to 433 per chain. The longest chain takes 433 shift cycles, 4.33 us at 100 MHz.

=========  =============  ===========  =============  ==============  ==================================
mode       ``scan_mode``  ``scan_en``  ``rst_n``      clock           port timing
=========  =============  ===========  =============  ==============  ==================================
``func``   0              0            in use         ``clk``         the budgets below
``shift``  1              1            1              ``scan_clk``    every port 2 ns (20% of 10 ns)
=========  =============  ===========  =============  ==============  ==================================

``scan_en`` also drives the clock gates' test enable, so every gate is open during shift. The shift simulation holds
``rst_n`` high, and sign-off holds ``scan_en`` at 0 in the functional mode.

Power
-----

The block's supply pins are its M7 straps, which run the full height of the die. They are single-track wires of 0.032 um,
because the chip keeps every third M7 track, and the layer's next allowed width (0.16 um, with 0.072 um spacing) does not
fit between two kept tracks. There are 88 VDD and 88 VSS straps, one per net every 2.688 um, with VDD and VSS 1.344 um
apart. The first VSS strap is centred at x = 1.168 um and the first VDD strap at x = 2.512 um. Until run 13 the pitch was
5.376 um (44 VDD and 45 VSS straps); the shrunk top then dropped 1.52% at lane 3's register file, and the same placed
layout with the straps twice as dense dropped a third less in a trial analysis (runs/13).

The chip's M8 must join every M7 strap at least every 10 um along it. The top's static IR drop is judged with exactly those
points as its sources, at y = 5.4, 15.4, 25.4 um and so on (``scripts/power_sources.py`` writes them into the top's
sign-off configuration). A single-track strap is the reason for the short pitch. At 12.5 ohm/um, a strap of one net every
5.4 um that feeds about 2 uA/um\ :sup:`2` carries 10.8 uA/um and drops 10.8e-6 x 12.5 x L\ :sup:`2` / 8 volts midway
between two joins L apart. That is 6.75 mV (0.96%) at 20 um and 3.8 mV at 15 um. The routed top measured more:

==========  ==========================  ==============  ===================
joins       partitions' power counted   top's drop      run
==========  ==========================  ==============  ===================
15 um       no                          11.9 mV, 1.69%  08a
10 um       no                          8.3 mV, 1.19%   08a
12 um       34.4 mW each                10.6 mV, 1.52%  08d
10 um       34.4 mW each                9.4 mV, 1.34%   08d, 08e, 09b
9 um        34.4 mW each                9.1 mV, 1.29%   08d
10 um       34.2 mW, dense M7 straps    6.0 mV, 0.86%   15
==========  ==========================  ==============  ===================

The drop follows about 6.6 mV + 0.028 mV/um\ :sup:`2` x L\ :sup:`2`, which meets the top's 10.5 mV up to L = 11.8 um, so
we ask for 10 um (the plan, section Static IR drop).

The specification allows 2% per rail, counted from the chip's connection points, and shares it between the levels because
their drops add:

==============  ===============  ==============================================  ======================  ========
level           share            measured from                                   drop                    run
==============  ===============  ==============================================  ======================  ========
partition       0.5% (3.5 mV)    its M6 supply pins                              0.24%                   15
top, base       1.5% (10.5 mV)   the chip's joins, to every cell and partition   0.88% VDD, 0.91% VSS    17a
                                 pin
top, outline    1.5% (10.5 mV)   the same                                        1.07% VDD, 0.93% VSS    17d
change
sum, base       2%                                                               1.12% VDD, 1.16% VSS    17a
sum, outline    2%                                                               1.31% VDD, 1.17% VSS    17d
change
==============  ===============  ==============================================  ======================  ========

The millivolts are at the typical corner's 0.7 V. The shares are the locked limits of each level's sign-off. The drop of the
chip's own grid down to its M8 joins is not part of these 2%.

M7 tracks for the chip
~~~~~~~~~~~~~~~~~~~~~~

The chip keeps a third of the M7 tracks over the block for nets that pass over it. Of the block's 3,731 M7 tracks (0.064 um
pitch), every third one is left free, 1,243 tracks in all (33.3%), centred at x = 0.144 + 0.192 k um. No routed shape of the
block lies on them (the final-layout check, run 08d), and the top's database carries an obstruction along each of them.
The power straps sit on the block's own tracks.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers, the mean of the top's registers in the clock table
(668.9 ps after the ``clk`` port at SS on the base, 670.6 ps on the outline change). An input delay of 500 ps means that the data must reach the pin at most 500 ps after
that edge. An output delay of 560 ps is the time that the chip keeps for itself from the pin to its capturing flop. Every
minimum delay is 0, so the chip must not change an input before that edge. The SDC drives every input with
``BUFx2_ASAP7_75t_R`` and loads every output with 2 fF. For example, ``dm0_data`` must be valid at its pin 551 ps after the
block's mean clock arrival, and the chip has the other 560 ps of the period, less its own setup time and uncertainty.

================================================================  ====  ============  =====
ports                                                             dir   budget        mode
================================================================  ====  ============  =====
``eqK_valid``, ``eqK_data``                                       in    500 ps        func
``eqK_ready``                                                     out   560 ps        func
``dmK_valid``, ``dmK_data``                                       out   560 ps        func
``dmK_ready``                                                     in    500 ps        func
``cfg_in_valid``, ``cfg_in_data``, ``cfg_out_ready``, ``cfg_id``  in    610 ps        func
``cfg_in_ready``, ``cfg_out_valid``, ``cfg_out_data``             out   610 ps        func
``scan_in``                                                       in    222 ps (20%)  func
``scan_out``                                                      out   222 ps (20%)  func
``rst_n``                                                         in    1.111 ns max  both
every data, configuration and scan port                           both  2 ns (20%)    shift
================================================================  ====  ============  =====

The requirements give no budget for ``eqK_ready``, so it takes the demapper's 560 ps. ``cfg_id`` is a strap but is timed as
an ordinary input. The SDCs are ``flow/constraints/sarnen_cpr.func.sdc`` and ``flow/constraints/sarnen_cpr.shift.sdc``.

Estimates
---------

Two parts of the block's timing and power rest on simplified views, and the figures that rest on them are estimates:

- The register file ``fakeregfile_128x64`` has a typical view only. It is used at every corner with a 10% derate on its cell
  delays, both early and late. The paths through the four deskew register files (the equalizer inputs into them, and their
  read data into the partitions' ``sym_data_in``) and every power figure depend on it. Each register file counts 1.5 mW for
  the IR drop, as the specification sets. The partition's 34.4 mW (run 07c) and the block's 175.5 mW (run 09b) come from the
  bench's workload on this model.
- The top's own sign-off times the partitions through their abstract views, written from the partition's final layout in
  the same build. The timing of the paths that cross a partition's boundary and the insertion delay to the partitions'
  registers in the clock table rest on them. Their setup values are single numbers, taken at an input slew of 80 ps, and
  every data input states that slew as its limit, so that the top's repair and sign-off keep to it (until run 13 they were
  taken at ideal edges, and flat timing lost 57 ps on a crossing that the top had delivered with 215 ps of slew). The
  project's flat timing of both netlists removes the abstracts but keeps the register file's model.
- The block's own Liberty views for the chip (``make views``) are still taken at ideal input edges, with the drivers left
  out, and state no input slew limit. The chip's BUFx2 drivers give sharp edges at the pins, but a slow wire on the chip's
  side would cost the first gate inside more than the views show.

What is open
------------

The partition, the base top (setup +12.0 ps at SS, hold +7.0 ps at FF, IR 0.91%, port skew 32.2 ps) and the
outline-change revision (setup +6.9 ps, hold +15.8 ps, IR 1.07%, port skew 46.7 ps) pass sign-off (run 19), and every
own check passes on both revisions; run 20 repeated these figures from an empty clone of commit 81c019a.
For these two revisions nothing that sign-off judges is unmet, and two weaknesses stand open. On the tapeout revision
the own check ``check-snapshot-keep`` misses: the detailed router took up 595 start nets outside the ECO's cone again
beside the new cells (runs 21d and 23), which ``signoff/pending`` lists; four trials that held those nets or kept the patch
clear of them took the layout route's 643 changed nets to 535 at best (runs 22a to 22d, in the run records). Sign-off's
timing checks pass on the result, but the
``cfg_in_data`` input keeps little setup margin there, since its port budget counts from the register nearest the mean
clock arrival, which an ECO's registers move.

====================  =================================================================================================
item                  figure and cause
====================  =================================================================================================
flat hold on the      +0.1 ps at FF from ``cfg_id[2]`` into ``u_config.u_input.down_data[32]`` (+0.3 ps in shift),
base                  against +7.0 ps in sign-off: the flat session's port-budget reference clocks earlier than the
                      flow's and sign-off's. The chip's own timing of ``cfg_id`` sees the flat figure, so its hold
                      at that input has no margin left on the block's side
port-budget           the flow's SDC fixes its reference register after the clock tree, sign-off picks its own on the
references            final layout, and flat timing a partition register nearest the mean of all registers
====================  =================================================================================================

No register of either revision takes a skew buffer in run 19. The final step instead gives SLVT cells of the same
footprint to the gates and buffers on the worst paths (118 cells on the base, 48 on the outline change) and a repeater
to the ``dm1_ready`` crossing on the base (``flow/scripts/skew.tcl``). The port budgets and the pin positions are not
expected to change. The chip connections every 10 um stand. The insertion delays move with any change to the clock
tree, so they should be measured again on the final layout of each revision with ``scripts/clock_insertion.tcl``.
