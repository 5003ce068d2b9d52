Kankan-CORR integration notes
=============================

Kankan-CORR is a square die of 2.96 mm (placement 04) in a 48-lead ceramic flat pack,
twelve pads a side. These notes give you what you need to put it on a board
and to bring it up. The ports and registers are in the interface document.

Pads
----

Every signal pad is an IHP SG13G2 I/O cell of 80 x 180 um. Inputs use
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut30mA``, because every output
drives 10 pF. West and east pads are listed from south to north, south and
north pads from west to east. The instance of each pad is named
``pad_<side>_<signal>``, with bus bits as a suffix (``pad_west_fe_i_1``) and
supplies counted per side and type (``pad_north_vss_2``).

.. list-table::
   :header-rows: 1

   * - Position
     - West
     - East
     - South
     - North
   * - 1
     - VDD
     - VDD
     - VSS
     - VDD
   * - 2
     - ``fe_q[0]``
     - ``spi_sck``
     - ``scan_en``
     - VSS
   * - 3
     - ``fe_q[1]``
     - ``spi_cs_n``
     - ``scan_mode``
     - IOVDD
   * - 4
     - ``fe_i[0]``
     - ``spi_mosi``
     - ``scan_in[0]``
     - IOVSS
   * - 5
     - ``fe_i[1]``
     - ``spi_miso``
     - ``scan_in[1]``
     - ``bist_start``
   * - 6
     - IOVSS
     - IOVSS
     - ``scan_in[2]``
     - VSS
   * - 7
     - ``fe_clk``
     - IOVDD
     - IOVDD
     - ``bist_done``
   * - 8
     - IOVDD
     - ``irq``
     - IOVSS
     - ``bist_pass``
   * - 9
     - VSS
     - ``pps_out``
     - ``scan_out[0]``
     - IOVSS
   * - 10
     - ``clk``
     - ``fault``
     - ``scan_out[1]``
     - IOVDD
   * - 11
     - ``rst_n``
     - ``tcap``
     - ``scan_out[2]``
     - VSS
   * - 12
     - VDD
     - VSS
     - VDD
     - VDD

The same order is kept for the flow in the pad order note of the build. Supply
pads sit between signal groups, and every side has at least one core pair.

Each pad cell has a 70 um square bond pad outside it, joined to the cell's pad
pin by an 8 um neck. The floorplan stage writes the centre of every bond pad,
with its pad cell and net, to ``reports/bond_pads.txt`` in the flow folder of
the build, side by side in the order of the table above. Use it for the
bonding diagram. On the database of the release run at commit 8cff119 the
centres lie 100 um inside the west and south die edges and 100.52 um inside
the east and north edges. Along each side they run at a pitch of 184 um, from
464 um to 2,488 um measured from the south or west die edge.

.. list-table:: Supply pads
   :header-rows: 1

   * - Side
     - VDD
     - VSS
     - IOVDD
     - IOVSS
   * - West
     - 1, 12
     - 9
     - 8
     - 6
   * - East
     - 1
     - 12
     - 7
     - 6
   * - South
     - 12
     - 1
     - 7
     - 8
   * - North
     - 1, 12
     - 2, 6, 11
     - 3, 10
     - 4, 9

That is six core pairs (VDD 1.2 V) and five I/O pairs (IOVDD 3.3 V). Connect
every supply pad. The grid is designed for a static drop of at most 36 mV on
each core rail with all of them fed.

Board timing
------------

Give each output a load of at most 10 pF. The times below are at the pads.

.. list-table::
   :header-rows: 1

   * - Pads
     - Reference
     - Timing
   * - ``clk``
     - none
     - 120 MHz (8.333 ns) in normal operation, 20 MHz (50 ns) in scan shift
   * - ``fe_clk``
     - none
     - 16.368 MHz (61.095 ns)
   * - ``fe_i[1:0]``, ``fe_q[1:0]``
     - rising ``fe_clk``
     - valid from 27 ns after the edge (input delay max) until 2 ns after the next one (min)
   * - ``spi_sck``
     - none
     - up to 20 MHz (50 ns), idle low
   * - ``spi_cs_n``, ``spi_mosi``
     - rising ``spi_sck``
     - input delay 22 ns max, 2 ns min
   * - ``spi_miso``
     - rising ``spi_sck``
     - launched on a rising edge, valid at your pin within 24 ns into 10 pF, sampled by you at the next rising edge
   * - ``pps_out``
     - rising ``clk`` at its pad
     - at most 12 ns into 10 pF
   * - ``scan_in[2:0]``, ``scan_en``
     - rising ``clk`` in scan shift
     - input delay 20 ns
   * - ``scan_out[2:0]``
     - rising ``clk`` in scan shift
     - output delay 22 ns
   * - ``rst_n``, ``tcap``, ``bist_start``
     - asynchronous
     - hold ``rst_n`` low at least 200 ns, ``tcap`` and ``bist_start`` at least 50 ns
   * - ``irq``, ``fault``, ``bist_done``, ``bist_pass``
     - asynchronous
     - levels, ``irq`` and ``fault`` held high at least 1.07 us
   * - ``scan_mode``
     - static
     - low in normal operation and BIST

Reset and start-up
------------------

1. Apply the supplies, ``clk`` and ``fe_clk``, with ``spi_cs_n`` high and
   ``scan_mode`` low.
2. Hold ``rst_n`` low for at least 200 ns. Release it at least 10 ns away from
   a rising ``fe_clk`` edge if you need to know which sample starts block 0.
3. Keep ``spi_cs_n`` high for at least 50 ns after ``rst_n`` rises. A frame
   that was running when ``rst_n`` rose is ignored to its end.
4. Read ``STATUS`` until bit 24 (memory clearing) is 0, about 4.3 us.
5. Write configuration words A and B of each channel that you use, with the
   enable bit of B set, then ``IRQ_ENABLE``, then ``CTRL.run``.
6. On ``irq`` read ``IRQ_STATUS`` and ``RING``, read the released records from
   ``RD_PTR`` up to ``RING.release - 1`` in one burst, write ``RD_PTR`` and
   clear the ``IRQ_STATUS`` bits that you handled.

To change a channel's frequency, write word A. To restart it at a new code
phase, write word B. The frequency and load tags in each record, and a read of
the channel's start-of-block state with ``STATE_BLOCK``, tell you from which
block a write took effect. Read records within about one block of their
release, or the ring overflows.

A soft reset (``CTRL`` bit 1) restarts the block count and the ring without
touching your configuration, ``IRQ_ENABLE`` or the time base. Your channels
resume from their latest stored state, and ``IRQ_STATUS`` is cleared.

Memory BIST
-----------

Start the BIST with a rising edge on ``bist_start`` or by writing 1 to ``CTRL``
bit 2. ``bist_done`` falls at once and rises after about 10,300 ``clk`` cycles
(86 us at 120 MHz). ``bist_pass`` is then high if all seven memories passed,
and ``BIST_STATUS`` gives a pass bit for each memory and the cycle count. The
memories are cleared afterwards, so write your configuration again and set
``CTRL.run``. During the BIST the core draws its highest current, so run it
at nominal supply.

Scan
----

Set ``scan_mode`` high for the whole test. It puts every clock domain on
``clk``, replaces every internal reset by ``rst_n`` and opens every lane clock
gate. Hold ``rst_n`` high while you shift. The three chains
run from ``scan_in[i]`` to ``scan_out[i]`` and are within 10% of each other in
length. Shift at up to 20 MHz with ``scan_en`` high and capture with it low.
The seven memories are not on the chains and are tested by the BIST.

Hand-off views
--------------

``make`` builds the chip from this repository and the installed tools. These
views are handed to you from the final routed database.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - full layout with seal ring, bond pads and fill
   * - LEF
     - abstract of the die with its pads
   * - Liberty
     - timing model of the chip at the slow and fast corners
   * - Verilog netlist
     - final netlist with the pad cells, for gate-level simulation
   * - SPEF
     - extracted parasitics at the slow and fast corners
   * - SDC
     - constraints of each mode (``func``, ``shift``, ``bist``)

The SRAM figures in the Liberty view come from the macro's own Liberty at the
slow and fast corners.
