021: the top routed with a wider spine, and its whole sign-off
==============================================================

``make THREADS=8 tmu-gds`` with the route stage at 5d285d9 and the ECO and
final stages at 4bcff6b, on the stages up to the repair of run 020 (the
same inputs) and the partition of run 017; then ``make THREADS=4
tmu-clock-report tmu-checks``, ``make THREADS=4 tmu-flat``, ``make
THREADS=2 tmu-scan-shift fourstate`` and ``signoff run signoff/tmu.toml -j 4
--record --out build/signoff/tmu`` at 4bcff6b.

Cause and fix
-------------

Runs 018 to 020 each put 2,798 to 4,106 hold buffers on the global routes,
and their detailed routes did not close within 10 um of the copies (825 and
34 violations) or their global route overflowed (9 edges). Here the spine
is two steps wider (101.952 um) and hold is not repaired on the global
routes. The detailed route closed with no violation in 946 s, its first
pass at 27,791 violations against 33,768 in run 019.

On the extracted wires hold came out at +16.3 ps at SS and +3.3 ps at FF,
so the repair stage's hold buffers (4,274 behind the tree) were enough
for the top as timed with the partitions' views.

The ECO stage's timing repair was tried on this layout and stopped: it
touched 6,716 nets, which the incremental global route left without global
routes, and the detailed router began at 80,000 violations (55,000 after
10 minutes). A second try in a second work tree, with the unchanged cells
held in place and a full global route, began at 64,000 and was stopped as
well. The stage's repair is now off, and it saves the routed layout as it
is.

Flow results
------------

=================================  ==========  ==========  ==========  =============
stage                              setup SS    hold SS     hold FF     violations
=================================  ==========  ==========  ==========  =============
repaired, placed wires (run 020)   +11.8       +20.1       +5.5
global route                       -168.0      +20.6       -20.2       no edge short
global route, setup repaired       -126.7      +17.0       -30.2       1 edge
routed, top with views             -198.1      +16.3       +3.3        0
flat, ``func``                     -192.3      +16.3       -6.1
flat, ``shift``                    +5,687.0    +23.7       -10.6
=================================  ==========  ==========  ==========  =============

Clock report::

  tap u_part0/clk          145.2 ps
  tap u_part1/clk          134.1 ps
  tap u_part2/clk          133.9 ps
  tap u_part3/clk          145.0 ps
  tap clkbuf_0_clk_spine/A   148.5 ps
  tap spread 14.6 ps, limit 15 ps: pass
  insertion 281.9 to 371.8 ps, limit 600 ps: pass
  flat skew 86.1 ps, limit 100 ps: pass
  H-tree legs on M7 beside the spine: 242.4 um of about 241.9 um planned: pass
  H-tree wire on M7 over the spine: 1.0 um, allowance 2.0 um (the clk pin's own stub): pass
  PASS: tap spread, insertion, flat skew, legs and layers within their limits

Top checks::

  widest channel 8.640 um, limit 12.0 um: pass
  hold buffers: 4311 cells, 351.9 of 6382.4 um2, 5.5%, limit 10%: pass

Flat timing (``scripts/flat_timing.tcl``)::

  func:  setup at SS -192.25 ps: FAIL, hold at SS 16.28 ps, hold at FF -6.08 ps: FAIL
  shift: setup at SS 5686.99 ps, hold at SS 23.72 ps, hold at FF -10.62 ps: FAIL
  flat setup skew 116.4 ps (a register to a clock gate's CLK inside u_part0)

Scan shift and four-state simulation::

  SCAN SHIFT PASS: 112 chains, 19736 flops, every pattern bit out as sent
  FOURSTATE PASS: 4 runs (rtl netlist), no unknown output after reset

The feed-point generator fails as it should on a DEF without M9 straps::

  $ scripts/feed_points.py build/tmu_part/final.def
  feed_points: no M9 strap of VDD in build/tmu_part/final.def

The SLVT check of the routed top (``make tmu-checks``)::

  slvt: 3473 of 54611 cells are SLVT, 6.4% (at most 32%)
