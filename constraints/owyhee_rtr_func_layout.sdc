# Owyhee-RTR functional mode, paths that scan adds at layout

# Scan-in pins
# The event pins reach core registers only at the scan data pins of the
# chains' first flops, which scan_en holds unused in this mode. Their hold in
# shift takes about 1.7 ns of delay cells at the fast corner, which the
# crossing's one-period bound from the event port cannot carry at the slow
# corner with the port's 4.5 ns. These paths keep a bound of their own, two
# core periods.
set scan_inputs [get_ports {evt_data[0] evt_data[1] evt_data[2] evt_data[3] evt_data[4] evt_data[5] evt_data[6] evt_data[7]}]
set_max_delay 20.0 -ignore_clock_latency -from $scan_inputs -to [get_clocks core_clk]
