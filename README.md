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

![Routed layout](runs/pictures/routed.png)

The picture is the final database of run `flow-7e0dae8` (`runs/setup.rst`):
seven SRAMs along the north and south edges, the logic in the band between
them, routed on met1 to met4. The placed database of run `flow-0c0b595` is
in `runs/pictures/placed.png` (`runs/placement.rst`).

The design is **not signed off**. The whole sign-off run on the final
database of the present RTL and flow (`signoff-7e0dae8`, commit 7e0dae8)
ends SIGNOFF FAIL. Against `signoff-006567c` the rebuilt clock tree (270
inverter leaves) now passes sign-off's clock checks, clock-pin slew at the
typical corner and port-register arrival in both modes included; the grid
and the IR drop (0.24% per rail) pass, every supply pin on its net; DRC, antennas, placement,
corners, hold at every corner, power and the bench, coverage, mutants,
equivalence, crossings, gate-level and constraint checks pass. It misses:
setup at the slow corner (-0.302 ns on 86 endpoints, the rotator's decoded
update digits crossing the band), 9 open nets and their parasitics, left
unrouted by the ECO's new slew step (mended in the flow after the run, not
yet run through it), with LVS and the parasitics failing on the same nets,
and slew over 1.0 ns on 52 pins around them. Grid, IR drop and clocks also
read FAIL in that run, only because their rows in `signoff/pending` from the
run before had nothing left to list; the rows are removed.
The project's own reports pass on the final database with sign-off's
parasitics: `core_clk` insertion 3.304 ns and skew 0.523 ns at the slow
corner, the lane report at both corners (within 0.080 ns), the scan flush
(8 of 8 chains) and the four-state check. `signoff/pending` lists every open
item with its figure and cause. This run wrote the record
(`runs/signoff.csv`, `--record`). No release has been made: sign-off's
`--release` fails while any item is open.

## RTL freeze

The RTL is frozen at commit d633930, the last change that the scan flush
called for. A later RTL change needs a reason from a report, a review finding
or a failing test, and is recorded in `runs/`. The replay correction with
the phase advance of the NCO (specification, "Phase loop") is such a change,
made for the lost lock after replays at a carrier offset (`runs/replay.rst`).
Its remaining limits
are listed in the specification's "Limitations of the replay correction".

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, `bench_cycles_per_symbol` | at most 2.0 | 2.000 | `ci-0644241` |
| Bench runs | all pass | 12 of 12, bench check 17 of 17 items, `replay_return` 15 of 15 returns | `signoff-rtl-73ccef0` (`runs/replay.rst`) |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.1% of branches | `signoff-rtl-73ccef0` (`runs/bench.rst`) |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | `signoff-rtl-73ccef0` (`runs/bench.rst`) |
| Cells | estimate about 38,000; ceiling 76,000 (sign-off allows 1.5 times) | 90,508 at 10 taps, the frozen netlist and the planned size; the gate-level adders that the slow corner needs take about 6,900 cells a tap | `flow-0c0b595` (`runs/synthesis.rst`) |
| Cell area, macro area | | 0.558 mm2, 1.898 mm2 | `flow-0c0b595` |
| Utilization at the floorplan | 45% | 44.97% | `flow-0c0b595` |
| Core outline | 1.5 x height | 2,868.1 x 1,912.2 um (die 2,879.1 x 1,919.4 um) | `flow-0c0b595` |
| Placed setup slack, `core_clk` | no worse than -0.67 ns | -0.073 ns at 35% placement density (-0.036 ns at 50%) | `ci-83c681f` (`flow-0c0b595`, `runs/placement.rst`) |
| `core_clk` skew and insertion | 0.6 ns, 3.5 ns | insertion 3.304 ns, skew 0.523 ns at the slow corner; 1.298 ns, 0.216 ns at the fast corner (final database, sign-off's parasitics; 3.440 ns and 0.511 ns estimated at the tree stage, `cts-clock-6`) | `flow-7e0dae8` (`runs/clock_tree.rst`) |
| `rx_fclk` insertion and skew at the capture flops | 3.0 ns, 0.5 ns | 1.541 ns, 0.205 ns at the slow corner; 0.534 ns, 0.057 ns at the fast corner (final database, sign-off's parasitics) | `flow-7e0dae8` |
| Lane arrival against the ten-lane mean | within 0.5 ns | PASS at both corners on the final database with sign-off's parasitics: within 0.080 ns at the slow corner (`runs/lane_report.rst`) | `flow-7e0dae8` |
| Global-route overflow | none | none | `flow-d35` (`runs/routing.rst`) |
| Setup slack after global routing | met | -0.17 ns (estimated parasitics) | `flow-d35` |
| Scan flush | every chain | 8 of 8 chains on the final netlist (and on the placed netlist in CI) | `flow-7e0dae8` |
| Control outputs after reset | never unknown | none unknown on the final netlist (four-state check PASS; and on the placed netlist in CI) | `flow-7e0dae8` |
| Detailed routing | no marker, no open | the route stage converged on its own to 0 markers; the ECO's routes ended at 0 markers, but **9 nets are open (miss)**: the ECO's slew step split their loads before its incremental route began (`runs/setup.rst`) | `signoff-7e0dae8` |
| Antenna | no violation | none: sign-off's antenna check passes; the ECO's rounds took 75 nets to 12 and then 0 | `signoff-7e0dae8` |
| Slack, both modes, three corners | not negative | **setup -0.302 ns (miss)** in `func` at the slow corner, 86 of 11,441 endpoints, worst from the rotator's decoded update digits to a tap 9 accumulator; hold and the rest pass (-0.114 ns on 12 endpoints in `signoff-006567c`) | `signoff-7e0dae8` (`runs/setup.rst`) |
| Clocks (tree, slew, port registers) | sign-off's bars | pass: every register clock pin under 150 ps at the typical corner, port-register arrival within its bar in `func` and `shift` (236.85 ps on 1,958 pins and 2.057 ns in `shift` in `signoff-006567c`) | `signoff-7e0dae8` |
| Electrical | Liberty and SDC limits | **slew over 1.0 ns on 52 pins at the slow corner (miss)**, worst 1.183 ns, on and around the 9 open nets (69 pins, 1.472 ns in `signoff-006567c`) | `signoff-7e0dae8` |
| DRC, LVS | clean | DRC passes (the SRAMs are the kit's black boxes; density not checked); **LVS fails (miss)** on the 9 open nets only (10 of 11 items pass) | `signoff-7e0dae8` |
| Power, static IR drop | 3% per rail | 98.4 mW on the workload (estimate); static drop 0.24% per rail (estimate, from the SRAMs' assumed power) | `signoff-7e0dae8` |
| Utilization, final | 45% at the floorplan | 48.88% (cells 0.771 mm2 with taps and diodes, macros 1.898 mm2; the project's clock report) | `flow-7e0dae8` |
| Power grid, supply pins | every cell on its supply | pass: the ECO's last session clears the do-not-touch mark around `global_connect` (916 supply pins on no net in `signoff-006567c`) | `signoff-7e0dae8` |
| Whole sign-off run | SIGNOFF PASS | **SIGNOFF FAIL**: 20 checks passed; routing, LVS and parasitics failed on the 9 open nets, slack and electrical failed as listed in `signoff/pending`, and grid, IR drop and clocks failed only because their pending rows from `signoff-006567c` had nothing left to list (the rows are now removed); its figures are recorded in `runs/signoff.csv` (`--record`) | `signoff-7e0dae8` |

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
| `flow/` | ORFS configuration and Tcl hooks (outline, macros, pins, grid, taps, scan, clock trees, broadcast trees, ECO) |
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
`signoff run signoff/demod.toml --only lock,design,bench,coverage,mutants`
beside the flow through global placement, then `signoff run --early` on the
globally placed database, the floorplan and scan check, and the scan flush and
four-state check on its netlist. Each step prints its time (`runs/ci.rst`).
The repair after placement and everything later run outside CI. Other targets:

| Target | Does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make placed` | the flow stages into `build/flow/`, each redone when its inputs' content changes |
| `make cts`, `make grt`, `make route`, `make eco`, `make gds` | clock trees, global and detailed routing, the timing ECO on the routed database, fill, final reports and GDS |
| `make signoff` | the block from a clean checkout to GDS, the whole sign-off run, the scan flush and four-state check on the final netlist, the lane and clock reports, the hand-off views and the lane table |
| `make handoff`, `make lane-table` | the views for chip integration in `build/handoff/` (`doc/integration.rst`), and `runs/lane_report.rst` |
| `make sram-pins` | slew and setup slack at the SRAM inputs and the diode count, at the slow corner, on `REPORT_ODB` |
| `make early`, `make check-floorplan` | early sign-off on the repaired placement, and the floorplan and scan targets on the global placement |
| `make scan-flush`, `make four-state` | on `CHECK_ODB` (default: the placed database) |
| `make lane-report`, `make clock-targets` | on `REPORT_ODB` (default: the final database), at both corners |
| `make picture-placed`, `make picture-routed` | the layout pictures in `runs/pictures/` |

`python3 model/gen_cases.py --taps 10` regenerates `tests/cases/`.
