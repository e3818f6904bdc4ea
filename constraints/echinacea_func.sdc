# clocks
create_clock -name clk -period 7.142 [get_ports clk]
create_clock -name hclk -period 10.0 [get_ports hclk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.30 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode
# Hold the test controls low: the reset synchronizer bypass and the scan
# multiplexers are only used on the tester.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in use, so clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.025 [get_ports ahb_*]
set_load 0.010 [get_ports {comb_* scan_out*}]

source /opt/signoff/sdc.tcl

# antenna streams and combined output
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 2.9 [get_ports {ant_valid* ant_i* ant_q*}]
set_input_delay {*}$outside -min 0.0 [get_ports {ant_valid* ant_i* ant_q*}]
set_output_delay {*}$outside -max 2.9 [get_ports comb_*]
set_output_delay {*}$outside -min 0.0 [get_ports comb_*]

# scan ports, idle in this mode
set_input_delay {*}$outside -max 2.9 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2.9 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# register port
# hresetn is released on hclk by the fabric and is timed with the bus.
set fabric [at_mean_arrival hclk]
set_input_delay {*}$fabric -max 5.0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set_input_delay {*}$fabric -min 0.0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set_output_delay {*}$fabric -max 5.0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric -min 0.0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]

# sample-domain reset
# rst_n is asserted asynchronously and released through a synchronizer on
# clk, so only its delay to the flip-flops is bounded.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports rst_n]
# no hold check on the asynchronous reset input
set_false_path -hold -from [get_ports rst_n]

# clock-domain crossings
# clk and hclk are asynchronous. Every crossing goes through a synchronizer
# or is qualified by a synchronized handshake, so its delay is bounded to
# one clk period instead of being timed against either clock.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# hclk to clk, bounded for the same reason
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# hresetn also asserts the clk-side reset synchronizer of the fabric reset
# state. Its bound adds the register port's 5.0 ns input delay to the
# crossing bound, because that delay is counted in the arrival at the port.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
