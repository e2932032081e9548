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


class ReplayFlag:
    """STATUS sticky bits and irq, driven by core_clk and hclk events.

    A core event takes one core_clk cycle as the core sees it, so a FIFO drop
    falls in the cycle in which the core counts it. Events passed to
    hclk_cycle together fall in one hclk cycle, where a set wins over a write
    of 1. A snapshot taken while a command waits for its acknowledge was
    requested before it, so it leaves the level bits alone.
    """

    def __init__(self, release="1.1"):
        self.sticky_mask = 0x1F if release != "1.0" else 0x0F
        self.sticky = 0
        self.irq_enable = 0
        self.replay_busy = False
        self.record_full_seen = False
        self.reference = None
        self.response = None
        self.rx_in_reset = False
        self.command_pending = False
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

    def hclk_cycle(self, snapshot=False, core_reset_seen=False, status_write=None, irq_enable_write=None):
        sets = 0
        if core_reset_seen:
            if self.replay_busy:
                sets |= 1 << REPLAY_LOST
            if self.command_pending:
                sets |= 1 << CMD_DROPPED
                self.command_pending = False
                self.response = "ERROR"
            self.replay_busy = False
            self.record_full_seen = False
            self.reference = None
        if snapshot:
            sets |= self._take_snapshot()
        clears = 0 if status_write is None else status_write
        self.sticky = (self.sticky & ~clears | sets) & self.sticky_mask
        if irq_enable_write is not None:
            self.irq_enable = irq_enable_write & self.sticky_mask

    def _take_snapshot(self):
        sets = 0
        values = dict(self.counts)
        if self.reference is not None:
            for name, bit in SNAPSHOT_BITS.items():
                if values[name] != self.reference[name]:
                    sets |= 1 << bit
        self.reference = values
        if not self.command_pending:
            self.replay_busy = self.replaying
            self.record_full_seen = self.record_full
        return sets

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

    def replay_command(self, rx_in_reset=None):
        """Write REPLAY: refused, or the replay starts and the acknowledge is on its way.

        rx_in_reset gives the core's view of the rx_fclk domain in the replay's first cycle.
        """
        if self.replaying or not self.record_full:
            self.response = "ERROR"
            return self.response
        self.core_cycle(True, rx_in_reset=rx_in_reset)
        self.command_pending = True
        self.response = None
        return "PENDING"

    def acknowledge(self):
        """End the REPLAY transfer with the level bits that the command leaves."""
        if self.command_pending:
            self.command_pending = False
            self.response = "OKAY"
            self.replay_busy = self.replaying
            self.record_full_seen = self.record_full
        return self.response

    def core_reset(self, status_write=None):
        """Pulse core_rst_n: the core clears, and the slave sees it in one hclk cycle."""
        self._clear_core()
        self.hclk_cycle(core_reset_seen=True, status_write=status_write)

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
