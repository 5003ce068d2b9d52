Closure by class: estimate, weak drivers, reset trees, modes, electrical
=======================================================================

The release run at commit 8cff119 ended SIGNOFF OPEN with setup -0.113 ns,
recovery -0.158 ns, hold in ``shift`` -0.103 ns and 45 slew and 2
capacitance misses (runs/12). This record covers the flow changes made
against each class of miss, the trials that judged them, and what is still
open. No release run has used these changes yet.

Estimate against extraction
---------------------------

The layer RC fitted to the extraction of the release run at 1109557
(``scripts/fit_layer_rc.py``, runs/12) now stands in ``flow/layer_rc.tcl``
and is loaded in every stage from the floorplan on. On the layer RC trial
(detailed route of the RTL at b4cb455 with the fitted figures), the same
netlist read as follows at the slow corner:

=====================================================  ==========  ===========
Parasitics                                             WNS ns      TNS ns
=====================================================  ==========  ===========
global routes estimated again on 5_grt (nominal RC)    -0.463      -1.3
extraction of 5_route, slow corner                     -1.184      -9.9
=====================================================  ==========  ===========

``scripts/compare_parasitics.py`` set the estimate beside the extraction
net by net (the estimate written by ``estimate_parasitics -spef_file``):

::

   compare_parasitics: 35509 nets of over 5 fF extracted, median extracted over estimate 0.890
   compare_parasitics: estimate under 0.02 pF: 19061 nets, median 0.848, 10th percentile 0.659, 90th 1.064, largest 1.69
   compare_parasitics: estimate 0.05 to 0.1 pF: 3509 nets, median 0.973, 10th percentile 0.784, 90th 1.170, largest 2.85
   compare_parasitics: estimate 0.1 to 0.2 pF: 1213 nets, median 1.008, 10th percentile 0.773, 90th 1.253, largest 2.01
   compare_parasitics: estimate 0.2 pF and over: 687 nets, median 0.998, 10th percentile 0.794, 90th 1.204, largest 1.89
   compare_parasitics: core.engine.dumps.dump/net27218: estimated 0.2324 pF, extracted 0.4384 pF

The fit is unbiased on the long nets, which decide timing, but that
comparison is against the nominal extraction. The flow's slow corner takes
the extracted capacitance 1.12 times nominal (``flow/extract.tcl``), and
the estimate had used the nominal figures at both corners. On the worst
path of the trial (``core.bist.element[1]_reg`` to ``element[2]_reg``,
-0.268 ns estimated, -1.184 ns extracted) the loads of the three long nets
grew 17%, 12% and 59%. The generator now writes the figures per corner,
scaled 1.12 and 0.88, as the extraction scales them.

The rest is the spread of single nets. The largest excess was a bus into
the dump strip, driven from north of the east SRAM column (pins 830 um
apart, 0.23 pF estimated, 0.44 pF extracted). A trial that took Metal2 to
Metal4 over the SRAMs out of global routing gave the same guides, with none
of them over a macro, so the estimate already went round the column. Why
detailed routing took a longer way on such nets was not found. The 0.3 ns
correlation at global route that closure aims at is not yet shown: no run
of the changed flow has reached detailed routing.

Weak drivers on long nets
-------------------------

``sg13g2_buf_1`` is kept out of repair, which had put it on routed nets of
up to 0.60 pF. Repair on the global routes holds every net to 0.75 ns of
slew at the slow corner (a size-1 gate then drives at most 0.11 pF) and
buffers wires over 1,000 um (the wire that a buf_2 drives within that
bound). On the trial database 11,008 pins were over 0.75 ns after
extraction, 5,570 over 1.0 ns.

The bound was first applied at placement too. On the RTL of ac020d9 the
placed cell area was then 1,451,963 um2, 7% over the 1,358,866 um2 of the
earlier flow (whose estimate also lacked the slow corner's scaling and
which still used buf_1), and global routing overflowed:

::

   Total          5308046        988165           18.62%            11 /  8 / 4508
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

3,444 of the 3,789 congested cells had no capacity, over the east SRAM
column, on nets from logic north of ``state1`` to the state strip. Lower
layer adjustments (0.3, 0.15, 0.05, 0.05) left 2,026 overflow, and 60
iterations 4,529. Routability-driven placement cleared most of it at
placement (57 overflow in its estimate) but took 36 minutes and left setup
at -1.43 ns after the clock tree. The bound now applies at global route
only.

Reset distribution
------------------

The reset trees (``flow/buffer_tree.tcl``) are sized at placement: each
tree buffer takes the smallest of buf_2 to buf_16 whose output slew is
within 0.5 ns (1,202 buffers, 18 size steps, none left over on the RTL of
ac020d9). The nets that the tree buffers drive are then dont_touch, so no
later repair rebuffers them, while the buffers stay free to be resized and
the root nets to be buffered. Marking the buffers themselves dont_touch
stopped repair (RSZ-3006, a root net whose loads were dont_touch), and
sizing again at global route stopped it with EST-0104.

Hold and setup in every mode
----------------------------

``flow/mode_timing.tcl`` times one mode on extracted parasitics at both
corners and gives the worst setup, recovery, hold and removal slack and the
electrical misses. On the final database of the release run at 8cff119 it
gave the sign-off run's figures:

::

   func setup_slow_ns=-0.113 recovery_slow_ns=-0.158 hold_slow_ns=0.153 removal_slow_ns=0.97 ... hold_fast_ns=0.063 ...
   shift ... hold_fast_ns=-0.103 ...

The modes stage (``flow/close_modes.py``) replaces the fixed ECO rounds
and the last func round: after the drivers stage it times all three modes,
runs a round in the mode that fails (setup in func first, then hold in
func, bist and shift), times all three again, and stops when every mode is
clean or after four rounds. Finishing times the three modes once more for
the record. The loop has not yet run on a routed database.

Electrical
----------

``mode_timing.tcl`` counts slew, capacitance and fanout misses at both
corners, with the output pads and the SRAM outputs apart, since sign-off
judges those against the board load and the macro's own table. On the
release database at 8cff119 it counted 78 at the slow corner and 33 at the
fast one (18 excepted at each), where sign-off reported 45 slew and 2
capacitance misses; the difference is the fanout misses, such as the 24
loads of ``fanout30934``, which sign-off did not list. A check that counts
more than sign-off holds the loop to the stricter figure.

The changed flow on the RTL of ac020d9
--------------------------------------

With the bound at global route only, the run at commit 12bf7ff
(eight threads) placed in 501 s at +0.096 ns setup (estimate), and the
tree left +0.045 ns setup and +0.082 ns hold at the slow corner. The first
global route had no overflow after 6 extra iterations:

::

   Total          5308046        910485           17.15%             0 /  0 /  0

Repair on the global routes then ran for over 70 minutes where it had
taken a few before. Run again by hand on the same database with
``-verbose``, ``repair_design`` worked through 1,000 nets in about ten
seconds at first (11,911 pins over the slew or capacitance bound at the
estimate), but in incremental global routing it legalizes the design
again and again as its buffers accumulate (38 legalizations of about 1.5
minutes each by then in the flow). A trial without the slew and wire
bounds at global route showed the same pattern, more slowly (19
legalizations in 45 minutes), so the slow corner's scaled estimate alone
gives repair far more to do than before. Whether ``repair_design`` run
before the incremental rounds avoids the repeated legalization was being
tried when this record was written.

Not run
-------

No database of the changed flow reached detailed routing in this record,
so its extracted timing, the modes loop, the antenna stage and sign-off are
still to run, and every figure of the targets table stays that of the
release run at 8cff119.
