027: the top's hold repaired against the flat run's port reference
==================================================================

The top alone at the content of db98a44, on a copy of run 026's build (run
025's partition): ``make THREADS=8 tmu-final``, then ``make -j2 tmu-flat
THREADS=4``, ``make tmu-checks`` and ``make tmu-model-check``. It is not a
run from a clean checkout, and the top was not signed off.

Cause
-----

Runs 016 to 026 missed flat hold at FF on port inputs (run 026: -5.9 ps in
``func`` at ``scan_in[24]``, -10.2 ps in ``shift`` at the ``acc_*valid``
inputs), with input hold margins of 5 to 20 ps in the layout. Two causes
were found:

- Each stage behind the tree read the constraints before its wires, so
  the port budgets counted from the register nearest the mean arrival of a
  design without wires. In the repair stage the constraints' register was
  clocked at 363.8 ps (late, SS), where the mean on the placement's wires
  was 328 ps; the reference differed again at every stage.
- The flat run's mean counts both levels' registers. Its reference lies
  13.5 ps earlier at FF than the top's in ``func``, and 19.5 ps earlier in
  ``shift``, where the flat timer (``sta``) gives the registers behind a
  clock gate, whose test enable the mode holds at 1, no rising clock
  arrival, so that its mean counts only the 4,642 registers outside the
  gates (1,095 of a copy's 3,431 and 262 of the top's). The layout's timer
  still gives them one.

Fix
---

- ``open_clocked`` loads the stage's wires first and then reads the
  constraints (``flow/tmu/clocked.tcl``).
- The step ``part_clock`` (``flow/tmu/part_clock.tcl``) measures the
  partition's registers and the sum of their arrivals behind its clock pin,
  per mode and corner, from its routed netlist and wires. The hold repair
  computes the flat mean from it and the copies' clock pin arrivals; its
  counts and mean were checked against the flat run of run 026's layout
  (19,752 registers and 197.63 ps at FF in ``func``, 4,642 in ``shift``).
- The data inputs are repaired to 10 ps beyond that reference
  (``input_hold_margin`` 10, was 20 against the top's own), and hold repair
  keeps the 10 ps setup margin: without it two HB3 cells on
  ``core_wr_data[633]`` took its setup slack to 0 ps.
- The ECO stage reports hold from the data inputs against the flat
  reference and repairs when it misses.

Results
-------

=================================  ==============  ==============
figure                             run 026         run 027
=================================  ==============  ==============
repair stage (setup, hold FF)      +19.9, +6.8 ps  +9.9, +6.9 ps
global route repaired (setup)      -6.9 ps         -45.0 ps
ECO before (setup, hold FF)        +22.8, +3.1 ps  -10.5, +1.4 ps
inputs against the flat reference  not measured    FF -22.3 ps
ECO changes                        none            2,128 new, 877
                                                   resized, 5,849
                                                   nets touched
routed, flow (setup, hold FF)      +22.8, +3.1 ps  +0.5, +8.8 ps
flat setup, ``func``               +34.0 ps        +10.4 ps
flat hold at FF, ``func``          -5.9 ps         +6.2 ps
flat hold at FF, ``shift``         -10.2 ps        +1.2 ps
hold cells                         5,561, 7.3%     8,176, 10.1% (FAIL)
=================================  ==============  ==============

Flat timing passes in both modes for the first time. The channel and
hold-cell check fails: the route stage's setup repair on the global routes,
where setup reads up to 100 ps worse than routed, sized about 180 hold cells
up to buffers, hold from the inputs lost 29 ps at FF between the repair
stage and the routed layout, and the ECO stage's repair of 2,128 buffers
took the hold cells over 10% of the cell area. Run 028 holds the hold
cells in that repair.

Model check (``make tmu-model-check``, with the flat session timed from
the views session's reference register, 6158bc9):

- ``func``: PASS. Every port agrees to 0.0 ps; paths into and out of the
  copies differ by at most 7.7 ps (out of ``u_part3``, hold at FF).
- ``shift``: FAIL. Setup at SS into ``u_part0`` to ``u_part2`` differs by
  16.0 to 24.2 ps, at 5.7 ns of slack; hold into and out of the copies
  within 8.2 ps.
