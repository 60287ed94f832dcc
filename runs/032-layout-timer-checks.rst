032: the model check and flat shift timing in the layout's timer
================================================================

On the layouts of run 031 (``make signoff`` from a clean clone of 5d9aebe,
whose layouts give run 030's figures), copied into the working copy's
build folder, so that no stage was laid out again; the content keys left
every layout stage as it was. Commit 5055dc7.

Question
--------

Run 030's model check failed in ``shift`` only: the partition's timing
views read less slack than flat timing into the four copies, by 25.1 to
30.1 ps on setup at SS and 9.4 to 12.1 ps on hold at SS (11.0 ps at FF
into ``u_part2``), over the 10 ps margin. Its record gave as the likely
cause that the views are written with ``scan_en`` free.

First attempt: views of each mode
---------------------------------

The partition's views were written once more for each mode and corner,
``func`` with ``scan_en`` held at 0 and ``shift`` with it held at 1, one
corner a session, from the partition's constraints less their driving
cells, and the model check's views session read the view of its mode.

- The arcs came out the same. ``scan_in[0]``, for one, has the same
  ``setup_rising`` (-36.14 to -1.4 ps over the first row) and
  ``hold_rising`` (95.03 to 63.6 ps) in the mode-free, ``func`` and
  ``shift`` views at SS, and a view written without the clock uncertainty
  has them too, so the uncertainty is not counted into the arcs either.
- The model check gave the same table to the tenth of a picosecond:
  ``func`` passed, ``shift`` failed with the same eight rows.

So the views' mode was not the cause; the change was taken out again and
is not committed.

Cause
-----

A probe timed the flat top in ``shift`` in each timer and counted the
registers of ``u_part0`` whose clock pin has a rising ``clk`` arrival:

::

  open timer (sta):      u_part0 register clock pins 3431, without a rising clk arrival 2336
  layout's timer:        u_part0 register clock pins 3431, without a rising clk arrival 0

The open timer passes no rising edge through a clock gate whose test
enable is held at 1, which is what ``shift`` does, so 2,336 of a copy's
3,431 registers (and the spine's gated ones) are not timed in its flat
``shift`` session. The partition's views were written by the layout's
timer, which clocks them, so their arcs hold paths that the open timer's
flat session did not see: the views were not pessimistic, the flat
session was short. Run 027 had seen the same gap in the flat run's port
reference.

Fix
---

- ``make tmu-model-check`` runs both of its sessions in the layout's
  timer (``flow/model_check.mk``). Its views session reads the mode-free
  views, as the layout does.
- ``make tmu-flat`` keeps its two runs in the open timer, whose port
  budgets count from the reference register as the sign-off command's
  timer does, and adds ``flat_shift_gated``: the ``shift`` mode again in
  the layout's timer, so that the gated registers' shift checks are timed
  flat too. The layout's timer takes the reference register's early clock
  arrival for the port budgets: its ``func`` run read -16.7 ps at the
  output ``core_rd_data[179]``, where the open timer reads +21.0 ps with
  the same wires, so ``func`` stays in the open timer. In ``shift`` the
  budgets are 4 ns and that difference costs nothing.

Results
-------

``make tmu-model-check THREADS=4`` (16 to 38 s a session, against 4 to 8
minutes in the open timer):

::

  PASS: func: the views and flat timing agree within 10 ps at every port and internal group
  PASS: shift: the views and flat timing agree within 10 ps at every port and internal group

=====================================  ==========  ==========  ==========
largest difference, flat less views    setup SS    hold SS     hold FF
=====================================  ==========  ==========  ==========
``func``, port buses                   0.6 ps      0.3 ps      -0.2 ps
``func``, into a partition copy        0.0 to      -0.1 ps     0.0 ps
                                       0.1 ps
``func``, out of a partition copy      0.1 to      0.3 ps      0.0 to
                                       0.2 ps                  0.1 ps
``shift``, port buses                  0.6 ps      0.3 ps      -0.2 ps
``shift``, into a partition copy       0.0 to      -0.1 ps     0.0 ps
                                       0.1 ps
``shift``, out of a partition copy     0.0 to      0.3 ps      0.0 to
                                       0.2 ps                  0.1 ps
=====================================  ==========  ==========  ==========

The worst slack over all endpoints is the same in both sessions: ``func``
+7.5 ps setup at SS, +13.9 ps hold at SS, +2.5 ps hold at FF; ``shift``
+13.9 ps and +2.5 ps hold. These are the layout's timer's figures, which
read setup about 10 ps worse than the open timer's (+15.9 ps there); the
check compares the two sessions of one timer.

``make tmu-flat THREADS=4``, ``flat_shift_gated``:

::

  setup at SS: worst slack 5564.33 ps: pass
  hold at SS: worst slack 13.95 ps: pass
  hold at FF: worst slack 2.47 ps: pass
  flat skew between registers 73.1 ps, limit 100 ps: pass
  PASS: shift: setup at SS, hold at SS and FF and the skew between registers met

Its worst hold at FF runs from ``u_front_end.cmd_rd_factor`` into
``u_core_port.gen_group[3].output_q[38]/SI``, a register behind a clock
gate, and the same path as the top's sign-off's worst hold (+4.1 ps at
FF, run 030). The open timer's ``shift`` run gave +5.9 ps at FF on other
paths, having left that register out.

A check of each kind was seen to fail before: the model check on run
030's ``shift`` table, the flat script on the layout's timer's ``func``
run above.
