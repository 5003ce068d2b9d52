Fourth pass: strong drivers after the ECO, and the estimator's layer RC
======================================================================

What the release run at 1109557 left
------------------------------------

The release run at commit 1109557 (runs/11) ended its ECO at -0.639 ns
setup and -0.600 ns recovery at the slow corner, with 37 slew and 51
capacitance misses. Read on its final database with the sign-off SDC and
the extracted parasitics of both corners, the worst paths show one kind of
stage:

==================================  =====================  =======  =======
Stage                               Load                   Slew     Delay
==================================  =====================  =======  =======
``_16014_`` (o21ai_1), worst setup  0.183 pF, one load     2.73 ns  2.11 ns
``wire30660`` (buf_1), recovery     0.356 pF, four loads   2.23 ns  1.73 ns
``wire30659`` (buf_1), recovery     0.268 pF, four loads   1.69 ns  1.38 ns
``_23120_``, worst slew             0.261 pF, one load     4.35 ns
==================================  =====================  =======  =======

On the global-route database of the same run, with the route estimates,
the recovery path had no buf_1 repeater and met by 3.74 ns; the ECO's
``repair_design`` had put the buf_1 repeaters in (names ``wire*`` and
``fanout*``). Repair chooses a repeater's size from the net's length as
its pins give it, and the routed net runs around an SRAM. The o21ai_1 on
the setup path has no larger size in the library, so repair could only
buffer, from the same short length.

The net ``_06840_`` (``_23120_`` to ``_23121_``) spans 540 um between its
pins, and both its global-route guide and its routed wire are 1,180 um
(539 um on Metal4 and 638 um on Metal5): the path around the SRAM in
between. Its extracted capacitance is 0.261 pF.

Estimated against extracted capacitance
---------------------------------------

``flow/fit_layer_rc.py`` reads the routed DEF and the nominal SPEF of the
release run at 1109557, measures each net's wire on Metal2 to Metal5, and
fits a capacitance per micron for each layer by least squares over the
27,557 nets of 50 um or more. The ratio of the estimate to the extraction:

=============================  ==========  ==========  ==========  =========================
Figures                        median      10th pct.   90th pct.   542 nets of 300 um or
                                                                   more, half on Metal5
=============================  ==========  ==========  ==========  =========================
kit flow's setRC.tcl           1.00        0.84        1.20        0.67
fitted (flow/layer_rc.tcl)     0.98        0.85        1.20        1.05
=============================  ==========  ==========  ==========  =========================

The kit flow's figures give Metal5 0.086 fF/um; the fit gives 0.176 fF/um
(Metal2 to Metal4 within 4% of the kit flow's). The long nets that cross
the die on Metal5 around the SRAMs therefore read two thirds of their load
in every estimate. The fitted resistance is 0.44 ohm/um on each layer,
against 0.63 to 2.5 in the kit flow's figures.

The drivers stage
-----------------

``flow/drivers.tcl`` reads the ECO's database with its extraction and
lists every pin over a slew of 1.5 ns or a load of 0.30 pF at the slow
corner (with ``scan_mode`` free). The net's driver, where it is a buffer or
an inverter, takes the size of 8 (16 where it had 8); any other driver
keeps its size and drives a buf_8 placed at its output pin, in its fence
group. The changed cells are legalized with every other cell locked and
their nets routed again. A last ``func`` round of the ECO follows, then the
antenna stage.

Release run at commits ab5174b to 8cff119
-----------------------------------------

A clone of each commit took the build folder of the release run at
1109557, whose stamps up to the ECO stayed valid, so each run began at the
drivers stage (eight threads).

* A trial of the script on the same database (six threads) read 1,107
  drivers over 1.0 ns and 324 nets over 1.5 ns, and passed legalization;
  it was stopped there.
* At ab5174b (slew bound only) the changes came ahead of
  ``global_route -start_incremental``: 59 of the new nets had no guide,
  detailed routing left them open, and the stage stopped on its
  routed-design check. From 853e1c3 the changes come after it; that run was
  stopped by hand to add the capacitance bound.
* At f171f39 (0.30 pF bound added) the stage took 495 nets: 222 drivers
  resized, 271 buffers inserted, 969 nets routed again with no router
  violation. On the extraction of the result, ahead of the last round:
  setup +0.044 ns at the slow corner (recovery included), hold +0.110 ns
  slow and +0.014 ns fast, from -0.639 ns and -0.600 ns. The last round
  then stopped in ``repair_antennas``: DPL-0036, no site for 15 or 16 of
  its 161 diodes in each of the three windows of decap cells cleared (at
  c0cc3d9 such failures were on gates inside the wrapper fences, where a
  diode outside the fence group cannot stand; this run's cells were not
  traced).
* At 8cff119 the last round and the antenna repair are stages of their
  own, and ``flow/antennas.tcl`` places a diode beside each listed gate in
  its cell's fence group. The drivers database of the run at f171f39 was
  kept: its inputs and command were unchanged, so its stamp was written by
  hand from them rather than running the stage again.
* The last ``func`` round (1,726 s) changed 32 cells and routed 66 nets
  again; on its extraction setup read -0.115 ns and fast hold +0.061 ns.
  Its fanout repair had put in ``fanout30934``, a buf_1 driving 0.59 pF
  (3.68 ns of slew) on the reset tree into the dump collar, and two buf_1
  repeaters on a checksum path (-0.098 ns).
* The antenna stage (2,333 s) took 67 nets over the ratio to 5 with 238
  diodes, then to 0 with 21 more; 0 router violations.
* Finishing and GDS: setup -0.158 ns at the slow corner (TNS -1.86 ns),
  hold +0.063 ns fast in ``func``; 95,119 cells, 1,502,452 um2. The run
  reached GDS 73 minutes after its start at the drivers stage.

Read on the final database with the flow's extraction, one mode a
session: ``func`` and ``bist`` setup -0.158 ns (recovery through
``fanout30934``), hold +0.153 ns slow and +0.063 ns fast; ``shift`` hold
-0.103 ns at the fast corner, from ``core.fe_word[46]_reg`` through
``drive_buffer30832`` (buf_8) into the sbuf0 capture multiplexer: the
drive buffers made these paths faster, and no ``shift`` round ran after
them. At the slow corner 47 pins exceed the slew limit and 2 outputs the
capacitance limit, most of them on the net of ``fanout30934``. The layout
check read 44 passed, 7 open (the capture multiplexers), 0 failed.

Sign-off of the release run at 1109557
--------------------------------------

The sign-off run of the release run at 1109557 was taken up again in its
clone (its flow stamps unchanged) and ended ``SIGNOFF OPEN``: DRC passed
(3 of 3 items, 6,317 s), 17 figures written to runs/signoff.csv, and the
open checks were routing (the 'tool:' row), antenna, slack and
electrical. Of the project's own checks, the scan shift through the final
netlist (0 mismatches in three chains), xprop and ``bist`` power
(116.7 mW, static drop 1.30%) passed; the layout check failed only on two
pending rows under which nothing failed any more (logic within 60 um of
the pin edge, and the SRAM clock pins), which were then removed. The make
target therefore ended in a failure of the layout check.

Layer RC trial
--------------

On a branch of the flow (not on the main line), every stage from
placement on read ``flow/layer_rc.tcl``, the output of
``scripts/fit_layer_rc.py`` on the release run at 1109557, after the kit
flow's figures. From the same synthesis, four threads:

======================  =================================  =================================
Figure                  kit flow's RC (release run         fitted RC (trial)
                        at 1109557, eight threads)
======================  =================================  =================================
global route, estimate  +0.021 ns                          +0.010 ns, fast hold -0.020 ns
detailed route,         -1.921 ns, TNS -125.4 ns           -1.184 ns, TNS -9.9 ns;
extracted (func)                                           hold -0.037 ns slow, -0.027 fast
======================  =================================  =================================

The estimate still reads 1.2 ns better than the extraction. The worst
paths of the trial are of the same kind as before: a nand2_1 driving
0.20 pF and an inv_1 driving 0.22 pF in the BIST controller. The drivers
stage was not run on the trial.

Weak repeaters: a trial on the run's last-round database
-------------------------------------------------------

A copy of ``flow/drivers.tcl``, not in the flow, added the buffers and
inverters of size 1 or 2 whose output slew exceeded 0.6 ns and whose
setup slack was under 0.5 ns at the slow corner (15 cells, among them
``fanout30934`` and the checksum path's two buf_1), and ran on the
release run's ``5_eco_4`` (four threads). The 0.30 pF bound there also
took many of the first pass's buf_8 drive buffers to buf_16: 371 nets,
294 resized, 17 buffers inserted, 614 nets routed again, 0 router
violations. On its extraction, with ``scan_en`` free as in the ECO
rounds: setup +0.292 ns at the slow corner, recovery included; hold
-0.164 ns slow and -0.059 ns fast. Setup closes this way, and hold then
needs its own rounds (``func`` and ``shift``) after the drivers, ahead of
the antenna stage.

Sign-off of the release run at 8cff119
--------------------------------------

The sign-off run of the release run at 8cff119 (eight cores) ended
``SIGNOFF OPEN``: 25 checks passed, and slack, electrical and routing were
open, each under its pending row.

===========  ======  ============================================================
Check        Result  Figures
===========  ======  ============================================================
slack        open    recovery -0.158 ns (8 endpoints, the reset synchronizer into
                     the dump collar); setup -0.113 ns (17 endpoints, checksum);
                     hold in ``shift`` -0.103 ns fast (18 endpoints) and
                     -0.056 ns typical (6); hold met in ``func`` and ``bist``
electrical   open    45 slew pins over at the slow corner (worst 3.77 ns), 2
                     capacitance pins (fanout30934/X 599 fF, fanout30947/X
                     398 fF)
routing      open    the 26 bond-pad port pins on TopMetal2 (the 'tool:' row);
                     0 router violations
antenna      pass
drc          pass    3 of 3 items, 5,619 s
lvs          pass    22 of 22 items
power, ir    pass    88.0 mW, static drop 0.92%
clocks,      pass
crossings,
equiv, rtl,
gatesim,
mutants
===========  ======  ============================================================

The record check wrote 17 figures to runs/signoff.csv. Of the project's
own checks, the scan shift through the final netlist (0 mismatches in the
three chains), xprop and the layout check (44 passed, 7 open, 0 failed)
passed, and so did ``bist`` power (116.7 mW, static drop 1.30%). The
make target ``signoff`` ended with every step passed, 197 minutes after
the run's start at the drivers stage (the stages to GDS took 73 of them).

What is left
------------

* Setup and recovery: the buf_1 repeaters that the last round's fanout
  repair put on routed nets. The weak-repeater trial above closed setup on
  the same database.
* Hold in ``shift``: the drive buffers made front-end word paths into the
  sbuf0 capture multiplexers faster, and no ``shift`` round ran after
  them. The trial's hold misses need the same.
* The estimate still reads the routed design about 1.2 ns better than the
  extraction with the fitted layer RC; the worst paths there are again
  single weak gates on long nets, which the drivers stage serves.

A branch of the flow (``next``, commit 0029443) puts the fitted layer RC
into every estimate, the weak-repeater rule into the drivers stage, and a
hold-only ``func`` round and a ``shift`` round between the drivers and the
antenna stage. Its full run from synthesis was started at the end of this
record's session and has no figures here.
