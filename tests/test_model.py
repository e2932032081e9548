"""Equalizer model checks"""

import math
import re
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import channel  # noqa: E402
import demod_model as dm  # noqa: E402
import float_lms  # noqa: E402

CASES = ROOT / "tests" / "cases"
LAST_BLOCK = 1024

# The table of 2,048 steps, each entry at the middle of its step, adds about
# E|v|^2 * (2*pi/2048)^2 / 12, some 9 LSB^2, to the 1,421 LSB^2 of the float
# LMS, and the 8-bit update error and the quantized taps a few percent more
# (ratio 1.06 at 10 taps). 1.3 leaves about 20% for the spread of a
# 1,024-symbol mean and of P.
POWER_FACTOR = 1.3


# Case file readers

def read_hex(name):
    path = CASES / name
    values = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("//")[0].strip()
        if not text:
            continue
        if not re.fullmatch(r"[0-9a-fA-F]+", text):
            raise ValueError(f"{path}:{number}: not a hex word: {line!r}")
        values.append(int(text, 16))
    return values


def read_params():
    params = {}
    for line in (CASES / "cases.svh").read_text().splitlines():
        match = re.fullmatch(r"\s*localparam\s+int\s+(\w+)\s*=\s*(\d+);\s*", line)
        if match:
            params[match.group(1)] = int(match.group(2))
        elif line.strip() and not line.strip().startswith("//"):
            raise ValueError(f"cases.svh: unparsed line {line!r}")
    return params


def read_stream(name):
    words = read_hex(f"stream_{name}.hex")
    samples_i = [dm.wrap(10, word) for word in words]
    samples_q = [dm.wrap(10, word >> 10) for word in words]
    return samples_i, samples_q


def decision_labels(trace):
    return np.array([dm.gray_label(int(d_i)) | (dm.gray_label(int(d_q)) << 4)
                     for d_i, d_q in zip(trace["d_i"], trace["d_q"])])


def label_errors(labels, sent, delay, pairs):
    return int(np.sum(labels[pairs] != sent[pairs - delay]))


# Slicer

def check_slicer(fold=dm.fold, decide=dm.decide):
    for z in range(-32768, 32768):
        assert fold(z) == (z + 4096) % 8192 - 4096, f"fold of z={z}"
    for f in range(-4096, 4096):
        d = decide(f)
        e = f - 256 * d
        assert d % 2 == 1 and -15 <= d <= 15, f"decision {d} for f={f}"
        assert -256 <= e <= 255, f"error {e} for f={f}"
        assert d == dm.wrap(5, (((f >> 9) & 0xF) << 1) | 1), f"decision bits for f={f}"
        assert e == dm.wrap(9, (f & 0x1FF) ^ 0x100), f"error bits for f={f}"


def quarter_table(name):
    """Entries of one array of the RTL's first-quadrant table."""
    text = (ROOT / "rtl" / "sincos_table.sv").read_text()
    match = re.search(rf"localparam logic \[8:0\] {name} \[512\] = '{{(.*?)}};", text, re.S)
    assert match, f"sincos_table.sv has no 512-entry {name} array"
    return [int(value, 16) for value in re.findall(r"9'h([0-9a-fA-F]+)", match.group(1))]


def test_rotation_table():
    """The model's table follows the specification, and the RTL's quadrant folds into it."""
    assert dm.TABLE_STEPS == 2048 and dm.TABLE_SHIFT == 13, "the table index is not bits 23:13"
    cosines = quarter_table("COSINE")
    sines = quarter_table("SINE")
    assert len(cosines) == len(sines) == 512
    for t in range(dm.TABLE_STEPS):
        angle = 2 * math.pi * (t + 0.5) / dm.TABLE_STEPS
        assert dm.COS_TABLE[t] == math.floor(511 * math.cos(angle) + 0.5), f"COS[{t}]"
        assert dm.SIN_TABLE[t] == math.floor(511 * math.sin(angle) + 0.5), f"SIN[{t}]"

        # Fold as the rotator does: invert the index in odd quadrants, signs from bits 10 and 9
        index = (t & 511) ^ (511 if t >> 9 & 1 else 0)
        sine_negative = t >> 10 & 1
        cosine_negative = (t >> 10 ^ t >> 9) & 1
        assert (-1) ** cosine_negative * cosines[index] == dm.COS_TABLE[t], f"folded COS[{t}]"
        assert (-1) ** sine_negative * sines[index] == dm.SIN_TABLE[t], f"folded SIN[{t}]"


# In-service error power at noise 0.04, the reset gains and 10 taps: carrier
# offsets in cycles a symbol at 31.25 MBd (0, 6.25 Hz, -64 and +64 Hz,
# 150 Hz, 1 kHz), and the highest of 64 reads 128 symbols apart over the
# lowest. The 2,048-step table gave 1.22 to 1.34 over three seeds, the
# 256-step table 2.2 to 5.1 under 200 Hz.
STEADY_OFFSETS = (0.0, 2.0e-7, -2.048e-6, 2.048e-6, 4.8e-6, 3.2e-5)
STEADY_LIMIT = 1.6


def power_swing(offset, seed):
    stream = channel.make_stream(seed, taps=10, phase_deg=2.0, offset_per_symbol=offset, noise=0.04,
                                 symbols=12000)
    trace = dm.run(dm.pairs_from_samples(stream.samples_i, stream.samples_q, 0), taps=10)
    reads = trace["power"][4000::128][:64]
    return float(reads.max() / reads.min())


@pytest.mark.parametrize("offset", STEADY_OFFSETS)
def test_error_power_steady(offset):
    """The error power in service does not follow the carrier's phase against the table."""
    swings = [power_swing(offset, seed) for seed in (1, 2)]
    print(f"  offset {offset:.3g} cycles a symbol: highest read over lowest {swings}")
    assert max(swings) <= STEADY_LIMIT, f"reads swing by {max(swings):.2f} times at offset {offset}"


def test_error_power_steady_rejects_coarse_table(monkeypatch):
    """The same check fails on a table of 256 steps a turn."""
    monkeypatch.setattr(dm, "COS_TABLE", [math.floor(511 * math.cos(2 * math.pi * t / 256) + 0.5)
                                          for t in range(256)])
    monkeypatch.setattr(dm, "SIN_TABLE", [math.floor(511 * math.sin(2 * math.pi * t / 256) + 0.5)
                                          for t in range(256)])
    monkeypatch.setattr(dm, "TABLE_SHIFT", 16)
    swing = max(power_swing(offset, 1) for offset in (0.0, 2.048e-6))
    print(f"  256-step table: highest read over lowest {swing:.2f}")
    assert swing > STEADY_LIMIT


def test_slicer_identities():
    print("slicer: checking fold, decision and error over every folded value")
    check_slicer()


# Demapper

def exact_metric(f, bit):
    candidates = range(-17, 18, 2)
    labels = {q: dm.gray_label(15 if q == -17 else -15 if q == 17 else q) for q in candidates}
    distance = {q: (Fraction(f, 256) - q) ** 2 for q in candidates}
    d0 = min(distance[q] for q in candidates if not (labels[q] >> bit) & 1)
    d1 = min(distance[q] for q in candidates if (labels[q] >> bit) & 1)
    return max(-8, min(7, (d1 - d0) // 2))


def check_demapper(table=dm.METRIC_TABLE):
    for f in range(-4096, 4096):
        label = dm.gray_label(dm.decide(f))
        metrics = dm.metric_nibbles(dm.metric_word(f, 0, table))[:4]
        for bit, metric in enumerate(metrics):
            if (label >> bit) & 1:
                assert metric <= 0, f"bit {bit} of f={f}: metric {metric} favours 0"
            else:
                assert metric >= 0, f"bit {bit} of f={f}: metric {metric} favours 1"
            if f % 256 == 0 and (f // 256) % 2:
                assert metric != 0, f"bit {bit} at point {f // 256}: no decision"

    # Compare with exact arithmetic and check the nibble order
    for f in range(-4096, 4096, 13):
        word = dm.metric_word(f, -f - 1, table)
        nibbles = dm.metric_nibbles(word)
        for bit in range(4):
            assert nibbles[bit] == exact_metric(f, bit), f"I bit {bit} of f={f}"
            assert nibbles[4 + bit] == exact_metric(-f - 1, bit), f"Q bit {bit} of f={-f - 1}"


def test_demapper_sign():
    print("demapper: metric sign against the nearest point's label")
    check_demapper()


# Regressor alignment

def bubble_schedule(pair_count):
    """Slots with a mix of zero, one and two bubbles after each entry."""
    rng = np.random.default_rng(7)
    valid = []
    while sum(valid) < pair_count:
        valid.append(bool(rng.random() > 0.2))
    return dm.Schedule.from_valid(valid)


def check_alignment(regressor_offsets=(8, 6), pair_count=600):
    samples_i, samples_q = read_stream("static")
    taps = len(read_hex("profile_trained.hex"))
    pairs = dm.pairs_from_samples(samples_i, samples_q)[:pair_count]
    schedule = bubble_schedule(pair_count)
    trace = dm.run(pairs, schedule, taps=taps, loop_enable=False,
                   regressor_offsets=regressor_offsets)
    flat_i = [s for pair in pairs for s in (pair[0][0], pair[1][0])]
    flat_q = [s for pair in pairs for s in (pair[0][1], pair[1][1])]

    seen = {0: 0, 1: 0, 2: 0}
    before_i = np.zeros(taps, dtype=np.int64)
    before_q = np.zeros(taps, dtype=np.int64)
    before_i[taps // 2] = 1 << 22
    for n in range(len(pairs)):
        after_i = trace["acc_i"][n]
        after_q = trace["acc_q"][n]
        bubbles = min(int(trace["bubbles"][n]), 2)
        if not trace["suppressed"][n]:
            seen[bubbles] += 1

            # Build the symbol's own window from the pair sequence
            index = [2 * n + 1 - k for k in range(taps)]
            r_i = np.array([flat_i[m] if m >= 0 else 0 for m in index])
            r_q = np.array([flat_q[m] if m >= 0 else 0 for m in index])
            u_i = int(trace["u_i"][n])
            u_q = int(trace["u_q"][n])
            if bubbles < 2:
                want_i = before_i + u_i * r_i + u_q * r_q
                want_q = before_q + u_q * r_i - u_i * r_q
            else:
                want_i, want_q = before_i, before_q
            assert np.array_equal(after_i, want_i) and np.array_equal(after_q, want_q), \
                f"symbol {n} with {bubbles} bubbles: update does not use its own window"
        before_i, before_q = after_i, after_q
    assert min(seen.values()) > 20, f"too few symbols of each bubble count: {seen}"


def test_regressor_alignment():
    print("alignment: every update against the symbol's own window, 0, 1 and 2 bubbles")
    check_alignment()


# Loop timing

def check_timing(tap_read=2, phase_read=4, pair_count=600):
    samples_i, samples_q = read_stream("offset")
    taps = len(read_hex("profile_trained.hex"))
    pairs = dm.pairs_from_samples(samples_i, samples_q)[:pair_count]
    trace = dm.run(pairs, bubble_schedule(pair_count), taps=taps)
    entry = trace["entry"]
    for n in range(taps, len(pairs)):
        # Find the last update written before the read cycle
        written = np.nonzero(entry[:n] + 9 < entry[n] + tap_read)[0]
        c_i = trace["tap_i"][written[-1]]
        c_q = trace["tap_q"][written[-1]]
        x_i = np.array([pairs[n - k // 2][1 - k % 2][0] for k in range(taps)])
        x_q = np.array([pairs[n - k // 2][1 - k % 2][1] for k in range(taps)])
        y_i = dm.sat(16, int(np.sum(c_i * x_i - c_q * x_q)) >> 10)
        y_q = dm.sat(16, int(np.sum(c_i * x_q + c_q * x_i)) >> 10)
        assert (y_i, y_q) == (trace["y_i"][n], trace["y_q"][n]), f"symbol {n}: taps read in wrong cycle"

        written = np.nonzero(entry[:n] + 9 < entry[n] + phase_read)[0]
        assert trace["theta"][n] == trace["theta_after"][written[-1]], \
            f"symbol {n}: phase read in wrong cycle"


def test_loop_timing():
    print("timing: taps read in cycle 2 and phase in cycle 4 against the write in cycle 9")
    check_timing()


# Profile load and save

def check_load_save(drop_from=2, pair_count=800):
    samples_i, samples_q = read_stream("offset")
    profile = read_hex("profile_trained.hex")
    taps = len(profile)
    pairs = dm.pairs_from_samples(samples_i, samples_q)[:pair_count]
    schedule = dm.Schedule.full_rate(pair_count)

    # Load so that the last write falls in cycle 2 of a symbol, then save
    load_end = 1001
    for k in range(taps):
        schedule.load_writes[load_end - taps + 1 + k] = [(k, profile[k])]
    schedule.save_active = set(range(1200, 1200 + taps))
    trace = dm.run(pairs, schedule, taps=taps)

    for n, entry in enumerate(trace["entry"].tolist()):
        loaded = any(entry + drop_from <= cycle <= entry + 9 for cycle in schedule.load_writes)
        saving = entry + 9 in schedule.save_active
        full = trace["bubbles"][n] < 2
        want = full and not trace["suppressed"][n] and not loaded and not saving
        assert bool(trace["tap_written"][n]) == want, f"symbol {n} at cycle {entry}: tap write"

    # The first symbol to finish after the load holds exactly the profile
    after = np.nonzero(trace["entry"] + 9 >= load_end)[0][0]
    held = [dm.tap_word(int(c_i), int(c_q))
            for c_i, c_q in zip(trace["tap_i"][after], trace["tap_q"][after])]
    assert held == profile, "taps after the load differ from the profile"
    assert np.all(trace["acc_i"][after] & 0xFF == 0), "accumulator low bits not cleared"


def test_load_and_save():
    print("load and save: updates dropped over the load window and during a save")
    check_load_save()


# Convergence and frozen cases

def check_adapt(valid=None, **settings):
    params = read_params()
    samples_i, samples_q = read_stream("offset")
    sent = np.array(read_hex("tx_labels_offset.hex"))
    pairs = dm.pairs_from_samples(samples_i, samples_q)
    schedule = None if valid is None else dm.Schedule.from_valid(valid(len(pairs)))
    trace = dm.run(pairs, schedule, taps=params["CASE_TAPS"], **settings)
    last = np.arange(len(pairs) - LAST_BLOCK, len(pairs))
    errors = label_errors(decision_labels(trace), sent, params["CASE_LABEL_DELAY"], last)
    power = float(np.mean(trace["e_i"][last] ** 2 + trace["e_q"][last] ** 2))
    print(f"  last block: {errors} decision errors, mean |e|^2 {power:.0f}, P/256 "
          f"{trace['final_power'] / 256:.0f}")
    assert errors == 0, f"{errors} decision errors in the last block"
    return power, trace["final_power"] / 256


def check_power(**settings):
    samples_i, samples_q = read_stream("offset")
    taps = read_params()["CASE_TAPS"]
    reference = float_lms.error_power(float_lms.run(samples_i, samples_q, taps=taps), LAST_BLOCK)
    power, register = check_adapt(**settings)
    print(f"  float LMS {reference:.0f}, ratio {power / reference:.2f}, limit {POWER_FACTOR}")
    assert power <= POWER_FACTOR * reference, "error power above the float LMS limit"
    assert register <= POWER_FACTOR * reference, "P above the float LMS limit"


def test_adapt_converges():
    print("adapt: stream_offset from the centre spike against the float LMS")
    check_power()


def converter_rate(pair_count):
    """One bubble in six slots, as at 62.5 MS/s."""
    valid = []
    while sum(valid) < pair_count:
        valid.append(len(valid) % 6 != 5)
    return valid


def test_adapt_converges_with_bubbles():
    print("adapt: stream_offset at 62.5 MS/s")
    check_adapt(valid=converter_rate)


def check_frozen(profile=None):
    params = read_params()
    taps = params["CASE_TAPS"]
    samples_i, samples_q = read_stream("static")
    sent = np.array(read_hex("tx_labels_static.hex"))
    profile = read_hex("profile_trained.hex") if profile is None else profile
    assert len(profile) == taps
    pairs = dm.pairs_from_samples(samples_i, samples_q)
    trace = dm.run(pairs, taps=taps, lms_enable=False, loop_enable=False, profile=profile)
    valid = np.nonzero(trace["metric_valid"])[0]

    # Take hard bits from the metric signs of the delivered words
    labels = np.zeros(len(pairs), dtype=np.int64)
    for n in valid:
        nibbles = dm.metric_nibbles(int(trace["metric"][n]))
        bits = [1 if m < 0 else 0 for m in nibbles]
        labels[n] = sum(bit << position for position, bit in enumerate(bits))
    errors = label_errors(labels, sent, params["CASE_LABEL_DELAY"], valid)
    print(f"  {len(valid)} words, {errors} label errors")
    assert valid[0] == taps // 2 - 1
    assert errors == 0, f"{errors} label errors with the trained profile"
    return trace


def test_frozen_no_errors():
    print("frozen: stream_static with the trained profile")
    check_frozen()


def check_case_files(name="frozen_even", words=None):
    params = read_params()
    taps = params["CASE_TAPS"]
    stream, start, settings = {
        "frozen_even": ("static", 0, {"lms_enable": False, "loop_enable": False}),
        "frozen_odd": ("static", 1, {"lms_enable": False, "loop_enable": False}),
        "adapt": ("offset", 0, {}),
    }[name]
    if name.startswith("frozen"):
        settings["profile"] = read_hex("profile_trained.hex")
    samples_i, samples_q = read_stream(stream)
    trace = dm.run(dm.pairs_from_samples(samples_i, samples_q, start), taps=taps, **settings)
    expected = read_hex(f"expect_{name}.hex") if words is None else words
    delivered = trace["metric"][trace["metric_valid"].astype(bool)].tolist()
    assert len(expected) == params[f"CASE_{name.upper()}_WORDS"]
    assert delivered == expected, f"expect_{name}.hex differs from the model"


def test_case_files_current():
    for name in ("frozen_even", "frozen_odd", "adapt"):
        print(f"case files: expect_{name}.hex against the model")
        check_case_files(name)


# Replay phase continuity

RECORD_END = 3584
PASSES = 2


def replay_schedule(pair_count, pass_jump=dm.JUMP_PASS):
    """Live pairs, PASSES replays of the 512 pairs before RECORD_END, then live pairs again."""
    order = list(range(RECORD_END))
    jump = [dm.JUMP_RESTART] + [dm.JUMP_NONE] * (RECORD_END - 1)
    for _ in range(PASSES):
        order += list(range(RECORD_END - 512, RECORD_END))
        jump += [pass_jump] + [dm.JUMP_NONE] * 511
    resume = RECORD_END + 512 * PASSES
    order += list(range(resume, pair_count))
    jump += [dm.JUMP_LIVE] + [dm.JUMP_NONE] * (pair_count - resume - 1)
    replay = [RECORD_END <= slot < resume for slot in range(len(order))]

    # Drain one live pair in every replay slot
    discard = {2 * slot + 1 for slot in range(RECORD_END, resume)}
    schedule = dm.Schedule(valid=[True] * len(order), jump=jump, replay=replay,
                           live_discard=discard)
    return order, schedule


def run_replay(pass_jump=dm.JUMP_PASS):
    params = read_params()
    samples_i, samples_q = read_stream("offset")
    sent = np.array(read_hex("tx_labels_offset.hex"))
    pairs = dm.pairs_from_samples(samples_i, samples_q)
    order, schedule = replay_schedule(len(pairs), pass_jump)
    trace = dm.run([pairs[m] for m in order], schedule, taps=params["CASE_TAPS"])
    origin = np.array(order)
    wrong = decision_labels(trace) != sent[origin - params["CASE_LABEL_DELAY"]]
    wrong &= trace["suppressed"] == 0
    return trace, schedule, wrong


def register_before(trace, name, cycle):
    """Value of theta, freq or advance during a cycle, from the last update written before it."""
    written = np.nonzero(trace["entry"] + 9 < cycle)[0]
    return int(trace[name][written[-1]])


def check_replay_passes(pass_jump=dm.JUMP_PASS):
    trace, _, wrong = run_replay(pass_jump)
    errors = int(wrong[RECORD_END:RECORD_END + 512 * PASSES].sum())
    print(f"  {errors} decision errors over {PASSES} passes")
    assert errors == 0, f"{errors} decision errors in the replay passes"


def test_replay_passes():
    print("replay: pass-start correction keeps the phase over two passes")
    check_replay_passes()


def setting_during(schedule, settings, name, cycle):
    """Value of a loop setting during a cycle, from the run's settings and the schedule's writes."""
    value = settings.get(name, getattr(dm.Config(), name))
    for written in sorted(schedule.settings):
        if written < cycle and name in schedule.settings[written]:
            value = schedule.settings[written][name]
    return value


def block_clears(trace, schedule, settings):
    """Cycles whose ending edge clears the advance block."""
    clears = {int(entry) + 4 for entry in trace["entry"][trace["jump"] != dm.JUMP_NONE]}
    clears |= set(schedule.load_writes)
    for written in schedule.settings:
        if any(setting_during(schedule, settings, name, written + 1)
               != setting_during(schedule, settings, name, written) for name in dm.LOOP_SETTINGS):
            clears.add(written + 1)
    return clears


def advance_steps(trace, schedule, settings):
    """Block means of the phase step rebuilt from the trace, as (cycle written, value)."""
    clears = block_clears(trace, schedule, settings)
    events = [(cycle, 0, 0) for cycle in clears]
    for n in np.nonzero(trace["loop_written"] & (trace["replay"] == 0))[0]:
        cycle = int(trace["entry"][n]) + 9
        if clears & {cycle, cycle + 1, cycle + 2}:
            continue
        kp_shift = setting_during(schedule, settings, "kp_shift", cycle - 1)
        gain = dm.wrap(24, int(trace["p"][n]) << 6)
        events.append((cycle + 2, 1, dm.wrap(24, register_before(trace, "freq", cycle) + (gain >> kp_shift))))

    # Skip the first steps after each clear, then average blocks of 512
    written = []
    count = 0
    total = 0
    for cycle, kind, step in sorted(events):
        if kind == 0:
            count = 0
            total = 0
            continue
        if count >= 256:
            total += step
        count += 1
        if count == 256 + 512:
            written.append((cycle, total // 512))
            count = 256
            total = 0
    return written


def correction_unit(trace, steps, cycle):
    """Phase advance during a cycle, or the frequency while no block has completed."""
    values = [value for written, value in steps if written < cycle]
    return values[-1] if values else register_before(trace, "freq", cycle)


def check_jump_corrections(trace, schedule, settings, pass_factor=512):
    steps = advance_steps(trace, schedule, settings)
    for n in np.nonzero(trace["loop_written"])[0]:
        cycle = int(trace["entry"][n]) + 10
        expected = [value for written, value in steps if written < cycle]
        assert trace["advance"][n] == (expected[-1] if expected else 0), f"symbol {n}: advance register"

    corrections = 0
    for n in np.nonzero(trace["jump"] >= dm.JUMP_PASS)[0]:
        read = int(trace["entry"][n]) + 4
        theta = register_before(trace, "theta_after", read)
        if not setting_during(schedule, settings, "loop_enable", read):
            correction = 0
        elif trace["jump"][n] == dm.JUMP_PASS:
            correction = -pass_factor * correction_unit(trace, steps, read)
        else:
            last_return = max([int(e) + 4 for e in trace["entry"][trace["jump"] == dm.JUMP_LIVE]
                               if int(e) + 4 < read], default=-1)
            correction = sum(correction_unit(trace, steps, cycle) for cycle in sorted(schedule.live_discard)
                             if last_return <= cycle < read)
        assert trace["theta"][n] == (theta + correction) & dm.PHASE_MASK, \
            f"symbol {n}: jump correction of type {trace['jump'][n]}"
        corrections += 1
    return steps, corrections


def test_jump_corrections():
    print("replay: -512 a at each pass start and a for every discarded pair at the return")
    trace, schedule, _ = run_replay()
    steps, corrections = check_jump_corrections(trace, schedule, {})
    print(f"  {len(steps)} blocks, {corrections} corrections checked")
    assert len(steps) > 3, "no block of phase steps completed before the replay"


def test_return_to_live():
    print("replay: decisions after the return to live pairs")
    _, _, wrong = run_replay()
    errors = int(wrong[RECORD_END + 512 * PASSES:].sum())
    print(f"  {errors} decision errors after the return")
    assert errors == 0, f"{errors} decision errors after the return"


# Replay at carrier offsets

SAMPLE_RATES = {"62.5": 62.5e6, "75": 75e6}
SWEEP_STARTS = range(1800, 3241, 60)
SWEEP_AFTER = 1024
REPLAY_GAP = 2

# Reset gains cannot pull in 10 kHz from the centre spike, so those runs start
# from the trained profile at faster loop gains
SWEEP_SETTINGS = {
    1000: {},
    -1000: {},
    10000: {"profile": "trained", "kp_shift": 5, "ki_shift": 10},
    -10000: {"profile": "trained", "kp_shift": 5, "ki_shift": 10},
}

_sweep_streams = {}


def sweep_stream(offset_hz, symbols, seed=2, rate="62.5"):
    key = (offset_hz, symbols, seed, rate)
    if key not in _sweep_streams:
        stream = channel.make_stream(seed, taps=read_params()["CASE_TAPS"], phase_deg=2.0,
                                     offset_per_symbol=offset_hz / (SAMPLE_RATES[rate] / 2),
                                     noise=0.1, symbols=symbols)
        _sweep_streams[key] = (stream, dm.pairs_from_samples(stream.samples_i, stream.samples_q))
    return _sweep_streams[key]


def converter_replay_schedule(pair_count, replays, rate="62.5", settings=None):
    """Live pairs in five of six slots (62.5 MS/s) or in every slot (75 MS/s), and a replay of
    the record before each (start, passes)."""
    order, valid, jump, replay, discard, returns = [], [], [], [], set(), []
    live = 0
    slot = 0
    mark = dm.JUMP_RESTART

    def arrives(slot):
        return rate == "75" or slot % 6 != 5

    for start, passes in list(replays) + [(pair_count, 0)]:
        # Take live pairs up to the start
        while live < start:
            valid.append(arrives(slot))
            jump.append(mark if arrives(slot) else dm.JUMP_NONE)
            replay.append(False)
            if arrives(slot):
                order.append(live)
                live += 1
                mark = dm.JUMP_NONE
            slot += 1
        if passes == 0:
            break

        # Read the record while arriving pairs are discarded
        reads = [None] * REPLAY_GAP + [start - 512 + k for k in range(512)] * passes
        for position, index in enumerate(reads):
            if arrives(slot):
                discard.add(2 * slot + 1)
                live += 1
            valid.append(index is not None)
            first = index is not None and (position - REPLAY_GAP) % 512 == 0
            jump.append(dm.JUMP_PASS if first else dm.JUMP_NONE)
            replay.append(index is not None)
            if index is not None:
                order.append(index)
            slot += 1
        returns.append(len(order))
        mark = dm.JUMP_LIVE
    schedule = dm.Schedule(valid=valid, jump=jump, replay=replay, live_discard=discard,
                           settings=settings or {})
    return order, schedule, returns


def replay_run(offset_hz, replays, seed=2, rate="62.5", settings=None, symbols=6000, **changes):
    """Model trace of replays at a carrier offset, with the stream and schedule behind it."""
    params = read_params()
    pair_count = replays[-1][0] + 512 * replays[-1][1] + REPLAY_GAP + SWEEP_AFTER
    stream, pairs = sweep_stream(offset_hz, max(symbols, pair_count + 64), seed, rate)
    run_settings = dict(SWEEP_SETTINGS[offset_hz], **changes)
    if run_settings.get("profile") == "trained":
        run_settings["profile"] = read_hex("profile_trained.hex")
    order, schedule, returns = converter_replay_schedule(pair_count, replays, rate, settings)
    trace = dm.run([pairs[m] for m in order], schedule, taps=params["CASE_TAPS"], **run_settings)
    return trace, schedule, stream, order, returns, run_settings


def replay_lock(offset_hz, start, replays, seed=2, rate="62.5", symbols=6000):
    """Decision errors during and after each replay, against the quadrant held before the first."""
    trace, _, stream, order, returns, _ = replay_run(offset_hz, replays, seed, rate, symbols=symbols)
    return lock_results(trace, stream, order, returns, start, replays)


def lock_results(trace, stream, order, returns, start, replays):
    params = read_params()

    # Find the quadrant that the loop holds before the replay
    origin = np.array(order)
    sent = stream.symbols[np.maximum(origin - params["CASE_LABEL_DELAY"], 0)]
    decided = trace["d_i"] + 1j * trace["d_q"]
    before = np.arange(start - 256, start)
    misses = [int(np.sum(decided[before] != sent[before] * 1j ** q)) for q in range(4)]
    quadrant = int(np.argmin(misses))
    assert misses[quadrant] == 0, f"start {start}: loop not locked before the replay"
    wrong = (decided != sent * 1j ** quadrant) & (trace["suppressed"] == 0)

    # Measure the phase left at each return over its first decided symbols
    angle = np.angle((trace["f_i"] + 1j * trace["f_q"]) * np.conj(sent * 1j ** quadrant), deg=True)
    held = float(np.mean(angle[before]))
    results = []
    for (replay_start, _), resume in zip(replays, returns):
        passes_wrong = int(wrong[replay_start:resume].sum())
        after_wrong = int(wrong[resume:resume + SWEEP_AFTER].sum())
        step = float(np.mean(angle[resume + 4:resume + 12])) - held
        results.append((passes_wrong, after_wrong, step))
    return results


def sweep(offset_hz, passes, seed=2, rate="62.5", starts=SWEEP_STARTS):
    print(f"replay sweep: {offset_hz:+,} Hz, {passes} passes, {rate} MS/s, seed {seed}")
    failures = []
    largest = 0.0
    for start in starts:
        passes_wrong, after_wrong, step = replay_lock(offset_hz, start, [(start, passes)], seed, rate)[0]
        print(f"  start {start:,}: {passes_wrong} errors in the passes, {after_wrong} after the "
              f"return, phase at the return {step:+.2f} deg")
        largest = max(largest, abs(step))
        if passes_wrong or after_wrong:
            failures.append(start)
    print(f"  {len(failures)} of {len(starts)} runs with errors, largest phase at the return "
          f"{largest:.2f} deg")
    assert not failures, f"decision errors at start points {failures}"


@pytest.mark.parametrize("passes", (1, 2, 3))
@pytest.mark.parametrize("offset_hz", (1000, -1000, 10000, -10000))
def test_replay_sweep(offset_hz, passes):
    sweep(offset_hz, passes)


LONG_SWEEP = ([(offset, passes) for offset in (1000, -1000, 10000, -10000) for passes in (1, 2, 3)]
              + [(offset, passes) for offset in (1000, -1000, 10000, -10000) for passes in (8, 15)])


@pytest.mark.long
@pytest.mark.parametrize("rate", ("62.5", "75"))
@pytest.mark.parametrize("seed", (1, 2, 3))
@pytest.mark.parametrize("offset_hz,passes", LONG_SWEEP)
def test_replay_sweep_long(offset_hz, passes, seed, rate):
    sweep(offset_hz, passes, seed, rate)


def replay_slot(schedule):
    return schedule.jump.index(dm.JUMP_PASS)


@pytest.mark.parametrize("offset_hz", (1000, -1000, 10000, -10000))
def test_replay_before_first_block(offset_hz):
    print(f"replay: 3 passes soon after the core reset, {offset_hz:+,} Hz")
    for start in (512, 600, 767, 768, 800):
        trace, schedule, stream, order, returns, settings = replay_run(offset_hz, [(start, 3)])
        steps, corrections = check_jump_corrections(trace, schedule, settings)
        before = [cycle for cycle, _ in steps if cycle < 2 * replay_slot(schedule)]
        passes_wrong, after_wrong, step = lock_results(trace, stream, order, returns, start, [(start, 3)])[0]
        print(f"  start {start}: {len(before)} blocks before the replay, {corrections} corrections "
              f"checked, {passes_wrong} errors in the passes, {after_wrong} after the return, "
              f"phase at the return {step:+.2f} deg")
        assert corrections == 4


@pytest.mark.long
@pytest.mark.parametrize("rate", ("62.5", "75"))
@pytest.mark.parametrize("offset_hz", (1000, -1000, 10000, -10000))
def test_advance_accuracy(offset_hz, rate):
    print(f"advance: blocks against the carrier's step, {offset_hz:+,} Hz, {rate} MS/s, seeds 1 to 3")
    true_step = offset_hz / (SAMPLE_RATES[rate] / 2) * 2 ** 24
    errors = []
    for seed in (1, 2, 3):
        trace, schedule, _, _, _, settings = replay_run(offset_hz, [(11000, 1)], seed, rate, symbols=13000)
        errors += [value - true_step for _, value in advance_steps(trace, schedule, settings)[1:]]
    errors = np.array(errors)
    rms = float(np.sqrt(np.mean(errors ** 2)))
    print(f"  {errors.size} blocks, mean {errors.mean():+.1f} LSB, rms {rms:.1f} LSB, "
          f"largest {np.abs(errors).max():.1f} LSB")
    assert rms < 32 and np.abs(errors).max() < 100, "phase advance off the carrier's step"


def test_loop_disabled_replay():
    print("replay: loop disabled from 200 slots before the replay until 200 after the return")
    trace, schedule, _, _, returns, settings = replay_run(10000, [(2400, 3)])
    first = replay_slot(schedule)
    resume = int(trace["entry"][returns[0]]) // 2
    changes = {2 * (first - 200): {"loop_enable": False}, 2 * (resume + 200): {"loop_enable": True}}
    trace, schedule, _, _, _, settings = replay_run(10000, [(2400, 3)], settings=changes)
    steps, corrections = check_jump_corrections(trace, schedule, settings)
    held = (trace["entry"] > 2 * (first - 200) + 6) & (trace["entry"] + 10 < 2 * (resume + 200))
    print(f"  {corrections} jumps checked, theta held at {set(trace['theta'][held].tolist())}")
    assert len(set(trace["theta"][held].tolist())) == 1, "theta moved while the loop was disabled"
    assert steps and steps[0][0] < 2 * (first - 200), "no block completed before the loop was disabled"
    after = [cycle for cycle, _ in steps if cycle > 2 * (resume + 200)]
    assert after, "no block completed after the loop was enabled again"
    assert int(np.sum((trace["entry"] > 2 * (resume + 200)) & (trace["entry"] < after[0]))) >= 768, \
        "a block completed less than 768 updates after the loop was enabled again"


def test_setting_change_clears_block():
    print("advance: a gain change clears the block, a rewrite of the same value does not")
    trace, schedule, _, _, _, settings = replay_run(10000, [(4000, 1)])
    steps = advance_steps(trace, schedule, settings)
    middle = (steps[2][0] + steps[3][0]) // 2 | 1
    changes = {middle: {"kp_shift": 6}, middle + 2000: {"kp_shift": 5},
               steps[1][0] + 100: {"kp_shift": 5, "ki_shift": 10, "loop_enable": True}}
    trace, schedule, _, _, _, settings = replay_run(10000, [(4000, 1)], settings=changes)
    changed, corrections = check_jump_corrections(trace, schedule, settings)
    print(f"  {len(steps)} blocks before, {len(changed)} with the changes, {corrections} corrections checked")
    assert [cycle for cycle, _ in changed if cycle < middle] == [cycle for cycle, _ in steps if cycle < middle]
    for change in (middle, middle + 2000):
        later = [cycle for cycle, _ in changed if cycle > change]
        assert later and later[0] > change + 2 * 768, f"a block completed across the change at cycle {change}"


@pytest.mark.parametrize("offset_hz", (1000, -1000, 10000, -10000))
def test_second_replay(offset_hz):
    print(f"replay: a second 3-pass replay 520 pairs after the first return, {offset_hz:+,} Hz")
    failures = []
    for start in range(1800, 2461, 60):
        order, _, returns = converter_replay_schedule(start + 2048, [(start, 3)])
        second = order[returns[0]] + 520
        results = replay_lock(offset_hz, start, [(start, 3), (second, 3)], symbols=8000)
        passes_wrong, after_wrong, step = results[1]
        print(f"  start {start:,}: {after_wrong} errors after the second return, "
              f"phase there {step:+.2f} deg")
        if passes_wrong or after_wrong:
            failures.append(start)
    assert not failures, f"decision errors after the second replay at start points {failures}"
