Runs
====

Each run that decided something has a record here. Timing is at SS with
the flow's constraints; WNS and TNS are setup, hold is taken with ideal
clocks until the clock tree is built. Area is the standard-cell area without
taps, banks or fill.

=====================================  =======  =====================  ========  ========  =========  ========  =====  ==========
run                                    commit   stage reached          WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC    area (um2)
=====================================  =======  =====================  ========  ========  =========  ========  =====  ==========
`001 <001-first-synthesis.rst>`_       5e6c1a1  synthesis              -32       -247                                  2,373
`002 <002-floorplan-check.rst>`_       4900d78  floorplan check
`003 <003-first-placement.rst>`_       b211a57  global placement       +3.5      0         -7.3                        2,720
`003 <003-first-placement.rst>`_       b211a57  detailed placement     +59.1     0         +18.2      0                2,886
`004 <004-routing-trial.rst>`_         b211a57  detailed route, trial                                           1,744
`005 <005-placement-bf16-rtl.rst>`_    e3c2f30  global placement       +20.4     0         -7.3                        2,724
`005 <005-placement-bf16-rtl.rst>`_    e3c2f30  detailed placement     +51.5     0         +18.1      0                2,867
`006 <006-top-floorplan.rst>`_         4c04b50  top floorplan, grid
`007 <007-top-placement.rst>`_         4c04b50  top global placement   +32.2     0         -7.9                        5,695
`007 <007-top-placement.rst>`_         4c04b50  top detail placement   +66.7     0         +17.5      1,614            5,815
`008 <008-top-congestion.rst>`_        663f44f  top global placement   +31.9     0         -7.8                        5,735
`008 <008-top-congestion.rst>`_        663f44f  top detail placement   +61.9     0         +17.0      2                5,844
`009 <009-partition-route.rst>`_       046f3ee  clock tree             +41.9     0         +7.4
`009 <009-partition-route.rst>`_       046f3ee  detailed route         +41.7     0         +5.6       0         0      3,069
`009 <009-partition-route.rst>`_       046f3ee  sign-off (FAIL)        +42.9     0         +5.1                 0      3,069
`010 <010-partition-slew-drop.rst>`_   2d3e3a6  detailed route         +44.1     0         +6.8       0         0      3,094
`010 <010-partition-slew-drop.rst>`_   2d3e3a6  sign-off (FAIL)        +48.5     0         +6.5                 0      3,094
`012 <012-partition-signoff.rst>`_     a18477f  sign-off (PASS)        +48.5     0         +6.5                 0      3,094
`013 <013-top-clock-tree.rst>`_        135962e  top clock tree         -106.3    -3,678    -57.5                       5,969
`013 <013-top-clock-tree.rst>`_        135962e  top repair             -103.2    -3,746    +5.2                        6,484
`014 <014-top-routing.rst>`_           135962e  top route, extracted   -104.5    -3,692    +1.4       0         0      6,485
`014 <014-top-routing.rst>`_           9045380  flat timing, func      -45.6               -1.6
`015 <015-top-signoff.rst>`_           cebac74  top sign-off (FAIL)    -51.8
`016 <016-top-second-route.rst>`_      b8e0c7d  top route, extracted   -100.1    -2,650    +5.1       0         0      6,511
`016 <016-top-second-route.rst>`_      b8e0c7d  flat timing, func      -56.2               -5.0
`017 <017-partition-wider.rst>`_       7670f7b  detailed route         +31.0     0         +3.3                 0      3,075
`017 <017-partition-wider.rst>`_       d13e942  detailed route         +27.3     0         +2.6                 0      3,086
`017 <017-partition-wider.rst>`_       91254cd  sign-off (PASS)        +33.8     0         +3.3                 0      3,086
`018 <018-top-strip-route.rst>`_       1d74954  top route, stopped     -23.3               +10.0      1         825
`019 <019-top-band-corners.rst>`_      91ed061  top route, stopped     -72.5               +4.7       0         34
`020 <020-top-wider-spine.rst>`_       91ed061  top route, stopped                                    9
`021 <021-top-routed-signoff.rst>`_    5d285d9  top route, extracted   -198.1    -683      +3.3       1         0      6,382
`021 <021-top-routed-signoff.rst>`_    4bcff6b  flat timing, func      -192.3              -6.1
`021 <021-top-routed-signoff.rst>`_    4bcff6b  top sign-off (FAIL)    -186.1              +3.0                 0      6,383
`022 <022-top-causes-fixed.rst>`_      02522a8  top route, extracted   +8.6      0         -4.0       0         0      6,172
`022 <022-top-causes-fixed.rst>`_      02522a8  slack, ECO hold on     +0.5                +7.4
`023 <023-spine-repeaters.rst>`_       4818f36  top route, stopped     -114.2              -4.1       14               5,804
`024 <024-m7-grid.rst>`_               4818f36  ir, slack, electrical  +30.3               +2.9                 0
`025 <025-release-signoff.rst>`_       249f0ad  sign-off (PASS)        +33.8     0         +3.3                 0      3,086
`025 <025-release-signoff.rst>`_       249f0ad  top sign-off (FAIL)    +22.3               -2.5                 0      6,172
`026 <026-top-hold-fixed.rst>`_        3392822  top sign-off (PASS)    +38.8               +2.0                 0      6,183
`027 <027-flat-reference.rst>`_        db98a44  top route, extracted   +0.5                +8.8       0         0      6,311
`027 <027-flat-reference.rst>`_        db98a44  flat timing, func      +10.4               +6.2
`028 <028-hold-cells-held.rst>`_       021c145  top route, extracted   +2.3                +1.4       0         0      6,181
`028 <028-hold-cells-held.rst>`_       021c145  flat timing, func      +17.9               +0.6
`029 <029-eco-hold-margin.rst>`_       85b3749  top ECO, stopped       -2.8                -6.1       0
`030 <030-release-signoff.rst>`_       e099d3d  sign-off (PASS)        +33.8     0         +3.3                 0      3,086
`030 <030-release-signoff.rst>`_       e099d3d  top sign-off (PASS)    +18.1               +4.1                 0      6,212
`030 <030-release-signoff.rst>`_       e099d3d  flat timing, func      +21.0               +1.9
`031 <031-release-verdicts.rst>`_      5d9aebe  sign-off (PASS)        +33.8     0         +3.3                 0      3,086
`031 <031-release-verdicts.rst>`_      5d9aebe  top sign-off (PASS)    +18.1               +4.1                 0      6,212
`031 <031-release-verdicts.rst>`_      5d9aebe  flat timing, func      +21.0               +1.9
`032 <032-layout-timer-checks.rst>`_   5055dc7  flat timing, shift     +5564.3             +2.5
`033 <033-faster-grade-classes.rst>`_  dcd7020  937.5 ps, tree         +0.3      0         +1.6 FF
`033 <033-faster-grade-classes.rst>`_  dcd7020  937.5 ps, route        +1.7      0         +3.9 FF              0
`033 <033-faster-grade-classes.rst>`_  d515b2e  top 937.5 ps, repair   -9.2      -93       +5.5 FF
`034 <034-grades-route-stop.rst>`_     e47192f  sign-off g1000 (PASS)  +62.6     0         +4.4                 0      3,117
`034 <034-grades-route-stop.rst>`_     e47192f  sign-off g1067 (PASS)  +0.1      0         +4.4                 0      3,117
`034 <034-grades-route-stop.rst>`_     d515b2e  top detailed route     -33.5               -14.3      0         6,528
`035 <035-two-grades-signoff.rst>`_    0ef9c54  sign-off g1000 (PASS)  +62.6     0         +4.4                 0      3,117
`035 <035-two-grades-signoff.rst>`_    0ef9c54  sign-off g1067 (PASS)  +0.1      0         +4.4                 0      3,117
`035 <035-two-grades-signoff.rst>`_    0ef9c54  top g1000 (PASS)       +64.2               +2.8                 0      6,102
`035 <035-two-grades-signoff.rst>`_    0ef9c54  top g1067 (PASS)       +1.7                +2.8                 0      6,102
`035 <035-two-grades-signoff.rst>`_    0ef9c54  flat func g1000        +55.5               +3.0
`035 <035-two-grades-signoff.rst>`_    0ef9c54  flat func g1067        -7.0                +3.0
`036 <036-input-vt-release.rst>`_      13e2c27  sign-off g1000 (PASS)  +62.6     0         +4.4                 0      3,117
`036 <036-input-vt-release.rst>`_      13e2c27  sign-off g1067 (PASS)  +0.1      0         +4.4                 0      3,117
`036 <036-input-vt-release.rst>`_      13e2c27  top g1000 (PASS)       +65.8               +2.8                 0      6,102
`036 <036-input-vt-release.rst>`_      13e2c27  top g1067 (PASS)       +3.3                +2.8                 0      6,102
`036 <036-input-vt-release.rst>`_      13e2c27  flat func g1000        +63.7               +3.0
`036 <036-input-vt-release.rst>`_      13e2c27  flat func g1067        +1.2                +3.0
=====================================  =======  =====================  ========  ========  =========  ========  =====  ==========

The synthesis figures are ideal-clock estimates of the synthesis tool, with
wires by fan-out alone.

``tmu_part-placed.png`` shows the placed partition of run 005 (``make
tmu_part-picture``): banks 0 and 1 on the west edge, banks 2 and 3 back to
back on the north edge, the M5 and M6 straps, and the spine edge on the
right.

``tmu_part-routed.png`` shows the routed partition of run 030 at its
60.48 x 120.96 um outline (``make tmu_part-picture-routed``), and
``tmu-routed.png`` the routed top of run 035 (``make
tmu-picture-routed``): the spine's cells coloured by unit, the H-tree and
its buffers, and the partitions' pin edges. ``tmu-placed.png`` shows the
placed top of run 008, the congestion run (``make tmu-picture``).
