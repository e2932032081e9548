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

The picture is the final database of run `flow-650d6cb` (`runs/setup.rst`):
seven SRAMs along the north and south edges, the logic in the band between
them, routed on met1 to met4. The placed database of run `flow-0c0b595` is
in `runs/pictures/placed.png` (`runs/placement.rst`).

The block is **signed off**: the whole sign-off run `signoff-650d6cb` on the
final database of `flow-650d6cb` (commit 650d6cb) ends SIGNOFF PASS with 28
checks passed and none open (`signoff/pending` is empty). Setup holds by
+0.048 ns at the slow corner in `func` (a scan input to a capture flop;
+0.070 ns in `core_clk`, from the rotator's update digits to a tap 9
accumulator), hold by +0.054 ns at the fast corner; DRC, LVS, routing,
antennas, parasitics, electrical limits, clocks, grid and IR drop (0.24% per
rail), power (98.4 mW on the workload, an estimate) and the RTL, bench,
coverage, mutant, equivalence, crossing, gate-level and constraint checks
pass. The project's own reports pass on the same database with sign-off's
parasitics: `core_clk` insertion 3.301 ns and skew 0.528 ns at the slow
corner, the lane report at both corners (within 0.078 ns), the scan flush
(8 of 8 chains), the four-state check and the hand-off views. The run wrote
the record (`runs/signoff.csv`, `--record`).

**Release 1.0 is commit 049132b.** `signoff run signoff/demod.toml --release`
on that commit and the same database (`signoff-release-049132b`) ends
SIGNOFF PASS with 30 checks passed: the 28 above, the locked limits, and the
record, whose figures lie within sign-off's tolerance of `runs/signoff.csv`.
`make signoff` on that commit rebuilds the block and writes the hand-off
views into `build/handoff/` (`doc/integration.rst`).

**Release 1.1 is commit 72c0e05.** It adds the replay-lost status flag by an
ECO on release 1.0's final database (see "Release 1.1: the replay-lost flag"
below). `make signoff` still rebuilds and signs off release 1.0.

The database comes from the stages of `make` (each stage redone when its
inputs' content changes): placement to the route of `flow-7e0dae8`, the ECO
of `flow-75b02af` and the fix stage and GDS of `flow-650d6cb`, all with the
flow files of commit 650d6cb. Run `clean-46502c5` rebuilt it from an empty
`build/` in one `make signoff` on commit 46502c5, in a fresh clone on a
15-core machine at the pinned eight threads, in 3 h 12 min: synthesis 102 s,
floorplan 101 s, global placement 107 s, placed stage 1,410 s, clock trees
249 s, global route 1,779 s, detailed route 1,496 s, ECO 2,730 s, fix stage
870 s, GDS 285 s, sign-off about 26 minutes and the project's scripts about
9 minutes. It reproduced release 1.0 exactly: the final database has the
SHA-256 that `runs/lane_report.rst` gives, sign-off ends SIGNOFF PASS with
30 checks passed (setup +0.048092 ns, hold +0.053759 ns, 98.45 mW, drop
0.240%, 92,395 synthesized cells, as in `runs/signoff.csv`), and the scan
flush, the four-state check, the clock targets, the lane report and the
hand-off views pass with the figures above. Release 1.1 starts from this
database, so on a new checkout run `make gds` (about 2 h 35 min) before
anything of release 1.1.

On the machine of the release 1.1 ECO, `make gds` from an empty `build/`
(run `rebuild-706a396`, 3 h 21 min beside other work) gave a final database
with the SHA-256 `1df84bc54c26e6d1` instead. Every figure that its stages
print is that of release 1.0, and its whole sign-off run
`signoff-rebuild-10ff2e1` ends SIGNOFF PASS with 30 checks passed and the
record's figures (setup +0.048092 ns, hold +0.053759 ns, 98.45 mW). The
cause of the byte difference was not looked for. The lane table in `runs/`
comes from that run's parasitics, written by a committed `make lane-table`,
and equals release 1.0's in every figure.

## RTL freeze

The RTL is frozen at commit d633930, the last change that the scan flush
called for. A later RTL change needs a reason from a report, a review finding
or a failing test, and is recorded in `runs/`. The replay correction with
the phase advance of the NCO (specification, "Phase loop") is such a change,
made for the lost lock after replays at a carrier offset (`runs/replay.rst`).
Its remaining limits
are listed in the specification's "Limitations of the replay correction".

## Targets and results

Release 1.0, from the runs that built and signed off its database. Each row
names its run and the commit that the run used.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Throughput, `bench_cycles_per_symbol` | at most 2.0 | 2.000 | `signoff-650d6cb`, 650d6cb |
| Bench runs | all pass | 12 of 12 runs, bench check 17 of 17 items | `signoff-650d6cb`, 650d6cb |
| Coverage | 90% of lines and branches | 99.8% of lines (989 of 991), 99.1% of branches (429 of 433) | `signoff-650d6cb`, 650d6cb |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | `signoff-650d6cb`, 650d6cb |
| Cells | estimate about 38,000; ceiling 76,000 (sign-off allows 1.5 times) | 92,395 synthesized cells, 88,836 without buffers and ties (at most 114,000); the gate-level adders that the slow corner needs take about 6,900 cells a tap (`runs/synthesis.rst`) | `signoff-650d6cb`, 650d6cb |
| Cell area, macro area | | 0.714 mm2 on the final netlist, 1.898 mm2 | `signoff-650d6cb`, 650d6cb |
| Utilization at the floorplan | 45% | 44.63% | `flow-7e0dae8`, 7e0dae8 |
| Core outline | 1.5 x height | 2,868.1 x 1,912.2 um (die 2,879.1 x 1,919.4 um) | `flow-7e0dae8`, 7e0dae8 |
| Placed setup slack | no worse than -0.67 ns | -0.173 ns after the placed stage's repair (slow corner, placement estimate) | `flow-7e0dae8`, 7e0dae8 |
| Global-route overflow | none | none on met1 to met4 | `flow-7e0dae8`, 7e0dae8 |
| Setup slack after global routing | met by sign-off | -0.119 ns after the repair at global routing (estimated parasitics); the ECO and fix stages then met it on extracted wires (`runs/setup.rst`) | `flow-7e0dae8`, 7e0dae8 |
| `core_clk` skew and insertion | 0.6 ns, 3.5 ns | insertion 3.301 ns, skew 0.528 ns at the slow corner; 1.297 ns, 0.218 ns at the fast corner (final database, sign-off's parasitics) | `flow-650d6cb`, 650d6cb (`runs/clock_tree.rst`) |
| `rx_fclk` insertion and skew at the capture flops | 3.0 ns, 0.5 ns | 1.540 ns, 0.205 ns at the slow corner; 0.534 ns, 0.058 ns at the fast corner (final database, sign-off's parasitics) | `flow-650d6cb`, 650d6cb |
| Lane arrival against the ten-lane mean | within 0.5 ns | PASS at both corners on the final database with sign-off's parasitics: within 0.078 ns at the slow corner (`runs/lane_report.rst`) | `flow-650d6cb`, 650d6cb |
| Scan flush | every chain | 8 of 8 chains on the final netlist | `flow-650d6cb`, 650d6cb |
| Control outputs after reset | never unknown | none unknown on the final netlist (four-state check PASS) | `flow-650d6cb`, 650d6cb |
| Detailed routing | no marker, no open | the route stage converged on its own to 0 markers; every ECO and fix-stage route ended at 0 markers; sign-off's routing check passes (no open net) | `signoff-650d6cb`, 650d6cb |
| Antenna | no violation | none: sign-off's antenna check passes | `signoff-650d6cb`, 650d6cb |
| Slack, both modes, three corners | not negative | setup +0.048 ns in `func` at the slow corner (scan input to a capture flop; +0.070 ns in `core_clk`), hold +0.054 ns at the fast corner (`runs/setup.rst`) | `signoff-650d6cb`, 650d6cb |
| Clocks (tree, slew, port registers) | sign-off's bars | pass: register clock pins at most 136.45 ps at the typical corner (150 ps), port-register arrival within 0.252 ns of the mean in `func` and 0.386 ns in `shift` | `signoff-650d6cb`, 650d6cb |
| Electrical | Liberty and SDC limits | pass: no pin over 1.0 ns of slew at any corner, no load or fanout over its limit | `signoff-650d6cb`, 650d6cb |
| DRC, LVS | clean | pass (the SRAMs are the kit's black boxes; density not checked) | `signoff-650d6cb`, 650d6cb |
| Power, static IR drop | 3% per rail | 98.4 mW on the workload (estimate); static drop 0.24% per rail (estimate, from the SRAMs' assumed power) | `signoff-650d6cb`, 650d6cb |
| Utilization, final | 45% at the floorplan | 48.88% (cells 0.771 mm2 with taps and diodes, macros 1.898 mm2; the project's clock report) | `flow-650d6cb`, 650d6cb |
| Power grid, supply pins | every cell on its supply | pass | `signoff-650d6cb`, 650d6cb |
| Whole sign-off run | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks passed, none open; its figures are recorded in `runs/signoff.csv` (`--record`) | `signoff-650d6cb`, 650d6cb |
| Release run | SIGNOFF PASS with `--release` | **SIGNOFF PASS**, 30 checks passed | `signoff-release-049132b`, 049132b |

## Release 1.1: the replay-lost flag

Release 1.1 adds `STATUS` bit 4 `REPLAY_LOST` and `IRQ_ENABLE` bit 4
(`doc/interface.rst`, Replay loss flag). In release 1.0 a reset of `rx_fclk`
or a FIFO overflow during a replay left pairs that the return correction
does not count, and software had to compare `FIFO_OVERFLOWS` and
`TIMING_LOST` around every replay to find out (review case RC-8). The flag
is set when a replay ends after such an event, or when the core is reset
while `REPLAY_BUSY` reads 1, and a clean replay leaves it 0.

The change is a functional ECO on the final database of release 1.0. The
frozen RTL and testbench stay as they are, and `eco/replay_lost/` holds the
change as patches that `make eco-src` applies to a copy in
`build/eco_replay_lost/src/`. `make eco-replay-lost` synthesizes the
patched RTL, finds the new registers and the logic of the changed endpoints
in the two netlists (`scripts/eco_netlist.py`), adds them beside the logic
they join with every released cell locked, clocks them from the nearest leaf
of their tree, routes the changed nets again and repairs their antennas
(`flow/eco_logic.tcl`). `make eco-signoff` signs it off with
`signoff/demod_replay_lost.toml`, which includes the same locked limits and
holds the `[frozen]` table against release 1.0's database, and runs the
project's scripts on the ECO database. The run record is
`runs/eco_replay_lost.rst`.

Its whole sign-off run `signoff-rl-10ff2e1` on the ECO's final database
ends SIGNOFF PASS with 30 checks passed and wrote the record of
`demod_replay_lost` (`runs/signoff.csv`). On commit 72c0e05, release 1.1,
`signoff run signoff/demod_replay_lost.toml --release`
(`signoff-release-72c0e05`) ends SIGNOFF PASS with 31 checks passed, the
locked limits and the record included. Setup holds by +0.048089 ns and hold
by +0.053748 ns, as in release 1.0 to within 0.2 ps. The project's scripts
pass on the ECO's database, and `make eco-signoff` writes the hand-off views
of release 1.1 into `build/handoff-1.1/`.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Bench runs, patched RTL | all pass | 12 of 12 runs, bench check 17 of 17 items | `signoff-rl-10ff2e1`, 10ff2e1 |
| Coverage, patched RTL | 90% of lines and branches | 99.8% of lines (1,009 of 1,011), 99.1% of branches (435 of 439) | `signoff-rl-10ff2e1`, 10ff2e1 |
| Mutants, patched RTL | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 (none drawn in the flag's logic, `runs/eco_replay_lost.rst`) | `signoff-rl-10ff2e1`, 10ff2e1 |
| Cells | ceiling 114,000 without buffers and ties | 91,454 synthesized cells of the patched RTL, 87,940 without buffers and ties | `signoff-rl-10ff2e1`, 10ff2e1 |
| Cells added by the ECO | at most 112 (goal) | 104: 95 gates and 9 registers, and 2 antenna diodes of its own; 13 gates removed | `eco-10ff2e1`, 10ff2e1; `signoff-rl-10ff2e1` |
| Cells moved | 0 (goal) | 0 | `signoff-rl-10ff2e1`, 10ff2e1 |
| Nets rerouted | at most 250 (goal) | 214 (162 routed again by the ECO, and neighbours that the router moved) | `signoff-rl-10ff2e1`, 10ff2e1 |
| Frozen against release 1.0 | ports, pins, pin order, outline, placement, clock tree | 0 changes beyond the 13 removed gates and the 9 new clock sinks that `except` lists | `signoff-rl-10ff2e1`, 10ff2e1 |
| Slack, both modes, three corners | not negative | setup +0.048089 ns, hold +0.053748 ns; no worst path moved by more than 0.2 ps | `signoff-rl-10ff2e1`, 10ff2e1 |
| `core_clk` and `rx_fclk` trees | 3.5 ns and 0.6 ns; 3.0 ns and 0.5 ns | as release 1.0: `core_clk` 3.301 ns and 0.528 ns, `rx_fclk` 1.540 ns and 0.205 ns at the slow corner | `signoff-rl-10ff2e1`, 10ff2e1 |
| Lane arrival against the ten-lane mean | within 0.5 ns | within 0.078 ns (slow) and 0.033 ns (fast), every lane figure equal to release 1.0's | `signoff-rl-10ff2e1`, 10ff2e1 |
| Scan flush, four-state check | every chain; never unknown | 8 of 8 chains (the nine new registers are not on them); four-state PASS | `eco-10ff2e1`, 10ff2e1 |
| Detailed routing, antenna | no marker; no violation | 0 markers; one antenna net, mended with 2 diodes; sign-off's routing and antenna checks pass | `eco-10ff2e1`, `signoff-rl-10ff2e1` |
| DRC, LVS | clean | pass (the SRAMs are the kit's black boxes; density not checked) | `signoff-rl-10ff2e1`, 10ff2e1 |
| Power, static IR drop | 3% per rail | 98.48 mW on the workload (estimate); 0.240% per rail | `signoff-rl-10ff2e1`, 10ff2e1 |
| Whole sign-off run | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks passed; record in `runs/signoff.csv` | `signoff-rl-10ff2e1`, 10ff2e1 |
| Release run | SIGNOFF PASS with `--release` | **SIGNOFF PASS**, 31 checks passed (the locked limits and the record included) | `signoff-release-72c0e05`, 72c0e05 |

Release 1.0 is still built and signed off by `make signoff`: its RTL,
testbench and flow files are unchanged, and release 1.1 starts from its final
database. `make release-1.1` runs both in a clean checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table, clock reports |
| `rtl/` | SystemVerilog RTL, one module per file, top `demod` (release 1.0, frozen) |
| `eco/replay_lost/` | the RTL and testbench change of release 1.1, as patches on `rtl/` and `tb/` |
| `model/` | bit-exact reference model, channel, floating-point LMS, case generator |
| `tb/` | self-checking top-level testbench (release 1.0, frozen) |
| `tests/cases/` | stimulus and expected metrics written by `model/gen_cases.py` |
| `tests/unit/` | unit benches of the equalizer and the control units |
| `tests/scan/`, `tests/reset/` | scan flush and four-state reset benches |
| `constraints/` | SDC for the `func` and `shift` modes and the scan ports |
| `flow/` | ORFS configuration and Tcl hooks (outline, macros, pins, grid, taps, scan, clock trees, broadcast trees, ECO) |
| `scripts/` | stage runner, floorplan and scan check, scan flush, four-state check, lane and clock reports, layout picture |
| `signoff/` | sign-off configurations of release 1.0 (`demod.toml`) and release 1.1 (`demod_replay_lost.toml`), locked limits, open items |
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
and the patched bench of release 1.1
(`signoff run signoff/demod_replay_lost.toml --only lock,design,bench`)
beside the flow through global placement, then `signoff run --early` on the
globally placed database, the floorplan and scan check, and the scan flush and
four-state check on its netlist. Each step prints its time (`runs/ci.rst`).
The repair after placement and everything later run outside CI. Other targets:

| Target | Does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make placed` | the flow stages into `build/flow/`, each redone when its inputs' content changes |
| `make cts`, `make grt`, `make route`, `make eco`, `make fix`, `make gds` | clock trees, global and detailed routing, the timing ECO on the routed database, the fix stage on its output (setup by sizing on extracted wires, slew after the antenna rounds), fill, final reports and GDS |
| `make signoff` | the block from a clean checkout to GDS, the whole sign-off run, the scan flush and four-state check on the final netlist, the lane and clock reports, the hand-off views and the lane table |
| `make handoff`, `make lane-table` | the views for chip integration in `build/handoff/` (`doc/integration.rst`), and `runs/lane_report.rst` |
| `make sram-pins` | slew and setup slack at the SRAM inputs and the diode count, at the slow corner, on `REPORT_ODB` |
| `make early`, `make check-floorplan` | early sign-off on the repaired placement, and the floorplan and scan targets on the global placement |
| `make scan-flush`, `make four-state` | on `CHECK_ODB` (default: the placed database) |
| `make lane-report`, `make clock-targets` | on `REPORT_ODB` (default: the final database), at both corners |
| `make picture-placed`, `make picture-routed` | the layout pictures in `runs/pictures/` |
| `make eco-src`, `make eco-synth` | the copy of the frozen RTL and testbench with the patches of `eco/replay_lost/` applied, in `build/eco_replay_lost/src/`, and its synthesis |
| `make eco-replay-lost` | the release 1.1 ECO on the final database of release 1.0, then fill, reports and GDS in `build/eco_replay_lost/flow/` |
| `make eco-signoff` | the sign-off run of release 1.1 (`signoff/demod_replay_lost.toml`), the scan flush, four-state check, lane and clock reports on its database, and its hand-off views in `build/handoff-1.1/` |
| `make release-1.1` | `make signoff`, then `make eco-signoff`: both releases from a clean checkout |
| `make picture-eco` | the picture of the ECO's region in `runs/pictures/` |

`python3 model/gen_cases.py --taps 10` regenerates `tests/cases/`.
