# demod: receive demodulator for the backhaul modem

`demod` is the receive demodulator of one polarization of the microwave
backhaul modem. It captures 10-bit DDR samples from the RF transceiver at two
samples a symbol, equalizes them with a 10-tap fractionally spaced complex FFE
that LMS adapts from the decision error, removes the residual carrier phase
with a decision-directed phase rotator, folds the Tomlinson-Harashima precoded
256-QAM symbols and demaps them into 4-bit max-log metrics. Metrics leave in
1,024-symbol blocks on a valid/ready port, and an AHB-Lite slave holds the
configuration, commands and status. It is one flat sky130hd block with seven
SRAM macros, built with OpenROAD-flow-scripts at 75 MHz at the slow corner.

![Placed layout](runs/pictures/placed.png)

The picture is the placed database of run `flow-0c0b595` (`runs/placement.rst`).

The design is **not signed off**. The flow routes it in detail with no router
marker (24 nets still over the antenna limit, hold missed by 0.113 ns) and
writes a GDS; the whole sign-off run has not been made yet. `signoff/pending` lists
every open item with its figure.

## RTL freeze

The RTL is frozen at commit d633930, the last change that the scan flush
called for. A later RTL change needs a reason from a report, a review finding
or a failing test, and is recorded in `runs/`. The known limitation of the
replay correction (specification, "Known limitation of the replay
correction") is such a candidate.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, `bench_cycles_per_symbol` | at most 2.0 | 2.000 | `ci-0644241` |
| Bench runs | all pass | 12 of 12 (bench check 17 of 17 items in `ci-83c681f`) | `ci-0644241` |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.0% of branches | `ci-0644241` (`runs/bench.rst`) |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | `ci-0644241` (`runs/bench.rst`) |
| Cells | planned 38,000 | 90,508 at 10 taps with the speed settings | `flow-0c0b595` (`runs/synthesis.rst`) |
| Cell area, macro area | | 0.558 mm2, 1.898 mm2 | `flow-0c0b595` |
| Utilization at the floorplan | 45% | 44.97% | `flow-0c0b595` |
| Core outline | 1.5 x height | 2,868.1 x 1,912.2 um (die 2,879.1 x 1,919.4 um) | `flow-0c0b595` |
| Placed setup slack, `core_clk` | no worse than -0.67 ns | -0.073 ns at 35% placement density (-0.036 ns at 50%) | `ci-83c681f` (`flow-0c0b595`, `runs/placement.rst`) |
| `core_clk` skew and insertion | 0.6 ns, 3.5 ns | 0.559 ns, **4.993 ns (miss)** at the slow corner, tree database with estimated parasitics | `flow-d9f12ed` (`runs/routing.rst`) |
| `rx_fclk` insertion and skew at the capture flops | 3.0 ns, 0.5 ns | 2.032 ns, 0.106 ns (tree database) | `flow-d9f12ed` |
| Lane arrival against the ten-lane mean | within 0.5 ns | within 0.06 ns at both corners (tree database) | `flow-d9f12ed` |
| Global-route overflow | none | none | `flow-d35` (`runs/routing.rst`) |
| Setup slack after global routing | met | -0.17 ns (estimated parasitics) | `flow-d35` |
| Scan flush | every chain | 8 of 8 chains on the placed netlist | `flow-0c0b595` (`runs/scan_and_reset.rst`) |
| Control outputs after reset | never unknown | none unknown on the placed netlist | `flow-0c0b595` (`runs/scan_and_reset.rst`) |
| Detailed routing | no marker | none after the ECO stage (16 after six router rounds); 24 nets still over the antenna limit | `flow-c4fa402` (`runs/routing.rst`) |
| Routed slack, flow constraints, OpenRCX | met | setup +1.166 ns, **hold -0.113 ns (miss)**, ECO timing repair held | `flow-c4fa402` |
| Whole sign-off run | SIGNOFF PASS | not run yet; on the final database placement, macros, grid, routing and structure pass, antenna fails on 24 nets | `flow-c4fa402` |
| Static IR drop | 3% per rail | not run | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table, clock reports |
| `rtl/` | SystemVerilog RTL, one module per file, top `demod` |
| `model/` | bit-exact reference model, channel, floating-point LMS, case generator |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | stimulus and expected metrics written by `model/gen_cases.py` |
| `tests/unit/` | unit benches of the equalizer and the control units |
| `tests/scan/`, `tests/reset/` | scan flush and four-state reset benches |
| `constraints/` | SDC for the `func` and `shift` modes and the scan ports |
| `flow/` | ORFS configuration and Tcl hooks (outline, macros, pins, grid, taps, scan, clock trees, ECO) |
| `scripts/` | stage runner, floorplan and scan check, scan flush, four-state check, lane and clock reports, layout picture |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records and pictures |

## Tools

You need the installed OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 with NumPy and
pytest, the sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros`
(`$PDK_ROOT`), and the `signoff` command, which is the project's sign-off
tool. Only `SIGNOFF PASS` from `signoff run signoff/demod.toml` signs the
block off.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs
`signoff run signoff/demod.toml --only lock,design,bench,coverage,mutants`,
the flow through placement and its timing repair, `signoff run --early` on
the placed database, the floorplan and scan check, and the scan flush and
four-state check on the placed netlist. Other targets:

| Target | Does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make placed` | the flow stages into `build/flow/`, each redone when its inputs' content changes |
| `make cts`, `make grt`, `make route`, `make eco`, `make gds` | clock trees, global and detailed routing, the timing ECO on the routed database, fill, final reports and GDS |
| `make signoff` | the block from a clean checkout to GDS, the whole sign-off run, the scan flush and four-state check on the final netlist, and the lane and clock reports |
| `make early`, `make check-floorplan` | early sign-off and the floorplan and scan targets on the placed database |
| `make scan-flush`, `make four-state` | on `CHECK_ODB` (default: the placed database) |
| `make lane-report`, `make clock-targets` | on `REPORT_ODB` (default: the final database), at both corners |
| `make picture-placed`, `make picture-routed` | the layout pictures in `runs/pictures/` |

`python3 model/gen_cases.py --taps 10` regenerates `tests/cases/`.
