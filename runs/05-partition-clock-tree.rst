Run 05: partition through the clock tree
========================================

To try the flow's clock-tree step and its repair hook (``flow/scripts/post_cts.tcl``), the partition of run 03a went on
through ``make cts-cpr_subcarrier``. The hook reads the partition's SDC again with the tree marked as built, so that the
port budgets count from the tree's mean arrival, and then repairs setup and hold. It took under two minutes on six
threads::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 665 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1261 hold buffers.

======================  ===============  ==========================
figure                  after placement  after the tree
======================  ===============  ==========================
setup WNS, slow corner  +38.7 ps         +3.4 ps
hold WNS, both corners  not judged       +15.0 ps (the hold margin)
SLVT cells              0                59 of 41,214 (0.1%)
cell area with macros   5,836 um2        6,036 um2
======================  ===============  ==========================

The tree's latency at the slow corner runs from 328 to 457 ps (129 ps of skew), with placement parasitics. The closest
setup paths now start at the stage-1 estimate register and end in ``u_derotator`` (111 endpoints within 100 ps), and the
clock gates' enables see up to 264 ps of skew, because the gates sit early in the tree. Both want attention before the
partition's views are frozen: a tree with less insertion delay (the tool notes' M5 wire setting and larger buffers) and a
replicated estimate register. The registers at the partition's ports have not been held to sign-off's 30 ps of the mean
arrival yet, and the shift mode was not timed.
