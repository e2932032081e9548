"""Replay loss flag reference"""

FIFO_OVERFLOW = 0
TIMING_LOST = 1
CMD_DROPPED = 2
METRIC_DROP = 3
REPLAY_LOST = 4
REPLAY_BUSY = 8
RECORD_FULL = 9

# Snapshot fields and the sticky bit that each one sets when it changes
SNAPSHOT_BITS = {
    "overflows": FIFO_OVERFLOW,
    "timing": TIMING_LOST,
    "metric_drops": METRIC_DROP,
    "replay_toggle": REPLAY_LOST,
}

RELEASES = ("1.0", "1.1", "2.0")


class ReplayFlag:
    """STATUS sticky bits and irq, driven by core_clk and hclk events.

    A core event takes one core_clk cycle as the core sees it, so a FIFO drop
    falls in the cycle in which the core counts it. Each call of hclk_cycle is
    one hclk edge, and the events passed to it are those that the slave takes
    at that edge, where a set wins over a write of 1. Reading status between
    two calls reads in the cycle between the two edges. A snapshot taken while
    a command waits for its acknowledge was requested before it, so it leaves
    the level bits alone.

    A core reset is two events: core_reset_enter clears the core and its
    answer mark, and core_reset_seen is edge R, at which the slave sees it.
    Snapshots and acknowledges between them are those that the slave takes in
    the cycles before R.

    release picks the rules. In 1.1 an answer without the mark still loads the
    counts and levels and sets the count bits, a core reset clears the
    acknowledge's payload, and the replay level reaches the reset rule one edge
    after it is taken. 1.0 has no REPLAY_LOST.

    A sticky bit shows from the edge whose events set it. The RTL shows
    CMD_DROPPED one edge later, at R + 1, and so did release 1.1 with the
    REPLAY_LOST of a core reset.
    """

    def __init__(self, release="2.0"):
        if release not in RELEASES:
            raise ValueError(f"release must be one of {RELEASES}")
        self.release = release
        self.sticky_mask = 0x0F if release == "1.0" else 0x1F
        self.sticky = 0
        self.irq_enable = 0
        self.replay_busy = False
        self.record_full_seen = False
        self.reference = None
        self.response = None
        self.rx_in_reset = False
        self.core_in_reset = False
        self.command_pending = False
        self.command_refused = False
        self.command_levels = (False, False)
        self.replay_seen = False
        self.replay_hold = False
        self._clear_core()

    def _clear_core(self):
        self.replaying = False
        self.lost = False
        self.record_full = False
        self.counts = dict.fromkeys(SNAPSHOT_BITS, 0)

    # Bus side

    @property
    def status(self):
        return self.sticky | self.replay_busy << REPLAY_BUSY | self.record_full_seen << RECORD_FULL

    @property
    def replay_lost(self):
        return bool(self.status >> REPLAY_LOST & 1)

    @property
    def irq(self):
        return bool(self.sticky & self.irq_enable)

    @property
    def count_registers(self):
        """FIFO_OVERFLOWS and METRIC_DROPS as the slave shows them."""
        shown = self.reference or dict.fromkeys(SNAPSHOT_BITS, 0)
        return {"overflows": shown["overflows"], "metric_drops": shown["metric_drops"]}

    def hclk_cycle(self, snapshot=False, acknowledge=False, core_reset_seen=False,
                   status_write=None, irq_enable_write=None):
        sets = 0

        # Release 1.1 carries the level into the reset rule one edge late
        seen_late = self.replay_seen if self.replay_hold else self.replay_busy

        if snapshot:
            sets |= self._take_snapshot()
        if acknowledge:
            self._take_acknowledge()

        if core_reset_seen:
            level = seen_late if self.release == "1.1" else self.replay_busy
            if level:
                sets |= 1 << REPLAY_LOST
            if self.command_pending:
                sets |= 1 << CMD_DROPPED
                self.command_pending = False
                self.response = "ERROR"
            self.replay_busy = False
            self.record_full_seen = False
            self.reference = None
            self.replay_seen = False
            self.replay_hold = False
            self.core_in_reset = False
        else:
            self.replay_hold = self.replay_hold or (snapshot and self.core_in_reset)
            self.replay_seen = seen_late

        clears = 0 if status_write is None else status_write
        self.sticky = (self.sticky & ~clears | sets) & self.sticky_mask
        if irq_enable_write is not None:
            self.irq_enable = irq_enable_write & self.sticky_mask

    def _take_snapshot(self):
        answered = not self.core_in_reset
        if not answered and self.release == "2.0":
            return 0
        sets = 0
        values = dict(self.counts)
        if self.reference is not None:
            for name, bit in SNAPSHOT_BITS.items():
                if bit == REPLAY_LOST and not answered:
                    continue
                if values[name] != self.reference[name]:
                    sets |= 1 << bit
        self.reference = values
        if not self.command_pending:
            self.replay_busy = self.replaying
            self.record_full_seen = self.record_full
        return sets

    def _take_acknowledge(self):
        if not self.command_pending:
            return
        refused = self.command_refused
        levels = self.command_levels
        if self.core_in_reset and self.release != "2.0":
            refused = False
            levels = (False, False)
        self.command_pending = False
        self.response = "ERROR" if refused else "OKAY"
        self.replay_busy, self.record_full_seen = levels

    def snapshot(self, count=1):
        for _ in range(count):
            self.hclk_cycle(snapshot=True)

    def write_status(self, value):
        self.hclk_cycle(status_write=value)

    def write_irq_enable(self, value):
        self.hclk_cycle(irq_enable_write=value)

    def read_irq_enable(self):
        return self.irq_enable

    def hresetn(self):
        """Reset the bus side. The core runs on, and a pending command completes there unseen."""
        self.sticky = 0
        self.irq_enable = 0
        self.replay_busy = False
        self.record_full_seen = False
        self.reference = None
        self.replay_seen = False
        self.replay_hold = False
        if self.command_pending:
            self.command_pending = False
            self.response = None

    # Core side

    def core_cycle(self, replaying, overflow=False, rx_in_reset=None):
        if rx_in_reset is not None:
            if rx_in_reset and not self.rx_in_reset:
                self.counts["timing"] += 1
                if not replaying:
                    self.record_full = False
            self.rx_in_reset = rx_in_reset
        if replaying and not self.replaying:
            self.lost = False
        if replaying and (overflow or self.rx_in_reset):
            self.lost = True
        if self.replaying and not replaying:
            if self.lost:
                self.counts["replay_toggle"] ^= 1
            self.lost = False
            self.record_full = False
        self.replaying = replaying
        if overflow:
            self.counts["overflows"] = (self.counts["overflows"] + 1) & 0xFF

    def start_replay(self):
        self.core_cycle(True)

    def end_replay(self):
        self.core_cycle(False)

    def fifo_overflow(self):
        self.core_cycle(self.replaying, overflow=True)

    def metric_drop(self):
        self.counts["metric_drops"] = (self.counts["metric_drops"] + 1) & 0xFFFF

    def fill_record(self):
        if not self.replaying and not self.rx_in_reset:
            self.record_full = True

    def rx_reset(self, asserted):
        """Change the core's view of the rx_fclk domain reset, taking one core cycle."""
        self.core_cycle(self.replaying, rx_in_reset=asserted)

    def replay_command(self, rx_in_reset=None, wait=False):
        """Write REPLAY: refused, or the replay starts and the acknowledge is on its way.

        rx_in_reset gives the core's view of the rx_fclk domain in the replay's
        first cycle. A refused command ends with ERROR at once, unless wait is
        set, in which case its acknowledge is on its way like that of an
        accepted one.
        """
        refused = self.replaying or not self.record_full
        if refused and not wait:
            self.response = "ERROR"
            return self.response
        if not refused:
            self.core_cycle(True, rx_in_reset=rx_in_reset)
        self.command_pending = True
        self.command_refused = refused
        self.command_levels = (self.replaying, self.record_full)
        self.response = None
        return "PENDING"

    def acknowledge(self):
        """End the command's transfer with the level bits that it leaves."""
        self.hclk_cycle(acknowledge=True)
        return self.response

    def core_reset_enter(self):
        """Assert core_rst_n: the core clears, and the slave has not seen it yet."""
        self._clear_core()
        self.core_in_reset = True

    def core_reset_seen(self, **events):
        """Edge R: the slave sees the core reset, with whatever else it takes at that edge."""
        self.hclk_cycle(core_reset_seen=True, **events)

    def core_reset(self, status_write=None):
        """Pulse core_rst_n, and let the slave see it at the next edge."""
        self.core_reset_enter()
        self.core_reset_seen(status_write=status_write)

    def run_replay(self, cycles=4, overflow_at=None, rx_reset_at=None):
        """Replay for a number of core cycles, with an optional drop or rx_fclk reset in one of them."""
        for cycle in range(cycles):
            rx_in_reset = None
            if rx_reset_at is not None and cycle == rx_reset_at:
                rx_in_reset = True
            elif rx_reset_at is not None and cycle == rx_reset_at + 1:
                rx_in_reset = False
            self.core_cycle(True, overflow=cycle == overflow_at, rx_in_reset=rx_in_reset)
        self.end_replay()
