"""Replay loss flag checks"""

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import replay_flag as rf  # noqa: E402

LOST = 1 << rf.REPLAY_LOST
OTHER_STICKY = 0x0F


def started():
    """Flag past its first snapshot, with a full record and the bit enabled."""
    flag = rf.ReplayFlag()
    flag.snapshot()
    flag.fill_record()
    flag.write_irq_enable(LOST)
    return flag


def lost_replay(flag):
    assert flag.replay_command() == "PENDING"
    flag.acknowledge()
    flag.fifo_overflow()
    flag.end_replay()
    flag.snapshot()


# STATUS and IRQ_ENABLE rows

def test_status_bit_is_sticky_and_write_one_to_clear():
    flag = started()
    lost_replay(flag)
    assert flag.replay_lost
    flag.snapshot(5)
    for value in (0, OTHER_STICKY, 0xF00, 0xFFFF_FFEF):
        flag.write_status(value)
        assert flag.replay_lost, hex(value)
    flag.write_status(LOST)
    assert not flag.replay_lost
    flag.snapshot(5)
    assert not flag.replay_lost


def test_irq_enable_has_five_bits():
    flag = rf.ReplayFlag()
    flag.write_irq_enable(0xFFFF_FFFF)
    assert flag.read_irq_enable() == 0x1F


def test_irq_needs_enable_bit_4():
    flag = started()
    flag.write_irq_enable(OTHER_STICKY)
    lost_replay(flag)
    flag.write_status(OTHER_STICKY)
    assert flag.status & 0x1F == LOST
    assert not flag.irq
    flag.write_irq_enable(LOST)
    assert flag.irq
    flag.write_status(LOST)
    assert not flag.irq


def test_sticky_set_in_cycle_of_write_stays_set():
    flag = started()
    assert flag.replay_command() == "PENDING"
    flag.core_reset(status_write=0x1F)
    assert flag.status >> rf.CMD_DROPPED & 1
    assert flag.response == "ERROR"


def test_release_1_0_ignores_bit_4():
    flag = rf.ReplayFlag(release="1.0")
    flag.snapshot()
    flag.fill_record()
    flag.write_irq_enable(0xFFFF_FFFF)
    assert flag.read_irq_enable() == 0x0F
    lost_replay(flag)
    assert not flag.replay_lost
    assert flag.status & 0x1F == 1 << rf.FIFO_OVERFLOW


# Status snapshot

def test_replay_busy_from_the_acknowledge():
    flag = started()
    assert flag.replay_command() == "PENDING"
    assert not flag.status >> rf.REPLAY_BUSY & 1
    assert flag.acknowledge() == "OKAY"
    assert flag.status >> rf.REPLAY_BUSY & 1
    flag.core_reset()
    assert flag.replay_lost


def test_first_snapshot_after_hresetn():
    flag = started()
    lost_replay(flag)
    flag.fifo_overflow()
    assert flag.counts["replay_toggle"] == 1
    flag.hresetn()
    flag.snapshot(3)
    assert flag.status & 0x1F == 0


# Replay loss flag

def test_fifo_drop_during_replay_is_lost():
    flag = started()
    flag.run_replay(cycles=6, overflow_at=3)
    flag.snapshot()
    assert flag.replay_lost
    assert flag.irq
    assert flag.status >> rf.FIFO_OVERFLOW & 1


def test_rx_reset_during_replay_is_lost():
    flag = started()
    flag.run_replay(cycles=6, rx_reset_at=2)
    flag.snapshot()
    assert flag.replay_lost
    assert flag.status >> rf.TIMING_LOST & 1


def test_clean_replay_leaves_flag_clear():
    flag = started()
    flag.run_replay(cycles=6)
    flag.snapshot(3)
    assert not flag.replay_lost
    assert not flag.irq


def test_drops_outside_the_replay_do_not_count():
    flag = started()
    flag.fifo_overflow()
    flag.rx_reset(True)
    flag.rx_reset(False)
    flag.snapshot()
    flag.write_status(0x1F)
    flag.fill_record()
    flag.run_replay(cycles=6)
    flag.fifo_overflow()
    flag.snapshot(3)
    assert flag.status >> rf.FIFO_OVERFLOW & 1
    assert not flag.replay_lost


def test_flag_set_by_the_snapshot_that_shows_the_end():
    flag = started()
    flag.start_replay()
    flag.snapshot()
    flag.fifo_overflow()
    flag.snapshot()
    assert flag.status >> rf.REPLAY_BUSY & 1
    assert not flag.replay_lost
    flag.end_replay()
    assert not flag.replay_lost
    flag.snapshot()
    assert flag.replay_lost
    assert not flag.status >> rf.REPLAY_BUSY & 1


def test_each_lost_replay_sets_the_flag():
    flag = started()
    for replay in range(3):
        flag.fill_record()
        flag.run_replay(cycles=6, overflow_at=replay + 1)
        flag.snapshot()
        assert flag.replay_lost, replay
        flag.write_status(LOST)


def test_core_reset_ends_the_replay_and_sets_at_once():
    flag = started()
    flag.start_replay()
    flag.snapshot()
    flag.core_reset()
    assert flag.replay_lost
    assert not flag.replaying
    assert not flag.status >> rf.CMD_DROPPED & 1


def test_usage_procedure():
    for overflow_at in (None, 2):
        flag = started()
        flag.write_status(LOST)
        assert flag.replay_command() == "PENDING"
        assert flag.acknowledge() == "OKAY"
        for cycle in range(6):
            flag.core_cycle(True, overflow=cycle == overflow_at)
            flag.snapshot()
            assert flag.status >> rf.REPLAY_BUSY & 1
        flag.end_replay()
        flag.snapshot()
        assert not flag.status >> rf.REPLAY_BUSY & 1
        assert flag.replay_lost == (overflow_at is not None)


# Where requests meet

def test_set_wins_over_a_clear_in_the_same_cycle():
    flag = started()
    flag.start_replay()
    flag.fifo_overflow()
    flag.end_replay()
    flag.hclk_cycle(snapshot=True, status_write=LOST)
    assert flag.replay_lost

    flag = started()
    flag.start_replay()
    flag.snapshot()
    flag.core_reset(status_write=LOST)
    assert flag.replay_lost


def test_core_reset_while_replay_busy_reads_1():
    flag = started()
    assert flag.replay_command() == "PENDING"
    flag.acknowledge()
    assert flag.status >> rf.REPLAY_BUSY & 1
    flag.core_reset()
    assert flag.replay_lost
    assert not flag.replaying
    assert flag.response == "OKAY"


def test_core_reset_before_the_replay_acknowledge():
    flag = started()
    assert flag.replay_command() == "PENDING"
    flag.core_cycle(True)
    flag.snapshot()
    assert not flag.status >> rf.REPLAY_BUSY & 1
    flag.core_reset()
    assert flag.response == "ERROR"
    assert flag.status >> rf.CMD_DROPPED & 1
    assert not flag.replay_lost
    flag.snapshot(3)
    assert not flag.replay_lost


def test_hresetn_during_a_replay():
    # lost replay that ends after the first snapshot after the release
    flag = started()
    flag.start_replay()
    flag.snapshot()
    flag.fifo_overflow()
    flag.write_irq_enable(LOST)
    flag.hresetn()
    assert flag.status & 0x1F == 0
    assert flag.read_irq_enable() == 0
    flag.snapshot()
    assert flag.replaying
    assert flag.status >> rf.REPLAY_BUSY & 1
    flag.end_replay()
    flag.snapshot()
    assert flag.replay_lost

    # lost replay that ends before it
    flag = started()
    flag.start_replay()
    flag.fifo_overflow()
    flag.hresetn()
    flag.end_replay()
    flag.snapshot(3)
    assert not flag.replay_lost


def test_first_snapshot_after_a_core_reset():
    flag = started()
    lost_replay(flag)
    assert flag.counts["replay_toggle"] == 1
    flag.write_status(0x1F)
    flag.core_reset()
    assert not flag.replay_lost
    flag.snapshot()
    assert flag.status & 0x1F == 0
    flag.snapshot(3)
    assert flag.status & 0x1F == 0


def test_refused_replay_leaves_the_flag():
    flag = started()
    lost_replay(flag)
    assert not flag.record_full
    assert flag.replay_command() == "ERROR"
    flag.snapshot(3)
    assert flag.replay_lost
    flag.write_status(LOST)
    assert flag.replay_command() == "ERROR"
    flag.snapshot(3)
    assert not flag.replay_lost
    assert not flag.replaying

    flag.fill_record()
    assert flag.replay_command() == "PENDING"
    flag.acknowledge()
    assert flag.replay_command() == "ERROR"
    flag.end_replay()
    flag.snapshot(3)
    assert not flag.replay_lost


def test_fifo_drop_in_the_last_cycle():
    flag = started()
    flag.run_replay(cycles=6, overflow_at=5)
    flag.snapshot()
    assert flag.replay_lost

    flag = started()
    flag.run_replay(cycles=6)
    flag.fifo_overflow()
    flag.snapshot()
    assert not flag.replay_lost
    assert flag.status >> rf.FIFO_OVERFLOW & 1


def test_replay_during_rx_reset_is_refused():
    flag = started()
    lost_replay(flag)
    flag.fill_record()
    flag.rx_reset(True)
    flag.snapshot()
    assert not flag.status >> rf.RECORD_FULL & 1
    assert flag.replay_command() == "ERROR"
    flag.rx_reset(False)
    flag.snapshot(3)
    assert flag.replay_lost
    assert not flag.replaying


# Answers and acknowledges near a core reset

COUNT_BITS = 1 << rf.FIFO_OVERFLOW | 1 << rf.TIMING_LOST | 1 << rf.METRIC_DROP


def counted(release="2.0"):
    """Flag past a snapshot that shows nonzero counts, with every sticky bit cleared."""
    flag = rf.ReplayFlag(release)
    flag.snapshot()
    flag.fifo_overflow()
    flag.metric_drop()
    flag.rx_reset(True)
    flag.rx_reset(False)
    flag.snapshot()
    flag.write_status(0x1F)
    flag.fill_record()
    return flag


def test_unmarked_answer_sets_no_count_bit():
    flag = counted()
    flag.core_reset_enter()
    flag.snapshot(2)
    assert flag.status & 0x1F == 0
    assert flag.count_registers == {"overflows": 1, "metric_drops": 1}
    flag.core_reset_seen()
    assert flag.count_registers == {"overflows": 0, "metric_drops": 0}
    flag.snapshot(4)
    assert flag.status & 0x1F == 0


def test_release_1_1_sets_count_bits_on_an_unmarked_answer():
    flag = counted("1.1")
    flag.core_reset_enter()
    flag.snapshot()
    assert flag.status & 0x1F == COUNT_BITS
    assert flag.count_registers == {"overflows": 0, "metric_drops": 0}


def test_unmarked_answer_keeps_the_replay_level():
    flag = counted()
    assert flag.replay_command() == "PENDING"
    assert flag.acknowledge() == "OKAY"
    flag.snapshot()
    flag.core_reset_enter()
    flag.snapshot(2)
    assert flag.status >> rf.REPLAY_BUSY & 1
    assert not flag.replay_lost
    flag.core_reset_seen()
    assert not flag.status >> rf.REPLAY_BUSY & 1
    assert flag.replay_lost


def test_release_1_1_shows_a_reset_replay_as_good_for_a_cycle():
    flag = counted("1.1")
    assert flag.replay_command() == "PENDING"
    flag.acknowledge()
    flag.snapshot()
    flag.core_reset_enter()
    flag.snapshot()
    assert not flag.status >> rf.REPLAY_BUSY & 1
    assert not flag.replay_lost
    flag.core_reset_seen()
    assert flag.replay_lost


def test_replay_transfer_ending_before_r():
    flag = counted()
    assert flag.replay_command() == "PENDING"
    flag.core_reset_enter()
    assert flag.acknowledge() == "OKAY"
    assert flag.status >> rf.REPLAY_BUSY & 1
    flag.core_reset_seen()
    assert flag.replay_lost
    assert not flag.status >> rf.CMD_DROPPED & 1


def test_replay_transfer_ending_at_r():
    for release, lost in (("2.0", True), ("1.1", False)):
        flag = counted(release)
        assert flag.replay_command() == "PENDING"
        flag.core_reset_enter()
        flag.core_reset_seen(acknowledge=True)
        assert flag.response == "OKAY", release
        assert flag.replay_lost == lost, release
        assert not flag.status >> rf.CMD_DROPPED & 1, release
        assert not flag.status >> rf.REPLAY_BUSY & 1, release


def test_release_1_1_takes_a_cleared_acknowledge():
    flag = counted("1.1")
    assert flag.replay_command() == "PENDING"
    flag.core_reset_enter()
    assert flag.acknowledge() == "OKAY"
    assert not flag.status >> rf.REPLAY_BUSY & 1
    flag.core_reset_seen()
    assert not flag.replay_lost


def test_replay_not_answered_by_r():
    flag = counted()
    assert flag.replay_command() == "PENDING"
    flag.core_reset_enter()
    flag.snapshot()
    flag.core_reset_seen()
    assert flag.response == "ERROR"
    assert flag.status & 0x1F == 1 << rf.CMD_DROPPED


def test_refused_replay_near_the_reset():
    for ending in ("before", "at", "after"):
        flag = counted()
        flag.record_full = False
        assert flag.replay_command(wait=True) == "PENDING"
        flag.core_reset_enter()
        if ending == "before":
            flag.acknowledge()
        flag.core_reset_seen(acknowledge=ending == "at")
        assert flag.response == "ERROR", ending
        assert not flag.replay_lost, ending
        assert bool(flag.status >> rf.CMD_DROPPED & 1) == (ending == "after"), ending

    for release in ("2.0", "1.1"):
        flag = counted(release)
        flag.record_full = False
        flag.replay_command(wait=True)
        flag.core_reset_enter()
        flag.acknowledge()
        assert flag.response == ("ERROR" if release == "2.0" else "OKAY"), release


def test_count_change_just_before_a_core_reset():
    flag = counted()
    flag.fifo_overflow()
    flag.core_reset_enter()
    flag.snapshot()
    flag.core_reset_seen()
    flag.snapshot(3)
    assert not flag.status >> rf.FIFO_OVERFLOW & 1

    flag = counted()
    flag.fifo_overflow()
    flag.snapshot()
    flag.core_reset_enter()
    flag.snapshot()
    flag.core_reset_seen()
    assert flag.status >> rf.FIFO_OVERFLOW & 1


def reset_replay_reads(release, ack_edge, unmarked):
    """STATUS after each edge when a core reset ends a replay; the transfer ends at R - ack_edge."""
    flag = counted(release)
    assert flag.replay_command() == "PENDING"
    edges = [{} for _ in range(6)]
    r_edge = 5
    edges[r_edge]["core_reset_seen"] = True
    edges[r_edge - ack_edge]["acknowledge"] = True
    for edge in range(r_edge - unmarked, r_edge + 1):
        edges[edge]["snapshot"] = True
    reads = []
    for edge, events in enumerate(edges):
        if edge == r_edge - 2:
            flag.core_reset_enter()
        flag.hclk_cycle(**events)
        reads.append(flag.status)
    return reads


def test_no_read_shows_a_reset_replay_as_good():
    failing = []
    for release in ("2.0", "1.1"):
        for ack_edge in (0, 1, 2, 3):
            for unmarked in (0, 1, 2):
                reads = reset_replay_reads(release, ack_edge, unmarked)
                good = [n for n, status in enumerate(reads) if n >= 5 - ack_edge
                        and not status >> rf.REPLAY_BUSY & 1 and not status >> rf.REPLAY_LOST & 1]
                print(f"release {release}, transfer ends at R-{ack_edge}, {unmarked} unmarked answers: "
                      f"reads as good after edges {good}")
                if good:
                    failing.append((release, ack_edge, unmarked))
    assert all(release == "1.1" for release, _, _ in failing)
    assert ("1.1", 0, 0) in failing
    assert ("1.1", 2, 1) in failing
