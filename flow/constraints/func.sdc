# Functional mode

# Clocks
create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name fe_clk -period 61.095 [get_ports fe_clk]
create_clock -name spi_sck -period 50.0 [get_ports spi_sck]

# Select the functional clocks, resets and flip-flop inputs
# With scan_mode low the test clock muxes pass fe_clk and spi_sck and the
# reset bypasses pass the synchronized resets. With scan_en low every scan
# flip-flop takes D.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Stop clk at the test clock muxes
# Case analysis already blocks it, but the search for registers on several
# clocks ignores constants, so the mux arc that passes clk is disabled too.
set_disable_timing -from A1 -to X [get_cells -hierarchical *.select -filter "ref_name == sg13g2_mux2_1"]

source flow/constraints/common.sdc

# Front end, in fe_clk
set_input_delay -clock fe_clk -max 27.0 [get_ports {fe_i* fe_q*}]
set_input_delay -clock fe_clk -min 2.0 [get_ports {fe_i* fe_q*}]

# SPI, in spi_sck
# The host samples spi_miso at the rising edge after the one that launched it.
set_input_delay -clock spi_sck -max 22.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -min 2.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sck -max 24.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# Pulse per second, in clk
# The budget is 12 ns from the clk pin to the pps_out pin, so the -max delay
# is one period less, 8.333 - 12 ns, counted from the clk pin itself.
set_output_delay -clock clk -max -3.667 [get_ports pps_out]
set_output_delay -clock clk -min 0.0 [get_ports pps_out]

# Asynchronous inputs
# rst_n asserts at once and tcap and bist_start are levels, each taken
# through a synchronizer in clk. scan_in is static in this mode. The zero
# delay only starts the paths, which the bound of one clk period then
# limits, so a change reaches its first stage within a cycle. Hold has no
# launching edge here.
set_input_delay -clock clk 0.0 [get_ports {rst_n tcap bist_start scan_in*}]
set_max_delay -ignore_clock_latency 8.333 -from [get_ports {rst_n tcap bist_start scan_in*}]
set_false_path -hold -from [get_ports {rst_n tcap bist_start scan_in*}]

# Asynchronous outputs
# irq, fault, bist_done and bist_pass are levels held for at least 1 us.
# scan_out follows the last flip-flop of its chain, which nobody samples in
# this mode. The zero delay only ends the paths, which the bound of one clk
# period then limits, so the board sees a level within a cycle.
set_output_delay -clock clk 0.0 [get_ports {irq fault bist_done bist_pass scan_out*}]
set_max_delay -ignore_clock_latency 8.333 -to [get_ports {irq fault bist_done bist_pass scan_out*}]
set_false_path -hold -to [get_ports {irq fault bist_done bist_pass scan_out*}]

# Crossings between clk and fe_clk
# The front-end word is held while its toggle passes a two-flop
# synchronizer. Bound the word and the toggle to one clk period so the word
# is settled before the synchronized toggle captures it.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks fe_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks clk]

# Crossings between clk and spi_sck
# Requests and replies are held words behind toggles through two-flop
# synchronizers, and are bounded like the front-end word.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks spi_sck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]

# Chip select into clk
# spi_cs_n also passes a two-flop synchronizer in clk, which sees frame
# starts and ends. Its path counts from the spi_sck edge that the 22 ns input
# delay refers to, so the bound is that delay plus one clk period.
set_max_delay -ignore_clock_latency 30.333 -from [get_ports spi_cs_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports spi_cs_n] -to [get_clocks clk]
