Second pass: reset trees, ties, fences, three ECO rounds, bond pads and fill
===========================================================================

The second pass rebuilt the design from the floorplan with the flow of
commits c1b8979 to 8b6e469, on six threads in the working build folder,
and the whole sign-off run was made on its GDS. It took on the causes of the
first pass's misses one by one.

Changes and their effect
------------------------

==============================  ===================================================  ============================
Cause in the first pass         Change                                               Effect in this pass
==============================  ===================================================  ============================
reset nets strung with buf_1    buffer trees of fanout 8 for every net that drives   ``datapath_rst_n``: 707
(recovery -1.318 ns)            mainly RESET_B pins, after the placer's own          buffers on 4 levels for
                                buffers on them are removed                          1,143 chained ones;
                                                                                     recovery met on it
one tie cell for the 130 tied   ``repair_tie_fanout``: a tie cell beside each pin    slew misses at the slow
pins of each SRAM (2.1 ns)                                                           corner 999 to 242
repair buffers outside the      cells on a macro's pin paths join the wrapper's      floorplan check 42 passed,
wrapper fences                  group before each legalization                       0 failed
lane registers on a clock       a leaf buffer for each register hung on a trunk net  50 leaf buffers
trunk (clock-pin slew)
shift hold on the toggle        an ECO round in ``shift`` mode repairing hold only   hold met in every mode
synchronizers
antennas after routing          decap cells beside the gates of each net over the    antenna nets 125 to 12
(rows full of decap)            ratio removed, diodes inserted, routed again         (289 diodes)
bond pads abutting the pads     bond pad with an 8 um neck over the pad's pin strip  Pad.fR: see the table below
metal density under the rules   own metal fill on Metal1 to Metal5 in tiles          see the table below
==============================  ===================================================  ============================

Stages
------

=================  =========  ==========================================================
Stage              Time       Result
=================  =========  ==========================================================
placement          751 s      setup -0.081 ns (3 endpoints), 49.3% utilization,
                              913 tie cells, 983 pin-path cells joined to the fences
clock tree         121 s      ``clk`` skew 0.827 ns slow, 0.478 ns fast (register pins);
                              setup +0.050 ns, hold +0.038 ns (estimates)
global route       175 s      overflow 0; setup -4.310 ns on route estimates, no repair
detailed route     3,799 s    0 router violations, 94 antenna nets
ECO, func          about      -8.078 to -2.847 ns (633 cells changed)
                   40 min
ECO, shift         about      hold -0.125 to met (5 hold buffers)
                   15 min
ECO, func and      about      -2.879 to -3.074 ns; antenna nets 127 to 12
antennas           50 min
finishing, GDS     225 s
=================  =========  ==========================================================

Setup is where this pass fell short. With no repair at global route, nets
from the engine into the strips between facing SRAMs run around the macro in
between. The placement estimate saw 230 um where the router drew over
800 um, and the routed database read -8.08 ns on extracted parasitics. On
the routed database, ``repair_timing`` could resize but not rebuffer
(RSZ-0075 on every rebuffer attempt), so three rounds ended at -3.07 ns.

The following lines are from the worst path before the ECO:

.. code-block:: text

     1    0.178    3.438    2.808   14.801 ^ _19510_/Y (sg13g2_nor3_1)
     1    0.004    0.124    0.818   15.620 ^ core.engine.states.state1/_522_/X (sg13g2_mux2_1)
                                    -4.310   slack (VIOLATED)

Repair at global route was put back into the stage (commit aa23e75) and
tried from this pass's clock-tree database in a scratch folder. It took the
stage from -4.327 ns before repair to +0.149 ns setup and +0.002 ns fast hold
on global-route estimates, with overflow 0, in 24 minutes. Detailed routing
and the ECO have not been run on it yet.

Sign-off
--------

Sign-off figures are from ``signoff run --record -j 9`` on this pass's GDS
(93 minutes, DRC the longest at 5,327 s). It wrote runs/signoff.csv.

===========  ======  =================================================================
Check        Result  Figure
===========  ======  =================================================================
slack        open    setup -3.074 ns (132 endpoints); recovery -1.248 ns on the BIST
                     reset net into the sbuf3 collar (26 endpoints); hold met in all
                     three modes
electrical   open    242 slew and 103 capacitance misses at the slow corner (999 and
                     115 in the release run), all on long nets around the macros
antenna      open    12 nets, worst ratio 545 on ``core.bist.bist_address[8]``
crossings    pass    14 of 14
clocks       pass    clock-pin slew within 150 ps at typical (468 ps in the release run)
routing      open    the 26 signal ports on the bond pads' TopMetal2 (a 'tool:' row)
lvs          pass    the generated bond pad abstract matches its layout
ir (func)    pass    0.86% on VDD, 0.91% on VSS
ir (bist)    pass    117.1 mW, 1.30% (15.6 mV), from ``make power-bist``
drc          pass    no marker in any deck part, metal density, fill coverage and
                     the pad exit rules included
others       pass    design, size, structure, bench, coverage, equiv, rtl, mutants,
                     gatesim, placement, grid, parasitics, corners, constrained,
                     exceptions, sdc, macros, power
===========  ======  =================================================================

The verdict was ``SIGNOFF FAIL``, but only on pending rows: ``clocks``,
``lvs``, ``drc`` and ``record`` passed, and sign-off asked for their rows,
which the run had read at its start, to be removed. That was done. With the
renewed list the open checks are slack, electrical, antenna and the
routing 'tool:' row.

Own checks on this layout: the scan shift simulation of the final netlist
passes; the layout check reports 38 passed, 13 open and 0 failed once the
rows below are listed. Two of its misses come from this pass's own changes:
the trunk-leaf step of the clock tree also gave the A_CLK and A_BIST_CLK pins
of four SRAMs leaf buffers of their own, and hold buffers that repair named
inside sbuf3 and state0 stand up to 83 um from the pin edge. Both steps were
corrected in commit 580539f, from the next clock tree on.

The GDS stage first placed the 48 flipped bond pads 78 um inside the ring,
because KLayout reads a relative LEF path from the DEF's folder and did not
find the new bond pad abstract. A first sign-off run stopped there (lvs:
48 cells differ). The stage now uses absolute paths (commit 8b6e469), and the
GDS was streamed again before the run recorded here.
