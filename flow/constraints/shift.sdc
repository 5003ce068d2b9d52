# Scan shift mode

# Clocks
# The tester's 20 MHz scan clock enters on the clk pin, and the test clock
# muxes put the fe_clk and spi_sck domains on it.
create_clock -name clk -period 50.0 [get_ports clk]

# Select the test clocks and hold the chip reset off
# With scan_mode high every internal reset follows rst_n, which the tester
# holds high. scan_en stays free so that shift and capture are both timed.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports rst_n]

# Hold the functional clock pins low
# The tester parks fe_clk and spi_sck while the muxes select clk.
set_case_analysis 0 [get_ports {fe_clk spi_sck}]

source flow/constraints/common.sdc

# Scan ports, in clk
set_input_delay -clock clk -max 20.0 [get_ports {scan_in* scan_en}]
set_input_delay -clock clk -min 20.0 [get_ports {scan_in* scan_en}]
set_output_delay -clock clk -max 22.0 [get_ports scan_out*]
set_output_delay -clock clk -min 0.0 [get_ports scan_out*]

# Functional pins, held by the tester
# The tester holds these pins steady through shift and capture, so they are
# bounded like asynchronous pins instead of getting scan budgets.
set held_inputs [get_ports {fe_i* fe_q* spi_mosi spi_cs_n tcap bist_start}]
set held_outputs [get_ports {spi_miso irq pps_out fault bist_done bist_pass}]
set_input_delay -clock clk 0.0 $held_inputs
set_max_delay 50.0 -ignore_clock_latency -from $held_inputs
set_false_path -hold -from $held_inputs
set_output_delay -clock clk 0.0 $held_outputs
set_max_delay 50.0 -ignore_clock_latency -to $held_outputs
set_false_path -hold -to $held_outputs
