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
