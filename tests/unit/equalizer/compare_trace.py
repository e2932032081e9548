#!/usr/bin/env python3
"""Compare the equalizer trace of the RTL with the model's"""

import argparse
import json
import sys

TABLE_FIELDS = ("table_index", "sine_negative", "cosine_negative")
SCALAR_FIELDS = ("entry", "jump", "replay", "suppressed", "bubbles", "theta") + TABLE_FIELDS + (
    "y_i", "y_q", "z_i", "z_q", "d_i", "d_q", "e_i", "e_q", "f_i", "f_q", "p", "u_i", "u_q",
    "tap_written", "loop_written", "metric_valid", "metric", "power", "freq", "advance",
)


def read_rtl(path):
    symbols = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = {}
            for item in line.split():
                if "=" not in item:
                    raise ValueError(f"{path}:{number}: cannot read '{item}'")
                name, value = item.split("=", 1)
                if name == "taps":
                    pairs = [part.split(",") for part in value.split(";") if part]
                    fields["tap_i"] = [int(p[0]) for p in pairs]
                    fields["tap_q"] = [int(p[1]) for p in pairs]
                else:
                    fields[name] = int(value)
            missing = [name for name in SCALAR_FIELDS + ("tap_i",) if name not in fields]
            if missing:
                raise ValueError(f"{path}:{number}: missing {', '.join(missing)}")
            symbols.append(fields)
    return symbols


def fold_table_steps(model):
    """Replace the model's table step t by the fields that the RTL registers for it."""
    steps = model["table_index"]
    bad = [t for t in steps if not 0 <= t < 2048]
    if bad:
        raise ValueError(f"model table step {bad[0]} is not an 11-bit step")
    model["table_index"] = [(t & 511) ^ (511 if t >> 9 & 1 else 0) for t in steps]
    model["sine_negative"] = [t >> 10 & 1 for t in steps]
    model["cosine_negative"] = [(t >> 10 ^ t >> 9) & 1 for t in steps]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model")
    parser.add_argument("rtl")
    parser.add_argument("--taps", type=int, default=12)
    parser.add_argument("--show", type=int, default=10)
    args = parser.parse_args()

    with open(args.model) as handle:
        model = json.load(handle)
    fold_table_steps(model)
    rtl = read_rtl(args.rtl)
    count = len(model["entry"])
    if count == 0:
        print("compare_trace: the model trace holds no symbol")
        return 1
    if len(rtl) != count:
        print(f"compare_trace: {len(rtl)} RTL symbols against {count} in the model")
        return 1

    # The model starts from a cleared line and the RTL line has no reset, so the
    # datapath of the first symbols, whose windows reach before the first pair,
    # is left out.
    first_full = args.taps // 2 - 1
    control = ("entry", "jump", "replay", "suppressed", "bubbles", "theta") + TABLE_FIELDS + (
        "tap_written", "loop_written", "metric_valid", "power", "freq", "advance")
    mismatches = {}
    shown = 0
    compared = 0
    for n in range(count):
        fields = SCALAR_FIELDS if n >= first_full else control
        for name in fields:
            expected = model[name][n]
            got = rtl[n][name]
            if name == "metric" and not model["metric_valid"][n]:
                continue
            compared += 1
            if expected != got:
                mismatches[name] = mismatches.get(name, 0) + 1
                if shown < args.show:
                    print(f"compare_trace: symbol {n} (entry cycle {model['entry'][n]}) {name}: rtl {got}, model {expected}")
                    shown += 1
        for name in ("tap_i", "tap_q"):
            compared += 1
            if model[name][n] != rtl[n][name]:
                mismatches[name] = mismatches.get(name, 0) + 1
                if shown < args.show:
                    print(f"compare_trace: symbol {n} (entry cycle {model['entry'][n]}) {name}: rtl {rtl[n][name]}, model {model[name][n]}")
                    shown += 1

    if mismatches:
        summary = ", ".join(f"{name} {number}" for name, number in sorted(mismatches.items()))
        print(f"compare_trace: FAIL, {count} symbols, mismatching fields: {summary}")
        return 1
    print(f"compare_trace: PASS, {count} symbols, {compared} values equal, "
          f"{sum(model['tap_written'])} tap writes, {sum(model['metric_valid'])} metrics")
    return 0


if __name__ == "__main__":
    sys.exit(main())
