Sarnen-CPR plan
===============

Sarnen-CPR is the cross-phase-modulation (XPM) phase and polarization tracker of a 200G-class point-to-multipoint coherent DSP. The
DSP carries 16 subcarriers of 1.8 GBd, DP-16QAM, and four Sarnen-CPR blocks serve four subcarriers each. XPM is common to the
subcarriers of one wavelength, so the block estimates one Jones matrix from all four and removes it from each. It runs at 900 MHz in
ASAP7 and moves eight dual-polarization symbols per cycle.

Each subcarrier has its own hardened partition, ``cpr_subcarrier`` (instances ``u_sc0`` to ``u_sc3``). A partition makes
tentative 16QAM decisions and keeps sliding-window sums of their 2x2 Jones products. The top level ``sarnen_cpr`` realigns the four
input streams, adds the four window sums into one joint estimate, scales it by a slow gain loop and broadcasts it back, and every
partition then derotates its symbols with the estimate centered on them. The ports, registers and exact arithmetic are in the
interface document (interface.rst); this plan covers how the block is built.

Names
-----

=====================================  ===========================================================
item                                   name
=====================================  ===========================================================
top level                              ``sarnen_cpr``
partition                              ``cpr_subcarrier``, instances ``u_sc0`` to ``u_sc3``
functional clock                       ``clk``, 1.111 ns
scan shift clock                       ``scan_clk``, 10 ns, asynchronous to ``clk``
modes                                  ``func``, ``shift``
resets                                 ``rst_n`` at the top, ``rst`` (synchronous, high) at the partition
SRAM                                   ``fakeregfile_128x64`` behind ``cpr_sram_128x64``
sizing parameter                       ``JONES_WIDTH`` in ``cpr_pkg``, 8
=====================================  ===========================================================

In shift mode the partition's ``clk`` port carries an SDC clock named ``scan_clk``.

Partition pipeline
------------------

Stage numbers count register stages from the top's estimate register E, because the estimation loop must close within 10
cycles. Every stage register moves only on an advance (see Flow control).

=====  ============  ===================================================================================================
stage  where         work
=====  ============  ===================================================================================================
1      partition     register E (``est_in``) and the symbol word from the deskew, at the partition's inner and north edges
2      partition     cut coefficients and data to 6 bits (round, saturate), 6 x 6 products of the tentative derotation
3      partition     sum the products into the four components of each symbol
4      partition     16QAM slicer against ±4L and 0; decisions registered and shifted into the history flops
5      partition     Jones products r d\ :sup:`H` of the new word and of the word leaving the window (decisions ±1 and ±3,
                     so shifts and adds), each summed over the word's two symbols (12 bits)
6      partition     window sums: eight 18-bit accumulators add the new and subtract the trailing products; drive
                     ``wsum_out``
7      top, spine    register the pair sums of facing partitions at their port rows (sc1 + sc2 north, sc0 + sc3 south),
                     19 bits
8      top, spine    multiply the pair sums by the Booth-encoded gain into one carry-save pair (no carry-propagate add)
9      top, spine    finish the products, round to ``JONES_WIDTH`` bits with saturation; this is E
=====  ============  ===================================================================================================

The loop is therefore 9 cycles long, with one cycle to spare. The gain changes at most once per 64 advances, so it is held
Booth-encoded and stage 9 is no full multiply. Radix-4 recoding reads the 12-bit gain as signed in six digits, so a seventh row adds
the total times 2\ :sup:`12` when the gain's top bit is set (G0 is 2,097 at W = 16, and G may reach 4,095). Stage 8 takes the seven
rows of each pair sum separately (St x G = Sn x G + Ss x G), so the 20-bit add of the pair sums never stands in front of the row
selection, compresses the fifteen rows (with one of constants) to a carry-save pair in six levels of 3:2 counters and registers
it. Stage 9 adds the pair, rounds and saturates, deciding the saturation from the bits above the sign for both values of their
carry in. The first placement of the top missed by 75.5 ps with the carry-propagate add in stage 8, and met with +18.4 ps
without it (run 03 and run 04).

Window and history
~~~~~~~~~~~~~~~~~~

The window W is set from 16 to 128 symbols in steps of 16, which is 8 to 64 words. The trailing-edge SRAM keeps the raw words for
W/2 advances so that the trailing products can be formed again at full precision. Their decisions come from the history flops, a
64-stage shift register of 16 bits (two symbols x two polarizations x two components x 2 bits), which is 1,024 flops, tapped at
W/2 stages by an 8-way multiplexer.

A fill counter forces the trailing products to zero until W/2 words have entered the window, because the history flops have no
empty code and the trailing SRAM holds stale words after a reset or restart. The accumulators are cleared at reset and restart.
Until the window is full and three more advances have passed (stages 7 to 9), E holds the unitary seed and the gain loop is frozen.
An estimate of zero would give both polarizations the same decisions and lock the estimate to equal columns, which is why the seed
is used.

Await path and output derotator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimate that is centered on word r(a) is computed from the window whose newest word is r(a+W/4). That window's E reaches the
partition's stage-1 register D = W/4 + 9 advances after r(a). The await SRAM holds each raw word until then: at most 41 advances, of
its 128 entries. The output derotator then applies E\ :sup:`H` at full precision: 8 complex products per cycle, 32 real multipliers
of 8 x ``JONES_WIDTH`` bits, in two stages (products, then sum, round and saturate), and the result is written into an 8-entry output
FIFO at advance a + W/4 + 12. The FIFO drives ``out_valid`` and ``out_data`` and takes ``out_ready`` in every cycle, advance or not.

Top level
---------

Deskew
~~~~~~

Each input link is registered in the north band and written into its own ``fakeregfile_128x64``, used as a FIFO. A word leaves the
deskew only when all four lanes hold one, so the k-th word of each subcarrier leaves together. While ``CTRL.ENABLE`` is 0 the lanes
are empty and ``eqK_ready`` is 0. A discard counter per lane drops the lane's first ``DISCARDk`` words after ``ENABLE`` rises.

``eqK_ready`` is registered and falls while fewer than 4 entries are free. A word can be in the input register and one more on the
link while the ready flop still shows 1, so 4 free entries cover the words in flight with one to spare. 128 entries absorb 100 cycles
of equalizer skew with 24 to spare, besides the 3 words that the advance condition keeps.

The read side is part of the core: it reads on each advance, and the SRAM's output holds the word until the next advance, when the
partitions register it. The read data and its valid flag go straight from the SRAM to the partitions' north edges.

Flow control
~~~~~~~~~~~~

The core advances in lockstep on one signal, because the four partitions share one estimate. In the spine, at the channel crossing,
the top computes the advance request once per cycle: the deskew is enabled, every lane holds at least 3 words, and no partition
reports ``out_afull``. The request is registered there (``adv_spine``) and then registered once more at each level (the top's own
core and each partition's ``adv_in`` register), so every pipeline register sees the same advance after exactly one more register
stage. The local advance drives the enables of the clock gates. Each gate's enable is the advance OR that level's reset, so every
gated register is clocked for the whole reset.

From a deskew count to the advance that it allows, two advances can already be on their way, so a lane must hold 3 words for one
more advance to be certain of its word. A partition raises ``out_afull`` while its FIFO has fewer than 4 free entries, which covers
the 3 words still in flight (the ``out_afull`` flop, ``adv_spine`` and the local advance register). With every ``eqK_valid`` and
``dmK_ready`` at 1, the request stays at 1 and the block moves 8 symbols per cycle.

Restart
~~~~~~~

A write of ``CTRL.RESTART`` sets a pending flag in the top. The restart leaves with the next advance request, together with the
settings (window code, slicer level, gain step), as ``restart_spine`` beside ``adv_spine``, and reaches each level's local register
beside the advance. It is applied on that advance at every level. A restart therefore never waits for the pipeline to drain and never
withholds an advance, and a restart requested during a stall waits for the next advance instead of being lost behind closed clock
gates.

Configuration
~~~~~~~~~~~~~

The configuration unit claims packets whose ID equals ``cfg_id`` and forwards the rest with one register stage per direction and a
skid buffer on the input. It holds the register file of the interface document. The configuration unit, the deskew write side and
the output FIFOs' read side run on the ungated clock.

Combiner and gain loop
~~~~~~~~~~~~~~~~~~~~~~

The pair adders of stage 7 sit at the port rows of the facing partitions, and stages 8 and 9 are spread along the spine between
them, so only one pair sum and one E trunk per coefficient (8 x (19 + 8) = 216 nets) run the spine's length.

The gain loop runs on advances after the estimate is live. Every 64 advances it squares the eight coefficients of E one at a time
(one 8 x 8 multiplier), compares the energy with twice the square of the seed, with a deadband of 1/32, and moves the 12-bit gain by
the configured step. The new gain is Booth-encoded into GB, which stage 8 uses. The gain at reset and restart is G0 of the window,
which sets E to 1.6 times a unitary matrix for nominal input levels, whatever the window length.

Clocks and reset
----------------

``clk`` and ``scan_clk`` meet in one clock mux at the top, behind ``cpr_clock_mux``, selected by ``scan_mode``. The tree's root is
where the spine crosses the horizontal channel, the same distance from the four partitions' ``clk`` pins, which sit on their inner
edges at mid-height. The clock enters there from the west edge along the channel, and the root stays at this point in both
revisions. The top's own registers are balanced to the partitions' insertion delay as their timing views give it. The SRAMs' clock
pins hang on the register tree, so that their arrivals sit with the registers they talk to. Clock gates (``ICGx2``) sit behind
``cpr_clock_gate``, their test enable tied to ``scan_en``.

Clock insertion budget
~~~~~~~~~~~~~~~~~~~~~~

The partitions are frozen, so their registers set the insertion delay that the top's own registers must match: the way
from the ``clk`` port to a partition's ``clk`` pin plus the partition's own tree. Every other branch of the top is built to
reach its registers no later than that, and the balance then raises the early ones to it. The figures are at the slow corner
and count from the ``clk`` port without the chip's driver.

=====================================================  ==========  ===============================================
segment                                                budget      how
=====================================================  ==========  ===============================================
``clk`` pin to the mux output at the crossing          130 ps      a BUFx12f at the pin drives the 118 um to the
                                                                   mux, which is an SLVT AO22x2
mux to the four partitions' ``clk`` pins               160 ps      two BUFx24 levels over about 60 um
partition's own tree                                   264 ps      its view's clock tree path, 232 to 296 ps
partitions' registers                                  about 555   the sum, and the target of every other branch
mux to the band's and the spine's registers            up to 555   trunk up the spine, tree builder below
clock gate to its registers                            up to 300   the gate at the centre of its registers, so that
                                                                   any balance delay stands above it
balanced insertion                                     600 ps      the reference plus 45 ps for the combiner's
                                                                   gated branch, whose 820 registers span the
                                                                   channel and the band's foot
=====================================================  ==========  ===============================================

Each gate, each partition's ``clk`` pin and the register tree's first buffer head a branch
(``flow/scripts/sarnen_cpr_clock_balance.tcl``). Registers inside a branch are raised to the branch's latest, and the
branch as a whole by buffers at its head. A partition counts with the mean arrival at its registers, which its views give
(293 ps at SS with the late derate, against the 264 ps middle of its clock tree paths). The tree builder pads branches
with delay buffers toward the partitions' insertion, and a branch that stands alone latest gives some of them up.

Run 09 met the partitions' part of the budget (mux output at 118 ps, ``clk`` pins at 260 to 292 ps before the balance)
and came out at 620 to 679 ps after the balance, 45 ps over the budget's 600. The excess sits above the deskew read
gates, where the tree builder's own delay buffers put the gates' clock at 514 to 550 ps with only about 100 ps of branch
below them (runs/09-top-closure.rst).

``rst_n`` is synchronized at the top by ``cpr_reset_sync`` and then distributed as a synchronous reset, one register stage per
level (``rst_spine`` in the top, then each level's local register), so every partition leaves reset in the same cycle. Inside the
core the reset is synchronous, because ASAP7 scan flops have no asynchronous reset. Only control state is reset: valid flags,
pointers, counters, the window accumulators, the fill counters, E, the gain and the configuration registers. Other datapath registers
are not. The minimum reset length of 16 ``clk`` cycles covers the two synchronizer stages, the two distribution stages and 12 cycles
for the deepest control chain (the advance pipeline, the output FIFO flags and the configuration link), with the gates open.

Scan
----

Scan flops (``SDFHx*``, which only have QN, so chains invert) replace the plain flops after synthesis by an odb script, since
``scan_replace`` fails on ASAP7. Each partition has 8 chains and the top 8 of its own, none over 600 flops, ordered by placement.
The scan ports stand in the RTL with outputs tied low, and are listed under ``[[inserted]]`` in the sign-off configuration. The
reset synchronizer's two asynchronous flops stay out of the chains, so no chain ends on a synchronizer's first stage.

Floorplan
---------

The floorplan follows the data flow: symbols enter at the north edge, fall through the deskew in a north band into the partitions,
run north to south through each partition, and leave at the south edge. The estimation loop runs east and west between the
partitions' inner edges and the spine.

Partition
~~~~~~~~~

A partition is a rectangle sized for 52% starting utilization (cells, taps and macros over the core), routed on M2 to M6 with its
supply pins on M6 straps. Its two SRAMs stand upright along the outer edge, mirrored so that their pins face inward: the
trailing-edge SRAM in the north half beside the correlator, the await SRAM in the south half beside the output derotator. The symbol
input sits on the north edge, the output link on the south edge, and the loop ports, the advance and reset inputs and ``clk`` (at
mid-height) on the inner edge.

The first estimate of 92 x 92 um assumed 29,000 cells. The first synthesis gave 39,828 cells and 4,977 um2 at J = 8 (run 01 and
run 03). With 252 um2 more once the flops take their scan twins, about 40 um2 of taps and 550 um2 of register files, 5,819 um2
fill 51.4% of a 106.92 x 105.84 um core. The partition's outline is therefore 109.08 x 108.0 um, with its width 0.024 um past a
multiple of 0.048 um so that the mirrored copies keep their north and south M5 pins on the top's tracks, and its height on the
2.16 um grid of rows and M4 tracks.

Top
~~~

The partitions form a 2x2 array. The west ones are placed R0 and the east ones MY, so every inner edge faces the spine and no
partition is flipped in y. The quadrants follow the pin order: NW holds ``u_sc1``, SW ``u_sc0``, NE ``u_sc2`` and SE ``u_sc3``.
Lanes 1 and 2 drop straight into NW and NE. Lanes 0 and 3 cross NW and NE on M7 to the north edges of SW and SE, and the outputs of NW
and NE cross SW and SE on M7 to the south pins. At 12.5 ohm/um and 0.15 fF/um a 100 um M7 run costs under 10 ps, so these nets need
no repeaters over the partitions.

==========================  =========  ================================================================
region                      size (um)  contents
==========================  =========  ================================================================
spine                       11.976     combiner stages 7 to 9
horizontal channel          10.08      clock entry and root, advance and reset distribution, scan wiring
south margin                5.04       output port buffers
west and east margins       4.32       the west and east pins' buffers and wiring
north band                  49.68      four deskew SRAMs upright, input registers, deskew control,
                                       configuration
==========================  =========  ================================================================

The deskew SRAMs stand upright in the band, one above each lane's partition column position, with their pins facing the lane's
logic. ASAP7 is a FinFET process, so a macro may be mirrored or turned by 180 degrees but never by 90. Upright, an SRAM is 33.6 um
high, and the band is made 49.68 um high so that 35.64 um remain after the outline change takes 5% of the die height (14.04 um)
from it. The die is 238.776 x 280.8 um (2 x 109.08 + 2 x 4.32 + 11.976 wide, 5.04 + 2 x 108 + 10.08 + 49.68 high).

Pins
~~~~

Inputs sit on the north edge in the equalizers' order (eq0 westmost), each ``eqK_ready`` beside its link. Outputs sit on the south
edge in the demapper's order (dm0 westmost), each ``dmK_ready`` beside its link. The configuration input, ``cfg_id``, the clocks,
``rst_n`` and the scan controls and inputs sit on the west edge, the configuration output and the scan outputs on the east edge.
West and east pins stay in the rows of the partitions and the horizontal channel, below the band, so that the outline change never
moves them.

Outline change
~~~~~~~~~~~~~~

After first sign-off the north edge moves south by 5% of the die height, all of it taken from the band. The partitions keep their
GDS and their place. The shrunk top has the same netlist, changed only by buffering and sizing and proved equivalent. North pins
keep their order and x positions, and the west, east and south pins keep their exact shapes. The clock root stays at the spine and
channel crossing, so the trunk to the frozen partitions does not change.

Spare cells
~~~~~~~~~~~

From the tapeout revision on, the top carries spare cells, so that a change found after the masks are made can be built in metal
alone. The partitions carry none, because they are reused exactly as signed off. The spares sit in groups over the top's own
standard-cell area: seven along the north band, five along the horizontal channel and four up the spine
(eco/snapshot/spares.tsv). The places were chosen so that every register of the outline change's top lies within 21.2 um of a group
centre, which leaves about 4 um for legalization to spread a group and still keeps every top register within 25 um of a complete
group. The own spare check measures that distance on the final layout.

The mix follows what a typical fix needs here. A new register with an enable and a synchronous reset, a compare of an 8-bit
address and a bit merged into the read data take about 15 cells, because the top's scan flops (``SDFH``) have only a QN output and
no decode of a given address survives synthesis for a fix to reuse. One group holds that:

=======  ========================  =====  ========================================
kind     master                    count  used for
=======  ========================  =====  ========================================
nand2    ``NAND2x1_ASAP7_75t_R``   5      address compare, enable
nor2     ``NOR2x1_ASAP7_75t_R``    4      address compare, synchronous reset
or2      ``OR2x2_ASAP7_75t_R``     2      read-data merge, enables
and2     ``AND2x2_ASAP7_75t_R``    1      compare output
aoi22    ``AOI22x1_ASAP7_75t_R``   1      hold multiplexer of the register
inv      ``INVx1_ASAP7_75t_R``     2      polarity of QN and of address bits
buf      ``BUFx2_ASAP7_75t_R``     2      drive of a long new branch
flop     ``SDFHx1_ASAP7_75t_R``    1      the register
=======  ========================  =====  ========================================

Each group also has a ``TIEHI`` and a ``TIELO`` cell. Every spare input is tied low, outputs stay open, and every spare is
dont_touch and named ``spare_<group>_<kind>_<index>`` (ties ``spare_<group>_tie_high`` and ``_tie_low``), so a fix finds them by
name. The 16 groups hold 288 spares and 32 tie cells, 1.1% of the top's own cells.

The spare flop is clocked by a buffer of its own, a copy of a nearby leaf's driver placed beside that driver on its input net,
so the parent net takes one short branch and the long wire to the group belongs to the new leaf. The leaf is the nearest
ungated one within 30 um, or else the nearest of any kind: outside the band every leaf is behind the combiner's or the gain
loop's clock gate, and on a band leaf 200 um away a spine group's flop was clocked 294 ps late (run 24b). Its D is tied
low, its scan enable comes from the nearest top flop's enable net, and it shifts in front of the nearest flop of a scan
chain, so it stays testable. A flop left off the tree would need a clock branch routed in metal later, which is the
riskiest part of a metal fix.

Timing budgets
--------------

The top's port budgets come from the requirements. The partition budgets below are set against the mean clock arrival at the
partition's registers and leave the top its share of each path.

==============================================  ==========  ===================================================================
partition port                                  budget      top's share of the path
==============================================  ==========  ===================================================================
``sym_valid_in``, ``sym_data_in``               in 550 ps   SRAM clock to output 218 ps plus 10% for its typical-only view, up
                                                            to 140 um of M7 and a buffer
``est_in``                                      in 350 ps   E register in the spine and up to 50 um of wire
``adv_in``, ``restart_in``, settings, ``rst``   in 400 ps   registers at the channel crossing, fanout of four partitions
``wsum_out``, ``wsum_full_out``                 out 600 ps  19-bit pair adder at the port row into stage 7
``out_valid``, ``out_data``                     out 660 ps  the demapper's 560 ps plus 100 ps for the run to the south pins
``out_afull``                                   out 600 ps  the advance request logic at the channel crossing
``out_ready``                                   in 650 ps   the demapper's 500 ps plus 150 ps for the port's driver and a
                                                            repeated run of up to 250 um from the south pins (runs/13)
==============================================  ==========  ===================================================================

Every data input of the partition's views carries a slew limit of 80 ps, and the views' setup values are taken at that slew
(hold at an ideal edge). The views' values are single numbers, so without the limit the top could hand a partition a slower
edge than the view was taken at: run 12a gave ``out_ready`` 215 ps, which cost 57 ps in flat timing and nothing at the top.

In shift mode every partition port is timed at 20% of the 10 ns scan period.

Estimation loop timing
~~~~~~~~~~~~~~~~~~~~~~

At SS with 5% OCV and 33 ps of uncertainty a stage has about 960 ps for logic after the flop's own delay and setup. The loop's stages
were cut so that none needs more than an adder tree and a carry-propagate add: the tentative derotation takes two stages for 6 x 6
products and their sum, the slicer one, the Jones products (shifts and adds of the ±1 and ±3 decisions) one, the accumulators one,
and the combiner three. The crossings into and out of the partitions carry registered values, so a stage that crosses a boundary
holds only wire and one adder (stage 7) or none (stage 1). Placed timing figures per stage are kept in runs/.

Power
-----

The partition grid is ASAP7's M1 and M2 rails with M5 and M6 straps. The top grid adds M7 straps, which are the block's supply pins
to the chip grid above. The deskew SRAMs stand upright, so their M4 supply bars run across the M5 straps, and M5 and M6 straps of at
most 4 um pitch over the band give each SRAM vias on both supplies. Every SRAM counts 1.5 mW.

Static IR drop
~~~~~~~~~~~~~~

The requirement is 2% per rail in all, and the drops of the levels add, so the limit is shared: 0.5% inside a partition, measured
from its M6 pins, and 1.5% in the top, from the chip's connection points to every cell and partition pin. At the typical corner's
0.7 V these are 3.5 mV and 10.5 mV.

The chip keeps a third of the M7 tracks over the block, evenly spread, so every third M7 track (0.064 um pitch) is left free and the
top's M7 straps are single-track wires of 0.032 um. At 12.5 ohm/um, a strap of one net every 5.4 um that feeds a current density of
about 2 uA/um2 carries 10.8 uA/um, and between two chip connections L apart it drops 10.8e-6 x 12.5 x L\ :sup:`2` / 8 volts at its
middle. At L = 20 um that is 6.75 mV (0.96%), too much of the top's 10.5 mV, and at L = 15 um it is 3.8 mV. The routed top
measured more, with the connection points as its sources. Without the partitions' power (run 08a) it dropped 11.9 mV (1.69%)
at L = 15 um and 8.3 mV (1.19%) at 10 um, at the band's register files. With each partition counting its own run's 34.4 mW
(run 08d) it dropped 10.6 mV (1.52%) at 12 um, 9.4 mV (1.34%) at 10 um and 9.1 mV (1.29%) at 9 um, at the partitions' supply
pins. The drop then follows about 6.6 mV + 0.028 mV/um\ :sup:`2` x L\ :sup:`2`, which allows L up to 11.8 um. The chip's
M8 must therefore join each M7 strap at least every 10 um, and the top's drop is judged with those points as its sources
(``scripts/power_sources.py`` writes them into the top's sign-off configuration).

Size
----

A partition was estimated at 29,000 cells, most of them in the two derotators' 64 multipliers, the 1,024 history flops and the window
sums. The top was estimated at 12,000 cells of its own: the deskew, configuration, combiner and gain loop. ``JONES_WIDTH`` was chosen
within 8 to 10 from the first synthesis, to come nearest these sizes: the partition had 39,386, 40,472 and 42,144 cells at 8, 9 and
10 (run 01), so J = 8. Both levels came out larger than planned: 39,828 partition cells and 20,944 of the top's own at J = 8 after
the combiner's carry-save change (runs 03 and 04). SLVT cells stay at or below 25% of each level's cells: synthesis uses RVT and LVT
only, and SLVT enters only through timing repair after the clock tree (run 02).

RTL freeze and outline
----------------------

The first full pass took both levels to GDS and through sign-off (runs 07 and 08). None of its reports, reviews or tests
called for an RTL change: the spine's overflow was cured in the global route's capacity on M5, and the clock and timing
misses in the flow. The RTL is therefore frozen as it stands in rtl/ since commit 4a8b607 (the combiner's carry-save stage 8),
with the testbench of commit 63e0061. A later RTL change needs a reason from a report, a review or a failing test.

The outline follows from the partitions' 52% starting utilization: partitions of 109.08 x 108 um, two columns with the
11.976 um spine and 4.32 um margins, two rows with the 10.08 um channel, the 5.04 um south margin and the 49.68 um band.
The die is 238.776 um wide and 280.8 um high, 67,048.3 um\ :sup:`2`. After the outline change it is 238.776 x 266.76 um
(63,695.9 um\ :sup:`2`).

Verification
------------

The interface document and the Python reference model (model/) come before the RTL. The self-checking top-level testbench (tb/) is
written from the specification by an author other than the RTL's. It checks every output word against a SystemVerilog reference in
the bench, which one run cross-checks against the Python model's vector files (tests/cases/). The workload run reports
``FIGURE symbols_per_cycle`` from a sustained workload and gives the activity for power. The partitions are tested where they stand,
by the top's bench.
