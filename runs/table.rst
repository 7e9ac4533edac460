Flow runs
=========

Setup at the slow corner, hold at both corners, with 5% derates and 33 ps of setup uncertainty. Before the clock tree the
clocks are ideal and hold is not judged. Area is that of the cells, taps and macros. Top figures rest on the partition's
placed views and are estimates. Overflow is the global router's total. DRC is the router's marker count after detailed routing
(sign-off's own DRC is in the run records). Runs 07a and 07b are sign-off's figures on the routed, extracted partition; their
hold column is the worst of both modes. J is ``JONES_WIDTH``. Threads is the thread count of the run, given from run 17a on,
where results were first compared at a fixed count. An ECO route row is the tapeout revision's route session alone
on a copy of run 21d's placed database, and an ECO layout row its layout session on a copy of run 21d's start database,
each with its DRC where the router stopped or ended. Runs F4 and F5 are the metal fix revision's stage: F4 a trial on run
24b's layout before repair, F5 the route on run 24d's tapeout layout that stopped with DRT-0206.

=====  =======================  ========  =======  ============  ========  ========  =========  ========  ===  ==========  ====================================
run    level                    J         threads  stage         WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC  area (um2)  record
=====  =======================  ========  =======  ============  ========  ========  =========  ========  ===  ==========  ====================================
01     ``cpr_subcarrier``       8, 9, 10           synthesis                                                   5,443       ``01-jones-width.rst``
02a    ``cpr_subcarrier``       9                  placed        +2.0      0                                   5,958       ``02-threshold-voltages.rst``
02b    ``cpr_subcarrier``       9                  placed        -0.8      -1.1                                5,976       ``02-threshold-voltages.rst``
02c    ``cpr_subcarrier``       9                  placed        -52.4     -173                                5,914       ``02-threshold-voltages.rst``
03a    ``cpr_subcarrier``       8                  placed        +38.7     0                                   5,836       ``03-first-placement.rst``
03b    ``sarnen_cpr``           8                  placed        -75.5     -1,402                              50,894      ``03-first-placement.rst``
04a    ``sarnen_cpr``           8                  global route  -1,685    -275,343             4,883          50,894      ``04-top-global-route.rst``
04b    ``sarnen_cpr``           8                  placed        +27.5     0                                   51,450      ``04-top-global-route.rst``
04c    ``sarnen_cpr``           8                  global route  -1,722    -237,099             0              51,450      ``04-top-global-route.rst``
05     ``cpr_subcarrier``       8                  clock tree    +3.4      0         +15.0                     6,036       ``05-partition-clock-tree.rst``
06a    ``sarnen_cpr``           8                  global route  -1,498    -393,627             2,740          51,570      ``06-top-fences.rst``
06b    ``sarnen_cpr``           8                  global route                                 stopped        51,677      ``06-top-fences.rst``
06c    ``sarnen_cpr``           8                  clock tree    -43.1     -572      +15.1      2,719          52,072      ``06-top-fences.rst``
07a    ``cpr_subcarrier``       8                  sign-off      -28.5     -373      +11.3      0         0    5,437       ``07-partition-signoff.rst``
07b    ``cpr_subcarrier``       8                  sign-off      +5.9      0         -62.7      0         0    5,550       ``07-partition-signoff.rst``
07c    ``cpr_subcarrier``       8                  sign-off      +5.4      0         +6.4       0         0    5,463       ``07-partition-signoff.rst``
08a    ``sarnen_cpr``           8                  sign-off      -144.6              -8.0       0         0    51,814      ``08-top-first-pass.rst``
08b    ``sarnen_cpr``           8                  ECO trial     -128.9              +6.3                                  ``08-top-first-pass.rst``
08c    ``sarnen_cpr``           8                  sign-off      -12.3               -3.1       0                          ``08-top-first-pass.rst``
08d    ``sarnen_cpr``           8                  sign-off      -471.7              -9.0       0         0    51,817      ``08-top-first-pass.rst``
08e    ``sarnen_cpr``           8                  sign-off      -63.5               -8.7       0         0    51,817      ``08-top-first-pass.rst``
09     ``sarnen_cpr``           8                  sign-off      -9.6                +3.2       0         0    51,788      ``09-top-closure.rst``
09b    ``sarnen_cpr``           8                  sign-off      -46.8               +11.1      0         0    51,789      ``09-top-closure.rst``
12a    ``sarnen_cpr``           8                  sign-off      -1.7                +10.3      0         0    51,855      ``12-top-crossings-and-means.rst``
12d    ``sarnen_cpr``           8                  ECO trial     -3.1      -3.1      +16.5                0                ``13-honest-views-and-crossings.rst``
13     ``cpr_subcarrier``       8                  sign-off      -52.3     -215                 0         0                ``13-honest-views-and-crossings.rst``
13     ``sarnen_cpr``           8                  global route  -45.7                          0                          ``13-honest-views-and-crossings.rst``
14     ``cpr_subcarrier``       8                  ECO           +6.2      0         +21.3      0         0                ``13-honest-views-and-crossings.rst``
15     ``cpr_subcarrier``       8                  sign-off      +3.6      0         +6.5       0         0    5,405       ``13-honest-views-and-crossings.rst``
15     ``sarnen_cpr``           8                  global route  -35.9                -11.2      0                          ``13-honest-views-and-crossings.rst``
15     ``sarnen_cpr``           8                  sign-off      -18.0               +7.2       0         0                ``13-honest-views-and-crossings.rst``
16a    ``sarnen_cpr``           8                  global route                                 stopped                    ``14-configuration-link-and-skew.rst``
16b    ``sarnen_cpr``           8                  global route                                 18,651                     ``14-configuration-link-and-skew.rst``
16c    ``sarnen_cpr``           8                  global route                                 stopped                    ``14-configuration-link-and-skew.rst``
16d    ``sarnen_cpr``           8                  global route                                 stopped                    ``14-configuration-link-and-skew.rst``
16     ``sarnen_cpr``           8                  sign-off      +2.2      0         +7.7       0         0    51,830      ``14-configuration-link-and-skew.rst``
17a    ``sarnen_cpr``           8         4        sign-off      +4.6      0         +11.3      0         0    51,831      ``15-shrunk-eco-and-port-window.rst``
17b-1  ``sarnen_cpr_shrunk``    8         8        ECO trial                                    0         971              ``15-shrunk-eco-and-port-window.rst``
17b    ``sarnen_cpr_shrunk``    8         7        sign-off      -10.0     -37.5     +16.7      0         0    51,846      ``15-shrunk-eco-and-port-window.rst``
17c    ``sarnen_cpr``           8         7        skew step     +5.5      0         +11.3                0                ``15-shrunk-eco-and-port-window.rst``
17c    ``sarnen_cpr``           8         7        sign-off      +4.6      0         +11.3      0         0    51,831      ``15-shrunk-eco-and-port-window.rst``
17d    ``sarnen_cpr_shrunk``    8         7        sign-off      +2.0      0         +8.5       0         0    51,847      ``15-shrunk-eco-and-port-window.rst``
18     ``cpr_subcarrier``       8         7        ECO           +3.6      0         +6.5       0         0                ``16-clean-signoff.rst``
18     ``sarnen_cpr``           8         7        skew step     +5.5      0         +11.3      0         0                ``16-clean-signoff.rst``
18     ``sarnen_cpr_shrunk``    8         7        skew step     +10.7     0         +8.5                 0                ``16-clean-signoff.rst``
18     ``cpr_subcarrier``       8         8        sign-off      +3.6      0         +6.5       0         0    5,405       ``16-clean-signoff.rst``
18     ``sarnen_cpr``           8         8        sign-off      +4.6      0         +11.3      0         0    51,831      ``16-clean-signoff.rst``
18     ``sarnen_cpr_shrunk``    8         8        sign-off      +2.0      0         +8.5       0         0    51,847      ``16-clean-signoff.rst``
18x    ``sarnen_cpr``           8         4        skew step     +8.1      0         +11.3                0                ``16-clean-signoff.rst``
18x    ``sarnen_cpr``           8         4        sign-off      +5.6                +11.3                                 ``16-clean-signoff.rst``
18y    ``sarnen_cpr_shrunk``    8         8        sign-off      +4.1                +8.5                 0                ``16-clean-signoff.rst``
19a    ``sarnen_cpr``           8         7        final step    +10.8     0         +11.3                0                ``17-slvt-swaps-and-crossing.rst``
19b    ``sarnen_cpr_shrunk``    8         7        final step    +14.1     0         +9.3                 0                ``17-slvt-swaps-and-crossing.rst``
19b    ``sarnen_cpr_shrunk``    8         4        sign-off      +6.9                +14.3                                 ``17-slvt-swaps-and-crossing.rst``
19c    ``sarnen_cpr``           8         7        final step    +13.9     0         +7.9                 0                ``17-slvt-swaps-and-crossing.rst``
19c    ``sarnen_cpr``           8         4        sign-off      +12.0               +7.0                                  ``17-slvt-swaps-and-crossing.rst``
19d    ``sarnen_cpr_shrunk``    8         7        final step    +14.1     0         +9.3                 0                ``17-slvt-swaps-and-crossing.rst``
19d    ``sarnen_cpr_shrunk``    8         4        sign-off      +6.9                +15.8                                 ``17-slvt-swaps-and-crossing.rst``
19e    ``sarnen_cpr``           8         7        final step    +13.9     0         +7.9                 0                ``17-slvt-swaps-and-crossing.rst``
19e    ``sarnen_cpr``           8         4        sign-off      +12.0               +7.0                                  ``17-slvt-swaps-and-crossing.rst``
19     ``cpr_subcarrier``       8         14       sign-off      +3.6      0         +6.5       0         0    5,405       ``17-slvt-swaps-and-crossing.rst``
19     ``sarnen_cpr``           8         14       sign-off      +12.0     0         +7.0       0         0    51,830      ``17-slvt-swaps-and-crossing.rst``
19     ``sarnen_cpr_shrunk``    8         14       sign-off      +6.9      0         +15.8      0         0    51,846      ``17-slvt-swaps-and-crossing.rst``
20     ``cpr_subcarrier``       8         7        ECO           +3.6      0         +6.5                 0                ``18-clean-signoff-one-commit.rst``
20     ``sarnen_cpr``           8         7        ECO           -15.3     -27.7     +7.9                 0                ``18-clean-signoff-one-commit.rst``
20     ``sarnen_cpr_shrunk``    8         7        ECO           -4.0      -4.2      +9.3                 0                ``18-clean-signoff-one-commit.rst``
20     ``cpr_subcarrier``       8         14       sign-off      +3.6      0         +6.5       0         0    5,405       ``18-clean-signoff-one-commit.rst``
20     ``sarnen_cpr``           8         14       sign-off      +12.0     0         +7.0       0         0    51,830      ``18-clean-signoff-one-commit.rst``
20     ``sarnen_cpr_shrunk``    8         14       sign-off      +6.9      0         +15.8      0         0    51,846      ``18-clean-signoff-one-commit.rst``
21a    ``sarnen_cpr_snapshot``  8         8        ECO trial                                              268              ``19-snapshot-eco.rst``
21b    ``sarnen_cpr_snapshot``  8         8        ECO trial                                              191              ``19-snapshot-eco.rst``
21c    ``sarnen_cpr_snapshot``  8         12       ECO           -2.1                +11.9                0                ``19-snapshot-eco.rst``
21c    ``sarnen_cpr_snapshot``  8         10       sign-off      -0.3      -0.3      +11.9      0         0                ``19-snapshot-eco.rst``
21d    ``sarnen_cpr_snapshot``  8         12       ECO           -0.7                +16.3                0                ``19-snapshot-eco.rst``
21d    ``sarnen_cpr_snapshot``  8         13       sign-off      +1.5      0         +16.3      0         0                ``19-snapshot-eco.rst``
22a    ``sarnen_cpr_snapshot``  8         8        ECO route                                              271              ``19-snapshot-eco.rst``
22b    ``sarnen_cpr_snapshot``  8         8        ECO route                                              0                ``19-snapshot-eco.rst``
22c    ``sarnen_cpr_snapshot``  8         4        ECO route                                              0                ``19-snapshot-eco.rst``
22d    ``sarnen_cpr_snapshot``  8         4        ECO layout                                             0                ``19-snapshot-eco.rst``
23     ``sarnen_cpr_snapshot``  8         12       ECO           -0.7                +16.3                0                ``19-snapshot-eco.rst``
23     ``cpr_subcarrier``       8         14       sign-off      +3.6      0         +6.5       0         0    5,405       ``19-snapshot-eco.rst``
23     ``sarnen_cpr``           8         14       sign-off      +12.0     0         +7.0       0         0    51,830      ``19-snapshot-eco.rst``
23     ``sarnen_cpr_shrunk``    8         14       sign-off      +6.9      0         +15.8      0         0    51,846      ``19-snapshot-eco.rst``
23     ``sarnen_cpr_snapshot``  8         14       sign-off      +1.5      0         +16.3      0         0                ``19-snapshot-eco.rst``
24a    ``sarnen_cpr_snapshot``  8         8        ECO trial                                                               ``20-spares-and-metal-fix.rst``
24b    ``sarnen_cpr_snapshot``  8         8        ECO trial                                              1                ``20-spares-and-metal-fix.rst``
24d    ``sarnen_cpr_snapshot``  8         8        ECO           -1.9                +17.6                0                ``20-spares-and-metal-fix.rst``
24d    ``sarnen_cpr_snapshot``  8         7        sign-off      -2.5      -2.5      +17.6                0                ``20-spares-and-metal-fix.rst``
F4     sarnen_cpr_metal_fix     8         4        fix trial                                              0                ``20-spares-and-metal-fix.rst``
F5     sarnen_cpr_metal_fix     8         4        fix route                                                               ``20-spares-and-metal-fix.rst``
=====  =======================  ========  =======  ============  ========  ========  =========  ========  ===  ==========  ====================================
