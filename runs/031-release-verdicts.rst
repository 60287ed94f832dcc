031: release 1.1 again from a clean checkout, with the release runs
===================================================================

``make signoff`` once from a clean clone of 5d9aebe with an empty build
folder (``scripts/signoff_all.sh``, the partition laid out with 6 threads,
the top with 8, the sign-off runs with ``-j 8 --record``), and then, in
the same clone, ``signoff run signoff/NAME.toml --release`` at each level
into ``build/signoff/NAME-release`` (the partition with ``-j 4`` beside
the top's layout, the top with ``-j 8`` after its sign-off run). Commit
5d9aebe differs from release 1.1 (e099d3d) only in documents, run records,
pictures and a picture target, none of them an input of a layout stage.
Run 030's release runs were cut off with their machine and left no
verdict; this run replaces them.

::

  signoff-all: partition-layout: passed in 246 s
  signoff-all: partition-scan-shift: passed in 4 s
  signoff-all: partition-targets: passed in 18 s
  signoff-all: partition-signoff: passed in 1074 s
  signoff-all: top-layout: passed in 1027 s
  signoff-all: top-scan-shift: passed in 11 s
  signoff-all: top-clock-report: passed in 134 s
  signoff-all: top-checks: passed in 56 s
  signoff-all: flat-timing: passed in 849 s
  signoff-all: fourstate: passed in 6 s
  signoff-all: top-signoff: passed in 3154 s
  signoff-all: failed steps: none
  signoff-all: 11 passed, 0 failed

  SIGNOFF PASS tmu_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tmu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Both ``--record`` runs wrote ``runs/signoff.csv`` back as it was: every
figure of both levels equals run 030's (partition setup +33.8 ps, hold
+3.3 ps at FF, 3,086.3 um2, 58.9 mW; top setup +18.1 ps, hold +4.1 ps at
FF, 6,212.4 um2, 271.9 mW). The project's checks gave run 030's figures
too: flat ``func`` +21.0 ps setup and +1.9 ps hold at FF, flat ``shift``
+5.9 ps hold at FF, tap spread 11.1 ps, insertion 281.5 to 375.4 ps, skew
between registers 73.1 ps flat, SLVT 8.1%, widest channel 8.64 um, scan
shift on 20 and 112 chains, four-state on 4 runs.

Release runs
------------

::

  signoff run signoff/tmu_part.toml --release -j 4 --out build/signoff/tmu_part-release
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tmu_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

::

  signoff run signoff/tmu.toml --release -j 8 --out build/signoff/tmu-release
  PASS  drc          3 of 3 items passed, 2756 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tmu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

With ``--release`` the ``record`` check compares the figures with
``runs/signoff.csv`` in place of writing them, and passed at both levels.
``lock`` is not applicable in a clone without the specification's lock
beside it; CI compares it in the working copy (``signoff lock``: LOCK
PASS).
