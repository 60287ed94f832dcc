030: release 1.1, make signoff from a clean checkout of e099d3d
===============================================================

``make signoff`` once from a clean clone of e099d3d with an empty build
folder (``scripts/signoff_all.sh``): the partition to GDS and its views
with 6 threads, its scan shift and targets, its whole sign-off
(``signoff run signoff/tmu_part.toml -j 8 --record``), the top to GDS with
8 threads, the top's scan shift, clock report, channel and hold-cell
checks, flat timing in both modes and the four-state simulation, and the
top's whole sign-off (``-j 8 --record``). The working copy's only change
after the run is ``runs/signoff.csv``, which the two ``--record`` runs
wrote; it is committed as the run left it. After it, in the same clone:
``make -k tmu-model-check THREADS=4``, ``make handoff THREADS=4``,
``make tmu-picture-routed``, and ``signoff run ... --release`` at each
level into ``build/signoff/NAME-release``.

::

  signoff-all: partition-layout: passed in 321 s
  signoff-all: partition-scan-shift: passed in 2 s
  signoff-all: partition-targets: passed in 16 s
  signoff-all: partition-signoff: passed in 1232 s
  signoff-all: top-layout: passed in 737 s
  signoff-all: top-scan-shift: passed in 11 s
  signoff-all: top-clock-report: passed in 135 s
  signoff-all: top-checks: passed in 57 s
  signoff-all: flat-timing: passed in 864 s
  signoff-all: fourstate: passed in 5 s
  signoff-all: top-signoff: passed in 3071 s
  signoff-all: failed steps: none
  signoff-all: 11 passed, 0 failed

Partition
---------

::

  SIGNOFF PASS tmu_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup +33.8 ps (SS), hold +3.3 ps (FF), static drop 0.413%, 0 DRC and
routing violations, 3,086.3 um2 of cells, 58.9 mW. The partition's layout
is the same as run 025's (the same ``final.def``, byte for byte).

Top
---

::

  PASS  size, design, structure, bench, equiv, coverage, crossings, rtl,
        gatesim, placement, parasitics, electrical, slack, corners, grid,
        macros, power, lvs, mutants, ir, routing, exceptions, clocks,
        constrained, sdc
  PASS  drc          3 of 3 items passed, 3057 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tmu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lines of the passing checks are joined here. ``lock`` is not applicable
in a clone without the specification's lock beside it; the working copy's
CI compares it.

=========================================  ==========================================
figure                                     run 030
=========================================  ==========================================
setup, worst mode and corner               +18.1 ps (``core_wr_data[276]`` into
                                           ``gen_group[1].data_q[20]``, SS)
hold, worst mode and corner                +4.1 ps (``u_front_end.cmd_rd_factor``
                                           into ``gen_group[3].output_q[38]/SI``,
                                           FF)
static drop VDD / VSS                      2.135% / 2.137%
DRC, routing                               0, 0
cells, power                               6,212.4 um2, 271.9 mW
repair stage (setup, hold FF)              +9.9, +6.9 ps
global route repaired (setup, hold FF)     -8.9, -5.7 ps
ECO before (setup, hold FF; inputs         -2.8, -6.1 ps; -0.4 ps
against the flat reference, FF)
ECO changes                                17 new, 10 resized, 54 nets touched,
                                           110 router violations at the first
                                           pass, 0 after
routed, flow (setup, hold SS, hold FF)     +7.5, +14.0, +2.5 ps
tap spread, insertion (SS)                 11.1 ps, 281.5 to 375.4 ps
skew between registers                     79.4 ps (clock report), 73.1 ps (flat)
skew into clock-gating checks              102.1 ps (clock report), 116.4 ps (flat),
                                           gating slack 359.1 ps setup, 97.8 ps
                                           hold at FF
hold cells                                 5,734, 7.9% of the cell area
SLVT cells                                 8.1%
widest channel                             8.64 um
flat ``func`` (setup, hold SS, hold FF)    +21.0, +13.9, +1.9 ps
flat ``shift`` (hold SS, hold FF)          +13.9, +5.9 ps
flat ring links, hold at FF                137.5 to 152.9 ps
scan shift, four-state                     112 chains pass; 4 runs pass
=========================================  ==========================================

The top's layout is the same as that of the top laid out at e099d3d on run
025's partition ahead of this run (the same ``final.def``), whose ECO and
flat figures agree with these.

Model check and hand-off
------------------------

``make tmu-model-check`` (the flat session timed from the views session's
reference register):

- ``func``: PASS. Port buses agree within 8.5 ps (``scan_out``, hold at
  FF), paths into and out of the copies within 7.1 ps, spine registers to
  0.0 ps.
- ``shift``: FAIL, 8 differences over 10 ps, all into the copies, where the
  views have less slack than flat timing: setup at SS by 25.1 to 30.1 ps
  (at 5.7 ns of slack) and hold at SS by 10.4 to 12.1 ps, and hold at FF
  into ``u_part2`` by 11.0 ps. Port buses agree within 7.7 ps. The likely
  cause, reasoned and not yet tried: the views are written from the
  partition's constraints without a mode, with ``scan_en`` free, so an
  arc into a copy covers its scan paths as well as its functional ones,
  where flat ``shift`` holds ``scan_en`` at 1. Views written in each mode
  would show it. The item stays open in ``signoff/pending``.

``make handoff`` passed (``PASS: abstracts, timing views and GDS agree
with the layouts``); its manifest says ``commit e099d3d, with changes``,
the change being ``runs/signoff.csv``. Insertion from its timing sessions:
269.1 to 358.1 ps (SS), 211.2 to 280.7 ps (TT), 173.8 to 244.2 ps (FF).
