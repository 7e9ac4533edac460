Run 08: the top's first full pass
=================================

The top went to GDS on the partition's views from its signed-off layout (run 07d), written one corner per session from
an SDC without ``set_driving_cell`` (``make abstract ABSTRACT_SOURCE=6_final``). The RTL is the one of run 06, so the
combiner's stage 8 still holds about 1,940 um2. Five builds followed each other, each restarting from the first stage
that changed: 08a routed the top for the first time, 08b tried the ECO stage on a copy of 08a, 08c balanced the clock
tree and ran the ECO, 08d fixed what 08c's sign-off found, and 08e ran the corrected ECO on 08d's routed database.

Routing the spine
-----------------

Run 06 had left an overflow of 2,719 at the platform's capacity, 2,343 of it on M5 in the spine, and none at 90%. M5 runs
above the cells' pin layers, where the 25% reduction only reserves room for vias up to M6 and M7, so the top's global
route now keeps 90% of M5 and the platform's 75% elsewhere (``flow/scripts/sarnen_cpr_global_route.tcl``). The RTL
change that run 06 proposed (a 10-cycle loop) was not needed.

==========================  ==========  ==========  ===============================================
figure                      run 06c     run 08a     note
==========================  ==========  ==========  ===============================================
global route overflow       2,719       0           at placement and after the clock tree
wire length                 407,909 um  347,030 um  global route after the tree
detailed route              not run     0 markers   20 minutes on 8 threads
sign-off routing, drc       not run     passed      61,759 markers of the deck's stock classes
==========================  ==========  ==========  ===============================================

Run 08a's sign-off
------------------

``signoff run signoff/sarnen_cpr.toml -D flow=build/top/c`` ran every check in both modes. Gatesim, equiv, rtl,
structure, crossings, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, sdc, constrained
and exceptions passed. They were reported as failed only because ``signoff/pending`` still listed them, and their rows are
gone. What did not pass::

    fail drop/VDD: 1.6949 % (at most 1.5), 11.9 mV at u_deskew3.u_sram.u_macro (227.956, 248.976)
    fail setup/func/SS: -0.14462 ns (at least 0), u_combiner.g_coeff[0].product_carry[14]$_DFF_P_/QN to
         u_combiner.g_coeff[0].coefficient[0]$_SDFF_PP0_/D; 180 of 4179 endpoints miss
    fail hold/func/FF: -0.00804 ns (at least 0), u_combiner.g_coeff[3].product_sum[22]$_DFF_P_/QN to
         u_deskew0.read_pointer[1]$_SDFF_PP0_/SI
    fail port_skew/func/SS/clk: 0.13765 ns (at most 0.05555), u_deskew3.input_data[52]$_DFF_P_/CLK at 0.7822, mean 0.6445
    fail slew/func/TT: 343.82 ps (at most 60), u_deskew3.input_data[5]$_DFF_P_/CLK; 6 of 1624 pins over
    fail slew/func/SS: 228 pins over; worst _40710_/B1 0.4741 ns (at most 0.32)
    fail cpr_subcarrier: no run of its own has judged this GDS (levels)

The project's flat timing (``make check-flat-timing FLAT_FLOW=build/top/c``) agreed and added the partitions' inside:

==============  ==============================  ======================
mode, corner    setup WNS, TNS, failing         hold WNS, failing
==============  ==============================  ======================
func, SS        -144.6 ps, -5,285.7 ps, 251     -1.0 ps, 1
func, FF        +144.0 ps                       -8.1 ps, 15
shift, SS       +1,107.5 ps                     -0.9 ps, 1
shift, FF       +1,108.2 ps                     -8.1 ps, 15
==============  ==============================  ======================

Inside the partitions setup stayed at +5.4 ps as alone, but hold at FF fell from +6.4 ps alone to -4.2 ps in ``u_sc0``
and -4.1 ps in ``u_sc3``. One tree buffer drove the clk pins of three partitions over long wires, with about 229 ps of
slew at ``u_sc0`` and ``u_sc3`` against 69 ps at ``u_sc1``.

The causes, read from the paths and the clock arrivals:

- The tree builder left the top's leaves between 623 and 804 ps at SS. The band's outer lanes came latest and the
  partitions' registers (clk pin plus the view's insertion delay of 232 to 296 ps) about 80 ps ahead of the top's mean.
  The port registers of lane 3 sat 138 ps from the mean. Hold repair put in 3,909 buffers after the tree, mostly at the
  deskew inputs and the register files.
- The long nets that broadcast the gain's Booth digits to the eight coefficients, and the stage-9 logic of the
  coefficients placed at the band's foot, came out much slower once extracted than at global route. Nets of 20 fF had
  300 ps of slew.
- The band's register files and the cells beside them took the largest drop. The drop is mostly along the single-track
  M7 straps between the chip's connection points (see below).

Fixes
-----

- Register files. Their clock pins leave the tree before it is built and join their write registers' leaf nets after it
  (``sarnen_cpr_pre_cts.tcl``, ``sarnen_cpr_post_cts.tcl``). Clock wires are estimated on M5.
- Leaf balancing (``sarnen_cpr_clock_balance.tcl``). After the tree, every leaf net more than one buffer's delay below
  the latest leaf gets BUFx4 delay buffers in front of its sinks. Each partition's clk pin gets its own chain at the pin,
  judged by its arrival plus the view's mid insertion delay. The leaves went from 623 to 804 ps to 773 to 807 ps at SS,
  and hold buffers after the tree fell from 3,909 to 2,461.
- ECO stage (``flow/scripts/eco.tcl``, part of ``make final-sarnen_cpr``). On the routed top it extracts, repairs slew,
  setup and hold, legalizes only new and resized cells, and routes the signal nets again.
- Chip connection pitch. At 15 um the top dropped 1.69% and at 10 um 1.19% (``--only ir`` with the points regenerated).
  These runs counted no power in the partitions, because their own sign-off report was not yet where the top's run looks
  for it. 08d counts 34.4 mW in each and drops more (see below), so the pitch went from 15 um to 12 and then 10 um.
  ``scripts/power_sources.py`` writes the points and doc/plan.rst gives the derivation.

Run 08b: the ECO stage
----------------------

The ECO was tried on a copy of 08a. Rerouting only the nets at new or moved cells left the detailed router with 989,146
markers after its first iteration, and it was stopped. Destroying every signal wire before the incremental global route
stopped that route (``GRT-0232``). In the form kept, the incremental global route runs first and every signal wire is then
rerouted along its guides. The router ended with 0 markers, and setup went from -144.6 to -128.9 ps. The repair itself
reached -72 ps on the old wires, so routing everything again moves the slack by tens of ps.

Run 08c: balanced tree and ECO
------------------------------

Sign-off of 08c (stopped after the checks below had reported, since the layout had to be rebuilt anyway)::

    fail setup/func/SS: -0.012316 ns (at least 0), dm2_ready to u_sc2/out_ready; 5 of 4179 endpoints miss
    fail output_setup/func/SS: -0.009178 ns (at least 0), u_sc2/out_data[55] to dm2_data[55]; 2 of 338 endpoints miss
    fail hold/func/FF: -0.003136 ns (at least 0), cfg_in_data[21] to u_config.u_input.down_data[21]$_DFFE_PP_/D
    fail slew/func/SS: 102 pins over; worst place4319/A 0.3855 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.061787 ns (at most 0.05555), u_deskew3.input_data[5]$_DFF_P_/CLK at 0.6689, mean 0.7307
    fail slew/func/TT: 85.841 ps (at most 60), rst_spine$_DFF_P_/CLK; 3 of 1624 pins over
    fail rules/Min_Area/M2: 16864 in routing/violations.txt
    error run: yosys exited with 1: final.v:93440: ERROR: Cannot add cell `\clock_balance4560' because a signal with
          the same name was already created

Setup went from -144.6 to -12.3 ps and the port registers from 138 to 62 ps off the mean. Three faults of the new stages
showed up, and each has its fix in 08d:

- The balance buffers and their nets had the same names, which a Verilog netlist cannot hold (equiv, gatesim, lvs and the
  parasitics check failed on it). The nets are now named apart.
- The ECO wrote its database after extracting parasitics, which drops the router's patches (16,864 M2 minimum-area
  markers). It now writes the database first.
- A balance buffer placed at its leaf driver left a long wire to the sinks (86 ps of clock slew at typical). The buffers
  now stand at the centre of the sinks. The ECO repairs with 25 ps of setup and hold margin and 20% on slew and
  capacitance, for the change that the full reroute brings.

Run 08d
-------

08d is 08c's floorplan and placement with the three fixes, through a new clock tree, route and ECO (build ``build/top/f``).
``signoff run signoff/sarnen_cpr.toml -D flow=build/top/f --record``, in full::

    fail setup/func/SS: -0.47172 ns (at least 0), u_advance.adv_local$_DFF_P_/QN to u_combiner.u_gate.u_icg/ENA; 39 of 4179
         endpoints miss
    fail output_setup/func/SS: -0.003406 ns (at least 0), u_sc2/out_data[27] to dm2_data[27]
    fail hold/func/FF: -0.008523 ns (at least 0), cfg_in_data[20] to u_config.u_input.skid_data[20]$_DFFE_PP_/D; 4 endpoints
    fail slew/func/SS: 31 pins over; worst wire1249/A 0.6333 ns (at most 0.32)
    fail capacitance/func/SS: 1 pins over; worst wire8374/Y 37.35 fF (at most 23.04)
    fail port_skew/func/SS/clk: 0.059012 ns (at most 0.05555), u_deskew3.input_data[59]$_DFF_P_/CLK at 0.8356, mean 0.7765
    fail slew/func/TT: 81.116 ps (at most 60), rst_spine$_DFF_P_/CLK; 1 of 1624 pins over
    fail rules/Metal_Spacing/M6: 1 in routing/violations.txt: inst:u_sc1 and net4163 at 113.430 219.472 um
    fail drop/VDD: 1.5154 % (at most 1.5), 10.6 mV at u_sc3 (179.916, 58.317)

Every other check passed: the name clash and the minimum-area markers of 08c are gone, and equiv, gatesim, lvs, drc,
parasitics, crossings and the rest hold. ``levels`` passed, since the partition's own run was judged again on the same
layout into ``build/signoff/cpr_subcarrier`` (``SIGNOFF PASS``). The worst path::

    0.8065 ^ u_advance.adv_local$_DFF_P_/CLK          behind three balance buffers
    0.9975 v hold8605/Y (HB4xp67_ASAP7_75t_R)           hold buffers from the ECO's 25 ps margin
    1.5259 ^ wire8328/Y (HB1xp67_ASAP7_75t_R)           slew 428 ps
    1.7951 ^ wire8327/Y (HB1xp67_ASAP7_75t_R)
    1.8205 ^ u_combiner.u_gate.u_icg/ENA                the gate's clock at 0.357 ns

The ECO session never read the flow's list of cells that repair may not use, so its repair took HB1xp67 and HB4xp67 delay
cells as buffers. The clock gates sit upstream of the balance buffers, about 450 ps before the leaves, so their enables
have only about half a period, and these cells used it up. ``flow/scripts/eco.tcl`` now sets the list, and the ECO was run
again on 08d's routed database as run 08e.

The own checks on 08d:

=====================================  ======================================================================
check                                  result
=====================================  ======================================================================
flat timing, func, SS                  setup -471.7 ps (95 endpoints), hold +4.5 ps
flat timing, func, FF                  setup +178.9 ps, hold -10.2 ps (11 endpoints, top to top)
flat timing, shift, SS and FF          setup +1,119.3 and +1,111.4 ps, hold +4.2 and -10.7 ps
inside the partitions                  setup +5.4 ps, hold +10.4 ps at FF in every copy (+6.4 ps alone)
clock levels, SS                       pass: partitions' clk pins 493 to 516 ps, their registers -15.2 to +8.5 ps
                                       from the flat mean, port registers at most 44.3 ps from it
clock levels, FF                       miss: lane 3's input registers 64.1 ps from the flat mean (12 registers)
final targets, top                     pass: SLVT 0.9%, 1,243 of 3,731 M7 tracks kept (33.3%) with no shape on
                                       them, chip connection points on their straps, pins on their edges in order
scan shift, routed top                 pass: 40 chains (8 of the top, 8 in each partition), 0 wrong bits
loop latency, routed netlists          pass: 9 register stages (limit 10)
IR with connection points every 10 um  1.34% VDD, 1.31% VSS (``--only ir``); with the partition's 0.24% the sum is
                                       1.58% and 1.55% (``check-ir-sum``)
=====================================  ======================================================================

The one balance buffer chain per partition cut the clock slew at the partitions' clk pins from 229 ps (08a) to 72 ps, and
hold inside ``u_sc0`` and ``u_sc3`` went from -4.2 to +10.4 ps in the flat timing.

Run 08e
-------

08e is 08d's routed database through the final stage again, with the ECO that sets the dont-use list (build
``build/top/g``, flow of commit 7cd5b24). ``signoff run signoff/sarnen_cpr.toml -D flow=build/top/g --record`` gave
``SIGNOFF FAIL`` with 25 checks passed: ir (1.34% with connection points every 10 um), lvs, drc (0 beyond the stock
classes), routing (0 markers, so its pending row is gone), equiv, gatesim, levels and the rest. Open::

    fail setup/func/SS: -0.06347 ns (at least 0), u_advance.adv_local$_DFF_P_/QN to u_combiner.u_gate.u_icg/ENA; 19 of 4179
         endpoints miss
    fail hold/func/TT: -0.008737 ns (at least 0), cfg_in_data[20] to u_config.u_input.skid_data[20]$_DFFE_PP_/D
    fail slew/func/SS: 15 pins over; worst place3537/A 0.5889 ns (at most 0.32)
    fail port_skew/func/FF/clk: 0.066092 ns (at most 0.05555), u_deskew3.input_data[59]$_DFF_P_/CLK at 0.492, mean 0.4259
    fail slew/func/TT: 81.275 ps (at most 60), rst_spine$_DFF_P_/CLK; 1 of 1624 pins over

==========================  ==========  ==========  ==========  ==========
figure                      08a         08c         08d         08e
==========================  ==========  ==========  ==========  ==========
setup, func, SS             -144.6 ps   -12.3 ps    -471.7 ps   -63.5 ps
hold, worst corner          -8.0 ps     -3.1 ps     -9.0 ps     -8.7 ps
pins over the slew limit    228         102         31          15
port registers off mean     137.7 ps    61.8 ps     63.0 ps     66.1 ps
clock slew at typical       343.8 ps    85.8 ps     81.1 ps     81.3 ps
router markers              0           16,864      1           0
IR drop (sources)           1.69% (15)  not run     1.52% (12)  1.34% (10)
==========================  ==========  ==========  ==========  ==========

The flat timing of 08e: setup -93.1 ps at SS (76 endpoints) and hold -8.8 ps at FF in the functional mode, setup met and
hold -8.9 ps at FF in shift; inside the partitions as in 08d. Clock levels passed at SS (port registers at most 46.0 ps
from the flat mean, partitions' registers within 18.1 ps) and missed at FF (lane 3 at 65.7 ps). The summed IR drop is
1.58% (VDD) and 1.55% (VSS).

What the remaining misses point at, for the next run:

- The clock gates stand upstream of the balance buffers, so their enables lose the 150 to 450 ps that the leaves gained.
  The balance should delay the gates' own clock with their branches, not the leaves below them.
- Lane 3's input registers are the latest leaf, which set the balance target 10 ps below them; the other port registers
  were raised to it, but the mean of all registers stays about 60 ps earlier. A target at the port registers' mean, or a
  faster branch to lane 3, would close it.
- ``cfg_in_data`` hold and the last slew misses sit on nets that the ECO's full reroute changed after the repair had met.

Not run or not judged here
--------------------------

The ECO's runtime and its full reroute cost about 30 minutes of the final stage. The outline-change revision and the
hand-off views follow separately.
