# clocks
# Both clocks come from the tester at 25 MHz while the chains shift.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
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

# shift mode
# The tester holds test_mode high, which bypasses the reset synchronizer.
set_case_analysis 1 [get_ports test_mode]
# Every scan flip-flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.025 [get_ports ahb_*]
set_load 0.010 [get_ports {comb_* scan_out*}]

source /opt/signoff/sdc.tcl

# sample-domain ports
# rst_n is driven by the tester in this mode and is timed like any input.
# Chain 0 begins with the fabric-domain flip-flops, so scan_in[0] is timed
# with the register port below.
set tester [at_mean_arrival clk]
set inputs [get_ports {ant_valid* ant_i* ant_q* scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] rst_n test_mode scan_en}]
set outputs [get_ports {comb_* scan_out*}]
set_input_delay {*}$tester -max 10.0 $inputs
set_input_delay {*}$tester -min 0.0 $inputs
set_output_delay {*}$tester -max 10.0 $outputs
set_output_delay {*}$tester -min 0.0 $outputs

# register port
set tester_fabric [at_mean_arrival hclk]
set_input_delay {*}$tester_fabric -max 10.0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn scan_in[0]}]
set_input_delay {*}$tester_fabric -min 0.0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn scan_in[0]}]
set_output_delay {*}$tester_fabric -max 10.0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$tester_fabric -min 0.0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]

# clock-domain crossings
# The tester drives clk and hclk in phase from one source, so the two clocks
# are timed as one: every path between them gets setup and hold at 25 MHz.
# A chain that changes domain passes a lockup latch, which opens on the
# falling edge of the launching clock, so the capture in the other domain
# is checked through the latch and keeps half a period of hold.
# While scan_en is high every flip-flop loads its scan input, so the
# functional inputs of the other domain's flip-flops are never captured, and
# only their hold check between the clocks is dropped. The chains' own
# crossings run through scan inputs and keep it.
set hclk_functional [get_pins -of_objects [all_registers -clock hclk] -filter "lib_pin_name == D"]
set clk_functional [get_pins -of_objects [all_registers -clock clk] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks clk] -to $hclk_functional
set_false_path -hold -from [get_clocks hclk] -to $clk_functional
