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
