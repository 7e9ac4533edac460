Run 01: first synthesis and the choice of JONES_WIDTH
=====================================================

The first synthesis of the partition with the project's flow settings (ORFS, Yosys with read_slang, WC corner, the
delay-mapping ABC script, RVT and LVT cells, DFFHQx4 barred) was repeated for the three accepted Jones coefficient widths.
The requirement is to take the width whose partition comes nearest the planned 29,000 cells.

=====  ============  ===============================  ======================
J      cells         area with both SRAMs (um2)       note
=====  ============  ===============================  ======================
8      39,386        5,443                            chosen
9      40,472        5,609                            the plan's first value
10     42,144        5,773
=====  ============  ===============================  ======================

The J = 8 and J = 10 rows come from an RTL a few cosmetic edits older than the J = 9 row. The flow's own count at J = 9
(``build/flow/cpr_subcarrier/synth_cells.txt``) read::

    cells 40476
    flops 3497
    cell_area_um2 5049.7
    rvt_cells 30866 (76.3%)
    lvt_cells 9610 (23.7%)
    slvt_cells 0 (0.0%)
    other fakeregfile_128x64 2 (550.4 um2)

Every width is over the plan's estimate by more than a third. The width moves the count by only 3% per bit, because most of
the partition is the history flops (1,024), the 32 output multipliers' partial products and the pipeline registers of the
tentative path, none of which the width changes much. J = 8 is the nearest and was taken. Its precision is enough: the
output derotator's coefficients step by 1/64, which moves an output level of 96 by at most half an LSB.

The larger partition changes the floorplan: at 52% utilization the partition needs about 105 x 105 um instead of 92 x 92 um,
and the die grows with it (see the plan's floorplan section).
