Run 10: first try of the outline change
=======================================

The outline change is an ECO on the base's database (``eco/``, ``make shrunk``). It starts from the base's
``3_place.odb``, because the scan chains are stitched in placement order and an earlier start would stitch them again in
another order and change the logic. ``eco/shrink.tcl`` lowers the die and core tops by 14.04 um (52 rows), deletes the
rows above, rebuilds the tracks, tap cells, power grid and M7 reserve with the top's own scripts, moves the 264 north pins
down by exactly 14.04 um with their shapes, drops the cells of the removed rows into the new top rows, legalizes and runs
repair_design. It stops if a fixed cell would move. The flow's own clock tree, routing and ECO stages follow in
``$(BUILD)/sarnen_cpr_shrunk``. The register files stay where the base put them (y 232.032 to 265.632 um), under the new
core top of 265.68 um.

Three builds were tried, none of them to GDS:

==========================  ====================  ========================================================
base                        stage reached         result
==========================  ====================  ========================================================
run 08e (flow of 417d56e)   detailed route        global route 0 overflow only with a 15% layer
                                                  adjustment; route-stage repair 57 minutes (179 s for
                                                  the base); router at 2,099 markers after 4 iterations,
                                                  where the base had 0
run 09 (``build/top/h``)    global route          GRT-0116, overflow 5,854 (M5 5,134, M7 620)
run 09b (``build/top/i``)   global route          GRT-0116, overflow 5,944 (M5 5,347, M7 589)
==========================  ====================  ========================================================

The pin comparison (``scripts/check_pins_shrunk.tcl``) ran on the shrunk ``3_place.odb`` against run 08e's final layout:
all 421 west, east and south pins are equal in name, layer and shape, and the 264 north pins keep their order and x and
moved by exactly 14.040 um. Its selftest missed a south pin moved by one track and a swapped pair on the north edge, and
gave exit status 2 without a database.

Why the band does not route
---------------------------

deskew1 (x 102.8 to 111.2 um) and deskew2 (x 127.4 to 135.8 um) stand either side of the spine. With the band cut to
35.64 um they reach to 1.1 um below the north edge and form walls across its whole height, which only M6 crosses (the
register files block M1 to M4). In the base, wires crossed above them, in the 14 um that the change takes away. Nets with
band pins on both sides of deskew1 rose from 262 in the base to 336 in the shrunk placement, many of them from the
combiner's band-foot fence, which straddles the files. The global router's hotspots are horizontal over deskew1 (x 103 to
108 um, y 249 to 259 um, 7 tracks a routing cell) and vertical at the spine's top (x 110 to 125 um, y 220 to 231 um).

Pressing the band's cells together in proportion (wire length +11%, setup about 100 ps worse), padding them (+10%,
-51 ps), and placing the band again, free or in a region (-669 ps), did not make it routable either.

Next
----

The fix is a floorplan decision of the shrunk revision: stand deskew1 and deskew2 at the outer ends of their lanes'
quarters, so that the spine's top and the crossings between the band's halves are free, or keep the combiner's band-foot
clusters from straddling the files. Either way the shrunk revision, its sign-off, the hand-off views of both revisions
and release 1.0 stay open.
