Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS ns
     - TNS ns
     - Hold ns
     - Overflow
     - DRC
     - Cell area um2
   * - Placement 01
     - setup repair, stopped
     - -15.67
     - -1,934
     - not measured
     - not measured
     - not run
     - not measured
   * - Placement 02
     - setup repair, stopped
     - -10.26
     - not measured
     - not measured
     - not measured
     - not run
     - not measured
   * - Placement 03
     - placement
     - -10.31
     - -9,083
     - -0.28 (fast, ideal clocks)
     - 0
     - not run
     - 1,268,327
   * - Placement 04
     - placement
     - -4.82
     - -3,662
     - -0.285 (fast, ideal clocks)
     - not measured
     - not run
     - 1,339,962
   * - Placement 05
     - placement
     - +0.008
     - 0
     - -0.285 (fast, ideal clocks)
     - 0
     - not run
     - 1,363,460
   * - First pass
     - GDS, sign-off
     - -3.40
     - -98.5
     - -0.006 (fast, func); -0.109 (shift)
     - 0
     - 0 router; 87 antenna nets; 10 of 13 DRC rule groups
     - 1,476,054
   * - First pass, ECO round 1
     - routed ECO, partial sign-off
     - -0.549
     - -3.08
     - met (func); -0.150 (shift)
     - 0
     - 0 router; 99 antenna nets; DRC not run
     - 1,477,513
   * - Release run (clean checkout, c2b5f46)
     - GDS, sign-off
     - -3.045
     - -243.8
     - -0.021 (fast, func); -0.145 (shift)
     - 0
     - 0 router; 114 antenna nets; 10 of 13 DRC rule groups
     - 1,471,493
   * - Second pass
     - GDS, sign-off
     - -3.074
     - -249.3
     - met in all modes
     - 0
     - 0 router; 12 antenna nets; DRC clean
     - 1,492,573
   * - Global route with repair (scratch, from the second pass's tree)
     - global route
     - +0.149 (estimate)
     - 0
     - +0.002 (fast, estimate)
     - 0
     - not run
     - not measured
   * - Third pass (release run, 1109557)
     - GDS, sign-off OPEN (runs/12 has the whole run)
     - -0.639
     - -9.42
     - met in all three modes
     - 0
     - pass
     - 1,490,780
   * - Layer RC trial (exp. branch, 4 threads)
     - detailed route, extracted
     - -1.184
     - -9.9
     - -0.037 slow, -0.027 fast
     - 0
     - not run
     - not measured
   * - Fourth pass (release run, 8cff119)
     - GDS, sign-off OPEN
     - -0.158 (flow extraction)
     - -1.86 (flow extraction)
     - -0.103 in shift (flow extraction)
     - 0
     - pass
     - 1,502,452
   * - Capture clock gate (ac020d9, four threads)
     - clock tree
     - +0.041 (estimate)
     - 0
     - +0.036 (fast, estimate)
     - not measured
     - not run
     - 1,358,866 (placed)
   * - Port layers on a copy of the fourth pass's database
     - ports moved, GDS again; routing, LVS and DRC pass
     - not run (routing unchanged)
     - not run
     - not run
     - not run
     - pass
     - 1,502,452 (unchanged)
   * - Slew bound at placement (runs/17, six threads)
     - global route, stopped (GRT-0116)
     - +0.055 after the tree (estimate)
     - 0
     - +0.040 (fast, estimate)
     - 4,508
     - not run
     - 1,451,963 (placed)
   * - Routability-driven placement (runs/17, six threads)
     - clock tree, stopped
     - -1.435 after the tree (estimate)
     - -36.5
     - +0.097 (slow, estimate)
     - 57 (placement estimate)
     - not run
     - 1,485,253 (placed)
   * - First global route of the tree database at 12bf7ff, measured again (runs/18)
     - global route, timed on the estimate
     - -3.290 (estimate)
     - -427.7
     - not measured
     - 0
     - not run
     - not measured
   * - Release run of the flow at 1baa63d, clean clone (runs/18, eight threads)
     - modes stage, all three modes clean on the flow's extraction
     - +0.216 (flow extraction)
     - 0
     - +0.050 fast, every mode (flow extraction)
     - 0
     - not run
     - 1,539,645
   * - Clock tree change at 12c11b9, release folder moved on (runs/18, eight threads)
     - global route; detailed route started
     - -0.013 (estimate)
     - -0.013
     - +0.026 fast (estimate)
     - 0
     - not run
     - not measured
   * - Release run at 4082989, clean clone, whole sign-off run (runs/19, eight threads)
     - GDS and sign-off: SIGNOFF PASS; layout check fails (SRAM clock pins, utilization)
     - +0.016 (sign-off)
     - 0
     - +0.047 fast, +0.088 typical (sign-off)
     - 0
     - 0
     - 1,540,436
   * - Clock tree fix at 622b998 (24ec59f), clean clone (runs/19, eight threads)
     - global route; detailed route started, stopped with the session
     - -0.435 (estimate, final route; -0.063 after the second repair round)
     - -8.2
     - +0.001 fast (estimate)
     - 0
     - not run
     - not measured
   * - Trials at 3c0dea0 from that clock tree database (runs/20, four threads)
     - global route, rounds' routes kept (now on main); detailed route 0 violations
     - -0.063 (estimate)
     - -0.286
     - +0.047 fast (estimate)
     - 0
     - 0 router; later stages not run
     - not measured
   * - Release 1.0: release run at 3c0dea0, same clone moved on, whole sign-off run (runs/20, eight threads)
     - GDS and sign-off: SIGNOFF PASS; layout check fails on utilization (52.7%)
     - +0.230 (sign-off)
     - 0
     - +0.045 fast, +0.101 typical (sign-off)
     - 0
     - 0
     - 1,542,734
   * - Trial from the floorplan database of 3c0dea0: timing-driven placement repair reverted (runs/22, eight threads)
     - placement; not taken
     - -0.633 (setup repair's report at placement, 0.1 ns margin)
     - -11.1
     - not measured
     - not measured
     - not run
     - 1,389,039 (placement)
   * - Release 1.1: release run at d3d6ab5, clean clone, whole sign-off run (runs/22, eight threads)
     - GDS and sign-off: SIGNOFF PASS; every own check passes (utilization 51.9%)
     - +0.246 (sign-off)
     - 0
     - +0.038 fast, +0.098 typical (sign-off)
     - 0
     - 0
     - 1,501,817
   * - Rebuild of release 1.1 from d3d6ab5, clean clone (runs/23, eight threads)
     - GDS and sign-off's power check: 77.679 mW, as recorded
     - not measured
     - not measured
     - not measured
     - 0
     - not run
     - 1,501,817
   * - Gated RTL at 13e885c on release 1.1's outline, release 1.1's tree (runs/23, four threads)
     - clock tree; not taken
     - -0.665 (after repair)
     - -1.0
     - +0.035 fast
     - not run
     - not run
     - 1,389,673 (clock tree)
   * - Gated RTL on release 1.1's outline, new tree (runs/23, four threads)
     - clock tree; sets the die
     - +0.142 (after repair)
     - 0
     - +0.038 fast
     - not run
     - not run
     - 1,374,168 (clock tree)
   * - Gated RTL on the 2,933.28 um die, clean clone at e3abcf7 (runs/23, eight threads)
     - global route stopped on one gcell one track over (GRT-0116)
     - +0.096 (clock tree)
     - 0
     - +0.037 fast (clock tree)
     - 1
     - not run
     - 1,374,520 (clock tree)
   * - The same clone moved to 71a8053 (Metal4 not derated), eight threads (runs/23)
     - modes stage, second round crashed in setup repair (signal 11); power checked on the drivers-stage database, 45.263 mW
     - -0.802 (extracted, drivers stage); -0.387 after the first modes round
     - -2.7
     - -0.606 fast (extracted, drivers stage); -0.017 after the first modes round
     - 0
     - 0 router
     - 1,434,650 (first modes round)
   * - Drivers stage of that run again with its clock rule off, four threads (runs/23)
     - drivers stage
     - -0.461 (extracted)
     - -1.3
     - -0.084 fast, -0.149 slow (extracted)
     - 0
     - 0 router
     - not measured
   * - Clean clone at 0489374, moved to 67c5535 (README only), eight threads (runs/23)
     - modes stage, second round stopped in setup repair (RSZ-0074)
     - -0.723 (global route); -0.308 (extracted route); -0.774 (drivers stage); -0.594 after the first modes round
     - -22.0 (drivers stage)
     - +0.003 fast (extracted route); -0.134 fast (drivers stage)
     - 0
     - 0 router
     - not measured
   * - Drivers stage of that run again with ee611af (resized cells moved over 30 um put back), eight threads (runs/23)
     - drivers stage
     - -0.149 (extracted)
     - -0.3
     - -0.005 fast, -0.033 slow (extracted)
     - 0
     - 0 router
     - not measured
   * - Clean clone at 5c864fd (global route sizes weak drivers), moved to fb71453 after its route stage, eight threads (runs/23)
     - final layout and GDS; whole sign-off run SIGNOFF FAIL, 26 passed, slack and electrical fail (one setup endpoint after the antenna stage, shift hold, 20 clock nets over the fanout limit); power 45.09 mW
     - -0.189 (global route); +0.001 (extracted route); +0.005 (drivers stage); +0.008 after the modes stage; -0.773 (final, after the antenna stage)
     - 0.0 (modes stage); -0.8 (final)
     - +0.041 fast in func; -0.191 slow and -0.051 fast in shift (modes stage); -0.169 slow and -0.041 fast in shift (final)
     - 0
     - 0 router
     - 1,422,611 (final), 51.7% of the core less the corner
   * - Release candidate at ffcf3fe, clean clone, empty home and build folder, eight threads (runs/23)
     - final layout and GDS; whole sign-off run SIGNOFF FAIL, 26 passed, antenna and electrical fail on one net (net24503: antenna ratio 509, its buf_2 driver at 618 fF); power 45.09 mW; layout check 52 of 52
     - -0.120 (global route); -0.032 (extracted route); +0.271 (drivers stage); +0.244 (modes stage); +0.263 (antenna stage); +0.099 (final)
     - 0.0 (final)
     - +0.017 fast, +0.060 slow in func; +0.049 slow, +0.017 fast in shift (final)
     - 0
     - 0 router; DRC 3 of 3 items
     - 1,426,795 (final), 51.8% of the core less the corner
   * - Retime stage of 4b1b79b by hand on the candidate's antenna-stage database, then finish and GDS by hand, eight threads (runs/23)
     - final layout and GDS; sign-off's antenna, electrical, slack, clocks, power (45.10 mW), parasitics, placement and routing pass when run alone (--only); DRC and LVS not run; layout check 52 of 52
     - +0.263 (antenna stage); +0.099 (first round); +0.261 (second round, final)
     - 0.0 (final)
     - +0.050 fast, +0.060 slow in func; +0.056 slow, +0.049 fast in shift (final)
     - 0
     - 0 router; DRC not run
     - 1,426,969 (final), 51.8% of the core less the corner
   * - Repaired RTL at 9bc42b9, clean clone, empty home and build folder, eight threads (runs/24)
     - retime stage, stopped in its third round; no final database, GDS or sign-off run
     - -0.770 (global route); -0.589 (extracted route); -0.012 (drivers stage); -0.112 (modes stage); -0.110 (antenna stage); -0.096 (second retime round)
     - -0.096 (second retime round)
     - +0.048 fast in func; -0.031 fast in shift (second retime round)
     - 0
     - 0 router
     - not measured
   * - Flow repairs at 3235022 on the repaired RTL, clean clone, empty home and build folder, eight threads (runs/25)
     - final layout and GDS in 213 minutes; own checks of make signoff and BIST on the final netlist pass; sign-off's release run SIGNOFF FAIL on electrical alone (state0 A_DOUT[30] 66.85 fF over 64 fF), 28 checks passed
     - -0.770 (global route); -0.589 (extracted route); -0.051 (drivers stage); +0.028 (modes stage); +0.038 (antenna stage); -0.083 (first retime round); +0.092 (second retime round, final, and sign-off)
     - 0.0 (final)
     - +0.046 fast in func; +0.036 fast in shift (final and sign-off)
     - 0
     - 0 router; DRC 3 of 3 items
     - 1,424,200 (sign-off), 51.7% of the core less the corner
   * - Release 1.2 at f47c600, flow of 371d9f6 on the repaired RTL, from the drivers stage on in the build folder of the run at 3235022, eight threads (runs/26)
     - final layout and GDS; own checks of make signoff and BIST on the final netlist pass; sign-off's release run SIGNOFF PASS, 29 checks passed, at e583e2e and again at f47c600
     - -0.770 (global route); -0.589 (extracted route); -0.051 (drivers stage); +0.026 (modes stage); +0.028 (antenna stage); -0.115 (first retime round); +0.069 (second retime round, final, and sign-off)
     - 0.0 (final)
     - +0.049 fast in func; +0.036 fast in shift (final and sign-off)
     - 0
     - 0 router; DRC 3 of 3 items
     - 1,424,217 (sign-off), 51.7% of the core less the corner
