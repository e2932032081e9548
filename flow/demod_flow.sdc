# Flow constraints

# Leave test_mode and scan_en free so that the shift paths are repaired too
source constraints/demod.sdc
source constraints/demod_scan.sdc

# Time scan_en like a scan input against core_clk, so that its tree is built and repaired with the rest. Sign-off holds it constant in each mode.
set_input_delay {*}[at_mean_arrival core_clk] -max 3.333 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports scan_en]

# Time test_mode against core_clk as well, so that the clock gate's test enable is checked. It has no reference pin because it selects the test clock.
set_input_delay -clock core_clk -max 3.333 [get_ports test_mode]
set_input_delay -clock core_clk -min 0.0 [get_ports test_mode]
