Smaltite-TMU design review
==========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. The
table keeps each failing case they showed, its severity, what the project
changed, and the test or run that covers it. A second review of the changed
plan found the three cases after the one on clock insertion. The first
placement of the top found the last case, and its fix changed the reset rule
of the interface document. The specification, the interface document and the
pipeline document carry every fix. The plan for the 1.0667 GHz grade was
reviewed against its budgets and the sign-off of two grades; its six cases
are the last rows.

Testbench runs are named by their ``+test=`` argument of ``tb/tmu_tb.sv``,
and layout runs by their record in ``runs/`` and its commit. A check marked
planned does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - With a read and a write waiting in every cycle, a single operation
       channel accepts 500 moves each way in 1,000 cycles instead of 1,000,
       and 250 instead of 500 beside accumulate traffic.
     - serious
     - Separate read and write channels, both admitted into one bank cycle
       on the two SRAM ports.
     - ``+test=workload`` (``move_rate_idle``, ``move_rate_shared``);
       ``+test=latency`` reads a row in the cycle it is written
   * - Moves of several beats miss the fixed latencies, and their latency
       changes with accumulation: an 8-bit vertical read delivers at A+16
       (A+23 beside accumulation), a four-vector widening read delivers its
       last vector at A+12, and an 8-bit vertical write finishes at A+12.
     - serious
     - Every operation is one beat with one fixed latency, idle or active,
       and longer moves are groups of beats. For a staged read group,
       "accept" in requirement 4 is read as the accept of its last beat,
       which it meets with 9 cycles.
     - ``+test=latency``, every read and write kind, accumulation idle and
       active
   * - A multi-beat move booked only one bank cycle: a four-vector read held
       ``core_rd_data`` for four cycles that a later single read also
       wanted, and a narrowing write met a later read of its row.
     - serious
     - With one beat an operation, each operation books exactly one bank
       cycle on one port and one data-port cycle.
     - ``+test=random``, back-to-back mixed traffic against the model
   * - A registered ready cannot see the operation accepted in its own
       cycle: after a vertical read accepted at A, ready stays high at A+1
       and a write to one of its rows overtakes it.
     - serious
     - Every operation lasts one cycle at the channel, so ready depends
       only on reset and the accumulate slots, which are known a cycle
       ahead.
     - ``+test=random``, ready compared with the model in every cycle
   * - With ``rst_n`` low in cycle R, the registered ready and ``acc_slot``
       are still high in R+1, and a write accepted there is lost.
     - serious
     - A handshake with ``rst_n`` low does not count. Ready and
       ``acc_slot`` are cleared from the ``rst_n`` input and stay low until
       the partitions have left reset, also after a one-cycle pulse.
     - ``+test=reset``, reset alone, in mid-traffic, one-cycle pulses and an
       access in the first cycle after each
   * - The spine was sized by its edge pins. About 4,200 wires cross a line
       just north of its centre against 4,625 vertical tracks in a 72 um
       spine.
     - serious
     - The coarse rotator moves beside the north registers, so the core data
       never runs down the spine. The spine is sized from the nets across
       its middle, which the floorplan script counts (3,154), at 98.496 um,
       and two steps more (101.952 um) since run 021.
     - Run 006 (4c04b50), the count and the width; run 008 (663f44f), a
       global route of the placed top that uses 55% of the vertical tracks
       through the spine's middle and leaves 2 M4 edges of overflow in the
       north band; detailed routing of the top (planned)
   * - The clock trunk ran on M7 over the spine, where M7 is allowed only over
       the partitions.
     - serious
     - An M6 bar at the spine's north end, M7 legs over the north
       partitions' strips beside the spine, and M6 bars in the centre
       channel to the five taps.
     - H-tree report of layers, tap spread, insertion and skew on the routed
       top (planned)
   * - About 2,000 pins on 110 um of partition spine edge leave no room for
       the supply straps.
     - serious
     - Clock, reset, position and scan move to the channel edge, and the
       partition is 120.96 um tall for the 2,015 spine-edge pins.
     - Floorplan check of pin sides (``make tmu_part-check-gpl`` in ``make
       ci-flow``), failing on a moved pin in run 002 (4900d78) and passing on
       the placed partition in runs 003 (b211a57) and 005 (e3c2f30)
   * - The bank skew was called low-address-bit striping, though it offsets
       the bank by the row group ``r div 8``.
     - lesser
     - The specification names both parts and their origins.
     - Specification, Tile array and bank skew
   * - A clock-gated register can miss the synchronous reset when its gate
       is closed.
     - lesser
     - Every clock gate is enabled while ``rst_n`` is low.
     - Four-state simulation in which no control output is unknown after
       reset (planned)
   * - Accumulate requests still in flight when ``acc_active`` falls could
       meet a move on an even bank edge.
     - lesser
     - Moves take even edges again from the accepts two cycles after the
       fall (interface, Ready), so the even edge after the last grant can
       stay unused.
     - ``+test=accumulate``, accumulation switched on and off in
       back-to-back moves
   * - ``STAGE_DEPTH`` moves a partition by only about 1,200 cells, so it
       cannot bring a far-off cell count to 22,000.
     - lesser
     - ``STAGE_DEPTH`` is 4, the largest accepted, and the planned size is
       corrected to the measured 16,774 cells a partition. No logic is added
       or cut to reach 22,000.
     - Runs 001 (5e6c1a1) and 005 (e3c2f30); Specification, Cells and area
   * - The SRAMs draw about 21 W/mm2 over their own area.
     - lesser
     - M5 straps over each SRAM reach its M4 supply pins, within the 0.6%
       drop given to the partition.
     - Static drop check of the partition (planned)
   * - Ring links whose ends sit on different clock legs fail hold under
       OCV.
     - lesser
     - Hold is closed in the flat run, within the 10% hold-buffer
       allowance.
     - Flat timing with extracted parasitics at SS and FF, and the hold
       buffer area script (planned)
   * - Clock insertion was said to use up the 320 ps north output window.
     - not taken
     - None. Port budgets count from the mean clock arrival, so insertion
       does not come out of the window. The port registers must lie near
       that mean, which the sign-off clock check holds them to.
     - Sign-off clock check of port registers (planned)
   * - A narrowing read merged, before the coarse rotation, slices that need
       different coarse steps: int32 slices 0 to 3 of tile 0 are rows 0, 4,
       8 and 12 with skews 0, 0, 1 and 1, which need coarse steps 0, 0, 3
       and 3.
     - serious
     - Skew offset 13, so all rows of one block of 32 share a read coarse
       step, and narrowing groups aligned within such a block. A widening
       write presents its vector again on every beat, and narrowing and
       vertical writes are masked partial writes.
     - ``+test=staging``, int32 slices 0 to 7 narrowed to int8 and
       four-vector writes; ``+test=latency``
   * - One staging buffer served both directions, and a registered ready
       could not tell which accepted operations would need it.
     - serious
     - Staging only on reads, with the entry of each group chosen by the
       core, so ready never depends on staging.
     - ``+test=staging``, four entries interleaved beat by beat;
       ``+test=random``
   * - The engine cannot answer ``acc_slot`` in the same cycle. Under the
       450 ps output budget and 30 ps of uncertainty, ``acc_slot`` may reach
       the engine 520 ps after the clock, later than the 450 ps by which its
       request must reach the unit.
     - serious
     - ``acc_slot`` in a cycle permits a request in the next cycle, which the
       engine drives from a register.
     - ``+test=accumulate``, requests one cycle after each grant and
       requests without a grant ignored
   * - The ``rst_n`` pin, which arrives 650 ps into the cycle, cleared the
       1,024 core read output registers and the 1,024 accumulate read output
       registers directly. At the top's first placement the north clears
       failed setup by 67.2 ps and the south ones by 59.1 ps, and SLVT cells
       in the repair left -15.6 ps.
     - serious
     - The registered reset clears both (7c0eaed). With R the first cycle of
       a reset, reads accepted in R-8 or earlier now deliver, the last
       possibly in R+1, accumulate read data due in R+2 or later is zero,
       and an accumulate request in the cycle after a reset cycle is
       ignored.
     - Run 007 (4c04b50 on RTL 7c0eaed), +66.7 ps in the functional mode
       with the worst ``rst_n`` path at +79.2 ps; ``+test=reset`` against
       the model; the spine's sequencing unit test
       (``tests/unit/run_sequence.sh``)
   * - At 937.5 ps the partition's scan data ports keep their 750 ps, so
       157.5 ps stay inside the partition, where run 017 took 170 to 175 ps.
       A share of the period in place of 750 ps only moves the miss to the
       top's idle scan ports (run 015).
     - serious
     - Each partition chain starts and ends at the flops nearest to its
       scan pins, so the scan ports see one flop and a port buffer.
     - Run 033, the partition's scan outputs from -40.2 ps to +0.3 ps after
       the tree; the partition's sign-off at g1067 (run 034)
   * - Both grades signed off under one name share their rows in
       ``runs/signoff.csv``, their ``build/signoff`` folder and their
       pending keys, so the second run's record overwrites the first's.
     - serious
     - Each level's configuration names its runs ``tmu_part-GRADE`` and
       ``tmu-GRADE`` from its ``grade`` variable, and the top's ``levels``
       check reads the partition's run of the same grade.
     - CI (``signoff-tmu-g1067``, ``signoff-tmu_part-g1067``); the four
       sign-off runs of run 034 and their rows in ``runs/signoff.csv``
   * - Nothing holds a run of the faster grade to its period: the locked
       limits give only a longest period of 1.0 ns, which an SDC left at
       1000 ps passes.
     - serious
     - The g1067 include adds a goal ``period_ns`` of at most 0.9375 ns, and
       the period comes from ``constraints/grade.tcl`` alone, which stops a
       run that names no grade.
     - The ``goals`` check of the g1067 runs (run 034); ``constraints/grade.tcl``
       fails without ``TMU_GRADE`` (run 033)
   * - The faster grade's power would be read from the bench at 1.0 GHz and
       the banks' 6 mW at 1.0 GHz.
     - moderate
     - The g1067 design descriptions put the clock at 937.5 ps, so that the
       bench, gate simulation, mutants and the workload's activity run at
       it, and the banks take 6.4 mW.
     - CI's g1067 bench (``+period_ns=0.9375`` in every run); the ``power``
       check of the g1067 runs (run 034)
   * - SLVT on the north port registers, which the faster outputs need,
       shortens their clock-to-output at FF too, and the scan paths into
       them carry release 1.1's thinnest hold (+4.1 ps at FF).
     - serious
     - The output registers are swapped to SLVT in the repair stage ahead of
       its hold repair, which mends their scan inputs in the same stage, and
       the hold cells count against the 10% of cell area.
     - The top's sign-off hold at FF, flat ``func`` hold and the hold-cell
       and SLVT targets (run 034)
   * - The hand-off SDCs stated the port budgets from the mean clock arrival
       through the sign-off command's own SDC helper, which an integrator's
       timer lacks, and one stated latency would be wrong by about 100 ps at
       the other corner.
     - serious
     - ``make handoff`` writes one self-contained SDC for each mode and grade,
       with the budgets referred to a named register's clock pin, which every
       corner times at its own arrival.
     - The model check (``make tmu-model-check``, views against flat timing
       with the hand-off SDCs, ``func`` at both grades and ``shift``) and the
       hand-off check
