029: rst_n repaired against the flat reference, and the ECO stage's hold margins
================================================================================

The top alone at 85b3749, on a copy of run 028's build (run 025's
partition; the top's stages from the repair on): ``make THREADS=8
tmu-final``. Not a run from a clean checkout. The run was stopped in the
ECO stage's detailed route, once its log showed the size of the repair, so
it has no routed figures after the ECO.

With ``rst_n`` among the inputs repaired against the flat reference, the
repair stage's result differs from run 028's and so does the route. On the
routed layout, before the ECO stage:

=========================================  ==============  ==============
figure                                     run 028         run 029
=========================================  ==============  ==============
global route repaired (setup, hold FF)     -15.5, -23.4    -8.9, -5.7 ps
ECO before: setup SS                       -1.2 ps         -2.8 ps
ECO before: hold SS, FF                    +12.0, +1.4 ps  +13.9, -6.1 ps
inputs against the flat reference, FF      +3.9 ps         -0.4 ps
ECO changes                                1 resized,      2,205 new, 853
                                           2 nets          resized, 5,948
                                                           nets touched
=========================================  ==============  ==============

The hold misses at FF are spine scan paths from ``u_front_end`` into the
``SI`` pins of ``u_core_port``'s output registers (the worst
``cmd_rd_pred[28]`` to ``gen_group[2].output_q[112]``, the same path that
missed in run 025), 38.5 ps in all, and one input by 0.4 ps against the
flat reference. The ECO stage called the repair stage's hold repair with
its margins, 5 ps on every path and 10 ps beyond the flat reference on the
inputs, and so padded every end between those margins and zero.

Fix (e099d3d): ``repair_hold`` takes its margins as arguments. The repair
stage passes its own; the ECO stage passes 2 ps for both, with
``-hold_missed_only``, so that ends that meet 2 ps are left as they are.
