Third pass: release runs at commits d7c79cb and 1109557
=======================================================

Both runs started from an empty build folder in a fresh clone, with an
empty home folder, as ``make signoff THREADS=8 SIGNOFF_CORES=8
SIGNOFF_RECORD=--record``.

Run at d7c79cb, stopped in the ECO
----------------------------------

=================  =========  ==========================================================
Stage              Time       Result
=================  =========  ==========================================================
placement          451 s
clock tree         79 s       setup +0.049 ns, hold +0.042 ns (estimates); ``clk`` skew
                              0.827 ns slow, 0.468 ns fast
global route       1,171 s    one repair round; setup -0.337 ns, fast hold -0.167 ns
                              (scan paths) on route estimates
detailed route     2,265 s    0 router violations, 65 antenna nets
ECO, func          stopped    DPL-0017: no site for an upsized collar register in the
                              full dump strip with every unchanged cell locked
=================  =========  ==========================================================

With the fallback of commit c0cc3d9 (unlock the cells within 20 um of the
changed ones and legalize again), the same clone went on from its route
database, since the stamps of every earlier stage were unchanged. On the
extracted routes setup was -2.012 ns; the func round ended at -2.427 ns,
and the shift round met hold (-0.100 to +0.063 ns fast). The third round
stopped in ``repair_antennas``: DPL-0036, no site for 6 diodes; 17 of the
93 nets over the ratio had a gate inside a wrapper fence.

The worst path showed the cause of the loss: repair named the first
repeater of a net into the dump wrapper after its loads, the fence step
joined it to the dump group, and legalization put it in the strip
1,050 um from its driver, which then drove 0.54 pF with 5.3 ns of slew.

Changes of commit 1109557
-------------------------

* ``join_fences`` joins a cell named inside a wrapper only when it lies
  within 60 um of the fence.
* Global route repairs in two rounds. From the first run's clock-tree
  database, on six threads: setup on route estimates -0.505 ns after the
  first round, -0.025 ns after the second (with one round and the old
  fence rule, -0.187 ns after a second round).
* The ECO's antenna repair takes out its diodes when the legalizer finds no
  site for them and clears decap cells in a wider window (40 um and 8 um
  across rows, then 80 um and 20 um) before trying again. On the first
  run's database, from its shift round, the first try failed on 13 diodes
  and the second passed.
* The finish stage reports timing from an extraction in a session of its
  own. On the second pass's ECO database it read -3.074 ns, as sign-off
  did, where the in-session extraction had read +1.56 ns.

Run at 1109557
--------------

=================  =========  ==========================================================
Stage              Time       Result
=================  =========  ==========================================================
placement          740 s
clock tree         114 s
global route       1,150 s    setup -0.057 ns after round 1, +0.016 ns after round 2;
                              +0.021 ns and fast hold -0.266 ns (one endpoint) at the
                              stage's end
detailed route     2,842 s
ECO, three rounds  4,709 s    func: -1.921 to -1.443 ns (311 cells changed); shift:
                              hold -0.069 ns to met; func with antennas: 2,078 decap
                              cells cleared, 195 diodes, 9 antenna nets left
finishing, GDS     232 s      setup -0.639 ns, hold +0.061 ns fast (finish report)
=================  =========  ==========================================================

From the clone to GDS: 164 minutes. The whole sign-off run then started;
these checks had ended when this record was written:

===========  ======  ============================================================
Check        Result  Figures
===========  ======  ============================================================
slack        open    setup -0.639 ns (6 endpoints, read_macro to host_error_set);
                     recovery -0.600 ns (24 endpoints, the reset synchronizer into
                     the sbuf3 collar); hold met in every mode
electrical   open    37 slew and 51 capacitance misses at the slow corner; worst
                     slew 4.36 ns, worst load 676 fF (core.bist.bist_address[8])
antenna      open    9 nets, worst ratio 229 against 200
routing      open    the 26 bond-pad port pins on TopMetal2 (the 'tool:' row);
                     0 router violations
lvs          pass    22 of 22 items
clocks       pass    27 of 27 items
crossings    pass    14 of 14 items
ir, power    pass
equiv, rtl,  pass
gatesim,
structure,
mutants
===========  ======  ============================================================

DRC, record and the project's own checks (scan shift on the final
netlist, xprop, the layout check, bist power) were still running when this
record was written and have no figure here. The verdict of the run is
therefore not known from this record.

What is left
------------

The remaining setup and slew misses sit on nets into the wrapper strips.
In a trial route from the first run's clock-tree database with the new
fence rule, the net core.engine.states.macro_write_data[126] spans 375 um
(half-perimeter) and carries 0.32 pF of wire, about four times that length,
which the global route's estimate did not show (-0.025 ns estimated,
-1.852 ns extracted on that trial). The next step is to find why the global
router's path into the strips differs from the detailed router's, for
example over the SRAMs' Metal5 straps, and to make the estimate see it.
