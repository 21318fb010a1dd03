"""Unit tests of the echo tracker reference model."""

import random
import re
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.echo_model import (  # noqa: E402
    ACTIVE_BINS, Channel, Config, SCALE_ONE, check_covariance, check_matrix, group_of, reciprocal,
)


def package_groups():
    text = (ROOT / "rtl" / "echo_pkg.sv").read_text()
    return int(re.search(r"NOISE_GROUPS\s*=\s*(\d+)", text).group(1))


# group mapping

@pytest.mark.parametrize("groups", range(16, 41))
def test_group_mapping_is_exact_division(groups):
    members = [0] * groups
    previous = 0
    for index in range(ACTIVE_BINS):
        group = group_of(index, groups)
        assert group * ACTIVE_BINS <= index * groups < (group + 1) * ACTIVE_BINS
        assert group in (previous, previous + 1)
        members[group] += 1
        previous = group
    for count in members:
        assert count in (ACTIVE_BINS // groups, -(-ACTIVE_BINS // groups))
    for index in range(ACTIVE_BINS, 2048):
        assert group_of(index, groups) is None


def test_rtl_group_form_at_package_size():
    # The constant 8739 with a shift of 24 is exact only for some group counts
    # (it misses for 17, 21 and 23, for example). We check it at the package's
    # value, and 139811 with a shift of 28, which is exact over all of 16 to 40.
    groups = package_groups()
    for index in range(ACTIVE_BINS):
        assert (index * groups * 8739) >> 24 == group_of(index, groups)
    for count in range(16, 41):
        for index in range(ACTIVE_BINS):
            assert (index * count * 139811) >> 28 == group_of(index, count)


# reciprocal

def test_reciprocal_against_division():
    generator = random.Random(7)
    values = list(range(1024, 40000)) + [generator.randrange(1024, 1 << 30) for _ in range(100000)]
    values += [(1 << k) + delta for k in range(10, 30) for delta in (-1, 0, 1) if (1 << k) + delta >= 1024]
    for s_value in values:
        y1, n = reciprocal(s_value)
        assert n == s_value.bit_length() - 1
        error = y1 * 2.0 ** (14 - n) * s_value / 2.0 ** 30 - 1.0
        assert abs(error) < 2.0 ** -14, (s_value, y1, n, error)


# zero reference, then full scale

def run_symbols(channel, indices, references, symbols, start_cycle, rx_value=(1000, -500)):
    cycle = start_cycle
    for _ in range(symbols):
        for position, index in enumerate(indices):
            result = channel.bin(cycle, position == 0, index, rx_value, references(index))
            assert result is not None
            check_matrix(*result.predicted, f"prediction at index {index}")
            check_covariance(result.word_written, result.config, f"index {index}")
            floor = max(result.config.r_min, 1) << 10
            assert result.s_value >= floor
            cycle += 4
    return cycle


@pytest.mark.parametrize("ref_thresh", [16, 0])
def test_zero_reference_keeps_covariance_bounded(ref_thresh):
    channel = Channel(groups=32)
    channel.config = Config(ref_thresh=ref_thresh, q_level=64)
    indices = list(range(0, ACTIVE_BINS, 15))
    full_scale = lambda index: (2047, -2048) if index % 2 else (-2048, 2047)
    cycle = run_symbols(channel, indices, full_scale, 3, 0)
    cycle = run_symbols(channel, indices, lambda index: (0, 0), 110, cycle)
    cycle = run_symbols(channel, indices, full_scale, 5, cycle)
    channel.settle()
    for index in indices:
        check_covariance(channel.words[index], channel.config, f"index {index}")


def test_long_idle_return_keeps_level_and_drift():
    channel = Channel(groups=32)
    channel.config = Config(q_level=64)
    index = 700
    cycle = 0
    for step in range(40):
        channel.bin(cycle, 0, index, (3000 + 50 * step, -2000), (1500, -900))
        cycle += 20
    channel.settle()
    before = channel.words[index]
    for _ in range(32768 + 10):
        result = channel.bin(cycle, 0, index, (123, -77), (0, 0))
        assert result.low
        cycle += 20
    channel.settle()
    after = channel.words[index]
    assert after[:4] == before[:4]
    assert after[5:] == before[5:]
    assert after[4] == channel.config.p_cap > before[4]
    assert channel.counters[0x25] == 39 + 32778

    result = channel.bin(cycle, 0, index, (3000, -2000), (1500, -900))
    channel.settle()
    assert not result.low
    check_covariance(channel.words[index], channel.config, "return")
    level_moved = abs(channel.words[index][0] - after[0]) + abs(channel.words[index][1] - after[1])
    drift_moved = abs(channel.words[index][2] - after[2]) + abs(channel.words[index][3] - after[3])
    assert level_moved > 0
    assert drift_moved <= level_moved // 16


# noise loop at full rate

@pytest.mark.parametrize("count", [4, 8])
def test_group_scale_visibility_at_full_rate(count):
    groups = 32
    channel = Channel(groups=groups)
    channel.config = Config(q_level=4096, nis_shift=2, nis_target=64, p_cap=32767)
    group = 11
    first = group * ACTIVE_BINS // groups
    generator = random.Random(count)
    results = []
    for position in range(count):
        rx = (generator.randrange(-20000, 20000), generator.randrange(-20000, 20000))
        ref = (generator.randrange(300, 2000), generator.randrange(-2000, 2000))
        results.append(channel.bin(4 * position, position == 0, first + position, rx, ref))

    increments = [result.increment for result in results]
    assert len(set(increments)) == count and 0 not in increments
    for position, result in enumerate(results):
        assert result.scale == SCALE_ONE + sum(increments[:max(position - 3, 0)])
        if position >= 3:
            assert result.scale != SCALE_ONE + sum(increments[:position - 2])

    channel.settle()
    assert channel.scale[group] == SCALE_ONE + sum(increments)
    assert SCALE_ONE + sum(increments) > 64
