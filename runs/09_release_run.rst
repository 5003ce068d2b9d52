Release run from a clean checkout
=================================

``make signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_RECORD=--record`` was run
on a fresh clone of commit c2b5f46 with an empty build folder and an empty
home directory. It rebuilt every stage from the committed files, made the
whole sign-off run in all three modes and then the project's own checks.
It is the first run in which one command took the design from the RTL to a
GDS and a verdict.

Stages
------

=========================  ========  =====================================================
Stage                      Time      Result
=========================  ========  =====================================================
synthesis                  59 s      80,201 cells
floorplan, grid            12 s
placement                  444 s     as placement 05
clock tree                 81 s
global route               146 s     overflow 0, no repair in this stage
detailed route             2,741 s   0 router violations, 83 antenna nets
ECO, one round             1,619 s   setup -8.087 to -3.045 ns on extracted parasitics
finishing, GDS             336 s
sign-off run (-j 8)        about 80  DRC alone 4,572 s
                           min
=========================  ========  =====================================================

Without repair at global route, the routed database read -8.09 ns at the slow
corner on extracted parasitics, against -3.40 ns in the first full pass, whose
global-route stage still repaired timing (runs/08). One ECO round recovered
5 ns of it.

Sign-off
--------

The verdict was ``SIGNOFF FAIL``: 20 checks passed, two failed outside the
pending list, and seven were open.

==============  ======  ==================================================================
Check           Result  Figure
==============  ======  ==================================================================
crossings       fail    12 of 14: the static ``scan_out`` entry stood after the SPI
                        request entry, which took ``spi_request_data`` first and failed
                        on ``scan_out[2]``
record          fail    the run wrote runs/signoff.csv, and the pending row for the
                        record then had nothing left to cover
slack           open    setup -3.045 ns (158 endpoints), hold -0.021 ns ``func`` fast
                        (4 endpoints), -0.145 ns ``shift``; recovery met
electrical      open    999 slew and 115 capacitance misses at the slow corner, most on
                        the SRAMs' tied A_BM and A_BIST_BM pins
clocks          open    clock-pin slew 468 ps at typical on 3 lane registers
antenna         open    114 nets
routing         open    26 port pins on TopMetal2
lvs             open    the platform's bond pad abstract (pin on Metal2)
drc             open    metal density and fill coverage (M2 to M5), pad exit length
                        (Pad.fR) at the 48 bond pads
==============  ======  ==================================================================

Every other check passed: design, size, structure, bench, equiv, coverage,
placement, parasitics, corners, grid, constrained, exceptions, sdc, macros,
power (87.7 mW), ir (0.945%), gatesim, rtl, mutants and goals.

The own checks that follow the sign-off run all ran: the scan shift
simulation of the final netlist passed (chains of 3,527, 3,528 and 3,528
flip-flops), the four-state reset simulation passed with no output unknown
after reset, the layout check gave 39 passed and 12 open, and power in
``bist`` was 116.96 mW. The whole command took 184.5 minutes and exited 1,
since the sign-off run failed.

Fixes since
-----------

The crossings entry order was corrected in commit 9e84cf4, and crossings
then passed 14 of 14 on the first-pass layout. The run wrote runs/signoff.csv in the
clone only. Its figures describe the release layout, so the file was not
taken into the repository, and the second pass recorded its own
(runs/10). The other misses are
what the second pass (runs/10) works on.
