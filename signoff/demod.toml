include = "signoff/demod.limits.toml"
design = "design.json"

# A flat block of 90,000 cells and seven macros on a 5.5 mm2 die: every tool
# gets four times its default time-out
patience = 4

[files]
synth = "build/flow/results/sky130hd/demod/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/demod/base/6_final.odb"
gds = "build/flow/results/sky130hd/demod/base/6_final.gds"

# Workload power of release 2.1, at least 10% under release 2.0's 97.75 mW
[[goal]]
figure = "power_mw"
max = 88.0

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

# The converter's capture flops, clocked apart from the rest of rx_fclk
[[timing.offset]]
name = ["u_rx_capture.u_ddr.rise_sample*", "u_rx_capture.u_ddr.fall_sample*"]
reason = "rx_data is timed against the rx_fclk pin, as the specification gives the converter's window there. The twenty capture flops sit on a short clock branch of their own, so that DDR hold holds at the slow corner (design review DR-8), and the rest of rx_fclk, the FIFO write side, is on another branch about 0.9 ns later at the slow corner."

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

# Unused bus inputs
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "the AHB-Lite slave takes single word transfers with no wait on a lock, ignores the protection bits, and treats BUSY as IDLE and SEQ as NONSEQ, so only htrans[1] is read"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["func"]
reason = "AHB-Lite releases HRESETn synchronously to HCLK, so the address-phase and response flops take it directly and answer the first transfer after the release, and the SDC times its recovery and removal against hclk at the AHB budget; the rest of the slave takes it through reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses reset_sync so that the tester drives every reset directly"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.write_gray", "u_sample_fifo.read_gray", "u_sample_fifo.read_*[3]", "u_sample_fifo.write_*[3]"]
reason = "Gray-coded FIFO pointers, of which one bit changes for each pair, through sync_2ff. The top bit of each Gray pointer equals the binary one, and synthesis keeps one register for both under either name (binary in release 2.2, Gray in release 2.3), so bit 3 is named with a wildcard."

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

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.config_data", "u_ahb_regs.command_data"]
reason = "configuration and command words are held from request to acknowledge of the four-phase handshake, and the core takes them on its synchronized request. They have no reset and load only while the handshake is out of reset and idle, so an hresetn that clears a request the core has already seen leaves the word that the core takes unchanged"

[[crossing]]
scheme = "qualified"
from = ["u_core_control.command_read_data", "u_core_control.command_levels", "u_core_control.command_refused", "u_core_control.status_data"]
reason = "answer, level and status words are held from acknowledge to the end of the four-phase handshake, and the bus side takes them on its synchronized acknowledge. They have no reset, so a core reset cannot change a word that the bus side is taking. Only the answer mark status_data[57] clears with the synchronous core reset, and either value that the bus side takes then is safe: 0 drops a held answer, 1 takes it"

# Power feeds at both ends of every met5 strap, where the top's ring meets the
# block on its west and east edges. 'make power-sources' writes this list from
# the floorplan, and it must be written again whenever the outline moves.
[power]
sources.VDD = [
  ["met5", 6.32, 1909.44],
  ["met5", 2872.82, 1909.44],
  ["met5", 6.32, 1882.24],
  ["met5", 2872.82, 1882.24],
  ["met5", 6.32, 1855.04],
  ["met5", 2872.82, 1855.04],
  ["met5", 6.32, 1827.84],
  ["met5", 2872.82, 1827.84],
  ["met5", 6.32, 1800.64],
  ["met5", 2872.82, 1800.64],
  ["met5", 6.32, 1773.44],
  ["met5", 2872.82, 1773.44],
  ["met5", 6.32, 1746.24],
  ["met5", 2872.82, 1746.24],
  ["met5", 6.32, 1719.04],
  ["met5", 2872.82, 1719.04],
  ["met5", 6.32, 1691.84],
  ["met5", 2872.82, 1691.84],
  ["met5", 6.32, 1664.64],
  ["met5", 2872.82, 1664.64],
  ["met5", 6.32, 1637.44],
  ["met5", 2872.82, 1637.44],
  ["met5", 6.32, 1610.24],
  ["met5", 2872.82, 1610.24],
  ["met5", 6.32, 1583.04],
  ["met5", 2872.82, 1583.04],
  ["met5", 6.32, 1555.84],
  ["met5", 2872.82, 1555.84],
  ["met5", 6.32, 1528.64],
  ["met5", 2872.82, 1528.64],
  ["met5", 6.32, 1501.44],
  ["met5", 2872.82, 1501.44],
  ["met5", 6.32, 1474.24],
  ["met5", 2872.82, 1474.24],
  ["met5", 6.32, 1447.04],
  ["met5", 2872.82, 1447.04],
  ["met5", 6.32, 1419.84],
  ["met5", 2872.82, 1419.84],
  ["met5", 6.32, 1392.64],
  ["met5", 2872.82, 1392.64],
  ["met5", 6.32, 1365.44],
  ["met5", 2872.82, 1365.44],
  ["met5", 6.32, 1338.24],
  ["met5", 2872.82, 1338.24],
  ["met5", 6.32, 1311.04],
  ["met5", 2872.82, 1311.04],
  ["met5", 6.32, 1283.84],
  ["met5", 2872.82, 1283.84],
  ["met5", 6.32, 1256.64],
  ["met5", 2872.82, 1256.64],
  ["met5", 6.32, 1229.44],
  ["met5", 2872.82, 1229.44],
  ["met5", 6.32, 1202.24],
  ["met5", 2872.82, 1202.24],
  ["met5", 6.32, 1175.04],
  ["met5", 2872.82, 1175.04],
  ["met5", 6.32, 1147.84],
  ["met5", 2872.82, 1147.84],
  ["met5", 6.32, 1120.64],
  ["met5", 2872.82, 1120.64],
  ["met5", 6.32, 1093.44],
  ["met5", 2872.82, 1093.44],
  ["met5", 6.32, 1066.24],
  ["met5", 2872.82, 1066.24],
  ["met5", 6.32, 1039.04],
  ["met5", 2872.82, 1039.04],
  ["met5", 6.32, 1011.84],
  ["met5", 2872.82, 1011.84],
  ["met5", 6.32, 984.64],
  ["met5", 2872.82, 984.64],
  ["met5", 6.32, 957.44],
  ["met5", 2872.82, 957.44],
  ["met5", 6.32, 930.24],
  ["met5", 2872.82, 930.24],
  ["met5", 6.32, 903.04],
  ["met5", 2872.82, 903.04],
  ["met5", 6.32, 875.84],
  ["met5", 2872.82, 875.84],
  ["met5", 6.32, 848.64],
  ["met5", 2872.82, 848.64],
  ["met5", 6.32, 821.44],
  ["met5", 2872.82, 821.44],
  ["met5", 6.32, 794.24],
  ["met5", 2872.82, 794.24],
  ["met5", 6.32, 767.04],
  ["met5", 2872.82, 767.04],
  ["met5", 6.32, 739.84],
  ["met5", 2872.82, 739.84],
  ["met5", 6.32, 712.64],
  ["met5", 2872.82, 712.64],
  ["met5", 6.32, 685.44],
  ["met5", 2872.82, 685.44],
  ["met5", 6.32, 658.24],
  ["met5", 2872.82, 658.24],
  ["met5", 6.32, 631.04],
  ["met5", 2872.82, 631.04],
  ["met5", 6.32, 603.84],
  ["met5", 2872.82, 603.84],
  ["met5", 6.32, 576.64],
  ["met5", 2872.82, 576.64],
  ["met5", 6.32, 549.44],
  ["met5", 2872.82, 549.44],
  ["met5", 6.32, 522.24],
  ["met5", 2872.82, 522.24],
  ["met5", 6.32, 495.04],
  ["met5", 2872.82, 495.04],
  ["met5", 6.32, 467.84],
  ["met5", 2872.82, 467.84],
  ["met5", 6.32, 440.64],
  ["met5", 2872.82, 440.64],
  ["met5", 6.32, 413.44],
  ["met5", 2872.82, 413.44],
  ["met5", 6.32, 386.24],
  ["met5", 2872.82, 386.24],
  ["met5", 6.32, 359.04],
  ["met5", 2872.82, 359.04],
  ["met5", 6.32, 331.84],
  ["met5", 2872.82, 331.84],
  ["met5", 6.32, 304.64],
  ["met5", 2872.82, 304.64],
  ["met5", 6.32, 277.44],
  ["met5", 2872.82, 277.44],
  ["met5", 6.32, 250.24],
  ["met5", 2872.82, 250.24],
  ["met5", 6.32, 223.04],
  ["met5", 2872.82, 223.04],
  ["met5", 6.32, 195.84],
  ["met5", 2872.82, 195.84],
  ["met5", 6.32, 168.64],
  ["met5", 2872.82, 168.64],
  ["met5", 6.32, 141.44],
  ["met5", 2872.82, 141.44],
  ["met5", 6.32, 114.24],
  ["met5", 2872.82, 114.24],
  ["met5", 6.32, 87.04],
  ["met5", 2872.82, 87.04],
  ["met5", 6.32, 59.84],
  ["met5", 2872.82, 59.84],
  ["met5", 6.32, 32.64],
  ["met5", 2872.82, 32.64]
]
sources.VSS = [
  ["met5", 6.32, 1895.84],
  ["met5", 2872.82, 1895.84],
  ["met5", 6.32, 1868.64],
  ["met5", 2872.82, 1868.64],
  ["met5", 6.32, 1841.44],
  ["met5", 2872.82, 1841.44],
  ["met5", 6.32, 1814.24],
  ["met5", 2872.82, 1814.24],
  ["met5", 6.32, 1787.04],
  ["met5", 2872.82, 1787.04],
  ["met5", 6.32, 1759.84],
  ["met5", 2872.82, 1759.84],
  ["met5", 6.32, 1732.64],
  ["met5", 2872.82, 1732.64],
  ["met5", 6.32, 1705.44],
  ["met5", 2872.82, 1705.44],
  ["met5", 6.32, 1678.24],
  ["met5", 2872.82, 1678.24],
  ["met5", 6.32, 1651.04],
  ["met5", 2872.82, 1651.04],
  ["met5", 6.32, 1623.84],
  ["met5", 2872.82, 1623.84],
  ["met5", 6.32, 1596.64],
  ["met5", 2872.82, 1596.64],
  ["met5", 6.32, 1569.44],
  ["met5", 2872.82, 1569.44],
  ["met5", 6.32, 1542.24],
  ["met5", 2872.82, 1542.24],
  ["met5", 6.32, 1515.04],
  ["met5", 2872.82, 1515.04],
  ["met5", 6.32, 1487.84],
  ["met5", 2872.82, 1487.84],
  ["met5", 6.32, 1460.64],
  ["met5", 2872.82, 1460.64],
  ["met5", 6.32, 1433.44],
  ["met5", 2872.82, 1433.44],
  ["met5", 6.32, 1406.24],
  ["met5", 2872.82, 1406.24],
  ["met5", 6.32, 1379.04],
  ["met5", 2872.82, 1379.04],
  ["met5", 6.32, 1351.84],
  ["met5", 2872.82, 1351.84],
  ["met5", 6.32, 1324.64],
  ["met5", 2872.82, 1324.64],
  ["met5", 6.32, 1297.44],
  ["met5", 2872.82, 1297.44],
  ["met5", 6.32, 1270.24],
  ["met5", 2872.82, 1270.24],
  ["met5", 6.32, 1243.04],
  ["met5", 2872.82, 1243.04],
  ["met5", 6.32, 1215.84],
  ["met5", 2872.82, 1215.84],
  ["met5", 6.32, 1188.64],
  ["met5", 2872.82, 1188.64],
  ["met5", 6.32, 1161.44],
  ["met5", 2872.82, 1161.44],
  ["met5", 6.32, 1134.24],
  ["met5", 2872.82, 1134.24],
  ["met5", 6.32, 1107.04],
  ["met5", 2872.82, 1107.04],
  ["met5", 6.32, 1079.84],
  ["met5", 2872.82, 1079.84],
  ["met5", 6.32, 1052.64],
  ["met5", 2872.82, 1052.64],
  ["met5", 6.32, 1025.44],
  ["met5", 2872.82, 1025.44],
  ["met5", 6.32, 998.24],
  ["met5", 2872.82, 998.24],
  ["met5", 6.32, 971.04],
  ["met5", 2872.82, 971.04],
  ["met5", 6.32, 943.84],
  ["met5", 2872.82, 943.84],
  ["met5", 6.32, 916.64],
  ["met5", 2872.82, 916.64],
  ["met5", 6.32, 889.44],
  ["met5", 2872.82, 889.44],
  ["met5", 6.32, 862.24],
  ["met5", 2872.82, 862.24],
  ["met5", 6.32, 835.04],
  ["met5", 2872.82, 835.04],
  ["met5", 6.32, 807.84],
  ["met5", 2872.82, 807.84],
  ["met5", 6.32, 780.64],
  ["met5", 2872.82, 780.64],
  ["met5", 6.32, 753.44],
  ["met5", 2872.82, 753.44],
  ["met5", 6.32, 726.24],
  ["met5", 2872.82, 726.24],
  ["met5", 6.32, 699.04],
  ["met5", 2872.82, 699.04],
  ["met5", 6.32, 671.84],
  ["met5", 2872.82, 671.84],
  ["met5", 6.32, 644.64],
  ["met5", 2872.82, 644.64],
  ["met5", 6.32, 617.44],
  ["met5", 2872.82, 617.44],
  ["met5", 6.32, 590.24],
  ["met5", 2872.82, 590.24],
  ["met5", 6.32, 563.04],
  ["met5", 2872.82, 563.04],
  ["met5", 6.32, 535.84],
  ["met5", 2872.82, 535.84],
  ["met5", 6.32, 508.64],
  ["met5", 2872.82, 508.64],
  ["met5", 6.32, 481.44],
  ["met5", 2872.82, 481.44],
  ["met5", 6.32, 454.24],
  ["met5", 2872.82, 454.24],
  ["met5", 6.32, 427.04],
  ["met5", 2872.82, 427.04],
  ["met5", 6.32, 399.84],
  ["met5", 2872.82, 399.84],
  ["met5", 6.32, 372.64],
  ["met5", 2872.82, 372.64],
  ["met5", 6.32, 345.44],
  ["met5", 2872.82, 345.44],
  ["met5", 6.32, 318.24],
  ["met5", 2872.82, 318.24],
  ["met5", 6.32, 291.04],
  ["met5", 2872.82, 291.04],
  ["met5", 6.32, 263.84],
  ["met5", 2872.82, 263.84],
  ["met5", 6.32, 236.64],
  ["met5", 2872.82, 236.64],
  ["met5", 6.32, 209.44],
  ["met5", 2872.82, 209.44],
  ["met5", 6.32, 182.24],
  ["met5", 2872.82, 182.24],
  ["met5", 6.32, 155.04],
  ["met5", 2872.82, 155.04],
  ["met5", 6.32, 127.84],
  ["met5", 2872.82, 127.84],
  ["met5", 6.32, 100.64],
  ["met5", 2872.82, 100.64],
  ["met5", 6.32, 73.44],
  ["met5", 2872.82, 73.44],
  ["met5", 6.32, 46.24],
  ["met5", 2872.82, 46.24],
  ["met5", 6.32, 19.04],
  ["met5", 2872.82, 19.04]
]
