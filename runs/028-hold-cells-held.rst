028: the repair stage's hold cells held in the setup repair on the global routes
================================================================================

The top alone at 021c145, on a copy of run 027's build (from the route
stage on): ``make THREADS=8 tmu-final tmu-checks``, then ``make -j2 tmu-flat
THREADS=4``. Not a run from a clean checkout; its sign-off was stopped when
run 028's flat timing failed.

Cause and fix
-------------

In run 027 the route stage's setup repair on the global routes resized
6,623 cells, among them about 180 hold cells (HB1 to HB4) to buffers. The
route stage now sets ``dont_touch`` on every hold cell (5,704) for that
repair and clears it after.

Results
-------

=================================  ==============  ==============
figure                             run 027         run 028
=================================  ==============  ==============
global route repaired (setup)      -45.0 ps        -15.5 ps
ECO before (setup, hold FF)        -10.5, +1.4 ps  -1.2, +1.4 ps
inputs against the flat reference  FF -22.3 ps     FF +3.9 ps
ECO changes                        2,128 new, 877  1 resized,
                                   resized, 5,849  2 nets touched
                                   nets touched
routed, flow (setup, hold FF)      +0.5, +8.8 ps   +2.3, +1.4 ps
hold cells                         8,176, 10.1%    5,717, 7.9%
SLVT cells                                         7.8%
flat setup, ``func``               +10.4 ps        +17.9 ps
flat hold at FF, ``func``          +6.2 ps         +0.6 ps
flat hold at FF, ``shift``         +1.2 ps         -2.1 ps
=================================  ==============  ==============

The ECO stage now mends the last picoseconds only (one cell resized, 2
nets). Flat ``func`` passes; its worst hold at FF is a spine scan path
(``u_front_end.cmd_rd_pred[109]`` to ``gen_group[2].output_q[128]/SI``).
Flat ``shift`` misses hold at FF by 2.1 ps from ``rst_n`` into
``u_front_end.rst_q``: ``rst_n`` was not among the inputs repaired against
the flat reference. From 85b3749 every input timed in some mode is (all
but ``clk`` and ``scan_en``).
