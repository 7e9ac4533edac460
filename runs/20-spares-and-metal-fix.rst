Run 24: spare cells and a revision number in the tapeout revision, and the first metal fix
==========================================================================================

The tapeout revision now carries what a block needs before its masks are made: 16 groups of spare cells over the top's own
standard-cell area, so that a change found later can be made in metal alone, and ``REVISION`` at 0x0F, whose bits come from
tie cells so that a metal change can raise it (plan, section Spare cells; interface document). Both go into the tapeout
revision's ECO stage, which runs again from the outline change's final database. The metal fix revision
(``sarnen_cpr_metal_fix``) then proves them: the advance that applies a restart also takes a snapshot, built from the tapeout
revision's final database on one spare ``OR2x2`` and two moved tie connections, with no cell added, moved or resized.

The tapeout revision's stage
----------------------------

The layout session adds the patch (731 cells, the revision's eight tie cells among them) and then the spares
(``eco/snapshot/eco_spares.tcl``, groups and mix in ``eco/snapshot/spares.tsv``): per group 18 spares and a tie cell of each
value, every spare input on the group's ``TIELO`` net, and a spare scan flop with D tied low, stitched in front of the
nearest chain flop and clocked by a copy of a nearby leaf's driver. Spares are dont_touch from the layout session on, but
the flops, which the repair must be able to buffer in front of. New fill cells are named by session and place
(``SNAPSHOT_FILL_LAYOUT_`` and ``SNAPSHOT_FILL_REPAIR_``), so two runs of the stage write the same DEF, SPEF and GDS.
The stage runs on 8 threads (``SNAPSHOT_CORES``), which leaves seven cores to the sign-off of the finished levels in
``make signoff``.

=====  ==================================================================  =========================================
run    change                                                              result
=====  ==================================================================  =========================================
24a    every spare dont_touch from the layout session on                   the repair's hold pass stopped with
                                                                           RSZ-3009: a hold buffer in front of a
                                                                           dont_touch spare flop's scan input has
                                                                           no load to drive
24b    spare flops open to the repair                                      172 repair cells; the repair's route held
                                                                           one M4 spacing marker between ``u_sc1``'s
                                                                           edge and ``snapshot.estimate_n[39]`` in
                                                                           the spine for 40 iterations, and again
                                                                           in a second session with that net alone
                                                                           taken up
24c    a later route session also takes up every signal net whose guides   stopped by hand, see below
       come within 1 um of a marker
24d    each spare flop on a copy of a nearby leaf's driver, placed beside  see Results
       that driver                                                         
=====  ==================================================================  =========================================

Run 24b's layout before repair showed why its repair needed 172 cells. A spare flop took a copy of the nearest
*ungated* leaf's driver, placed at its group, on that driver's input net. Outside the north band every leaf is behind a
clock gate, so the spine's and the channel's spare flops hung on band leaves up to 200 um away: the parent net
``clock_balance6170`` carried 66.7 fF at a slew of 274 ps, the flop ``spare_channel_0_flop_0`` was clocked at 929.8 ps
against 636.0 ps for the combiner flop in front of it in the chain, and its scan input missed hold by 186.5 ps at SS
(from ``report_checks`` on the layout before repair). Run 24d places the copy beside a leaf's driver, the nearest ungated
one within 30 um and else the nearest of any kind, so the parent net takes one short branch and the long wire is the new
leaf's own. Seven of the 16 spare flops (channel 0, 1, 3 and 4, spine 0, 2 and 3) are then on the combiner's or the gain
loop's gated clock; a fix there that needs a free-running register has to take a band group's flop or route a clock.

The metal fix's stage
---------------------

``make metal-fix`` (``eco/metal_fix.mk``) runs on the tapeout revision's final database in ``build/flow/sarnen_cpr_metal_fix``
at 4 threads:

#. The patch (``eco/metal_fix/patch/cpr_metal_fix_eco.sv``, ``take_next = take | restart_local``) is synthesized by
   ``eco/metal_fix/synth_patch.py`` with every cell of the slow RVT libraries but the spare masters as dont_use. It maps to
   one ``OR2x2_ASAP7_75t_R`` (``patch/patch_cells.txt``).
#. The edit session maps each patch cell onto the nearest free spare of its master, cuts the copy enable at the input of
   the buffer that drives ``snapshot.take``, joins the restart, and moves the loads of revision bits 0 and 1 to their
   other tie cell. The taps are in ``eco/metal_fix/taps.tsv``.
#. ``hold_wires.py`` stops the stage if a joined net would lose a wire on V4 or above. A joined net with such wires keeps
   them: the stubs to the pins it lost go, and each pin it gained becomes a branch net routed to a port on the net's
   nearest M2 to M4 segment (``eco_metal_fix_branch.tcl``). Every other routed net is held with the FIXED wire type.
#. The detailed router routes the joined nets and the branches, on global-route guides kept to M2 to M4 by taking all
   capacity from M5 to M7. The branches then join their nets, the held wires go back to ROUTED, and every start net that
   is not joined is compared with the start op for op.
#. The last session stops the stage if any cell changed, fill included, extracts, times the result and writes it.

=====  ==================================================================  =========================================
trial  taps and routing                                                    result
=====  ==================================================================  =========================================
F1     restart from the register's QN net, cut at ``snapshot.take``'s      the stage stopped before routing: the QN
       last buffer, joined nets routed whole                               net has wires on M5 and the cut net
                                                                           (``snapshot._0250_``) on M5 to M7
F2     the same two nets left to the router with their wires FIXED         0 markers, but the router routed both
                                                                           again whole (13 of 39 and 8 of 189 wire
                                                                           units kept): masks from V4 up changed
F3     the cut net's kept wire FIXED with the new pin on it                0 markers, and the router left the net as
                                                                           it was: the new pin stayed unconnected
                                                                           (10 pins unreached, found by the stage's
                                                                           connectivity check)
F4     restart from its buffered copy ``net5408`` (M2 to M4 only); the     0 markers after 20 min at 4 threads; the
       cut net keeps its wire less the stub to the cut pin, and the new    cut net keeps 210 of its 214 units and
       pin is a branch to a port on its nearest M4 segment, 12.4 um away   gains 14 branch units, its units on V4
                                                                           and above as at the start, 0 other start
                                                                           nets changed; all 83,580 cells as at the
                                                                           start; through the fix +379.3 ps setup at
                                                                           SS and +155.6 ps hold at FF
=====  ==================================================================  =========================================

F5 is the stage on run 24d's tapeout layout: the cut's net ``snapshot._0250_`` kept 188 of its 194 units, less the stub to
``_0668_/A``, and the branch went to a port on an M4 segment 6.2 um from the spare ``spare_band_3_or2_0``. The router,
which holds the kept wire as FIXED, checked that net's connection after its last iteration and stopped (DRT-0206,
"4 pin not visited"): the gap left for the port splits the kept wire, and the net was checked with or without guides.
F4's gap had happened to fall on a redundant piece. F6 held the kept net as a special net, its kept shapes as special
wires, for the route alone. The route ended with 5 markers (M4 spacing and end-of-line rules), all between the branch
and the kept wire at the port's gap, which the kept segment fills again when the branch joins its net; the stage now
counts those apart and stops on any other. Release then found the cut net's units on V4 and above as at the start and
no other start net changed, but the restart's copy ``net5408`` (28 loads, routed again whole) had come back with M5
and V4 shapes, and the stage stopped there. F7 keeps every joined start net's wire that only gains pins, too, and
routes its new pin as a branch: two branches, to ``net5408`` on M2 (6.9 um) and to ``snapshot._0250_`` on M4 (6.2 um).
The route (about 25 min at 4 threads) again ended with 5 markers, all at the ``snapshot._0250_`` branch joint. Release
found 0 other start nets changed, 0 nets unrouted and the cut net's units on V4 and above as at the start, but the branch
to ``net5408`` (14 units) went up to M5 through V4 although no global-route guide offers M5: the detailed router leaves
the guides where it needs to. The stage stopped there, so the metal fix revision has no final layout yet. Holding the
router off M5 by ``set_routing_layers`` stops it on every net that already has upper wires (DRT-0415); routing
blockages on V4 and M5 over the branches' boxes, taken out again after the route, are the next step to try.

Trials F1 to F4 ran on run 24b's routed layout before its repair (``6_snapshot_route.odb``) as a stand-in start, in
``build/scratch/fixtrial``; their design-wide slacks are those of an unrepaired layout and mean nothing. F4 is what the
stage does.

Results of the tapeout revision
-------------------------------

Run 24d's stage ran from 04:55 to 06:37 UTC on 8 threads: the layout session in 29.9 min (1,149 cells added, of them 336
spares, tie cells and spare clock buffers; 1,110 nets routed to 0 markers), the repair session in 69.5 min (128 cells
added, 56 resized, 32 start cells moved by up to 2.484 um). The repair's route held one marker in its first session and
came to 0 in the second, with 51 nets near the marker taken up. The keep check then stopped the stage on one start
instance outside the cone: the snapshot's scan successor, ``u_config.adv_count[6]``, whose cut the spares' stitching
had overwritten in the layout session's cone file (fixed in ``eco_spares.tcl``). The final session ran once more on the
repaired database with that one line of the cone file corrected by hand (06:41 to 06:45 UTC). So run 24d's layout is
not what the committed stage writes: with the fix, the repair also takes the successor's scan input as an endpoint.
The next clean run rebuilds it.

From the sign-off run (``signoff run signoff/sarnen_cpr_snapshot.toml --record``, 7 threads):

=============================  ==========================================================================
check or figure                run 24d (release 1.2's tapeout revision in brackets)
=============================  ==========================================================================
verdict                        ``SIGNOFF FAIL``: 29 passed, ``slack`` and ``electrical`` failed (31 passed)
setup at SS, functional        -2.5 ps, ``cfg_out_ready`` to ``u_config.u_output.down_data[6]`` (+1.5 ps)
hold                           +17.6 ps at FF (+16.3 ps)
slew                           21 pins over 320 ps at SS, up to 343.8 ps, on ``u_config.address[2]`` and
                               ``[3]`` (none)
port skew                      48.9 ps
equiv, rtl, gatesim            pass, 24 of 24 in gatesim
frozen (pins, order, outline)  pass
DRC, LVS                       0 violations, pass
static IR (top)                1.07%
cells added, removed           1,277 (at most 1,700), 0
cells resized, moved           24, 21
nets rerouted                  1,923 (at most 2,500)
bench, coverage, faults        16 of 16, 100% of lines and branches, four of four faults caught
=============================  ==========================================================================

The setup miss: sign-off counts the port budgets from the register nearest the mean clock arrival, now
``u_combiner.g_coeff[6].coefficient[3]``, a register on the combiner's gated clock at 0.735 ns at SS, and
``cfg_out_ready`` arrives at 1.345 ns. The ECO's repair, which reads the flow's own reference, put two hold buffers
(``hold10697``, ``hold10699``) on this path, about 80 ps of it. This is review item M2's hazard, here on the output link
rather than on ``cfg_in_data``; the reference was not shown before routing, as M2 asks. The slew miss: the decode of
``REVISION`` at 0x0F gives the address registers' QN nets more loads (15 and 20), and the repair holds those start
registers and their nets dont_touch. Both stand in signoff/pending with their cause; the next layout takes the address
bits through tap buffers, as the estimate bits are, and reads the port reference before the repair.

Own checks on run 24d (``build/signoff/own_checks/sarnen_cpr_snapshot``):

- pass: four-state reset and loop latency on the patched RTL (9 stages), loop latency on the routed netlist, scan
  shift through every chain (40 chains, 0 wrong bits), clock levels (port registers within 45.3 ps of the mean at SS), final
  targets (SLVT 1.6%), summed IR drop, power sources, pins equal to the outline
  change's and their bad input, the spare check (16 groups, 288 free spares, every top register within 21.8 um of a
  complete group, 1.09% of the top's 29,315 own cells) and its bad input without ``band_3``, the keep check's bad inputs;
- fail: flat timing at SS in the functional mode, -1.3 ps on the same ``cfg_out_ready`` path (hold +30.0 ps; FF and
  the shift mode pass), and the keep check (0 start instances and 568 start nets outside the cone changed, as before).

Stage times
-----------

The times measured in run 24, on this 15-core, 47 GB machine. The base's and the outline change's stages are run 23's
(runs/19-snapshot-eco.rst); ``make signoff`` now runs the tapeout and fix stages beside the sign-off of the finished
levels (``SIGNOFF_LEVEL_JOBS`` = 7), so the total is the sum down to the outline change, the longer of the two sides, then
the views and the last two sign-off runs.

=====================================  =======  =========================  ======================================
stage                                  threads  time                       peak memory, beside it
=====================================  =======  =========================  ======================================
partition, base and outline change     7        about 3 h 10 min (run 23)  about 16 GB a router, two side by side
tapeout ECO (24d)                      8        1 h 42 min: layout 29.9,   16.0 GB; beside the levels' sign-off
                                                repair 69.5 in two route
                                                sessions, final 4 min
metal fix (F6, F7)                     4        about 30 min, of it the    14.1 GB
                                                route about 25 min
sign-off, tapeout revision             7        about 30 min (run 24d)     beside the fix stage
sign-off, metal fix revision           7        not run
=====================================  =======  =========================  ======================================

Adding up, ``make signoff`` of five configurations takes about 3 h 10 min, then 2 h 12 min for the tapeout and fix
stages beside the levels' sign-off, then the views and the two revisions' sign-off and own checks (about 1 h 30 min by
run 23's share), about 6 h 50 min. That is over the six hours asked; the tapeout repair's second route session (about
20 min) and the fix route's pin-access pass over the whole design are the parts to shorten. None of this was measured
in one clean run.
