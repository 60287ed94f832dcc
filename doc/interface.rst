Smaltite-TMU interface
======================

Smaltite-TMU moves slices between the cores' 1,024-bit vector registers and a
16 KB tile array. This document gives what is seen at the ports of the top
``tmu`` and of the partition ``tmu_part``, cycle by cycle, fully enough to
verify the unit from. Every number that a testbench needs is given here once.

Clock and reset
---------------

The unit runs on one clock, ``clk``: 1.0 GHz in the ``func`` mode and
100 MHz in the ``shift`` mode. There is no other clock. Every port is
sampled or driven on the rising edge of ``clk``. A cycle is the time between
two rising edges, and "the edge ending cycle X" is the rising edge at the end
of cycle X.

``rst_n`` is synchronous and active low. It is sampled at every edge.

Tile array
----------

The tile array has 128 rows of 1,024 bits. Row ``r`` holds 16 words of 64
bits, word ``w`` being bits ``64w`` to ``64w+63``. The array is stored in 16
banks of 128 x 64 bits. Bank ``q`` lives in partition ``q div 4`` as its bank
``q mod 4``.

Word ``w`` of row ``r`` is stored in bank ``q = (w + s(r) + 13) mod 16`` at
bank address ``r``, where the row skew is ``s(r) = r div 8``. The offset 13
makes the four row groups ``s = 4g`` to ``4g+3`` share one coarse rotation
on reads, so that the beats of a narrowing read group can be merged in the
partitions (see `Staging`_).

Tiles
~~~~~

A tile of ``e``-bit elements (``e`` = 8, 16, 32 or 64, coded as ``esize`` =
0, 1, 2, 3) is one of ``T = e/8`` interleaved tiles. Row ``i`` of tile ``k``
is array row ``r = T*i + k``. Such a tile is square, with ``N = 1024/e`` rows
and ``N`` elements a row. Element ``j`` of a 1,024-bit row or vector lies at
bits ``e*j`` to ``e*j+e-1``.

A horizontal slice is a row of a tile. A vertical slice is column ``c`` of a
tile: its element ``i`` is element ``c`` of tile row ``i``. A vertical slice
is presented to the core as a vector whose element ``i`` is that element.

Operations
----------

The core drives two operation channels: ``core_rd_op_*`` for tile-to-vector
moves (reads) and ``core_wr_op_*`` for vector-to-tile moves (writes). An
operation is accepted in a cycle where its channel's ``valid`` and ``ready``
are high and ``rst_n`` is high. That cycle is called A below. Each channel
accepts at most one operation a cycle, and a read and a write can be
accepted in the same cycle.

An operation is one beat. It reads or writes one slice of the array, or 16
elements of a vertical slice, and it moves at most one vector. A move of
several slices or vectors is a group of beats. Staged read groups keep the
rules of `Staging`_. Every other beat is an operation of its own and may be
issued alone or in any order.

Operation word
~~~~~~~~~~~~~~

``core_rd_op_data`` and ``core_wr_op_data`` carry 64 bits.

========  ==========  ===================================================
bits      field       meaning
========  ==========  ===================================================
3:0       ``kind``    0 configuration packet, 1 horizontal, 2 vertical,
                      3 widen by 2, 4 widen by 4, 5 narrow by 2,
                      6 narrow by 4, 7 FP32-to-BF16; 8 to 15 reserved
5:4       ``esize``   tile element size: 0 8 bits, 1 16, 2 32, 3 64
8:6       ``tile``    tile number ``k``, less than ``T``
15:9      ``index``   tile row ``i`` (horizontal kinds), or column ``c``
                      (vertical), less than ``N``
18:16     ``beat``    beat number within the group
19        ``signed``  widening kinds: 1 sign-extends, 0 zero-extends
21:20     ``entry``   staging entry of a staged read group
63:22     reserved    ignored
========  ==========  ===================================================

A configuration packet (``kind`` 0) uses bits 17:16 as ``round`` and bits
19:18 as ``sat``, and ignores the other fields. It sets that channel's
rounding and saturation modes. Every later operation on the same channel
uses the modes in force when it is accepted, so a packet never changes an
operation that is already accepted. A packet takes one accept slot and
moves no data. Both channels' modes reset to 0.

========  ========================================================
``sat``   narrowing of an integer element
========  ========================================================
0         truncation: the low bits are kept
1         signed to signed, saturating
2         unsigned to unsigned, saturating
3         signed to unsigned, saturating (negative values give 0)
========  ========================================================

=========  =======================================================
``round``  FP32-to-BF16 rounding
=========  =======================================================
0          to nearest, ties to even
1          toward zero
2          toward plus infinity
3          toward minus infinity
=========  =======================================================

FP32-to-BF16 keeps the upper 16 bits of the FP32 value and adds one unit in
the last place where the mode asks for it, judged on the lower 16 bits and
the sign. A NaN gives ``{sign, 15'h7FC0}``. Infinities and denormals follow
the same rule as other values, so rounding may carry into infinity.

Kinds and beats
~~~~~~~~~~~~~~~

``esize`` is always the size of the tile's elements. In the table, ``e`` is
that size, ``k`` is the factor (2 or 4), ``v`` is ``beat`` and ``t`` is
``beat``. Every operation outside the allowed sizes and ranges (``tile``,
``index``, ``beat``) is a no-op: it is accepted, touches no bank or staging
entry, and delivers no data. Reserved kinds are no-ops too.

Reads (tile to vector):

===========  ===========  =========  ==================================================
kind         ``esize``    beats      beat ``v`` (or ``t``)
===========  ===========  =========  ==================================================
horizontal   any          1          delivers row ``i`` of tile ``k``
vertical     any          ``n``      reads elements ``t + n*m`` (``m`` = 0 to 15) of
                                     column ``c``, where ``n = 64/e``; the last beat
                                     (``t = n-1``) delivers the vertical slice
widen k      8, 16, 32    ``k``      reads row ``i`` and delivers vector ``v``, whose
             (k=4: 8,16)             element ``j`` (``k*e`` bits) is element ``k*j+v``
                                     of the row, extended
narrow k     16, 32, 64   ``k``      reads row ``i``; element ``j`` of the row, narrowed
             (k=4:32,64)             to ``e/k`` bits by ``sat``, becomes element
                                     ``k*j+v`` of the vector; beat ``k-1`` delivers
FP32-BF16    32           2          as narrow 2, each element rounded by ``round``
===========  ===========  =========  ==================================================

Writes (vector to tile):

===========  ===========  =========  ==================================================
kind         ``esize``    beats      beat ``v`` (or ``t``)
===========  ===========  =========  ==================================================
horizontal   any          1          writes the vector to row ``i`` of tile ``k``
vertical     any          ``n``      writes elements ``t + n*m`` (``m`` = 0 to 15) of
                                     the vector into column ``c``
widen k      16, 32, 64   ``k``      writes row ``i``: its element ``j`` (``e`` bits)
             (k=4:32,64)             is element ``k*j+v`` of the vector (``e/k`` bits),
                                     extended
narrow k     8, 16, 32    ``k``      writes elements ``k*j+v`` of row ``i``: each is
             (k=4: 8,16)             element ``j`` of the vector (``k*e`` bits),
                                     narrowed by ``sat``
FP32-BF16    16           2          as narrow 2, each FP32 element rounded by ``round``
===========  ===========  =========  ==================================================

Each write beat carries its own vector on ``core_wr_data``: a widening group
presents the same vector on every beat, and a narrowing group presents
vector ``v`` on beat ``v``. A write beat changes only the bits that it
writes. A read beat changes nothing.

Predicates
~~~~~~~~~~

``core_rd_op_pred`` and ``core_wr_op_pred`` hold one bit per byte of the
destination. For a write, bit ``b`` enables byte ``b`` of the slice being
written (for a vertical slice, byte ``b`` of the vector form of the
slice); a byte whose bit is 0 keeps its old value. For a read, byte ``b`` of
the delivered vector is zero where bit ``b`` is 0. A staged read group uses
the predicate of its last beat.

Staging
~~~~~~~

Vertical reads of 8-, 16- and 32-bit elements, narrowing reads and
FP32-to-BF16 reads gather their vector over several beats in a staging
entry of each partition. The core chooses the entry with the ``entry``
field, taken modulo ``STAGE_DEPTH`` (4). Beat 0 starts the entry and the
last beat delivers it, so up to ``STAGE_DEPTH`` staged groups can be
interleaved beat by beat with each other and with other reads. Staging
never lowers ``ready``. These rules are the core's:

- the beats of a group are issued in beat order, all with the same entry
  and the same ``kind``, ``esize``, ``tile`` and, for vertical groups,
  ``index``;
- the rows of a narrowing group lie in one block of 32 array rows (the same
  ``r div 32``), which beat ``v`` reading tile row ``k*g+v`` meets;
- a group cut by reset is issued again from beat 0.

A group that breaks these rules delivers an unspecified vector.

Latency
~~~~~~~

Every operation has one fixed latency, with accumulation idle or active.

- A read accepted in cycle A reads the banks at the edge ending A+5. When it
  delivers, ``core_rd_valid`` is high and ``core_rd_data`` holds the vector
  in cycle A+9. A staged group's vector comes 9 cycles after its last beat
  is accepted, which is how requirement 4's "within 10 cycles of accept" is
  read for a group.
- A write accepted in cycle A writes the banks at the edge ending A+5.
- ``core_rd_data`` is zero in every cycle where ``core_rd_valid`` is low.

Because both channels reach the banks at the same offset, a read accepted
in cycle A2 sees a write accepted in cycle A1 exactly when A2 > A1. A read
and a write of one row accepted in the same cycle give the read the data
from before the write. Between the two channels the order is otherwise
free: the core's scoreboard orders dependent moves by these latencies.

Ready
~~~~~

``core_rd_op_ready`` and ``core_wr_op_ready`` come from registers. They
never depend on ``valid`` or on the operations in flight, and the two are
always equal. Let H be the first cycle with ``rst_n`` high after the last
cycle with ``rst_n`` low. Bank edges are numbered by the cycle that they
end, and the edge ending cycle E is even when E - H is odd. Ready is high
in cycle A exactly when

- A is H+4 or later, so the first accept after reset can happen in H+4,
  and
- ``acc_active`` was low in cycle A-2, or the operation's bank edge A+5 is
  odd.

In the first cycle with ``rst_n`` low, ready and ``acc_slot`` may still be
high by this rule, but nothing is accepted; from the next cycle they are low
until H+4.

Accumulate port
---------------

The accumulate port carries 256 bits each way per partition, in stored
order. For partition ``p`` and its bank ``b`` (array bank ``q = 4p+b``):

- ``acc_rd_row[7p+6:7p]`` and ``acc_wr_row[7p+6:7p]`` are the bank address;
- ``acc_rd_data[256p+64b+63:256p+64b]`` is the word read from bank ``q``;
- ``acc_wr_data[256p+64b+63:256p+64b]`` is written to bank ``q`` under
  ``acc_wr_mask[32p+8b+7:32p+8b]``, one bit per byte.

By the skew above, address ``r`` of bank ``q`` holds word
``(q - s(r) - 13) mod 16`` of array row ``r``.

The engine raises ``acc_active`` to ask for bank cycles. While it is
sampled high, accumulate traffic owns the even bank edges. ``acc_slot``
high in cycle X permits one request in cycle X+1: ``acc_rd_valid[p]`` and
``acc_wr_valid[p]`` for any partitions ``p``, with their rows, masks and
data. A request in a cycle that does not follow a cycle with ``acc_slot``
high, in a cycle with ``rst_n`` low, or in a cycle that follows one with
``rst_n`` low, is ignored.

- A request in cycle Q reaches the banks at the edge ending Q+3.
- Read data for partition ``p`` is on ``acc_rd_data`` in cycle Q+6.
  ``acc_rd_data`` for a partition is zero in every cycle that carries no
  read return for it.
- A read and a write of one address in one request read the old data.

``acc_slot`` is high in cycle X exactly when X is H+4 or later,
``acc_active`` was high in cycle X-2, the request's bank edge X+4 is even,
and ready was low in cycle X-1 (so no move can hold that edge). In steady
accumulate mode ``acc_slot`` is high every other cycle, in the same cycles
as ready, so moves run at one slice every two cycles each way.

When ``acc_active`` rises, moves stop taking even edges two cycles later,
and ``acc_slot`` starts at the first even edge that no move can hold. When
it falls, ``acc_slot`` stops two cycles later, and moves take even edges
again from the accepts two cycles later (see `Ready`_), so the even edge
after the last grant can stay unused.

An accumulate access and a move never share a bank edge. Between the two,
the order is that of their bank edges.

Reset
-----

Let R be the first cycle of a reset (``rst_n`` low after a cycle with
``rst_n`` high).

- Writes accepted in cycle R-3 or earlier are written; those accepted in
  R-2 and R-1 are dropped.
- Reads accepted in R-8 or earlier deliver in their cycle A+9, so a
  delivery can still come in R+1; those accepted in R-7 to R-1 deliver
  nothing.
- Accumulate requests in R-1 or earlier reach the banks. Read data due in
  cycle R+2 or later (requests in R-4 or later) is zero.
- ``core_rd_valid`` is low from R+2 until the first delivery of an
  operation accepted after reset.
- Ready and ``acc_slot`` behave as in `Ready`_. The modes return to 0. The
  tile array is not cleared.

This holds for a reset of any length, one cycle included. After power-up or
a scan shift, hold ``rst_n`` low for at least two cycles; the outputs are
defined from R+2 of that reset. No port accepts a transfer while the logic
behind it is in reset.

Top ports
---------

======================  ======  =====  ============================================
port                    dir     width  use
======================  ======  =====  ============================================
``clk``                 in      1      clock
``rst_n``               in      1      synchronous reset, active low
``core_rd_op_valid``    in      1      read operation valid
``core_rd_op_ready``    out     1      read channel ready
``core_rd_op_data``     in      64     read operation word
``core_rd_op_pred``     in      128    read byte predicate
``core_rd_valid``       out     1      read data valid
``core_rd_data``        out     1024   read data
``core_wr_op_valid``    in      1      write operation valid
``core_wr_op_ready``    out     1      write channel ready
``core_wr_op_data``     in      64     write operation word
``core_wr_op_pred``     in      128    write byte predicate
``core_wr_data``        in      1024   write data, with its operation
``acc_active``          in      1      accumulate mode request
``acc_slot``            out     1      a request may follow in the next cycle
``acc_rd_valid``        in      4      read request, one bit per partition
``acc_rd_row``          in      28     read bank addresses, 7 bits per partition
``acc_rd_data``         out     1024   read data, 256 bits per partition
``acc_wr_valid``        in      4      write request, one bit per partition
``acc_wr_row``          in      28     write bank addresses
``acc_wr_mask``         in      128    write byte masks
``acc_wr_data``         in      1024   write data
``scan_en``             in      1      scan shift enable
``scan_in``             in      112    scan chain inputs
``scan_out``            out     112    scan chain outputs
======================  ======  =====  ============================================

``scan_in`` and ``scan_out`` bits 0 to 31 are the spine's chains, and bits
``32+20p`` to ``51+20p`` those of partition ``p``. In the RTL ``scan_out``
is tied low; chains are stitched in the layout. ``scan_en`` is held low in
the ``func`` mode.

Partition ports
---------------

The partition ``tmu_part`` is placed four times, as ``u_part0`` to
``u_part3`` in ring order. Every input is registered inside the partition
and every output comes from a register, so each partition port has a full
cycle less the spine's wire.

==================  ======  =====  ============================================
port                dir     width  use
==================  ======  =====  ============================================
``clk``             in      1      clock
``rst_n``           in      1      reset from the spine's reset register
``part_id``         in      2      position in ring order, tied at the top
``cmd_rd_*``        in      66     read command, valid in cycle A+2
``rd_data``         out     256    read data, valid in cycle A+8
``cmd_wr_*``        in      29     write command, valid in cycle A+2
``wr_data``         in      256    write data, coarse-rotated, in cycle A+2
``wr_pred``         in      32     write byte predicate, with ``wr_data``
``ring_wr_out``     out     216    words 1 to 3 of ``wr_data`` and their
                                   predicate bits, to the next partition
``ring_wr_in``      in      216    the same from the previous partition
``ring_rd_out``     out     192    words 1 to 3 of the converted bank data
``ring_rd_in``      in      192    the same from the previous partition
``acc_*``           in/out         the partition's share of the accumulate
                                   port, one cycle after the top's pins
``scan_en``         in      1      scan shift enable
``scan_in``         in      20     scan chain inputs
``scan_out``        out     20     scan chain outputs, tied low in the RTL
==================  ======  =====  ============================================

The command fields are listed in the specification.
