Run 21: the estimate snapshot as an ECO of the tapeout revision
===============================================================

The tapeout revision (``sarnen_cpr_snapshot``) is the outline change with one functional change: a link monitor can copy
the estimate E and ``ADV_COUNT`` with a write of ``SNAPSHOT`` (0x0E) and read them at 0x10 to 0x14 (interface document,
section Estimate snapshot). The change is built as an ECO of the outline change's routed, signed-off database. The RTL,
model and bench changes are patches under ``eco/snapshot/`` that ``make snapshot-src`` applies to a copy, and the new
function sits in a module of its own (``eco/snapshot/rtl/cpr_snapshot.sv``). Nothing of the base or the outline change is
rebuilt.

The patch
---------

The patched RTL adds 97 registers (64 for the copy of E, 32 for ``ADV_COUNT`` and ``SNAPSHOT_VALID``), the write decode of
0x0E, ``STATUS[3]`` and the read-data merge in ``cpr_config``, and the wiring in ``sarnen_cpr``. The routed netlist keeps
``cpr_config``'s registers but not its read multiplexer, so the gate-level patch (``eco/snapshot/patch/cpr_snapshot_eco.sv``)
merges the snapshot word at the D pins of the output buffer's 32 main and 32 skid registers. A word can only be pushed in
the READ state, into the main register when that is free and the skid register is empty, and into the skid register when
that is empty, so each new D is the old D ORed with the snapshot bit under that condition. The flow's own synthesis script
maps the patch module (877 cells, 97 of them flops), and ``eco/snapshot/taps.tsv`` (written by ``taps.py``) connects its
241 ports to the routed netlist: register outputs of ``cpr_config``, ``cfg_out_ready`` behind its input buffer, the 64
estimate bits through buffers of their own beside their registers, and the 64 D pins.

The patched RTL is synthesized as the top is (``make snapshot-synth``) and is the equivalence reference. Sign-off's
``equiv`` check proved the ECO's final netlist of run 21c equal to it register by register, which also proves
the one-hot state encoding of ``cpr_config`` that the patch reads (``state[3]`` is WRITE, ``state[2]`` is READ).

The stage
---------

``make snapshot`` runs the ECO stage (``eco/snapshot/eco_snapshot.tcl``, ``eco_snapshot_timing.tcl`` and
``eco_snapshot_route.tcl``) on the outline change's ``6_final.odb`` in ``build/flow/sarnen_cpr_snapshot``, at a pinned
thread count (12 here):

#. the layout session adds the patch cells under their netlist names (plain flops become the flow's scan flops) and the
   tap buffers, stitches the new flops into the nearest chain of the top (no chain over 600 flops), connects clocks and
   scan enables, places the patch cells in the north band, legalizes them with every start cell locked, refills the
   rows, and routes the new and touched nets in a session of its own;
#. the repair session extracts the layout, reads the constraints after the parasitics (so that the port budgets count
   from the register that sign-off also takes), and repairs only the ECO's cone: every other instance and every net that
   leaves the cone is dont_touch, and the closure's whole-design repair does not run;
#. the final session extracts again, times the result, checks that every start instance outside the cone keeps its
   master, place and connections (the stage fails if not), lists the start nets outside the cone whose wires changed,
   and writes the results, which ``do-6_report`` and ``do-gds`` turn into the flow's ``6_final`` files.

The attempts
------------

=====  ==================================================================  =========================================
run    placement and routing                                               result
=====  ==================================================================  =========================================
21a    patch cells at the centroid of their pins, routed in the session    268 markers after 10 iterations, stopped;
       of the edits                                                        305 of 492 markers of iteration 3 in one
                                                                           10 um square where the spine meets the
                                                                           band (x 120 to 130 um, y 230 to 240 um)
21b    the same, routed in a new session, two free sites beside each new   191 markers after 12 iterations, stopped
       cell
21c    patch cells held to the band above y = 243 um between x = 60 and    0 markers after 31 iterations (27.9 min),
       180 um (commit b0e80fa, keep check of commit 0b85b13)               0 after the repair's route; sign-off FAIL
                                                                           (below)
21d    patch cells spread over the band's whitespace, a clock and a scan-  see Run 21d
       enable buffer for each group of twelve new flops, supply rules
       given again, cfg_out_ready tapped behind its buffer, repair_design
       on the cone (commit 26e77ad)
=====  ==================================================================  =========================================

Runs 21a and 21b were trials in a scratch folder. Run 21c was ``make snapshot`` in run 20's clean clone, whose stamps
made it rebuild nothing of the partition, the base or the outline change. Its sign-off (``--record``, 10 threads) passed
26 checks, ``equiv``, ``rtl``, ``gatesim``, ``drc``, ``lvs``, ``frozen``, ``coverage``, ``mutants`` and ``faults`` among
them, and failed five:

- ``grid`` and ``ir``: 94,558 supply pins on no net. The outline change's database keeps no global connection rules, so
  ``global_connect`` tied nothing to the fill and the new cells; the stage now gives the top's rules again.
- ``electrical``: 114 slew misses at SS on patch nets (worst 513 ps on a decode net) and on the scan enables that the new
  flops had joined, one capacitance miss on a start scan-enable buffer, and ``cfg_out_ready`` reaching a patch gate with
  no buffer between.
- ``clocks``: eight new flops' clock pins at 64.8 ps against 60 ps at TT, on start leaves that had taken up to eight new
  sinks each.
- ``slack``: setup -0.3 ps at SS from ``cfg_in_data[7]`` into ``u_config.u_input.down_data[7]``, a start path outside the
  cone that signed off at +6.9 ps. The detailed router had taken up 402 start nets outside the cone again beside the
  packed patch cells.

Run 21d carries one fix for each.

Run 21c in figures
------------------

From the stage's summary (``reports/.../snapshot_summary.txt``) and its sign-off run:

==================================  ==========================================================================
item                                run 21c
==================================  ==========================================================================
cells added                         877 patch cells and 64 tap buffers in the layout session, 132 by repair
                                    (sign-off ``cells_added`` 1,073); none removed
start cells moved or resized        none in the layout session; 12 cone cells moved by at most 3.7 um and 13
                                    resized by repair
scan                                97 flops into chain 4 (202 to 299 flops), cut between two combiner registers
clock                               the new flops on 14 of the 35 ungated leaves, 3 to 8 each
routing                             1,134 new and touched nets; 0 markers after 31 iterations (27.9 min), 0
                                    after the repair's route (11 iterations); sign-off ``nets_rerouted`` 1,729
start nets routed again             402 outside the cone and its joined nets (``snapshot_keep.txt``)
timing in the stage, SS setup       start +4.7 ps; before repair -42.2 ps at ``u_output.down_data[17]`` (the
                                    merge); after repair -2.1 ps (ECO endpoints -1.2 ps)
timing in the stage, hold           start +15.4 ps at FF; after repair +11.9 ps at FF, +24.1 ps at TT
sign-off                            ``SIGNOFF FAIL``: 26 checks passed; ``grid``, ``ir``, ``electrical``,
                                    ``clocks`` and ``slack`` failed (see The attempts)
sign-off figures                    setup -0.3 ps at SS, hold +11.9 ps, die 63,696 um2, power 175.2 mW with the
                                    partitions (estimate, typical register file model), 21,607 cells at
                                    synthesis
==================================  ==========================================================================

The setup miss on ``cfg_in_data[7]``, read from sign-off's reports of run 20 and run 21c: the input's external delay
counts from the register nearest the mean clock arrival, which lies 8.6 ps later in the tapeout revision (0.7364 ns
against 0.7278 ns), and the endpoint's clock and the data path each moved 3 ps. The path itself lies outside the ECO's
cone and cannot be repaired by it. The new flops' clock arrival moves the mean, so the fix lies in where the new flops
take their clock, or in a port-budget reference that does not move with an ECO's registers. We have not measured how
much of the 8.6 ps comes from the new flops' own arrivals and how much from the leaves that took them.

Run 21d
-------

``make snapshot`` of commit 26e77ad in the same folder, 12 threads, from 14:36 UTC. The layout session put the 97
flops into chain 5 (203 to 300 flops), gave each group of twelve a clock buffer beside the nearest ungated leaf's buffer
and a scan-enable buffer (nine groups, the last of one flop), spread the patch over the band's fill (966 fill cells
removed, 2,094 added back in the gaps) and routed 1,148 nets to 0 markers in 38.4 min. Spread out, the read path into
``cpr_config``'s output buffer was longer: setup before repair -93.3 ps at the ECO's endpoints, hold +2.2 ps at FF. The
repair added 38 cells (32 buffers on 30 nets over the slew limit, 6 hold buffers) and resized 60, and its setup pass
ended at +0.4 ps on estimated parasitics, at ``u_config.u_input.down_data[10]``, a ``cfg_in_data`` path outside the cone. Its
route was at one to three markers after 20 iterations when this record was written, and the run has not been judged.

What was not run
----------------

- ``make signoff`` from an empty clone with the tapeout revision: run 21c ran in run 20's clean build folder, whose
  stamps kept the partition, the base and the outline change as run 20 built them.
- The own checks of run 21c beyond the RTL checks and the loop count on the routed netlist (reset, loop, loop on the
  netlist passed): the scan shift simulation, flat timing, clock levels and the pin comparison were stopped when run 21d
  started, since run 21c's layout was already known to miss sign-off.
- ``make views-tapeout`` and ``signoff run --release`` on the tapeout revision.

