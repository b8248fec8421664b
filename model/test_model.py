#!/usr/bin/env python3
# ===========================================================================
# test_model.py: self-tests of the branch and combiner model
# ===========================================================================

import sys
import zlib

import numpy as np

from channel import FFT_BINS, Channel, dqpsk_step, phase_reference, quantize, random_symbol
from dvc_model import (
    DECIDE_CYCLES, OFFSET_RANGE, PHASE_ROWS, PHASES, POSITIONS, Alignment, Branch, BranchConfig, combine_symbol,
    combine_value, demodulate, derotate, gain_of, position_of, soft_bit, soft_words,
)

# CRC-32 of phi(k) for k = -768 to 768 in ascending order, one byte each.
PHASE_DIGEST = 0x4CCDE29F

# Hard-decision error rate of a locked branch at 30 dB, at any offset
DECISION_ERROR_LIMIT = 0.01

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------


def null_carriers():
    return [(r, 0, 0) for r in FFT_BINS]


def received_carriers(channel, symbol):
    bins = channel.receive(symbol)
    return [(r,) + quantize(bins[r]) for r in FFT_BINS]


def run_frame(branch, channel, rng, data_symbols, config, reference=True):
    """One frame through one branch; returns the results and the sent bits."""
    channel.receive(None)
    results = [branch.symbol(null_carriers(), True, config)]
    symbol = phase_reference() if reference else random_symbol(rng)
    results.append(branch.symbol(received_carriers(channel, symbol), False, config))
    bits = []
    for _ in range(data_symbols):
        step, symbol_bits = dqpsk_step(rng)
        symbol = symbol * step
        bits.append(symbol_bits)
        results.append(branch.symbol(received_carriers(channel, symbol), False, config))
    return results, bits


def bit_errors(soft, bits):
    """Hard-decision errors of one symbol; a zero counts as half an error."""
    values = np.array(soft)
    errors = np.where(values == 0, 0.5, ((values < 0) != (bits == 1)).astype(float))
    return errors.sum(), values.size


# ---------------------------------------------------------------------------
# Tests
# ---------------------------------------------------------------------------


def test_phase_table():
    assert len(PHASE_ROWS) == 48
    for row, (first, i, _) in enumerate(PHASE_ROWS):
        if row < 24:
            assert first == -768 + 32 * row and i == row % 4
        else:
            assert first == 1 + 32 * (row - 24) and i == (-(row - 24)) % 4
    digest = zlib.crc32(bytes(PHASES[k] for k in sorted(PHASES)))
    assert digest == PHASE_DIGEST, f"phase digest {digest:#x}"


def test_arithmetic():
    assert demodulate(-300, 200, 100, -50) == (-157, 19)
    assert demodulate(511, 511, 511, 511) == (2040, 0)
    assert derotate(100, 200, 0) == (100, 200)
    assert derotate(1000, 0, 1) == (24, -1000)
    assert derotate(1000, 0, -1) == (24, 1000)
    assert derotate(300, -700, 2) == (-334, 685)
    assert derotate(-2048, 2048, 1) == (1998, 2098)
    assert gain_of(0, 500) == 65535
    assert gain_of(100, 50) == 0
    assert gain_of(1000, 20000) == 5120
    assert gain_of(5000, 20000) == 636
    assert gain_of(10000, 20000) == 0
    assert gain_of(1, 1000) == 65535
    assert soft_bit(100, 65535) == 15
    assert soft_bit(-3, 30000) == -1
    assert soft_bit(-100, 65535) == -15
    assert combine_value([15, 15, 15, 15], 2) == 7
    assert combine_value([-1, 0, 0, 0], 2) == 0
    assert combine_value([-3, 0, 0, 0], 2) == -1
    assert combine_value([3, 2, 1, 1], 0) == 7
    assert combine_value([-2], 1) == -1
    assert combine_value([-15, -15, -15, -15], 3) == -7
    assert position_of(-768) == 0 and position_of(-1) == 767
    assert position_of(1) == 768 and position_of(768) == 1535
    assert position_of(0) is None and position_of(769) is None


def test_word_layout():
    soft = [(0, 0)] * POSITIONS
    soft[6 * 7 + 2] = (-15, 9)
    words = soft_words(soft)
    assert words[7] == ((0x11 | (0x09 << 5)) << 20)
    beats = combine_symbol([soft, None, None, None], 0b0001, 1)
    assert beats[7] == ((0x9 | (0x5 << 4)) << 16)


def test_acquisition():
    rng = np.random.default_rng(11)
    for offset in range(-OFFSET_RANGE, OFFSET_RANGE + 1):
        channel = Channel(rng, offset=offset, snr_db=8.0)
        branch = Branch()
        config = BranchConfig()
        first, _ = run_frame(branch, channel, rng, 1, config)
        winner, detected = first[1].decision
        assert detected and winner == offset, f"offset {offset}: {first[1].decision}"
        assert first[1].offset == 0 and not first[2].stored
        second, _ = run_frame(branch, channel, rng, 1, config)
        assert second[0].offset == offset and not second[1].lock
        assert second[2].lock and second[2].stored


def test_out_of_range():
    rng = np.random.default_rng(16)
    channel = Channel(rng, offset=OFFSET_RANGE + 1, snr_db=20.0)
    branch = Branch()
    config = BranchConfig()
    for _ in range(2):
        results, _ = run_frame(branch, channel, rng, 1, config)
        assert not results[1].decision[1] and not results[2].lock


def test_recovery():
    rng = np.random.default_rng(12)
    for offset in (-2, 1):
        channel = Channel(rng, offset=offset, snr_db=60.0, taps=1)
        branch = Branch()
        config = BranchConfig()
        run_frame(branch, channel, rng, 1, config)
        results, bits = run_frame(branch, channel, rng, 3, config)
        for result, symbol_bits in zip(results[2:], bits):
            errors, _ = bit_errors(result.soft, symbol_bits)
            assert result.stored and errors == 0


def test_offset_decisions():
    rng = np.random.default_rng(17)
    config = BranchConfig()
    rates = {}
    for offset in range(-OFFSET_RANGE, OFFSET_RANGE + 1):
        channel = Channel(rng, offset=offset, snr_db=30.0)
        branch = Branch()
        run_frame(branch, channel, rng, 1, config)
        results, bits = run_frame(branch, channel, rng, 4, config)
        wrong = 0.0
        total = 0
        for result, symbol_bits in zip(results[2:], bits):
            assert result.stored and result.offset == offset
            errors, size = bit_errors(result.soft, symbol_bits)
            wrong += errors
            total += size
        rates[offset] = wrong / total
    print("  30 dB, %d bits an offset: %s" % (total, ", ".join(
        f"offset {offset:+d} {rate:.4f}" for offset, rate in rates.items())))
    worst = max(rates, key=rates.get)
    assert rates[worst] <= DECISION_ERROR_LIMIT, f"error rate {rates[worst]:.4f} at offset {worst:+d}"


def test_lock_and_loss():
    rng = np.random.default_rng(13)
    config = BranchConfig(loss_limit=2)
    branch = Branch()
    channel = Channel(rng, offset=1, snr_db=12.0)
    plan = [True, True, False, True, False, False, True, True]
    expected_lock = [False, True, True, True, True, False, False, True]
    for frame, (reference, lock) in enumerate(zip(plan, expected_lock)):
        results, _ = run_frame(branch, channel, rng, 2, config, reference)
        assert results[2].lock == lock and results[2].stored == lock, f"frame {frame}"
        assert results[3].stored == lock
    branch.disable()
    results, _ = run_frame(branch, channel, rng, 2, config)
    assert not any(result.stored for result in results)
    assert not results[2].lock and results[2].offset == 0


def test_deferred_offset():
    rng = np.random.default_rng(15)
    config = BranchConfig(loss_limit=1)
    channel = Channel(rng, offset=-1, snr_db=20.0)
    for gap, applied in ((8, False), (9, True)):
        branch = Branch()
        channel.receive(None)
        branch.symbol(null_carriers(), True, config)
        branch.symbol(received_carriers(channel, phase_reference()), False, config, 8)
        assert branch.pending == -1
        channel.receive(None)
        result = branch.symbol(null_carriers(), True, config, gap)
        assert (branch.offset == -1) == applied and (branch.pending is None) == applied, f"gap {gap}"

        # A miss with another winner leaves a deferred offset as it was
        if not applied:
            channel.receive(None)
            branch.symbol(received_carriers(channel, random_symbol(rng)), False, config, 8)
            assert branch.pending == -1
            for _ in range(2):
                channel.receive(None)
                branch.symbol(received_carriers(channel, random_symbol(rng)), False, config, 8)
            channel.receive(None)
            result = branch.symbol(null_carriers(), True, config, 8)
            assert branch.offset == -1 and result.offset == -1


def test_gain_ready():
    rng = np.random.default_rng(16)
    config = BranchConfig(smooth=0)
    channel = Channel(rng, offset=0, snr_db=14.0)
    branch = Branch()
    symbol = phase_reference()
    branch.symbol(received_carriers(channel, symbol), False, config)
    symbol = symbol * dqpsk_step(rng)[0]
    branch.symbol(received_carriers(channel, symbol), False, config)
    old = branch.divider.gain(0, branch.clock + 8)

    # A symbol that ends early closes subband 0 at the next start. The head
    # symbol after it reaches the subband while the divider is still at
    # work, and the new gain applies from the 40th transfer on.
    symbol = symbol * dqpsk_step(rng)[0]
    bins = channel.receive(symbol, 6.0)
    short = [(r,) + quantize(bins[r]) for r in FFT_BINS][:90]
    branch.symbol(short, False, config, 8)
    symbol = symbol * dqpsk_step(rng)[0]
    head = [(-1000, 0, 0)] * 30 + received_carriers(channel, symbol)[2:32]
    result = branch.symbol(head, False, config, 8)
    new = branch.gains[0]
    previous = {raw: (i, q) for raw, i, q in short}
    differ = [False, False]
    for n, (raw, i, q) in enumerate(head[30:], start=30):
        dr, di = derotate(*demodulate(i, q, *previous[raw]), 0)
        expected = [(soft_bit(dr, gain), soft_bit(di, gain)) for gain in (old, new)]
        assert result.soft[position_of(raw)] == expected[n >= 40], f"transfer {n}"
        differ[n >= 40] |= expected[0] != expected[1]
    assert all(differ), f"gains {old} and {new} give the same soft bits"


def test_missing_positions():
    rng = np.random.default_rng(14)
    channel = Channel(rng, offset=0, snr_db=30.0)
    branch = Branch()
    config = BranchConfig()
    run_frame(branch, channel, rng, 1, config)
    run_frame(branch, channel, rng, 0, config)
    left_out = {-700, -5, 400, 768}

    # Data steps, because a subband of repeated symbols reads as noise alone
    symbol = phase_reference() * dqpsk_step(rng)[0]
    carriers = [c for c in received_carriers(channel, symbol) if c[0] not in left_out]
    result = branch.symbol(carriers, False, config)
    for k in left_out:
        assert result.soft[position_of(k)] == (0, 0)
    symbol = symbol * dqpsk_step(rng)[0]
    following = branch.symbol(received_carriers(channel, symbol), False, config)
    for k in left_out:
        assert following.soft[position_of(k)] == (0, 0)
    assert following.soft[position_of(-6)] != (0, 0)


def faded_branch_figures(snr_db):
    """Bit error rates of a branch, a branch 20 dB below it and both combined."""
    rng = np.random.default_rng(15)
    config = BranchConfig()
    channels = [Channel(rng, snr_db=snr_db), Channel(rng, snr_db=snr_db, gain_db=-20.0)]
    branches = [Branch(), Branch()]
    symbol = phase_reference()
    for branch, channel in zip(branches, channels):
        branch.symbol(null_carriers(), True, config)
        branch.symbol(received_carriers(channel, symbol), False, config)
    errors = {"best branch": 0.0, "faded branch": 0.0, "combined": 0.0}
    magnitude = [0.0, 0.0]
    total = 0
    for count in range(12):
        step, bits = dqpsk_step(rng)
        symbol = symbol * step
        soft = [branch.symbol(received_carriers(channel, symbol), False, config).soft
                for branch, channel in zip(branches, channels)]
        if count < 4:
            continue
        for branch in range(2):
            magnitude[branch] += np.mean(np.abs(np.array(soft[branch])))
        for name, mask in (("best branch", 0b01), ("faded branch", 0b10), ("combined", 0b11)):
            beats = combine_symbol(soft + [None, None], mask, 2)
            values = [[(beat >> (8 * lane + 4 * part)) & 0xF for part in range(2)]
                      for beat in beats for lane in range(6)]
            values = [[v - 16 if v > 7 else v for v in pair] for pair in values]
            wrong, size = bit_errors(values, bits)
            errors[name] += wrong
        total += size
    rates = {name: value / total for name, value in errors.items()}
    print("  %d dB, %d bits: %s, mean |soft| %.2f and %.2f" % (
        snr_db, total, ", ".join(f"{name} {rate:.4f}" for name, rate in rates.items()),
        magnitude[0] / 8, magnitude[1] / 8))
    return rates, magnitude


def test_faded_branch_weight():
    _, magnitude = faded_branch_figures(12.0)
    assert magnitude[1] * 2 <= magnitude[0]


def test_faded_branch_no_worse():
    worse = []
    for snr_db in (9.0, 12.0, 15.0):
        rates, _ = faded_branch_figures(snr_db)
        if rates["combined"] > rates["best branch"]:
            worse.append(snr_db)
    assert not worse, f"combined worse than the best branch at {worse} dB"


def test_alignment():
    alignment = Alignment(2)
    locks = [True, True]
    enables = [True, True]

    # Branch 1 starts a frame late, so its own frame number is one lower
    assert alignment.symbol([(2, True), None], locks, enables, [1, 0]) == 0b01
    assert alignment.symbol([(3, True), None], locks, enables, [1, 0]) == 0b01
    assert alignment.symbol([(2, True), (2, True)], locks, enables, [2, 1]) == 0b11
    assert alignment.correction == [0, 1]

    # Branch 1 stops: timed out, shown unlocked, and back only with symbol 2
    assert alignment.symbol([(3, True), None], locks, enables, [2, 1]) == 0b01
    assert alignment.timed_out == [False, True]
    assert alignment.lock_status(locks) == [True, False]
    assert alignment.symbol([(4, True), (4, True)], locks, enables, [2, 1]) == 0b01
    assert alignment.symbol([(2, True), (2, True)], locks, enables, [3, 3]) == 0b11
    assert alignment.timed_out == [False, False]
    assert alignment.correction == [0, 0]


def test_frame_order():
    alignment = Alignment(2)
    locks = [True, True]
    enables = [True, True]

    # A frame of one data symbol, then the next frame from its symbol 2 on
    assert alignment.symbol([(2, True), (2, True)], locks, enables, [0, 0]) == 0b11
    assert alignment.symbol([(2, True), (2, True)], locks, enables, [1, 1]) == 0b11
    for index in range(3, 6):
        assert alignment.symbol([(index, True), (index, True)], locks, enables, [1, 1]) == 0b11
    assert alignment.symbol([(2, True), (2, True)], locks, enables, [2, 2]) == 0b11
    assert alignment.last == (2, 2)

    # With a whole frame missed, the frame after it follows the last one, so
    # all its symbols leave, and a copy of the frame before is older
    assert alignment.symbol([(2, True), (2, True)], locks, enables, [4, 4]) == 0b11
    assert alignment.symbol([(3, True), (3, True)], locks, enables, [4, 4]) == 0b11
    assert alignment.last == (4, 3)
    assert alignment.symbol([(5, True), (5, True)], locks, enables, [3, 3]) == 0

    # Frame numbers wrap, and the order goes on across the wrap
    alignment.last = (30, 4)
    assert alignment.symbol([(2, True), (2, True)], locks, enables, [1, 1]) == 0b11
    assert alignment.last == (1, 2)

    # A frame number 32 frames on aliases the last combined tag, which is
    # forgotten once a member is 16 frames past it, so the frame leaves whole
    for frame in range(2, 33):
        assert alignment.symbol([None, None], locks, enables, [frame, frame]) == 0
        assert (alignment.last is None) == (frame >= 17)
    assert alignment.symbol([(2, True), (2, True)], locks, enables, [33, 33]) == 0b11
    assert alignment.last == (1, 2)


def test_timeout():
    locks = [True, True]
    enables = [True, True]

    # Branch 1 misses symbol 3 after both reported symbol 2. The status shows
    # the time-out from the reset value's 1,792 cycles after branch 0's report.
    alignment = Alignment(2)
    assert alignment.symbol([(2, True, 8451), (2, True, 8460)], locks, enables, [0, 0], 2) == 0b11
    assert alignment.symbol([(3, True, 10000), None], locks, enables, [0, 0], 3) == 0b01
    assert alignment.timed_out_at == [None, 11792]
    assert alignment.shown_timed_out(11000) == [False, False]
    assert alignment.lock_status(locks, 11000) == [True, True]
    assert alignment.lock_status(locks, 12000) == [True, False]

    # The tuner of the only member stops inside symbol 3
    alignment = Alignment(2)
    assert alignment.symbol([(2, True), None], locks, enables, [0, 0]) == 0b01
    assert alignment.symbol([None, None], locks, enables, [0, 0], cut=[0]) == 0
    assert alignment.timed_out == [True, False]
    assert alignment.in_set == [False, False]


def test_join_rule():
    locks = [True, True]
    enables = [True, True]

    # Two branches join an empty set in one cycle with opposite own parities
    # and take the parity of branch 0
    alignment = Alignment(2)
    for branch, parity in ((0, 1), (1, 0)):
        alignment.started(branch, 2, 1000, parity)
    assert alignment.symbol([(2, True, 2558), (2, True, 2558)], locks, enables, [1, 0], 2) == 0b11
    assert alignment.correction == [0, 1]
    assert alignment.mistagged == []

    # Branch 1 joins 300 cycles after branch 0, a member whose frame ends
    # with symbol 2 and whose next null symbol has started by then: the
    # frame recorded when branch 1 started symbol 2 holds. Branch 0 alone
    # was combined long before, so the copy of branch 1 leaves unread.
    alignment = Alignment(2)
    alignment.in_set[0] = True
    alignment.joined[0] = alignment.member_since[0] = -5000
    alignment.started(0, 2, 0, 1)
    alignment.started(0, 3, 1549, 0)
    alignment.started(1, 2, 300, 0)
    assert alignment.symbol([(2, True, 1558), (2, True, 1858)], locks, enables, [1, 0], 2) == 0b01
    assert alignment.mistagged == []
    assert alignment.correction == [0, 1]
    assert alignment.in_set == [True, True]

    # The tuner of branch 0, the lowest-numbered member, stopped at index 3
    # of the frame before. Branch 2 takes the frame of branch 1, and branch 0
    # is timed out.
    alignment = Alignment(3)
    for member in (0, 1):
        alignment.in_set[member] = True
        alignment.joined[member] = alignment.member_since[member] = -9000
    alignment.correction[1] = 1
    alignment.started(0, 3, -3000, 0, 3)
    alignment.started(1, 0, 0, 0, 0)
    alignment.started(1, 1, 1549, 0, 1)
    alignment.started(1, 2, 3098, 0, 2)
    alignment.started(2, 2, 3398, 1, 2)
    reports = [None, (2, True, 4656), (2, True, 4956)]
    assert alignment.symbol(reports, [True] * 3, [True] * 3, [1, 0, 1], 2) == 0b110
    assert alignment.mistagged == []
    assert alignment.correction == [0, 1, 0]
    assert alignment.timed_out == [True, False, False]


def test_late_join():
    locks = [True, True]
    enables = [True, True]

    # Branch 1 joins the empty set 1,400 cycles after branch 0, which was
    # combined alone at its own report, and is a member for the next symbol
    alignment = Alignment(2)
    assert alignment.symbol([(2, True, 3000), (2, True, 4400)], locks, enables, [0, 0], 2) == 0b01
    assert alignment.in_set == [True, True]
    assert alignment.decision == 3000
    assert alignment.symbol([(3, True, 4549), (3, True, 5949)], locks, enables, [0, 0], 3) == 0b11
    assert alignment.decision == 5949

    # A report within the decision loop may still be read with the others
    alignment = Alignment(2)
    assert alignment.symbol([(2, True, 3000), (2, True, 3000 + DECIDE_CYCLES)], locks, enables, [0, 0], 2) == 0b11


# ---------------------------------------------------------------------------
# Runner
# ---------------------------------------------------------------------------


# A listed miss still runs and prints its figures, but does not fail the run.
KNOWN_MISSES = {}


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        name = test.__name__
        try:
            test()
        except AssertionError as error:
            if name in KNOWN_MISSES:
                print(f"MISS {name}: {error} (listed: {KNOWN_MISSES[name]})")
            else:
                failed += 1
                print(f"FAIL {name}: {error}")
            continue
        if name in KNOWN_MISSES:
            failed += 1
            print(f"FAIL {name}: passes but is listed as a miss")
        else:
            print(f"PASS {name}")
    print(f"{len(tests) - failed} of {len(tests)} model tests as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
