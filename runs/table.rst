Flow runs
=========

Setup at the slow corner, hold at both corners, with 5% derates and 33 ps of setup uncertainty. Before the clock tree the
clocks are ideal and hold is not judged. Area is that of the cells, taps and macros. Top figures rest on the partition's
placed views and are estimates. Overflow is the global router's total. No run has reached detailed routing, so there is no
DRC count.

===  ==================  ========  ============  ========  ========  =========  ========  ===  ==========  ===============================
run  level               J         stage         WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC  area (um2)  record
===  ==================  ========  ============  ========  ========  =========  ========  ===  ==========  ===============================
01   ``cpr_subcarrier``  8, 9, 10  synthesis                                                   5,443       ``01-jones-width.rst``
02a  ``cpr_subcarrier``  9         placed        +2.0      0                                   5,958       ``02-threshold-voltages.rst``
02b  ``cpr_subcarrier``  9         placed        -0.8      -1.1                                5,976       ``02-threshold-voltages.rst``
02c  ``cpr_subcarrier``  9         placed        -52.4     -173                                5,914       ``02-threshold-voltages.rst``
03a  ``cpr_subcarrier``  8         placed        +38.7     0                                   5,836       ``03-first-placement.rst``
03b  ``sarnen_cpr``      8         placed        -75.5     -1,402                              50,894      ``03-first-placement.rst``
04a  ``sarnen_cpr``      8         global route  -1,685    -275,343             4,883          50,894      ``04-top-global-route.rst``
04b  ``sarnen_cpr``      8         placed        +27.5     0                                   51,450      ``04-top-global-route.rst``
04c  ``sarnen_cpr``      8         global route  -1,722    -237,099             0              51,450      ``04-top-global-route.rst``
05   ``cpr_subcarrier``  8         clock tree    +3.4      0         +15.0                     6,036       ``05-partition-clock-tree.rst``
===  ==================  ========  ============  ========  ========  =========  ========  ===  ==========  ===============================
