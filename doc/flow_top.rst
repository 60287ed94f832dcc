Smaltite-TMU top layout
=======================

The top ``tmu`` holds the spine and four copies of the hardened partition
``tmu_part``. The spine contains the operation front end, the coarse rotator
and the core and accumulate port registers. The copies ``u_part0`` to
``u_part3`` stand in ring order at the four corners, as two mirrored pairs
across the spine, with the centre channel between the north and south pairs.
The top's stages follow the partition's flow (see `the flow guide
<flow.rst>`_): one script per stage under ``flow/tmu/``, settings in
``flow/settings/tmu.tcl``, and make targets in ``flow/tmu.mk``, which the
``Makefile`` includes.

Running the top
---------------

Run every command from the top of the checkout. The build goes to
``build/tmu/``. The top runs beside the partition's flow, so give it its own
cores and threads, for example::

   taskset -c 11-14 make THREADS=4 tmu-place

Each target builds what it needs, including the partition up to placement,
whose views the top reads. To leave a partition build that is under way
alone, mark each of its results old with ``-o`` (``build/tmu_part/1_synth.v``
and ``build/tmu_part/2_floorplan.odb`` to ``build/tmu_part/6_place.odb``).

======================  ==================================================================  ========
target                  result                                                              time (s)
======================  ==================================================================  ========
``tmu-synth``           ``1_synth.v``, the top with the partition as a box                  4
``tmu-views``           the partition's views, its own or the top's (see below)             15
``tmu-floorplan``       ``2_floorplan.odb``: outline, partitions, tracks, pins, taps        4
``tmu-pdn``             ``3_pdn.odb`` and ``3_pdn.def``: power grid                         2
``tmu-scan``            ``4_scan.odb``: every flop swapped for its scan twin                1
``tmu-gpl``             ``5_gpl.odb``, ``.def``, ``.v``: global placement in bands          18
``tmu-place``           ``6_place.odb``, ``.def``, ``.v``: chains, repair, placement        26
``tmu-cts``             ``7_cts.odb``: H-tree and the spine's tree                          14
``tmu-repair``          ``8_repair.odb``: setup and hold repair behind the tree             16
``tmu-route``           ``9_route.odb``: global and detailed route, fill                    1,039
``tmu-eco``             ``10_eco.odb``: the routed layout's ECO stage                       19
``tmu-final``           ``final.def``, ``final.v``, ``final.spef``                          15
``tmu-gds``             ``final.gds``, with the partition's layout                          196
``tmu-clock-report``    tap spread, insertion, skew and layers of the routed top            90
``tmu-checks``          channel width and hold buffers of the routed top                    80
``tmu-flat``            flat timing of both levels, ``func`` at each grade and ``shift``
``tmu-modes``           ``reports/6_place_func_timing.txt`` and the ``shift`` one           3
``tmu-route-modes``     the same of the routed top on its extracted wires
``tmu-picture``         ``runs/tmu-placed.png``                                             3
``tmu-picture-routed``  ``runs/tmu-routed.png``: cells by unit, H-tree, pin edges
``tmu-early``           ``signoff run --early`` on ``6_place.def``                          169
``tmu-classes``         failing endpoints of a stage by path class (see below)
``tmu-run``             an analysis script (``SCRIPT``) with the top's environment
======================  ==================================================================  ========

The times were taken at 4 threads on cores 11 to 14 (commit 135962e and
the check scripts after it). Stages are keyed by content as in the
partition's flow, in ``build/tmu/key/``; the views' key holds the views
themselves, so new partition views rebuild the top.

``tmu-classes`` counts the failing endpoints of a stage by path class, as
the partition's ``tmu_part-classes`` does (see `the flow guide
<flow.rst>`_), with the top's classes: top and partition scan ports,
accumulate port, north port inputs and outputs, ring links, partition bank
reads and inputs, coarse rotator, core port registers, front end and the
other registers. It takes ``8_repair`` unless ``CLASS_STAGE`` names another
stage. ``make tmu-run SCRIPT=file.tcl`` runs a script in the layout tool with
the environment of the top's stages.

``tmu-picture-routed`` draws the routed top with
``flow/tmu/picture_routed.tcl``: the spine's cells coloured by unit
(``u_front_end`` green, ``u_core_port`` yellow, ``u_acc_port`` cyan), the
H-tree and its buffers in red, and a ruler with its pin count along each pin
edge of the partitions. A logic cell takes the unit of its nearest register
over signal nets of at most 40 pins, and repair, clock tree and tie cells
stay grey. The viewer draws highlights only with its window open, so it runs
offscreen, and ``flow/tmu/picture_routed.py`` then cuts the picture down to
64 colours.

Partition views
~~~~~~~~~~~~~~~

Where the partition's flow defines its hand-off views (``HANDOFF_VIEWS``), the
top reads them: ``build/tmu_part/handoff/tmu_part.lef`` and
``tmu_part_SS.lib`` and ``tmu_part_FF.lib``, and merges the partition's
``build/tmu_part/final.gds`` into its own. Otherwise ``tmu-views`` writes
views of the partition's latest database (placed, with its tree or routed)
with ``flow/tmu/part_views.tcl``: a LEF abstract and a Liberty timing model
at SS and at FF, each corner in a session of its own, from
``constraints/tmu_part.sdc`` less its ``set_driving_cell`` lines (the driver
would otherwise count into every arc). Behind the partition's tree its
constraints are read with the tree built, and a routed partition is timed
on its extracted wires. An abstract of an unrouted partition blocks M1 to M6
over its whole outline, pins aside.

Constraints and libraries
~~~~~~~~~~~~~~~~~~~~~~~~~

The top's stages read ``constraints/tmu.sdc`` in the ``func`` mode at the
layout's grade (``LAYOUT_GRADE``, 937.5 ps by default), so ``scan_en`` is
held at 0. Left free, as the partition's flow leaves it, it would be timed
at the ``func`` period into 6,028 spine flops and the partitions' own scan
trees, which only the 10 ns ``shift`` mode asks. ``tmu-modes`` reports both
modes. Repair may use SLVT cells besides RVT and LVT, for the repeaters and
trees of the long spine wires; synthesis keeps the kit's flavours.

Outline
-------

The outline is derived at run time from the partition's abstract and the
netlist, and the floorplan log prints each step.

The spine's width is set by the wires that cross its middle, between the
north and south halves. The script follows every net on a partition pin
through the spine's logic to the registers, ports and partitions at its
other end, and counts the nets that have ends in both halves. The north end
is the core ports with ``u_core_port`` and ``u_front_end``, the south end the
accumulate ports with ``u_acc_port``. Tied pins (``part_id``) do not count.

===============================================================  =======
crossing the middle of the spine                                 wires
===============================================================  =======
south partitions' write data and predicates, 2 x 288             576
south partitions' read data, 2 x 256                             512
south partitions' read predicates, 2 x 32                        64
commands shared by all four partitions, 34 read and 29 write     63
north partitions' accumulate ports, 2 x 560                      1,120
ring links between the halves, 2 x (216 + 192)                   816
``clk``, ``rst_n``, ``scan_en``                                  3
total                                                            3,154
===============================================================  =======

M3, M5 and M7 give 64.2 vertical tracks a micron. At two tracks a wire the
spine needs 98.20 um, which rounds up to 98.496 um, a whole number of
1.728 um steps (where the site width and the three vertical pitches meet).
``spine_extra_steps`` adds two steps, to 101.952 um: at 98.496 um the
detailed route left 825 and then 34 violations within 10 um of the copies
(runs 018 and 019), and with the two steps it closed (run 021).

The centre channel must be a whole number of rows (0.27 um), so that the
partitions, flush with the die's west, east and south edges, lie within the rows' core, and a
multiple of both the M4 and M6 pitches, so that the north copies keep their
horizontal pins on the tracks. These meet every 8.64 um, and 8.64 um is the
only such height within the 12 um channel limit. It holds the 113 scan pins
of each channel end (see `Pins`_) with room to spare.

=================  ==========================  =============================
item               size (um)                   from
=================  ==========================  =============================
partition          60.48 x 120.96              its abstract
spine              101.952                     3,154 crossing wires,
                                               two steps more
centre channel     8.64                        rows, M4 and M6 pitches
north strip        2.16                        eight rows for the H-tree's
                                               north bar over the copies
die                222.912 x 252.72            2 x 60.48 + 101.952,
                                               2 x 120.96 + 8.64 + 2.16
=================  ==========================  =============================

The specification's first estimate was 222.912 x 253.824 um, for a 60.48 um
partition, an estimated 3,250 crossing wires and an 11.904 um channel. The
die is the core, with no margin, and holds 936 rows (run 018). The north
strip of eight rows above the north copies holds a soft placement blockage
and lets the H-tree's north bar run on M6 out over the copies to the M7
legs (see `Clock tree`_).

Partitions
~~~~~~~~~~

The copies are found by their master and placed with ``place_macro`` at the
corners, fixed.

============  ==========  ===========  ================  ======================
instance      place       orientation  lower left (um)   signal pins on tracks
============  ==========  ===========  ================  ======================
``u_part0``   north-west  R0           0, 129.60         2,059 of 2,059
``u_part1``   north-east  MY           150.336, 129.60   2,059 of 2,059
``u_part2``   south-east  R180         150.336, 0        2,059 of 2,059
``u_part3``   south-west  MX           0, 0              2,059 of 2,059
============  ==========  ===========  ================  ======================

A flipped copy moves the partition's tracks by half a pitch: 24 nm on M4,
32 nm on M6 (both flipped in y) and 24 nm on M5 (flipped in x). Every routing
layer of the kit allows wires on its tracks only, and no single move of a
y-flipped copy puts both its M4 and its M6 pins back on the platform's tracks,
so ``place_macro`` refused it (MPL-0005). The top's tracks therefore follow
the copies: M4 and M6 tracks below the channel, and M5 tracks east of the
spine, are laid at the flipped copies' offsets. Where the two patterns meet,
tracks closer than a pitch are left out, so the seams leave a gap of 1.5 to 2
pitches.

Pins
~~~~

North and south pins sit on every second track of M3, M5 and M7 over the
spine, clear of the M7 supply straps, which leaves 2,560 slots on each edge.
The pins are spread evenly over the slots in this order, west to east:

- north (2,439 pins): the core data of the groups that the west partitions
  take unrotated (groups 0 and 3), each ``core_wr_data`` bit beside the
  ``core_rd_data`` bit of the same number and the predicates likewise; the
  read operation channel, ``rst_n`` and the write operation channel; then
  groups 2 and 1. ``clk`` takes the M7 slot nearest the die's centre line
  (x = 111.44 um) and ``rst_n`` sits beside it.
- south (2,242 pins): the accumulate data, masks, rows and valids of
  partitions 0 and 3, ``acc_active`` and ``acc_slot``, then partitions 2
  and 1.

The scan pins sit on every second track of M4 and M6 at both ends of the
channel, 140 slots at each end. A chain goes to the end beside the partition
that its ``scan_in`` reaches; the spine's 32 chains, which reach nothing until
they are stitched, are split 16 and 16. The west end takes ``scan_en`` and
113 pins in all, the east end 112.

Power grid
~~~~~~~~~~

=============  ==========================================================
layer          use
=============  ==========================================================
M1, M2         rails along the rows of the spine and the channel
M7             straps of 0.288 um over the whole die, VDD and VSS 0.192 um
               apart, a pair every 5.4 um; in the spine they take the rails
               by via stacks, over the partitions the partitions' M6 pins
M8, M9         straps of 0.96 um with 0.54 um gaps, a pair every 3.0 um, so
               that each rail has nearly a third of the layer; the M9
               straps are the block's supply pins
=============  ==========================================================

The kit's spacing table asks 1 um between wires of 1 um or more that run
side by side for 1.8 um, so the upper straps stay just under 1 um wide. At
1.0 um the router found the 0.5 um gaps too narrow all along the M8 straps.
M3 to M6 carry no supply in the top, only the via stacks under the M7
straps. The V6 cuts between the partitions' M6 pins and the M7 straps are
0.288 um bars and stand 0.34 um apart across the strap, and the V8 cuts
0.114 um apart, to keep the spacing of those via layers. Both nets are
connected whole (``check_power_grid``).

Scan
~~~~

``flow/scan_swap.tcl`` swaps the spine's 6,028 flops for their scan twins,
as in the partition.

Placement
---------

Global placement keeps two groups in regions across the spine. The north
band, along the north edge, holds the registers of ``u_core_port`` and
``u_front_end``, the core interface's 2,387 port registers among them, with
the logic in front of them (the coarse rotators and the decode). No strip of
port registers is made unless ``port_register_strip`` names one: with
``outputs``, ``inputs`` or both, those port registers stand in a strip of
their own along the north edge (``north_port_band``), filled to
``port_register_utilization``, and the north band lies below it. The flow
leaves it empty. The south band holds ``u_acc_port`` and its logic, 3,337
cells of 920 um2, and is 31.86 um deep. The bands are filled to 30% only,
because each coarse rotator draws every output bit from four groups spread
across the spine's width. At 50% the north band ran out of horizontal tracks
(run 008), and at 35% the detailed router still left over 2,000 violations
in the rotator (run 014). Global placement aims at a density of 0.45. Logic in
front of registers at both ends stays free. The partitions and their
keep-outs of 1.08 um at the sides and 0.54 um at top and bottom cut the
rows, so spine cells go into the spine and the channel only.

Placement first checks the timing set-up: it stops on an unconstrained
endpoint other than the 80 ``scan_out`` ports that the partitions drive
without an arc until their chains are stitched, on a partition that is not
fixed, and on an open supply pin.

The detailed stage first releases the bands, which would
otherwise keep the port buffers away from their pins, then buffers the
ports, repairs slew, capacitance and fanout, repairs setup and legalizes. It
reports the spine's cells and how far the port registers lie from their
edges, and estimates congestion by a global route, which the saved database
does not keep.

Scan chains
-----------

The spine's 6,028 scan flops are stitched by location at the start of the
detailed stage, before the ports get their buffers
(``flow/tmu/scan_stitch.tcl``). The chains' ports stand at both ends of the
centre channel, 16 chains at each, so the flops are first split by x into a
west and an east half in that proportion. Each half is then cut into 16
regions of equal count, across the longer side each time, and the regions go
to the chains nearest first. A chain runs from the flop nearest its
``scan_in`` on to the nearest flop left, and its last ``QN`` drives its
``scan_out`` in place of the tie that the RTL gives it. The partitions'
chains (bits 32 to 111) pass through the partitions' own scan ports and are
not touched. ``reports/scan_chains.txt`` lists each chain with its length
and its first and last flop.

Repair builds the buffer tree of ``scan_en``, and the stage reports it.

Clock tree
----------

The clock is a scripted H-tree (``flow/tmu/htree_plan.tcl`` and
``flow/tmu/htree.tcl``) with the tree builder below the spine's tap. The
plan is derived from the placed design: the spine and channel from the
partitions' inner edges, the clock pin from the ``clk`` port, the partition
taps from each copy's ``clk`` pin, and the legs from the M7 tracks that keep
1 um from the supply straps.

====================  ==============================  ====================================
cell                  place                           drives
====================  ==============================  ====================================
``htree_root``        under the ``clk`` pin           the north bar on M6 to both spine
                                                      edges
``htree_west_top``    west end of the north bar,      the west M7 leg down to the
                      2 um inside the spine           channel
``htree_east_top``    east end of the north bar       the east leg
``htree_west``        foot of the west leg, in the    the west channel bar on M6 and M5
                      channel                         stubs to ``u_part0/clk`` and
                                                      ``u_part3/clk``
``htree_east``        foot of the east leg            the same for ``u_part1`` and
                                                      ``u_part2``
``htree_centre``      channel, as far from the die    the centre bar to the spine tap
                      centre as a leg's foot from
                      its partition taps
spine tap             die centre                      the spine's own tree
====================  ==============================  ====================================

The plan puts the legs over the north partitions' strips beside the
spine, 2 um or more inside each copy, so that M7 carries clock only over
the partitions (see `Routing`_ for what the router made of them). The
centre driver hangs on the west leg's foot, because no M7 may run down the
spine. Its bar is as long as a partition tap bar, so that it sees the same
wire as a partition's tap driver.

The legs have drivers of their own at the bar's ends: with one root for the
whole trunk, the slew at the legs' feet reached 0.37 ns at FF, over the
kit's 0.32 ns. The three tap drivers are sized so that the spine tap leads
the partitions' taps by ``htree_spine_lead`` (10 ps) at SS. The script tries
every size of ``htree_driver_cells`` for the partition taps' drivers (one
size for both) and for the spine tap's driver, adds the lead to the spine
tap's arrival, and keeps the set with the least spread at SS on wires
estimated from the placement. The bars and legs take a rule of double width
and spacing on M6 and M7, and the tree's cells and nets are kept from
repair.

The spine tap leads because below their taps the spine's registers came
14.6 ps (SS) and 20.1 ps (FF) later than the partitions' on average, more at
FF because the spine's tree is built of SLVT cells and the partitions' of
LVT. The top's port reference then lay 14.2 ps later at FF than the flat
run's, and the core inputs' hold repair covered that gap with delay cells.
With the lead the gap is 9.8 ps, and after the repair stage the worst setup
at 937.5 ps went from -21.9 ps to -9.2 ps (run 033). The lead stays within
the 15 ps tap spread.

The tree builder then works below the spine tap only. Given the tap's net
with ``-clk_nets``, it built the trees behind the spine's 22 clock gates
apart and left them unbalanced: the registers behind the gates were clocked
up to 290 ps after the others. The port's clock is therefore taken off for
the run of the tree builder, and a clock of its own starts at the spine
tap, so that the gates' branches are balanced and the H-tree above stays as
built. The tree builder puts a root buffer of its own behind the tap; that
buffer then takes the tap's place at the die centre and the tap's cell
goes, which saves one stage.

The spine's registers lie in bands 110 to 125 um from the tap, and most of
them sit behind clock gates. Their tree is built of SLVT buffers of 8 to 24
times drive with a slew aim of 80 ps at SS, which brought its insertion from
199 to 205 ps (LVT, 4 to 12 times drive, 60 ps) down to 167 to 179 ps in the
placement of run 014, within the partition's own (152 to 214 ps in its SS
view). The same settings gave 201 to 215 ps in the placement of run 016.

Running the H-tree alone
~~~~~~~~~~~~~~~~~~~~~~~~

You can run the H-tree script on the placed top without the rest of the
tree stage::

   make handoff-htree

It opens ``build/tmu/6_place.odb`` with the top's settings and constraints
(``flow/tmu/handoff_htree.tcl``), sources ``flow/tmu/htree.tcl``, which
sources the plan, and writes the placed top with the H-tree to
``build/handoff/htree/htree.def`` and its log to ``htree.log`` beside it.
``build/tmu/`` is left as it is, and ``make handoff`` runs the same
target. In a layout session of your own, with the environment of the top's
stages (``top_env`` in ``flow/tmu.mk``), the same three steps are
``source flow/common.tcl``, ``open_stage 6_place`` and ``source
flow/tmu/htree.tcl``. The tree stage (``flow/tmu/clock_tree.tcl``) starts
with exactly these and then builds the spine's tree below the spine tap.
The route guides of ``flow/tmu/htree_guides.tcl`` need the global router's
grid, so only the route stage lays them.

The script reads its sizes and layers from the H-tree settings in
``flow/settings/tmu.tcl`` (``htree_*``) and finds the spine, the channel,
the ``clk`` pin and the partitions' ``clk`` pins in the placed design. It
prints the plan, each cell with its first place, the tap arrivals on wires
estimated from the placement and the chosen tap drivers. The hand-off
script then lists each cell where it stands after the sizing, and each
H-tree net with its pins. On the placed top of run 022 it gave::

   H-tree plan: clk at 111.440, legs at x 58.448 and 164.432, north bar at y 251.640, channel bars at y 125.280, taps at x 30.156, 111.456 and 192.756
   H-tree: 284 spine sinks below the spine tap, 4 partition taps on the channel bars
   H-tree taps: u_part0/clk 160.2, u_part1/clk 159.5, u_part2/clk 159.5, u_part3/clk 160.1, htree_spine/A 159.6
   H-tree tap spread 0.6 ps (estimate), drivers west BUFx16f_ASAP7_75t_L, east BUFx16f_ASAP7_75t_L, centre BUFx10_ASAP7_75t_L

Run 022 sized the drivers for the least spread. With the spine tap aimed
10 ps ahead (run 033), the spine tap's arrival in that line comes about
10 ps before the partition taps', and the spread is about 10 ps.

===================  ========================  ================  ==========================================
cell                 cell type                 centre (um)       drives (net)
===================  ========================  ================  ==========================================
``htree_root``       ``BUFx24_ASAP7_75t_L``    112.212, 251.505  ``htree_north``: both legs' drivers
``htree_west_top``   ``BUFx16f_ASAP7_75t_L``   62.370, 251.505   ``htree_west_leg``: ``htree_west`` and
                                                                 ``htree_centre``
``htree_east_top``   ``BUFx16f_ASAP7_75t_L``   160.920, 251.775  ``htree_east_leg``: ``htree_east`` and
                                                                 ``htree_balance``
``htree_west``       ``BUFx16f_ASAP7_75t_L``   58.104, 125.145   ``htree_west_taps``: ``u_part0/clk``,
                                                                 ``u_part3/clk``
``htree_east``       ``BUFx16f_ASAP7_75t_L``   164.484, 125.145  ``htree_east_taps``: ``u_part1/clk``,
                                                                 ``u_part2/clk``
``htree_centre``     ``BUFx10_ASAP7_75t_L``    82.944, 125.145   ``htree_centre_tap``: ``htree_spine``
``htree_balance``    ``BUFx10_ASAP7_75t_L``    139.536, 125.145  nothing: a load equal to ``htree_centre``
``htree_spine``      ``BUFx16f_ASAP7_75t_SL``  111.456, 125.145  ``clk_spine``: the 284 registers and clock
                                                                 gates that hung on the port's net
===================  ========================  ================  ==========================================

The cells are held in place (FIRM), and the six nets from ``htree_north``
to ``htree_centre_tap`` take the double width and spacing rule
``htree_rule`` on M6 and M7. The tap figures are estimates on placed wires.
Both partition tap drivers take one size, and ``htree_balance`` mirrors the
spine tap's driver on the east leg, so that both legs carry the same load.
On the routed top of run 021, without that load and with the drivers sized
apart, the west taps came 11 ps after the east ones (spread 14.6 ps); on
run 022 they lay 6.2 ps apart with a spread, the spine tap included, of
10.1 ps, and on run 030 7.4 ps apart with a spread of 11.1 ps
(`Results`_). In the tree stage the tree builder's root buffer later
takes the place of ``htree_spine``.

Timing behind the tree
----------------------

Behind the tree every stage is timed at SS and FF in one session. Each
stage first loads its wires (estimated on the placement, or extracted from
the routed layout) and only then reads the constraints with
``clock_tree_built`` set, so that the port budgets count from the register
nearest the mean clock arrival on those wires, as sign-off takes it after
its extracted wires; read before them, the reference stayed on a register
that the wires moved by tens of ps. The repair stage
(``flow/tmu/repair.tcl``) repairs slew, load and fanout with ``scan_en``
free and margins of 30% and 20%, swaps the north port's output registers to
SLVT, repairs setup in the ``func`` mode, then hold with ``scan_en`` free, so
that the shift paths are repaired with the functional ones, and legalizes.

The SLVT swap takes the registers that ``slvt_registers`` names
(``u_core_port.gen_group*.output_q*``, 763 in run 033's layout). At
937.5 ps an RVT register's clock-to-output of 125 ps at SS left the core
outputs 9 ps short of their budget (run 033). The swap takes hold from the
registers' scan inputs, and the hold repair of the same stage mends those
paths.

Hold is repaired to 5 ps, keeping the 10 ps setup margin, and the inputs
(``core_*``, ``acc_*``, ``scan_in*`` and ``rst_n``: all but ``clk`` and
``scan_en``, which each mode holds constant) to 5 ps (``input_hold_margin``)
beyond the flat run's port reference. ``rst_n``, left out, missed flat hold
at FF by 2.1 ps in the ``shift`` mode (run 028). Flat timing counts the port
budgets from the mean clock arrival over both levels' registers, which lies
earlier than the top's own, and earlier still in ``shift``, where the flat
timer gives the registers behind a clock gate no rising arrival and the mean
counts only the others. The step ``part_clock``
(``flow/tmu/part_clock.tcl``) measures the partition's register count and
its registers' arrivals behind its clock pin from the partition's routed
netlist and wires, in each mode at SS and FF; the hold repair
(``flow/tmu/clocked.tcl``) adds each copy's share at the arrival of its
clock pin to the top's own registers, takes the most by which the top's
reference lies later than that mean at SS and FF, and moves the inputs'
minimum budget earlier by it and the margin for the repair.

The core and accumulate inputs take the ``func`` mode's offset alone, since
in ``shift`` every flop takes its scan input. The scan inputs and ``rst_n``
take the larger of both modes'. Held to the ``shift`` mode's offset too, the
core inputs into the north port registers took 15 ps of hold at FF where
``func`` asks 9, and missed setup at 937.5 ps behind four delay cells (run
033). The inputs' own margin went from 10 to 5 ps for the same reason, since
a delay cell costs about 2.5 times at SS what it gives at FF and at 937.5 ps
the core inputs have no setup to spare. For each mode and corner the stage
prints the flat reference with the spine's and the partitions' mean
arrivals, so that you can see how far the spine's registers lag the
partitions'.

Runs 016 to 026 missed flat hold at FF on port inputs by 5 to 10.6 ps with
margins of 5 to 20 ps against the top's own reference; 10 ps on every path
took 2,798 more hold buffers on the global routes (run 018). Without the
setup margin two HB3 cells on a core input took its setup slack to 0 ps,
since a delay cell costs about twice at SS what it gives at FF.

Before setup the repair stage sizes up to BUFx6f each
``scan_en`` buffer whose net spans over 40 um: one such branch met the slew
limit on placed wires and reached 0.55 ns once routed round the north band,
which sign-off counts in both modes. Repairing slew again on the global
routes is no cure: it took 9,680 wires for long and added 17,951 buffers,
which the router could not fit. Hold buffers come from the kit's delay cells, which are
barred elsewhere.

Routing
-------

``flow/tmu/route.tcl`` routes globally with up to 100 rounds against
congestion and counts the overflow in the congestion report. It lets at most
two gcell edges through to the detailed router, because the global router
once kept one edge of overflow over a partition pin's gcell, which lies
within the partition and has no capacity of its own; the route after repair
then ended with none. It repairs setup again on the global routes, with
the repair stage's hold cells held (``dont_touch``), and routes the changed
nets anew: there setup reads up to 100 ps worse than on the routed wires,
and left free the repair sized about 180 hold cells up to buffers, so that
hold from the inputs lost 29 ps at FF before routing (run 027).
It then replaces the global router's guides of the four H-tree nets by the
planned bars and legs (``flow/tmu/htree_guides.tcl``): M6 along the bars, M7
along the legs, M5 for the stubs to the partition taps, and a stack of every
layer at each pin. Signals route on M2 to M7, the upper levels of the clock
trees on M4 to M6, and M8 and M9 carry supply only. Detailed routing is
called up to twice, since a call that sees no way to close ends early and
the next goes on from its wires. Filler cells of all three flavours fill
the rows.

In runs 014 and 016 the router laid the bars on M6 but took the trunk down
the spine on M5 and M3: the partition's abstract blocks M6 over its whole
outline, and M7 runs only upright, so an M6 bar in the spine had no way
onto an M7 track over a copy. The north bar now lies in the strip of eight
rows above the north copies (see `Outline`_), whence an M6 jog reaches out
over each copy's spine-side strip and climbs to the leg; with that, the
router kept the guides and laid each leg on M7 (run 018).

After the repair on the global routes the whole design is routed globally
once more: in run 018 the incremental route took up none of the nets of
2,982 new hold buffers, which reached the detailed router without global
routes. Hold is not repaired on the global routes: there the clock tree's
wires came out longer than on the placement, and hold repair added 2,798
to 4,106 buffers (runs 018 to 020), some of them 82 to 87 ps delay cells on
spine scan paths that then missed setup, and in run 020 the global route
overflowed behind them. On the routed wires hold at FF came out at +3.3 ps
without that repair (run 021).

ECO stage
---------

``flow/tmu/eco.tcl`` works on the routed layout. It first takes out the
wires of the nets on which the router left violations and routes them
again (in run 019 they came and went near 30, and the stage left them).
It then extracts the wires, with the connection faults allowed where shorts
are left (the figures then serve timing reports only), and reports setup at
SS, hold at SS and FF and the slew and load violations. With nothing to
mend it saves the layout unchanged.

When something misses, it repairs slew and load on the violating pins'
nets alone, with every other net held, and setup with no sizing down,
inside an incremental session of the global router. Every clock cell is
held. Unchanged cells are locked while the new and resized ones are
legalized, so that no neighbour moves. The nets of new, resized, moved or
removed cells then lose their wires, and the detailed router routes them
again. The log gives each class of change with its first names, the count
of touched nets, the router's violations at its first pass and after each
call, and the timing after. On run 024 it mended a 3.8 ps setup miss by
resizing one repeater, touched 2 nets, and the router went from 28
violations to 0.

The stage also reports hold from the inputs against the flat run's port
reference (see `Timing behind the tree`_), and repairs hold
(``eco_hold_repair 1``) where hold misses at SS or FF or the inputs miss
that reference: every path, and the inputs beyond the same references as in
the repair stage, to 2 ps (``eco_hold_margin``), with ends that meet 2 ps
left as they are (``-hold_missed_only``). With margins of 5 and 10 ps in the
repair stage, the repair padded every end between them and zero: 2,128
buffers and 5,849 nets touched in run 027, where the route stage had undone
hold cells, and 2,205 buffers and 5,948 nets for a dozen spine scan paths in
run 029; the hold cells then came to 10.1% of the cell area (run 027). In
run 028, with the hold cells held in the route stage, the routed layout met
the inputs' hold by 3.9 ps at FF and the stage resized one cell and touched
2 nets. ``flow/tmu/ports.tcl`` takes a delay cell at a port as its buffer,
as sign-off counts it, and puts a buffer back at a port that lost its own in
a repair.

Last, on the extracted wires, the stage sets the Vt of the delay cells on
the paths from the ``func`` inputs (``core_*``, ``acc_*``;
``eco_input_vt 1``). Hold at FF against the flat run's reference puts three
delay cells (146 ps at SS) between a core input and ``u_core_port``'s data
registers, and at 937.5 ps those paths missed flat setup at SS by 7.0 ps
with about 19 ps of hold left at FF (run 035). An SLVT delay cell costs
about 1.6 times at SS what it gives at FF, an RVT one 1.9 times (HB3xp67:
23 ps at SS for 8.5 ps at FF, from the kit's tables). For each end from a
``func`` input under ``input_vt_setup_target`` (10 ps) of setup at SS
against the flat reference (the constraints' own budgets moved by
``::flat_setup_shift``, the flat mean's lead at SS), the stage swaps the
path's delay cells, the slowest first, to SLVT, or to LVT where SLVT would
take hold at SS or FF against that reference under
``input_vt_hold_floor`` (5 ps), and takes a swap back that breaks the
floor. The flavours share outline and pins, so no wire changes. The log
names each end left under the target, with its hold and its cells. The
flow's estimate of the flat reference read setup 4.2 ps better than flat
timing did in run 035, which the 10 ps target covers. On run 035's layout
the stage swapped 99 cells (42 SLVT and 48 LVT of HB3 and HB4, 9 smaller)
and took 60 swaps back; flat ``func`` setup at 937.5 ps went from -6.96 to
+1.17 ps, the core inputs to +2.96 ps and more, with hold unchanged
(``make tmu-flat``; the release run is in `Results`_).

The final stage (``flow/tmu/final.tcl``) reads the ECO stage's database,
writes ``final.def`` and ``final.v``, extracts the wires with the kit's
rules into ``final.spef``, times them at both corners and reports the slew
and load violations on them.

GDS
---

``flow/tmu/stream.py`` streams ``final.def`` with KLayout and the platform's
layer map from ``asap7.lyt``. The LEF files are named in full, because the
technology file's own paths count from the DEF's folder. Macros come in as
empty cells and are filled from the partition's ``final.gds`` first, then
from the kit's cell libraries, and the script fails on any used cell that
has no layout but the tile bank, whose kit model has none.

Checks
------

=======================  ================================================  ==========================
target                   check                                             script
=======================  ================================================  ==========================
``tmu-clock-report``     tap spread within 15 ps at SS, insertion within   ``scripts/clock_report.tcl``
                         600 ps with the partitions' own trees from their
                         views, skew within 100 ps between registers
                         joined by a path, the H-tree's legs on M7 beside
                         the spine and no H-tree wire on M7 over it
``tmu-checks``           every channel at most 12 um wide, hold buffers    ``scripts/top_checks.tcl``,
                         at most 10% of the top's cell area, SLVT cells    ``scripts/check_slvt.tcl``
                         at most 32% of the top's cells
``tmu-flat``             setup at SS and hold at SS and FF, ``func`` at    ``scripts/flat_timing.tcl``
                         each grade's period (``flat_func_g1000``,
                         ``flat_func_g1067``) and ``shift`` once, with
                         both levels' netlists linked flat and each
                         level's extracted wires, the partition's wires
                         read for every copy; ``shift`` a second time in
                         the layout's timer (``flat_shift_gated``)
``tmu-model-check``      the partition's views against flat timing, at     ``scripts/model_check.tcl``
                         every port bus and into and out of each copy,
                         within 10 ps, ``func`` at both grades and
                         ``shift``, with the hand-off constraints
=======================  ================================================  ==========================

Each reads the routed top and prints PASS or FAIL, and each fails when it
cannot read an input. The clock report and the channel check run in
OpenROAD, the flat timing in OpenSTA (``sta``), whose port budgets count
from the reference register as the sign-off command's timer does. It
gives the registers behind a clock gate whose test enable ``shift`` holds
at 1 no rising clock, so ``shift`` runs again in the layout's timer, which
clocks them; the model check runs both its sessions there (run 032).

The shift mode runs at 100 MHz at both grades, so its constraints are the
same and it is timed once. Each flat run and the clock report print the
constraints' grade line, so every log shows the period at which it timed.
Both sessions of the model check read the stand-alone hand-off constraints
of their mode and grade (``build/handoff/top/tmu_func_g1000.sdc``,
``tmu_func_g1067.sdc`` and ``tmu_shift.sdc``, written by
``flow/tmu/handoff_constraints.tcl``), so that both count the port budgets
from the register that the file names.

Results
-------

Run 036, the release run of release 1.2 (``make signoff
SIGNOFF_RELEASE=1`` from a clean clone of 13e2c27), laid out at 937.5 ps:
the top's sign-off passes at 1.0 GHz with +65.8 ps of setup and at
1.0667 GHz with +3.3 ps, hold +2.75 ps at FF at both; flat ``func``
timing gives +63.7 ps and +1.2 ps, hold +3.0 ps at FF
(``runs/036-input-vt-release.rst``). The table below is release 1.1's.

Run 030, the release run of release 1.1: ``make signoff`` from a clean
checkout of e099d3d, the top laid out with 8 threads on the partition of the
same run, at 1,000 ps, before the speed grades. Timing is at SS and FF with
5% derates and the project's uncertainty, on extracted wires but where
marked.

=================================  ==========  ==========  ==========  =============
stage                              setup SS    hold SS     hold FF     violations
=================================  ==========  ==========  ==========  =============
repaired, placed wires             +9.9        +23.8       +6.9
global route                       -95.0       +25.1       -20.9       no edge short
global route, setup repaired       -8.9        +20.4       -5.7        no edge short
routed, before the ECO (flow)      -2.8        +13.9       -6.1        0
routed, after the ECO (flow)       +7.5        +14.0       +2.5        0
sign-off, worst mode               +18.1                   +4.1        0 DRC
flat, ``func``                     +21.0       +13.9       +1.9
flat, ``shift``                    +5,653.3    +13.9       +5.9
=================================  ==========  ==========  ==========  =============

Before the ECO the inputs met hold against the flat run's reference (23.4
ps earlier than the top's at FF) by -0.4 ps at FF, and a dozen spine scan
paths into ``u_core_port``'s output registers missed by up to 6.1 ps. The
ECO stage added 17 hold buffers, resized 10 cells and touched 54 nets; the
router began at 110 violations and ended at 0.

=============================  ==============  =============================
clock (routed top, SS)         figure          limit
=============================  ==============  =============================
tap arrivals                   141.4 to        spread 15 ps
                               152.5 ps,
                               spread 11.1 ps
insertion                      281.5 to        600 ps
                               375.4 ps
skew between registers         79.4 ps         100 ps
joined by a path               (73.1 flat)
H-tree legs on M7              242.4 of        the legs
                               241.9 um
=============================  ==============  =============================

The spine tap arrives last (152.5 ps); the west taps come 7.4 ps after the
east ones. The clock report and the flat run give the skew into clock-gating
checks beside the register figure (102.1 ps and 116.4 ps), whose own checks
pass with 359.1 ps (setup) and 97.8 ps (hold at FF) of slack.

The spine holds 32 chains of 188 to 189 flops, and 5,734 hold cells of
490.7 um2, 7.9% of its 6,212.0 um2 of cells; 8.1% of its cells are SLVT. The
channels are 8.64 um (the centre) and 2.16 um (the north strip).
``final.gds`` holds the four copies of the partition's own layout on their
outlines. The scan shift simulation passes on all 112 chains (19,736
flops), and the four-state simulation on the RTL and the synthesized top.

Not done yet
------------

The top signs off (run 030), and its flat run passes in both modes. Hold
is met with little to spare (+4.1 ps at FF in sign-off, +1.9 ps flat), on
spine scan paths into ``u_core_port``'s output registers, which the ECO
stage mends to 2 ps. The M7 pairs over the partitions of run 024 take the
static drop from 2.14% to 0.76% and wait for a whole sign-off run. The
partition's views agree with flat timing within 0.6 ps in both modes
once both are timed in the layout's timer (run 032; see the integration
notes).

At 937.5 ps the top signs off (run 036, release 1.2): +3.3 ps of setup
in sign-off and +1.2 ps in flat ``func`` timing, hold +2.75 ps at FF, with
the ECO's Vt plan on the core inputs' delay cells. Run 033's classes led
there: the top's repair stage first read -9.2 ps (TNS -93 ps), with the
core inputs at -9.0 ps and ``rst_n`` at -2.0 ps. The setup margin at
937.5 ps is a few ps at both levels, and the hold cells take 9.9% of the
cell area against 10%.
