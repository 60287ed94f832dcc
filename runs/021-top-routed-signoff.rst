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

Whole sign-off
--------------

``signoff run signoff/tmu.toml -j 4 --record --out build/signoff/tmu``,
started at 01:48 and ended after 5,479 s; it read the pending list of run
016, whose notes are left out below::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 75 s
  PASS  design       14 of 14 items passed, 76 s
  PASS  structure    7 of 7 items passed, 86 s
  N/A   antenna      the kit has no antenna rules
  PASS  crossings    2 of 2 items passed, 210 s
  PASS  equiv        6 of 6 items passed, 223 s
  PASS  rtl          6 of 6 items passed, 248 s
  PASS  placement    4 of 4 items passed, 670 s
  PASS  parasitics   3 of 3 items passed, 1003 s
  PASS  bench        13 of 13 items passed, 1004 s
  FAIL  electrical   6 of 13 items passed, 1006 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: core_wr_op_valid
          fail slew/func/SS: 27 pins over; worst u_part3/rst_n 0.6289 ns (at most 0.3199), u_part0/rst_n 0.6286 ns (at most 0.3199)
          fail slew/func/TT: 18 pins over; worst u_part3/rst_n 0.5766 ns (at most 0.3199), u_part0/rst_n 0.5762 ns (at most 0.3199)
          fail slew/func/FF: 10 pins over; worst u_part3/rst_n 0.5507 ns (at most 0.3199), u_part0/rst_n 0.5503 ns (at most 0.3199)
          fail slew/shift/SS: 27 pins over; worst u_part3/rst_n 0.6289 ns (at most 0.3199), u_part0/rst_n 0.6286 ns (at most 0.3199)
          fail slew/shift/TT: 18 pins over; worst u_part3/rst_n 0.5766 ns (at most 0.3199), u_part0/rst_n 0.5762 ns (at most 0.3199)
          fail slew/shift/FF: 10 pins over; worst u_part3/rst_n 0.5507 ns (at most 0.3199), u_part0/rst_n 0.5503 ns (at most 0.3199)
  FAIL  slack        33 of 37 items passed, 1009 s
          fail setup/func/TT: -0.097574 ns (at least 0), scan_in[10] to u_core_port.gen_group[2].rotated_q[36]$_DFF_P_/SI; 4 of 16542 endpoints miss, by 0.235 ns in all
          fail setup/func/FF: -0.044342 ns (at least 0), scan_in[10] to u_core_port.gen_group[2].rotated_q[36]$_DFF_P_/SI; 3 of 16542 endpoints miss, by 0.06078 ns in all
          fail pending/output_setup/func/SS: nothing fails under the pending row tmu:slack:output_setup/func/SS: remove the row
          fail setup/func/SS: -0.1861 ns (at least 0), scan_in[10] to u_core_port.gen_group[2].rotated_q[36]$_DFF_P_/SI; 6 of 16542 endpoints miss, by 0.5931 ns in all
  PASS  corners      11 of 11 items passed, 1009 s
  PASS  lvs          7 of 7 items passed, 1175 s
  PASS  power        3 of 3 items passed, 1211 s
  PASS  grid         7 of 7 items passed, 1261 s
  PASS  ir           2 of 2 items passed, 1767 s
  PASS  macros       7 of 7 items passed, 2232 s
  PASS  routing      6 of 6 items passed, 2987 s
  PASS  coverage     3 of 3 items passed, 2996 s
  PASS  gatesim      20 of 20 items passed, 3453 s
  PASS  exceptions   3 of 3 items passed, 3476 s
  PASS  clocks       10 of 10 items passed, 3477 s
  PASS  constrained  19 of 19 items passed, 3478 s
  PASS  sdc          20 of 20 items passed, 3494 s
  PASS  mutants      2 of 2 items passed, 5404 s
  PASS  drc          3 of 3 items passed, 5479 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail tmu_part: no run of its own has judged this GDS; see 'signoff help levels'
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row tmu:record: remove the row
  SIGNOFF FAIL tmu (not signed off): 26 passed; failed: slack, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

``levels`` failed because the partition's own whole run (run 017) was still
running when this one began, so no report of it stood under
``build/signoff/tmu_part``. Run again once that run had passed, ``signoff
run signoff/tmu.toml --only levels`` gave::

  PASS  levels       1 of 1 items passed, 43 s

``record`` failed only on the stale pending row ``tmu:record``; the run
recorded the top's figures in ``runs/signoff.csv``. DRC passed on the
windows that the deck ran, and LVS, routing, IR (over all M9 pin shapes),
gate simulation (20 runs), mutants and coverage passed.

The static drop with the supply fed at points on the M9 straps
(``scripts/feed_points.py``), ``signoff run signoff/tmu.toml --only ir``::

  at most 50 um apart (30 points a rail)
  fail drop/VDD: 3.2401 % (at most 2.4), 22.7 mV at u_part1 (192.672, 190.437)
  fail drop/VSS: 2.9039 % (at most 2.4), 20.3 mV at u_part2 (192.672, 60.507)
  at most 35 um apart (56 points a rail)
  fail drop/VDD: 2.6186 % (at most 2.4), 18.3 mV at u_part3 (30.24, 60.123)
  fail drop/VSS: 2.4939 % (at most 2.4), 17.5 mV at u_part2 (192.672, 60.507)

Misses
------

Each stands in ``signoff/pending``:

- six spine scan chains' first flops miss setup in ``func`` by up to
  186.1 ps at SS (flat -192.3 ps);
- 27 pins over the slew limit at SS, the worst the partitions' ``rst_n`` at
  0.63 ns;
- ``core_wr_op_valid`` has no port buffer: at global placement it drove a
  ``BUFx2`` of the timing repair, which ``buffer_ports`` took as its port
  buffer and the placement stage's setup repair then took out;
- flat hold at FF: -6.1 ps (``func``) and -10.6 ps (``shift``) on port
  inputs;
- the flat run's gating skew of 116.4 ps inside ``u_part0``;
- the static drop with real feed points, 2.62% at 35 um.

The ECO stage meant to mend the first three is written, but its timing
repair is off: twice it touched about 6,700 nets and the detailed router
began at 64,000 to 80,000 violations. A third try, with slew repaired at
no margin and the unchanged cells held in place, resized 224 cells for 38
endpoints but still took out the wires of 6,730 nets, and began at 80,119;
it was stopped. How the stage marks nets as touched, and how the router is
to take up a few changed nets on a routed layout, is the next thing to
find out.

With the new pending list, ``signoff run signoff/tmu.toml --only
slack,electrical -j 6`` on the same layout gave::

  OPEN  electrical   6 of 13 items passed, 646 s
  OPEN  slack        33 of 36 items passed, 648 s
  SIGNOFF PARTIAL tmu (not signed off): 0 passed; open: slack, electrical
