Run 06: combiner fences in the channel and the band
===================================================

Run 04 showed that the spine cannot hold the combiner and carry the loop's wires. This run moved the combiner's
stages 8 and 9 out of the spine with placement fences and judged each floorplan at global route with the platform's
capacity reduction (25%). The top was synthesized from the checkout's RTL (21,981 cells, 1,624 flops, 2,905 um2), in
which stage 8 multiplies both pair sums by the gain apart, and it read the partition's views written from its routed
database (``ABSTRACT_SOURCE=6_final``).

Loop ports and spine tracks
---------------------------

The partition's loop pins sit on its inner edge on M4. In the top, ``wsum_out`` spans y = 15.8 to 58.0 um in the south
row and 133.9 to 176.1 um in the north row, coefficient 0 nearest the partition's mid-height, and ``est_in`` with the
control inputs spans 60.0 to 102.2 um and 178.1 to 220.3 um. The 11.976 um spine has 332 M3, 249 M5 and 124 M7 vertical
tracks, about 680 less the M5 and M7 straps, or about 510 after the 25% reduction. The loop needs 304 pair-sum nets
(2 x 8 x 19), 64 estimate nets and about 20 control nets along parts of its length, so the spine can carry the wires
if little logic sits under them.

Size of the combiner
--------------------

Each coefficient's stage 8 and 9 were taken as a cluster, the registers and the logic that feeds their D pins
(``flow/scripts/sarnen_cpr_regions.tcl``). Stage 8 turned out to be two thirds of the top:

========================  ===========  =========  ==========
part                      registers    cells      area (um2)
========================  ===========  =========  ==========
stage 7, pair sums        304          1,677      290
stage 8, Booth rows       448          14,497     1,940
stage 9, estimate         64           1,566      188
gain loop                 122          1,277      154
========================  ===========  =========  ==========

Stage 8 forms 14 Booth rows a coefficient, seven for each pair sum, and compresses them to one carry-save pair. The
channel's rows hold about 2,360 um2 across the whole die, and the spine's about 2,240 um2 (its rows stop 1 um short of
the partitions), so stage 8 alone would fill 82% of the channel or 87% of the spine before any repair buffer.

Fences
------

Each fence is an inclusive region with a group of the cluster's cells, sized so that its clusters fill 55% of its free
rows, centred on the spine. It steers global placement only. The legalizer kept the buffers that repair adds out of the
fences (``DPL-0036`` on 127 cells in the first attempt), so the fences are removed again after global placement
(``flow/scripts/sarnen_cpr_fence_release.tcl``). The cell area that ended in each zone after legalization, with the
spine's share of its 2,587 um2 between the partitions (the crossing counted with the channel):

===============================  ============  =============  ============
placement                        spine (um2)   channel (um2)  band (um2)
===============================  ============  =============  ============
run 04b, no fences               1,143 (44%)   654            1,255
06a, channel and band            508 (20%)     1,067          1,519
06b, band only                   470 (18%)     35             2,701
===============================  ============  =============  ============

In 06a the channel fence ran from x = 25.3 to 213.5 um and the band fence over the lowest 16.7 um of the band from x =
49.6 to 189.2 um, cut around the lane 1 and 2 register files. In 06b the band fence was 30.8 um high, from x = 46.1 to
192.7 um.

Global route
------------

``scripts/global_route_check.tcl`` on the placed top, M2 to M7, at the platform's capacity (75%) and at 90%:

===========  ========  ========  ============================================  ===============  ==========
placement    capacity  overflow  by layer, or note                             WNS after route  wirelength
===========  ========  ========  ============================================  ===============  ==========
run 04a      75%       4,883     run 03b's placement, first combiner RTL       -1,685 ps        444,634 um
run 04c      90%       0         run 04b's placement                           -1,722 ps        390,293 um
06a          75%       2,740     M5 2,477, M7 197, M3 40, M2 13, M4 12, M6 1   -1,498 ps        376,253 um
06a          90%       0                                                       -327 ps          314,707 um
06b          75%       stopped   ``GRT-0229`` at (103, 234) um
06c          75%       2,719     M5 2,343, M7 214, M4 67, M3 64, M2 23, M6 8   not read         407,909 um
===========  ========  ========  ============================================  ===============  ==========

06b stopped in the router's extra iterations::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (181, 411) usage=65535 limit=3100

The gcell lies at the west edge of the lane 1 register file, where its pins face the lane's deskew logic and where the
band fence had put its clusters. We count this as a failed route.

At the platform's capacity 06a has little more than half the overflow of run 04a, and most of it is no longer in the
spine. Only 71 gcells overflowed in two dimensions, in the spine's top end between the north ``est_in`` rows and the
band (y = 220 to 240 um) and just north of the crossing, and the rest of the overflow is on M5. The worst path after
the route still comes from the band clusters::

    1    9.8   95.5  126.3  126.3 v u_combiner.g_coeff[0].south_sum[16]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
    4  109.7   46.7   81.5  207.8 v place4328/Y (BUFx5_ASAP7_75t_L)
   12   14.6  165.2 1619.1 1826.9 v place4327/Y (BUFx5_ASAP7_75t_L)
    ...  13 more gates of the Booth rows and compression
                             -1497.8   slack (VIOLATED)

``place4328`` sits in the spine at y = 100 um and ``place4327`` in the band at (94.7, 233.3) um, beside the lane 1
register file. A south pair sum that must reach the band crosses 180 um of spine and then the lane's own read data, so
the band is no place for stage 8.

At 90% capacity the same placement routes without overflow, with 19% less wire than run 04c, and the
worst slack moves from -1,722 to -327 ps. The three worst paths there are no longer the combiner's but NE's output
link, whose nets cross SE to the south pins and carry about 57 fF each::

     1   56.9  350.6  398.5  398.5 ^ u_sc2/out_data[25] (cpr_subcarrier)
     1   13.8   52.7  428.7  827.2 ^ wire3149/Y (BUFx12f_ASAP7_75t_R)
                73.2   17.6  844.8 ^ dm2_data[25] (out)

The plan expects these runs over the partitions to need no repeater (about 15 fF for 100 um of M7), so the route
they take wants a look of its own.

Clock tree of 06a
-----------------

To see the tree before the floorplan is settled, 06a went on through ``make cts-sarnen_cpr`` (the tree builder's default
balances the partitions' clk pins with the insertion delay of their views, 252 to 307 ps at the slow corner). With
placement parasitics:

=====================  ============  ================
figure                 after CTS     after its repair
=====================  ============  ================
setup WNS, slow        -92.1 ps      -43.1 ps
setup TNS, slow        -2,461 ps     -572 ps
hold WNS               not judged    +15.1 ps
hold buffers                         4,775
=====================  ============  ================

The worst endpoints after repair are ``u_sc1/out_ready`` (-43.1 ps) and ``u_sc2/out_ready`` (-36.3 ps), whose nets run
from the south pins across the south partitions, a configuration output (-34.4 ps) and a stage-8 register of
coefficient 4 (-32.4 ps). The top's registers reach up to 938 ps of clock latency against 434 ps at the partitions' clk
pins, so the tree is not balanced yet. The hold buffers do not point at the partitions: of the cells at the ends of
the buffer chains, 347 are deskew registers, 149 inputs of the register files (which need about 50 ps of hold), 66 in
the configuration unit, 55 stage-7 and 49 other combiner registers, and 928 gates of the flat netlist, none a partition
pin.

Conclusion
----------

No placement tried here routes at the platform's capacity. The fences cut the overflow from 4,883 to 2,740, freed
the spine and, at 90% capacity, took the worst slack from -1,722 to -327 ps, but stage 8's 1,940 um2 cannot sit near
the crossing, and wherever else it goes the south pair sums travel too far. The fix is in the RTL: add the two pair
sums first and multiply the 20-bit total once. The loop has a spare cycle, so stage 8 can register the total, stage 9
the carry-save product of seven Booth rows, and stage 10 the estimate, which makes the loop 10 cycles long, the limit.
That halves the Booth rows and their compression to about 1,000 um2, and with the new last stage and the gain loop the
channel's rows would be about 57% full, with no cluster in the band.

06c is the database of 06a after the tree. The tree and its 4,775 hold buffers left the overflow where it was (2,719
at the platform's capacity), still almost all of it on M5.

Not run: a placement with all clusters in the channel (they do not fit), detailed routing and the final stage, and
the fast corner. The M5 overflow was not mapped by location, because the heat map dump after the route of 06c
stopped with ``GUI-0072`` ("Routing Congestion" is not populated with data), and the timing after that route was
therefore not read either.
