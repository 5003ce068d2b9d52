First full pass: clock tree, routing, GDS and sign-off
======================================================

Placement 05 was taken through the clock tree, global and detailed routing,
finishing and the GDS, and ``signoff run`` was run on the result in all three
modes. The stages ran one after another on eight threads, from the
placement of commit 6f50d04, with the stage scripts of commits 57cca21
(clock tree), c5b543c (route, finish, GDS) and a global-route script that
repaired timing after routing (see below).

Stages
------

=====================  ========  ==========================================================
Stage                  Time      Result
=====================  ========  ==========================================================
clock tree             106 s     ``clk`` insertion 3.36 ns slow, 1.76 ns fast; skew 0.686 ns
                                 slow, 0.446 ns fast; SRAM clock pins 1.0 to 1.3 ns early;
                                 332 hold buffers; setup +0.077 ns, hold +0.037 ns (estimates)
global route           1,293 s   overflow 0, 2,436 diodes at the SRAM pins, setup repaired
                                 from -1.741 to +0.002 ns on route estimates, then -1.025 ns
                                 after antenna repair and decap fill; hold -0.264 ns fast
detailed route         66 min    0 router violations after the fifth iteration; 87 antenna
                                 nets left after three rounds of layer hops
finishing, GDS         6 min     180 MB GDS with seal ring, bond pads and metal fill
ECO, one round         27 min    429 cells changed, 940 nets rerouted, 0 router violations
=====================  ========  ==========================================================

The global-route script of this run repaired slew, setup and hold after the
first global route (``repair_design`` and ``repair_timing`` inside
``global_route -start_incremental``). It took 20 of the stage's 22 minutes,
and the committed stage leaves it out. Repair on the routed database (the ECO
stage below) replaces it.

Sign-off
--------

========================  ======  ============================================================
Check                     Result  Figure
========================  ======  ============================================================
lock, design, size        pass    80,201 cells in the synthesized netlist
goals                     pass    block 98,834 cycles, BIST 10,251 cycles
bench, coverage           pass    15 of 15 items; lines and branches over 90%
mutants                   pass    27 of 30, 15 of 20 in control logic
gatesim                   pass    20 of 20, synthesized and final netlists, BIST included
equiv, rtl                pass
placement, macros, grid   pass
parasitics, corners       pass
power, ir (``func``)      pass    87.7 mW on the workload, static drop 0.945% (11.3 mV)
constrained, exceptions   pass
structure                 fail    two lockup latches not yet listed under ``[[allow]]``
crossings                 fail    760 crossings not yet listed under ``[[crossing]]``
sdc                       fail    port budgets taken from the mean clock arrival, where sign-off
                                  times pads against the pin edge (fe_i read 3.99 to 28.99 ns)
slack                     fail    setup -3.40 ns (214 endpoints), hold -0.006 ns ``func``,
                                  -0.109 ns ``shift``, recovery -0.079 ns
electrical                fail    1,102 slew and 106 capacitance misses at the slow corner
clocks                    fail    clock-pin slew 202 ps at typical on 4 lane registers
antenna                   fail    87 nets, worst ratio 263 against 200
routing                   fail    26 pad nets on TopMetal2 (bond pad stubs)
lvs                       fail    bond pad abstract's pin has no Metal2 under it
drc                       fail    Metal2 global density and Metal2 to Metal5 fill coverage in
                                  31 windows of 800 um; recommended pad exit length at 48 pads
record                    error   no row in runs/signoff.csv yet
========================  ======  ============================================================

The whole run took 79 minutes on ten jobs, 63 of them in the DRC decks. Its
figures: die 8.78 mm2, core 5.01 mm2, standard cells 1.476 mm2, macros
1.051 mm2, sign-off utilization 50.5% of the whole core, wire length 6.54 m.

The worst setup paths run from the engine to the far state and sample-buffer
macros over nets of 0.3 pF, driven by single-strength gates:

.. code-block:: text

     3  305.5085    2.9457    3.0557    9.1503 v _17566_/Y (sg13g2_a22oi_1)
     1  332.8658    4.2520    3.2239   13.2701 ^ _19645_/Y (sg13g2_a21oi_1)
     ...
                                       -3.4027   slack (VIOLATED)

The finishing stage's own timing read +1.68 ns on the same wires, because it
gave both corners the nominal extraction and left the cut resistances at the
platform's 2 ohm. Sign-off takes the kit's cut resistances and the slow
corner's capacitance 12% high. The placement and global-route estimates were
further off. Timing repair therefore moved to a stage of its own on the routed
database, on an extraction made the way sign-off makes it.

The structure, crossings and sdc misses were configuration and constraint
errors: the lockup latches and the crossings of the specification's table
are now listed, and the port budgets count from the clock pin.

ECO round
---------

The ECO stage reads the routed database, extracts it in a session of its own
(an extraction in the routing session dropped the router's patches, and the
router then stopped with DRT-1010 on non-orthogonal wires), and repairs slew,
capacitance, setup and hold with propagated clocks. Its starting figures
equal sign-off's: setup -3.403 ns against -3.4027 ns, fast hold -0.006 ns
against -0.0062 ns. Repair resized 164 cells and added 72 slew buffers and 17
hold buffers, and the router rerouted the 940 nets of the changed cells to 0
violations. A partial sign-off run (``--only`` the layout and timing checks,
not DRC or LVS) on the result gave:

==========================  ===============  ===============
Figure                      First pass       After one round
==========================  ===============  ===============
setup, slow, ``func``       -3.40 ns, 214    -0.549 ns, 7
hold, fast, ``func``        -0.006 ns, 1     met
recovery, slow              -0.079 ns, 1     -1.318 ns, 7
hold, ``shift``             -0.109 ns, 9     -0.150 ns, 13
slew misses, slow           1,102            904
capacitance misses, slow    106              54
antenna nets                87               99
structure, sdc              fail             pass
crossings                   fail             one left
==========================  ===============  ===============

The repair's new nets were timed on estimates, so routing took back about
1 ns of what repair reported. The recovery paths run through the
``datapath_hold_n`` reset net, whose fan-out to 10,583 reset pins is a chain
of ten single-strength buffers. Shift-mode hold fails on the front-end toggle
synchronizers, whose flip-flops meet on one clock only in shift, and the
stage repairs hold in ``func`` alone. The crossing left, ``scan_out[2]``
after an SPI request register, is now listed.

The project's own checks on the final database: the scan shift simulation
passes on its netlist (``make scan-shift-final``), and ``make check-layout``
gives 39 passed and 12 open on it with its GDS. The open items are the
capture multiplexer behind each SRAM output, hold and slew buffers outside
the 60 um strips (152 at ``sbuf2``, up to 92.2 um), and the seal ring's
EdgeSeal boundary over the reserved corner in the GDS.

Power and static drop in ``bist`` (``make power-bist``, on the database after
the ECO round) were measured over the BIST run's window of 85.4 us: 116.9 mW,
50.4 mW of it in the seven macros, and a drop of 1.36% (16.3 mV), within the
3% per rail.

Next steps, by cause: a buffer tree for the reset nets ahead of placement
repair, hold repair in ``shift`` too, the ECO repeated until its figures
settle, one tie cell for each SRAM tie pin, decap cells only where diodes are
not needed, bond pads over the I/O cells' pad pins, and metal fill that
reaches 35% over the logic-free core areas (or a core sized to the logic).
The picture is ``layout_first_pass.png``, the routed design before the ECO.
