# Owyhee-RTR functional mode

# Functional clocks
# Note that the input pads' falling arc is up to 1 ns slower than the rising
# one, so the high phase of core_clk and evt_clk stretches to about 5.5 ns.
# Every register on these two clocks uses the rising edge, and no path may
# rely on a half cycle.
create_clock -name core_clk -period 10.0 [get_ports core_clk]
create_clock -name evt_clk -period 10.0 [get_ports evt_clk]
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

# Forwarded result clock
# res_clk leaves from a leaf of group 3's core tree through its own output
# pad, so the result data are timed against its edge at the pin.
create_generated_clock -name res_clk -source [get_ports core_clk] -divide_by 1 [get_ports res_clk]

# Mode selection
# test_mode low passes the functional clocks through every test clock mux and
# puts the reset synchronisers back into the reset paths.
set_case_analysis 0 [get_ports test_mode]
# scan_en low keeps every scan flop on its functional input and every clock
# gate on its own enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] owyhee_rtr_common.sdc]

# Event port
set evt_origin [list -clock evt_clk]
set evt_inputs [get_ports {evt_data[*] evt_valid}]
set_input_delay {*}$evt_origin -max 4.5 $evt_inputs
set_input_delay {*}$evt_origin -min 0.0 $evt_inputs

# Result port
# At the fast corner the clock pad rises later than a data pad falls, which
# leaves output hold about 0.6 ns short at the pins. The layout must put about
# 1 ns of delay cells ahead of every res_data and res_valid pad.
set res_outputs [get_ports {res_data[*] res_valid}]
set_output_delay -clock res_clk -max 4.0 $res_outputs
set_output_delay -clock res_clk -min 0.0 $res_outputs

# SPI, mode 0
# The master changes spi_mosi and spi_csn after the falling edge and we sample
# them on the rising one. spi_miso leaves on our falling edge and the master
# samples it on the next rising edge.
set spi_origin [list -clock spi_sclk]
set spi_inputs [get_ports {spi_mosi spi_csn}]
set_input_delay {*}$spi_origin -clock_fall -max 20.0 $spi_inputs
set_input_delay {*}$spi_origin -clock_fall -min 0.0 $spi_inputs
set_output_delay {*}$spi_origin -max 20.0 [get_ports spi_miso]
set_output_delay {*}$spi_origin -min 0.0 [get_ports spi_miso]

# Event intake crossing
# evt_clk and core_clk share a reference but have no known phase. Only the
# FIFO's Gray pointers and held words and the Gray copies of the tick counter
# and the held-event count cross, each into a two-flop synchroniser or
# qualified by one, and the resets of each side go through the other side's
# synchroniser. One core period bounds the skew between the bits of a Gray
# count.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks evt_clk] -to [get_clocks core_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks evt_clk]
set_false_path -hold -from [get_clocks evt_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks evt_clk]

# Register file crossing
# spi_sclk is asynchronous to the core. The SPI slave holds its address and
# data while a request toggle crosses into the core, and the core holds read
# data while the acknowledge crosses back. We bound these paths to one core
# period so that the held word settles before the synchronised toggle uses it.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]
# spi_csn also feeds the core's synchroniser that arms the slave after a
# reset. A bound from the pin counts the 20 ns allowed outside it, so this one
# is 30 ns to leave the same core period inside.
set_max_delay 30.0 -ignore_clock_latency -from [get_ports spi_csn] -to [get_clocks core_clk]

# Reset pin
# rst_n is asynchronous. In this mode it reaches the reset synchronisers and
# the SPI slave's request registers, whose clock idles while spi_csn holds the
# slave clear after a reset. We bound the assertion path and leave release to
# the synchronisers.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
