# hresetn bounded as an asynchronous reset only, with no hold check, read after the block's constraints
set_max_delay 13.333 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
