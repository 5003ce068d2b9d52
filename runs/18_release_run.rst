Release run at 1baa63d: repair on the global routes, and the changed flow to routing
====================================================================================

runs/17 left the changed flow stopped at global route: repair on the
global routes of the RTL of ac020d9 ran for over 70 minutes without
ending. This record gives the cause, the changes that brought that stage to
19 minutes, and the release run that the changes allowed, from a clean
clone with an empty home folder and build folder, on eight threads.

The clone was made at commit bc8567a and moved forward three times while
the run went on, each time to a commit of this record's flow fixes: to
ed82bab during global routing, which then started again (a trial run
of the same flow had stopped in antenna repair on a dont_touch net), to
2646055 during detailed routing (the modes stage's count of fanout
misses), and to 1baa63d when the drivers stage had stopped (a cell
name). No stage ran on a file that differs from its version at
1baa63d: restarted there, make kept synthesis to detailed routing with
"inputs unchanged", since their content stamps matched that commit's
files, and ran the later stages on them. The run is that commit's.

Why repair at global route took so long
---------------------------------------

The clock tree database of the run at 12bf7ff (``5_cts.odb``, placed with
no slew bound) was routed globally again by hand and timed on the global
routes. Pins over each slew bound at the slow corner:

==============  ===========
Bound ns        Pins over
==============  ===========
0.75            11,942
1.0             5,949
1.25            2,747
1.5             1,416
2.0             496
2.5             343
==============  ===========

Setup on those routes read -3.290 ns, TNS -427.7 ns, against +0.045 ns
after the tree on the placement estimate. The worst path ran from
``core.engine.states.read_macro[3]_reg`` through an o21ai_1 (``_16020_``)
whose single load sat 276 um north of it, across ``state1``: the guides
took the net east to the core edge and back, 1,156 um, 0.229 pF, 2.65 ns.
Over the whole design, 521 nets were routed more than 400 um longer than
their half-perimeter (282 more than 600 um), nearly all with a driver in a
wrapper strip or just beyond the macro that closes it.

A stack sample and a profile of ``repair_design`` on those routes showed
where the time went:

::

   rsz::RepairDesign::makeRepeater -> rsz::Resizer::resizeToTargetSlew
     -> est::EstimateParasitics::ensureWireParasitic
     -> grt::GlobalRouter::updateDirtyRoutes -> grt::GlobalRouter::findRouting
     -> grt::FastRouteCore::run -> grt::FastRouteCore::getOverflow2Dmaze
   62% std::_Rb_tree_increment (20.7% under getOverflow2Dmaze)

Every repeater routes its nets again, and FastRoute then walks the whole
grid. Where a gcell ends over capacity, the router also rips up the nets
through it for up to 31 rounds and ends with a legalization of the whole
die: in the flow this was the legalization about once a minute that
runs/17 saw (84,940, 85,020 and 85,084 cells, 60 to 80 repeaters apart).
The count of repeaters follows the count of pins over the bound, which the
0.75 ns bound made 11,942 where 1.5 ns makes 1,416.

Changes
-------

- The slew bound is 1.5 ns at the slow corner, 60% of the library's
  2.5 ns, so that a net that reads at the bound still meets the limit with
  the 60% excess that detours and extraction gave (``flow/platform.tcl``).
  The wire bound follows from it: 2,000 um, the wire that a buf_2 drives
  within 1.5 ns.
- Placement repairs to those bounds as well, so that global route finds
  only the nets that its routes make longer.
- Incremental repair on the global routes runs with congestion allowed, so
  no repeater starts the rip-up rounds or the die-wide legalization, and
  the nets are routed again from the start after the two rounds; that
  route fails the stage if overflow remains.
- Setup repair no longer swaps pins: with the reset nets dont_touch, a
  swap on a gate that a reset net feeds stopped repair with ODB-0372.
- Antenna diodes and the drivers stage's buffers may join the dont_touch
  reset nets (``flow/dont_touch.tcl``): the router's antenna repair had
  stopped with ODB-0373. The nets are dont_touch again after.

The release run to global route
-------------------------------

Stage times and the estimate at each stage (eight threads):

==============  ==========  =======================================================
Stage           Time s      Result
==============  ==========  =======================================================
synthesis       60
placement       587         setup +0.320 ns (estimate); 2,297 buffers in 357 nets
                            (355 slew, 77 fanout, 5 capacitance misses, 7 long
                            wires), +1.2% area; utilization 49.9%
clock tree      91          setup +0.085 ns, hold +0.091 ns slow, +0.043 ns fast
global route    1,140       0 overflow; setup -0.139 ns (TNS -0.139), hold
                            +0.016 ns fast (estimate on the global routes)
==============  ==========  =======================================================

At global route, ``repair_design`` found 265 slew, 5 capacitance and 25
long-wire misses (350 buffers in 216 nets, about four minutes), and setup
repair took the design from -1.178 ns (TNS -21.5, 319 endpoints) to
-0.100 ns. After the first round's routes, setup read -0.356 ns, and after
the second -0.109 ns. The final route read -0.139 ns: one endpoint, the
dump strip's ``access_data[42]_reg``, behind a nand3_1 (``_25086_``) that
the new route gave 0.142 pF and 1.92 ns of slew, and a string of six
buf_2 repeaters that fanout repair at placement had put on one net. The
electrical report of the final route lists 24 pins over the 1.5 ns bound
(the largest 1.92 ns) and 27 outputs over the fanout of 8, besides the
output pads.

The drivers stage stopped at first on the name of a clock tree buffer
named after a gated clock net, whose slash the database escapes
(``clkbuf_4_4__f_core.engine.lane[4].correlator/gated_clk``); the stage
and the antenna stage now try that form as well, and the run went on from
the routed database.

Estimate against extraction
---------------------------

Detailed routing took 2,707 s (0 violations after the fourth pass). The
drivers stage extracted the routed database (``5_route``), which was then
timed in ``func`` with ``flow/mode_timing.tcl``, once on the extraction
and once on the SPEF that global routing had written of its own estimate:

=====================================================  ==========  ==========  ===========
Parasitics on the same netlist                         Setup slow  TNS slow    Hold fast
=====================================================  ==========  ==========  ===========
estimate in the global route stage (grt_summary)       -0.139      -0.139      +0.016
estimate, its SPEF timed again by mode_timing.tcl      +0.116      0           +0.011
extraction of 5_route, slow and fast views             +0.128      0           -0.033
=====================================================  ==========  ==========  ===========

The estimate of the global route stage predicts the extracted setup slack
within 0.267 ns, on the pessimistic side, which meets the 0.3 ns that
closure aimed at; the layer RC trial of runs/17 had missed by 0.72 ns on
the optimistic side. Read back from its SPEF, the same estimate is within
0.012 ns of the extraction. The 0.255 ns between the estimate in memory
and its own SPEF lies on the path itself (the worst path of both arrives
0.27 ns later in the stage); leaving ``scan_en`` free, as the stage does,
changes nothing (+0.116 ns either way), and what else differs was not
found. Hold at the fast corner reads 0.044 to 0.049 ns better in the
estimate than in the extraction, which the hold margin of 0.05 ns covers
only just.

Net by net (``scripts/compare_parasitics.py``, the slow estimate against
the slow extraction, 37,852 nets of over 5 fF):

::

   compare_parasitics: estimate 0.05 to 0.1 pF: 3813 nets, median 0.984, 10th percentile 0.794, 90th 1.146, largest 1.43
   compare_parasitics: estimate 0.1 to 0.2 pF: 1635 nets, median 0.985, 10th percentile 0.771, 90th 1.165, largest 1.41
   compare_parasitics: estimate 0.2 pF and over: 690 nets, median 0.985, 10th percentile 0.806, 90th 1.135, largest 1.47
   compare_parasitics: net25063: estimated 0.2521 pF, extracted 0.3703 pF

The largest excess on a long net is now 1.47 times, against 2.0 on the
layer RC trial, and the spread at the 90th percentile is 1.14 to 1.17
against 1.20 to 1.25.

Electrical
----------

The extracted routed database had no slew or capacitance miss at either
corner against Liberty's limits (``mode_timing.tcl``), besides the 18
output pads and SRAM outputs that sign-off judges against the board load
and the macro's table. 27 drivers were over the fanout of 8 only when
their antenna diodes are counted. Sign-off counts no diode: on the final
database of the release run at 8cff119 it read a fanout of 8 on
``fanout30934``, whose net had 24 loads with its diodes. The count of
``mode_timing.tcl`` had included them, and the modes loop would then have
run rounds on misses that repair cannot move; it now counts the loads
other than diodes and gives the others apart. On that 8cff119 database it
now counts 47 misses at the slow corner and 2 at the fast one, sign-off's
45 slew and 2 capacitance misses and its 2 at the fast corner, with 31
drivers over the fanout only with their diodes.

The drivers stage, whose bounds are 1.5 ns of slew and 0.30 pF at the slow
corner, found 312 pins over them on 226 nets, sized 175 buffers and
inverters and inserted 29 buffers, and sized 4 weak repeaters near
failing paths.

The drivers stage took 1,098 s, most of it routing the changed nets again.

Hold and setup in every mode
----------------------------

The modes stage (2,624 s) timed the three modes at both corners on the
extraction of each database and ran two rounds. The worst slack of each
check (ns; electrical counts misses other than the output pads and SRAM
outputs):

================  =====  =========  ========  =========  =========  ===========  ==========
Database          Mode   Setup      Recovery  Hold       Hold       Removal      Electrical
                         slow       slow      slow       fast       fast         slow, fast
================  =====  =========  ========  =========  =========  ===========  ==========
5_drivers         func   +0.216     +1.736    +0.080     -0.035     +0.690       0, 0
5_drivers         shift  +18.189    none      +0.018     -0.071     none         0, 0
5_drivers         bist   +0.216     +1.736    +0.080     -0.035     +0.690       0, 0
5_modes_1         func   +0.216     +1.734    +0.211     +0.050     +0.691       0, 0
5_modes_1         shift  +18.189    none      +0.021     -0.071     none         0, 0
5_modes_1         bist   +0.216     +1.734    +0.211     +0.050     +0.691       0, 0
5_modes_2         func   +0.216     +1.734    +0.211     +0.050     +0.691       0, 0
5_modes_2         shift  +18.185    none      +0.211     +0.050     none         0, 0
5_modes_2         bist   +0.216     +1.734    +0.211     +0.050     +0.691       0, 0
================  =====  =========  ========  =========  =========  ===========  ==========

Round 1 (``func``, hold alone) inserted 64 hold buffers for 91 endpoints,
which changed 107 cells and routed 214 nets again; round 2 (``shift``,
hold alone) closed the scan paths. After round 2 no check failed in any
mode, and the loop stopped.

Reset distribution
------------------

Recovery at the slow corner is +1.736 ns after the drivers stage and
+1.734 ns at the end of the modes stage, against -0.158 ns in the release
run at 8cff119, and removal at the fast corner +0.691 ns. The reset tree
nets stayed dont_touch through every repair; 1,205 of them were freed only
while antenna diodes and strong buffers joined them.

Weak drivers and detours
------------------------

No buf_1 is used in repair, and every net is held to 1.5 ns and 2,000 um
from placement on. The detours around the SRAM columns remain: on the
final global routes of the release run, 405 nets ran more than 400 um
longer than their half-perimeter (197 more than 600 um, 59 more than
800 um), against 521, 282 and 112 on the first global route at 12bf7ff
(wire capacitance over the fitted 0.193 fF/um, by net; the counts include
nets that repeaters split). Repair on the global routes sizes or buffers
them, and the drivers stage took 226 nets on the routed wires. Neither a
channel across a column nor a placement of the far ends that avoids the
detour was tried; the timing of the run did not call for it.

Antennas, finishing and GDS
---------------------------

The antenna stage (2,004 s) found 101 nets over the ratio on the modes
stage's database and 3 after its first pass, and left none after the
second (463 diodes, no router violation). Finishing (156 s) timed the
three modes again on the extraction of ``6_final``:

=====  ==========  ==========  =========  =========  ==========  ==========
Mode   Setup slow  Recovery    Hold slow  Hold fast  Removal     Electrical
                   slow                              fast        slow, fast
=====  ==========  ==========  =========  =========  ==========  ==========
func   +0.202      +1.703      +0.212     +0.046     +0.692      0, 0
shift  +18.174     none        +0.212     +0.046     none        0, 0
bist   +0.202      +1.703      +0.212     +0.046     +0.692      0, 0
=====  ==========  ==========  =========  =========  ==========  ==========

The antenna diodes took 4 ps of the hold margin at the fast corner. The
final database holds 95,860 cells (fillers and decap cells aside) in
1,539,645 um2, against 1,502,452 um2 at 8cff119. The GDS took 152 s. On
eight threads the stages took 10,633 s in all (177 minutes) from the clean
clone to ``6_final.gds``, besides the work lost to the two stops.

The picture is ``layout_release_1baa63d.png``, the final database.

Sign-off on the final layout
----------------------------

The whole sign-off run was not made. Two runs with ``--only``, each in a
folder of its own, judged the final layout of the release run on eight
and seven cores: DRC alone, and every logic, layout and timing check with
LVS and gate simulation (the function checks pass in CI on the same RTL).
The second gave:

::

   PASS  size, structure, antenna, equiv, placement, parasitics, corners, grid, sdc,
         constrained, exceptions, macros, power, gatesim, ir, rtl, routing
   PASS  lvs          22 of 22 items passed, 2229 s
   ERROR goals        1 of 3 items passed: this run measured no figure bench_block_cycles (nor bench_bist_cycles)
   FAIL  slack        57 of 58 items passed: nothing fails under the pending row kankan_corr:slack: remove the row
   FAIL  electrical   28 of 29 items passed: nothing fails under the pending row kankan_corr:electrical: remove the row
   FAIL  crossings    11 of 14 items passed
   FAIL  clocks       24 of 27 items passed
         fail slew/func/typ_1p20V_25C: 272.48 ps (at most 150), core.fe_reset_sync.chain0[1]_reg/CLK; 10 of 10585 pins over

The DRC run passed:

::

   PASS  drc          3 of 3 items passed, 4151 s

The goals item errs because the bench, whose figures two goals read, was
left out of the run; the die area goal passes (8.7825e6 um2). Sign-off's
figures: setup +0.202 ns, hold +0.046 ns (fast corner; +0.112 ns at the
typical one), power 88.09 mW in ``func`` at the typical corner, static
drop 0.91% on VSS and 0.88% on VDD. Setup, hold, recovery, removal and
the electrical limits pass in every mode at every corner, so the two
pending rows went. The largest clock port skew is 1.02 ns of the 1.5 ns
allowed, in ``shift`` at the slow corner. Sign-off notes that
antenna diodes count as capacitance and not as fanout, as
``mode_timing.tcl`` now counts them.

Crossings failed on the end of scan chain 2: stitching by location ended
it on ``core.spi.shift_out[47]_reg`` in this placement, where the listed
static crossing into ``scan_out`` named the SPI request registers that had
ended it at 8cff119. The entry now names any SPI register, with the
reason; crossings alone, run again, passed 14 of 14.

Clock slew at the typical corner
--------------------------------

Ten sinks read over the 150 ps allowed at the typical corner, on two nets
of the tree. ``clknet_leaf_6_core.bist.clk``, one buf_8, drove the A_CLK
pins of ``sbuf0`` and ``dump``, 1,450 um apart across the die (0.35 pF
with the SRAM diodes); ``clknet_5_20_0_core.fe_clock``, one buf_8, drove
the fe_clk reset synchronizer beside the dump collar and the sample
counters about 1,000 um away, with 5 antenna diodes (0.26 pF). The step
after the tree builder gave a leaf buffer only to registers on nets that
also drive buffers, and left the SRAM clock pins on their net.

It now groups every sink, SRAM clock pins included, that lies over 100 um
from the buffer that drives it, by distance (60 um), and gives each group
a buffer of its own (buf_8 for an SRAM). On the placed database of the
release run, timed on the placement estimate at the slow corner:

=====================================  ===============  ===============
After the tree                         release run      with the change
=====================================  ===============  ===============
groups or registers given a buffer     77 registers     94 groups
worst sink slew, slow                  0.387 ns         0.168 ns
sinks over 0.2 ns, slow                8                0
setup, slow, after repair              +0.085 ns        +0.054 ns
hold, slow and fast, after repair      +0.091, +0.043   +0.110, +0.044
=====================================  ===============  ===============

The release folder, moved on to commit 12c11b9, ran the tree and global
route again with the change (the stages before them kept, their inputs
unchanged). Global route took 999 s, with 0 overflow, and read setup
-0.013 ns (one endpoint) and hold +0.026 ns at the fast corner on the
estimate, against -0.139 and +0.016 ns at 1baa63d. Detailed routing had
started when this record was written. The clock slew of that layout has
not been judged, and the pending row stands until sign-off passes.
