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

The picture is the final database of release 1.0 (run `flow-650d6cb`): seven
SRAMs along the north and south edges, the logic in the band between them,
routed on met1 to met4. Release 2.0 has not reached its final database yet.

## Releases

| Release | Commit | What it is | Status |
|---|---|---|---|
| 1.0 | 049132b | the block as first signed off | SIGNOFF PASS, `--release` PASS (`signoff-release-049132b`) |
| 1.1 | 72c0e05 | release 1.0 with the replay-lost flag (`STATUS` bit 4) added by a functional ECO on its final database | SIGNOFF PASS, `--release` PASS (`signoff-release-72c0e05`) |
| 2.0 | not yet | a full-layer respin: release 1.1's flag in the RTL with the answer-mark rules of the interface specification, a copy of the update error in each tap slice, spare cells, every register on the scan chains | in progress, not signed off |

To rebuild a release, check out its commit and run `make signoff` from an
empty `build/` (about 3 h 15 min at eight threads, then sign-off). For
release 1.1, run `make release-1.1` on commit 72c0e05, which builds release
1.0 and then applies the ECO. The figures of releases 1.0 and 1.1 and their
rebuild notes are in `runs/releases.rst`.

## Release 2.0

The changes are specified in `doc/specification.rst` (Release 2.0, Spare
cells) and `doc/interface.rst` (Status snapshot, Replay loss flag, Where
requests meet), and reviewed in `doc/design_review.rst` (RV-1 to RV-8). The
run record is `runs/release2.rst`.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Bench runs | all pass | 12 of 12 runs, bench check 17 of 17 items | `tb-signoff`, 480e58e |
| Coverage | 90% of lines and branches | 99.80% of lines, 99.09% of branches | `tb-signoff`, 480e58e |
| Mutants, default draw | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | `tb-mutants-default`, 480e58e |
| Mutants, draws of seeds 2 and 3 | same bars (a review, not a sign-off item) | 27 of 30 and 19 of 20 for each | `tb-mutants-seed2`, `tb-mutants-seed3`, fac8ee9 (`runs/mutants.rst`) |
| Cells | ceiling 114,000 without buffers and ties | 90,323 synthesized cells | `flow-5ad3ab8`, 5ad3ab8 |
| Copies of the update error | one per tap, kept by synthesis | 160 copy flops, 16 in each of the ten taps, and 10 arming flops | `flow-5ad3ab8`, 5ad3ab8 |
| Utilization at the floorplan | 45% | 45.02% without spares, 45.18% with them | `flow-5ad3ab8`, 5ad3ab8 |
| Spare cells | every point of the rows within 200 um of each kind | 88 clusters, 1,056 cells, 184 to 189 um | `flow-5ad3ab8`, 5ad3ab8 |
| Placed setup slack | no worse than -0.67 ns | -0.020 ns (release 1.0: -0.173 ns), into a tap accumulator from its own copy of u | `flow-5ad3ab8`, 5ad3ab8 |
| Global-route overflow | none | none on met1 to met4 | `flow-5ad3ab8`, 5ad3ab8 |
| Setup slack after global routing | met by sign-off | +0.049 ns after the repair (release 1.0: -0.119 ns); worst path from a tap's copy of u to its own accumulator, +0.038 ns read again by `scripts/grt_paths.tcl` | `flow-5ad3ab8`, 5ad3ab8 |
| Detailed routing | no marker | 0 markers after nine iterations of the route stage, and after every router call of the ECO stage | `flow-5ad3ab8`, 5ad3ab8 |
| Setup and hold on extracted wires | met by sign-off | +0.228 ns and +0.057 ns at the end of the ECO stage, on its own extraction at the slow corner (release 1.0's flow: +0.027 ns and +0.065 ns); sign-off not run | `flow-5ad3ab8`, 5ad3ab8 |
| Antenna | no violation | 0 after two antenna rounds of the ECO stage | `flow-5ad3ab8`, 5ad3ab8 |
| CI | about 20 minutes | 9 min 41 s | `ci-9315637`, 9315637 |

What is open for release 2.0:

* The fix stage stopped in its slew step with EST-0104 at an
  `insert_buffer` on a net of one load, so 25 nets stay over 0.9 ns of
  slew (up to 1.138 ns, against sign-off's 1.0 ns) and the run has no GDS
  (`runs/release2.rst`). The GDS, the whole sign-off run
  and the project's reports on the final database have not been run, nor
  `make signoff` from an empty `build/` and `--release`. `signoff/pending`
  lists nothing, because no sign-off run of release 2.0 exists to fail.
* The worst `core_clk` paths at global routing still start at the update
  error, now at each tap's own copy of it, and end in that tap: no select
  net crosses the band any more, but a slice spreads over up to 1.6 mm
  (`runs/release2.rst`).
* A spare flip-flop is not a scan flop, so logic that an ECO builds from it
  is outside the chains (review row RV-6). The spares have not been through
  DRC, LVS or the antenna check in a full run.
* `CONFIG_PENDING` while `core_rst_n` is held is not specified, and the bench
  does not check it there (`tb/README.rst`). Mutant survivors without a test
  are listed with their reasons in `runs/mutants.rst`.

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
globally placed database, the floorplan and scan check, and the scan flush
and four-state check on its netlist. Each step prints its time
(`runs/ci.rst`). Other targets:

| Target | Does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make placed` | the flow stages into `build/flow/`, each redone when its inputs' content changes; each stage prints and keeps the SHA-256 of the databases it writes |
| `make cts`, `make grt`, `make route`, `make eco`, `make fix`, `make gds` | clock trees, global and detailed routing, the timing ECO on the routed database, the fix stage on its output, fill, final reports and GDS |
| `make signoff` | the block from a clean checkout to GDS, the whole sign-off run, the scan flush and four-state check on the final netlist, the lane and clock reports, the spare report, the hand-off views and the lane table |
| `make handoff`, `make lane-table` | the views for chip integration in `build/handoff/` (`doc/integration.rst`), and `runs/lane_report.rst` |
| `make early`, `make check-floorplan` | early sign-off on the repaired placement, and the floorplan and scan targets on the global placement |
| `make scan-flush`, `make four-state` | on `CHECK_ODB` (default: the placed database) |
| `make lane-report`, `make clock-targets`, `make spare-report`, `make sram-pins` | on `REPORT_ODB` (default: the final database) |
| `make picture-placed`, `make picture-routed` | the layout pictures in `runs/pictures/` |

`python3 model/gen_cases.py --taps 10` regenerates `tests/cases/`, and
`python3 -m pytest tests` runs the model's checks.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, clock reports |
| `rtl/` | SystemVerilog RTL, one module per file, top `demod` |
| `model/` | bit-exact reference model, channel, floating-point LMS, case generator, event model of the replay-lost flag |
| `tb/` | self-checking top-level testbench |
| `tests/` | cases, unit benches, scan flush and four-state benches, the model's checks, and the tests that show each project script fail on a bad input |
| `constraints/` | SDC for the `func` and `shift` modes and the scan ports |
| `flow/` | ORFS configuration and Tcl hooks (outline, macros, pins, grid, taps, scan, tap copies, spare cells, clock trees, broadcast trees, ECO and fix stages, and the scripts of a functional ECO) |
| `scripts/` | stage runner, floorplan and scan check, scan flush, four-state check, lane, clock, spare and SRAM pin reports, hand-off views, layout picture |
| `signoff/` | sign-off configuration (`demod.toml`), locked limits, open items |
| `runs/` | run table, run records and pictures |
