018: the top on the 60.48 um partition, with the north strip
============================================================

``make THREADS=8 tmu-gds`` at 1d74954, on the partition of run 017 before
its supply straps were moved in (the route stage had loaded those views
when the partition was laid out again). Stopped after the route stage: the
detailed route did not close.

What it showed
--------------

The north strip works. With the north bar in the 2.16 um strip above the
north copies, the router laid each leg on M7 over the copy beside the spine:
the west leg runs on M7 at x = 58.06 um from y = 129.5 to 250.7 um, reached
from the bar by an M6 jog in the strip and a via stack at each end::

  NEW M7 TAPER ( 58064 129488 ) ( * 250704 )
  NEW M6 TAPER ( 58064 250704 ) ( 62796 * )

The estimate behind the tree put the five taps within 1.9 ps of each other
(132.9 to 134.8 ps at SS).

The detailed route stopped after its two calls with 825 violations::

  281 Short  272 Lef58EolKeepOut  113 Lef58SpacingEndOfLine
  93 Cut Spacing  60 Metal Spacing  4 Corner Spacing  2 Cut Short

Of these, 680 lie between x = 61 and 71 um, the 10 um of spine beside the
west copies, around y = 180 to 200, 120 to 140 and 20 to 40 um; about 70
lie beside the east copies. The nets are mostly rebuffer chains of setup
repair, such as those to ``u_part0/acc_wr_data``, whose pins lie about
50 um north of the channel; 3 of the 733 nets touch a hold buffer.

Two differences from run 016, whose route closed, stand beside the spine:

- With the M7 offset of 2.7 um from the die's origin, the west M7 pair and
  its via stacks down to the rails stood 1.6 um inside the spine's west
  edge, where in run 016 the west pair lay just over the copies.
- Hold was repaired to 10 ps everywhere, and on the global routes 757
  endpoints took 2,798 hold buffers; the incremental global route after
  that repair reported no net rerouted, so those nets
  reached the detailed router without global routes. Setup on the global
  routes was -23.3 ps behind that repair, on a spine scan chain's first
  flop, where an 82 ps ``HB1xp67`` hold buffer stood.

The next run (019) puts the M7 pairs where they stood in run 016, repairs
hold to 5 ps with 10 ps on the core inputs alone, and routes the whole
design globally again after repair.
