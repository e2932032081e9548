"""Equalizer path reference model"""

import math
from dataclasses import dataclass, field

import numpy as np

ACC_SHIFT = 8
PHASE_MASK = 0xFFFFFF

JUMP_NONE = 0
JUMP_RESTART = 1
JUMP_PASS = 2
JUMP_LIVE = 3

# Block mean of the NCO phase step, used by the jump corrections
ADVANCE_SKIP = 256
ADVANCE_SHIFT = 9
ADVANCE_END = ADVANCE_SKIP + (1 << ADVANCE_SHIFT)
ADVANCE_DELAY = 2

# Settings that a schedule may change during a run
LOOP_SETTINGS = ("loop_enable", "kp_shift", "ki_shift")

# Rotation table of 2,048 steps a turn, each entry at the middle of its step
TABLE_STEPS = 2048
TABLE_SHIFT = 13
COS_TABLE = [math.floor(511 * math.cos(2 * math.pi * (t + 0.5) / TABLE_STEPS) + 0.5) for t in range(TABLE_STEPS)]
SIN_TABLE = [math.floor(511 * math.sin(2 * math.pi * (t + 0.5) / TABLE_STEPS) + 0.5) for t in range(TABLE_STEPS)]


def sat(bits, value):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def wrap(bits, value):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


# Pair and tap words

def pack_pair(s0, s1):
    """Pair word {s1_q, s1_i, s0_q, s0_i} from two (i, q) samples."""
    word = 0
    for position, part in enumerate((s0[0], s0[1], s1[0], s1[1])):
        word |= (part & 0x3FF) << (10 * position)
    return word


def unpack_pair(word):
    parts = [wrap(10, word >> (10 * position)) for position in range(4)]
    return (parts[0], parts[1]), (parts[2], parts[3])


def pairs_from_samples(samples_i, samples_q, start=0):
    """Pair consecutive samples from index start, earlier sample first."""
    pairs = []
    for n in range(start, len(samples_i) - 1, 2):
        pairs.append(((int(samples_i[n]), int(samples_q[n])),
                      (int(samples_i[n + 1]), int(samples_q[n + 1]))))
    return pairs


def tap_word(c_i, c_q):
    return ((c_q & 0xFFFF) << 16) | (c_i & 0xFFFF)


def tap_from_word(word):
    return wrap(16, word), wrap(16, word >> 16)


def centre_spike(taps):
    return [tap_word(1 << 14, 0) if k == taps // 2 else 0 for k in range(taps)]


# Slicer

def fold(z):
    return wrap(13, z)


def decide(f):
    return 2 * (f >> 9) + 1


def gray_label(d):
    index = (d + 15) // 2
    return index ^ (index >> 1)


# Demapper

def build_metric_table(label=gray_label):
    """Packed four-bit metrics of one dimension for every folded value -4096 to 4095."""
    candidates = np.arange(-17, 18, 2, dtype=np.int64)
    labels = np.array([label(15 if q == -17 else -15 if q == 17 else int(q)) for q in candidates])
    folded = np.arange(-4096, 4096, dtype=np.int64)
    distance = (folded[:, None] - 256 * candidates[None, :]) ** 2
    table = np.zeros(folded.size, dtype=np.int64)
    for bit in range(4):
        ones = ((labels >> bit) & 1) == 1
        nearest_zero = distance[:, ~ones].min(axis=1)
        nearest_one = distance[:, ones].min(axis=1)

        # Distances are in LSB squared, 2^16 to one symbol unit squared
        metric = np.clip((nearest_one - nearest_zero) // (2 << 16), -8, 7)
        table |= (metric & 0xF) << (4 * bit)
    return table.tolist()


METRIC_TABLE = build_metric_table()


def metric_word(f_i, f_q, table=METRIC_TABLE):
    return table[f_i + 4096] | (table[f_q + 4096] << 16)


def metric_nibbles(word):
    return [wrap(4, word >> (4 * position)) for position in range(8)]


# Configuration and schedule

@dataclass
class Config:
    taps: int = 12
    lms_enable: bool = True
    loop_enable: bool = True
    mu_shift: int = 6
    kp_shift: int = 6
    ki_shift: int = 12
    profile: list | None = None
    regressor_offsets: tuple = (8, 6)


@dataclass
class Schedule:
    """Slot s spans core cycles 2s and 2s+1, and its pair enters at the end of 2s+1.

    settings maps a cycle to new values of loop_enable, kp_shift or ki_shift,
    written at the end of that cycle.
    """
    valid: list
    jump: list
    replay: list
    live_discard: set = field(default_factory=set)
    load_writes: dict = field(default_factory=dict)
    save_active: set = field(default_factory=set)
    settings: dict = field(default_factory=dict)

    @classmethod
    def from_valid(cls, valid, first_jump=JUMP_RESTART):
        valid = [bool(v) for v in valid]
        jump = [JUMP_NONE] * len(valid)
        if True in valid:
            jump[valid.index(True)] = first_jump
        return cls(valid=valid, jump=jump, replay=[False] * len(valid))

    @classmethod
    def full_rate(cls, pair_count, first_jump=JUMP_RESTART):
        return cls.from_valid([True] * pair_count, first_jump)


TRACE_FIELDS = (
    "slot", "entry", "jump", "replay", "suppressed", "bubbles",
    "y_i", "y_q", "theta", "table_index", "z_i", "z_q", "f_i", "f_q",
    "d_i", "d_q", "e_i", "e_q", "p", "u_i", "u_q", "metric", "metric_valid",
    "tap_written", "loop_written", "power", "theta_after", "freq", "advance",
)


class Equalizer:
    """Equalizer path run by absolute core cycle."""

    def __init__(self, config):
        self.config = config
        taps = config.taps
        self.line_i = [0] * (taps + 8)
        self.line_q = [0] * (taps + 8)
        self.acc_i = [0] * taps
        self.acc_q = [0] * taps
        profile = config.profile if config.profile is not None else centre_spike(taps)
        for k, word in enumerate(profile[:taps]):
            c_i, c_q = tap_from_word(word)
            self.acc_i[k] = c_i << ACC_SHIFT
            self.acc_q[k] = c_q << ACC_SHIFT
        self.theta = 0
        self.freq = 0
        self.power = 0
        self.return_sum = 0
        self.advance = 0
        self.advance_valid = False
        self.advance_sum = 0
        self.advance_count = 0
        self.advance_pending = {}
        self.settings = {name: getattr(config, name) for name in LOOP_SETTINGS}
        self.suppress_left = 0

    def taps(self):
        return [a >> ACC_SHIFT for a in self.acc_i], [a >> ACC_SHIFT for a in self.acc_q]

    def profile(self):
        c_i, c_q = self.taps()
        return [tap_word(i, q) for i, q in zip(c_i, c_q)]

    def run(self, pairs, schedule):
        pairs = [unpack_pair(p) if isinstance(p, int) else p for p in pairs]
        slots = len(schedule.valid)
        if sum(1 for v in schedule.valid if v) > len(pairs):
            raise ValueError("schedule carries more pairs than given")

        symbols = []
        at_products = {}
        at_rotation = {}
        at_gains = {}
        at_update = {}
        pair_index = 0
        previous = dict(self.settings)
        for cycle in range(2 * slots + 12):
            slot, phase = divmod(cycle, 2)

            # Read stage inputs during this cycle
            for symbol in at_products.pop(cycle, ()):
                self._products(symbol)
            jump = JUMP_NONE
            correction = None
            for symbol in at_rotation.pop(cycle, ()):
                jump = symbol["jump"]
                correction = self._rotation(symbol)
            for symbol in at_gains.pop(cycle, ()):
                symbol["gains"] = (self.settings["kp_shift"], self.settings["ki_shift"])
            update = None
            for symbol in at_update.pop(cycle, ()):
                update = self._update(symbol, schedule, cycle)
            unit = self._correction_unit()
            changed = self.settings != previous
            previous = dict(self.settings)

            # Write registers at the end of this cycle
            if correction is not None:
                self.theta = (self.theta + correction) & PHASE_MASK
            if jump == JUMP_LIVE:
                self.return_sum = 0
            if cycle in schedule.live_discard:
                self.return_sum = wrap(24, self.return_sum + unit)
            if update is not None:
                self._write_update(update, cycle)

            # Clear the advance block on a jump, a tap load or a setting change
            if jump != JUMP_NONE or cycle in schedule.load_writes or changed:
                self.advance_sum = 0
                self.advance_count = 0
                self.advance_pending = {}
            elif cycle in self.advance_pending:
                self._count_advance(self.advance_pending.pop(cycle))
            for index, data in schedule.load_writes.get(cycle, ()):
                c_i, c_q = tap_from_word(data)
                self.acc_i[index] = c_i << ACC_SHIFT
                self.acc_q[index] = c_q << ACC_SHIFT
            self.settings.update(schedule.settings.get(cycle, {}))
            if update is not None:
                record = update["record"]
                record["power"] = self.power
                record["theta_after"] = self.theta
                record["freq"] = self.freq
                record["advance"] = self.advance
                record["acc"] = (list(self.acc_i), list(self.acc_q))

            # Shift a pair into the delay line
            if phase == 1 and slot < slots and schedule.valid[slot]:
                s0, s1 = pairs[pair_index]
                pair_index += 1
                self.line_i = [s1[0], s0[0]] + self.line_i[:-2]
                self.line_q = [s1[1], s0[1]] + self.line_q[:-2]
                symbol = self._enter(len(symbols), slot, cycle, schedule)
                symbols.append(symbol)
                at_products.setdefault(cycle + 2, []).append(symbol)
                at_rotation.setdefault(cycle + 4, []).append(symbol)
                at_gains.setdefault(cycle + 8, []).append(symbol)
                at_update.setdefault(cycle + 9, []).append(symbol)

        return self._trace(symbols)

    def _enter(self, index, slot, cycle, schedule):
        taps = self.config.taps
        jump = schedule.jump[slot]
        if jump != JUMP_NONE:
            self.suppress_left = taps // 2 - 1
        suppressed = self.suppress_left > 0
        if suppressed:
            self.suppress_left -= 1

        # Count bubbles in the four slots after entry
        bubbles = 0
        for later in range(slot + 1, slot + 5):
            if later >= len(schedule.valid) or not schedule.valid[later]:
                bubbles += 1

        return {
            "index": index, "slot": slot, "entry": cycle, "jump": jump,
            "replay": bool(schedule.replay[slot]), "suppressed": suppressed, "bubbles": bubbles,
            "window": (self.line_i[:taps], self.line_q[:taps]),
        }

    def _products(self, record):
        window_i, window_q = record["window"]
        sum_i = 0
        sum_q = 0
        for k in range(self.config.taps):
            c_i = self.acc_i[k] >> ACC_SHIFT
            c_q = self.acc_q[k] >> ACC_SHIFT
            sum_i += c_i * window_i[k] - c_q * window_q[k]
            sum_q += c_i * window_q[k] + c_q * window_i[k]
        record["y_i"] = sat(16, sum_i >> 10)
        record["y_q"] = sat(16, sum_q >> 10)

    def _rotation(self, record):
        config = self.config

        # Add the jump correction for the new sample time
        correction = None
        if self.settings["loop_enable"]:
            if record["jump"] == JUMP_PASS:
                correction = (-512 * self._correction_unit()) & PHASE_MASK
            elif record["jump"] == JUMP_LIVE:
                correction = self.return_sum & PHASE_MASK
        theta = self.theta
        if correction is not None:
            theta = (theta + correction) & PHASE_MASK
        index = theta >> TABLE_SHIFT
        cosine = COS_TABLE[index]
        sine = SIN_TABLE[index]

        # Rotate, fold and slice
        y_i = record["y_i"]
        y_q = record["y_q"]
        z_i = sat(16, (y_i * cosine + y_q * sine) >> 9)
        z_q = sat(16, (y_q * cosine - y_i * sine) >> 9)
        f_i = fold(z_i)
        f_q = fold(z_q)
        d_i = decide(f_i)
        d_q = decide(f_q)
        e_i = f_i - 256 * d_i
        e_q = f_q - 256 * d_q

        # Rotate the error back and scale by mu
        b_i = (e_i * cosine - e_q * sine) >> 9
        b_q = (e_q * cosine + e_i * sine) >> 9
        record.update(
            theta=theta, table_index=index, z_i=z_i, z_q=z_q, f_i=f_i, f_q=f_q,
            d_i=d_i, d_q=d_q, e_i=e_i, e_q=e_q, p=e_q * d_i - e_i * d_q,
            u_i=sat(8, (-b_i) >> config.mu_shift), u_q=sat(8, (-b_q) >> config.mu_shift),
            metric=metric_word(f_i, f_q),
        )
        return correction

    def _update(self, record, schedule, cycle):
        config = self.config
        record["metric_valid"] = not record["replay"] and not record["suppressed"]
        record["tap_written"] = False
        record["loop_written"] = False
        if record["suppressed"]:
            return {"record": record, "active": False}

        # Drop the tap update on two bubbles, a running save, or a load write in cycles 2 to 9
        tap_write = config.lms_enable and record["bubbles"] < 2
        if cycle in schedule.save_active:
            tap_write = False
        entry = record["entry"]
        for load_cycle in range(entry + 2, entry + 10):
            if load_cycle in schedule.load_writes:
                tap_write = False
        return {"record": record, "active": True, "tap_write": tap_write,
                "loop_write": self.settings["loop_enable"]}

    def _write_update(self, update, cycle):
        config = self.config
        record = update["record"]
        if not update["active"]:
            return

        e_i = record["e_i"]
        e_q = record["e_q"]
        self.power = (self.power - (self.power >> 8) + e_i * e_i + e_q * e_q) & 0x3FFFFFF

        if update["loop_write"]:
            kp_shift, ki_shift = record["gains"]
            gain = wrap(24, record["p"] << 6)
            step = wrap(24, self.freq + (gain >> kp_shift))
            self.theta = (self.theta + step) & PHASE_MASK
            self.freq = wrap(24, self.freq + (gain >> ki_shift))
            record["loop_written"] = True
            if not record["replay"]:
                self.advance_pending[cycle + ADVANCE_DELAY] = step

        if update["tap_write"]:
            offset = config.regressor_offsets[record["bubbles"]]
            u_i = record["u_i"]
            u_q = record["u_q"]
            for k in range(config.taps):
                r_i = self.line_i[k + offset]
                r_q = self.line_q[k + offset]
                self.acc_i[k] = sat(24, self.acc_i[k] + u_i * r_i + u_q * r_q)
                self.acc_q[k] = sat(24, self.acc_q[k] + u_q * r_i - u_i * r_q)
            record["tap_written"] = True

    def _correction_unit(self):
        """Phase advance a symbol for the jump corrections, the frequency until a block completes."""
        return self.advance if self.advance_valid else self.freq

    def _count_advance(self, step):
        """Add a live symbol's phase step to the block, skipping the first steps after a clear."""
        if self.advance_count >= ADVANCE_SKIP:
            self.advance_sum += step
        self.advance_count += 1
        if self.advance_count == ADVANCE_END:
            self.advance = self.advance_sum >> ADVANCE_SHIFT
            self.advance_valid = True
            self.advance_sum = 0
            self.advance_count = ADVANCE_SKIP

    def _trace(self, records):
        trace = {name: np.array([int(record.get(name, 0)) for record in records], dtype=np.int64)
                 for name in TRACE_FIELDS}
        taps = self.config.taps
        for name, part in (("acc_i", 0), ("acc_q", 1)):
            trace[name] = np.array([record["acc"][part] for record in records],
                                   dtype=np.int64).reshape(-1, taps)
        trace["tap_i"] = trace["acc_i"] >> ACC_SHIFT
        trace["tap_q"] = trace["acc_q"] >> ACC_SHIFT
        return trace


def run(pairs, schedule=None, **settings):
    """Run the equalizer on pairs at one pair a slot, or on the given schedule."""
    config = Config(**settings)
    if schedule is None:
        schedule = Schedule.full_rate(len(pairs))
    equalizer = Equalizer(config)
    trace = equalizer.run(pairs, schedule)
    trace["final_profile"] = equalizer.profile()
    trace["final_power"] = equalizer.power
    return trace
