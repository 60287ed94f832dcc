036: the inputs' delay cells by Vt, and make signoff with the release bars
==========================================================================

Run 035 left flat ``func`` timing at 937.5 ps 7.0 ps short on the core
inputs into ``u_core_port``'s data registers. This run changes the top's
ECO stage alone and runs ``make signoff SIGNOFF_RELEASE=1`` from a clean
clone of 13e2c27 with an empty build folder. Threads: partition 6, top 8.

Cause
-----

A flat probe of run 035's layout (``find_timing_paths`` on the flat
netlists, as ``scripts/flat_timing.tcl`` links them) gave the ends under
10 ps of setup at SS with their hold::

  end                                          setup SS   hold FF   hold SS
  u_core_port.gen_group[1].data_q[10]/D          -6.96     +19.11    +98.35
  u_core_port.gen_group[3].data_q[218]/D         -4.85     +21.05    +99.28
  u_core_port.gen_group[3].data_q[87]/D          -4.62     +20.10    +99.69
  u_core_port.gen_group[1].data_q[203]/D         -4.61     +18.28    +98.28

165 ends lay under 10 ps and 31 under 0 ps. Of the 61 worst, which the
probe printed, 57 are core inputs into the data registers, three core
inputs into the operation registers (``wr_op_pred_q``, ``rd_op_pred_q``)
and one a scan input (``u_front_end.cmd_rd_pred[73]``, +1.17 ps); each
has 13.9 to 27.6 ps of hold left at FF, behind RVT delay cells. The kit's tables (``asap7sc7p5t_INVBUF_*``, 20 ps input slew, 0.72 fF)
give the delay cells' cost at SS for what they give at FF:

=========  ============  ============  ============
cell       RVT           LVT           SLVT
=========  ============  ============  ============
HB1xp67    31.8 / 17.3   24.8 / 14.0   20.3 / 11.9
HB3xp67    61.3 / 32.6   46.5 / 27.2   38.4 / 24.1
HB4xp67    78.3 / 40.8   58.8 / 34.1   48.6 / 30.2
=========  ============  ============  ============

(ps at SS / ps at FF, rising output.) An RVT cell costs 1.84 to 1.92 times
at SS what it gives at FF, an SLVT one 1.60 to 1.71. HB3xp67 in SLVT in
place of RVT gives 23 ps at SS for 8.5 ps of hold at FF; the flavours have
the same outline and pins (the LEFs differ only in the implant layers), so
the swap needs no wire.

Change
------

The ECO stage (``flow/tmu/eco.tcl``, ``swap_input_delay_cells``) swaps the
delay cells on each path from a ``func`` input under 10 ps of setup at SS
against the flat reference to SLVT, or to LVT where SLVT would take hold
under 5 ps, the slowest first (``doc/flow_top.rst``, ECO stage). On run
035's layout in the working copy the flow read the worst such path at
-2.05 ps before the swaps and +7.20 ps after; flat timing then read
-6.96 ps before and +1.17 ps after, so the flow's estimate of the flat
reference reads about 4 to 6 ps better than flat timing, inside the 10 ps
target.

The layout of this run is byte for byte that of the working copy (DEF and
netlist compared): 99 delay cells swapped (SLVT: 33 HB3, 9 HB4, 6 HB2, 3
HB1; LVT: 29 HB3, 17 HB4, 2 HB2), 60 swaps taken back for hold; one end,
``u_core_port.gen_group[1].data_q[205]``, stays under the target at
+7.20 ps (flow estimate), with 8.55 ps of hold at FF.

make signoff
------------

``make signoff SIGNOFF_RELEASE=1`` from a clean clone of 13e2c27 (build
folder empty; threads: partition layout 6, top layout 8, project checks 8,
sign-off runs 3 each for the partition and 4 each for the top)::

  signoff-all: partition-layout: passed in 174 s
  signoff-all: partition-scan-shift: passed in 1 s
  signoff-all: partition-targets: passed in 11 s
  signoff-all: top-layout: passed in 644 s
  signoff-all: top-scan-shift: passed in 7 s
  signoff-all: top-clock-report: passed in 113 s
  signoff-all: top-checks: passed in 40 s
  signoff-all: flat-timing: passed in 1270 s
  signoff-all: model-check: passed in 79 s
  signoff-all: fourstate: passed in 5 s
  signoff-all: partition-signoff-g1000: passed in 2097 s
  signoff-all: partition-signoff-g1067: passed in 2082 s
  signoff-all: top-signoff-g1000: passed in 4699 s
  signoff-all: top-signoff-g1067: passed in 4665 s
  signoff-all: partition-release-g1000: passed in 2437 s
  signoff-all: partition-release-g1067: passed in 2463 s
  signoff-all: top-release-g1000: passed in 4441 s
  signoff-all: top-release-g1067: passed in 4453 s
  signoff-all: failed steps: none
  signoff-all: 18 passed, 0 failed

The partition's layout is run 035's byte for byte (DEF compared); the
top's DEF differs from run 035's only in the 99 swapped masters, with the
same places and wires. The partition's sign-off runs ran beside the top's
layout and checks. The whole run took 3 h 24 min with the release runs;
run 035 took about 2 h 45 min without them.

Verdicts::

  SIGNOFF PASS tmu_part-g1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tmu_part-g1067: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tmu-g1000: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS tmu-g1067: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS tmu_part-g1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tmu_part-g1067: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tmu-g1000: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS tmu-g1067: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The last four are the release runs (``--release``). The recorded runs
wrote the top's new setup slack into ``runs/signoff.csv``; the partition's
figures were those of run 035.

=============================  ============  ============  =====================
top figure                     g1000         g1067         release 1.1 (run 030)
=============================  ============  ============  =====================
setup at SS                    +65.8 ps      +3.3 ps       +18.1 ps
hold at FF                     +2.75 ps      +2.75 ps      +4.1 ps
power, top and partitions      271.1 mW      288.9 mW      271.9 mW
static drop, worse rail        2.144%        2.285%        2.137%
port skew                      10.2 ps       10.2 ps       15.3 ps
=============================  ============  ============  =====================

The top's worst setup at g1067 is now a scan input in ``func``,
``scan_in[28]`` into ``u_front_end.cmd_rd_pred[73]`` (SI pin), +3.3 ps; the
worst hold at FF is a scan path from ``u_core_port.gen_group[1].output_q[178]``
into ``u_core_port.gen_group[0].rotated_q[249]``, +2.75 ps, as in run 035.

Project checks
--------------

::

  tap spread 5.5 ps, limit 15 ps: pass
  insertion 268.9 to 353.5 ps, limit 600 ps: pass
  flat skew 74.1 ps, limit 100 ps: pass
  widest channel 8.640 um, limit 12.0 um: pass
  hold buffers: 8343 cells, 601.7 of 6101.2 um2, 9.9%, limit 10%: pass
  slvt: 5614 of 50840 cells are SLVT, 11.0% (at most 32%)

=====================  ============  ============  ============
flat run               setup SS      hold SS       hold FF
=====================  ============  ============  ============
``func`` g1000         +63.67 ps     +13.83 ps     +3.02 ps
``func`` g1067         +1.17 ps      +13.83 ps     +3.02 ps
``shift``              +5705.56 ps   +37.76 ps     +6.24 ps
``shift``, gated       +5523.00 ps   +13.86 ps     +3.10 ps
=====================  ============  ============  ============

Flat ``func`` at g1067 passes; its worst path is the scan input above
(+1.17 ps), then core inputs into the data registers from +2.96 ps. The
model check agrees with flat timing within 0.3 ps (``scan_out``) in
``func`` at both grades and in ``shift``. ``make handoff`` on this build
(commit 13e2c27) wrote both grades' SDCs and views and its check passed
(``func`` g1067 on the netlist and views: setup 6.1 ps, hold 13.8 ps at SS).
The local CI run (``.ci/run`` with an empty HOME, 6 jobs) passed 12 of 12
on 13e2c27.

Margins
-------

Setup at 937.5 ps is thin: +0.1 ps in the partition, +3.3 ps at the top and
+1.17 ps flat. Hold at FF is +2.75 ps at the top and +3.0 ps flat, beside
release 1.1's +4.1 and +1.9 ps. The hold cells take 9.9% of the top's cell
area against 10%.
