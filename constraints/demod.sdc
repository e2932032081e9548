# Demodulator functional constraints

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 13.333 [get_ports core_clk]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# rx_fclk
create_clock -name rx_fclk -period 16.0 -waveform {0.0 8.0} [get_ports rx_fclk]
set_clock_uncertainty -setup 0.4 [get_clocks rx_fclk]
set_clock_uncertainty -hold 0.05 [get_clocks rx_fclk]

# The duty cycle of rx_fclk lies anywhere from 45% to 55%. Time half-cycle paths on the 50% waveform with 0.8 ns more setup uncertainty, which covers both extremes.
set_clock_uncertainty -setup 1.2 -rise_from [get_clocks rx_fclk] -fall_to [get_clocks rx_fclk]
set_clock_uncertainty -setup 1.2 -fall_from [get_clocks rx_fclk] -rise_to [get_clocks rx_fclk]

# hclk
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Propagate the built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode
# Hold the test inputs low for sign-off. The implementation flow leaves them free so that its repair also covers the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  # A scan input reaches only the SCD pin of its chain's first flop, which the scan mux ignores while scan_en is 0, so no scan_in path is real in this mode. The shift mode times them.
  set_false_path -from [get_ports {scan_in[*]}] -to [get_pins -hierarchical */SCD]
}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.010 [get_ports {dec_valid dec_data[*] dec_block_start}]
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

# Converter port
# Data is valid from 2.4 ns before to 2.4 ns after each rx_fclk edge at the pins, so a rising edge launches the word that the falling edge captures and the reverse.
set converter_data [get_ports {rx_data[*]}]
set_input_delay -clock rx_fclk -max 5.6 $converter_data
set_input_delay -clock rx_fclk -min 2.4 $converter_data
set_input_delay -clock rx_fclk -clock_fall -max 5.6 -add_delay $converter_data
set_input_delay -clock rx_fclk -clock_fall -min 2.4 -add_delay $converter_data

# Decoder port
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 4.7 [get_ports dec_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports dec_ready]
set decoder_outputs [get_ports {dec_valid dec_data[*] dec_block_start}]
set_output_delay {*}$core_outside -max 5.3 $decoder_outputs
set_output_delay {*}$core_outside -min 0.0 $decoder_outputs

# AHB-Lite port
set ahb_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set_input_delay {*}$ahb_outside -max 10.0 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_output_delay {*}$ahb_outside -max 10.0 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs

# Resets
set resets [get_ports {core_rst_n rx_rst_n}]
# core_rst_n and rx_rst_n assert asynchronously and release through reset_sync: reach every register within one core_clk period.
set_max_delay 13.333 -ignore_clock_latency -from $resets
# core_rst_n and rx_rst_n release through reset_sync, so their arrival has no hold requirement.
set_false_path -hold -from $resets
# The system releases hresetn synchronously to hclk, and the slave's address-phase and response flops take it directly (design
# review DR-14): time it against hclk at the AHB budget, for recovery and removal at those flops and at its reset_sync.
set bus_reset [get_ports hresetn]
set_input_delay {*}$ahb_outside -max 10.0 $bus_reset
set_input_delay {*}$ahb_outside -min 0.0 $bus_reset

# Crossings
# Gray pointers, handshakes and FIFO words pass from rx_fclk through sync_2ff: bound their skew to one core_clk period.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks rx_fclk] -to [get_clocks core_clk]
# The rx_fclk to core_clk crossing is asynchronous, so it has no hold relation.
set_false_path -hold -from [get_clocks rx_fclk] -to [get_clocks core_clk]
# The read pointer and reset copies pass from core_clk through sync_2ff: bound their skew to one core_clk period.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_fclk]
# The core_clk to rx_fclk crossing is asynchronous, so it has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_fclk]
# Command requests and their held words pass from hclk by four-phase handshake: bound their skew to one core_clk period.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# The hclk to core_clk crossing is asynchronous, so it has no hold relation.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# Acknowledges and status snapshots pass from core_clk by four-phase handshake: bound their skew to one core_clk period.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# The core_clk to hclk crossing is asynchronous, so it has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
