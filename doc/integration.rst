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

Release 1.2 has one layout, laid out at 937.5 ps and signed off at two speed
grades, ``g1000`` (1.0 GHz) and ``g1067`` (1.0667 GHz). Parts are binned at
test, so you take the same views for either grade and choose the grade's
constraints (see `Speed grades`_). The RTL is that of release 1.1.
Release 1.2 is commit 13e2c27. Run 036 is ``make signoff
SIGNOFF_RELEASE=1`` from a clean clone of it: both levels give SIGNOFF
PASS at both grades, the partition with 28 checks and the top with 29, and
again with the release bars, and the project's own checks pass, flat
``func`` timing at both grades among them. The views below come from ``make
handoff`` on run 036's build, and every figure names the run that made it.
Run 036's layouts are run 035's but for the Vt of 99 delay cells on the
top's core input paths (same places and wires), so the figures of run 035
that depend only on places, wires and the clock tree (insertion, tap
arrivals, the bumps' feed points) hold for run 036.

Release 1.1 (commit e099d3d) was signed off at 1.0 GHz alone, in runs 030
and 031.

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
     - ``make tmu-gds`` (``flow/tmu/stream.py``), run 036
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
     - ``make tmu-final`` (``flow/tmu/final.tcl``), run 036
   * - ``top/tmu_func_g1000.sdc``, ``tmu_func_g1067.sdc``,
       ``tmu_shift.sdc``
     - constraints of each mode and grade in plain SDC, which read no other
       file, with every port budget referred to one register's clock pin
     - ``flow/tmu/handoff_constraints.tcl``, run 036
   * - ``tmu_part/tmu_part.lef``, ``tmu_part_SS.lib``, ``_TT.lib``,
       ``_FF.lib``
     - the partition's abstract and timing models, as the top's run reads
       them
     - ``make tmu_part-views`` (``flow/tmu_part/views.tcl``), run 036
   * - ``tmu_part/tmu_part.v``, ``tmu_part.spef``
     - the partition's routed netlist and extracted wires, read once for
       each copy in flat timing
     - ``make tmu_part-route``, run 036
   * - ``htree/htree.def``, ``htree.log``
     - the H-tree alone on the placed top (see the `top layout guide
       <flow_top.rst>`_, Clock tree)
     - ``make handoff-htree``

``manifest.txt`` lists the sum of every view and the commit it was built
at. The kit has one set of extraction rules, so ``tmu.spef`` serves SS, TT
and FF alike, and so does the partition's SPEF. The timing models are
written without the ports' driving cell and with ``scan_en`` free, so they
hold the shift arcs as well as the functional ones. Views written with
``scan_en`` held in either mode gave the same arcs (run 032). The Liberty
views and the LEF are the same at both grades, and only the SDC changes.

Each SDC sources nothing. Its comment lines state its mode, its grade and
the clock period, and its commands set the units to ps and fF, the clock
tree as built (propagated clock) and every port budget with
``-reference_pin`` to the clock pin of one named register. That register
is the top's register nearest the mean clock arrival at every corner, so
each corner times the budgets from that register's own arrival. Insertion
differs by about 100 ps between SS and FF, and one stated latency would
be wrong by that much at the other corner. On release 1.1's layout the
``func`` reference was ``u_core_port.wr_op_pred_q[70]``. On run 035's
and run 036's layouts both ``func`` files name
``u_core_port.gen_group[0].rotated_q[153]$_DFF_P_/CLK``, which lies
within 0.1 ps of the mean at SS, TT and FF. In ``shift`` the open timer
gives no rising clock to the registers behind a clock gate whose test
enable the mode holds at 1. It clocks only the 262 of the top's 6,028
registers that sit outside those gates, so the ``shift`` reference is
chosen among them.

If you time the block in the layout's timer, note that it counts
``-reference_pin`` from the register's early clock arrival (run 032). With
these files on release 1.1's top it read the ``func`` outputs about 20 ps
worse on setup than the open timer, and worse on hold as well. Both err on
the safe side.

The abstract blocks every layer from M1 to M9 over the whole block, pins
aside. Its supply pins hold the 74 M9 straps of each rail, which are the
block's supply pins in the layout, and the 84 M8 straps below them, which
the abstract adds to the pins. The short M1, M2 and M8 shapes that the
power grid leaves on the pins at the west and east edges come along.

``make handoff`` ends with ``scripts/handoff_check.py``. It fails unless
each level's abstract has the layout's pins in name, layer, edge and shape,
the top's supply pins hold M8 and M9, every timing model loads in an STA
session with exactly its abstract's pins, and the GDS has ``tmu`` as its
only top cell, four ``tmu_part`` copies and the abstract's extent. It reads
each of the three SDCs twice. As text, a file fails when it sources or
reads another file, lacks its mode line or its grade line, has a name
without its grade, or states a period other than the one that
``constraints/grade.tcl`` gives for its grade (10,000 ps for ``shift``).
On ``tmu.v`` with the partition's slow view and ``tmu.spef``, a file fails
when a constraint matches nothing, when ``clk`` is not at the stated
period, when ``scan_en`` is not held at the mode's value (0 in ``func``, 1 in
``shift``), or when a reference
pin is not the clock pin of a register. On release 1.1's views of run 030
the checks other than those of the SDCs gave (excerpt), and on those of
run 031, built at commit 5055dc7, the same lines::

  check tmu lef pins: 4906 signal pins against 4906 in the layout: pass
  check tmu lef pin places: 4906 pins on the layout's layer, edge and box: pass
  check tmu lef supply VDD: 34 on M1, 34 on M2, 252 on M8, 74 on M9, the layout's pin on M1/M2/M8/M9: pass
  check liberty tmu_TT.lib: tmu_TT/tmu loads with 4906 pins and 9642 arc sets: pass
  check tmu_part lef pin places: 2060 pins on the layout's layer, edge and box: pass
  check liberty tmu_part_FF.lib: tmu_part_FF/tmu_part loads with 2060 pins and 4122 arc sets: pass
  check gds partitions: 4 instances of tmu_part under tmu, its layout drawn: pass
  check gds extent: (0.000, -0.027) to (222.912, 252.747) um, the abstract's (0.000, -0.027) to (222.912, 252.747): pass
  PASS: abstracts, timing views and GDS agree with the layouts

Run 030's manifest names ``commit e099d3d, with changes``: the working
copy's one change was ``runs/signoff.csv``, which the run's sign-off wrote.
Run 031's names ``commit 5055dc7``.

On run 036's layout (commit 13e2c27) the SDC checks gave (excerpt)::

  check sdc tmu_func_g1000.sdc text: sources no file; mode func, grade g1000, 1000.0 ps stated: pass
  check: reference u_core_port.gen_group[0].rotated_q[153]$_DFF_P_/CLK found, register clock pin
  check sdc tmu_func_g1000.sdc: 0 constraints or references match nothing, clk at 1000.0 ps (want 1000.0), scan_en at 0 (setup 68.6 ps, hold 13.8 ps at SS on the netlist and views): pass
  check sdc tmu_func_g1067.sdc text: sources no file; mode func, grade g1067, 937.5 ps stated: pass
  check sdc tmu_func_g1067.sdc: 0 constraints or references match nothing, clk at 937.5 ps (want 937.5), scan_en at 0 (setup 6.1 ps, hold 13.8 ps at SS on the netlist and views): pass
  check sdc tmu_shift.sdc text: sources no file; mode shift, grade every grade (g1000, g1067), 10000.0 ps stated: pass
  check: reference u_front_end.cmd_rd_pred[1]$_DFF_P_/CLK found, register clock pin
  check sdc tmu_shift.sdc: 0 constraints or references match nothing, clk at 10000.0 ps (want 10000.0), scan_en at 1 (setup 5716.1 ps, hold 35.2 ps at SS on the netlist and views): pass
  PASS: abstracts, timing views and GDS agree with the layouts

With the abstract's pin ``core_rd_data[5]`` taken out, and in a second copy
with ``core_wr_data[7]`` moved from M3 to M5, it failed as it should::

  check tmu lef pins: 4905 signal pins against 4906 in the layout, missing core_rd_data[5]: FAIL
  check tmu lef pin places: 4905 pins on the layout's layer, edge and box, 1 not: core_wr_data[7] (M5 north against M3 north): FAIL

It also failed on a timing model cut short, on the partition's GDS given as
the top's, and on release 1.1's ``func`` constraints with ``scan_enable``
in place of ``scan_en``. Each SDC check failed on a copy made bad for it:
one that sources a file, one without its mode line, one without its grade
line, one that states another period, and one whose reference pin is not
a register's clock pin. The slacks in the SDC lines are for information
only, since sign-off and the flat run judge timing.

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
interface leaves the block 320 ps at ``g1000`` and 257.5 ps at ``g1067``,
after the 30 ps of setup uncertainty, so a north register has nothing but
a port buffer between it and its pin, and ``core_*_ready`` comes straight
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

Speed grades
------------

The block comes in two speed grades of one layout. The layout is built at
the faster grade's period and signed off at both periods, and parts are
binned at test. Every reader of the period takes it from
``constraints/grade.tcl``, and the sign-off runs of each grade are named
after it (``tmu-g1067``, ``tmu_part-g1067``).

=========  ==========  ==================  ===========================
grade      clock       ``func`` period     constraints
=========  ==========  ==================  ===========================
``g1000``  1.0 GHz     1,000 ps            ``top/tmu_func_g1000.sdc``
``g1067``  1.0667 GHz  937.5 ps            ``top/tmu_func_g1067.sdc``
both       100 MHz     10,000 ps in        ``top/tmu_shift.sdc``
                       ``shift``
=========  ==========  ==================  ===========================

The ``g1067`` clock is one eighth of an LPDDR5X-8533 pin rate. The port
budgets are the same absolute figures at both grades, so the 62.5 ps that
the faster grade takes come out of the block's own part of each path. The
table gives that part at each grade, before and after the 30 ps of setup
uncertainty.

===================================  ===========  =================  =================
ports                                budget (ps)  inside at          inside at
                                                  ``g1000`` (ps)     ``g1067`` (ps)
===================================  ===========  =================  =================
top, core interface, ``rst_n`` and   650          350 / 320          287.5 / 257.5
idle scan ports
top, accumulate port                 450          550 / 520          487.5 / 457.5
partition, spine side, ``rst_n``,    500          500 / 470          437.5 / 407.5
``part_id``, ``scan_en``
partition, ring                      550          450 / 420          387.5 / 357.5
partition, scan data                 750          250 / 220          187.5 / 157.5
every port, ``shift``                4,000        6,000 / 5,970      6,000 / 5,970
===================================  ===========  =================  =================

The partition's scan chains start and end beside its scan pins, so its scan
ports meet the 157.5 ps at ``g1067`` (run 033). A ring link between two
copies gets what the two copies leave, 130 ps at ``g1000`` and 192.5 ps at
``g1067``.

Run 036 timed the one layout at both grades. Flat timing is the project's
own run in the open timer, with both levels' netlists and extracted wires.
The ``shift`` mode runs at one period at both grades, so its figures serve
both. Its flat run is repeated in the layout's timer, which also clocks the
registers behind a clock gate whose test enable the mode holds at 1.

========================================  =======================  =======================  =====
check                                     ``g1000``                ``g1067``                run
========================================  =======================  =======================  =====
partition sign-off                        SIGNOFF PASS, 28 checks  SIGNOFF PASS, 28 checks  036
partition release bars                    SIGNOFF PASS, 29 checks  SIGNOFF PASS, 29 checks  036
partition setup at SS                     +62.6 ps                 +0.1 ps                  036
partition hold at FF                      +4.4 ps                  +4.4 ps                  036
top sign-off                              SIGNOFF PASS, 29 checks  SIGNOFF PASS, 29 checks  036
top release bars                          SIGNOFF PASS, 30 checks  SIGNOFF PASS, 30 checks  036
top setup at SS                           +65.8 ps                 +3.3 ps                  036
top hold at FF                            +2.75 ps                 +2.75 ps                 036
flat ``func`` setup at SS                 +63.7 ps                 +1.2 ps                  036
flat ``func`` hold at SS                  +13.8 ps                 +13.8 ps                 036
flat ``func`` hold at FF                  +3.0 ps                  +3.0 ps                  036
flat ``shift`` setup at SS                +5,705.6 ps              +5,705.6 ps              036
flat ``shift`` hold at SS                 +37.8 ps                 +37.8 ps                 036
flat ``shift`` hold at FF                 +6.2 ps                  +6.2 ps                  036
flat ``shift`` hold at SS, layout's       +13.9 ps                 +13.9 ps                 036
timer
flat ``shift`` hold at FF, layout's       +3.1 ps                  +3.1 ps                  036
timer
========================================  =======================  =======================  =====

The north port's output registers are SLVT cells, which the faster grade
needs, as do 42 of the delay cells on the core inputs' paths (48 more are
LVT), and SLVT makes up 11.0% of the top's cells against the limit of 32%.
Hold cells take 9.9% of the top's cell area against 10%, and the widest
channel is 8.64 um against 12 um (run 036).

The flat run counts the port budgets from the register nearest the mean
clock arrival over both levels' registers. At ``g1067`` that is the clock
pin ``CLK`` of ``u_part0/write_data_a3[57]``, which the clock reaches at
308.5 ps at SS (mean 308.0 ps) and at 191.4 ps at FF (mean 191.8 ps). The
miss at ``g1067`` is on one core input, described under `Open items`_.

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
``clk`` pin                    M7, north edge,                          ``final.def``, run 035
                               x = 111.44 um
insertion, SS                  256.0 to 335.8 ps               600 ps      ``make handoff``, run 035
insertion, TT                  203.9 to 257.7 ps                           ``make handoff``, run 035
insertion, FF                  174.2 to 222.4 ps                           ``make handoff``, run 035
insertion, SS, with the        268.9 to 353.5 ps            600 ps      clock report, run 035
port's driving cell
tap arrivals, SS               142.3 to 147.8 ps,           15 ps       clock report, run 035
                               spread 5.5 ps
skew between registers         74.1 ps                      100 ps      clock report, run 035
joined by a path, SS
``func`` frequency             1.0 GHz (``g1000``),                     ``constraints/grade.tcl``
                               1.0667 GHz (``g1067``)
shift frequency                100 MHz                                  ``constraints/grade.tcl``
=============================  ===========================  ==========  =================================

The clock report of run 035 gave these tap arrivals at SS.

=============================  ==========
tap                            arrival
=============================  ==========
``u_part0/clk``                147.8 ps
``u_part1/clk``                145.5 ps
``u_part2/clk``                145.3 ps
``u_part3/clk``                147.7 ps
spine tap                      142.3 ps
=============================  ==========

The spine tap leads the partitions' taps on purpose. Below their taps the
spine's registers come later than the partitions' on average, so the
H-tree script sizes the tap drivers for a lead of 10 ps at SS
(``htree_spine_lead``, run 033), and the spread stays within the 15 ps.

Insertion is the rising clock's arrival at the registers, earliest to
latest, counted from the ``clk`` pin with the partitions' own trees taken
from their timing views and with 5% derates. The figures of
``make handoff`` come from its timing sessions (``logs/timing_*.log``),
which leave out the ``BUFx2`` that the constraints put in front of ``clk``.
The timing models refer their arcs to the ``clk`` pin, so they include this
insertion. The port budgets count from the mean clock arrival at the
block's registers instead, which the hand-off SDCs give as the clock pin
of one register. Your clock tree must therefore deliver ``clk``
to the pin early by the insertion that the model reports, so that the
block's registers and yours see the same edge.

Reset
-----

``rst_n`` has no synchronizer inside the block. Drive it from a register on
``clk``. Let R be the first cycle of a reset (``rst_n`` low after a cycle
with ``rst_n`` high) and H the first cycle with ``rst_n`` high after it.

========================================  ==================================================
item                                      behaviour
========================================  ==================================================
kind                                      synchronous, active low, sampled at every edge of
                                          ``clk``
length                                    any, one cycle included; after power-up or a scan
                                          shift, hold ``rst_n`` low for at least two cycles;
                                          the outputs are defined from R+2 of that reset
writes accepted in R-3 or earlier         written
writes accepted in R-2 and R-1            dropped
reads accepted in R-8 or earlier          delivered, the last in R+1
reads accepted in R-7 to R-1              never delivered
accumulate requests in R-1 or earlier     reach the banks
accumulate read data due in R+2 or later  zero
accumulate requests in R to H             ignored
``core_rd_valid``                         low from R+2 until the first delivery of an
                                          operation accepted after the reset
rounding and saturation modes             back to 0
tile array                                not cleared
``core_*_ready``, ``acc_slot``            in the first cycle with ``rst_n`` low, may still
                                          be high by the Ready rule, but nothing is
                                          accepted; from the next cycle low until H+4, so
                                          no port accepts a transfer before H+4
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
``u_part0``    32 to 51     west end                   134 to 174  13 of 20
``u_part1``    52 to 71     east end                   134 to 174  13 of 20
``u_part2``    72 to 91     east end                   134 to 174  13 of 20
``u_part3``    92 to 111    west end                   134 to 174  13 of 20
=============  ===========  =========================  ==========  =========

Each chain bit is one ``scan_in`` and one ``scan_out`` pin.
``scan_en`` enters at the west end. It must be high in the ``shift`` mode,
which runs ``clk`` at 100 MHz with 4,000 ps budgets at every port, and held
low in ``func``, where both ``func`` SDCs set it to 0. The spine's chain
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
Each rail then has 21 bumps over the block. ``signoff/tmu.toml`` feeds each
rail at the points of its pads on the straps, as
``scripts/feed_points.py build/tmu/final.def 40 --pad 16`` lists them. With
``--shift DX DY`` the script lists the points of a grid moved by DX and DY
um, so you can check the drop for the bumps of your own package.

The static drop may reach 3% of the 0.7 V supply on each rail, shared as
0.6% inside a partition and 2.4% at the top, because the two add.

==========================  =================  =================  ======  ================
level and rail              ``g1000``          ``g1067``          limit   run
==========================  =================  =================  ======  ================
partition, the worse rail   0.413%             0.440%             0.6%    036, sign-off
top, VDD                    2.142%             2.283%             2.4%    035, sign-off
top, VSS                    2.144%             2.285%             2.4%    036, sign-off
both levels, the worse      2.56%              2.73%              3%      sum of the above
rail
==========================  =================  =================  ======  ================

The top's figures were measured on the routed layout of run 035 with these
bumps. Moved by 10 to 20 um, the grid read 2.24% at 1.0 GHz where it read
2.14% in place (run 021), a twentieth more. Scaled to this grade's 2.285%,
bumps moved that far would read about 2.39%, just under the 2.4%, so at
``g1067`` the grid may move by no more than that. This is an estimate by
scaling and was not measured: a run of the static drop alone with the grid
moved by 20 um in x and y left the partitions' current out, since that comes
in through the partition's own run.

The pad sets the pitch, because M9 is thin and a feed point one strap wide
spreads its current through a large resistance. On run 021's layout at
1.0 GHz, fed at single points on the straps, the top read 2.62% (VDD) and
2.49% (VSS) with the points at most 35 um apart on each rail, and 3.24% and
2.90% at 50 um. With 16 um pads on a 50 um grid it read 2.62% and 2.60%,
which fails. The drop also moves with the grid's place on the block. With
bump centres at x = 10 + 40i and y = 25 + 40j um instead, that layout
read 2.24% and 2.17%.

The worst points lie in the partitions, and most of their drop is in the
partitions' own M6 pins. The check draws a partition's current (84 mA on each
rail in run 021) at the middle of each of its 23 M6 pin straps, so each strap's share runs along
the strap from the nearest M7 crossings, 2.2 to 3.2 um away. On the strap
that carries most, that segment dropped 8.7 mV of the top's 15.0 mV in run
021's voltage map.

The power comes from the sign-off runs, on the routed netlists with their
extracted wires, at TT with the activity of the bench's workload run at
each grade's period (2,744 cycles). The sign-off takes each bank at 6.0 mW
at full activity at 1.0 GHz and at 6.4 mW at 1.0667 GHz. The figures rest
on the bank's typical-only model and are estimates.

================================  ============  ============  =====================================
part                              ``g1000``     ``g1067``     run
================================  ============  ============  =====================================
one partition                     59.1 mW       63.0 mW       036 (``runs/signoff.csv``)
of which its four banks           46.4 mW       49.4 mW       036 (``build/signoff/tmu_part-GRADE/report.json``)
block, top and four partitions    271.1 mW      288.9 mW      036 (``runs/signoff.csv``)
================================  ============  ============  =====================================

The banks draw 11.6 mW each at ``g1000`` and 12.35 mW at ``g1067``, against
the 6 mW at full activity that the specification took for its first
estimate of 172 mW.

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

``make tmu-model-check`` times the routed top twice for each mode and
grade: once with the partition's Liberty views, as the top's run and your
chip run do, and once flat, with both levels' netlists and extracted wires.
Both sessions read the hand-off SDC of the mode and grade
(``tmu_func_g1000.sdc``, ``tmu_func_g1067.sdc`` and ``tmu_shift.sdc``), so
both count the port budgets from the register that the file names, and the
flat session prints that register's arrival in both sessions. The check
compares the worst slack at every port bus and at the worst internal paths
and fails on a difference over 10 ps, the hold uncertainty of the
constraints. Both sessions run in the layout's timer, which clocks the
registers behind a clock gate in ``shift``. The open timer left most of a
copy's registers untimed in its flat ``shift`` session, which read as a
difference of up to 30.1 ps on release 1.1's layout (run 032). If you time
the views in a timer of your own in ``shift``, see that it clocks those
registers.

=====================  ==============
check                  run 036
=====================  ==============
``func``, ``g1000``    PASS
``func``, ``g1067``    PASS
``shift``              PASS
=====================  ==============

Both ``func`` checks gave the same differences, with the tables in
``build/tmu/reports/model_func_g1000.txt`` and ``model_func_g1067.txt``.
The core and accumulate port buses and ``rst_n`` show no difference at
the 0.1 ps that the tables print. The largest difference is 0.3 ps, on
``scan_out`` and on paths out of ``u_part3``.

=====================================  ==========  ==========  ==========
largest difference, flat less views,   setup SS    hold SS     hold FF
``func`` at either grade (run 036)
=====================================  ==========  ==========  ==========
port buses                             0.3 ps      0.2 ps      0.2 ps
spine registers                        0.0 ps      0.0 ps      0.0 ps
into a partition copy                  0.0 ps      0.0 ps      0.0 ps
out of a partition copy                0.2 to      0.1 to      0.2 ps
                                       0.3 ps      0.2 ps
=====================================  ==========  ==========  ==========

The views' arcs do not depend on the mode. Views written with ``scan_en``
held at 0 or at 1 gave the same arcs as the mode-free ones (run 032), so one
set serves both modes. The table compares two sessions of one timer. The
layout's timer counts the reference pin from its early clock arrival, so
its slacks differ from those of the open timer.

Open items
----------

These stand open at release 1.2, as misses, limits or gaps of the
hand-off.

- Setup at ``g1067`` is met with little to spare (run 036): +0.1 ps in
  the partition, +3.3 ps in the top's sign-off and +1.2 ps in flat
  ``func`` timing, on a scan input; the core inputs have +2.96 ps flat.
- Hold is met with little to spare at FF: +2.75 ps in the top's sign-off,
  +4.4 ps in the partition's, +3.0 ps in flat ``func`` timing and +3.1 ps in flat ``shift``
  timing in the layout's timer (run 036).
- Hold cells take 9.9% of the top's cell area against the 10% limit
  (run 036), so a later hold repair at the top has almost no room.
- The static drop meets the top's 2.4% only with the bumps placed as stated
  above, and both levels together reach 2.73% of the 3% at ``g1067``
  (run 035). On run 021's layout the grid moved by 10 to 20 um read
  2.24%. M7 pairs at half the pitch over the partitions read 0.76% (run
  024) but are not in the flow.
- The SPEF of each level comes from the kit's one set of extraction rules,
  so SS, TT and FF share it.
- The power and the timing of the banks rest on the bank's typical-only
  model.
- The top's views follow ``build/tmu/final.*``. A new layout of the top
  needs ``make handoff`` again. Release 1.1's views were built and checked
  on run 030's layouts, and again on run 031's at commit 5055dc7. Release
  1.2's come from run 036's layouts (``make handoff`` at commit 13e2c27).
