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

No layout picture is committed yet. The flow stops after global placement,
and a picture of that stage has not been produced.

The design is **not signed off**. `signoff/pending` lists every open item.

## Targets and results

Figures come from commit 119b3c4 and the runs named in `runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, `bench_cycles_per_symbol` | at most 2.0 | 2.000 | `bench-119b3c4` |
| Bench runs | all pass | 12 of 12 | `bench-119b3c4` |
| Mutants | 26 of 30, 14 of 20 control | passed, 8 survivors listed | `runs/bench.rst` (commit 454a037) |
| Cells | planned 38,000 | 91,332 at 10 taps with the speed settings | `synth-taps10-speed` |
| Utilization at the floorplan | 45% | 45.02% | `ci-119b3c4` |
| Core outline | 1.5 x height | 2,868.1 x 1,912.2 um | `ci-119b3c4` |
| Placed setup slack, `core_clk` | no worse than -0.67 ns | -0.028 ns after placement repair (run outside CI) | `runs/placement.rst` |
| `core_clk` skew and insertion | 0.6 ns, 3.5 ns | not built | |
| `rx_fclk` insertion and skew | 3.0 ns, 0.5 ns | not built | |
| Lane arrival against the ten-lane mean | within 0.5 ns | not built | |
| Static IR drop | 3% per rail | not run | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table |
| `rtl/` | SystemVerilog RTL, one module per file, top `demod` |
| `model/` | bit-exact reference model, channel, floating-point LMS, case generator |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | stimulus and expected metrics written by `model/gen_cases.py` |
| `tests/unit/` | unit benches of the equalizer and the control units |
| `constraints/` | SDC for the `func` and `shift` modes and the scan ports |
| `flow/` | ORFS configuration and Tcl hooks (outline, macros, pins, grid, taps, scan) |
| `scripts/` | floorplan and scan check, stage runner, table generator |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |

## Tools

You need the installed OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, OpenROAD, Verilator, Python 3 with NumPy and pytest, the sky130A
PDK with `sky130_fd_sc_hd` and `sky130_sram_macros` (`$PDK_ROOT`), and the
`signoff` command, which is the project's sign-off tool. Only `SIGNOFF PASS`
from `signoff run signoff/demod.toml` signs the block off.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs
`signoff run signoff/demod.toml --only lock,design,bench,mutants`, the flow
through global placement, `signoff run --early` on the placed database and
the floorplan and scan check. Other targets:

| Target | Does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow stages into `build/flow/`, each redone when its inputs' content changes |
| `make early` | early sign-off on the placed database |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make route`, `make gds`, `make signoff` | the later stages and the whole sign-off run (not yet run through) |

`python3 model/gen_cases.py --taps 10` regenerates `tests/cases/`.
