020: the top with a spine two steps wider
=========================================

``make THREADS=8 tmu-gds`` at 91ed061 with ``spine_extra_steps`` 2 in
the working tree (committed in 5d285d9). Stopped in the route stage.

The spine is 101.952 um wide, two steps of 1.728 um more than its 3,154
crossing wires need at two tracks a wire, and the die 222.912 x 252.72 um.
Behind the tree the repair stage added 4,274 hold buffers, and on the global
routes hold repair added 4,106 more. The global route after that repair
kept 9 edges short of tracks, over the limit of 2, and the stage stopped::

  [INFO RSZ-0032] Inserted 4106 hold buffers.
  global route overflow: 9 gcell edges (build/tmu/reports/9_route_congestion_repaired.rpt)
  Error: route.tcl, 48 global route overflow on 9 gcell edges

Runs 018 to 020 each put 2,798 to 4,106 hold buffers on the global routes;
run 021 leaves hold to the routed layout.
