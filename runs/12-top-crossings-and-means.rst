Run 12: crossings, the partitions' clock mean and the ECO's late clock groups
============================================================================

Run 09b left the top with two sign-off misses (setup -46.8 ps on ``dm2_ready``, lane 0's input registers 56.1 ps from
the mean at FF) and flat timing at -174.2 ps. This record covers the runs that followed, each from the top's clock tree
on the same placed database (``3_place.odb`` is byte for byte that of run 09b).

Run 12a (build/top/j, flow of 1bdfac7)
--------------------------------------

Three fixes went in:

- A BUFx12f at each south input pin that feeds a north partition (``dm1_ready``, ``dm2_ready``), kept from repair. The first
  try also kept the channel's buffer and the net; repair after global route then stopped (``RSZ-3006``, a buffer before a
  load marked do not touch), and with only the net kept, the crossing stayed unbuffered at 433 ps of slew and -126 ps. The
  crossing buffers also got their supplies only once ``global_connect`` ran ahead of the do-not-touch mark (``ODB-0383``).
- The partition's views carry the mean register arrival with 70 ps of slew at its ``clk`` pin, as the top drives it, in
  place of an ideal edge: 317.2 ps at SS against 292.6 ps. The Liberty and LEF views came out byte for byte the same. In
  flat timing of run 09b every input path had lost 26.4 ps to the difference, since the flat mean is 89% partition
  registers.
- The ECO's first pass takes a balance buffer out above any group of registers that the routed clock wires made more than
  35 ps late (``FLW-0987``), ahead of the incremental global route, which stopped on the merged nets (``GRT-0703``) when
  they came out inside it. 21 buffers came out in run 12a.

The ECO's lines::

    ECO start: setup WNS -15.0 ps and TNS -44.6 ps with scan_en at 0, hold WNS -17.0 ps, 229 slew and 0 capacitance violators
    ECO pass 1: setup WNS -30.3 ps and TNS -128.8 ps with scan_en at 0, hold WNS 16.3 ps, 9 slew and 0 capacitance
      violators, 979 cells added, 67 resized, 22 removed, 5710 nets routed again, 0 markers, 23.9 min
    [WARNING FLW-0984] ECO pass 2: 1 markers after the incremental route, routing every net again
    ECO pass 2: setup WNS -6.0 ps and TNS -10.5 ps with scan_en at 0, hold WNS 15.7 ps, 6 slew and 0 capacitance
      violators, 57 cells added, 54 resized, 0 removed, 29324 nets routed again, 1 markers, 41.3 min

Sign-off (``signoff run signoff/sarnen_cpr.toml -D flow=build/top/j --out build/signoff/sarnen_cpr_j``, not recorded)::

    fail slew/func/SS: 6 pins over; worst register_file_clock_u_deskew3_u_sram_u_macro/A 0.3467 ns (at most 0.32),
         clkbuf_leaf_21_core_clock_regs/A 0.3448 ns (at most 0.32)
    fail setup/func/SS: -0.0017 ns (at least 0), dm1_ready to u_sc1/out_ready; 1 of 4179 endpoints miss
    fail pending/*: nothing fails under the pending row sarnen_cpr:clocks: remove the row
    SIGNOFF FAIL sarnen_cpr (not signed off): 26 passed; failed: clocks, electrical, record; open: slack

The port registers' clock now passes at every corner, and DRC passed with the one router marker, a spacing at the edge of
``u_sc1`` on M4 (the deck ran on 140 of 696 windows). The slew misses are on clock trunk nets: the second pass's single
marker sent every net to be routed again, and the trunks came back slower. The ``record`` failure only says that the
figures differ from the recorded ones of run 09b, since this run was not recorded.

Flat timing and clock levels on the same layout:

=========================  ==========================================================================================
check                      result (run 12a)
=========================  ==========================================================================================
flat, func, SS             setup -57.7 ps on ``dm1_ready`` into ``u_sc1`` and -56.1 ps on ``dm2_ready`` into ``u_sc2``;
                           top to top +3.6 ps (-15.9 ps in 09b); hold +25.2 ps
flat, func, FF             setup +177.5 ps; hold -7.2 ps on ``cfg_in_data[21]`` to ``u_config.u_input`` (4 endpoints)
flat, shift, SS and FF     pass
clock levels, SS           pass, port registers at most 44.6 ps from the flat mean
clock levels, FF           fail, lane 0 and 3's input registers up to 60.8 ps from the flat mean (38 registers)
=========================  ==========================================================================================

Why flat timing still misses
----------------------------

The crossings are wired round the partitions, since no wire crosses one. ``dm2_ready``'s guide ran 240 um from the port
along the south and east margins and back along the channel, and ``dm1_ready``'s 150 um up the spine, each with no cell on
the way: 148 ps of wire on ``dm1_ready``. Sign-off, which times the partition through its view, reads -1.7 ps there. Flat
timing sees the partition's own path behind ``out_ready`` with its derates and its earliest registers (``out_afull`` clocked
at 557.6 ps against the flat mean of 609.4 ps), and reads 56 ps less.

At FF the top's own registers lie 18.5 ps after the partitions' (13.5 ps at SS), and the flat mean is mostly the
partitions', so the input paths' hold is 23 ps tighter in flat timing than at the top alone.

Run 12b and the crossing tries
------------------------------

Run 12b (``build/top/k``) was run 12a's route with the ECO of 0d4f0ef, which sends only the nets that a marker names to
be routed again. Its first pass matched run 12a's to the picosecond. In its second pass the one spacing marker against
``u_sc1``'s M4 edge came back on each of three tries, and the stage then fell back to routing the whole top, as in run 12a.
It was stopped there. The ECO now leaves up to five markers that survive three tries for sign-off's DRC, which passed run
12a with that marker in place.

Three tries at the crossings were judged at the clock tree step and stopped there:

=====================================  ==============================================  ===========================
crossing                               dm2_ready to u_sc2/out_ready                    verdict
=====================================  ==============================================  ===========================
BUFx6f every 80 um along the south     -105.0 ps after repair at global route; repair  repeaters removed by repair
margin, spine and channel, free        had taken both repeaters out after the tree
the same, kept from repair, with the   -47.2 ps after the tree's repair                too slow
channel buffer (BUFx2, 59 ps)
BUFx12f every 70 um, kept, driving     -71.2 ps after the tree's repair (213 ps from   too slow
the pin                                the pin at placement)
one BUFx24 at the pin, driving the     +6.2 ps worst after the tree's repair (the      run 12c
pin                                    crossing no longer the worst path)
=====================================  ==============================================  ===========================

Sign-off of run 12a shows the reason. The input budget of 500 ps after the mean arrival, the partition's clk pin 330 ps
earlier than that mean and its 78.5 ps setup at ``out_ready`` leave 107 ps from the pin to ``out_ready``. One strong driver
on the whole wire took 100 ps there (29.7 ps of BUFx12f and 70.7 ps of wire), while every repeater adds 55 to 70 ps of its
own. The 56 ps that flat timing loses on these paths lie inside the partition, where the view's setup at ``out_ready``
hides the derates and the skew of the partition's own registers, so no top-level buffering recovers them.

Run 12c
-------

Run 12c (``build/top/l``, flow of 80c2df1 with the BUFx24 crossing of the commit before it) rebuilt the top from the
clock tree with:

- a BUFx24 at each crossing's pin, kept from repair, driving the partition's pin, with the placer's channel buffer taken out;
- the ECO's late clock groups measured against the mean that counts each partition's registers at its ``clk`` pin plus its
  view's mean, so that the top's registers move towards the partitions';
- the ECO's marker handling above.

Its clock tree step matched run 12a (+6.2 ps worst after the tree's repair). Global route itself ended with no overflow,
but the incremental route after ``repair_design`` (169 buffers in 163 nets, against 139 in 142 in run 12a) stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The congestion report of that step was not written, and the cause is not found. The only change before that step is the
crossing, so it is back to run 12a's form (a BUFx12f at the pin that drives the channel's buffer), and run 12d rebuilds
the top with that and the ECO fixes. Run 12d had not reached its ECO when this record was written.
