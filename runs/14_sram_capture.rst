SRAM capture register behind a clock gate
=========================================

Cause
-----

The requirements ask that each macro output pin reach its functional
register through buffers only. The floorplan and layout checks found none
of the 448 ``A_DOUT`` pins doing so, at placement and in the release runs
at commits 1109557 and 8cff119:

::

   check: OPEN sbuf0 outputs reach registers through buffers only (0 of 64 pins
     {A_DOUT[32] sg13g2_mux2_1/A1} {A_DOUT[31] sg13g2_mux2_1/A1}) [sbuf0_outputs_reach_registers_through_buffers_only]

``read_data`` in ``sram_512x64`` loaded only in the cycle after a read
(``capture``) and held its word otherwise. The kit has no flip-flop with a
load enable, so synthesis put a hold multiplexer in front of each of the
64 capture flip-flops of every wrapper. Of each wrapper's 64, ABC mapped 59
as ``sg13g2_mux2_1`` and the rest as ``o21ai`` and ``nand2`` gates.

Fix
---

Commit ac020d9 changes the RTL after the RTL freeze at b4cb455, for the
reason above. The 64 capture flip-flops are clocked through a
``clock_gate`` (``sg13g2_slgcp_1``) that opens for the edge after a read.
Its enable is the ``capture`` flip-flop, so ``read_data`` loads and holds
in the same cycles as before, and it keeps its asynchronous clear. The
gate's test enable is ``scan_mode``, as in the lanes, so the gate is open
while the chains shift. ``scan_mode`` now reaches the wrappers through
``sample_buffer``, ``state_store`` and ``dump_store``. The specification's
memory wrapper section describes the new structure.

Capturing every cycle was the other choice. The kit's Verilog model of the
macro changes ``A_DOUT`` only on a read or a write-through. The datasheet's
timing diagram shows ``A_DOUT`` unknown until the first read and shows no
plain write after a read, so it does not state that the silicon holds the
word through writes and BIST accesses. A register
that captured every cycle would also lose its reset value at the first
edge after reset and take the macro's unknown output until the first read.
The clock gate keeps every cycle's value of ``read_data`` as it was, and
it clocks the 64 flip-flops only on reads.

Checks
------

Every check below ran on commit ac020d9 with four threads. The bench and
its figures are unchanged:

::

   PASS  bench        15 of 15 items passed, 176 s
   PASS  coverage     3 of 3 items passed, 199 s
   PASS  mutants      2 of 2 items passed, 1216 s
   figures: bench_block_cycles=98834 bench_bist_start_ns=27113 bench_bist_end_ns=1.1253e+05 bench_bist_cycles=10251

Coverage read 99.5% of lines and 98.36% of branches. The mutants caught
28 of 30 over all modules and 15 of 20 in control logic. ``make xprop``
passed (no output unknown in 2.3 ms, BIST done at 95.6 us with
``bist_pass`` high).

The memory BIST run passed on the synthesized netlist from all four starts
of sign-off's gate simulation, in 10,251 cycles as on the RTL. All ten runs
passed there. The check itself ended in an error, because the final
netlist that it also needs comes from a routed database that this change
has not built yet:

::

   ERROR gatesim      10 of 11 items passed, 761 s
           error final/build: files.odb: there is no file build/flow/6_final.odb

The floorplan check on the placed database now passes every wrapper's
output item:

::

   check: PASS sbuf0 outputs reach registers through buffers only (64 of 64 pins ) [sbuf0_outputs_reach_registers_through_buffers_only]
   check: PASS dump outputs reach registers through buffers only (64 of 64 pins ) [dump_outputs_reach_registers_through_buffers_only]
   check: FAIL pending row floorplan/*_outputs_reach_registers_through_buffers_only (no failing check is left under it, so remove the row)
   check: 49 passed, 0 open, 1 failed

The one failure is the pending row that this change closes. With the rows
for the floorplan and layout items left out, the same check gave 49
passed, 0 open and 0 failed. Since the design itself no longer shows the
failure, a new planted fault of ``make check-layout-faults``
(``output_hold``) puts a hold multiplexer back between one ``A_DOUT`` pin
of ``sbuf0`` and its register. It ran on the placed database with the
positive control and the input fault beside it:

::

   fault output_direct: control passes, check: PASS sbuf0 outputs reach registers through buffers only (64 of 64 pins )
   fault output_hold: caught, check: FAIL sbuf0 outputs reach registers through buffers only (63 of 64 pins {A_DOUT[0] sg13g2_mux2_1/A1})
   fault input_inverter: caught, check: FAIL dump inputs come from registers through buffers only (152 of 153 pins {A_ADDR[0] sg13g2_inv_1/Y})

The early sign-off run on the placed database passed
``sdc``, ``constrained`` and ``exceptions``. ``make scan-shift`` passed on
three chains of 3,527, 3,528 and 3,528 flip-flops with two lockup
latches, as before. The capture flip-flops shift on the ``clk`` branch
through their open gates.

The clock tree stage also ran. It put each capture gate on the early branch
that also clocks the macros, so the capture flip-flops are clocked about
0.33 ns before the other registers. The worst ``A_DOUT`` path at the slow
corner (placement parasitics) has 1.293 ns of slack, against 1.329 ns
before.

Before and after
----------------

Before is the synthesized netlist of the release run at 8cff119 (the
frozen RTL), and for placement and the clock tree a run of the frozen RTL
with the same die and the same placement and clock tree scripts as this
one.

=======================================  ===================  ===================
Figure                                   Before               After
=======================================  ===================  ===================
``sg13g2_mux2_1`` in the netlist         2,486                2,059
``sg13g2_mux2_1`` in each wrapper        264                  205
``sg13g2_slgcp_1``                       6                    13
Synthesized cells (``synth_cells``)      80,201               79,653
Logic cells (``logic_cells``)            72,928               72,439
Registers                                10,583               10,583
Synthesized area with macros, um2        2,908,682            2,899,583
Cells of a wrapper                       764                  686
Placed cells                             86,691               85,987
Placed cell area, um2                    1,370,845            1,358,866
Placed setup WNS, slow, ideal clocks     -0.104 ns            +0.359 ns
Setup WNS after the clock tree, slow     +0.043 ns            +0.041 ns
Hold WNS after the clock tree, fast      +0.036 ns            +0.036 ns
Worst ``A_DOUT`` setup slack, slow       1.329 ns             1.293 ns
Floorplan item, each of seven macros     0 of 64 pins, open   64 of 64 pins, pass
=======================================  ===================  ===================

Synthesis removed 427 multiplexers. 413 of these are the hold multiplexers of
the wrappers (59 each), and 14 come from ABC's mapping of the flattened
top, which also moved by a few cells. The other five hold
multiplexers of each wrapper and their enable buffers account for the rest
of the 78 cells that each wrapper lost.

Not run
-------

* The equivalence checks (``equiv`` and ``rtl``) need the final netlist of a
  routed database and stopped with ``there is no file build/flow/6_final.odb``.
  Nothing after the clock tree stage was built, so routing, the ECO rounds,
  the layout check on a routed database, sign-off timing with extracted
  parasitics and the gate simulation of the final netlist are still to be
  run on this RTL.
* The placed and clock-tree figures come from estimates, not extraction.
