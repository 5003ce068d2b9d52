Placement 05: setup repair at placement
=======================================

Placement 04 missed setup by 4.82 ns. A timing report of its database showed
that most of each failing path was buffering, not logic: repair of fan-out and
slew had built strings of ``sg13g2_buf_1`` cells, each adding 0.4 to 1.2 ns. On
the worst path, from the checksum unit's injection bit select into a plain sum,
ten such buffers took 6.5 of its 12.55 ns:

.. code-block:: text

     1.92 +0.01  sg13g2_buf_1  core.engine.checksum/fanout3492/A
     3.02 +1.10  sg13g2_buf_1  core.engine.checksum/fanout3492/X
     ...
     5.06 +1.07  sg13g2_buf_1  core.engine.checksum/fanout2052/X
     6.30 +1.24  sg13g2_buf_1  core.engine.checksum/fanout2050/X

A trial ``repair_timing -setup`` on the placement 04 database took 62 s and
brought the worst slack from -4.82 to -0.52 ns with 61 buffers and 300
resized cells. The remaining paths were inside the lanes (the partial-sum fold
adder behind the ``fold_subtract`` fan-out) and in the checker's divider.

Placement 05 keeps the RTL and synthesis of placement 04 and changes the
placement stage in two ways. Global placement is timing driven, so it buffers
and weights critical nets while it spreads cells (it reported 11% of
timing-driven area). After ``repair_design``, ``repair_timing -setup`` runs with
a 0.1 ns margin for the clock tree to come. It found 68 failing endpoints at
-0.674 ns and ended at +0.102 ns; legalization then took 0.094 ns of that.

==============================  ==============  ==============
Figure                          Placement 04    Placement 05
==============================  ==============  ==============
cells placed                    83,450          86,159
cell area                       1,339,962 um2   1,363,460 um2
utilization, core less corner   48.6%           49.1%
setup WNS, slow                 -4.82 ns        +0.008 ns
setup TNS, slow                 -3,662 ns       0
setup WNS, fast                 +2.97 ns        +3.77 ns
hold WNS, slow and fast         -0.69, -0.285   -0.691, -0.285
global route overflow           not measured    0
placement stage run time        7 min           411 s
==============================  ==============  ==============

Clocks are still ideal, and hold is not repaired yet. The placement goal (worst
setup slack no worse than -0.42 ns at the slow corner, with scan flip-flops,
clock gates, derates and uncertainty in) is met. The run was made twice on eight
threads, in separate build folders, with identical figures and scan chains.

A second synthesis was tried that skips the generic ABC pass, since its area
mapping had turned the lanes' 20-bit fold adders into ripple chains of about
6 ns. It gave 85,078 cells before buffer removal against 80,230 and 1.4% more
area, and was not placed, because the placement goal was met without it.
