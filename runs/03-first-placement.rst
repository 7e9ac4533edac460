Run 03: first placement of both levels
======================================

Both levels ran through the flow's placement stage (global placement, port buffering, repair_design and detailed placement)
at J = 8, with the partition's views written from its own placed database (``ABSTRACT_SOURCE=3_place``). Timing was read by
``scripts/placed_timing.tcl`` at the slow corner with ideal clocks, placement parasitics, scan flops and clock gates in place,
5% derates early and late (10% on the register files) and 33 ps of setup uncertainty. The top's figures rest on the
partition's placed, ideal-clock views, so they are estimates.

=========================  ===========  ===========  ===========  =========================================
level                      WNS          TNS          endpoints    worst units
=========================  ===========  ===========  ===========  =========================================
``cpr_subcarrier``         +38.7 ps     0            0 failing    output link, ``u_derotator``
``sarnen_cpr``             -75.5 ps     -1,402 ps    33 failing   ``u_combiner`` stage 8, all 33
=========================  ===========  ===========  ===========  =========================================

Partition
---------

The partition meets with margin. Its closest paths, by the unit of their start and end (endpoints within 100 ps)::

    start unit -> end unit       worst ps   under 100
    top -> top                       38.7          63
    top -> u_derotator               52.6          39
    u_fifo -> top                    60.7           1
    top -> u_tentative               63.7          24
    u_await -> u_derotator           72.6          10

``top -> top`` is the output link: the FIFO's read pointer selects one of eight entries for ``out_data`` inside the 660 ps
budget. ``top -> u_derotator`` starts at the stage-1 estimate register, whose 64 bits each feed eight multipliers. Both are
candidates for a register more if the margin shrinks after the clock tree.

Top
---

Every failing endpoint is inside the combiner's stage 8, from a pair-sum register of stage 7 to the carry-save product
registers::

    2   16.3  262.6  178.4  178.4 ^ u_combiner.g_coeff[2].south_sum[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    8    9.0   65.7   94.0  272.4 ^ place5667/Y (BUFx2_ASAP7_75t_L)
    ...  16 more gates: the 20-bit pair-sum add, then Booth selection and compression
    1    6.1   42.7   54.9 1110.1 v _31566_/Y (OA21x2_ASAP7_75t_R)
                            -75.5   slack (VIOLATED)

Two things add up. The south pair-sum register sits at the south partitions' port rows and drives about 80 um of wire to
stage 8 from an SDFHx1 (178 ps), which timing repair after the clock tree will resize. The logic itself takes about 935 ps:
a carry-propagate add of the two pair sums followed by the Booth-selected multiples and their compression in one stage.
The miss is past the -55 ps target, so the RTL should move work out of stage 8, for example by keeping the total of the
pair sums in carry-save form into the Booth selection, or by registering the 20-bit total before the selection, which the
loop's spare cycle allows. The other units have at least 18 ps (``u_config`` to the configuration outputs).

The top has 17,517 cells of its own after synthesis (1,640 flops), against the plan's 12,000.

Floorplan and scan checks
-------------------------

``scripts/check_floorplan.tcl`` passed every target on both placed databases. Among its lines::

    pass  8 scan chains of at most 600, every flop but the synchronizer's: lengths 432 432 432 432 432 432 432 433, 3457 scan flops, 0 plain
    pass  utilization 52% +/- 2 (cells, taps and macros over the core): 51.4%
    pass  north band 48 to 50 um, at least 35 um after the outline change: 49.680 um, 35.640 um after 5% of the height goes
    pass  every third M7 track kept free for the chip: 1243 of 3731 tracks kept (33.3%), 0 block tracks on them, 0 straps on them
    pass  every band register file has M4 to M5 vias on both supplies: u_deskew0/VDD 132, u_deskew0/VSS 88, u_deskew1/VDD 88, u_deskew1/VSS 88, u_deskew2/VDD 88, u_deskew2/VSS 88, u_deskew3/VDD 88, u_deskew3/VSS 132

The top's eight chains hold 204 or 205 flops each, and the two flops of the reset synchronizer stay out. On the copy of the
placed partition with ``sym_valid_in`` moved to the west edge (``tests/cases/floorplan_pin_on_wrong_edge.tcl``) the check
failed as it should::

    FAIL  pins sym_valid_in, sym_data_in* on the north edge: 65 pins, off: {sym_valid_in (west)}
    FAIL  no pins on the outer (west) edge: 1 pins

``signoff run --early`` passed on the placed partition (lock, placement taps, sdc, constrained, exceptions) and on the
top's synthesised netlist (lock, sdc, constrained, exceptions).

Not run yet: the clock tree, hold and the shift mode's timing. The global route of the top followed in run 04, after a
change of the combiner's RTL that placed with +27.5 ps.
