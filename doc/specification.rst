Smaltite-TMU specification
==========================

Smaltite-TMU is the tile move unit of a server CPU's matrix extension. It moves
slices between the cores' 1,024-bit vector registers and a 16 KB tile array,
transposing, widening and narrowing on the way, and it shares the array with
the cluster's outer-product engine. One unit serves a cluster of four cores,
and the die carries 24 of them. It is built in ASAP7 at 1.0 GHz as two
levels. The partition ``tmu_part`` is hardened once and placed four times. It
holds one 256-bit column group of the array in four SRAMs, with its write
merge, fine rotation, read staging and element converters. The top ``tmu``
holds the spine, which contains the operation front end, the coarse rotator
and the core and accumulate port registers, and the four partition instances
``u_part0`` to ``u_part3``.

You find what the ports do, cycle by cycle, in the `interface document
<interface.rst>`_, and the register stages, the partition command and the
rotations in the `pipeline document <microarchitecture.rst>`_. This
document gives the plan behind both: the bank skew, the operation model, the
floorplan and clock, and the sizes and margins derived from them. Every figure
here is an estimate derived by hand from the kit's LEF and Liberty until a
synthesis or layout run replaces it. A measured figure names its record in
``runs/`` by number and the commit that it was run at. Every figure remains
an estimate until the flat run with extracted parasitics signs off.

Units
-----

==========================  =======  ==================================================
unit                        level    function
==========================  =======  ==================================================
``tmu_front_end``           top      decode of both channels, configuration packets,
                                     bank-cycle booking, command issue, accumulate
                                     slots, reset sequencing
``tmu_core_port``           top      north input and output registers
``tmu_coarse_rotate``       top      coarse rotation of 256-bit groups, both
                                     directions, beside the north registers
``tmu_acc_port``            top      south registers of the accumulate port
``tmu_bank_array``          part     four ``tmu_sram`` with address generation from
                                     the skew and ``part_id``
``tmu_write_merge``         part     element masks and bank write masks
``tmu_fine_rotate``         part     fine rotation and the ring ports
``tmu_stage_buffer``        part     ``STAGE_DEPTH`` read staging entries of 256 bits
``tmu_convert``             part     widening, saturating narrowing, FP32-to-BF16
                                     rounding, interleave, vertical element insert
``tmu_clock_gate``          both     wrapper of the kit's integrated clock gate
==========================  =======  ==================================================

Tile array and bank skew
------------------------

The array has 128 rows of 16 words of 64 bits, stored in 16 banks of
128 x 64 bits. Partition ``p`` holds banks ``4p`` to ``4p+3``. Word ``w`` of
row ``r`` is stored at address ``r`` of bank

   ``q = (w + r div 8 + 13) mod 16``

so that every horizontal slice and every vertical slice of 64-bit elements
touches each bank exactly once, and a vertical slice of narrower elements
moves 16 elements a cycle. A slice access then needs one rotation ``D`` of
its 16 words, split into a fine step of up to three words between neighbouring
partitions over the ring and a coarse step of whole 256-bit groups in the
spine. The formulas are in the pipeline document.

The skew has two origins in the reference documents. The word index is striped
over the banks by its low bits, as the stackable disk array paper stripes
consecutive sectors over its disks by the lowest address bits ("Stackable
disk storage array", Section 3.3, multi-channel read and write control, after
the round-robin channel mapping of Section 2.2). The row group ``r div 8`` then
offsets the bank, which is the stride-ordered interleave of the NAND flash
image memory paper ("NAND flash image memory with RS coding", Section 4, data
interleaving, Table 1) applied to tile rows: consecutive rows of one tile land
in consecutive banks and a tile column is spread over all 16 banks.

Why the offset is 13
~~~~~~~~~~~~~~~~~~~~

A narrowing read gathers several rows into one vector, and the partitions
merge the beats in their staging entries before the spine's coarse rotation.
The merge is correct only if every beat of the group takes the same coarse
step. With no offset, the int32 slices 0 to 3 of tile 0 are rows 0, 4, 8 and
12, whose skews are 0, 0, 1 and 1. Read as a rotation by 16 - D words, they
need coarse steps 0, 0, 3 and 3, and the words merged in one staging entry
would leave the spine in the wrong groups.

The read coarse step is ``c' = ((D + 3) div 4) mod 4``. With an offset ``o``,
the four row groups ``4g`` to ``4g+3`` of one block of 32 rows share ``c'``
exactly when ``o + 3`` is a multiple of 4 (``o`` = 1, 5, 9 or 13). The offset
13 is chosen because it makes ``c'`` equal to the block number ``r div 32``,
which the front end takes straight from the row address. The interface then
asks the core to keep each narrowing group inside one block of 32 rows, which
the natural alignment (beat ``v`` reads tile row ``k*g + v``) does for every
element size. Vertical groups use one word ``w`` for all beats and always
share ``c'``.

Writes need no such merge. A widening write presents its vector again on
every beat, and narrowing and vertical writes change only their own elements
through the bank write masks. No write beat depends on another.

Operation
---------

The core drives two operation channels, ``core_rd_op_*`` for tile-to-vector
moves (reads) and ``core_wr_op_*`` for vector-to-tile moves (writes). Each
takes one operation a cycle, and a read and a write can be accepted in the
same cycle because each SRAM has a read port and a write port. An operation is
one beat: it reads or writes one slice, or 16 elements of a vertical slice,
and moves at most one vector. Multi-slice and multi-vector moves are groups of
beats issued in order on one channel. The beat table of every move type is in
the interface document (Kinds and beats).

A beat follows the register stages of the pipeline document. In outline, a write is
registered at the north edge, decoded and coarse-rotated beside the north
registers, sent down the spine to the partition input registers, fine-rotated
over the ring, converted and merged, and written at the edge ending A+5. A
read is decoded, reaches the banks at the same edge, is converted,
fine-rotated and staged in the partition, crosses the spine, is
coarse-rotated and leaves the north output registers in cycle A+9.

Latency
~~~~~~~

Every beat has one fixed latency, the same with accumulation idle or active,
so the core's scoreboard can count on it. Requirement 4 asks for read data
within 10 cycles and bank writes within 8 cycles of accept.

=====================  ============================  ==========  =======
beat                   result                        cycle       spare
=====================  ============================  ==========  =======
read, unstaged         ``core_rd_data`` valid        A+9         1
read, staged group     vector valid                  L+9         1
write                  bank write edge               A+5         3
=====================  ============================  ==========  =======

A staged group (a vertical read of 8-, 16- or 32-bit elements, a narrowing or
an FP32-to-BF16 read) delivers one vector after its last beat. For these
groups requirement 4 is read with "accept" meaning the accept of the group's
last beat, cycle L. An 8-bit vertical read issued back to back therefore
delivers 16 cycles after its first beat, and 9 after its last. No other
reading is needed: every write beat and every unstaged read beat meets the
requirement from its own accept.

Staging and ``STAGE_DEPTH``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Staging exists only on the read side. Each partition has ``STAGE_DEPTH``
entries of 256 bits, and the core chooses the entry of each staged group in
the ``entry`` field. Beat 0 starts an entry and the last beat delivers it, so
an entry can be reused by the very next beat, and a stream of staged groups
runs at one beat a cycle at any depth. ``STAGE_DEPTH`` therefore sets how many
staged groups can be interleaved beat by beat, not the move rate, and
staging never lowers ready.

``STAGE_DEPTH`` is accepted from 2 to 4 and is set to 4, the largest
accepted depth. The staging buffer synthesizes to 2,848 cells at that depth
(run 001, 5e6c1a1), about 710 cells an entry. Even at 4 the partition is
about 24% under the planned 22,000 cells (see `Cells and area`_), so the
planned size is corrected to the measured one, and no logic is added to
reach 22,000.

Accumulate sharing
~~~~~~~~~~~~~~~~~~

While ``acc_active`` is high, accumulate traffic owns the even bank edges and
moves take the odd ones. Moves then run at one slice every two cycles each
way.
``acc_slot`` high in a cycle permits one accumulate request in the next cycle.
The engine cannot answer within the same cycle, because ``acc_slot`` leaves
under a 450 ps output budget and its answer would have to return under a
450 ps input budget, with 30 ps of uncertainty on top. An accumulate access
and a move never share a bank edge. The start and stop sequences are in the
interface document (Accumulate port).

Special cases
~~~~~~~~~~~~~

A configuration packet takes one accept slot and sets its own channel's modes
for every later operation. An operation outside its legal sizes or ranges is a
no-op that still takes its slot. A read and a write of one row accepted in the
same cycle give the read the old data. Because the unit has one clock domain,
a reset is always a reset of the whole unit. What it drops, what it completes
and when the ports reopen (cycle H+4) are in the interface document (Reset).
The tile array is not cleared. The core read and accumulate read output
registers are cleared from the registered reset, because the ``rst_n`` pin
arrives 650 ps into the cycle and cannot reach their 2,048 clears in time
(run 007, fixed in 7c0eaed). Let R be the first cycle of a reset (``rst_n``
low after a cycle with ``rst_n`` high). A read accepted in cycle R-8 or
earlier therefore still delivers, the last of them possibly in R+1, and
accumulate read data due in R+2 or later is zero.

Cells and area
--------------

The requirement planned 22,000 cells a partition and 18,000 in the spine,
106,000 in all with the 16 SRAMs. The first synthesis replaced these
figures, and the planned sizes are now the measured ones. The counts are of
the flat netlist with every register kept, in RVT and LVT at SS, and the
partition's include its four SRAMs. The cell area is that of the standard
cells alone.

===========  =====================  =======  =========  ===============
level        run, commit            cells    registers  cell area (um2)
===========  =====================  =======  =========  ===============
partition    005, e3c2f30           16,774   3,427      2,376
spine        001, 5e6c1a1           18,089   6,028      2,767
unit         four partitions and    85,185   19,736     12,271
             the spine
===========  =====================  =======  =========  ===============

The partition is about 24% under the planned 22,000 cells, with
``STAGE_DEPTH`` at its largest accepted value, and the spine is within 1% of
its planned 18,000. Run 005 synthesized the partition RTL of 52755d2. By
unit, with the units kept as modules (run 001, 5e6c1a1, 17,704 cells, 918
more than the flat netlist), the partition holds:

=====================  ======  ===========
unit                   cells   area (um2)
=====================  ======  ===========
``u_write_rotate``     584     74.2
``u_write_convert``    4,143   461.7
``u_write_merge``      668     68.6
``u_bank_array``       1,363   1,327.2
``u_read_convert``     4,474   512.2
``u_read_rotate``      520     66.5
``u_stage_buffer``     2,848   516.3
``tmu_part`` itself    3,104   499.8
=====================  ======  ===========

The bank array's area includes its four SRAMs (1,100.8 um2 by their
Liberty). The BF16 rounding change of 52755d2 took the read converter to
5,307 cells in the same count (run 005).

Placement adds port buffers, repair cells and, in the spine, the repeaters
of the long wires.

===========  =====================  =======  ==========  ===================
level        run, commit            cells    area (um2)  rows filled
===========  =====================  =======  ==========  ===================
partition    005, e3c2f30           19,626   2,867       60.0% of 4,779 um2
spine        008, 663f44f           47,344   5,844       23.4% of 24,938 um2
===========  =====================  =======  ==========  ===================

The counts leave out the taps and the SRAMs. The placed top holds about
47,000 spine cells, about 24,000 of them repeaters (24,306 in run 007 at
4c04b50 and 24,066 in run 008), which follow the flow's average wire
resistance.

The specification's limits (``signoff/tmu_part.limits.toml`` and
``signoff/tmu.limits.toml``) give 44,000 cells for the partition and 36,000
for the top level. These are twice the requirement's planned sizes of
22,000 and 18,000 cells.

The partition's width follows from its cell area at the planned 54%
utilization, beside the SRAMs and their keep-outs (1.08 um at the sides,
0.54 um at top and bottom). It was first derived from the cells after the
scan swap (run 001), which gave 51.84 um. Routed, that outline held 64.7%
(run 010): port buffers, repair, the clock tree and 2,364 hold buffers add
about 10 points to the placed cells. The outline is therefore set from the
routed cell area.

==================================================  ==========
partition width                                     um2 or um
==================================================  ==========
standard cells, routed at 51.84 um (run 010)        3,092
rows needed at 54%                                  5,726
rows at 51.84 um, beside the SRAMs (run 010)        4,779
core width needed at a core height of 119.88 um     58.66
die width needed, with the 0.54 um margins          59.74
outline width, on the 8.64 um grid                  60.48
rows in the 59.40 x 119.88 um core of that outline  5,815
utilization reached, routed (run 017)               52.9%
==================================================  ==========

Both sides of the outline must be multiples of 2.16 um (rows and M4) and of
1.728 um (sites, M3, M5 and M7), which meet every 8.64 um in width: 51.84 um
gave 64.7%, 60.48 um gives 52.9% with 3,075 um2 of routed cells (run 017),
within the 2 points that ``scripts/check_utilization.tcl`` allows. The
spine's width is set by wires, not cells (see `Spine`_).

Pins and tracks
---------------

The track pitches are read from the kit's technology LEF.

=======  ==========  =============  ====================
layer    direction   pitch (nm)     tracks per um
=======  ==========  =============  ====================
M1       vertical    36             27.8 (cells only)
M2       horizontal  36             27.8 (cells only)
M3       vertical    36             27.8
M4       horizontal  48             20.8
M5       vertical    48             20.8
M6       horizontal  64             15.6
M7       vertical    64             15.6
M8, M9   both        80             12.5 (supply only)
=======  ==========  =============  ====================

Partition edges
~~~~~~~~~~~~~~~

Counted from the partition port list of the interface document, the spine
edge carries 2,015 pins and the channel edge 45.

=======================================================  ======
spine edge                                               pins
=======================================================  ======
``cmd_rd_*``, ``cmd_wr_*``                               95
``wr_data``, ``wr_pred``, ``rd_data``                    544
``ring_wr_out``, ``ring_wr_in``                          432
``ring_rd_out``, ``ring_rd_in``                          384
accumulate (valid, row, mask and data, both ways)        560
total                                                    2,015
=======================================================  ======

The channel edge carries ``clk``, ``rst_n``, ``part_id``, ``scan_en`` and 20
scan inputs and outputs. On the spine edge, pins sit on M4 and M6 on every
second track, which gives 10.4 + 7.8 = 18.2 pins a micron, or 110.5 um for
2,015 pins. The partition's M6 supply straps (a VDD and VSS pair every
5.4 um) take about 15% of the M6 tracks, so the edge needs about 118 um, and
a little more keeps the pins away from the corners. The partition is
therefore 120.96 um tall (448 rows, and a multiple of 2.16 um, where the row
height and the M4 pitch meet). Its routed cell area sets the width at
60.48 um (a multiple of 1.728 um, where the site width and the M3, M5 and M7
pitches meet), as derived in `Cells and area`_. The partition's pin script finds
2,040 slots between 0.5 and 120.46 um, clear of the straps (see the flow
guide, Pins).

The ring pins take the spine edge up to 48.20 um from the channel (run 002,
4900d78). When
you place the ring pins, put each output next to the input of the same bit.
In every mirrored pair the output of one copy then faces the input of the
other. The other buses follow away from the channel: accumulate, commands,
write predicate, write data and read data, so the read data pins lie
farthest from the channel, from about 104 um to 119 um in R0.

Spine
~~~~~

The spine's width is set by the nets that cross its middle, between the
north and the south partitions. The floorplan script follows every net on a
partition pin through the spine's logic and counts those with ends in both
halves (run 006, 4c04b50):

============================================================  =======
crossing the middle of the spine                              nets
============================================================  =======
south partitions' write data, predicates and read data        1,152
commands shared by all four partitions, 34 read and 29 write  63
north partitions' accumulate ports, 2 x 560                   1,120
the two ring links between north and south (216 + 192 each)   816
``clk``, ``rst_n`` and ``scan_en``                            3
total                                                         3,154
============================================================  =======

The first estimate, 3,250 wires, counted the 63 shared command bits once for
each half and allowed about 40 wires of control where only three cross.
M3, M5 and M7 give 64.2 vertical tracks a micron. At two tracks a net, which
leaves room for the supply straps and vias, the spine needs 98.20 um, which
rounds up to 98.496 um (57 x 1.728 um); it is 101.952 um wide (59 steps),
two steps more, because at 98.496 um the detailed route did not close
beside the copies (runs 018 and 019). The core ports stay at the spine's north end
and the accumulate ports at its south end, and the 2,048 core data wires
never run down the spine. The global route of the placed top uses about
55% of the vertical tracks through the middle of the spine (run 008,
663f44f), which is what two tracks a net gives.

The top's edge pins sit on M3, M5 and M7 on every second track, 32.1 pins a
micron, and on M4 and M6 at the channel ends. The slots are those that the
floorplan script leaves clear of the M7 straps (run 006, 4c04b50).

==================  ======  ==========  ============================
edge                pins    needs (um)  available
==================  ======  ==========  ============================
north (core, clk)   2,439   76          98.5 um, 2,560 slots
south (accumulate)  2,242   70          98.5 um, 2,560 slots
west channel end    113     6.2         8.64 um, 140 slots
east channel end    112     6.2         8.64 um, 140 slots
==================  ======  ==========  ============================

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit e35c7ca, the last change under ``rtl/`` and
``models/``. The routed runs of both levels (partition run 017, top run
021) called for no change to it: the reserved operation bits, which no
port shows, are listed as unread inputs in the sign-off configuration.
Coverage from the bench at freeze: lines and branches 100% at both levels;
mutants 30 of 30 (control 16 of 20) in the top's sign-off run (021) and
28 of 30 (control 19 of 20) in the partition's (017). A later RTL
change needs a reason from a report, a review or a failing test, and is
named in the README.

The outline is fixed from the routed results:

=========  ==================  ==================  ======================
level      die (um)            core (um)           from
=========  ==================  ==================  ======================
tmu_part   60.48 x 120.96      59.40 x 119.88      run 017, 53.1% routed
tmu        222.912 x 252.72    222.912 x 252.72    run 021
=========  ==================  ==================  ======================

The top's spine is 101.952 um wide, two steps more than its 3,154 crossing
wires need at two tracks a wire; at exactly that need the detailed route
ended near 30 violations beside the copies (run 019), and with the two
steps it closed with none (run 021).

Outlines
~~~~~~~~

The outline is derived by the floorplan script from the routed
partition's abstract and the top's netlist (run 021).

==================  ==========================  ===================================
item                size (um)                   from
==================  ==========================  ===================================
partition           60.48 x 120.96              pins and routed cell area
spine               101.952 wide, full height   3,154 crossing nets and
                                                two steps of 1.728 um
centre channel      8.64 high                   whole rows, M4 and M6 pitches
north strip         2.16 high, over the north   the H-tree's way from the
                    copies                      north bar onto its M7 legs
die                 222.912 x 252.72            2 x 60.48 + 101.952,
                                                2 x 120.96 + 8.64 + 2.16
==================  ==========================  ===================================

The centre channel must be a whole number of rows (0.27 um), so that the
partitions, flush with the die's west, east and south edges, lie inside the rows' core. It must
also be a multiple of the M4 and M6 pitches (48 and 64 nm), so that the
north copies keep their horizontal pins on the top's tracks. These meet
every 8.64 um, and 8.64 um is the only such height within the 12 um that
the requirement allows a channel. The planned 11.904 um made the die
253.824 um high, which is no whole number of rows, and the north copies
could not be placed (run 006). The die has no channel other than the centre
one and the north strip of eight rows above the north copies, which keeps
cells out by a soft blockage and gives the H-tree's north bar a way on M6
out over the copies, where it climbs to the M7 legs; the partition's
abstract blocks M6 over its whole outline. The die holds 936 rows.

The partitions form two mirrored pairs across the spine: ``u_part0``
north-west (R0), ``u_part1`` north-east (MY), ``u_part2`` south-east (R180)
and ``u_part3`` south-west (MX), which is the ring order. In R0 the abstract
has pins on its east (spine) and south (channel) edges, and in every copy
they face the spine and the channel. Two ring links cross the spine, 98.5 um
long, and two run down its margins past the channel, at most 2 x 48.2 +
8.64 = 105 um long. A copy flipped in y moves the partition's M4 and M6
tracks by half a pitch, so the top lays its own tracks at the flipped
copies' offsets below the channel and east of the spine (see the top layout
guide). The outline joins the limits files at RTL freeze.

Within a partition (R0) the SRAMs stand along the west and north edges with
their pins toward the logic, and the staging entries and converters sit
between the SRAMs and the spine edge. Within the spine, global placement
keeps the core port registers, the front end and the coarse rotators in a
band at the north end, about 100 um deep (run 033), and the accumulate port
in a band at the south end, 31.86 um deep (top layout guide, Placement). The
bands are filled to 30% only, because at 50% the north band ran out of
horizontal tracks (run 008, 663f44f).

Timing budgets
--------------

The clock is 1.0 GHz with 30 ps of setup and 10 ps of hold uncertainty, timed
at SS (0.63 V, 100 C) with 5% OCV on cells and nets. Every port delay counts
from the mean clock arrival at the registers, so clock insertion does not
come out of any window, but the registers on port paths must lie close to
that mean. The minimum delay at every port is 0 ps.

=============================  ========  ========  =========================
boundary                       in (ps)   out (ps)  left on the inside (ps)
=============================  ========  ========  =========================
core interface (``core_*``)    650       650       320 to or from a register
accumulate port (``acc_*``)    450       450       520
partition, spine side          500       500       470
partition, ring                550       550       420
partition, scan data, func     750       750       220
scan ports, shift mode         4,000     4,000     5,970
=============================  ========  ========  =========================

In the ``func`` mode the top's scan ports are idle but timed as the core
interface (650 ps). A partition's scan data ports pass through the top's
port buffer and a few um of wire to the top's scan ports, and the H-tree
delivers the partition's clock pin up to 60 ps before the top's mean
arrival, so a 500 ps partition budget let the two levels' shares add up
to more than the cycle (run 015: -51.8 ps out, -38.3 ps in). The
partition's scan data ports therefore take 750 ps, and ``scan_en``, held
at 0 in this mode, keeps the spine-side 500 ps.

Because the core interface leaves 320 ps between a pin and its register, the
north port registers have nothing but a port buffer between them and their
pins, and ready comes straight from a register. The placed top puts every
port buffer at its pin (run 007, 4c04b50) and every north register within
62.1 um of the north edge (run 008, 663f44f).

Timing at placement
~~~~~~~~~~~~~~~~~~~

Both levels are placed but not routed. At SS with 5% derates, 30 ps of setup
uncertainty, wires estimated from the placement and ideal clocks, they give
the figures below. They are estimates until the clock tree is built and the
nets are routed, and the top's rest on timing views of the placed, unrouted
partition.

==========  ============  =======  ========  =========  ===========================
level       run, commit   RTL      WNS (ps)  hold (ps)  worst setup path
==========  ============  =======  ========  =========  ===========================
partition   005, e3c2f30  52755d2  +51.5     +18.1      SRAM read port to the read
                                                        converter's register
top, func   008, 663f44f  7c0eaed  +61.9     +17.0      north output register to
                                                        ``core_rd_data``
top, shift  008, 663f44f  7c0eaed  +5,711.9  +17.0
==========  ============  =======  ========  =========  ===========================

The top gave +66.7 ps in ``func`` at 4c04b50 (run 007), before its bands were
filled to 35%.

Spine wire
~~~~~~~~~~

A partition's spine-side ports give the partition 470 ps and the top 500 ps.
The longest top paths join a south partition's farthest data pins to the north
registers. A south copy's read data pins lie about 2 to 17 um above the die's
south edge and its write data pins about 17 to 32 um, and the north band,
which holds the north registers, reaches the north edge. The coarse rotator
joins every partition to every output group, so these paths may also cross the
whole 98.5 um of the spine. A read path then runs about 248 um down the spine
and 98.5 um across it, about 350 um, and a write path about 330 um. The
accumulate paths, from the south registers to a north partition's accumulate
pins, are about 310 um. A repeated wire on M5 with mid-sized RVT buffers (one
every 110 um) takes about 0.76 ps a micron at SS, from the kit's Liberty and
the platform's wire resistance and capacitance.

==========================================  ===========  ===========
top share of a spine-side port              write (ps)   read (ps)
==========================================  ===========  ===========
budget                                      500          500
register clock to output                    105
coarse rotation, two gate levels                         120
register setup                                           50
repeated wire, 330 and 350 um               251          266
5% late derate                              18           22
slack                                       126          42
reach at zero slack (um)                    about 490    about 410
==========================================  ===========  ===========

The read side (cycle A+8) is the critical one, because the coarse rotator
stands between the spine wire and the north output registers. It holds the 350
um with about 40 ps to spare. The placed top gives its path from
``u_part3/rd_data`` through the rotator to the north output registers +94.2 ps
on the whole cycle (top layout guide, Results, 663f44f). If the routed top
shows less, SLVT repeaters (about 0.53 ps a micron, 186 ps for 350 um) are in
reserve.

Ring
~~~~

The ring ports give each partition 420 ps and the top link 1,000 - 30 - 2 x
420 = 130 ps. The cross-spine links are 98.5 um and the links past the channel
at most 105 um, which take 75 to 80 ps as repeated wire, 84 ps with derate,
and leave about 46 ps. The placed top gives the link from ``u_part3`` to
``u_part0`` +160.7 ps on the whole cycle (run 007, 4c04b50). Inside the
partition, the fine rotation, predicate and staging merge behind a ring input
take about 300 ps of the 420. Both ends of a ring link sit on different clock
branches, and these paths also carry the hold risk (see `Scan, gating and
cells`_).

Clock
-----

The clock is a scripted H-tree on M6 and M7, with M7 used only over the
partitions. ``clk`` enters on the north edge at x = 111.44 um, in the M7 pin
slot nearest the die's centre line (run 035). The tree drops from the
pin straight to an M6 bar at the spine's north end, which takes it to both
spine edges. M7 legs run down over the north partitions' strips next to the
spine to the centre channel, and M6 bars in the channel reach the five taps:
one at each partition's ``clk`` pin on its channel edge, and one at the die
centre for the spine's own tree. The four partition taps are mirror images of
each other, and the spine tap is matched to them by its driver and wire
length. Below the taps the tree builder makes each level's tree.

===============================  ================  ==================
item                             budget (ps)       limit (ps)
===============================  ================  ==================
pin to taps, about 200 um        250
tap arrivals, SS                 15                15
tap to registers                 300
insertion                        550               600
arrival window below a tap       50
OCV between branches             35
flat skew                        100               100
===============================  ================  ==================

The path from the pin to a partition tap is about 200 um: 51 um of bar to the
spine's edge, 126 um of leg down to the middle of the channel and 28 um of bar
to the partition's ``clk`` pin (the H-tree plan in the top layout guide). With
its root and tap drivers it takes an estimated 190 ps at SS, within the 250 ps
given to the H-tree. The flat skew budget is the tap spread, plus the arrival
window below a tap, plus the 5% derate difference on the part of two paths
that shares no tree.

The flat skew target applies between registers: flops and bank clock pins
that a timing path joins. A clock gate's enable check is left out of that
figure, because its own setup and hold checks already carry the skew to the
gate's clock pin, and sign-off judges them with the other timing checks. The clock report and the flat
timing script give both figures. In run 022 the skew between registers is
78.1 ps, and the skew into a gating check reaches 103.2 ps, with the gating
checks' worst slack at 346.8 ps (setup) and 198.4 ps (hold).

Power and IR drop
-----------------

The static drop may reach 3% of the 0.7 V supply on each rail, 21 mV. It is
shared as 0.6% (4.2 mV) inside a partition and 2.4% (16.8 mV) at the top,
because the two add.

The power is an estimate at full activity until the workload run gives the
activity. The register count is that of the first synthesis (runs 001 and
005), at the 1.3 uW a flop of the first estimate.

===========================================  ============
full activity, estimated                     mW
===========================================  ============
16 SRAMs at 6 mW                             96
register clocking, 19,736 flops              26
logic and local wires                        25
spine and ring wires                         23
leakage                                      2
total                                        172
===========================================  ============

Over the die's 0.0507 mm2 that is 3.4 W/mm2. A partition draws about 35 mW
over its 6,271 um2 (5.6 W/mm2), and the spine about 32 mW over the
25,575 um2 of the spine and channel (1.2 W/mm2). The top's grid is therefore
sized for 6 W/mm2, a current density of 8.6 uA/um2 (8.6 A/mm2) on each rail.
Within a partition the SRAMs draw about 21 W/mm2 over their own area. M5
straps over each SRAM reach its M4 supply pins to carry it.

The partitions bring their supply pins up to M6, and the top carries M8 and
M9. The extraction rules give these layers 0.34 to 0.4 ohm a square, and 0.4
is used here. Straps up to 1 um wide need 0.5 um spacing on long runs and
wider ones 1 um, so one rail can have at most about a third of each layer.
Each rail then has a sheet resistance ``Rs`` of 1.2 ohm a square in each
direction. A feed point at pitch ``P`` on each rail feeds a cell of radius
``R = P / sqrt(pi)``, and the drop to the edge of that cell is

   ``dV = I * Rs / (2 * pi) * (ln(R / a) - 1/2)``, with ``I = J * P^2``

for a current density ``J`` and a contact of radius ``a`` (1 um). The via
stacks from M8 to the partitions' M6 pins and the spine's own lower grid add
about 3 mV. These are estimates until the top's static drop is analysed.

=============  ===============  ==========  ==================
pitch ``P``    current a point  sheet drop  top's drop
=============  ===============  ==========  ==================
45 um          17.4 mA          9.1 mV      12.1 mV (1.7%)
50 um          21.4 mA          11.6 mV     14.6 mV (2.1%)
55 um          25.9 mA          14.5 mV     17.5 mV (2.5%)
=============  ===============  ==========  ==================

At 50 um the top stays within its 16.8 mV, and at 55 um it does not. The top's
grid as built gives each rail a third of M8 and of M9 (run 006, 4c04b50), as
assumed here.

The analysis of the routed top did not bear the estimate out. Fed at single
points one strap wide, the drop reached 3.24% at 50 um and 2.62% at 35 um
(run 021), because thin M9 spreads the current from so small a contact
through a large resistance, and the partitions' M6 pins add a share of their
own. The supply is therefore fed from bumps on a 40 um grid, VDD and VSS
alternating, each on a 16 um pad that joins every M9 strap of its rail under
it. The sign-off check then reads 2.13% (VDD) and 2.14% (VSS) on the layout of
run 022. A 50 um grid of such bumps read 2.62%, which misses. The bump grid
and its place on the block are given in ``doc/integration.rst``.

Scan, gating and cells
----------------------

Every flop is a scan flop. Chains stay within one partition or the spine and
hold at most 250 flops each. The partition's 3,427 flops on 20 chains and
the spine's 6,028 on 32 chains (run 001, 5e6c1a1) give at most 172 and 189
flops a chain. The shift mode runs ``clk`` at 100 MHz with
``scan_en`` high, and the scan ports are timed at 4 ns. The chains are
stitched in the layout, and ``scan_out`` is tied low in the RTL.

Clock gates use the kit's integrated clock gate through ``tmu_clock_gate``,
with ``scan_en`` on its test enable. Wide data registers that load only with
a beat (port data, staging entries, bank write data) are gated, and control
and valid registers are not. Every gate is enabled while ``rst_n`` is low, so
gated registers see the reset.

SLVT cells may make up at most 32% of the cells. They go first to the read
path of cycle A+8 and to the spine's repeaters. The placed partition has none
(run 005, e3c2f30), and the placed top has 0.9% in the spine (run 008,
663f44f). Hold buffers may take at most
10% of the cell area. With the 0 ps minimum port budgets each partition input
needs about one delay cell, about 64 um2 or 2.4% of the partition's 2,626 um2
of cells after the scan swap (run 005).
The rest of the allowance is kept for the ring links and the other top paths
whose ends sit on different clock branches. Hold is closed at SS and FF in
the flat run with extracted parasitics.

Workload figures
----------------

The workload run of the testbench reports the throughput figures below, and
their minimums stand in ``signoff/tmu.limits.toml``.

=========================  ==========================================================
figure                     meaning
=========================  ==========================================================
``move_rate_idle``         slices a cycle each way, the lesser direction, accumulate
                           idle
``move_rate_shared``       the same beside accumulate traffic in every cycle it owns
``vertical_rate``          elements a cycle of vertical slices of 8-, 16- and 32-bit
                           elements
=========================  ==========================================================
