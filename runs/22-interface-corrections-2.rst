Interface document: the gain step at a restart after a stall, and short windows
================================================================================

Two statements of the interface document were false or incomplete, while the design itself meets the requirements. The
cases below come from simulations outside the committed tests. Only the document changed: no RTL, model, bench,
constraint or layout, no test was added, and none of the cases was run again for the change. No layout or sign-off
figure moves.

Edges are rising edges of ``clk``. L is a restart's launch edge; advance r falls on the application edge.

===  ======================  ====================================================================================
no.  section                 case and cause
===  ======================  ====================================================================================
1    Advances and restart    W = 64, every lane 16QAM at half the nominal levels, so G rises by the step at each
                             gain decision; ``GAIN_STEP`` 5 in use, 60 written. ``dm0_ready`` held at 0 until
                             the core stopped after advance 115, on which G moved from 529 to 534. ``CTRL`` = 0x3
                             written during the stall, then ``dm0_ready`` back to 1. One read packet returned
                             ``GAIN`` after L, ``ADV_COUNT`` after L+1 and ``RESTART_ADV`` after L+2: 534, 115
                             and 116. No advance fell on L+1, so the last move before r was made with the old
                             step, before L. The same in each of 16 such restarts in a run, with the step
                             changed both ways. ``cpr_advance_control`` loads the step on the launch edge and
                             ``cpr_gain_loop`` uses it from the next edge on; the document read as if the edge
                             after the launch edge were always an advance.
2    Acquisition range       Clean 16QAM at the nominal levels, no rotation or noise, full rate, ``SLICER`` = 64,
                             ``GAIN_STEP`` = 4, decisions counted from 600 advances after the restart, runs of
                             40,000 cycles. Wrong decisions: W = 16, 2.1e-3 in the 51 of 64 runs without a slip;
                             W = 32, 4,456 of 80.7 million (5.5e-5); W = 48, 126 of 60.5 million in 37 of 48 runs
                             (2.1e-6); W = 64, 8 of 60.5 million (1.3e-7); W = 80, none of 60.5 million. At
                             W = 16, 13 of 64 runs slipped (more than 400 wrong decisions in 500 advances, about
                             35 usual), about one slip in 200,000 advances; nine lasted 5,500 to 18,500
                             advances, three to the end of the run. In one, E11 fell from about 100 to about 40
                             while E22 stayed near 95, and a quarter of all decisions were wrong; the common
                             gain cannot correct one polarization. No run at W = 32 to 80 slipped. Every output
                             word equalled the Processing arithmetic. The document said none from W = 48 up
                             (record 21's runs of 20,000 cycles had found none at 48) and promised lock on a
                             clean channel at every window.
===  ======================  ====================================================================================

W = 16 stays in use; the document states its slip rate in Acquisition range.

Not checked: the document was built with docutils for syntax alone. The cases are not part of the bench or the model
tests, so nothing in CI repeats them.
