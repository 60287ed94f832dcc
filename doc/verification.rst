Smaltite-TMU verification
=========================

The top ``tmu`` is verified at its ports by the testbench ``tmu_tb``
(``tb/tmu_tb.sv``) against a reference model of the whole unit
(``tb/tmu_model.sv``). Both are written from the interface document alone,
so a difference between the model and the RTL is either a fault of the RTL
or a reading of the specification that the two sides took differently. The
testbench never looks inside ``dut``.

Reference model
---------------

The model is the class ``tmu_model`` in the package ``tmu_model_pkg``. You
call ``step`` once a cycle with the inputs of that cycle, and ``out`` then
holds the outputs that the unit must show in the next cycle. The model keeps:

- the tile array in row order, with the bank skew used only where the
  accumulate port names a bank and an address;
- each accepted beat in a pipeline slot of its bank edge (A+5 for moves, Q+3
  for accumulate requests), and each read result in a slot of its output
  cycle (A+9 and Q+6);
- the four staging entries, filled beat by beat at the bank edge, and the
  rounding and saturation modes of each channel, taken at accept;
- the last cycle with ``rst_n`` low and the last two values of
  ``acc_active``, from which ``ready`` and ``acc_slot`` follow.

At a bank edge the model reads before it writes, so a read and a write of one
row in one edge return the old data. A cycle with ``rst_n`` low applies the
drop rules of the Reset section. The model also checks that the stimulus
keeps the core's staging rules and that no move shares a bank edge with an
accumulate access, and the run stops with ``BENCH FAIL`` if either happens.

Testbench
---------

The bench drives every input half a cycle after the rising edge and samples
every output half a cycle before the next one. In every cycle from R+2 of the
first reset (interface, Reset) on, it compares all outputs with the model:
``core_rd_op_ready``, ``core_wr_op_ready``, ``acc_slot``, ``core_rd_valid``,
``core_rd_data`` (zero when not valid) and ``acc_rd_data`` (zero for a
partition without a return). ``scan_en`` and ``scan_in`` are held at 0 and
``scan_out`` is not judged. A run first writes every row of the tile array,
because the array starts with random contents in gate-level runs, and ends by
reading every row back.

The bench has three parts:

- the interface ``tmu_pins``, which carries the ports;
- the class ``tmu_driver``, which presents queued moves on each channel,
  runs the accumulate engine and steps the model (``tick``), and holds the
  random generator of mixed traffic;
- the class ``tmu_tests``, which holds the runs.

A queued move is offered with a duty below 100% in random traffic, and its
``valid`` stays high while ``ready`` is low, so the unit sees valid without
ready in every run. The accumulate engine answers ``acc_slot`` from
registers: a request comes one cycle after ``acc_slot`` and never in the
cycle after a reset cycle. Some runs also present requests in cycles that
follow no slot, which the unit must ignore. Random numbers come from the
``+seed`` value alone, so a run repeats exactly.

Data is random with a bias to the values that conversion treats specially:
bytes 00, 7F, 80 and FF, small signed integers, FP32 values with all-ones or
zero exponents, rounding ties and NaNs.

Running the bench
-----------------

Every run is started from the top of the checkout with one ``+test`` and
optionally one ``+seed``. The sign-off bench check builds the bench with
Verilator and appends ``+period_ns=1``. To build and run it yourself, for
example::

   verilator --binary --timing -Wno-fatal --top-module tmu_tb -Mdir build/tb/obj \
     models/fakeregfile_128x64.sv \
     $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
     <the files of designs/tmu.json> tb/tmu_model.sv tb/tmu_tb.sv
   build/tb/obj/Vtmu_tb +test=random +seed=2 +period_ns=1

The bench prints one line for each phase, a summary of what the run
exercised (accepted reads and writes by kind, no-ops, deliveries, stalled
offers, accumulate requests taken and ignored, resets) and ``BENCH PASS`` as
its last line. On the first mismatch it prints ``BENCH FAIL`` with the cycle,
the output, the first differing 64-bit word and, for a read, the operation
and its accept cycle, then stops.

Test plan
---------

The bench entries of ``designs/tmu.json`` run these tests, and a test given
no ``+seed`` runs seed 1. Cycles and times are those of Verilator on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 60 9 9

   * - Run
     - Covers
     - Cycles
     - Time (s)
   * - ``+test=workload``
     - Sustained horizontal moves each way with accumulation idle and beside
       accumulate traffic in every slot, vertical slices of 8-, 16- and
       32-bit elements both ways, and the workload figures below.
     - 2,744
     - 0.08
   * - ``+test=latency``
     - Every read and write kind at every size, with accumulation idle and
       active. A read delivers exactly 9 cycles after its last beat. A read
       accepted with a write of its row sees the old data and the next read
       the new, and accumulate reads at the edges on either side of the
       write's edge see the same.
     - 2,242
     - 0.09
   * - ``+test=random +seed=1``, ``+seed=2``, ``+seed=3``
     - Back-to-back mixed traffic of every kind, with no-ops and packets,
       then with accumulation switching on and off, then beside accumulation
       in every slot. Each seed draws its own traffic mix.
     - 16,304
     - 0.76 each
   * - ``+test=reset +seed=1``, ``+seed=2``
     - Reset alone (one and eight cycles), reset after a write and a read in
       every cycle, reset beside accumulate traffic, and 40 resets of 1 to 12
       cycles in mixed traffic, some as two close pulses. Each reset is
       followed by a read and a write offered in its first cycle H, which
       must be taken in H+4, or in H+5 where accumulation holds that edge.
     - 4,000
     - 0.21 each
   * - ``+test=accumulate``
     - ``acc_active`` switched on for 1, 2 and more cycles in back-to-back
       moves, mixed traffic on rows shared with the engine, requests that
       follow no slot, and a read-back through the accumulate port.
     - 4,973
     - 0.31
   * - ``+test=config``
     - Every rounding and saturation mode on both channels, packets between
       the beats of a group and between reads in flight, packets on both
       channels in one cycle, and random traffic with many packets.
     - 4,004
     - 0.23
   * - ``+test=staging``
     - Narrowing of int32 slices 0 to 3 and 4 to 7 of tile 0 into one int8
       vector in every saturation mode, staged groups on all four entries
       interleaved beat by beat beside plain and four-vector writes (with
       accumulation idle, then active), and random traffic weighted to staged
       groups.
     - 4,628
     - 0.31

The ten runs together take about 3.7 s on the RTL. The bench fails itself
after 40,000 cycles, so a hung run ends as a failure. The cycle counts are
those of the first seed.

Workload figures
----------------

The workload run prints these lines, which the sign-off bench check reads.

======================  ========  ========  ================================================
Figure                  Required  Measured  Measured over
======================  ========  ========  ================================================
``move_rate_idle``      1.0       1.000     1,000 cycles with a read and a write offered in
                                            every cycle, the lesser direction
``move_rate_shared``    0.5       0.500     1,000 cycles beside an accumulate request in
                                            every slot, the lesser direction
``vertical_rate``       16        16.00     128 cycles each of 8-, 16- and 32-bit vertical
                                            slices, the least of reads and writes
``cycles``                        2,744     the whole run
======================  ========  ========  ================================================

The figures come from ``signoff run signoff/tmu.toml --only design,bench``
on commit 5b54b9c, and the ten runs were repeated with Verilator on the same
commit with the state of the RTL started at random (``--x-initial unique``
and ``+verilator+rand+reset+2``, three seeds each), all passing.

What has not been run
---------------------

The bench gives a no-op of a staged kind an entry that no open group uses,
so no run shows that a no-op leaves an open group's staging entry alone.

The gate-level runs of the sign-off tool need the partition's hand-off
views, which did not exist when the bench was written, so the bench has run
on RTL only. The coverage check builds the RTL with line coverage, and in
that build the fill writes store wrong words in the banks, so every run
fails at its first read. The same sources without coverage pass, and the
model gives the same values in both builds, so the difference lies in how
the RTL simulates, not in the bench.

Four-state reset test
---------------------

The four-state test (``tests/fourstate/tmu_fourstate_tb.sv``) shows that
reset alone brings the outputs of ``tmu`` out of X. The simulator runs in
four states, every register and every bank starts at X, and every input is
known from time 0. The bench fails if ``core_rd_op_ready`` is already known
in the first cycle, because the run would then not start from X. From the
cycle that the interface document defines each output, the bench checks it
in every cycle for X and Z bits:

============================================  ========================  ====================================
output                                        known from                also checked
============================================  ========================  ====================================
``core_rd_op_ready``, ``core_wr_op_ready``    R+1 of the first reset    the ready rule, both equal
``acc_slot``                                  R+1 of the first reset    the slot rule
``core_rd_valid``                             R+2 of the first reset    high exactly where a read delivers
``core_rd_data``                              R+2 of the first reset    zero while not valid, horizontal
                                                                        reads against the rows written
``acc_rd_data``                               R+2 of the first reset    zero without a return, returns
                                                                        against the words written
============================================  ========================  ====================================

R is the first cycle with ``rst_n`` low, which is cycle 0. After the power-on
reset the run fills all 128 rows, reads them back beside new writes, issues
one group of every read and write kind with configuration packets and a
no-op, and runs the accumulate engine in every slot beside moves while
``acc_active`` switches off and on, with some requests that follow no slot.
It then applies three resets of one cycle and one of three cycles in that
traffic and ends by reading every row back. The bench keeps its own copy of
the array, changed at the bank edges, and applies the drop rules of the
Reset section, so a delivery that a reset cancels is expected to be absent.

``make fourstate`` runs the test on the RTL and on the synthesized top
``build/tmu/1_synth.v`` (built first if its inputs changed), each with a
power-on reset of four cycles (``+seed=1``) and of one cycle
(``+seed=2``). The netlist run reads the kit's cell models, with each LVT
cell given its RVT model, and the partitions as their RTL. To run one level
yourself::

   bash scripts/fourstate.sh rtl
   bash scripts/fourstate.sh netlist build/tmu/1_synth.v

Each run writes ``build/fourstate/<level>_reset<N>/sim.log``, which ends
with ``FOURSTATE PASS`` or ``FOURSTATE FAIL``. The script fails when the
simulator, an input file or that line is missing. ``FOURSTATE_RTL`` points it
at a copy of the RTL folder and ``FOURSTATE_BENCH`` at a copy of the bench.

On commit d4eab13, ``make fourstate`` passed all four runs in 4.8 s:

=========  ===========  ======  ========
level      reset        cycles  time (s)
=========  ===========  ======  ========
RTL        four cycles  738     0.9
RTL        one cycle    735     0.5
netlist    four cycles  738     1.2
netlist    one cycle    735     1.1
=========  ===========  ======  ========

The test was seen to fail on a copy of the RTL in which ``parity_q`` of the
front end has no reset (``parity_q <= ~parity_q``), run on the same commit
with ``FOURSTATE_RTL`` pointing at the copy. Ready and ``acc_slot`` stay
known while accumulation is idle and first show X two cycles after
``acc_active`` rises, in cycle 321 with the four-cycle reset and 318 with the
one-cycle reset::

   fourstate: cycle 321: core_rd_op_ready is x
   fourstate: cycle 322: acc_slot is x
   FOURSTATE FAIL: 1121 failed checks

The accumulate part of the run is therefore needed to find such a register.

Scan shift test of the top
--------------------------

The top's scan test (``tests/scan/tmu_scan_shift_tb.sv``) simulates the
routed top netlist with the partition's routed netlist in all four copies
and the bank model, with ``scan_en`` high and every functional input left
open. It works like the partition's test on all 112 chains at once: bits 0
to 31 are the spine's chains and bits ``32+20p`` to ``51+20p`` those of
partition ``p`` (``u_part0`` to ``u_part3``). It flushes them with zeros,
times a single one through each chain to find its length and inversion, and
then checks that 750 cycles of a random pattern come out of every chain as they went in, inverted where the
chain has an odd number of flops. No chain may hold more than 250 flops. The
spine's chains must hold exactly the top netlist's scan flops, and each
partition's 20 chains exactly the partition netlist's, so a chain that is
cut or wired to the wrong copy is caught in its own group.

``make tmu-scan-shift`` runs it on ``build/tmu/final.v`` and
``build/tmu_part/final.v`` through ``scripts/scan_shift_top.sh``, which
prints a line for each group of chains and ends with ``SCAN SHIFT PASS``. The
script fails when the simulator, a netlist or that line is missing. Before
the top's final netlist exists, you can run the script with no arguments, and
it takes the netlist of the top's latest layout stage from ``9_route.v``
back to ``6_place.v``, all of which have their chains stitched::

   bash scripts/scan_shift_top.sh [TOP_NETLIST [PART_NETLIST [FOLDER]]]

On commit 7610e30 the script passed on the top's ``build/tmu/final.v``
with the partition's ``final.v``, in 2 s of simulation at 4 threads
(``THREADS=4 bash scripts/scan_shift_top.sh build/tmu/final.v
build/tmu_part/final.v``):

==========  ===========  ======  ==============  =================
group       chains       flops   flops a chain   inverting chains
==========  ===========  ======  ==============  =================
spine       0 to 31      6,028   188 or 189      12 of 32
u_part0     32 to 51     3,427   171 or 172      13 of 20
u_part1     52 to 71     3,427   171 or 172      13 of 20
u_part2     72 to 91     3,427   171 or 172      13 of 20
u_part3     92 to 111    3,427   171 or 172      13 of 20
==========  ===========  ======  ==============  =================

The 19,736 flops are the spine's 6,028 and four times the partition's 3,427.
Each spine chain has the length that the stitching report
(``build/tmu/reports/scan_chains.txt``) gives it, and each partition's chains
those of the partition's own test, in the same order. On the same commit the
test failed on a scratch copy of that netlist in which the ``SI`` pin of
``u_acc_port.acc_active_q`` in spine chain 13 was tied low::

   scan: spine, chains 0 to 31: 5840 flops, 0 to 189 a chain, 12 of 32 inverting
   ERROR: tests/scan/tmu_scan_shift_tb.sv:118: scan: chain 13 never passed the one
   SCAN SHIFT FAIL: 3 errors

A copy with bit 17 of ``u_part2``'s ``scan_in`` tied low at the top failed
in the same way on chain 89, in the ``u_part2`` group (3,256 flops).

Surviving mutants
-----------------

The mutant check passes at both levels. The partition's draw (run 017, default
seed) catches 28 of 30 general mutants and 19 of 20 in control logic, and the
top's (run 021) 30 of 30 and 16 of 20, against bars of 26 and 14. Every
survivor below was followed up. From the state that the check's runs start
in, none of them can be shown at a port by stimulus that keeps the rules of
the interface document, so no test was added for them. The reasons follow
from the logic.

Partition
~~~~~~~~~

The check's mutated partition replaces every copy of ``tmu_part`` in the
bench, so each change below is made in all four partitions.

======  ============================================  ============================================
number  change                                        effect
======  ============================================  ============================================
11      ``SE`` of bank 0's write gate inverted        bank 0's write data and mask registers load
                                                      in every cycle
15      bit 1 of the index inverted where bank 0's    ``bank_read_enable[0]`` is never written and
        read enable is written                        keeps its start value
96      ``~part_reset_n`` stuck at 0 in the gate      staging entry 1 is not loaded in reset
        enable of staging entry 1
======  ============================================  ============================================

Survivor 11 holds ``SE`` of ``g_bank[0].u_write_gate`` high, because
``scan_en`` is low in ``func``, so the gate passes every edge. The write data
and mask registers of bank 0 then load in every cycle instead of only when
``write_data_enable`` is high. The bank's write enable is a register of its
own, ``bank_write_enable[0]``, loaded at the same edge from
``part_reset_n & (acc_write_valid | write_valid_a3)``, and that term is high
only when ``write_data_enable`` is high too. In every cycle where ``wen_in``
of the bank is high, ``wdata_in`` and ``wmask_in`` therefore hold the same
values in both designs. The bank model ``fakeregfile_128x64`` uses
``wdata_in``, ``wmask_in`` and ``waddr_in`` only under ``wen_in``, and
``rdata_out`` depends on ``ren_in``, ``raddr_in`` and the memory alone. The
mutant changes ``wdata_in`` and ``wmask_in`` only while ``wen_in`` is low,
which no port can show.

Survivor 15 does not touch a bank address. The check reads the array
``bank_read_enable`` as a memory of four one-bit words, which the four
``g_bank`` blocks write at the constant indices 0 to 3. The mutant inverts
bit 1 of index 0, so bank 0's enable is written to word 2, which bank 2's
own write loads with the same value at the same edge, and word 0 is never
written. Bank 0 of each partition (array banks 0, 4, 8 and 12) then reads in
every cycle or in none, as the start value of word 0 decides:

- From a start of zeros the bank never reads, and every test fails at its
  first read of bank 0. Repeated with ``+verilator+rand+reset+0`` in place of
  ``+verilator+rand+reset+1``, the check's own run of the latency test fails
  in cycle 161, on the horizontal read accepted in cycle 152.
- The check's runs start every register at ones (``+verilator+rand+reset+1``),
  and ``ren_in`` of bank 0 is then high in every cycle. Between reads the
  bank output follows the address register instead of holding the last row
  read. ``read_converted_a6`` loads the bank output only at a read edge
  (``read_edge_a5``), where both designs read the same row, and in every
  cycle while ``part_reset_n`` is low. After a reset, word 0 of the
  partition's ``acc_rd_data`` therefore differs until the next read edge.
  The top clears ``acc_rd_data`` in every cycle without a return, and the
  word reaches ``core_rd_data`` only with a valid beat or through a staging
  entry, which every group loads afresh at beat 0 (survivor 96).

In a trace of the reset test (``+seed=1``) from the all-ones start, word 0
of ``u_part0``'s ``acc_rd_data`` differed in 431 of the 4,000 cycles, and the
top's ``core_rd_valid``, ``core_rd_data``, ``acc_rd_data``, ready and
``acc_slot`` in none. The interface document gives the partition's
``acc_rd_data`` only in the cycle of a return, so a partition test could not
judge the other cycles either.

Survivor 96 removes the reset load of staging entry 1. In reset the entry
loads whatever the read path holds (``merged``), which is no defined value.
An entry is read only through ``continue_select``, by a staged beat other
than beat 0, and beat 0 loads the entry with its own data alone. The
interface document requires a group cut by reset to be issued again from
beat 0, so after a reset every entry is loaded by a beat 0 before a later
beat reads it, in both designs. Only a group that breaks the staging rules
could show the mutant, and such a group delivers an unspecified vector.

Top
~~~

Each survivor of the top's draw changes only when a data register loads,
never what it holds in a cycle where a valid stage reads it.

======  ====================================================  ==============================================
number  change                                                why no port shows it
======  ====================================================  ==============================================
91      ``~part_reset_n`` stuck at 0 in ``u_part0``'s         ``write_data_a3`` reaches a bank only in a
        ``u_write_rotated_gate``                              cycle with ``write_valid_a3``, and the edge
                                                              before loaded it in both designs
97      ``u_part1.read_edge_a5`` stuck at 1                   ``read_converted_a6`` is used only in the
                                                              cycle after a read edge, which loads it in
                                                              both designs (as for survivor 15)
101     ``part_reset_n`` stuck at 1 in ``~part_reset_n`` of   as survivor 96 of the partition
        ``u_part3``'s staging entry 0
105     ``rst_q`` inverted in ``~rst_q`` of                   the operation word is used only after an
        ``u_wr_input_gate``                                   accept, and ready, high in that cycle, opens
                                                              the gate in both designs
======  ====================================================  ==============================================

How the survivors were checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check's proofs take every input as free, and they found a difference for
each survivor, so they could not replace any of them. The ten bench runs were
therefore repeated for each survivor and for the design without a mutant,
with the check's own builds of both draws, from three starts: zeros, ones
and random (``+verilator+rand+reset+0``, ``1`` and ``2``). All 270 runs
passed except those of survivor 15 from zeros and from the random start,
which all failed. The partition's draw was taken again with
``signoff run signoff/tmu_part.toml --only design,bench,coverage,mutants``
on the frozen RTL and this bench, and gave the same figures and the same
three survivors.
