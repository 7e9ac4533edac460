Run 09: the top's clock tree, repair at global route and the converging ECO
===========================================================================

Run 09 rebuilt the top from synthesis (the functional SDC changed) on the partition's views of run 07d, in
``build/top/h`` at 8 threads. It keeps the floorplan and placement scripts of run 08 and changes the clock tree, the
repair before routing and the ECO stage. The RTL is unchanged (frozen at 4a8b607).

The clock tree
--------------

Run 08e's clock paths at the slow corner, after the tree (``report_checks -format full_clock_expanded`` on
``4_cts.odb``)::

    95.8   95.8 ^ clk (in)                                   chip driver over 118 um to the mux
    99.9  195.7 ^ u_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_R)
    ...
    30.2  433.1 ^ u_combiner.u_gate.u_icg/GCLK               gate in the band, 110 um above its tree
    ...
    45.4  677.8 ^ clkbuf_leaf_31_u_combiner.core_clk/Y
   218.0 1856.1 ^ clkbuf_leaf_34_core_clock_regs/Y            54 fF: lane 3's leaf with the register file's
                                                              rclk and wclk (25 fF each) on it

Three things set the insertion delay of 800 ps. The clock reached the mux at the crossing through the chip's driver
over 118 um of wire, and the RVT mux then took 100 ps. Lane 3's leaf carried its register file's two clock pins, which
made it the latest leaf by 150 ps, and the balance raised every other leaf to it. The combiner's gate stood beside its
enable logic in the band, so its clock ran up the spine and the gated clock back down to the root of its own tree near the
channel; balance buffers below the gate then left the gate's clock 450 ps ahead of its registers.

Fixes, each in the top's clock-tree hooks:

- ``clk`` is buffered at its pin (BUFx12f) and the mux is the SLVT AO22x2 (``sarnen_cpr_pre_cts.tcl``). The mux output
  now sits at 118 ps instead of 196 ps.
- Each clock gate moves to the centre of its registers before the tree is built, so that it heads its own branch.
- Each register file's clock pins get a copy of the leaf buffer of their write register, driven from the same net as that
  buffer (``sarnen_cpr_post_cts.tcl``).
- Leaf clusters stay within 30 um (``-sink_clustering_max_diameter 30``). One leaf had joined the reset synchronizer at the
  west edge and ``rst_spine`` in the spine, 100 um apart, and gave 81 ps of clock slew at typical.
- The balance works by branches (``sarnen_cpr_clock_balance.tcl``). A branch's head is a gate's clock pin, a partition's
  ``clk`` pin or the register tree's first buffer. Sinks rise to the latest of their branch, the branch rises at its head,
  and the targets are fixed by the first pass. A first version let them follow the latest sink and the whole tree crept up
  by 60 ps. The tree builder's delay buffers above a branch that stands alone latest are taken out while it stays later
  than the next branch (two were, above the register tree).

==========================================  ================  ================
figure at the slow corner, after the tree   run 08e           run 09
==========================================  ================  ================
mux output                                  196 ps            118 ps
sinks before the balance                    623 to 804 ps     504 to 722 ps
sinks after the balance                     773 to 807 ps     620 to 679 ps
partitions' ``clk`` pins                    498 to 526 ps     373 to 393 ps
combiner's gate clock, its latest sink      433, 836 ps       350, 679 ps
hold buffers, tree and global route         3,243             2,382
==========================================  ================  ================

These are estimates from placement parasitics in the tree step's own log (``FLW-0973`` and ``FLW-0975``). The budget in
the plan (section Clock insertion budget) asks 600 ps. The remaining 45 ps are the tree builder's delay buffers in front of
the deskew read gates, whose heads sit at 514 to 550 ps with only 100 ps of branch below them.

Repair at global route
----------------------

The functional SDC now makes ``scan_en``'s setup a false path in the flow and keeps its hold, so the flow no longer chases
the -50 to -100 ps that no sign-off mode has, while the scan inputs' hold is still repaired. Repair before routing keeps a
fifth of the slew and capacitance limits (``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20).

The flow's repair at global route ended at -14.3 ps, and routing its new and resized cells again took the spine's long
pair-sum nets to -145.2 ps (``FLW-0009`` in ``5_1_grt.log``). The worst path went through a BUFx2 that drives 22 fF at the
band's foot, fed over 100 um of spine from the channel::

    152.3  844.1 v u_combiner.g_coeff[1].south_sum[16]$_DFF_P_/QN (SDFHx3_ASAP7_75t_R)
     85.4  929.5 v place4248/Y (BUFx3_ASAP7_75t_L)          40 fF, at the channel
    269.7 1199.2 v place4246/Y (BUFx2_ASAP7_75t_L)          8 loads at the band's foot

Two more rounds of repair on the settled global route, each legalized and routed again
(``sarnen_cpr_post_global_route.tcl``), ended at -14.3 ps and hold +15.1 ps. The one miss left is ``dm2_ready`` to
``u_sc2/out_ready``, whose wire runs from the south edge across ``u_sc3`` and along the channel to the partition's pin with
398 ps of slew. Detailed routing ended with 0 markers in 23 minutes.

The ECO stage
-------------

The last stage is now an ECO that converges (``flow/scripts/eco.tcl``). It repairs on extracted parasitics, legalizes
only new and resized cells, takes out the wires of every net on a changed cell, routes, extracts and judges again, and
repeats while a pass gains, at most three times. Extraction runs in an OpenROAD session of its own on the written
database: in the repair's own session it re-ordered every wire (28,092 of 28,102 nets in a DEF comparison) and dropped
all 45,556 router patches, which is what had left the router of run 08b with close to a million markers when only the
touched nets were rerouted. On run 08e's start database one pass gave setup -51.8 ps with ``scan_en`` at 0 against 08e's
-63.5 ps, with 0 markers in 44.5 minutes on 4 threads. The ECO repairs at the typical corner too (``ECO_CORNERS``),
since sign-off judges hold there. Its lines for run 09, at 8 threads::

    ECO start: setup WNS -37.7 ps and TNS -380.8 ps with scan_en at 0, hold WNS -5.7 ps, 53 slew and 0 capacitance violators
    ECO pass 1: setup WNS -2.2 ps and TNS -3.4 ps with scan_en at 0, hold WNS -0.7 ps, 13 slew and 0 capacitance
      violators, 693 cells added, 95 resized, 0 removed, 3192 nets routed again, 0 markers, 19.6 min
    ECO pass 2: setup WNS -2.2 ps and TNS -4.4 ps with scan_en at 0, hold WNS 2.7 ps, 13 slew and 0 capacitance
      violators, 41 cells added, 33 resized, 0 removed, 746 nets routed again, 0 markers, 12.4 min
    ECO result: ... pass 1 kept, 32.6 min

Pass 2 met hold but was not kept, because the rule counted a gain only above 1 ps. A figure that crosses zero now counts
as a gain.

Sign-off of run 09
------------------

``signoff run signoff/sarnen_cpr.toml -D flow=build/top/h --out build/top/h/signoff -j 8`` passed every check but three
(ir, lvs, equiv, gatesim, routing, levels, port skew and hold among those passed)::

    fail setup/func/SS: -0.009587 ns (at least 0), dm2_ready to u_sc2/out_ready; 2 of 4179 endpoints miss
    fail slew/func/SS: 12 pins over; worst _27460_/A 0.3825 ns (at most 0.32)
    fail slew/func/TT: 98.69 ps (at most 60), u_combiner.g_coeff[3].product_carry[19]$_DFF_P_/CLK; 127 of 1624 pins over

The project's checks on the same layout:

=====================================  ======================================================================
check                                  result (run 09)
=====================================  ======================================================================
flat timing, func, SS                  setup -132.9 ps (128 endpoints: ``dm2_ready`` into ``u_sc2``, and
                                       ``cfg_in_data`` at -32.6 ps), hold +36.2 ps
flat timing, func, FF                  setup +134.5 ps, hold +7.9 ps
flat timing, shift, SS                 setup +1,097.6 ps, hold +36.2 ps
clock levels, SS and FF                pass: port registers at most 49.6 ps from the flat mean at SS
=====================================  ======================================================================

Flat hold, which missed by 8.8 ps in run 08e, now passes with 7.9 ps at FF.

The causes of what is left, for run 09b:

- ``dm2_ready`` runs from the south edge across ``u_sc3`` and along the channel to ``u_sc2``'s pin with 398 ps of slew.
  Nets from the south margin to a north partition now get a repeater in the channel below the pin.
- ``net4332`` runs from ``u_combiner.g_coeff[0].north_sum[12]`` in the spine to 15 loads at the band's foot. repair_design
  judges it by its own wire estimate and leaves it, while extraction gives 382 ps. The ECO now splits every signal net
  that extraction finds over the limit, with a buffer at the centre of its far loads.
- 127 register clock pins over 60 ps at typical: the balance put one BUFx4 in front of up to 30 flops. The balance buffers
  are now sized by the number of sinks they drive.
- In the flat timing the partitions' registers sit 30 ps after the top's (648 to 654 ps against 618 ps at SS), so the flat
  mean, which the port budgets count from, lies after the top's own. The balance took the partitions' insertion as the
  middle of the view's clock tree paths (264 ps), while their registers' mean is 293 ps. The partition's views now carry
  that mean (``cpr_subcarrier_clock_*.txt``, from ``flow/scripts/abstract.tcl``; the Liberty and LEF files came out byte
  for byte as before), and sinks are balanced to their target within half a buffer's delay instead of up to one below it.

Run 09b
-------

Run 09b (``build/top/i``) is run 09 with those fixes, rebuilt from synthesis because the partition's view files changed
(the partition's layout and Liberty did not). At the tree the sink groups came out at 631 to 692 ps at SS, the target at
656 ps, and the partitions' registers at 653 to 670 ps. Global route ended with no overflow and setup -39.1 ps on
``dm2_ready`` (-7.0 ps on ``dm1_ready``), every other path above +0.9 ps. The repeater block for the crossing nets found no
net, because the placer had put their input buffers in the channel and the long wire was the port's own; it is replaced
for the next run by a buffer at the port (``sarnen_cpr_post_cts.tcl``, not yet run).

The ECO's lines::

    ECO start: setup WNS -56.5 ps and TNS -192.6 ps with scan_en at 0, hold WNS -12.6 ps, 126 slew and 0 capacitance violators
    ECO pass 1: setup WNS -57.9 ps and TNS -79.1 ps with scan_en at 0, hold WNS 3.9 ps, 0 slew and 0 capacitance
      violators, 884 cells added, 83 resized, 0 removed, 4788 nets routed again, 0 markers, 19.9 min
    ECO pass 2: setup WNS -57.8 ps and TNS -66.0 ps with scan_en at 0, hold WNS 21.5 ps, 0 slew and 0 capacitance
      violators, 38 cells added, 40 resized, 0 removed, 542 nets routed again, 0 markers, 13.2 min

The first two tries of this stage stopped on the new slew split (a buffer inserted without a name crashed in
``makeNewInstName``; a net whose only load is a port divided by zero); both are fixed. The first complete try kept the
start database, because pass 1 lost 1.4 ps of setup WNS while it met hold and every slew limit; passes are now judged by
their misses as a whole. In the last try a third pass crashed inside repair_timing (``RSZ-0075 makeBufferedNet failed for
driver _28823_/Y``, then a segmentation fault). The stage now stops after two passes. Its database was completed by hand
from pass 2's database, which is what the two-pass stage writes as ``6_1_fill.odb``, followed by the flow's report and
GDS steps; ``make final-sarnen_cpr`` has not been run again on it.

Sign-off of run 09b
-------------------

``signoff run signoff/sarnen_cpr.toml -D flow=build/top/i -j 8 --record``, judged with the pending list of run 08e, whose
electrical row then failed because nothing was left under it (the row is now gone)::

    fail setup/func/SS: -0.046813 ns (at least 0), dm2_ready to u_sc2/out_ready; 2 of 4179 endpoints miss
    fail port_skew/func/FF/clk: 0.056094 ns (at most 0.05555), u_deskew0.input_data[27]$_DFF_P_/CLK at 0.422,
         mean 0.3659; 22 of 379 port registers over

Every other check passed: hold at every corner and mode, slew and capacitance (126 violators before the ECO, 0 after),
clock slew at typical (127 pins over in run 09), IR drop (1.34% VDD, 1.31% VSS; summed with the partition 1.58% and
1.55%), DRC, LVS, equivalence, gate simulation, levels and the die area goal. Verdict: ``SIGNOFF FAIL`` with 26 checks
passed, slack and clocks open. ``make views-base`` wrote the base's hand-off views from this layout, and their M7 check
passed (1,243 kept tracks free).

=====================================  ======================================================================
check                                  result (run 09b)
=====================================  ======================================================================
flat timing, func, SS                  setup -174.2 ps (100 endpoints: ``dm2_ready`` into ``u_sc2``, -29.4 ps
                                       ``dm1_ready`` into ``u_sc1``, -15.9 ps ``cfg_in_data``), hold +36.2 ps
flat timing, func, FF                  setup +93.7 ps, hold +10.2 ps
flat timing, shift, SS                 setup +1,098.3 ps, hold +36.2 ps
clock levels, SS and FF                pass: port registers at most 53.2 ps (SS) and 51.9 ps (FF) from the flat
                                       mean
final targets                          pass
clock insertion (``clock_insertion``)  top's registers 574 to 703 ps at SS, mean 605 ps; 451 ps at TT, 362 ps at FF
=====================================  ======================================================================

==========================  ==============  ==============  ==============
figure                      run 08e         run 09          run 09b
==========================  ==============  ==============  ==============
setup, func, SS             -63.5 ps        -9.6 ps         -46.8 ps
hold, worst corner          -8.7 ps         +3.2 ps         +11.1 ps
pins over the slew limit    15              12              0
port registers off mean     66.1 ps         39.1 ps         56.1 ps (FF)
clock slew at typical       81.3 ps         98.7 ps         met
flat setup, SS              -93.1 ps        -132.9 ps       -174.2 ps
flat hold, FF               -8.8 ps         +7.9 ps         +10.2 ps
router markers              0               0               0
==========================  ==============  ==============  ==============

The setup miss in 09b is worse than in 09 because the crossing's driver differs between the two ECOs, which shows how
much the port's own wire decides it: the committed buffer at the port is the fix at its cause. Lane 0's registers at FF sit
on the deskew read branch that the tree builder's delay buffers put 35 ps past the target at the tree (691 ps against
656 ps), the same excess that keeps the insertion over its budget.
