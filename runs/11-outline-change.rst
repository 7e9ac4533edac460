Run 11: the outline change routes
=================================

Run 10 found the shrunk top unroutable: with the band cut to 35.64 um, the register files of lanes 1 and 2, which stood
beside the spine, reached from the partitions to 1.1 um below the north edge and walled the lanes off from the spine's
top. The global router overflowed 5,944 times on M5 and M7 there.

Fix
---

``eco/shrink.tcl`` now moves those two files to the other end of their lanes' quarters, where lanes 0 and 3 already have
theirs. Lane 1's file goes to x = 60.912 um, mirrored (MY) so that its pins face east into its quarter, and lane 2's to
x = 169.344 um (R0), its pins facing west. Both keep their base y of 232.032 um and stay upright. The spine's top and the
band between the two middle files are then free of macros, about 108 um wide. The north pins of lanes 1 and 2 already
spanned their whole quarters, over the files too, as lane 0's and lane 3's do, so the pins need no change.

The band's rows above the partitions' halo are made whole again and the tap cell script cuts them around the new places.
Making every band row whole first cut nothing at the partitions' top edge, and the power grid then stopped on two channels
below the files (PDN-0179). The cells under the files' new places are legalized out with the rest of the shrink. Nothing
else in the base's placement moves apart from the cells of the 52 rows that are taken away.

Result on run 09b's placed base
-------------------------------

The shrunk top was built on ``build/top/i`` (run 09b's base, flow of commit 450e124) to judge the floorplan at global
route and in detailed routing::

    [INFO FLW-0997] u_deskew1.u_sram.u_macro from x 102.816 to 60.912 um, MY
    [INFO FLW-0997] u_deskew2.u_sram.u_macro from x 127.440 to 169.344 um, R0
    [INFO FLW-0998] 176 band rows made whole
    Design area 51552 um^2 82% utilization.
    worst slack max 25.8

==========================  ====================  ====================
figure                      run 10 (09b's base)   run 11 (09b's base)
==========================  ====================  ====================
global route overflow       5,944 (M5 5,347,      0
                            M7 589)
global route usage          stopped               20.68% (M2 20.9%,
                                                  M5 19.0%, M7 8.1%)
detailed route markers      not reached           0 after the router's
                                                  passes (34.7 min on
                                                  4 threads)
==========================  ====================  ====================

After the two repair rounds of global route, setup stood at -94.3 ps on one endpoint, ``u_sc2/out_ready``, in the flow's
estimate; a fresh global route of the same database put that path at -16.7 ps with the crossing buffered once along the
spine.

Second build, with run 12c's flow
---------------------------------

The shrunk top was built again from the shrink on the same placed base with the flow of run 12c (the BUFx24 crossing
without the channel's buffer, the ECO's late clock groups against the mean with the partitions counted, and its marker
handling). It routed again with no overflow (usage 20.68%) and no marker (26.3 min on 6 threads), which its own global
route passed where the base's run 12c stopped. The crossing into ``u_sc2/out_ready`` was its worst path, at -107.3 ps after
both repair rounds of global route. The ECO's lines::

    ECO start: setup WNS -83.1 ps and TNS -158.3 ps with scan_en at 0, hold WNS -21.5 ps, 22 slew and 0 capacitance violators
    ECO pass 1: setup WNS -83.9 ps and TNS -102.3 ps with scan_en at 0, hold WNS 5.5 ps, 1 slew and 0 capacitance
      violators, 892 cells added, 47 resized, 1 removed, 3672 nets routed again, 0 markers, 18.5 min

That build was not taken further. The crossing is back to run 12a's form, and the shrunk top's ECO and sign-off follow on
the next closed base.

First sign-off of the shrunk top
--------------------------------

That build was taken to GDS and signed off as it stood (``signoff run signoff/sarnen_cpr_shrunk.toml -D flow=build/top/i
--out build/signoff/sarnen_cpr_shrunk_i``, not recorded), to see what the outline change does to the checks that the
crossing does not touch::

    fail setup/func/SS: -0.078159 ns (at least 0), dm2_ready to u_sc2/out_ready; 2 of 4179 endpoints miss
    fail drop/VDD: 1.5191 % (at most 1.5), 10.6 mV at u_deskew3.u_sram.u_macro (227.956, 248.976)

Every other check passed, 28 in all: frozen (logic and pin order against run 09b's final layout), equivalence,
electrical, the port registers' clock, LVS, DRC, gate simulation and the die-area goal of 63,696 um2 among them::

    SIGNOFF FAIL sarnen_cpr_shrunk (not signed off): 28 passed; failed: ir, slack, record

The ``record`` failure only says that the run was not recorded.

=====================================  ================================================================================
check                                  result (shrunk top on run 09b's base, run 12c's flow)
=====================================  ================================================================================
setup, func, SS                        -78.2 ps on ``dm2_ready`` to ``u_sc2/out_ready`` (BUFx24 crossing, since
                                       dropped); every other path met
hold                                   met (+20.0 ps in the ECO's own figure)
slew, capacitance, clock slew          met
static IR drop                         VDD 1.52% at lane 3's register file, over the 1.5% share; VSS met
frozen, equivalence, LVS, DRC          pass
pin comparison (own check)             pass: 421 west, east and south pins equal, 264 north pins in order and moved
                                       by exactly 14.040 um (against run 09b's final layout)
final targets (own check)              pass: die 238.776 x 266.76 um, SLVT 0.6%, 1,243 of 3,731 M7 tracks kept free,
                                       2,376 chip connection points at most 10 um apart, pins on their edges
chip connection points                 1,188 a rail, against 1,232 in the base (27 a strap, not 28)
=====================================  ================================================================================

The drop rises from the base's 1.34%. The band's register files now stand 1.1 um from the north edge, where each M7 strap
has its last chip connection point 2.3 um from its end, and the worst point lies at lane 3's file, the farthest east. That
reading has not been checked against the drop map yet. Stronger straps over the band or a closer chip pitch there are the
candidates, and neither has been tried.
