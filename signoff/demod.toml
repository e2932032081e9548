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

# Functional ports keep their budgets in shift, against the shift clocks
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
reason = "the SRAM Liberty limits these inputs to 0.04 ns, its largest characterized slew, which no cell meets at the slow corner. The SDC holds them to 1.0 ns."

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement. The RTL declares the scan ports and ties the outputs low."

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
reason = "Gray-coded FIFO pointers, of which one bit changes for each pair, through sync_2ff"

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

# Power feeds at both ends of every met5 strap, where the top's ring meets the
# block on its west and east edges. 'make power-sources' writes this list from
# the floorplan, and it must be written again whenever the outline moves.
[power]
sources.VDD = [
  ["met5", 6.32, 1936.64],
  ["met5", 2922.04, 1936.64],
  ["met5", 6.32, 1909.44],
  ["met5", 2922.04, 1909.44],
  ["met5", 6.32, 1882.24],
  ["met5", 2922.04, 1882.24],
  ["met5", 6.32, 1855.04],
  ["met5", 2922.04, 1855.04],
  ["met5", 6.32, 1827.84],
  ["met5", 2922.04, 1827.84],
  ["met5", 6.32, 1800.64],
  ["met5", 2922.04, 1800.64],
  ["met5", 6.32, 1773.44],
  ["met5", 2922.04, 1773.44],
  ["met5", 6.32, 1746.24],
  ["met5", 2922.04, 1746.24],
  ["met5", 6.32, 1719.04],
  ["met5", 2922.04, 1719.04],
  ["met5", 6.32, 1691.84],
  ["met5", 2922.04, 1691.84],
  ["met5", 6.32, 1664.64],
  ["met5", 2922.04, 1664.64],
  ["met5", 6.32, 1637.44],
  ["met5", 2922.04, 1637.44],
  ["met5", 6.32, 1610.24],
  ["met5", 2922.04, 1610.24],
  ["met5", 6.32, 1583.04],
  ["met5", 2922.04, 1583.04],
  ["met5", 6.32, 1555.84],
  ["met5", 2922.04, 1555.84],
  ["met5", 6.32, 1528.64],
  ["met5", 2922.04, 1528.64],
  ["met5", 6.32, 1501.44],
  ["met5", 2922.04, 1501.44],
  ["met5", 6.32, 1474.24],
  ["met5", 2922.04, 1474.24],
  ["met5", 6.32, 1447.04],
  ["met5", 2922.04, 1447.04],
  ["met5", 6.32, 1419.84],
  ["met5", 2922.04, 1419.84],
  ["met5", 6.32, 1392.64],
  ["met5", 2922.04, 1392.64],
  ["met5", 6.32, 1365.44],
  ["met5", 2922.04, 1365.44],
  ["met5", 6.32, 1338.24],
  ["met5", 2922.04, 1338.24],
  ["met5", 6.32, 1311.04],
  ["met5", 2922.04, 1311.04],
  ["met5", 6.32, 1283.84],
  ["met5", 2922.04, 1283.84],
  ["met5", 6.32, 1256.64],
  ["met5", 2922.04, 1256.64],
  ["met5", 6.32, 1229.44],
  ["met5", 2922.04, 1229.44],
  ["met5", 6.32, 1202.24],
  ["met5", 2922.04, 1202.24],
  ["met5", 6.32, 1175.04],
  ["met5", 2922.04, 1175.04],
  ["met5", 6.32, 1147.84],
  ["met5", 2922.04, 1147.84],
  ["met5", 6.32, 1120.64],
  ["met5", 2922.04, 1120.64],
  ["met5", 6.32, 1093.44],
  ["met5", 2922.04, 1093.44],
  ["met5", 6.32, 1066.24],
  ["met5", 2922.04, 1066.24],
  ["met5", 6.32, 1039.04],
  ["met5", 2922.04, 1039.04],
  ["met5", 6.32, 1011.84],
  ["met5", 2922.04, 1011.84],
  ["met5", 6.32, 984.64],
  ["met5", 2922.04, 984.64],
  ["met5", 6.32, 957.44],
  ["met5", 2922.04, 957.44],
  ["met5", 6.32, 930.24],
  ["met5", 2922.04, 930.24],
  ["met5", 6.32, 903.04],
  ["met5", 2922.04, 903.04],
  ["met5", 6.32, 875.84],
  ["met5", 2922.04, 875.84],
  ["met5", 6.32, 848.64],
  ["met5", 2922.04, 848.64],
  ["met5", 6.32, 821.44],
  ["met5", 2922.04, 821.44],
  ["met5", 6.32, 794.24],
  ["met5", 2922.04, 794.24],
  ["met5", 6.32, 767.04],
  ["met5", 2922.04, 767.04],
  ["met5", 6.32, 739.84],
  ["met5", 2922.04, 739.84],
  ["met5", 6.32, 712.64],
  ["met5", 2922.04, 712.64],
  ["met5", 6.32, 685.44],
  ["met5", 2922.04, 685.44],
  ["met5", 6.32, 658.24],
  ["met5", 2922.04, 658.24],
  ["met5", 6.32, 631.04],
  ["met5", 2922.04, 631.04],
  ["met5", 6.32, 603.84],
  ["met5", 2922.04, 603.84],
  ["met5", 6.32, 576.64],
  ["met5", 2922.04, 576.64],
  ["met5", 6.32, 549.44],
  ["met5", 2922.04, 549.44],
  ["met5", 6.32, 522.24],
  ["met5", 2922.04, 522.24],
  ["met5", 6.32, 495.04],
  ["met5", 2922.04, 495.04],
  ["met5", 6.32, 467.84],
  ["met5", 2922.04, 467.84],
  ["met5", 6.32, 440.64],
  ["met5", 2922.04, 440.64],
  ["met5", 6.32, 413.44],
  ["met5", 2922.04, 413.44],
  ["met5", 6.32, 386.24],
  ["met5", 2922.04, 386.24],
  ["met5", 6.32, 359.04],
  ["met5", 2922.04, 359.04],
  ["met5", 6.32, 331.84],
  ["met5", 2922.04, 331.84],
  ["met5", 6.32, 304.64],
  ["met5", 2922.04, 304.64],
  ["met5", 6.32, 277.44],
  ["met5", 2922.04, 277.44],
  ["met5", 6.32, 250.24],
  ["met5", 2922.04, 250.24],
  ["met5", 6.32, 223.04],
  ["met5", 2922.04, 223.04],
  ["met5", 6.32, 195.84],
  ["met5", 2922.04, 195.84],
  ["met5", 6.32, 168.64],
  ["met5", 2922.04, 168.64],
  ["met5", 6.32, 141.44],
  ["met5", 2922.04, 141.44],
  ["met5", 6.32, 114.24],
  ["met5", 2922.04, 114.24],
  ["met5", 6.32, 87.04],
  ["met5", 2922.04, 87.04],
  ["met5", 6.32, 59.84],
  ["met5", 2922.04, 59.84],
  ["met5", 6.32, 32.64],
  ["met5", 2922.04, 32.64]
]
sources.VSS = [
  ["met5", 6.32, 1950.24],
  ["met5", 2922.04, 1950.24],
  ["met5", 6.32, 1923.04],
  ["met5", 2922.04, 1923.04],
  ["met5", 6.32, 1895.84],
  ["met5", 2922.04, 1895.84],
  ["met5", 6.32, 1868.64],
  ["met5", 2922.04, 1868.64],
  ["met5", 6.32, 1841.44],
  ["met5", 2922.04, 1841.44],
  ["met5", 6.32, 1814.24],
  ["met5", 2922.04, 1814.24],
  ["met5", 6.32, 1787.04],
  ["met5", 2922.04, 1787.04],
  ["met5", 6.32, 1759.84],
  ["met5", 2922.04, 1759.84],
  ["met5", 6.32, 1732.64],
  ["met5", 2922.04, 1732.64],
  ["met5", 6.32, 1705.44],
  ["met5", 2922.04, 1705.44],
  ["met5", 6.32, 1678.24],
  ["met5", 2922.04, 1678.24],
  ["met5", 6.32, 1651.04],
  ["met5", 2922.04, 1651.04],
  ["met5", 6.32, 1623.84],
  ["met5", 2922.04, 1623.84],
  ["met5", 6.32, 1596.64],
  ["met5", 2922.04, 1596.64],
  ["met5", 6.32, 1569.44],
  ["met5", 2922.04, 1569.44],
  ["met5", 6.32, 1542.24],
  ["met5", 2922.04, 1542.24],
  ["met5", 6.32, 1515.04],
  ["met5", 2922.04, 1515.04],
  ["met5", 6.32, 1487.84],
  ["met5", 2922.04, 1487.84],
  ["met5", 6.32, 1460.64],
  ["met5", 2922.04, 1460.64],
  ["met5", 6.32, 1433.44],
  ["met5", 2922.04, 1433.44],
  ["met5", 6.32, 1406.24],
  ["met5", 2922.04, 1406.24],
  ["met5", 6.32, 1379.04],
  ["met5", 2922.04, 1379.04],
  ["met5", 6.32, 1351.84],
  ["met5", 2922.04, 1351.84],
  ["met5", 6.32, 1324.64],
  ["met5", 2922.04, 1324.64],
  ["met5", 6.32, 1297.44],
  ["met5", 2922.04, 1297.44],
  ["met5", 6.32, 1270.24],
  ["met5", 2922.04, 1270.24],
  ["met5", 6.32, 1243.04],
  ["met5", 2922.04, 1243.04],
  ["met5", 6.32, 1215.84],
  ["met5", 2922.04, 1215.84],
  ["met5", 6.32, 1188.64],
  ["met5", 2922.04, 1188.64],
  ["met5", 6.32, 1161.44],
  ["met5", 2922.04, 1161.44],
  ["met5", 6.32, 1134.24],
  ["met5", 2922.04, 1134.24],
  ["met5", 6.32, 1107.04],
  ["met5", 2922.04, 1107.04],
  ["met5", 6.32, 1079.84],
  ["met5", 2922.04, 1079.84],
  ["met5", 6.32, 1052.64],
  ["met5", 2922.04, 1052.64],
  ["met5", 6.32, 1025.44],
  ["met5", 2922.04, 1025.44],
  ["met5", 6.32, 998.24],
  ["met5", 2922.04, 998.24],
  ["met5", 6.32, 971.04],
  ["met5", 2922.04, 971.04],
  ["met5", 6.32, 943.84],
  ["met5", 2922.04, 943.84],
  ["met5", 6.32, 916.64],
  ["met5", 2922.04, 916.64],
  ["met5", 6.32, 889.44],
  ["met5", 2922.04, 889.44],
  ["met5", 6.32, 862.24],
  ["met5", 2922.04, 862.24],
  ["met5", 6.32, 835.04],
  ["met5", 2922.04, 835.04],
  ["met5", 6.32, 807.84],
  ["met5", 2922.04, 807.84],
  ["met5", 6.32, 780.64],
  ["met5", 2922.04, 780.64],
  ["met5", 6.32, 753.44],
  ["met5", 2922.04, 753.44],
  ["met5", 6.32, 726.24],
  ["met5", 2922.04, 726.24],
  ["met5", 6.32, 699.04],
  ["met5", 2922.04, 699.04],
  ["met5", 6.32, 671.84],
  ["met5", 2922.04, 671.84],
  ["met5", 6.32, 644.64],
  ["met5", 2922.04, 644.64],
  ["met5", 6.32, 617.44],
  ["met5", 2922.04, 617.44],
  ["met5", 6.32, 590.24],
  ["met5", 2922.04, 590.24],
  ["met5", 6.32, 563.04],
  ["met5", 2922.04, 563.04],
  ["met5", 6.32, 535.84],
  ["met5", 2922.04, 535.84],
  ["met5", 6.32, 508.64],
  ["met5", 2922.04, 508.64],
  ["met5", 6.32, 481.44],
  ["met5", 2922.04, 481.44],
  ["met5", 6.32, 454.24],
  ["met5", 2922.04, 454.24],
  ["met5", 6.32, 427.04],
  ["met5", 2922.04, 427.04],
  ["met5", 6.32, 399.84],
  ["met5", 2922.04, 399.84],
  ["met5", 6.32, 372.64],
  ["met5", 2922.04, 372.64],
  ["met5", 6.32, 345.44],
  ["met5", 2922.04, 345.44],
  ["met5", 6.32, 318.24],
  ["met5", 2922.04, 318.24],
  ["met5", 6.32, 291.04],
  ["met5", 2922.04, 291.04],
  ["met5", 6.32, 263.84],
  ["met5", 2922.04, 263.84],
  ["met5", 6.32, 236.64],
  ["met5", 2922.04, 236.64],
  ["met5", 6.32, 209.44],
  ["met5", 2922.04, 209.44],
  ["met5", 6.32, 182.24],
  ["met5", 2922.04, 182.24],
  ["met5", 6.32, 155.04],
  ["met5", 2922.04, 155.04],
  ["met5", 6.32, 127.84],
  ["met5", 2922.04, 127.84],
  ["met5", 6.32, 100.64],
  ["met5", 2922.04, 100.64],
  ["met5", 6.32, 73.44],
  ["met5", 2922.04, 73.44],
  ["met5", 6.32, 46.24],
  ["met5", 2922.04, 46.24],
  ["met5", 6.32, 19.04],
  ["met5", 2922.04, 19.04]
]
