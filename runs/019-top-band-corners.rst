019: the top with hold to 5 ps and the M7 pairs as in run 016
=============================================================

``make THREADS=7 tmu-gds`` in a second work tree at 91ed061, on the
partition of run 017 with its supply straps moved in. Stopped after the route stage and a first ECO try.

Results
-------

=====================================  ===========  =============
figure                                 run 018      run 019
=====================================  ===========  =============
hold buffers behind the tree           3,785        4,276
hold buffers on the global routes      2,798        3,051
setup SS on the global routes,         -23.3        -72.5
after repair (ps)
global route after repair (edges)      none run     0
detailed route, violations left        825          34
=====================================  ===========  =============

The full global route after repair (new in this run) ended with no edge
short of tracks, and the detailed route came down to 34 violations in its
second call, where it stayed, coming and going between 26 and 54 in every
pass::

  25 Short  6 Lef58EolKeepOut  2 Lef58SpacingEndOfLine  1 Cut Spacing

All 34 lie at y = 29 to 33 um, beside the copies: x = 61 to 72 um and 153
to 157 um, the two top corners of the south band, where the accumulate
port's wires leave the band for the partitions' pins. The global router had
named the same spot the tightest, 134% of what detailed routing can fill
near (63.8, 29.6) um, in run 018.

An ECO that took out the wires of the 34 violations' nets and routed them
again came and went between 26 and 44 violations as well, and was stopped.

The worst setup path on the global routes was a spine scan chain's first
flop, reached from ``scan_in[3]`` at the channel's end over 130 um::

  load_slew36288/Y (BUFx4_ASAP7_75t_R)      132.00
  hold46170/Y (HB1xp67_ASAP7_75t_R)          87.53   (inserted on the global routes)
  slack                                     -72.54

Hold repair on the global routes, with the clock tree's wires then taken
longer than on the placement, added 3,051 buffers, this one among them.
