Run 20: make signoff from an empty clone of one commit
======================================================

Run 19 (runs/17-slvt-swaps-and-crossing.rst) signed off both revisions in a clean clone that had built the stages up
to routing at commit e34ce38 and the rest at 359dfb2. This record covers run 20: the same command from an empty clone
of commit 81c019a, end to end, with nothing built before and no step run by hand. Commit 81c019a differs from 359dfb2
only in the README, so the flow, the constraints and the checks are those of release 1.1.

The run
-------

``git clone`` of the repository at 81c019a into an empty folder (``/var/cache/sarnen-cpr/clean/c11``; no ``build``
folder), then, with an empty ``HOME``::

    SIGNOFF_JOBS=14 make signoff NUM_CORES=7 BUILD=build/flow

from 02:27 UTC on 2026-12-27. The stages' end times, read from their stamps and the log:

=====================  ==============  ==================================================================================
level                  stage, ended    result
=====================  ==============  ==================================================================================
``cpr_subcarrier``     route 03:01     synthesis 02:29, floorplan 02:30, place 02:34, clock tree 02:35
``cpr_subcarrier``     final 03:19     ECO from -52.3 ps to +3.6 ps setup, +6.5 ps hold in one pass (15.9 min); views
                                       03:20
``sarnen_cpr``         route 03:51     synthesis 03:21, floorplan 03:22, place 03:25, clock tree 03:26
``sarnen_cpr_shrunk``  route 04:00     shrink and place 03:25, clock tree 03:27
``sarnen_cpr``         final 04:47     ECO from -55.1 ps (hold -28.8 ps, 244 slew misses) to -24.3 ps and -3.7 ps in
                                       pass 1 (22.1 min), -15.3 ps and +7.9 ps in pass 2 (15.1 min); the final step:
                                       118 cells on SLVT on the worst paths of 31 endpoints (5 kept for hold), the
                                       ``dm1_ready`` crossing repeated at 8.6 ps of slack, no skew buffer (15.4 min)
``sarnen_cpr_shrunk``  final 05:14     ECO from -66.2 ps (hold -30.5 ps, 126 slew misses); pass 1 -16.9 ps and +0.6 ps
                                       (48.3 min; one net without pin access taken out and routed again in a new
                                       session, as the stage is written to do), pass 2 -4.0 ps and +9.3 ps (20.2 min);
                                       the final step: 48 cells on SLVT on 12 endpoints (2 kept for hold), no skew
                                       buffer, no crossing within the target (1.8 min)
views                  05:19           both revisions' hand-off views (``index.txt``: from checkout 81c019a)
=====================  ==============  ==================================================================================

Every final layout is the same as run 19's, read with ``md5sum`` against run 19's clone
(``/var/cache/sarnen-cpr/clean/c10``): the partition's ``6_final.v`` and ``6_final.def``, the base's ``5_route.odb``,
``6_final.v`` and ``6_final.def``, and the outline change's ``6_final.v`` and ``6_final.def`` are equal byte for byte.
So every figure of run 19 is also commit 81c019a's from an empty clone.

Sign-off and own checks
-----------------------

``scripts/signoff_all.sh`` (14 threads a run) ran each configuration with ``--record``, the lock compared, and
``runs/signoff.csv`` came out unchanged, since every recorded figure equals run 19's:

=====================  ==================  ============================================================================
configuration          verdict             figures
=====================  ==================  ============================================================================
``cpr_subcarrier``     ``SIGNOFF PASS``,   setup +3.6 ps at SS, hold +6.5 ps, power 34.2 mW (estimate), 39,461 cells
                       28 checks           at synthesis
``sarnen_cpr``         ``SIGNOFF PASS``,   setup +12.0 ps at SS, hold +7.0 ps at FF, die 67,048 um2, power 175.1 mW with
                       29 checks           the partitions (estimate)
``sarnen_cpr_shrunk``  ``SIGNOFF PASS``,   setup +6.9 ps at SS, hold +15.8 ps, die 63,696 um2, power 174.9 mW
                       30 checks           (estimate); frozen logic and pin order against the base
=====================  ==================  ============================================================================

The own checks then ran on the same build folder: 20 of 20 pass, and ``runs/own_checks.txt`` came out line for line
the same as run 19's, as did ``runs/signoff_*.txt``. On the base: flat timing +3.6 ps setup at SS (inside the
partitions), +0.1 ps hold at FF (``cfg_id[2]``), +0.3 ps hold in shift; flat clock levels 38.3 ps (SS) and 34.4 ps
(FF); summed IR drop 1.12% VDD and 1.16% VSS; SLVT 1.2%. On the outline change: flat timing +3.6 ps and +6.5 ps; clock
levels 45.1 ps and 34.2 ps; summed IR drop 1.31% and 1.17%; SLVT 1.6%; the pin comparison with the base and its
self-test pass. On both: the four-state reset check, the loop latency (9 stages on the RTL and on both routed netlists),
scan shift through every chain (40 chains of the top, 8 of the partition, 0 wrong bits) and the partition's final
targets (utilization 53.1%, SLVT 0.5%). The run's lines for each check are in ``runs/own_checks.txt``.

``scripts/signoff_all.sh`` ended with ``signoff_all: PASS, every sign-off run and own check of both revisions passed``,
and ``make signoff`` with exit 0 at 06:37 UTC on 2026-12-27, 4 hours 10 minutes after it started.

Seen in the log and left alone: when no register is delayed, the final step's line FLW-1019 prints the empty group's
slack as 1000000000.0 ps before and after (both revisions). In the keep criteria both values are that same start value
and compare equal (read in ``flow/scripts/skew.tcl``), so the empty group neither lets the result through nor stops it;
the message is only hard to read, and changing the script would change the final stage's inputs.

What stays open
---------------

Nothing is left in ``signoff/pending``. The weaknesses that run 19 listed stand as they were, since the layouts are
the same:

- The base's flat hold at FF passes with no margin (+0.1 ps in the functional mode, +0.3 ps in shift, at ``cfg_id[2]``
  into ``u_config.u_input.down_data[32]``); sign-off reads +7.0 ps.
- The flow's, sign-off's and the flat session's port-budget references are three different registers; the ECO and the
  final step should read the constraints again on the extracted layout.
- The top's clock insertion (mean 668.2 ps at SS) is over the plan's 600 ps, and the top's global route converges with
  little margin.
