# Demodulator scan shift constraints

source /opt/signoff/sdc.tcl

# core_clk
# Every rx_fclk flop shifts on core_clk through the test clock mux, and rx_fclk itself is not defined in this mode.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# hclk
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Propagate the built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift mode
# Select the test clock and the scan path of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.030 [get_ports {hrdata[*] hreadyout hresp irq}]

# The SRAM Liberty limits its inputs to 0.04 ns, which no cell meets at the slow corner, and the flow reads a copy without that limit. Hold every net, SRAM inputs included, to 1.0 ns instead.
set_max_transition 1.0 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their arcs take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# Functional ports
# Keep the functional budgets against the shift clock of each port's domain, since the tester holds these ports while it shifts.
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 5.6 [get_ports {rx_data[*]}]
set_input_delay {*}$core_outside -min 2.4 [get_ports {rx_data[*]}]
set_input_delay {*}$core_outside -max 4.7 [get_ports dec_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports dec_ready]
set decoder_outputs [get_ports {dec_valid dec_data[*] dec_block_start}]
set_output_delay {*}$core_outside -max 5.3 $decoder_outputs
set_output_delay {*}$core_outside -min 0.0 $decoder_outputs
set ahb_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set_input_delay {*}$ahb_outside -max 10.0 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_output_delay {*}$ahb_outside -max 10.0 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs

# Resets
set resets [get_ports {core_rst_n rx_rst_n hresetn}]
# The tester drives the resets straight to the registers in test mode: reach every register within one shift period.
set_max_delay 40.0 -ignore_clock_latency -from $resets
# The tester holds the resets through the shift, so their arrival has no hold requirement.
set_false_path -hold -from $resets

# Crossings
# No chain crosses between core_clk and hclk, and the handshakes between them are asynchronous in shift too: bound their skew to one shift period.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# The hclk to core_clk crossing is asynchronous, so it has no hold relation.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# The core_clk to hclk handshakes are asynchronous in shift too: bound their skew to one shift period.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# The core_clk to hclk crossing is asynchronous, so it has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
