Run 04: global route of the placed top
======================================

The review asked for a global route of the top before the partition pins are frozen (item B1: the spine's capacity). We
routed the placed top globally with ``scripts/global_route_check.tcl``, which writes nothing back, on M2 to M7 with the
partitions' abstracts (M1 to M6 blocked over each partition, M7 free on two of every three tracks).

===========================  ==============  ========  =======  ==========  ===============
placement                    layer capacity  overflow  runtime  wirelength  WNS after route
===========================  ==============  ========  =======  ==========  ===============
run 03b, first combiner RTL  75% (platform)  4,883     34 min   444,634 um  -1,685 ps
run 03b                      90%             0         18 min   388,806 um  -1,408 ps
run 04b, new combiner RTL    90%             0         7 min    390,293 um  -1,722 ps
===========================  ==============  ========  =======  ==========  ===============

With the platform's 25% capacity reduction the router could not clear the overflow. By region, 547 of the remaining
overflow lay in the spine itself, in two places: just above the horizontal channel (305) and where the spine meets the band
(297). Almost all the rest, about 2,500, lay over the north partitions, where the router had pushed the spine's nets
sideways. Over a partition only M7 is left to the top, and M7 runs north to south, so any sideways run there has no
capacity at all::

    violation type: Horizontal congestion
        srcs: net:_00290_
        comment: capacity:0 usage:1 overflow:1
        bbox = (91.2..) on Layer -

``_00290_`` joins a stage-7 register of the combiner at y = 107 um to its stage-8 gate at y = 165 um, both in the spine.

At 90% capacity the router clears the overflow, but only by long detours, and timing collapses. The worst path after the
route is a stage-8 path of the combiner whose last net carries 78.5 fF, several hundred micrometres of wire between two
points of the spine::

    13   84.1  419.2  129.4  267.4 ^ place5919/Y (BUFx2_ASAP7_75t_L)
     1   78.5  969.2  140.4 1781.1 ^ _36311_/Y (OAI21x1_ASAP7_75t_L)
                 2140.3  689.5 2470.6 ^ u_combiner.g_coeff[5].product_carry[24]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
                                -1722.0   slack (VIOLATED)

Run 04b is the top after a change of the combiner's RTL: 20,944 cells of its own after synthesis (17,517 before), and +27.5
ps at placement, where the worst path now runs from the gain loop's Booth digits through their fanout tree into the stage-8
product registers. Placement timing therefore overstates the top: its spine cannot hold the combiner's wiring. The spine is
11.976 um wide, which gives the vertical nets about 330 M3, 250 M5 and 125 M7 tracks less the supply straps. The placer put
about 8,000 cells (1,140 um2, 46% of the spine's rows) there, most of them the combiner's, with all of its trunks, while the
estimate and the Booth digits fan out along its length. This is the risk of review item B1, now measured. The spine is
already at the 12 um that the requirements allow, so the choices lie outside this flow's settings: let the combiner's stages
8 and 9 sit at the channel crossing and in the middle of the band instead of along the spine, or narrow the combiner's buses
(carry-save forms cost twice the wires). The placement check and the early sign-off are unaffected.

Not run: the clock tree, detailed routing, and a global route of the partition, whose own utilization (51.4%) and six
layers showed no sign of congestion in placement.
