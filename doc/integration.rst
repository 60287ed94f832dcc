Smaltite-TMU integration notes
==============================

Smaltite-TMU is delivered as one hard block, ``tmu``, with its four copies of
the partition ``tmu_part`` and its 16 SRAMs inside. It has one clock,
``clk``, and one synchronous active-low reset, ``rst_n``. The core interface
sits on the north edge, the accumulate port on the south edge, and the scan
ports at both ends of the centre channel. What the ports do is specified in
the `interface document <interface.rst>`_, and the sizes and budgets below
are derived in the `specification <specification.rst>`_. A figure measured
on a synthesis or layout run names its record in ``runs/``.

The block is signed off at release 1.1 (commit e099d3d): both levels gave
SIGNOFF PASS in its release run, run 030, ``make signoff`` from a clean
checkout, and again in run 031 (a clean checkout of 5d9aebe, the same
figures), whose release runs (``--release``) are recorded there. The views
below come from the routed top and the routed partition of those runs, and
the figures name the run that made them. What stays open
is under `Open items`_.

Hand-off views
--------------

``make handoff`` builds every view from the committed files into
``build/handoff/``. It depends on the routed layouts of both levels through
their own make targets, so from a clean checkout it first runs the
partition's and the top's whole flows. On finished layouts it takes about
4 minutes at 4 threads, most of it in the checks. Nothing under ``build/``
is committed.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - file
     - contents
     - made by
   * - ``top/tmu.gds``
     - merged layout: the top's cells and wires, the four copies of the
       partition's own layout and the SRAMs
     - ``make tmu-gds`` (``flow/tmu/stream.py``), run 030
   * - ``top/tmu.lef``
     - abstract: 4,906 signal pins, VDD and VSS on M9 and M8, M1 to M9
       blocked
     - ``flow/tmu/handoff_abstract.tcl``
   * - ``top/tmu_SS.lib``, ``tmu_TT.lib``, ``tmu_FF.lib``
     - timing model at each corner, 9,642 arc sets, arcs referred to the
       ``clk`` pin
     - ``flow/tmu/handoff_timing.tcl``, one corner a session
   * - ``top/tmu.v``
     - netlist without fill and tap cells, ``tmu_part`` as a box
     - ``flow/tmu/handoff_abstract.tcl``
   * - ``top/tmu_physical.v``
     - netlist with every cell, fill and taps included
     - ``flow/tmu/handoff_abstract.tcl``
   * - ``top/tmu.spef``
     - extracted wires of the top, for every corner
     - ``make tmu-final`` (``flow/tmu/final.tcl``), run 030
   * - ``top/tmu_func.sdc``, ``tmu_shift.sdc``
     - ``constraints/tmu.sdc`` with the mode fixed and the clock tree taken
       as built
     - ``flow/handoff.mk``
   * - ``tmu_part/tmu_part.lef``, ``tmu_part_SS.lib``, ``_TT.lib``,
       ``_FF.lib``
     - the partition's abstract and timing models, as the top's run reads
       them
     - ``make tmu_part-views`` (``flow/tmu_part/views.tcl``), run 030
   * - ``tmu_part/tmu_part.v``, ``tmu_part.spef``
     - the partition's routed netlist and extracted wires, read once for
       each copy in flat timing
     - ``make tmu_part-route``, run 030
   * - ``htree/htree.def``, ``htree.log``
     - the H-tree alone on the placed top (see the `top layout guide
       <flow_top.rst>`_, Clock tree)
     - ``make handoff-htree``

``manifest.txt`` lists the sum of every view and the commit it was built
at. The kit has one set of extraction rules, so ``tmu.spef`` serves SS, TT
and FF alike, and so does the partition's SPEF. The timing models are
written without the ports' driving cell and with ``scan_en`` free, so they
hold the shift arcs as well as the functional ones; views written with
``scan_en`` held in either mode gave the same arcs (run 032).

The abstract blocks every layer from M1 to M9 over the whole block, pins
aside. Its supply pins hold the 74 M9 straps of each rail, which are the
block's supply pins in the layout, and the 84 M8 straps below them, which
the abstract adds to the pins. The short M1, M2 and M8 shapes that the
power grid leaves on the pins at the west and east edges come along.

``make handoff`` ends with ``scripts/handoff_check.py``. It fails unless
each level's abstract has the layout's pins in name, layer, edge and shape,
the top's supply pins hold M8 and M9, every timing model loads in an STA
session with exactly its abstract's pins, each mode's constraints read on
``tmu.v`` with the partition's slow view and ``tmu.spef`` with nothing
unmatched, ``clk`` at the mode's period and ``scan_en`` fixed, and the GDS
has ``tmu`` as its only top cell, four ``tmu_part`` copies and the
abstract's extent. On the views of run 030 it gave (excerpt), and on
those of run 031, built at commit 5055dc7, the same lines::

  check tmu lef pins: 4906 signal pins against 4906 in the layout: pass
  check tmu lef pin places: 4906 pins on the layout's layer, edge and box: pass
  check tmu lef supply VDD: 34 on M1, 34 on M2, 252 on M8, 74 on M9, the layout's pin on M1/M2/M8/M9: pass
  check liberty tmu_TT.lib: tmu_TT/tmu loads with 4906 pins and 9642 arc sets: pass
  check tmu_part lef pin places: 2060 pins on the layout's layer, edge and box: pass
  check liberty tmu_part_FF.lib: tmu_part_FF/tmu_part loads with 2060 pins and 4122 arc sets: pass
  check sdc tmu_func.sdc: 0 constraints match nothing, clk at 1000.0 ps, scan_en at 0 (setup 8.4 ps, hold 13.9 ps at SS on the netlist and views): pass
  check sdc tmu_shift.sdc: 0 constraints match nothing, clk at 10000.0 ps, scan_en at 1 (setup 5668.5 ps, hold 13.9 ps at SS on the netlist and views): pass
  check gds partitions: 4 instances of tmu_part under tmu, its layout drawn: pass
  check gds extent: (0.000, -0.027) to (222.912, 252.747) um, the abstract's (0.000, -0.027) to (222.912, 252.747): pass
  PASS: abstracts, timing views and GDS agree with the layouts

Run 030's manifest names ``commit e099d3d, with changes``: the working
copy's one change was ``runs/signoff.csv``, which the run's sign-off wrote.
Run 031's names ``commit 5055dc7``.

With the abstract's pin ``core_rd_data[5]`` taken out, and in a second copy
with ``core_wr_data[7]`` moved from M3 to M5, it failed as it should::

  check tmu lef pins: 4905 signal pins against 4906 in the layout, missing core_rd_data[5]: FAIL
  check tmu lef pin places: 4905 pins on the layout's layer, edge and box, 1 not: core_wr_data[7] (M5 north against M3 north): FAIL

It also failed on a timing model cut short, on the partition's GDS given as
the top's, on a copy of ``tmu_func.sdc`` that names ``scan_enable``, and on
``tmu_shift.sdc`` given as the ``func`` constraints. The slacks in the SDC
lines are for information only, since sign-off and the flat run judge timing.

Outline and partitions
----------------------

The block is 222.912 x 252.72 um, with its origin at the south-west corner,
and its outline is fixed at RTL freeze (commit e35c7ca). The spine is the
strip from x = 60.48 to 162.432 um, the centre channel runs from y = 120.96
to 129.60 um, and a strip from y = 250.56 um to the north edge carries the
clock's north bar over the north copies. The partition abstract (60.48 x
120.96 um) is placed four times as two mirrored pairs, in ring order:

==============  ==============  ===========  ==================
instance        place           orientation  lower left (um)
==============  ==============  ===========  ==================
``u_part0``     north-west      R0           0, 129.60
``u_part1``     north-east      MY           162.432, 129.60
``u_part2``     south-east      R180         162.432, 0
``u_part3``     south-west      MX           0, 0
==============  ==============  ===========  ==================

Pins
----

Every signal pin sits on the block's edge. Every port budget counts from
the mean clock arrival at the block's registers, with 30 ps of setup
uncertainty, and the minimum delay at every port is 0 ps, so the block
holds its inputs against a change right at the clock. Inputs are timed with
a ``BUFx2_ASAP7_75t_R`` driver and outputs with a 5 fF load. The budgets
below are those of ``func``. In ``shift`` every port has 4,000 ps each way.

==================  =============================================  =====  =====  ==========  ============
interface           ports                                          pins   edge   layers      in / out (ps)
==================  =============================================  =====  =====  ==========  ============
clock               ``clk``                                        1      north  M7
reset               ``rst_n``                                      1      north  M3          650 / -
read operations     ``core_rd_op_valid``, ``_ready``, ``_data``,   194    north  M3 M5 M7    650 / 650
                    ``_pred``
read data           ``core_rd_valid``, ``core_rd_data``            1,025  north  M3 M5 M7    - / 650
write operations    ``core_wr_op_valid``, ``_ready``, ``_data``,   194    north  M3 M5 M7    650 / 650
                    ``_pred``
write data          ``core_wr_data``                               1,024  north  M3 M5 M7    650 / -
accumulate control  ``acc_active``, ``acc_slot``                   2      south  M5, M3      450 / 450
accumulate read     ``acc_rd_valid``, ``acc_rd_row``,              1,056  south  M3 M5 M7    450 / 450
                    ``acc_rd_data``
accumulate write    ``acc_wr_valid``, ``acc_wr_row``,              1,184  south  M3 M5 M7    450 / -
                    ``acc_wr_mask``, ``acc_wr_data``
scan enable         ``scan_en``                                    1      west   M6          650 / -
scan data           ``scan_in``, ``scan_out``                      224    west,  M4 M6       650 / 650
                                                                          east
==================  =============================================  =====  =====  ==========  ============

The north edge carries 2,439 pins and the south edge 2,242, on every second
track of M3, M5 and M7 over the spine (x = 60.98 to 161.93 um). ``clk``
is the M7 pin at x = 111.44 um, next to the die's centre line, and
``rst_n`` sits beside it. The west end of the channel carries 113 pins and
the east end 112, at y = 121.47 to 129.10 um. The
`top layout guide <flow_top.rst>`_ (Pins) gives their order. The core
interface leaves the block 320 ps, so a north register has nothing but a
port buffer between it and its pin, and ``core_*_ready`` comes straight
from a register. The scan ports are idle in ``func`` and timed there like
the core interface.

The accumulate engine must keep this contract.

- It raises ``acc_active`` to ask for bank cycles. While it is high, moves
  take one slice every two cycles each way.
- ``acc_slot`` high in cycle X permits one request in cycle X+1, which the
  engine drives from a register. The grant arrives too late in cycle X for an
  answer in the same cycle.
- A request in a cycle that does not follow a grant, in a cycle with
  ``rst_n`` low, or in the cycle after one with ``rst_n`` low, is ignored.
- A request in cycle Q reaches the banks at the edge ending Q+3, and its read
  data is on ``acc_rd_data`` in cycle Q+6.
- The data is in stored order, 256 bits a partition, as the interface
  document maps it.

Partition port budgets
----------------------

The partition's ports are budgeted in ``constraints/tmu_part.sdc``, and its
timing models carry them into the top's run. Every partition input goes to
a register and every output comes from one, so the part of the cycle that
the partition does not leave to the top is its own, less 30 ps of
uncertainty.

===================================  =========  =====  =====  ======  ================================
ports                                edge (R0)  in     out    inside  derivation
===================================  =========  =====  =====  ======  ================================
``cmd_rd_*``, ``cmd_wr_*``,          east       500    500    470     a read crosses about 350 um of
``wr_data``, ``wr_pred``,                                             spine and the coarse rotator in
``rd_data``, ``acc_*``                                                the top's 500 ps with 42 ps to
                                                                      spare, a write 330 um with 126
``ring_*``                           east       550    550    420     a link of at most 105 um takes
                                                                      84 ps of the 130 ps left,
                                                                      1,000 - 30 - 2 x 420
``rst_n``, ``part_id``               south      500    -      470     the spine side's budget, and
                                                                      ``part_id`` is tied at the top
``scan_en``                          south      500    -      470     held at 0 in ``func``, keeps
                                                                      the spine side's budget
``scan_in``, ``scan_out``            south      750    750    220     the top's port, its buffer and
                                                                      the H-tree's skew leave about
                                                                      250 ps, and at 500 ps both
                                                                      sides missed (run 015)
every port, ``shift``                           4,000  4,000  5,970   the 10 ns shift cycle
===================================  =========  =====  =====  ======  ================================

The specification (Timing budgets, Spine wire and Ring) derives these
figures. ``clk`` is the partition's H-tree tap on its channel edge and has
no budget.

Clock
-----

``clk`` drives a scripted H-tree on M6 and M7: an M6 bar at the spine's
north end, M7 legs over the north partitions' strips beside the spine, and
M6 bars in the centre channel to five taps. Four taps are the partitions'
``clk`` pins and the fifth starts the spine's own tree at the block's
centre. The block has one clock domain. No other clock enters the block, no
clock leaves it, and the ``shift`` mode runs the same ``clk`` at 100 MHz.

=============================  ===========================  ==========  =================================
item                           figure                       limit       source
=============================  ===========================  ==========  =================================
``clk`` pin                    M7, north edge,                          ``final.def``, run 030
                               x = 111.44 um
insertion, SS                  269.1 to 358.1 ps            600 ps      ``make handoff``, run 030
insertion, TT                  211.2 to 280.7 ps                        ``make handoff``, run 030
insertion, FF                  173.8 to 244.2 ps                        ``make handoff``, run 030
insertion, SS, with the        281.5 to 375.4 ps            600 ps      clock report, run 030
port's driving cell
tap arrivals, SS               141.4 to 152.5 ps,           15 ps       clock report, run 030
                               spread 11.1 ps
skew between registers         79.4 ps                      100 ps      clock report, run 030
joined by a path, SS
shift frequency                100 MHz
=============================  ===========================  ==========  =================================

Insertion is the rising clock's arrival at the registers, earliest to
latest, counted from the ``clk`` pin with the partitions' own trees taken
from their timing views and with 5% derates. The figures of
``make handoff`` come from its timing sessions (``logs/timing_*.log``),
which leave out the ``BUFx2`` that the constraints put in front of ``clk``.
The timing models refer their arcs to the ``clk`` pin, so they include this
insertion. The port budgets count from the mean clock arrival at the
block's registers instead. Your clock tree must therefore deliver ``clk``
to the pin early by the insertion that the model reports, so that the
block's registers and yours see the same edge.

Reset
-----

``rst_n`` has no synchronizer inside the block. Drive it from a register on
``clk``. Let R be any cycle with ``rst_n`` low and H the first cycle with
``rst_n`` high after it.

========================================  ==================================================
item                                      behaviour
========================================  ==================================================
kind                                      synchronous, active low, sampled at every edge of
                                          ``clk``
length                                    any, one cycle included
writes accepted in R-3 or earlier         written
writes accepted in R-2 and R-1            dropped
reads accepted in R-8 or earlier          delivered, the last in R+1
reads accepted in R-7 to R-1              never delivered
accumulate requests in R-1 or earlier     reach the banks
accumulate read data due in R+2 or later  zero
accumulate requests in R and R+1          ignored
``core_rd_valid``                         low from R+2 until the first delivery of an
                                          operation accepted after the reset
rounding and saturation modes             back to 0
tile array                                not cleared
``core_*_ready``, ``acc_slot``            rise in H+4 at the earliest, so no port accepts a
                                          transfer before H+4
========================================  ==================================================

The interface document (Reset, Ready) gives the exact rules.

Scan
----

Every flop is a scan flop, on 112 chains of at most 250 flops, 19,736 flops
in all. The chains are stitched in the layout. ``scan_out`` is tied low in
the RTL netlist and driven only in the layout's netlists. A chain with an
odd number of flops inverts, because the kit's scan flops have only a
``QN`` output.

=============  ===========  =========================  ==========  =========
chains         bits         place                      flops a     inverting
                                                       chain
=============  ===========  =========================  ==========  =========
spine          0 to 31      0 to 15 at the west end,   188 or 189  12 of 32
                            16 to 31 at the east end
``u_part0``    32 to 51     west end                   171 or 172  13 of 20
``u_part1``    52 to 71     east end                   171 or 172  13 of 20
``u_part2``    72 to 91     east end                   171 or 172  13 of 20
``u_part3``    92 to 111    west end                   171 or 172  13 of 20
=============  ===========  =========================  ==========  =========

Each chain bit is one ``scan_in`` and one ``scan_out`` pin.
``scan_en`` enters at the west end. It must be high in the ``shift`` mode,
which runs ``clk`` at 100 MHz with 4,000 ps budgets at every port, and held
low in ``func``, where ``tmu_func.sdc`` sets it to 0. The spine's chain
lengths and ends are in ``build/tmu/reports/scan_chains.txt``, and the
inverting chains are those that the scan shift test reports (`verification
document <verification.rst>`_). The scan shift simulation passes on all 112
chains of the routed netlists (run 030).

Power and supply
----------------

The partitions bring their VDD and VSS pins up to M6, and the top joins
them through M7 to its own grid of dense M8 and M9 straps. The block's
supply pins are its 74 M9 straps of each rail, a pair every 3.0 um.

Feed the block from power bumps on a 40 um grid, with VDD and VSS
alternating like the squares of a chessboard, and give each bump a pad at
least 16 um square. A pad must join every M9 strap of its own rail that
runs under it, five or six of them, along the pad's whole length. Place the
grid as the static drop check does, with bump centres at x = 11.456 + 40i
and y = 6.36 + 40j um in the block's coordinates, VDD where i + j is even.
Each rail then has 21 bumps over the block, which carry 18.7 mA each on
average. ``signoff/tmu.toml`` feeds each rail at the points of its pads on
the straps, as ``scripts/feed_points.py build/tmu/final.def 40 --pad 16``
lists them.

The static drop may reach 3% of the 0.7 V supply on each rail, shared as
0.6% inside a partition and 2.4% at the top, because the two add.

=======================================  ===========  ===========  ======  ==================
level                                    VDD          VSS          limit   run
=======================================  ===========  ===========  ======  ==================
partition, the worse rail                0.41%        0.41%        0.6%    030, sign-off
top, bumps on a 40 um grid               2.135%       2.137%       2.4%    030, sign-off
both levels                              2.55%        2.55%        3%      sum of the above
=======================================  ===========  ===========  ======  ==================

The top's figures were measured on the routed layout of run 030 with these
bumps, and run 021's layout read the same 2.14%. The pad sets the pitch, because M9 is thin and a feed point one
strap wide spreads its current through a large resistance. Fed at single
points on the straps, the top read 2.62% (VDD) and 2.49% (VSS) with the
points at most 35 um apart on each rail, and 3.24% and 2.90% at 50 um. With
16 um pads on a 50 um grid it read 2.62% and 2.60%, which fails. The drop
also moves with the grid's place on the block: with bump centres at
x = 10 + 40i and y = 25 + 40j um instead, the top read 2.24% and 2.17%.

The worst points lie in the partitions, and most of their drop is in the
partitions' own M6 pins. The check draws a partition's current (84 mA on
each rail) at the middle of each of its 23 M6 pin straps, so each strap's
share runs along the strap from the nearest M7 crossings, 2.2 to 3.2 um
away. On the strap that carries most, that segment drops 8.7 mV of the
top's 15.0 mV (run 021's voltage map).

The power comes from the sign-off runs, on the routed netlists with their
extracted wires, at TT with the activity of the bench's workload run
(2,744 ns at 1 GHz). It rests on the bank's typical-only model and is an
estimate.

================================  ======  ===========================================
part                              mW      run
================================  ======  ===========================================
top's own cells, spine and tree   36.3    030 (``build/signoff/tmu/report.json``,
                                          the block less its four partitions)
one partition                     58.9    030 (``runs/signoff.csv``)
of which its four banks           46.4    030 (``build/signoff/tmu_part/report.json``)
block, top and four partitions    271.9   030 (``runs/signoff.csv``)
================================  ======  ===========================================

The banks draw 11.6 mW each here, against the 6 mW at full activity that
the specification took for its first estimate of 172 mW.

Keep-outs and layers
--------------------

The block has no margin inside its outline, because its die is its core
and its pins lie on the edge. Keep your cells, wires and fill out of the outline.
The abstract also shows the few nm by which the block's wire ends and
straps stand past the north and south edges (to y = -0.027 and 252.747 um),
and your shapes must keep their spacing from these as well.

=========  ===========================================  =============================
layer      use inside the block                         over the block
=========  ===========================================  =============================
M1, M2     cell pins, rails, signals (M2)               blocked
M3 to M6   signals, the spine's clock trees, the        blocked
           partitions' supply (M5, M6)
M7         signals, the H-tree's legs, supply straps    blocked
M8         supply straps                                blocked, VDD and VSS pins
M9         supply straps, the block's supply pins       blocked, VDD and VSS pins
=========  ===========================================  =============================

No layer of the kit is free over the block. Join its supply on the M9
straps from above, and route your own signals around it.

Timing models against flat timing
---------------------------------

``make tmu-model-check`` times the routed top twice in each mode: once with
the partition's Liberty views, as the top's run and your chip run do, and
once flat, with both levels' netlists and extracted wires. It compares the
worst slack at every port bus and at the worst internal paths and fails on
a difference over 10 ps, the hold uncertainty of the constraints. Both
sessions count the port budgets from one register, the one that the views
session takes as nearest the mean clock arrival: over both levels'
registers the mean lies earlier (13 ps at FF in ``func``), which is a
matter of the constraints' reference and not of the model, and the flat
session prints its own reference beside the table.

Both sessions run in the layout's timer. The open timer (``sta``) gives
the registers behind a clock gate whose test enable the mode holds at 1
no rising clock, so that in ``shift`` its flat session left 2,336 of a
copy's 3,431 registers untimed while the views time them; on run 030 that
read as a difference of up to 30.1 ps into the copies (run 032). If you
time the views in a timer of your own in ``shift``, see that it clocks
those registers. On the layouts of run 031 (the same figures as run 030),
run 032:

=====================================  ==========  ==========  ==========
largest difference, flat less views    setup SS    hold SS     hold FF
=====================================  ==========  ==========  ==========
``func``, port buses                   0.6 ps      0.3 ps      -0.2 ps
``func``, spine registers              0.0 ps      0.0 ps      0.0 ps
``func``, into a partition copy        0.0 to      -0.1 ps     0.0 ps
                                       0.1 ps
``func``, out of a partition copy      0.1 to      0.3 ps      0.0 to
                                       0.2 ps                  0.1 ps
``shift``, port buses                  0.6 ps      0.3 ps      -0.2 ps
``shift``, into a partition copy       0.0 to      -0.1 ps     0.0 ps
                                       0.1 ps
``shift``, out of a partition copy     0.0 to      0.3 ps      0.0 to
                                       0.2 ps                  0.1 ps
=====================================  ==========  ==========  ==========

Both modes pass. The views' arcs do not depend on the mode: views
written with ``scan_en`` held at 0 or at 1 gave the same arcs as the
mode-free ones (run 032), so one set serves both modes. The layout's
timer reads setup about 10 ps worse than the open timer on the same
wires; the table compares the two sessions of one timer.

Open items
----------

Both levels sign off (runs 030 and 031), and ``signoff/pending`` is
empty. These stand open as limits or gaps of the hand-off itself.

- Hold is met with little to spare: +4.1 ps at FF in the top's sign-off
  and +1.9 ps in flat ``func`` timing (run 030), on spine scan paths.
- The static drop meets the top's 2.4% only with the bumps placed as
  stated above; moved by 10 to 20 um it read 2.24% (run 021). M7 pairs at
  half the pitch over the partitions read 0.76% (run 024) but are not in
  the flow.
- The SPEF of each level comes from the kit's one set of extraction rules,
  so SS, TT and FF share it.
- ``tmu_func.sdc`` and ``tmu_shift.sdc`` source the sign-off helper
  (``/opt/signoff/sdc.tcl``) for the mean clock arrival, as
  ``constraints/tmu.sdc`` does. Where you time the block without it, you
  must replace ``at_mean_arrival clk`` by a reference of your own.
- The power and the timing of the banks rest on the bank's typical-only
  model.
- The top's views follow ``build/tmu/final.*``. A new layout of the top
  needs ``make handoff`` again. The views were built and checked on run
  030's layouts, and again on run 031's at commit 5055dc7.
