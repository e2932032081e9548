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

The picture is the final database of release 2.3 (run `flow-93f5066`):
seven SRAMs along the north and south edges, the logic in the band between
them, routed on met1 to met4.

## Releases

| Release | Commit | What it is | Status |
|---|---|---|---|
| 1.0 | 049132b | the block as first signed off | SIGNOFF PASS, `--release` PASS (`signoff-release-049132b`) |
| 1.1 | 72c0e05 | release 1.0 with the replay-lost flag (`STATUS` bit 4) added by a functional ECO on its final database | SIGNOFF PASS, `--release` PASS (`signoff-release-72c0e05`) |
| 2.0 | 4a154c5 | a full-layer respin: release 1.1's flag in the RTL with the answer-mark rules of the interface specification, a copy of the update error in each tap slice, spare cells, every register on the scan chains | SIGNOFF PASS (`signoff-4a154c5`), `--release` PASS (`signoff-release-4a154c5`) |
| 2.1 | 1fbfb8c | release 2.0 with clock gates on the SRAMs, the equalizer's stages and update path, the accumulators, the FIFO entries and the decoder and metric registers, for lower workload power, and with five repairs (below) | SIGNOFF PASS (`signoff-c01d9c4`), `--release` PASS (`signoff-release-6d5281f`) |
| 2.2 | 0e7213b | release 2.1 with the phase loop's proportional path at half gain under the timing hold after an `rx_fclk` reset, and a recovery procedure with its factor and time limit (below), on a new layout | SIGNOFF PASS (`signoff-cc34402`); `--release` not run |
| 2.3 | c0b4df1 | release 2.2 with a rotation table of 2,048 steps a turn, so that the error power in service does not depend on the carrier's phase, and the recovery's slip within 250 live pairs (below), on a new layout | SIGNOFF PASS (`signoff-cbbccbb`), `--release` PASS (`signoff-release-4c8e826`) |

To rebuild a release, check out its commit and run `make signoff` from an
empty `build/` (about 3 h at eight threads to the GDS, then about 50 minutes
of sign-off and the project's scripts). For release 1.1, run
`make release-1.1` on commit 72c0e05, which builds release 1.0 and then
applies the ECO. The figures of releases 1.0 and 1.1 and their rebuild notes
are in `runs/releases.rst`.

## Release 2.3

Release 2.3 is release 2.2 with a finer rotation table and a new layout
(`doc/specification.rst`, Release 2.3, Arithmetic and Recovery after a
reset of `rx_fclk`). The table has 2,048 steps a turn in place of 256, each
entry at the middle of its step. With 256 steps the loop held the carrier
between two entries, and at noise 0.04 the error power in service swung by
up to 5.6 times at carrier offsets under 200 Hz, so the recovery procedure,
which measures its reads against one read in service, slipped right
pairings and called good recoveries failed. The recovery procedure now
slips within 250 live pairs of `RECORD_FULL`, because the trial lost one
wrong pairing at 10 kHz slipped after 499 pairs. The bench's `recovery`
sequence adds 14 restarts from a static carrier to 150 Hz and fails on
release 2.2's RTL, and the recovery trial (`tests/recovery_trial`) now runs
from a static carrier to 10 kHz. The run record is `runs/release23.rst`.

The final database was built with `make gds` from an empty `build/` at
53dda59 and 0aea7bb through detailed routing (`clean-53dda59`); the ECO,
fix, hold and GDS stages were built again at 433874e and the fix, hold and
GDS stages at 93f5066 (`flow-93f5066`), whose antenna repair passes the
do-not-touch lane nets and whose slew step reads the nets into the cells
that it makes stronger. The stage inputs through detailed routing are the
same on all three commits.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks passed, none open | `signoff-cbbccbb`, cbbccbb |
| Error power in service, model | no swing with the carrier's phase | highest of 64 reads 128 symbols apart 1.22 to 1.34 times the lowest from 0 to 1 kHz (256-step table: 3.61) | model check `test_error_power_steady` |
| Recovery sequence of the bench | fails on release 2.2's RTL, passes on release 2.3's | 26 of 26 recoveries pass; release 2.2's RTL fails 8, every restart under 200 Hz at noise 0.04 | `recovery-bench-b641b35`, `recovery-bench-b641b35-r22` |
| Recovery trial | every recovery with the slip within 250 live pairs, from a static carrier to 10 kHz | 0 of 3,168 failed (release 2.2's RTL: 197 of 2,016 under 200 Hz) | `recovery-trial-12572ed`, `recovery-trial-12572ed-r22` |
| Workload power | at most 88.0 mW (goal in `signoff/demod.toml`) | 68.41 mW (release 2.2: 68.65 mW) | `signoff-cbbccbb`, cbbccbb |
| Bench runs | all pass | 12 of 12 runs, bench check 17 of 17 items | `signoff-cbbccbb`, cbbccbb |
| Coverage | 90% of lines and branches | 99.52% of lines, 98.92% of branches | `signoff-cbbccbb`, cbbccbb |
| Mutants, default draw | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | `signoff-cbbccbb`, cbbccbb |
| Cells | ceiling 114,000 without buffers and ties | 90,976 synthesized cells, 87,733 without buffers and ties; 98,376 placed | `signoff-cbbccbb`, cbbccbb |
| Slack, both modes, three corners | not negative | setup +0.499 ns in `func` at the slow corner, hold +0.046 ns at the fast corner | `signoff-cbbccbb`, cbbccbb |
| Register clock-pin slew, typical | 150 ps | 121.1 ps | `signoff-cbbccbb`, cbbccbb |
| `core_clk` insertion and skew | 3.45 ns and 0.55 ns (release 2.1's targets) | 3.173 ns and 0.465 ns at the slow corner, 1.219 ns and 0.190 ns at the fast corner, with sign-off's parasitics | `make clock-targets`, `flow-93f5066` |
| Lane arrival against the ten-lane mean | within 0.5 ns | within 0.017 ns at the slow corner and 0.006 ns at the fast corner (`runs/lane_report.rst`) | `flow-93f5066` |
| `hresetn` recovery and removal | checked against `hclk` at the 16 flops that it resets in `func` | both checks at every one of them | `make reset-timing`, `flow-93f5066` |
| Scan flush, control outputs after reset | every chain, none unknown | 8 of 8 chains, none unknown | `flow-93f5066` |
| Spare cells, hand-off views | as release 2.0 | 88 clusters, every point within 188.4 um; views within 0.005 ns of the routed database | `flow-93f5066` |
| Power breakdown | every instance in a role | 98,383 instances classified, 68.409 mW in all | `make power-breakdown`, `flow-93f5066` |
| Utilization, static IR drop | 3% per rail | 48.72% final, 0.171% | `signoff-cbbccbb`, cbbccbb |
| Release run | SIGNOFF PASS with `--release` | **SIGNOFF PASS**, 29 checks passed, the record among them; `make signoff` then ran every script of the project to its end | `signoff-release-4c8e826`, 4c8e826 |
| CI | about 20 minutes | 8 min 24 s from a clean clone with an empty `HOME` | `ci-4c8e826`, 4c8e826 |

What is open for release 2.3:

* The recovery's slip limit of 250 live pairs has a margin of about 2 in
  the trial: with the slip 500 pairs after `RECORD_FULL`, 1 of 192 wrong
  pairings at 10 kHz did not pull back, and on release 2.2's RTL, whose loop
  under the hold is the same, one did at 248 pairs (`runs/release23.rst`).
  Step 4 calls such a recovery failed.
* Hold at the fast corner is +0.046 ns.
* The trial leaves out offsets under 200 Hz at `LOOP_GAIN` 0x0A05 and
  offsets from 150 Hz to 1 kHz, and its profiles are trained by the model,
  for release 2.2's RTL too.
* The read of step 4 alone would not catch a recovery that makes a few
  decision errors. None was seen on release 2.3's RTL.
* `make signoff` of cbbccbb stopped at the power breakdown, whose pattern of
  repair buffers missed one named `split`. The pattern was mended at c0b4df1,
  and `make signoff SIGNOFF_FLAGS=--release` of 4c8e826 ran every script to
  its end.
* The lockstep test against release 2.0 was not run; it cannot pass under
  the hold or with the new table.
* Mutant survivors 10, 22, 27, 97 and 104 are unchanged (`runs/mutants.rst`).

## Release 2.2

Release 2.2 is release 2.1 with one change to the phase loop and a new
layout (`doc/specification.rst`, Release 2.2, Phase loop and Recovery after
a reset of `rx_fclk`). Under the timing hold after an `rx_fclk` reset,
`theta` now follows the carrier's phase with the proportional path at half
gain, where it ran open loop, so the error power tells the two pairings
apart. The recovery procedure slips above 4 times the trained error power,
within 500 live pairs of `RECORD_FULL`, and replays only if the error power
is back within 2 times 1,024 symbols after the load. The bench's `recovery`
sequence runs the procedure at 1 and 10 kHz with noise 0.04 and 0.1 and
fails on release 2.1's RTL, and the recovery trial (`tests/recovery_trial`)
gives the figures behind the factor and the limit. The run record is
`runs/release22.rst`.

The final database was built with `make gds` from an empty `build/` at
94b2ef6 through the ECO stage (`clean-94b2ef6`); the fix stage and GDS were
built again at 0e7213b (`flow-0e7213b`), whose fix stage adds a gate size
step for antenna ratios, splits long clock leaves into groups and repeats a
long tree net, and whose new hold stage (`make hold`) found nothing to mend.
The stage inputs through the ECO are the same on both commits.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks passed, none open | `signoff-cc34402`, cc34402 |
| Recovery sequence of the bench | fails on release 2.1's RTL, passes on release 2.2's | 12 of 12 recoveries pass; release 2.1's RTL slips the right pairing of `plus10k_quiet` (6.06 P0) and fails | `bench-4b61cda` |
| Recovery trial | every recovery with the slip within 500 live pairs | 0 of 1,520 failed (release 2.1's RTL: 96) | `recovery-trial-6152226`, `recovery-trial-6152226-r21` |
| Workload power | at most 88.0 mW (goal in `signoff/demod.toml`) | 68.65 mW (release 2.1: 68.50 mW) | `signoff-cc34402`, cc34402 |
| Bench runs | all pass | 12 of 12 runs, bench check 17 of 17 items | `signoff-cc34402`, cc34402 |
| Coverage | 90% of lines and branches | 99.52% of lines, 98.92% of branches | `signoff-cc34402`, cc34402 |
| Mutants, default draw | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | `signoff-cc34402`, cc34402 |
| Cells | ceiling 114,000 without buffers and ties | 90,884 synthesized cells, 87,622 without buffers and ties | `signoff-cc34402`, cc34402 |
| Slack, both modes, three corners | not negative | setup +0.426 ns, hold +0.044 ns | `signoff-cc34402`, cc34402 |
| Register clock-pin slew, typical | 150 ps | 146.6 ps | `signoff-cc34402`, cc34402 |
| Static IR drop | 3% per rail | 0.174% | `signoff-cc34402`, cc34402 |
| CI | about 20 minutes | 6 min 33 s from a clean clone with an empty `HOME` | `ci-0e7213b`, 0e7213b |

What is open for release 2.2:

* Hold at the fast corner is +0.044 ns, and the register clock-pin slew
  146.6 ps against 150 ps.
* The 500-pair limit of the recovery's slip has a margin of about 2 in the
  trial: with the slip 1,000 pairs after `RECORD_FULL`, 2 of 380 wrong
  pairings failed (`runs/release22.rst`).
* The read of step 4 passed seven recoveries on release 2.1's RTL that then
  made a few decision errors. None was seen on release 2.2's RTL, but the
  read alone would not catch one.
* The `--release` run was not made. Of the project's scripts after the
  sign-off tool, only the scan flush ran on the final database (8 of 8
  chains). The four-state check, the `hresetn` reset timing, the lane,
  clock-target and spare reports, the hand-off views and the power
  breakdown were not run on it (`runs/release22.rst`).
* The lockstep test against release 2.0 was not run. It cannot pass under
  the hold, which release 2.0 does not have.

## Release 2.1

Release 2.1 is release 2.0 with clock gating, for lower workload power at the
same function, outline, pins and targets (`doc/specification.rst`, Release
2.1 and Clock gating; review rows PR-1 to PR-9 in `doc/design_review.rst`),
and with five repairs of release 2.0's design, each with a bench sequence or
check that fails before it (`runs/release21.rst`, Repairs carried by the
rebuild):

* the timing hold after an `rx_fclk` reset, with the recovery that the
  specification now gives (check the pairing under the hold, slip if
  needed, then load the profile)
* the replay loss bit on every command answer, so no read shows a lost
  replay as finished and good
* no held sample across an `rx_fclk` reset on the slipped pairing
* the configuration and command words held through `hresetn`
* `hresetn` timed against `hclk` at the AHB budget, so sign-off checks its
  recovery and removal (`make reset-timing`)

The final database was built with `make gds` from an empty `build/` at
82f2748 through the ECO stage (`clean-82f2748`), whose sign-off failed on
clock-pin slew and one SRAM output's load; the fix stage of c01d9c4 splits
the long clock leaves and buffers that output (`fix-c01d9c4`). The stage
inputs through the ECO are the same on both commits. The run record is
`runs/release21.rst`, the power in `runs/power.rst` and the tree in
`runs/clock_tree.rst`.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks passed, none open | `signoff-c01d9c4`, c01d9c4 |
| Workload power | at most 88.0 mW (goal in `signoff/demod.toml`) | 68.50 mW (release 2.0: 97.75 mW): clock 10.91, sequential 10.25, combinational 15.92, macro 31.42 mW | `signoff-c01d9c4`, c01d9c4 |
| Bench runs | all pass | 12 of 12 runs, bench check 17 of 17 items, with the new sequences in `profiles`, `resets`, `cmdreset` and `latency` | `signoff-c01d9c4`, c01d9c4 |
| Coverage | 90% of lines and branches | 99.51% of lines, 98.92% of branches | `signoff-c01d9c4`, c01d9c4 |
| Mutants, default draw | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | `signoff-c01d9c4`, c01d9c4 |
| Cells | ceiling 114,000 without buffers and ties | 90,282 synthesized cells, 87,053 without buffers and ties; 98,597 placed | `signoff-c01d9c4`, c01d9c4 |
| Slack, both modes, three corners | not negative | setup +0.423 ns in `func` at the slow corner, hold +0.055 ns at the fast corner | `signoff-c01d9c4`, c01d9c4 |
| Register clock-pin slew, typical | 150 ps | 147.2 ps | `signoff-c01d9c4`, c01d9c4 |
| `core_clk` insertion and skew | 3.45 ns and 0.55 ns (release 2.1's targets) | 3.278 ns and 0.481 ns at the slow corner, 1.259 ns and 0.216 ns at the fast corner, with sign-off's parasitics | `make clock-targets`, `flow-c01d9c4` |
| Lane arrival against the ten-lane mean | within 0.5 ns | within 0.024 ns at the slow corner (`runs/lane_report.rst`) | `flow-c01d9c4` |
| `hresetn` recovery and removal | checked against `hclk` at the 16 flops that it resets in `func` | both checks at every one of them | `make reset-timing`, `flow-c01d9c4` |
| Scan flush, control outputs after reset | every chain, none unknown | 8 of 8 chains, none unknown | `flow-c01d9c4` |
| Spare cells, hand-off views | as release 2.0 | 88 clusters, every point within 188.4 um; views within 0.005 ns of the routed database | `flow-c01d9c4` |
| Utilization, static IR drop | 3% per rail | 48.74% final, 0.171% | `signoff-c01d9c4`, c01d9c4 |
| Release run | SIGNOFF PASS with `--release` | **SIGNOFF PASS**, 30 checks passed, the record among them | `signoff-release-6d5281f`, 6d5281f |
| CI | about 20 minutes | 5 min 39 s from a clean clone with an empty `HOME` | `ci-1fbfb8c`, 1fbfb8c |

What is open for release 2.1:

* The register clock-pin slew at the typical corner is 147.2 ps against
  150 ps, after the fix stage split three long leaves.
* Hold at the fast corner is +0.055 ns.
* A mutant of the gating logic survives the default draw (another one the
  draw of seed 2), because it changes only clock activity, which no port
  shows (`runs/mutants.rst`).
* The recovery sequence catches the old behaviour reliably only through its
  tap check under the hold; its runs of the procedure alone fail on the old
  RTL in some starting phases and not in others (`tb/README.rst`).

## Release 2.0

The changes are specified in `doc/specification.rst` (Release 2.0, Spare
cells) and `doc/interface.rst` (Status snapshot, Replay loss flag, Where
requests meet), and reviewed in `doc/design_review.rst` (RV-1 to RV-8). The
run record is `runs/release2.rst`. The final database is that of
`clean-4a154c5`, `make signoff` from an empty `build/` in a fresh clone.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks passed (the record among them), none open; `make signoff` from an empty `build/` in a fresh clone | `signoff-4a154c5`, 4a154c5 |
| Release run | SIGNOFF PASS with `--release` | **SIGNOFF PASS**, 30 checks passed | `signoff-release-4a154c5`, 4a154c5 |
| Bench runs | all pass | 12 of 12 runs, bench check 17 of 17 items | `signoff-4a154c5`, 4a154c5 |
| Coverage | 90% of lines and branches | 99.80% of lines, 99.09% of branches | `signoff-4a154c5`, 4a154c5 |
| Mutants, default draw | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | `signoff-4a154c5`, 4a154c5 |
| Mutants, draws of seeds 2 and 3 | same bars (a review, not a sign-off item) | 27 of 30 and 19 of 20 for each | `tb-mutants-seed2`, `tb-mutants-seed3`, fac8ee9 (`runs/mutants.rst`) |
| Cells | ceiling 114,000 without buffers and ties | 90,323 synthesized cells, 87,085 without buffers and ties | `signoff-4a154c5`, 4a154c5 |
| Copies of the update error | one per tap, kept by synthesis | 160 copy flops, 16 in each of the ten taps, and 10 arming flops | `clean-4a154c5`, 4a154c5 |
| Utilization | 45% at the floorplan | 45.02% without spares and 45.18% with them at the floorplan, 48.56% final | `clean-4a154c5`, 4a154c5 |
| Spare cells | every point of the rows within 200 um of each kind | 88 clusters, 1,056 cells, 184 to 189 um on the final database | `clean-4a154c5`, 4a154c5 |
| Placed setup slack | no worse than -0.67 ns | -0.020 ns (release 1.0: -0.173 ns), into a tap accumulator from its own copy of u | `clean-4a154c5`, 4a154c5 |
| Global-route overflow | none | none on met1 to met4 | `clean-4a154c5`, 4a154c5 |
| Detailed routing | no marker, no open | 0 markers after nine iterations of the route stage and after every later router call; sign-off's routing check passes | `signoff-4a154c5`, 4a154c5 |
| Slack, both modes, three corners | not negative | setup +0.628 ns in `func` at the slow corner, from tap 2's own copy of u to its accumulator (release 1.1: +0.048 ns); hold +0.064 ns at the fast corner | `signoff-4a154c5`, 4a154c5 |
| `core_clk` insertion and skew | 3.5 ns, 0.6 ns | 3.430 ns and 0.590 ns at the slow corner, 1.268 ns and 0.157 ns at the fast corner | `clean-4a154c5`, 4a154c5 |
| `rx_fclk` insertion and skew at the capture flops | 3.0 ns, 0.5 ns | 1.350 ns and 0.297 ns at the slow corner | `clean-4a154c5`, 4a154c5 |
| Lane arrival against the ten-lane mean | within 0.5 ns | within 0.019 ns at the slow corner and 0.007 ns at the fast corner (`runs/lane_report.rst`) | `clean-4a154c5`, 4a154c5 |
| Scan flush | every chain | 8 of 8 chains on the final netlist | `clean-4a154c5`, 4a154c5 |
| Control outputs after reset | never unknown | none unknown on the final netlist | `clean-4a154c5`, 4a154c5 |
| Antenna, electrical, DRC, LVS | clean | pass | `signoff-4a154c5`, 4a154c5 |
| Power, static IR drop | 3% per rail | 97.7 mW on the workload (estimate), static drop 0.243% per rail (estimate) | `signoff-4a154c5`, 4a154c5 |
| Hand-off views | checked against the routed database | three port paths through each Liberty model within 0.006 ns, the netlist with its SPEF within 0.005 ns in both modes | `clean-4a154c5`, 4a154c5 |
| CI | about 20 minutes | 11 min 29 s, partly beside the last scripts of `clean-4a154c5` | `ci-4a154c5`, 4a154c5 |

What is open for release 2.0:

* The worst `core_clk` path starts at a tap's own copy of the update error
  (tap 2, `update_q_copy[2]`) and ends in that tap. No path starts at a
  register shared by the ten taps, and no select net crosses the band, but
  the update error is still where the worst path begins
  (`runs/release2.rst`).
* The `core_clk` skew at the slow corner is 0.590 ns against the
  specification's 0.6 ns.
* A spare flip-flop is not a scan flop, so logic that an ECO builds from it
  is outside the chains (review row RV-6). No ECO has used the spares yet.
* The two builds of release 2.0 on this machine wrote different global
  route databases with the same design in them; every later stage wrote
  the same bytes (`runs/release2.rst`, Stage databases).
* Mutant survivors without a test are listed with their reasons in
  `runs/mutants.rst`.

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
globally placed database, the floorplan and scan check (its keep-out count
on a legalised copy of the global placement), the scan
flush and four-state check on its netlist, and the `hresetn` reset timing
check. Each step prints its time
(`runs/ci.rst`). Other targets:

| Target | Does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make placed` | the flow stages into `build/flow/`, each redone when its inputs' content changes; each stage prints and keeps the SHA-256 of the databases it writes |
| `make cts`, `make grt`, `make route`, `make eco`, `make fix`, `make gds` | clock trees, global and detailed routing, the timing ECO on the routed database, the fix stage on its output, fill, final reports and GDS |
| `make signoff` | the block from a clean checkout to GDS, the whole sign-off run, the scan flush and four-state check on the final netlist, the lane and clock reports, the spare report, the hand-off views, the lane table and the power breakdown |
| `make handoff`, `make lane-table` | the views for chip integration in `build/handoff/` (`doc/integration.rst`), and `runs/lane_report.rst` |
| `make early`, `make check-floorplan` | early sign-off on the repaired placement, and the floorplan and scan targets on the global placement |
| `make scan-flush`, `make four-state`, `make reset-timing` | on `CHECK_ODB` (default: the placed database); `reset-timing` checks that every flop that `hresetn` resets has recovery and removal checks against `hclk` |
| `make lane-report`, `make clock-targets`, `make spare-report`, `make sram-pins` | on `REPORT_ODB` (default: the final database) |
| `make picture-placed`, `make picture-routed` | the layout pictures in `runs/pictures/` |
| `make lockstep` | the twelve bench runs with the RTL beside release 2.0's, every output compared at every edge (about 5 minutes in all) |
| `make power-estimate` | the workload power of `ESTIMATE_ODB` (default: the tree-stage database) by a gate-level run of the bench and OpenSTA, for trials before routing (`runs/power.rst`) |
| `make power-breakdown` | the power of a whole sign-off run by class, cell role and unit |

`python3 model/gen_cases.py --taps 10` regenerates `tests/cases/`, and
`python3 -m pytest tests` runs the model's checks. `tests/recovery_trial/run.sh`
runs the recovery trial (about 8 minutes on four cores).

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
