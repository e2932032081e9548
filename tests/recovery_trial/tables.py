#!/usr/bin/env python3
"""Recovery trial tables"""

import argparse
import sys
from collections import defaultdict

OFFSETS = {"0hz": "0 Hz", "p6hz": "+6.25 Hz", "m6hz": "-6.25 Hz", "p64hz": "+64 Hz", "m64hz": "-64 Hz",
           "p150hz": "+150 Hz", "m150hz": "-150 Hz", "p1k": "+1 kHz", "m1k": "-1 kHz", "p10k": "+10 kHz",
           "m10k": "-10 kHz"}
GROUPS = {"low": "0 to 150 Hz", "1k": "1 kHz", "10k": "10 kHz"}
NOISES = {"n04": "0.04", "n10": "0.10"}
GAINS = {"0c06": "0x0C06", "0a05": "0x0A05"}
CHANNELS = ("c1", "c2", "c3")
MAIN_WAITS = (0, 250)
SWEEP_WAITS = (500, 1000, 2000, 4000)
SLIP_LIMIT = 250
WHOLE_BLOCK = 1024
FEWEST_COMPARED = 200
LISTED_SWEEP_FAILURES = 40
BIN_EDGES = (1.0, 1.25, 1.5, 2.0, 3.0, 4.0, 6.0, 10.0, 15.0, 20.0, 30.0)
REPEATED_FIELDS = ("p0", "first", "slip", "slip_pairs", "locked", "service_wrong")


def group_of(offset):
    if offset.endswith("10k"):
        return "10k"
    if offset.endswith("1k"):
        return "1k"
    return "low"


def read_cases(path):
    cases = {}
    with open(path) as handle:
        for line in handle:
            kind, name, *plusargs = line.split()
            cases[name] = (kind, plusargs)
    return cases


def read_results(path):
    runs, errors = {}, []
    with open(path) as handle:
        for line in handle:
            kind, name, status, *rest = line.split()
            if status != "ok" or rest[0] != "TRIAL":
                errors.append(f"{name}: {' '.join(rest)}")
                continue
            fields = dict(item.split("=", 1) for item in rest[1:])
            run = {key: value if key in ("stream", "profile", "gain") else float(value)
                   for key, value in fields.items()}
            run["kind"] = kind
            run["name"] = name
            run["channel"], run["offset"], run["noise"], _ = run["stream"].split("_")
            run["group"] = group_of(run["offset"])
            runs[name] = run
    return runs, errors


def attach_past_bar(runs, past_bar, errors):
    """Take the decisions of each run that step 4 stopped from its run on the bench that replays anyway."""
    for run in runs.values():
        run["actual_wrong"] = run["wrong"]
        run["actual_compared"] = run["compared"]
        run["actual_replayed"] = run["replayed"]
        if not run["lost"]:
            continue
        again = past_bar.get(run["name"])
        if again is None:
            errors.append(f"{run['name']}: no run past the bar of step 4")
            continue
        differing = [key for key in REPEATED_FIELDS if again[key] != run[key]]
        if differing:
            errors.append(f"{run['name']}: the run past the bar of step 4 read differently ({', '.join(differing)})")
            continue
        run["actual_wrong"] = again["wrong"]
        run["actual_compared"] = again["compared"]
        run["actual_replayed"] = again["replayed"]


def slip_wrong(run):
    return run["slip"] != run["odd"]


def decided_wrong(run):
    return run["actual_wrong"] > 0


def failed(run):
    """A recovery fails on a wrong slip decision, a read above 2 P0 at step 4 or a decision error after the replay."""
    return slip_wrong(run) or run["lost"] or decided_wrong(run)


def good_called_failed(run):
    return run["lost"] and not decided_wrong(run)


def outcome(run):
    parts = []
    if slip_wrong(run):
        parts.append("slip missed" if run["odd"] else "slip on the right pairing")
    if run["lost"]:
        parts.append("above 2 P0 at step 4")
    if decided_wrong(run):
        parts.append("decision errors after the replay" + (" past the bar" if run["lost"] else ""))
    elif run["lost"]:
        parts.append("no decision error after the replay past the bar")
    return ", ".join(parts)


def span(values, digits=2):
    if not values:
        return "-"
    return f"{min(values):.{digits}f} to {max(values):.{digits}f}"


def count(runs, test):
    return sum(1 for run in runs if test(run))


def share(runs, test):
    return f"{count(runs, test)} of {len(runs)}"


def bins(values):
    edges = (0.0,) + BIN_EDGES + (float("inf"),)
    return [sum(1 for value in values if low <= value < high) for low, high in zip(edges, edges[1:])]


def bin_names():
    edges = ("0",) + tuple(f"{edge:g}" for edge in BIN_EDGES)
    return [f"{low} to {high}" for low, high in zip(edges, edges[1:])] + [f"{BIN_EDGES[-1]:g} and above"]


def table(title, header, rows):
    widths = [max(len(str(row[n])) for row in [header] + rows) for n in range(len(header))]
    print()
    print(title)
    for row in [header, ["-" * width for width in widths]] + rows:
        print("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())


def describe(run):
    pairing = "wrong" if run["odd"] else "right"
    slip = f"SLIP after {int(run['slip_pairs'])} live pairs" if run["slip"] else "no slip"
    if run["actual_replayed"]:
        decisions = (f"{int(run['actual_wrong'])} of {int(run['actual_compared'])} decisions wrong after the replay"
                     + (" past the bar" if run["lost"] else ""))
    else:
        decisions = "no replay"
    return (f"{run['kind']} {run['name']} wait={int(run['wait'])}: {outcome(run)}; {pairing} pairing, "
            f"P0 {int(run['p0'])}, {run['first']:.2f} P0 at RECORD_FULL, {slip}, {run['locked']:.2f} P0 at step 4, "
            f"{decisions}")


def main():
    parser = argparse.ArgumentParser(description="Print the tables of the recovery trial.")
    parser.add_argument("cases")
    parser.add_argument("results")
    parser.add_argument("past_bar", help="result lines of the runs past the bar of step 4")
    parser.add_argument("failures", nargs="?")
    args = parser.parse_args()
    cases = read_cases(args.cases)
    runs, errors = read_results(args.results)
    past_bar, past_bar_errors = read_results(args.past_bar)
    errors += [f"past the bar, {error}" for error in past_bar_errors]
    errors += [f"{name}: no result line" for name in cases
               if name not in runs and not any(error.startswith(f"{name}:") for error in errors)]
    attach_past_bar(runs, past_bar, errors)
    runs = list(runs.values())

    # Check that every slip came within its wait and every replay left a block to compare
    for run in runs:
        if run["kind"] == "flat":
            continue
        limit = run["wait"] if run["wait"] > 0 else SLIP_LIMIT
        if run["slip"] and run["slip_pairs"] > limit:
            errors.append(f"{run['name']}: SLIP {int(run['slip_pairs'])} live pairs after RECORD_FULL, "
                          f"past its wait of {int(run['wait'])}")
        if run["service_wrong"] > 0 or not run["actual_replayed"]:
            continue
        fewest = WHOLE_BLOCK if run["kind"] == "main" else FEWEST_COMPARED
        if run["actual_compared"] < fewest:
            errors.append(f"{run['name']}: only {int(run['actual_compared'])} decisions after the replay "
                          f"before the stream ends")

    served = [run for run in runs if run["service_wrong"] == 0]
    left_out = [run for run in runs if run["service_wrong"] > 0]
    main_runs = [run for run in served if run["kind"] == "main"]
    flat_runs = [run for run in served if run["kind"] == "flat"]

    # Group the main kind by offset group
    rows = []
    by_group = {group: [run for run in main_runs if run["group"] == group] for group in GROUPS}
    rights = {group: [run for run in by_group[group] if not run["odd"]] for group in GROUPS}
    wrongs = {group: [run for run in by_group[group] if run["odd"]] for group in GROUPS}
    holds = {group: [run for run in flat_runs if run["group"] == group] for group in GROUPS}

    def row(name, make):
        rows.append([name] + [make(group) for group in GROUPS])

    row("Recoveries, right and wrong pairing",
        lambda group: f"{len(rights[group])} and {len(wrongs[group])}")
    row("Right pairing at RECORD_FULL (P0)", lambda group: span([run["first"] for run in rights[group]]))
    row("Wrong pairing at RECORD_FULL (P0)", lambda group: span([run["first"] for run in wrongs[group]]))
    row("Right pairings slipped", lambda group: share(rights[group], slip_wrong))
    row("Wrong pairings not slipped", lambda group: share(wrongs[group], slip_wrong))
    row("Step 4 after a right slip decision (P0)",
        lambda group: span([run["locked"] for run in by_group[group] if not slip_wrong(run)]))
    row("Step 4 after a wrong slip decision (P0)",
        lambda group: span([run["locked"] for run in by_group[group] if slip_wrong(run)]))
    row("Above 2 P0 at step 4", lambda group: share(by_group[group], lambda run: run["lost"]))
    row("  of them with no decision error past the bar",
        lambda group: str(count(by_group[group], good_called_failed)))
    row("Decision errors after a replay that step 4 allowed",
        lambda group: str(count(by_group[group], lambda run: not run["lost"] and decided_wrong(run))))
    row("Failed recoveries", lambda group: share(by_group[group], failed))
    row("Right pairing under the hold, 6,144 live pairs (P0)",
        lambda group: span([run["series_low"] for run in holds[group]]
                           + [run["series_high"] for run in holds[group]]))
    table("Recoveries with the slip 0 and 250 live pairs after RECORD_FULL, by offset group "
          "(ERROR_POWER in multiples of P0)", ["Figure"] + list(GROUPS.values()), rows)

    # Count the kinds of failure in each group
    kinds = defaultdict(lambda: defaultdict(int))
    for run in main_runs:
        if failed(run):
            kinds[outcome(run)][run["group"]] += 1
    rows = [[kind] + [kinds[kind][group] for group in GROUPS] for kind in sorted(kinds)]
    table("Failed recoveries of the main kind by kind and offset group", ["Kind"] + list(GROUPS.values()),
          rows or [["none"] + [0 for _ in GROUPS]])

    # Bin the reads that the factors of steps 2 and 4 judge
    for group, title in GROUPS.items():
        columns = [
            [run["first"] for run in rights[group]],
            [run["first"] for run in wrongs[group]],
            [run["locked"] for run in by_group[group] if not slip_wrong(run) and not decided_wrong(run)],
            [run["locked"] for run in by_group[group] if not slip_wrong(run) and decided_wrong(run)],
            [run["locked"] for run in by_group[group] if slip_wrong(run)],
        ]
        counts = [bins(values) for values in columns]
        rows = [[name] + [column[n] for column in counts] for n, name in enumerate(bin_names())]
        rows.append(["highest"] + [f"{max(values):.2f}" if values else "-" for values in columns])
        rows.append(["lowest"] + [f"{min(values):.2f}" if values else "-" for values in columns])
        table(f"Reads of the main kind at {title}, recoveries in each range of ERROR_POWER (P0)",
              ["Range (P0)", "Right at RECORD_FULL", "Wrong at RECORD_FULL",
               "Step 4, slip right, decisions right", "Step 4, slip right, decision errors",
               "Step 4, slip wrong"], rows)

    # Summarize each offset and noise
    rows = []
    for offset in OFFSETS:
        for noise in NOISES:
            group = [run for run in main_runs if run["offset"] == offset and run["noise"] == noise]
            hold = [run for run in flat_runs if run["offset"] == offset and run["noise"] == noise]
            rows.append([OFFSETS[offset], NOISES[noise], len(group),
                         span([run["first"] for run in group if not run["odd"]]),
                         span([run["first"] for run in group if run["odd"]]),
                         span([run["locked"] for run in group if not slip_wrong(run)]),
                         count(group, slip_wrong), count(group, lambda run: run["lost"]),
                         count(group, good_called_failed), count(group, decided_wrong), count(group, failed),
                         span([run["series_low"] for run in hold] + [run["series_high"] for run in hold])])
    table("Recoveries of the main kind by offset and noise (ERROR_POWER in multiples of P0)",
          ["Offset", "Noise", "Runs", "Right at RECORD_FULL", "Wrong at RECORD_FULL", "Step 4, slip right",
           "Slip wrong", "Above 2 P0 at step 4", "Of them good", "Decision errors", "Failed", "Under the hold"],
          rows)

    # Tabulate every channel, condition and pairing
    groups = defaultdict(list)
    for run in main_runs:
        groups[(run["channel"], run["offset"], run["noise"], run["odd"])].append(run)
    left = defaultdict(int)
    for run in left_out:
        if run["kind"] == "main":
            left[(run["channel"], run["offset"], run["noise"], run["odd"])] += 1
    rows = []
    for channel in CHANNELS:
        for offset in OFFSETS:
            for noise in NOISES:
                for odd in (0.0, 1.0):
                    group = groups.get((channel, offset, noise, odd), [])
                    rows.append([channel, OFFSETS[offset], NOISES[noise], "wrong" if odd else "right", len(group),
                                 left[(channel, offset, noise, odd)], span([run["first"] for run in group]),
                                 share(group, lambda run: not slip_wrong(run)),
                                 span([run["locked"] for run in group]),
                                 count(group, lambda run: run["lost"]), count(group, good_called_failed),
                                 count(group, decided_wrong), count(group, failed)])
    table("Recoveries with the slip 0 and 250 live pairs after RECORD_FULL (ERROR_POWER in multiples of P0)",
          ["Channel", "Offset", "Noise", "Pairing", "Runs", "Left out", "At RECORD_FULL", "Slip right",
           "Step 4", "Above 2 P0 at step 4", "Of them good", "Decision errors", "Failed"], rows)

    # Sweep the wait on the wrong pairing
    rows = []
    for wait in MAIN_WAITS + SWEEP_WAITS:
        for name, title in GROUPS.items():
            group = [run for run in served if run["kind"] in ("main", "sweep") and run["odd"] == 1
                     and run["wait"] == wait and run["group"] == name]
            compared = [run["actual_compared"] for run in group if run["actual_replayed"]]
            rows.append([f"{wait:,}", "yes" if wait in MAIN_WAITS else "no", title,
                         GAINS[group[0]["gain"]] if group else "-", int(group[0]["passes"]) if group else "-",
                         len(group), span([run["slip_pairs"] for run in group if run["slip"]], 0),
                         span([run["locked"] for run in group]), count(group, slip_wrong),
                         count(group, lambda run: run["lost"]), count(group, good_called_failed),
                         count(group, decided_wrong), count(group, failed),
                         int(min(compared)) if compared else "-"])
    table("Wait sweep on the wrong pairing (live pairs from RECORD_FULL to the slip)",
          ["Wait", "Counted", "Offsets", "LOOP_GAIN", "Passes", "Runs", "Slip at", "Step 4 (P0)", "Slip missed",
           "Above 2 P0 at step 4", "Of them good", "Decision errors", "Failed", "Fewest decisions compared"], rows)

    # Follow the right pairing under the hold
    rows = []
    for channel in CHANNELS:
        for offset in OFFSETS:
            for noise in NOISES:
                group = [run for run in flat_runs if run["channel"] == channel
                         and run["offset"] == offset and run["noise"] == noise]
                reads = int(group[0]["series"]) + 1 if group else 0
                rows.append([channel, OFFSETS[offset], NOISES[noise], len(group), reads,
                             span([run["series_low"] for run in group] + [run["series_high"] for run in group])])
    table("ERROR_POWER under the hold on the right pairing, read every 256 live pairs from RECORD_FULL",
          ["Channel", "Offset", "Noise", "Runs", "Reads a run", "Range (P0)"], rows)

    # List the failures, every one of the main kind
    main_lines = [describe(run) for run in main_runs if failed(run)]
    sweep_lines = [describe(run) for run in served if run["kind"] == "sweep" and failed(run)]
    if args.failures:
        with open(args.failures, "w") as handle:
            handle.write("".join(line + "\n" for line in main_lines + sweep_lines))
    print()
    print(f"Failed recoveries of the main kind ({len(main_lines)})")
    for line in main_lines:
        print("  " + line)
    print()
    print(f"Failed recoveries of the sweep ({len(sweep_lines)})")
    for line in sweep_lines[:LISTED_SWEEP_FAILURES]:
        print("  " + line)
    if len(sweep_lines) > LISTED_SWEEP_FAILURES:
        print(f"  and {len(sweep_lines) - LISTED_SWEEP_FAILURES} more"
              + (f" in {args.failures}" if args.failures else ""))

    # Summarize
    main_failed = [run for run in main_runs if failed(run)]
    print()
    print(f"recovery_trial: {len(runs) + len(errors)} cases, {len(errors)} could not run, "
          f"{len(left_out)} left out because the link made decision errors in service "
          f"({sum(run['kind'] == 'main' for run in left_out)} of them of the main kind)")
    print(f"recovery_trial: {len(past_bar)} runs past the bar of step 4")
    for run in left_out:
        if run["kind"] == "main":
            print(f"recovery_trial: left out {run['name']}, {int(run['service_wrong'])} of "
                  f"{int(run['service_compared'])} decisions wrong in service")
    print(f"recovery_trial: {len(main_failed)} of {len(main_runs)} recoveries of the main kind failed")
    for error in errors[:20]:
        print(f"recovery_trial: cannot run {error}")
    if len(errors) > 20:
        print(f"recovery_trial: {len(errors) - 20} more cases cannot run")
    counts = defaultdict(int)
    for run in main_failed:
        counts[outcome(run)] += 1
    for kind, number in sorted(counts.items()):
        print(f"recovery_trial: {number} failed with {kind}")
    if main_failed or errors:
        print("recovery_trial: FAIL")
        return 1
    print("recovery_trial: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
