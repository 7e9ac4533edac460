Run 07: the partition to GDS and its full sign-off
==================================================

The partition went from synthesis to GDS in one run (``make final-cpr_subcarrier`` with ``NUM_CORES=8``, in its own
build folder), and ``signoff run signoff/cpr_subcarrier.toml`` judged it in full, both modes, all three corners. Detailed
routing took 31 minutes and ended clean::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

In run 07a (the partition RTL of commit b55ed71) the verdict was ``SIGNOFF FAIL`` with 23 checks passed and five failed::

    FAIL  electrical   3 of 13 items passed
            fail slew/func/SS: 3462 pins over; worst u_tentative.real_by_in_phase[1][10]$_DFF_P_/SE 74.67 ns (at most 0.32)
            fail capacitance/shift/SS: 1 pins over; worst scan_en 4059 fF (at most 92.16)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    FAIL  slack        32 of 36 items passed
            fail output_setup/func/SS: -0.028486 ns (at least 0), _74711_/QN to out_data[54]; 17 of 219 endpoints miss
            fail setup/shift/SS: -28.949 ns (at least 0), scan_en to u_await.read_word[34]$_DFF_P_/SE
    FAIL  rtl          5 of 6 items passed
            fail registers: 256 of 2749 registers' next states differ from the RTL: u_history.stage[10][0], ...
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 0.57443 % (at most 0.5), 4.02 mV at clkbuf_1_0__f_clk (31.212, 68.85)
            fail drop/VSS: 0.66971 % (at most 0.5), 4.69 mV at clkbuf_1_0__f_clk (31.212, 68.58)
    ERROR record       runs/signoff.csv has no row for cpr_subcarrier

Passed: placement, grid, size, structure, macros, design, bench, equiv, crossings, coverage, parasitics, corners, mutants,
lvs, exceptions, clocks, constrained, sdc, routing, gatesim, power and drc (36 of 121 windows, no rule beyond a stock
block's).

=============================  ==========================  ================================================
figure                         run 07a                     cause and fix
=============================  ==========================  ================================================
setup, func, SS                -28.5 ps (17 endpoints)     the FIFO's 8-way read mux sits between its
                                                           entries and ``out_data``; the FIFO gets an
                                                           output register (RTL)
setup, shift, SS               -28.9 ns                    ``scan_en`` drove all 3,462 SE pins unbuffered,
                                                           because the functional SDC holds it at 0 and repair
                                                           skipped it; ``post_cts.tcl`` lifts the case while
                                                           ``repair_design`` buffers it (274 buffers in a trial)
hold, all corners              +11.3 ps at FF              none needed
static IR drop                 0.57% VDD, 0.67% VSS        M5 and M6 straps from 5.4 to 2.7 um pitch
rtl registers                  256 differ                  Yosys mapped the history's unpacked array with names
                                                           that do not pair with the RTL's; the history is now
                                                           one packed vector (RTL)
power (workload)               34.5 mW, 13.1 of it macros  estimate: the register file model is typical only
clock latency, skew            345 ps, 34 ps               none needed
port skew                      18.9 ps                     none needed
utilization                    53.4%                       none needed
=============================  ==========================  ================================================

The mutant check passed (the bar is 26 of 30 and 14 of 20) with two survivors. One is the negative saturation of the
6-bit coefficient cut, which no run reaches because the gain loop holds E near 1.6; the bench gets a run that drives a
coefficient below -126. The other inverts the restart condition on the partition's slicer-level register, which the
top's ports cannot show, because the top holds ``slicer_level_in`` at the active level from the launch of a restart and
the words processed across the restart are dropped.

Second run
----------

Run 07b repeated the flow and the whole sign-off with the FIFO's output register, the packed history, the scan-enable tree
in ``post_cts.tcl`` and the 2.7 um straps (commit 3fd18e8). Routing ended with 0 markers. The verdict was ``SIGNOFF FAIL``
with 25 checks passed::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    FAIL  slack        33 of 36 items passed
            fail hold/shift/SS: -0.062719 ns (at least 0), scan_en to u_fifo.entry[0][39]$_DFFE_PP_/SE; 46 of 10539 endpoints miss
            fail hold/shift/FF: -0.034343 ns (at least 0), scan_en to u_fifo.entry[0][39]$_DFFE_PP_/SE; 46 of 10539 endpoints miss
    ERROR record       runs/signoff.csv has no row for cpr_subcarrier

=============================  ==========================  ==========================
figure                         run 07a                     run 07b
=============================  ==========================  ==========================
setup, func, SS                -28.5 ps                    +5.9 ps
setup, shift, SS               -28.9 ns                    +6.6 ns
hold, func, FF                 +11.3 ps                    +7.9 ps
hold, shift, SS                passed                      -62.7 ps (46 endpoints)
static IR drop                 0.67%                       0.32%
rtl check                      256 registers differ        passed
clock slew at typical          not read                    59.3 ps (limit 60)
clock latency and skew         345 ps, 34 ps               339 ps, 48 ps
port skew                      18.9 ps                     35.0 ps
power (workload, estimate)     34.5 mW                     34.5 mW
cell area                      5,437 um2                   5,550 um2
utilization                    53.4%                       54.4%
=============================  ==========================  ==========================

The repair that buffered ``scan_en`` after the clock tree ran with the functional SDC, which holds the enable at 0, so
nothing repaired the hold of the new tree in shift mode, and the port still fed a few loads directly. The flow now leaves the
enable free in its own reading of the functional SDC (sign-off still holds it at 0) and times it as an input with a minimum
delay of 0, so placement buffers it at the port and repair fixes its hold like any other input.

Third run
---------

Run 07c rebuilt the partition from synthesis with that SDC (commit a82d33a) and ran the whole sign-off with ``--record``,
which wrote ``runs/signoff.csv``. Routing ended with 0 markers, and every check passed; the only failures were the pending
rows themselves, which sign-off asks to remove once nothing fails under them::

    FAIL  slack        36 of 37 items passed
            fail pending/hold/shift/*: nothing fails under the pending row cpr_subcarrier:slack:hold/shift/*: remove the row

=============================  ==========================  ==========================
figure                         run 07b                     run 07c
=============================  ==========================  ==========================
setup, func, SS                +5.9 ps                     +5.4 ps
setup, shift, SS               +6.6 ns                     +7.2 ns
hold, func, FF                 +7.9 ps                     +6.4 ps
hold, shift, SS                -62.7 ps                    +15.9 ps
static IR drop                 0.32%                       0.24%
clock slew at typical          59.3 ps                     26.2 ps
clock latency and skew         339 ps, 48 ps               341 ps, 40 ps
port skew                      35.0 ps                     23.1 ps
power (workload, estimate)     34.5 mW                     34.4 mW
cell area                      5,550 um2                   5,463 um2
utilization                    54.4%                       53.6%
=============================  ==========================  ==========================

With the rows removed, the same database was judged once more (run 07d)::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS cpr_subcarrier: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Not judged by this pass: the partition inside the top (flat timing, insertion delay against the top's tree), which waits for
a routed top. The DRC deck ran on 36 of the die's 121 windows.

The mutant check left one survivor, the restart condition on the slicer-level register, which the top's ports cannot show.
The DRC check ran on 36 of the die's 121 windows and found no rule beyond a stock block's.
