# Owyhee-RTR scan shift mode

# Scan clocks
# Each shift group has its own clock, and the four rise 10 ns apart so that
# no single edge clocks the whole core.
create_clock -name scan_clk0 -period 40.0 -waveform {0.0 20.0} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 40.0 -waveform {10.0 30.0} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 40.0 -waveform {20.0 40.0} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 40.0 -waveform {30.0 50.0} [get_ports scan_clk3]

# Result clock pin
# In test modes the result clock pad carries group 3's scan clock.
create_generated_clock -name res_clk -source [get_ports scan_clk3] -divide_by 1 [get_ports res_clk]

# Mode selection
# test_mode high selects the scan clock at every test clock mux and bypasses
# the reset synchronisers.
set_case_analysis 1 [get_ports test_mode]
# scan_en high puts every scan flop on its scan data pin and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# The tester holds rst_n high while it loads and unloads the chains, because
# a reset would clear the chains mid-shift.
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
# which the bounds on functional data below allow for.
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

# Functional data during shift
# While scan_en is high every scan flop takes its scan data pin (SCD while SCE
# is high, by the cell's function) and every clock gate is open, so a flop's
# D pin and a gate's enable are not sampled until capture. The group offset
# would give a scan-in pin two groups after an intake register a 6 ns miss
# that cannot happen, so we bound these paths to one test period instead of
# cutting them.
set data_inputs [get_ports {evt_data[*] evt_valid spi_csn spi_mosi}]
set functional_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == D"]
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *] -filter "lib_pin_name == GATE"]
set_max_delay 40.0 -from $data_inputs -to [concat $functional_pins $gate_enables]
# The tester compares only the eight scan-outs during shift and masks the other
# outputs until capture. Their launch registers may sit in any group, so they
# are bounded to one test period instead of their group's offset.
set_max_delay 40.0 -to [get_ports {res_data[8] res_data[9] res_data[10] res_data[11] res_data[12] res_data[13] res_data[14] res_data[15] res_valid spi_miso}]
