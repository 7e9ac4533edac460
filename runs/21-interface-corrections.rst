Interface document: ten statements corrected
============================================

Ten statements of the interface document, two of them repeated in the integration notes, were false or left a reader
guessing, while the design itself meets the requirements. The cases below come from simulations outside the committed
tests. Only the documents changed: no RTL, model, bench, constraint or layout, no test was added, and none of the cases
was run again for the change. No layout or sign-off figure moves.

Edges are rising edges of ``clk``. In steady traffic a restart request stored on e is launched on e+1 and applied on e+3
(advance r).

===  ======================================  ==============================================================================
no.  section                                 case and cause
===  ======================================  ==============================================================================
1    Reset (both documents)                  With every link busy, ``rst_n`` falls between two edges. The ports still
                                             transfer on the first and second edges and are closed from the third on,
                                             because ``u_reset_sync`` clears at once but ``rst_spine`` and ``rst_local``
                                             take an edge each.
2    Reset                                   A read header held valid through a 16-cycle reset: ``cfg_in_ready`` rises
                                             after the fourth edge after ``rst_n`` rises, and the header moves on the
                                             fifth, on every try. The document counted one distribution stage.
3    Cases where requests meet; Snapshot     With one demapper ready on two of three edges, the second of two restart
     at a restart                            packets, stored on A-1, was applied on A+2 (advance r+1) in 6 of 24 pairs,
                                             because no advance fell on A+1. The documents said two or more advances.
4    Registers; Cases where requests meet    ``CTRL`` = 0x0 stored on z in steady traffic: ``ADV_COUNT`` stands two
                                             higher afterwards, because the advances on z+1 and z+2 were launched before
                                             the clear.
5    Advances and restart                    ``ACTIVE`` shows the new settings in replies taken before e+2. With
                                             ``GAIN_STEP`` changed from 60 to 5 and a gain move on advance r-1, ``GAIN``
                                             read 529 (524 + 5), not 584, because ``cpr_advance_control`` loads the
                                             settings on the launch edge and ``cpr_gain_loop`` takes its step from them.
                                             E and the outputs do not change.
6    Cases where requests meet               One packet from 0x00 with ``CTRL`` = 0x3 first and ``SNAPSHOT`` = 1 last
                                             (tapeout revision): ``ESTIMATE_ADV`` reads r+10 and the estimate words hold
                                             the seed, as the snapshot rule gives. The row said the copy came before the
                                             restart.
7    Acquisition range                       Clean 16QAM, no rotation, 20,000 cycles: 1,302 wrong decisions of 620,096
                                             at W = 16, 61 of 619,968 at W = 32, none at 48 and 128. Every output word
                                             equals the Processing arithmetic.
8    Acquisition range                       W = 64, 16 degrees of common phase: half the decisions wrong with the levels
                                             10% low, a quarter in one of two data sets at 7% low. At the nominal levels
                                             19 degrees was acquired.
9    Window sums                             A byte of -128 and a decision of ±3 give 768 per symbol and 1,536 per word,
                                             above the 1,524 stated.
10   Registers                               ``STATUS[0]`` reads the ``CTRL.ENABLE`` register, with no lag.
===  ======================================  ==============================================================================

Not checked: the documents were built with docutils for syntax alone. The cases are not part of the bench or the model
tests, so nothing in CI repeats them.
