include = "signoff/kankan_corr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[timing.macro_pin]]
name = ["pad_east_spi_miso/pad", "pad_east_irq/pad", "pad_east_pps_out/pad", "pad_east_fault/pad",
        "pad_south_scan_out_0/pad", "pad_south_scan_out_1/pad", "pad_south_scan_out_2/pad",
        "pad_north_bist_done/pad", "pad_north_bist_pass/pad"]
reason = "the output pads' Liberty limits (0.7 to 2.6 pF) lie below the 10 pF board load that the specification gives; their tables reach 10 to 30 pF"

[[timing.macro_pin]]
name = ["*/macro/A_DOUT*"]
reason = "the SRAM Liberty states A_DOUT's max_capacitance as 6.4e-14 under a pF unit, which no load meets; the pins' load table ends at 0.064 pF"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chain stitching are added in placement; scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) where a scan chain passes from one test clock branch to another, so that shift holds across the skew between the branches"

# Clock-domain crossings, as the specification's table of crossings gives them
[[crossing]]
scheme = "synchroniser"
from = ["tcap", "spi_cs_n", "bist_start"]
reason = "asynchronous pins, each a level through a two-stage synchronizer in clk"

[[crossing]]
scheme = "synchroniser"
from = ["core.samples.toggle_sync[*].synchronizer.d_reg", "core.spi.request_sync.d_reg", "core.spi.reply_level_reg"]
reason = "the three front-end word toggles, the SPI request toggle and the SPI reply toggle, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["core.fe_word[*]_reg"]
reason = "the front-end word is held for 16 fe_clk cycles and captured into the fill macro's write data on the voted, synchronized toggle"

[[crossing]]
scheme = "static"
from = ["core.spi.*_reg"]
to = ["scan_out"]
modes = ["func", "bist"]
reason = "scan_out[2] follows the last flip-flop of its chain, which stitching by location takes from the SPI branch (an SPI request register at commit 8cff119, a shift register bit at 1baa63d), and nobody samples it outside shift"

[[crossing]]
scheme = "qualified"
from = ["core.spi.spi_request_write_reg", "core.spi.spi_request_first_reg", "core.spi.spi_request_data[*]_reg",
        "core.spi.spi_request_address[*]_reg"]
reason = "the SPI request is held until the next request, at least one 56-bit word later, and captured in clk on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["core.spi.reply_held[*]_reg"]
reason = "the reply word is written in clk only for the latest request, in the cycle in which the reply toggle takes that request's level, and is not written again before the next request; the SPI target loads it only while the synchronized reply toggle equals its request toggle (zero otherwise), at least 16 spi_sck edges after it issued that request and two after the synchronized toggle changed, and issues the next request at that same edge"

[[crossing]]
scheme = "other"
from = ["core.spi.armed_reg", "rst_n"]
modes = ["func", "bist"]
reason = "SPI frame reset: asserted by rst_n or spi_cs_n high, released by the fall of spi_cs_n while spi_sck is low, and timed as recovery against spi_sck; the armed flag in clk is set 50 ns after spi_cs_n has been high and is static during a frame"

[[crossing]]
scheme = "static"
from = ["spi_mosi", "fe_i", "fe_q"]
modes = ["shift"]
reason = "the tester holds the functional inputs steady while the chains shift"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]
