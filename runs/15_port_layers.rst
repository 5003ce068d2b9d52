Port layers: the signal ports on Metal5
=======================================

What sign-off counted
---------------------

Sign-off's routing check holds every signal net to Metal1 to Metal5, and it
counts the ports as well as the wires. On the release run at commit 8cff119
it failed that item on the 26 signal ports:

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 1458 s
           fail top_layer: 26 nets above Metal5: bist_done on TopMetal2 at
           1568.000 2859.000 um, bist_pass on TopMetal2 at 1752.000 2859.000 um,
           bist_start on TopMetal2 at 1200.000 2859.000 um, clk on TopMetal2 at
           104.000 2120.000 um, fault on TopMetal2 at 2859.000 2120.000 um and 21 more

``place_bondpad`` draws each port as the whole TopMetal2 of its bond pad,
70 x 78 um with the neck. The pad nets carry no wire, so these pins were
the only shapes above Metal5. The check does what its help text states,
so the pending row that called it a fault of the tool was mistaken.

The fix
-------

The I/O cell's ``pad`` pin is a 70 x 3 um strip on Metal2 to TopMetal2
along the cell's outer edge, and the bond pad's 8 um neck lies over it on
Metal3 to TopMetal2. The floorplan now calls ``place_ports_on_bond_pads``
(``flow/ports.tcl``) right after ``place_bondpad``. It gives each signal port
one pin, the bond pad's Metal5 rectangle that lies over the I/O cell's pad
pin (the neck with the side of the ring next to it, 70 x 12.07 um). That metal is on
the pad net, and the bond pad and its instance stay as they were. The supply
ports keep the bond pads' TopMetal2, which the grid is fed from and which
the supply top layer allows. The same step writes ``reports/bond_pads.txt``
with the centre of every bond pad, its pad cell and its net.

The GDS stage needs no change. KLayout's DEF reader, with the kit's layer
map, writes a Metal5 port as 67/0 and 67/2 and puts its name on 67/25.
Sign-off's LVS reads a port's name from a label on a metal of the top cell,
and it also places a probe at the centre of each pin shape of the database
on that pin's metal. Both must land on the port's net.

How it was run
--------------

The full flow was not run. A copy of the release run's ``6_final.odb``
(commit 8cff119) went through ``scripts/ports_on_final.tcl``, which sources
the same procedure and writes ``6_final.odb`` and ``6_final.def`` again.
The GDS stage's own command (``flow/gds.py``) then streamed it in 178 s.
Both sign-off runs used ``signoff run signoff/kankan_corr.toml --only
routing,lvs -j 4`` on the same files, first on the release run's copies
and then on the changed ones.

Only the pin purposes and labels changed in the GDS. The drawn Metal5 and
TopMetal2 outside the core are the same shapes, and the instances are the
same 1,115,970. The 26 signal labels moved from TopMetal2 (134/25) to
Metal5 (67/25), and LVS placed its 26 probes on Metal5:

=================================  ======================  ======================
Figure                             Release run, 8cff119    Ports on Metal5
=================================  ======================  ======================
routing items passed               5 of 6                  6 of 6
``top_layer`` nets above Metal5    26 (the signal ports)   0
``top_supply_layer``               0                       0
routing opens, shorts, rules       0, 0, 0                 0, 0, 0
signal wire length                 6.7359e6 um             6.7359e6 um
lvs items passed                   22 of 22                22 of 22
lvs ports, opens, shorts           0, 0, 0                 0, 0, 0
port labels in the GDS             48 on TopMetal2         26 on Metal5,
                                                           22 on TopMetal2
project layout check               44 passed, 7 open       44 passed, 7 open
drc                                pass (release run)      3 of 3 items, 863 rules
=================================  ======================  ======================

The changed run printed these lines:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1445 s
           note: nothing fails under the pending row kankan_corr:routing:top_layer
           in signoff 1.6d: remove the row if its fault is mended
   PASS  lvs          22 of 22 items passed, 2613 s

DRC ran on the changed GDS alone, as ``signoff run signoff/kankan_corr.toml
--only drc -j 3`` (main and extra rules and density), and passed in 5,478 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5478 s

The project's layout check (``make check-layout`` on each database with its
GDS) does not read port layers. It printed the same 44 passed and 7 open
items, line for line, before and after.

The floorplan stage was run once on the release run's synthesized netlist
with the new step. It wrote the same 26 Metal5 pins and the same bond pad
list. To see what the router makes of a pad net whose port is now on a
routing layer, the pad ring of that floorplan alone (every core cell and
macro removed) went through ``global_route`` and ``detailed_route`` on
Metal2 to Metal5. It left the 26 pad nets without wires, as it does with
the TopMetal2 ports of the release run's floorplan, and
``design_is_routed`` held both.

The procedure stops when a bond pad lies over no I/O cell, is on another
net than the pad pin, or has no shape on the named layer over the pad pin.
Called with Metal1 on the release run's floorplan, it stopped with
``ports: bond pad IO_BOND_pad_west_rst_n has no Metal1 over the pad pin of
pad_west_rst_n``.

Nothing fails under the pending row ``kankan_corr:routing:top_layer`` on
the changed database. The release run's own database at 8cff119 still has
its ports on TopMetal2, so a sign-off run on that database would fail the
item without the row.

What was not checked
--------------------

* No flow run from a clean checkout has used the new floorplan step, so
  the routed result of the real design with Metal5 ports is not measured,
  and the other sign-off checks (grid, IR, antennas, timing) did not run on
  the changed database.
* The bond pad centre is taken as the middle of the master's lower square.
  This holds for the pad that ``flow/bondpad_lef.py`` draws, with the neck
  on top, and would be wrong for another shape.
* A bond pad is paired with the I/O cell that its outline overlaps, and a
  signal port takes one rectangle, not the whole bond pad. A die abstract
  written from this database shows each signal pin on Metal5 at the neck,
  so bonding takes its places from the bond pad list.
