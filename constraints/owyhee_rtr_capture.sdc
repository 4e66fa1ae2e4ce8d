# Owyhee-RTR scan capture mode

# Scan clocks
# The tester pulses one group per capture and holds the other three low. All
# four are timed in phase, which covers every subset, hold between groups
# included.
create_clock -name scan_clk0 -period 40.0 -waveform {0.0 20.0} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 40.0 -waveform {0.0 20.0} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 40.0 -waveform {0.0 20.0} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 40.0 -waveform {0.0 20.0} [get_ports scan_clk3]

# Result clock pin
# In test modes the result clock pad carries group 3's scan clock.
create_generated_clock -name res_clk -source [get_ports scan_clk3] -divide_by 1 [get_ports res_clk]

# Mode selection
# test_mode high selects the scan clock at every test clock mux and bypasses
# the reset synchronisers.
set_case_analysis 1 [get_ports test_mode]
# scan_en low puts every scan flop on its functional input and every clock
# gate on its own enable.
set_case_analysis 0 [get_ports scan_en]
# The tester holds rst_n high through capture as well, so the bypassed resets
# never reach a register in this mode.
set_case_analysis 1 [get_ports rst_n]

source [file join [file dirname [info script]] owyhee_rtr_common.sdc]

# Scan data pins
# Chain k shifts in on evt_data[k] and out on res_data[k], and belongs to
# group k/2. Its pins are timed on that group's clock.
for {set group 0} {$group < 4} {incr group} {
  set origin [list -clock scan_clk$group]
  set first [expr {2 * $group}]
  set second [expr {2 * $group + 1}]
  set scan_in [get_ports [list "evt_data\[$first\]" "evt_data\[$second\]"]]
  set scan_out [get_ports [list "res_data\[$first\]" "res_data\[$second\]"]]
  set_input_delay {*}$origin -max 16.0 $scan_in
  set_input_delay {*}$origin -min 0.0 $scan_in
  set_output_delay {*}$origin -max 16.0 $scan_out
  set_output_delay {*}$origin -min 0.0 $scan_out
}

# Other data pins
# The event and SPI pins are timed on group 0 and the rest of the result port
# on group 3. Their launching and capturing registers may sit in any group,
# which this mode covers by timing the groups in phase.
set group0_origin [list -clock scan_clk0]
set group0_inputs [get_ports {evt_data[8] evt_data[9] evt_data[10] evt_data[11] evt_data[12] evt_data[13] evt_data[14] evt_data[15] evt_valid spi_csn spi_mosi}]
set_input_delay {*}$group0_origin -max 16.0 $group0_inputs
set_input_delay {*}$group0_origin -min 0.0 $group0_inputs
# In test modes the MISO register takes the rising edge of its group's clock
set_output_delay {*}$group0_origin -max 16.0 [get_ports spi_miso]
set_output_delay {*}$group0_origin -min 0.0 [get_ports spi_miso]

set group3_origin [list -clock scan_clk3]
set group3_outputs [get_ports {res_data[8] res_data[9] res_data[10] res_data[11] res_data[12] res_data[13] res_data[14] res_data[15] res_valid}]
set_output_delay {*}$group3_origin -max 16.0 $group3_outputs
set_output_delay {*}$group3_origin -min 0.0 $group3_outputs
