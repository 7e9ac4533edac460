Run 02: SLVT out of synthesis
=============================

The first syntheses let ABC map to RVT, LVT and SLVT cells at the slow corner, as the tool notes for ASAP7 suggest. The
share of SLVT cells, which must stay at or below 25% of each level's cells, was measured by ``scripts/synth_cells.py`` on
Yosys's statistics:

==========================================  ========  ========  =====================================
partition RTL and settings                  cells     SLVT      placed WNS, slow corner (``3_place``)
==========================================  ========  ========  =====================================
J = 9, first RTL, RVT LVT SLVT              40,919    23.6%     +2.0 ps
J = 9, a few edits later, RVT LVT SLVT      40,988    29.2%     -0.8 ps (24.8% SLVT once placed)
J = 9, RVT and LVT only                     40,476    0.0%      -52.4 ps, TNS -173 ps
J = 8, RVT and LVT only, scan flops sized   39,828    0.0%      +38.7 ps, TNS 0
==========================================  ========  ========  =====================================

A handful of RTL edits moved the share by 5.6 points, so a limit held by ABC's choices alone could not be relied on. We now
synthesise with RVT and LVT only (``SYNTH_STAGE=1`` in ``flow/common.mk`` sets ``ASAP7_USE_VT``), and the later stages load
SLVT as well, so that timing repair after the clock tree can swap critical cells up. The share is measured again on every
placed database by ``scripts/check_placed.tcl``.

Without SLVT the partition missed by 52.4 ps (eight endpoints in ``u_derotator``), and the path showed why: the scan flops
were stuck at SDFHx1, because the platform bars ``SDF*`` from synthesis and the flow passed that list to every stage. The
worst path began at the stage-1 estimate register, an SDFHx1 driving 12 fF with a slew of 199 ps (156 ps from clock to
output)::

    4   12.3  199.1  155.8  155.8 ^ estimate[56]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   59   62.7   97.7   82.7  238.5 ^ place6803/Y (BUFx10_ASAP7_75t_L)
   ...
                             -52.4   slack (VIOLATED)

The Makefile now passes ``SDF*`` to synthesis only, so placement may resize the scan flops. With that, and the RTL at
J = 8, the partition places with +38.7 ps and no SLVT cell.

Not checked here: the SLVT share after the clock tree and its repair, which has not run yet.
