Hand-off views and BIST on the final netlist
============================================

Both runs read the final database of the release run at 8cff119 (its
``build/flow/6_final.odb``, ``6_final.gds`` and extractions) and wrote into a
build folder of their own, with two or three threads.

Hand-off views
--------------

``make handoff`` found the final stage's outputs present and did not rebuild
them. It wrote and checked every view in 118 s with two threads::

    handoff: final stage outputs present in .../build/flow, not rebuilt
    gds                0 s    247849874 bytes  kankan_corr.gds
    lef               14 s         6191 bytes  kankan_corr.lef
    liberty_slow      43 s        18556 bytes  kankan_corr_slow.lib
    liberty_fast      41 s        18550 bytes  kankan_corr_fast.lib
    netlist            7 s     66137617 bytes  kankan_corr.v kankan_corr_power.v
    spef               5 s    229674180 bytes  kankan_corr_slow.spef kankan_corr_fast.spef
    sdc                7 s        12731 bytes  kankan_corr_func.sdc kankan_corr_shift.sdc kankan_corr_bist.sdc

Every view was written and every check passed. Nothing failed to be
written.

The first Liberty model gave every output a single delay with no load table
and a transition of zero. ``pps_out`` read 6.717 ns from ``clk``, which is the
delay into the pad cell's own pin and not into the board. The bond pad's pin
is INOUT in its abstract, so OpenSTA took it as a second driver of each port
net and found no Liberty table on it. The Liberty session now takes the bond
pads out before it reads the extraction, which holds no wire on those nets,
and the outputs get the 30 mA pad's table from 2 to 30 pF.

==============================  ====================  ====================
``pps_out`` from ``clk``, slow  bond pads in session  bond pads taken out
==============================  ====================  ====================
rising, model                   6.717 ns, one value   7.588 ns at 6 pF, 8.436 ns at 14 pF
at the board's 10 pF            not given             8.012 ns
setup slack from the model      not given             3.738 ns (sign-off 3.020 ns)
==============================  ====================  ====================

The models were written from the ``func`` constraints without
``set_driving_cell``, each in a session with its own corner's libraries and
extraction alone. On the synchronous ports they agree with the sign-off run
of the same database to within 0.3 ns on the inputs and 0.7 ns on
``pps_out`` and ``spi_miso``. Sign-off is the lower in every case, since it
derates by 5% and drives the pads with an ``sg13g2_buf_4``. The integration
notes give the table.

The abstract comes from ``write_abstract_lef``. The LEF step checks that every
bond opening of a ``bondpad_70x70`` instance is covered by a TopMetal2 pin of
its net, and adds the opening as a pin in its session where it is not. On a
copy of the database with ``clk``'s pin moved to a Metal5 shape at the pad
cell, as another change will do to every port, it reported ``1 bond openings
added as pins`` and the abstract kept ``clk`` at its bond opening.

Faults planted in the views
---------------------------

Each check was run once on a bad input. The first SPEF check passed a file
cut to 20 MB, because it looked only for the end of a net in the last 4 kB.
It now counts every net and its end.

=====================================  ======================================================================
Bad input                              Result
=====================================  ======================================================================
GDS cut to 10 MB                       ``handoff check: FAIL ... has no end-of-library record near its end, so it is cut short``
SPEF cut to 20 MB, first check         passed (``is a SPEF of kankan_corr``)
SPEF cut to 20 MB, check as now        ``handoff check: FAIL ... is cut short: 9044 nets, 9043 ends``
``make handoff`` on the cut SPEF       ``[ERROR STA-1670] ... line 709203, syntax error``, ``handoff: FAIL liberty_slow``, exit 2
LEF against a shifted bond opening     ``handoff check: FAIL 1 bond openings are not pins of their nets ... clk at IO_BOND_pad_west_clk``
LEF against a die of 2,900 um           ``handoff check: FAIL ... gives the die as ('2963.52', '2963.52'), not 2900.0 by 2963.52 um``
Liberty with ``pps_out``'s arcs cut    ``handoff check: FAIL ... gives no timing for pps_out``
Liberty and netlist, one more port     ``handoff check: FAIL ... lacks the ports extra_port``
shift SDC without its clock            ``handoff sdc: ... shift_no_clock.sdc defines no clock``, exit 1
shift SDC with a misspelt command      ``invalid command name "set_input_dely"``, exit 1
pad list with one centre changed       ``pad list: FAIL the pad list in doc/integration.rst differs from the database``, exit 2
pad list on a missing database         ``pad list: FAIL no database /nonexistent.odb``
=====================================  ======================================================================

BIST on the final netlist
-------------------------

``make bist-final`` writes the netlist of the final database with
``write_verilog`` (bond pads left out, as they have no model), builds the
testbench on it with Verilator and the kit's cell, pad and SRAM models, and
runs ``+test=bist``. The testbench does not compile in Icarus, which rejects
its classes, ``inside`` and an unpacked array parameter, and Verilator takes
no SDF. The run therefore has zero cell and wire delay and is not a timing
simulation.

The first build used the kit's cell models as they are. The first register
read returned 0 and the run failed 20 checks::

    BENCH FAIL bist at 14055.000 ns: configuration word before BIST: register 0x1003 reads 0x00000000000000, expected 0xabcdef01234567 under mask 0xffffffffffffff
    BENCH FAIL bist at 365314.554 ns: bist_done did not rise within 40,000 clk cycles
    BENCH FAIL bist: 20 checks failed

The kit's flip-flop models take their clock and data through ``delayed_CLK``
and ``delayed_D``, which only their ``$setuphold`` checks drive, and
Verilator skips the checks. In a trial with three flip-flops in a chain none
of them ever switched. With the delayed signals driven from their pins but no
output delay the trial's flip-flops still held 0, and with the 0.1 ns output
delay that the scan shift bench already gives them they shifted one place per
edge. ``scripts/scan_models.py --verilator`` now writes that copy of the
models, and ``make bist-final`` uses it.

==================================================  ==========  =====================================
Cell models                                         Build       BIST run on the final netlist
==================================================  ==========  =====================================
kit's, as they are                                  7 min       BENCH FAIL, 20 checks
delayed signals driven, 0.1 ns flip-flop outputs    22 min      BENCH PASS, 10,251 cycles from the pad
==================================================  ==========  =====================================

The whole target took 31 minutes with three threads, 12 of them for the run
(268 us of simulated time)::

    bist final: building the bench, log in .../verify/bist_final/build.log
    bist final: running +test=bist, log in .../verify/bist_final/bist.log
    [27.110 us] bist: start BIST from the bist_start pad
    FIGURE bist_cycles 10251
    [112.533 us] bist: BIST took 10251 clk cycles at the pads
    [147.532 us] bist: start BIST from CTRL bit 2
    [241.036 us] bist: BIST from CTRL ended 10248 clk cycles after the write
    [264.602 us] bist: restart BIST from the pad while the levels hold
    BENCH PASS
    BIST FINAL PASS .../build/flow/6_final.odb

The count equals the testbench's figure on the RTL. The target was seen to
fail on a missing database (``BIST FINAL FAIL no database ...``) and, with
the bench kept, on a run cut short by ``BIST_FINAL_ARGS=+watchdog_us=50``
(``BENCH FAIL bist: watchdog``, then ``BIST FINAL FAIL``).

What failed or went unchecked
-----------------------------

* The BIST run used no SDF. The testbench uses classes, ``inside`` and an
  unpacked array parameter, which Icarus rejects, and Verilator takes no
  SDF. The netlist ran with zero cell and wire delay and a 0.1 ns delay on
  every flip-flop output. No other run of the testbench was made on the final
  netlist here, and only from the simulator's own start state.
* The models give outputs their late clock-to-output time alone, so output
  hold is not in the models. The ``func`` models stand for ``bist`` too, and
  there is no model of ``shift``.
* The models leave out the 5% derating, so their slack is optimistic by the
  amounts above.
* In each model's session 1,218 drivers have no parasitics: 1,187 dummy
  loads of the clock tree, the 26 port nets, which have no wire between the
  port and its pad cell, and 5 other cell outputs.
* The hand-off SPEFs are the flow's extraction, with the corner's scale in
  ``*C_UNIT`` (1.12 and 0.88 pF). A reader that takes only 1, 10 or 100 as
  the unit's number would misread them. Sign-off reads its own extraction.
* The lead numbers follow the usual counter-clockwise order from the
  northwest corner, one lead for each pad. No package drawing was checked.
* The LEF abstract blocks the die on every metal, TopMetal2 over the pins
  included, which is usual for a die abstract but leaves a router no room.
