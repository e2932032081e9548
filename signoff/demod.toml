include = "signoff/demod.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/sky130hd/demod/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/demod/base/6_final.odb"
gds = "build/flow/results/sky130hd/demod/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/demod.sdc", "constraints/demod_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demod_shift.sdc", "constraints/demod_scan.sdc"]

# Functional ports in shift, held by the tester, keep their functional budgets against the shift clocks
[[timing.port]]
name = ["rx_data*"]
modes = ["shift"]
input_ns = [2.4, 5.6]

[[timing.port]]
name = ["dec_*"]
modes = ["shift"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["h*", "irq"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# SRAMs, with the flow's LEF copies that carry antenna gate areas
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*/din0*", "*/addr0*", "*/wmask0*", "*/addr1*"]
reason = "the SRAM Liberty limits these inputs to 0.04 ns, its largest characterized slew, which no cell meets at the slow corner; they are held to the SDC's 1.0 ns"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement; the RTL declares the scan ports and ties the outputs low"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "hresetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses reset_sync so that the tester drives every reset directly"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.write_gray", "u_sample_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changes per pair, through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.overflow_toggle"]
reason = "overflow toggle, held until the next overflow, through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.config_request", "u_ahb_regs.command_request", "u_ahb_regs.status_request",
        "u_core_control.config_acknowledge", "u_core_control.command_acknowledge", "u_core_control.status_acknowledge"]
reason = "four-phase request and acknowledge between hclk and core_clk, through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2", "u_rx_reset.stage2", "u_bus_reset.stage2"]
reason = "each domain's synchronized reset clears the other side of its FIFO or handshakes through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.entries"]
reason = "FIFO words are read only behind the synchronized write pointer"

# Power feeds: the met5 strap ends at the west and east edges
[power]
sources.VDD = []
sources.VSS = []
