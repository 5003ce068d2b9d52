Host port and judgement repairs
===============================

Two faults of the gated RTL were repaired at 9bc42b9, and the global-route
stage's hash was made to follow ``flow/weak_drivers.tcl``. The layout was
then made once more from a clean clone.

SPI replies
-----------

``spi_target`` loaded the held reply into its shift register whenever the
synchronized reply level equalled its request toggle. The toggle flipped on
every request, write words included, but the reply level moved only with
read replies, because ``host_regs`` answers reads alone. After an odd number
of write words since the last reply, the next read's toggle already equalled
the reply level, so a read that was not answered within the turnaround
loaded an earlier reply instead of zero. In that state the held word could
also change near the loading ``spi_sck`` edge.

``host_regs`` served a request only when no memory access was out. A memory
access that waits for a BIST, a clearing or a soft reset kept every later
request waiting, register accesses included, and each newer request took
the place of the one before it in the crossing, so that the older one was
never done.

Each request now carries the level of the request toggle after it, and the
reply carries the level of the request that it answers. ``spi_target``
keeps a reply only for the latest request, and every new request moves the
reply level to that of the request before it. ``host_regs`` serves a
register access at once and a memory access once the one before it is
answered, from the cycle after the request arrives, and a memory access
that a newer request meets while it is out loses its reply.

Judgement and the fault bit
---------------------------

The sequencer judged a pass on the checker's done pulse, ``LANES`` + 8
cycles after the last product, while the dump writer was still writing the
records of epochs on the pass's last samples (about ten cycles a record).
Those records carried the fault that the judgement raised. The judgement
now waits for the writer to be idle, and ``checker_ready`` keeps the
checker's done pulse until then. The checker's outcome holds until the next
pass ends, and the pass does not advance before it is judged.

Tests
-----

Two runs of the testbench were added. Both fail on the RTL before the
repair (2b21f8a) and pass on 9bc42b9.

===============  ====================================================  ==========================================================================
Run              Checks                                                On 2b21f8a
===============  ====================================================  ==========================================================================
``spi_bist``     reads of the dump and state windows as ``bist_done``  26 checks fail. ``try 0, read as bist_done rose: word 0 of a 1-word read
                 rises, after a register read and one or three write   at 0x2080 is 0x000000000006db, expected 0x00000000000000`` (the ``TIME``
                 words (six tries); register writes and reads while a  value); ``IRQ_ENABLE written during the BIST, try 0: register 0x0004
                 memory read waits in the BIST (five tries by          reads 0x00000000000000, expected 0x00000000000032``
                 ``CTRL``, one from the ``bist_start`` pad)
``fault_bit``    pass 2 of block 1 with its six epochs on the last     ``record 1 of channel 13, epoch on sample 16363 of 16368, carries the
                 six samples and two ``INJ_LANE`` flips that raise     fault that its own pass raised``, and the same for channels 14 to 17
                 ``fault``; no record of the pass may carry the
                 fault, and the next pass's records must
===============  ====================================================  ==========================================================================

The two SPI cases share one run, because sign-off's design check takes at
most twelve runs. ``fault_bit`` covers epochs on the last six samples of
one pass only, since a pass holds six channels and ``fault`` stays set
once raised. The ten-lane case is not run, since the bench runs at six
lanes.

The mutant check on 6e75ed3 (``signoff run signoff/kankan_corr.toml --only
mutants -j 5``) caught 26 of 30 mutants over all modules (86.7%, bar 85%)
and 15 of 20 in control logic (75%, bar 70%). The survivors were those of
the gated RTL (runs/23, where 108 is 109 here), and one more: 103,
``access_tag`` of ``host_regs`` without a reset. The tag is loaded at every
memory access that ``host_regs`` issues, and it is read only with that
access's reply, so its reset value never reaches a pin.

Two of the survivors changed what the pins show under inputs that the bench
did not apply (runs/23): 31, the ``RD_PTR`` range test, and 97, the enable
of a lane's second slot bank. Since the bench is no longer locked, both
scenarios are now part of its runs (255fbd8). ``spi_bist`` ends with
sixteen ``RD_PTR`` writes around the range, and ``fault_bit`` adds a
recomputation of a channel with two records in its failed pass, checked
against a twin channel of the next pass. With mutant 31 put into a copy by
hand, ``spi_bist`` fails (``RD_PTR after a write of 128: register 0x0006
reads 0x00000000000000, expected 0x00000000000080``). With mutant 97,
``fault_bit`` fails (``channel of the record in slot 0 is 0xc, expected
0x0``). Without either, both pass.

===========================  ====================  ========================
Mutant check                 6e75ed3               255fbd8
===========================  ====================  ========================
all modules (bar 85%)        26 of 30, 86.7%       27 of 30, 90.0%
control logic (bar 70%)      15 of 20, 75.0%       16 of 20, 80.0%
survivors                    4, 6, 15, 31, 96,     4, 6, 15, 96, 101, 103,
                             97, 101, 103, 109     109
===========================  ====================  ========================

The remaining survivors change nothing at the pins (runs/23 gives the
arguments for 4, 6, 15, 96, 101 and 109, and 103 is above). The twelve runs
take 111 s on the RTL, against sign-off's aim of 40 s.

Layout of the repaired RTL
--------------------------

A clean clone of 9bc42b9 with an empty home and build folder ran
``make signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_RECORD=--record``. The
clone was moved on to 6e75ed3 and then 255fbd8 while global routing ran.
Those commits change only the testbench, the model and the documents,
which no stage of the flow reads. Synthesis gave 69,013 cells (the gated
RTL gave about 69,000). Other runs shared the machine during placement,
global and detailed routing (the mutant checks and the testbench builds
above), so the stage times are longer than the candidate's.

=================  ========  ===================  =====================  ============================
Stage              Time (s)  Setup, slow (ns)     Hold (ns)              Release candidate ffcf3fe
=================  ========  ===================  =====================  ============================
place              794       +0.245 (estimate)    -0.301 fast            517 s
cts                256       +0.078               +0.032 fast            +0.096, +0.040
grt                2,906     -0.770 (estimate)    +0.004 fast            -0.120, -0.002
route              3,433     -0.589 (extracted)   -0.024 fast            -0.032, -0.038
drivers            1,637     -0.012               -0.132 fast, -0.134    +0.271, -0.014; shift -0.171
                                                  slow, 7 pins over
                                                  their slew limit
modes              3,329     -0.112               +0.043 fast; shift     +0.244, +0.029; shift +0.054
                                                  -0.031 fast, 5 pins
                                                  over their slew limit
antennas           1,889     -0.110               +0.051 fast; shift     +0.263, +0.029; 468 diodes
                                                  -0.031 fast, 7 pins;
                                                  507 diodes, no net
                                                  over the ratio
retime, round 1    about     -0.097               +0.050 fast; shift     +0.099, +0.017 (one round)
                   2,100                          -0.031 fast, 6 pins
retime, round 2    about     -0.096               +0.048 fast; shift
                   2,200                          -0.031 fast, 6 pins
=================  ========  ===================  =====================  ============================

The run was stopped in the retime stage's third round (``func``), which
had reached the same misses twice, so this layout has no final database,
GDS or sign-off run.

The global route had no overflow. Three misses came through the modes
stage, and none was in the candidate's run.

- Setup, -0.112 ns. The path runs from ``code_phase[1]`` of lane 3 through
  the code NCO's carry chain (about thirty nand3 levels, 7.1 ns) to the
  enable of ``code_generator_gate``. The gate's clock arrives at 3.00 ns
  and the launching register's at 4.17 ns, so the path has 1.17 ns less
  than a period. The placement spread the chain over a 0.15 pF wire in its
  middle. Two ``func`` rounds left it at -0.112 ns, and the resizer's
  rebuffering failed on the chain's drivers (RSZ-0075).
- Electrical, five pins. ``access_data[50]`` of the dump store sits above
  the right SRAM column at (2286, 1497) um, and five of its six loads, the
  SEC-DED encoder in front of the ``dump`` wrapper's pin-edge registers,
  lie below it at about y = 600 um. The column is flush with the core's
  edge, so the route goes round it through the middle of the core: 4.0 mm
  of wire (1,637 um on Metal3, 1,391 on Metal5, 717 on Metal4, 252 on
  Metal2), 0.69 pF and 4 kohm in the extraction. The drivers stage put a
  buf_8 at the register's output, but the far pins still read 2.62 ns
  against the library's 2.51 ns, and the ECO rounds' repair, whose wire
  model follows the pins, did not buffer the net.
- Hold in ``shift``, -0.031 ns on 75 endpoints, all in the SPI request
  bank (``request_data`` and the other request registers, from the
  ``spi_sck`` branch in shift). The ``shift`` hold round inserted 72
  buffers there, and its incremental global route then ended with
  GRT-0116 (congestion) in the strip beside ``dump`` that holds the SPI
  target and the host registers, so the stage kept the second round's
  database.

The ``shift`` hold round was run again by hand on the second round's
database (``5_modes_2``, six threads) with ``-allow_congestion`` on its
incremental global route. The global route then ended with GRT-0115 (a
warning) in place of GRT-0116, the detailed router cleared its 176
violations in three iterations, and the round's own estimate of hold in
``shift`` at the fast corner went from -0.031 to -0.005 ns. The ECO rounds,
the drivers stage and the antenna passes now allow congestion there, as
the global-route stage does (e431468). That database was not timed on
its own extraction, and the other two misses were not worked on.
