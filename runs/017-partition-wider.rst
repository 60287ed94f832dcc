017: the partition at 60.48 um, with tighter scan port budgets
==============================================================

``make THREADS=8 tmu_part-gds tmu_part-views``, ``make tmu_part-targets``,
``make tmu_part-scan-shift`` and ``signoff run signoff/tmu_part.toml -j 4
--out build/signoff/tmu_part`` at 7670f7b (layout flow and constraints;
the sign-off run read the same files before they were committed).

Cause and fix
-------------

Run 010 filled 64.7% of the rows of the 51.84 um outline once routed, and
the top's first sign-off (run 015) missed setup on the partitions' scan
ports by 51.8 ps (output) and 38.3 ps (input). The partition is now
60.48 um wide, the next width at which the kit's grids meet, and its scan
data ports take 750 ps of budget in ``func`` in place of 500 ps, which
leaves the top's 650 ps for its idle scan ports, its wire and the skew
between the levels' clocks. ``scan_en`` keeps 500 ps: held at 0 in ``func``
at sign-off, it is left free in the flow, and a first try that gave it
750 ps as well left the flow with -130 ps from ``scan_en`` to the banks'
clock gates.

The first route at that width left one hold buffer driving a long wire
(422 ps of slew at ``write_data_a2[59]``); the route stage now repairs slew
once more behind hold repair, and hold again behind that.

Results
-------

=====================================  ===========  ===========  ==========
figure                                 run 012      run 017      limit
=====================================  ===========  ===========  ==========
outline (um)                           51.84 x      60.48 x
                                       120.96       120.96
routed utilization (target check)      64.7%, 010   52.9%        54% +- 2
hold buffers, share of cell area       5.8%, 010    5.2%         10%
SLVT share                             0%           0%           32%
setup SS, sign-off (ps)                +48.5        +44.9        0
hold FF, sign-off (ps)                 +6.5         +0.7         0
routing violations                     0            0            0
static drop VDD / VSS                  0.522%       0.638% /     0.6%
                                                    0.615%
scan shift simulation                  pass         pass, 20
                                                    chains
sign-off verdict                       PASS         FAIL: ir,
                                                    record
=====================================  ===========  ===========  ==========

The worst setup paths at SS are now the scan data ports themselves:
``scan_in[0]`` into a bank's write data register with +44.9 ps, and a
flop's ``QN`` to ``scan_out[0]`` with +50.0 ps. The least hold at FF is
``scan_in[12]`` into ``acc_write_data_q1[130]`` at +0.7 ps; at the top that
input comes through the top's own port buffer and wire.

The placed floorplan check read 49.3% at detailed placement and 46.9% at
global placement, under the 52% that its rule then asked; the rule now asks
44% to 56% once placed, the 54% being a routed figure. It failed as it
should on a copy of the placed DEF with every second row taken out (98.5%).

The static drop failed::

  fail drop/VDD: 0.638 % (at most 0.6), 4.47 mV at input2185 (59.697, 97.47)
  fail drop/VSS: 0.615 % (at most 0.6), 4.3 mV at input2157 (59.67, 96.12)

Both worst points are port buffers at the spine edge. With the M5 pairs
from 0.3 um into the core at a 5.4 um pitch, the last pair stood 5.1 um
from the spine edge (1.9 um at 51.84 um), and the M1 and M2 rails carried
those buffers' current over that distance. The record failed on the die,
core and wire length of the new outline, as it should until ``--record``.

Supply straps moved in
----------------------

The M5 pairs now start 2.7 um into the 59.4 um core, eleven pitches wide,
so that the outermost pairs stand 2.7 and 2.5 um from the two sides
(``m5_strap_offset``). The partition was laid out again with it (``make
THREADS=6 tmu_part-gds tmu_part-views``) and ``signoff run
signoff/tmu_part.toml --only ir,slack,electrical -j 4``:

=====================================  ===========  ==========
figure                                 run 017      limit
                                       again
=====================================  ===========  ==========
static drop VDD                        0.413%       0.6%
static drop VSS                        0.388%       0.6%
setup SS, sign-off (ps)                +33.8        0
hold FF, sign-off (ps)                 +3.3         0
routed utilization                     53.1%        54% +- 2
hold buffers, share of cell area       5.8%         10%
electrical                             13 of 13     pass
=====================================  ===========  ==========

The worst drop now lies at the banks (2.89 mV at bank 2), as in run 010.

Whole sign-off
--------------

``signoff run signoff/tmu_part.toml -j 3 --record --out
build/signoff/tmu_part`` at 91254cd, on the layout above (the partition's
flow files unchanged since d13e942)::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 36 s
  PASS  grid         7 of 7 items passed, 42 s
  PASS  size         2 of 2 items passed, 44 s
  PASS  structure    6 of 6 items passed, 47 s
  PASS  design       14 of 14 items passed, 55 s
  PASS  lvs          7 of 7 items passed, 194 s
  PASS  crossings    2 of 2 items passed, 230 s
  PASS  equiv        6 of 6 items passed, 289 s
  PASS  rtl          6 of 6 items passed, 527 s
  PASS  routing      6 of 6 items passed, 1035 s
  PASS  macros       7 of 7 items passed, 1041 s
  PASS  bench        13 of 13 items passed, 1138 s
  PASS  parasitics   3 of 3 items passed, 1190 s
  PASS  electrical   13 of 13 items passed, 1191 s
  PASS  corners      11 of 11 items passed, 1191 s
  PASS  slack        36 of 36 items passed, 1191 s
  PASS  power        3 of 3 items passed, 1216 s
  PASS  coverage     3 of 3 items passed, 1622 s
  PASS  ir           2 of 2 items passed, 1767 s
  PASS  exceptions   3 of 3 items passed, 2578 s
  PASS  clocks       10 of 10 items passed, 2579 s
  PASS  constrained  19 of 19 items passed, 2579 s
  PASS  sdc          20 of 20 items passed, 2586 s
  PASS  gatesim      20 of 20 items passed, 2723 s
  PASS  drc          3 of 3 items passed, 2788 s
  PASS  mutants      2 of 2 items passed, 2810 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tmu_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures of that run: setup +33.8 ps at SS, hold +3.3 ps at FF, static drop
0.413%, 0 routing and DRC violations, 22,484 placed cells (16,557 logic
cells at synthesis), 58.9 mW, mutants 93.3% (control 95.0%), lines and
branches 100%. ``--record`` wrote the figures to ``runs/signoff.csv``.
