#!/usr/bin/env python3
"""Recovery trial tables"""

import sys
from collections import defaultdict

OFFSETS = {"0hz": "0 Hz", "p6hz": "+6.25 Hz", "m6hz": "-6.25 Hz", "p64hz": "+64 Hz", "m64hz": "-64 Hz",
           "p150hz": "+150 Hz", "m150hz": "-150 Hz", "p1k": "+1 kHz", "m1k": "-1 kHz", "p10k": "+10 kHz",
           "m10k": "-10 kHz"}
NOISES = {"n04": "0.04", "n10": "0.10"}
GAINS = {"0c06": "0x0C06", "0a05": "0x0A05"}
MAIN_WAITS = (0, 250, 500)
SWEEP_WAITS = (1000, 2000, 4000)
SLIP_LIMIT = 500
WHOLE_BLOCK = 1024
FEWEST_COMPARED = 200
LISTED_FAILURES = 40


def read_cases(path):
    cases = {}
    with open(path) as handle:
        for line in handle:
            kind, name, *plusargs = line.split()
            cases[name] = (kind, plusargs)
    return cases


def read_results(path, cases):
    runs, errors = [], []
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
            runs.append(run)
    seen = {run["name"] for run in runs} | {error.split(":")[0] for error in errors}
    errors += [f"{name}: no result line" for name in cases if name not in seen]
    return runs, errors


def outcome(run):
    """Failure of a recovery: the slip decision, the read after the load or the decisions after the replay."""
    if run["slip"] != run["odd"]:
        return "slip missed" if run["odd"] else "slip on the right pairing"
    if run["lost"]:
        return "above 2 P0 after the load"
    if run["wrong"] > 0:
        return "decision errors"
    return ""


def span(values, digits=2):
    if not values:
        return "-"
    return f"{min(values):.{digits}f} to {max(values):.{digits}f}"


def table(title, header, rows):
    widths = [max(len(str(row[n])) for row in [header] + rows) for n in range(len(header))]
    print()
    print(title)
    for row in [header, ["-" * width for width in widths]] + rows:
        print("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())


def main():
    cases = read_cases(sys.argv[1])
    runs, errors = read_results(sys.argv[2], cases)
    failure_path = sys.argv[3] if len(sys.argv) > 3 else None

    # Check that every slip came within its wait and every replay left a block to compare
    for run in runs:
        if run["kind"] == "flat":
            continue
        limit = run["wait"] if run["wait"] > 0 else SLIP_LIMIT
        if run["slip"] and run["slip_pairs"] > limit:
            errors.append(f"{run['name']}: SLIP {int(run['slip_pairs'])} live pairs after RECORD_FULL, "
                          f"past its wait of {int(run['wait'])}")
        if run["service_wrong"] > 0 or not run["replayed"]:
            continue
        fewest = WHOLE_BLOCK if run["kind"] == "main" else FEWEST_COMPARED
        if run["compared"] < fewest:
            errors.append(f"{run['name']}: only {int(run['compared'])} decisions after the replay before the stream ends")

    served = [run for run in runs if run["service_wrong"] == 0]
    left_out = [run for run in runs if run["service_wrong"] > 0]
    main_runs = [run for run in served if run["kind"] == "main"]

    # Main table
    groups = defaultdict(list)
    for run in main_runs:
        groups[(run["channel"], run["offset"], run["noise"], run["odd"])].append(run)
    left = defaultdict(int)
    for run in left_out:
        if run["kind"] == "main":
            left[(run["channel"], run["offset"], run["noise"], run["odd"])] += 1
    rows = []
    for channel in ("c1", "c2", "c3"):
        for offset in OFFSETS:
            for noise in NOISES:
                for odd in (0.0, 1.0):
                    group = groups.get((channel, offset, noise, odd), [])
                    rows.append([channel, OFFSETS[offset], NOISES[noise], "wrong" if odd else "right", len(group),
                                 left[(channel, offset, noise, odd)], span([run["first"] for run in group]),
                                 f"{sum(run['slip'] == run['odd'] for run in group)} of {len(group)}",
                                 span([run["locked"] for run in group]),
                                 sum(outcome(run) == "above 2 P0 after the load" for run in group),
                                 sum(outcome(run) == "decision errors" for run in group),
                                 sum(outcome(run) != "" for run in group)])
    table("Recoveries with the slip 0, 250 and 500 live pairs after RECORD_FULL (ERROR_POWER in multiples of P0)",
          ["Channel", "Offset", "Noise", "Pairing", "Runs", "Left out", "At RECORD_FULL", "Slip right",
           "After the load", "Above 2 P0 after the load", "Decision errors", "Failed"], rows)

    # Wait sweep on the wrong pairing
    rows = []
    for wait in MAIN_WAITS + SWEEP_WAITS:
        for gain in GAINS:
            group = [run for run in served if run["kind"] in ("main", "sweep") and run["odd"] == 1
                     and run["wait"] == wait and run["gain"] == gain]
            compared = [run["compared"] for run in group if run["replayed"]]
            rows.append([f"{wait:,}", "yes" if wait in MAIN_WAITS else "no", GAINS[gain],
                         int(group[0]["passes"]) if group else "-", len(group),
                         span([run["slip_pairs"] for run in group if run["slip"]], 0),
                         span([run["locked"] for run in group]),
                         sum(outcome(run) == "slip missed" for run in group),
                         sum(outcome(run) == "above 2 P0 after the load" for run in group),
                         sum(outcome(run) == "decision errors" for run in group),
                         sum(outcome(run) != "" for run in group),
                         int(min(compared)) if compared else "-"])
    table("Wait sweep on the wrong pairing (live pairs from RECORD_FULL to the slip)",
          ["Wait", "Counted", "LOOP_GAIN", "Passes", "Runs", "Slip at", "After the load (P0)", "Slip missed",
           "Above 2 P0 after the load", "Decision errors", "Failed", "Fewest decisions compared"], rows)

    # Error power under the hold on the right pairing
    rows = []
    for channel in ("c1", "c2", "c3"):
        for offset in OFFSETS:
            for noise in NOISES:
                group = [run for run in served if run["kind"] == "flat" and run["channel"] == channel
                         and run["offset"] == offset and run["noise"] == noise]
                reads = int(group[0]["series"]) + 1 if group else 0
                rows.append([channel, OFFSETS[offset], NOISES[noise], len(group), reads,
                             span([run["series_low"] for run in group] + [run["series_high"] for run in group])])
    table("ERROR_POWER under the hold on the right pairing, read every 256 live pairs from RECORD_FULL",
          ["Channel", "Offset", "Noise", "Runs", "Reads a run", "Range (P0)"], rows)

    # List the failures
    failed = [run for run in served if run["kind"] in ("main", "sweep") and outcome(run)]
    lines = [f"{run['kind']} {run['name']} wait={int(run['wait'])}: {outcome(run)}, {run['first']:.2f} P0 at "
             f"RECORD_FULL, {run['locked']:.2f} P0 after the load, "
             + (f"{int(run['wrong'])} of {int(run['compared'])} decisions wrong" if run["replayed"] else "no replay")
             for run in failed]
    lines.sort(key=lambda line: not line.startswith("main"))
    if failure_path:
        with open(failure_path, "w") as handle:
            handle.write("".join(line + "\n" for line in lines))
    print()
    print(f"Failed recoveries ({len(lines)}, main kind first)")
    for line in lines[:LISTED_FAILURES]:
        print("  " + line)
    if len(lines) > LISTED_FAILURES:
        print(f"  and {len(lines) - LISTED_FAILURES} more" + (f" in {failure_path}" if failure_path else ""))

    # Summary
    main_failed = [run for run in main_runs if outcome(run)]
    print()
    print(f"recovery_trial: {len(runs) + len(errors)} cases, {len(errors)} could not run, "
          f"{len(left_out)} left out because the link made decision errors in service "
          f"({sum(run['kind'] == 'main' for run in left_out)} of them in the main table)")
    for run in left_out:
        if run["kind"] == "main":
            print(f"recovery_trial: left out {run['name']}, {int(run['service_wrong'])} of "
                  f"{int(run['service_compared'])} decisions wrong in service")
    print(f"recovery_trial: {len(main_failed)} of {len(main_runs)} recoveries of the main table failed")
    for error in errors[:20]:
        print(f"recovery_trial: cannot run {error}")
    if len(errors) > 20:
        print(f"recovery_trial: {len(errors) - 20} more cases cannot run")
    kinds = defaultdict(int)
    for run in main_failed:
        kinds[outcome(run)] += 1
    for kind, count in sorted(kinds.items()):
        print(f"recovery_trial: {count} failed with {kind}")
    if main_failed or errors:
        print("recovery_trial: FAIL")
        return 1
    print("recovery_trial: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
