Smaltite-TMU integration notes
==============================

Smaltite-TMU is delivered as one hard block, ``tmu``, with its four copies of
the partition ``tmu_part`` and its 16 SRAMs inside. It has one clock,
``clk``, and one synchronous active-low reset, ``rst_n``. The core interface
sits on the north edge, the accumulate port on the south edge, and the scan
ports at both ends of the centre channel. What the ports do is specified in
the `interface document <interface.rst>`_, and the sizes and budgets below
are derived in the `specification <specification.rst>`_. A figure measured
on a synthesis or layout run names its record in ``runs/`` and the commit
that it was run at. Until the flat run signs off, every figure here is an
estimate.

Hand-off views
--------------

``make handoff`` (planned) builds every view of the top from the routed
databases and writes them to ``build/handoff/``. The target does not exist
yet, and neither does any view of the top.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``tmu.gds``
     - merged layout of the top, the four partition copies, the SRAMs and
       the standard cells
   * - ``tmu.lef``
     - abstract with signal pins, supply pins on M9 and obstructions on M1
       to M9
   * - ``tmu_ss.lib``, ``tmu_tt.lib``, ``tmu_ff.lib``
     - timing model at each corner, arcs referred to the ``clk`` pin
   * - ``tmu.v``
     - netlist, with ``tmu_part`` as a module and the SRAMs as
       ``fakeregfile_128x64`` instances
   * - ``tmu.spef``, ``tmu_part.spef``
     - extracted parasitics of the top and of one partition, read with the
       path of each copy
   * - ``tmu_func.sdc``, ``tmu_shift.sdc``
     - the top's constraints in the functional and the scan shift mode, from
       ``constraints/tmu.sdc``

The timing models refer their arcs to the ``clk`` pin, so they include the
block's clock insertion (at most 600 ps). The port budgets below count from
the mean clock arrival at the block's registers instead. Your clock tree must
therefore deliver ``clk`` to the pin early by the insertion that the model
reports, so that the block's registers and yours see the same edge.

Outline and partitions
----------------------

The block is 222.912 x 252.72 um, with its origin at the south-west corner,
as the top's floorplan derives it (run 021). The outline is fixed at RTL
freeze (commit e35c7ca). The spine is the strip from x = 60.48 to
162.432 um, the centre
channel runs from y = 120.96 to 129.60 um, and a strip from y = 250.56 um to
the north edge carries the clock's north bar over the north copies. The
partition abstract (60.48 x 120.96 um) is placed four times as two mirrored
pairs, in ring order:

==============  ==============  ===========  ==================
instance        place           orientation  lower left (um)
==============  ==============  ===========  ==================
``u_part0``     north-west      R0           0, 129.60
``u_part1``     north-east      MY           162.432, 129.60
``u_part2``     south-east      R180         162.432, 0
``u_part3``     south-west      MX           0, 0
==============  ==============  ===========  ==================

In R0 the partition has its pins on the east (spine) and south (channel)
edges, and in every copy they face the spine and the channel. The partitions
use M1 to M6 only. Over them the top routes on M7 and carries supply on M8
and M9.

Clock
-----

``clk`` is an M7 pin on the north edge at x = 101.136 um, at the spine's north
end and next to the die's centre line (run 006, 4c04b50). It drives a scripted
H-tree on M6 and M7: an M6 bar at the spine's north end, M7 legs over the
north partitions' strips beside the spine, and M6 bars in the centre channel
to five taps. Four taps are the partitions' ``clk`` pins on their channel
edges, and the fifth is at the block's centre for the spine's own tree.

=================================  ==========
item                               limit
=================================  ==========
tap arrivals, SS                   15 ps
insertion, pin to any register     600 ps
flat skew                          100 ps
shift mode frequency               100 MHz
=================================  ==========

The tree script reports tap spread, insertion and skew on the routed top
(planned). No other clock enters the block, and no clock leaves it.

Power
-----

The partitions bring their VDD and VSS pins up to M6, and the top joins them
through M7 to its own grid of dense M8 and M9 straps. The block's supply pins
for the chip are its M9 straps. Feed them at points no more than 35 um apart
on each rail, in both directions.

The pitch comes from the top's share of the static drop, 2.4% of 0.7 V
(16.8 mV). A partition draws an estimated 35 mW over its 6,271 um2, so the
grid is sized for 6 W/mm2 over a partition (8.6 A/mm2 on each rail). Each
rail has a third of M8 and of M9, which gives 1.2 ohm a square. A feed point
at 50 um then drops about 11.6 mV across the straps, and the vias down to
the partitions' pins and the spine's lower grid add about 3 mV, so the top
stays near 2.1%. At 55 um the drop reaches about 2.5% and fails. These
were estimates, and the measured drop is higher: ``scripts/feed_points.py``
puts the top's feed points on the M9 straps nearest a grid spread evenly
over the die, and the static drop check read 3.24% (VDD) and 2.90% (VSS)
with points at most 50 um apart (30 a rail), and 2.62% and 2.49% at most
35 um apart (56 a rail), the worst points inside the partitions (run 021).
Both miss the 2.4% limit: the top's grid from M7 to M9 needs more metal
before the feed pitch can be fixed, and the 35 um points stand in
``signoff/tmu.toml`` until then. The partitions' own 0.6% is checked at
their own level.

=========================  ==========
full-activity estimate     mW
=========================  ==========
16 SRAMs at 6 mW           96
logic, clock and wires     76
total                      172
=========================  ==========

Core and accumulate timing
--------------------------

Every port budget counts from the mean clock arrival at the block's
registers, with 30 ps of setup uncertainty. The minimum delay at every port
is 0 ps, so the block holds its inputs against a change right at the clock.
Inputs are timed with a ``BUFx2_ASAP7_75t_R`` driver and outputs with a 5 fF
load. At placement the block meets these budgets with +61.9 ps of setup
slack in the functional mode, on the north output registers to
``core_rd_data`` (run 008, 663f44f). This is an estimate at SS with ideal
clocks, before the clock tree and routing.

=====================================  ========  =========  ===================
ports                                  in (ps)   out (ps)   block's own share
=====================================  ========  =========  ===================
``core_*``, ``rst_n``                  650       650        320 ps
``acc_*``                              450       450        520 ps
``scan_*`` in the shift mode           4,000     4,000      5,970 ps
=====================================  ========  =========  ===================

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

Because the core's register files sit across the cluster, the block keeps
nothing but a buffer between a core pin and its register, and ``core_*_ready`` comes
straight from a register.

Scan
----

Every flop is a scan flop, on 112 chains of at most 250 flops. Bits 0 to 31
of ``scan_in`` and ``scan_out`` are the spine's chains, and bits ``32+20p`` to
``51+20p`` those of partition ``p``. ``scan_en`` is high in the shift mode,
which runs ``clk`` at 100 MHz, and must be held low in the functional mode.

==========================  =========================================================
place                       ports
==========================  =========================================================
west end of the channel     ``scan_en``, and chain bits 0 to 15 (spine), 32 to 51
                            (``u_part0``) and 92 to 111 (``u_part3``)
east end of the channel     chain bits 16 to 31 (spine), 52 to 71 (``u_part1``) and
                            72 to 91 (``u_part2``)
==========================  =========================================================

Each chain bit is one ``scan_in`` and one ``scan_out`` pin. The west end
carries 113 pins and the east end 112, each on 140 slots of M4 and M6 along
the channel's 8.64 um (run 006, 4c04b50).

The chains are stitched in the layout. ``scan_out`` is tied low in the
RTL netlist and driven only in the layout's. Chain order and lengths come
with the netlist (planned).

Reset
-----

``rst_n`` is synchronous and active low, and it is sampled at every edge of
``clk``. Drive it from a register on the cluster's clock, because the block
has no reset synchronizer. A reset may last one cycle or many, and it does
not clear the tile array. For a cycle R with ``rst_n`` low, it drops the
writes accepted in R-2 and R-1 and the reads accepted in R-7 to R-1. Reads
accepted in R-8 or earlier deliver, the last of them possibly in R+1,
because the read and accumulate output registers are cleared from the
block's registered reset (7c0eaed). Accumulate read data due in R+2 or
later is zero. If H is the first cycle with ``rst_n`` high, ready and
``acc_slot`` rise no earlier than H+4, and no port accepts a transfer before
then. The interface document (Reset) gives the exact rules.
