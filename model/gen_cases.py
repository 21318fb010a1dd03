"""Writes the bench's case files into tests/cases/."""

import argparse
import cmath
import math
import random
import re
import sys
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
    __package__ = "model"

from .echo_model import (  # noqa: E402
    CHANNELS, CLOSE_DROPS, CONFIG_BY_ADDRESS, CONFIG_BY_NAME, DEFAULT_CONFIG, EARLY_STARTS, INIT_DROPS,
    MISSING_STARTS, STATUS, SYMBOLS, Config,
)
from .scenario import INIT_QUIET, RING, PartitionScenario, Scenario, ScenarioError, group_first  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
GENERATOR = "model/gen_cases.py"
ALL_INDICES = list(range(1920))

CTRL = CONFIG_BY_NAME["cancel_enable"]
R_NOISE = CONFIG_BY_NAME["r_noise"]
R_MIN = CONFIG_BY_NAME["r_min"]
REF_THRESH = CONFIG_BY_NAME["ref_thresh"]
Q_LEVEL = CONFIG_BY_NAME["q_level"]
Q_DRIFT_SHIFT = CONFIG_BY_NAME["q_drift_shift"]
NIS_TARGET = CONFIG_BY_NAME["nis_target"]
NIS_SHIFT = CONFIG_BY_NAME["nis_shift"]
PINN_SHIFT = CONFIG_BY_NAME["pinn_shift"]
P_CAP = CONFIG_BY_NAME["p_cap"]
COUNTERS = (STATUS, CLOSE_DROPS, INIT_DROPS, MISSING_STARTS, EARLY_STARTS, SYMBOLS)


def package_groups():
    text = (ROOT / "rtl" / "echo_pkg.sv").read_text()
    return int(re.search(r"NOISE_GROUPS\s*=\s*(\d+)", text).group(1))


class EchoPath:
    """A multipath echo: a few delayed taps, seen per subcarrier."""

    def __init__(self, generator, level_db=-20.0, taps=3):
        amplitude = 10 ** (level_db / 20)
        self.taps = []
        for k in range(taps):
            gain = amplitude * (0.8 if k == 0 else 0.35 / k) * cmath.exp(1j * generator.uniform(0, 2 * math.pi))
            self.taps.append((gain, generator.uniform(0, 24)))
        self.factor = 1.0

    def at(self, index):
        value = sum(gain * cmath.exp(-2j * math.pi * index * delay / 2048) for gain, delay in self.taps)
        return value * self.factor

    def step(self, gain_db, phase):
        self.factor *= 10 ** (gain_db / 20) * cmath.exp(1j * phase)


class Source:
    """Reference and receive values of one channel."""

    def __init__(self, seed, level_db=-20.0, upstream=0.03, noise=0.002, reference=1400):
        self.random = random.Random(seed)
        self.path = EchoPath(self.random, level_db)
        self.upstream = upstream
        self.noise = noise
        self.reference = reference
        self.zero = set()

    def ref(self, index):
        if index in self.zero:
            return (0, 0)
        scale = self.reference
        return (self.random.randint(-scale, scale), self.random.randint(-scale, scale))

    def bin(self, index, ref=None):
        if ref is None:
            ref = self.ref(index)
        echo = self.path.at(index) * complex(ref[0], ref[1]) / 2048
        upstream = self.upstream * cmath.exp(1j * self.random.uniform(0, 2 * math.pi))
        noise = complex(self.random.gauss(0, self.noise), self.random.gauss(0, self.noise))
        value = (echo + upstream + noise) * 32768
        return (round(value.real), round(value.imag)), ref


def reference_of_power(power, generator):
    """A reference (i, q) whose a = (i^2 + q^2) >> 8 is exactly power."""
    low = power << 8
    high = low + 255
    first = generator.randint(0, 2047)
    for step in range(2048):
        i = (first + step) % 2048
        if i * i > high:
            continue
        q = math.isqrt(max(low - i * i, 0))
        if q * q < low - i * i:
            q += 1
        if q <= 2047 and q * q <= high - i * i:
            return (i * generator.choice((-1, 1)), q * generator.choice((-1, 1)))
    raise ScenarioError(f"no reference gives a = {power}")


def symbol(case, channel, source, start, indices, spacing=4, sym_start=True):
    """One run of bins; returns the cycle after the last."""
    cycle = start
    for position, index in enumerate(indices):
        rx, ref = source.bin(index)
        case.send(channel, cycle, sym_start and position == 0, index, rx, ref)
        cycle += spacing(position) if callable(spacing) else spacing
    return cycle


def preamble(case, configs=None):
    """Ring reset ends first, configuration is written while the core is still in reset."""
    case.wait_ring(6)
    case.ring_reset(1)
    case.wait_ring(4)
    # the core is still in reset, so these writes need no quiet window
    for channel, config in (configs or {}).items():
        case.configure(channel, config, race=True)
    case.drain()
    release = int(case.now) + 20
    case.wait_core_until(release)
    case.core_reset(1)
    return release + INIT_QUIET[1] + 10


def read_counters(case, channels=range(CHANNELS)):
    for channel in channels:
        for address in COUNTERS:
            case.read(case.hop_of(channel), address)
    case.wait_ring(12)


def read_stats(case, channels=range(CHANNELS)):
    for channel in channels:
        for offset in range(4):
            case.read(0, 0x10 + 4 * channel + offset)
    case.wait_ring(12)


def settle(case, cycle):
    """Waits until the last bins have left and the status snapshots are fresh."""
    case.wait_core_until(max(int(case.now), cycle) + 30)
    case.wait_ring(26)


# runs

def workload(groups):
    case = Scenario("workload", groups, figures=True)
    start = preamble(case)
    sources = [Source(100 + channel, level_db=-14 - 2 * channel) for channel in range(CHANNELS)]
    end = start
    for number in range(4):
        for channel, source in enumerate(sources):
            first = start + channel + number * 1920 * 4
            if number == 2:
                half = symbol(case, channel, source, first, ALL_INDICES[:960])
                source.path.step(0.8, 0.06)
                end = symbol(case, channel, source, half, ALL_INDICES[960:], sym_start=False)
            else:
                end = symbol(case, channel, source, first, ALL_INDICES)
    settle(case, end)
    read_stats(case)
    read_counters(case)
    case.read(0, 0x00)
    case.end()
    return case


def noise_loop(groups):
    case = Scenario("noise_loop", groups)
    loop = Config(q_level=4096, r_noise=16000, nis_target=64, nis_shift=2)
    configs = {channel: loop.changed(nis_shift=1 + channel % 3) for channel in range(4)}
    start = preamble(case, configs)
    sources = [Source(200 + channel, level_db=-12, upstream=0.3, reference=300) for channel in range(CHANNELS)]

    # bursts of one group, then the same indices again to show each bin's update
    cycle = start
    for channel in range(4):
        source = sources[channel]
        group = (3 + 5 * channel) % (groups - 2)
        first = group_first(group, groups)
        burst = list(range(first, first + (4 if channel % 2 == 0 else 8)))
        cycle_channel = start + 2 * channel
        for repeat in range(4):
            cycle_channel = symbol(case, channel, source, cycle_channel, burst)
            cycle_channel = symbol(case, channel, source, cycle_channel + 16, list(range(first + 8, first + 16)))
            cycle_channel += 20
        # spacings that put bins of one group 14, 15 and 16 cycles apart
        uneven = group_first(group + 2, groups)
        for repeat in range(3):
            cycle_channel = symbol(case, channel, source, cycle_channel, list(range(uneven, uneven + 8)),
                                   spacing=lambda position: (5, 5, 4, 4, 6, 5, 4, 4)[position])
            cycle_channel += 20
        other = group_first(group + 1, groups)
        cycle_channel = symbol(case, channel, source, cycle_channel, burst + list(range(other, other + 8)))
        cycle_channel = symbol(case, channel, source, cycle_channel + 24, burst + list(range(first + 8, first + 16)))
        cycle = max(cycle, cycle_channel)

    # reuse of one state word at spacings 4, 16, 17 and 18
    for channel in (4, 5):
        source = sources[channel]
        index = 700 + 300 * (channel - 4)
        cycle_channel = start + channel
        for spacing in (4, 16, 17, 18, 4, 4, 18, 17, 16, 4):
            rx, ref = source.bin(index)
            case.send(channel, cycle_channel, 0, index, rx, ref)
            cycle_channel += spacing
        for repeat in range(3):
            cycle_channel = symbol(case, channel, source, cycle_channel + 20, [index - 1, index, index + 1],
                                   spacing=lambda position: (4, 13, 4)[position])
        cycle = max(cycle, cycle_channel)

    settle(case, cycle)
    read_counters(case)
    case.end()
    return case


def resets_core(groups):
    case = Scenario("resets_core", groups)
    generator = random.Random(33)
    bypass = DEFAULT_CONFIG.changed(cancel_enable=0)
    tuned = DEFAULT_CONFIG.changed(r_noise=900, q_level=40, pinn_shift=2)
    start = preamble(case, {0: bypass, 1: tuned, 3: bypass})
    sources = [Source(300 + channel) for channel in range(CHANNELS)]
    indices = list(range(0, 1920, 7))

    def traffic(first, last, step=4):
        """Symbols on every channel from first up to last."""
        for channel, source in enumerate(sources):
            cycle = first + channel
            position = 0
            while cycle <= last:
                index = indices[position % len(indices)]
                rx, ref = source.bin(index)
                case.send(channel, cycle, position % len(indices) == 0, index, rx, ref)
                position += 1
                cycle += step + (position * (channel + 1)) % 3

    # core reset alone in mid-traffic, with a bin in the first cycle after it
    pulse = start + 1200
    traffic(start, pulse + 30)
    case.core_reset_pulse(pulse, 40)
    release = pulse + 40
    for channel, source in enumerate(sources):
        for offset in (0, 30, 120, 200):
            rx, ref = source.bin(5)
            case.send(channel, release + offset + channel % 2, 1, 5, rx, ref)
    resume = release + INIT_QUIET[1] + 10
    traffic(resume, resume + 1200)
    settle(case, resume + 1200)
    read_counters(case)
    read_stats(case, [0, 1])

    # long core reset: status, and a ring write that waits for the core
    hold = int(case.now) + 10
    case.wait_core_until(hold)
    case.core_reset(0)
    case.wait_ring(30)
    case.read(1, STATUS, mask=0x5)
    case.read(0, 0x00)
    case.write(3, CTRL, 1)
    case.write(3, R_NOISE, 700)
    case.wait_ring(30)
    case.read(3, STATUS, mask=0x5)
    case.wait_ring(16)
    release = int(case.now) + 5
    case.wait_core_until(release)
    case.core_reset(1)
    resume = release + INIT_QUIET[1] + 10
    traffic(resume, resume + 1000)
    settle(case, resume + 1000)
    read_counters(case, [0, 3])
    case.read(3, R_NOISE)

    # minimum-length resets from random points: core alone, during a transfer, both together
    for trial in range(6):
        first = int(case.now) + 40
        point = first + 400 + generator.randint(0, 40)
        # with a ring reset the core edges are only known after a wait, so no bins then
        traffic(first, point + 30 if trial < 3 else point - 1)
        if trial == 1:
            case.wait_core_until(first + 300)
            case.write(2, Q_LEVEL, 77)
            case.wait_ring(generator.randint(0, 3))
        if trial < 3:
            case.core_reset_pulse(point, 16)
        else:
            case.wait_core_until(point)
            order = trial - 3
            if order == 0:
                case.ring_reset(0)
                case.core_reset(0)
                case.wait_core(16)
                case.core_reset(1)
                case.wait_ring(3)
                case.ring_reset(1)
            elif order == 1:
                case.core_reset(0)
                case.ring_reset(0)
                case.wait_ring(4)
                case.ring_reset(1)
                case.core_reset(1)
            else:
                case.ring_reset(0)
                case.core_reset(0)
                case.wait_ring(4)
                case.ring_reset(1)
                case.wait_core(16)
                case.core_reset(1)
        release = int(round(case.now))
        resume = release + INIT_QUIET[1] + 10
        traffic(resume, resume + 800)
        settle(case, resume + 800)
        read_counters(case, [trial % CHANNELS])
        if trial == 2:
            case.configure(0, bypass)
            case.configure(5, tuned)
            case.wait_ring(30)

    # core reset alone after configuration: ring values must come back into force
    first = int(case.now) + 40
    traffic(first, first + 600)
    pulse = first + 700
    case.core_reset_pulse(pulse, 16)
    resume = pulse + 16 + INIT_QUIET[1] + 10
    traffic(resume, resume + 1000)
    settle(case, resume + 1000)
    read_counters(case)
    read_stats(case)

    # Ring reset held over a whole core reset and initialization. The banks
    # alone end initialization, and the defaults are in force through several
    # closes, although the core's last copy had every channel in bypass.
    for channel in range(CHANNELS):
        case.configure(channel, bypass)
    case.wait_ring(30)
    first = int(case.now) + 40
    traffic(first, first + 400)
    settle(case, first + 400)
    case.ring_reset(0)
    case.wait_ring(2)
    case.core_reset(0)
    case.wait_core(16)
    case.core_reset(1)
    resume = int(round(case.now)) + INIT_QUIET[1] + 10
    sparse = list(range(0, 1920, 40))
    ends = [symbol(case, channel, source, resume + channel, sparse * 4 + sparse[:12])
            for channel, source in enumerate(sources)]
    case.wait_core_until(max(ends) + 40)
    case.ring_reset(1)
    settle(case, max(ends))
    case.wait_ring(20)
    read_counters(case)
    read_stats(case)
    case.end()
    return case


def resets_ring(groups):
    case = Scenario("resets_ring", groups)
    bypass = DEFAULT_CONFIG.changed(cancel_enable=0)
    start = preamble(case, {channel: bypass.changed(r_noise=300 + channel) for channel in range(CHANNELS)})
    sources = [Source(400 + channel) for channel in range(CHANNELS)]
    generator = random.Random(44)

    def long_symbol(first, count, spacing=6):
        ends = []
        for channel, source in enumerate(sources):
            indices = sorted(generator.sample(range(1920), count))
            ends.append(symbol(case, channel, source, first + channel, indices, spacing))
        return max(ends)

    # ring reset alone in mid-traffic; frames in the first cycle after it ends
    end = long_symbol(start, 300)
    case.wait_core_until(start + 600)
    case.ring_reset(0)
    case.wait_ring(6)
    case.partial_ok(True)
    case.ring_reset(1)
    case.write(4, CTRL, 0, lost=True)
    case.wait_ring(12)
    case.partial_ok(False)
    case.read(4, CTRL)
    case.read(2, R_NOISE)
    case.wait_ring(4)
    case.ring_reset(0)
    case.wait_ring(4)
    case.ring_reset(1)
    case.wait_ring(4)
    case.read(1, CTRL)
    case.read(0, 0x00)
    settle(case, end)
    end = long_symbol(int(case.now) + 40, 150)
    settle(case, end)
    read_counters(case)

    # a ring reset in each cycle of a transfer between the clocks
    for offset in range(14):
        channel = offset % CHANNELS
        case.configure(channel, bypass.changed(r_noise=500 + offset))
        case.wait_ring(30)
        first = int(case.now) + 20
        end = long_symbol(first, 150)
        case.wait_core_until(first + 100)
        case.write(channel + 1, CTRL, 1)
        case.write(channel + 1, Q_LEVEL, 300 + offset)
        case.wait_ring(offset)
        case.ring_reset(0)
        case.wait_ring(4)
        case.ring_reset(1)
        case.wait_ring(32)
        case.read(channel + 1, Q_LEVEL)
        case.wait_ring(12)
        case.read(channel + 1, STATUS)
        settle(case, end)
        end = long_symbol(int(case.now) + 20, 60)
        settle(case, end)
    read_counters(case)
    case.end()
    return case


def config(groups):
    case = Scenario("config", groups)
    start = preamble(case)
    sources = [Source(500 + channel, level_db=-16) for channel in range(CHANNELS)]
    generator = random.Random(55)

    def long_symbol(first, count, spacing=5):
        ends = []
        for channel, source in enumerate(sources):
            indices = sorted(generator.sample(range(1920), count))
            ends.append(symbol(case, channel, source, first + channel, indices, spacing))
        return max(ends)

    # write B lands while write A's transfer is still crossing
    pairs = [(R_NOISE, 1200, Q_LEVEL, 64), (R_MIN, 200, NIS_TARGET, 400), (Q_DRIFT_SHIFT, 2, P_CAP, 9000),
             (NIS_SHIFT, 3, PINN_SHIFT, 1), (REF_THRESH, 300, R_NOISE, 100), (Q_LEVEL, 1000, NIS_SHIFT, 8)]
    end = long_symbol(start, 120)
    case.wait_core_until(end + 40)
    for gap, (first_address, first_value, second_address, second_value) in enumerate(pairs):
        case.write(gap + 1, first_address, first_value)
        case.wait_ring(gap % 5)
        case.write(gap + 1, second_address, second_value)
        case.wait_ring(3)
    case.wait_ring(30)
    for channel in range(CHANNELS):
        for address in range(10):
            case.read(channel + 1, address)
    end = long_symbol(int(case.now) + 20, 200)
    settle(case, end)
    end = long_symbol(int(case.now) + 20, 200)
    settle(case, end)

    # register widths: bits above a register's width read 0
    for address, value in ((Q_DRIFT_SHIFT, 0xFFF3), (NIS_SHIFT, 0x1235), (PINN_SHIFT, 0x00F2), (P_CAP, 0xFFFF)):
        case.write(6, address, value)
        case.read(6, address)
    case.write(6, CTRL, 0)
    case.read(6, CTRL)
    case.read(6, 0x0A)
    case.wait_ring(30)

    # a change of the cancel setting against a symbol close, at several offsets
    for trial in range(10):
        channel = trial % CHANNELS
        first = int(case.now) + 20
        end = long_symbol(first, 40, spacing=7)
        close = first + 400 + channel
        write_start = close - int((trial - 4) * RING) - int(8 * RING)
        case.wait_core_until(max(int(case.now), write_start))
        value = 1 - case.ring_shadow[channel].cancel_enable
        case.write(channel + 1, CTRL, value, race=True)
        for other, source in enumerate(sources):
            indices = sorted(generator.sample(range(1920), 30))
            end = max(end, symbol(case, other, source, close + other - channel if other != channel else close,
                                  indices, spacing=7))
        case.race(channel, close)
        settle(case, end)
        end = long_symbol(int(case.now) + 20, 40, spacing=7)
        settle(case, end)
    read_counters(case)

    # every configuration register of every channel, with a value of its own
    for channel in range(CHANNELS):
        for address, (_, width) in CONFIG_BY_ADDRESS.items():
            value = (0x5A3C ^ (0x1111 * channel) ^ (0x0421 * address)) & 0xFFFF
            if value & ((1 << width) - 1) == DEFAULT_CONFIG.register(address):
                value ^= 0x0001
            case.write(channel + 1, address, value)
            case.read(channel + 1, address)
    case.wait_ring(30)
    case.end()
    return case


def zero_ref(groups):
    case = Scenario("zero_ref", groups)
    configs = {
        1: DEFAULT_CONFIG.changed(ref_thresh=0, r_noise=0, r_min=0),
        2: DEFAULT_CONFIG.changed(q_level=2000, p_cap=20000, q_drift_shift=1),
        3: DEFAULT_CONFIG.changed(ref_thresh=1000),
        4: DEFAULT_CONFIG.changed(ref_thresh=0, q_level=500, p_cap=30000, r_noise=0, r_min=0),
    }
    start = preamble(case, configs)

    # Channel 0 takes its threshold after initialization, so that it comes into
    # force at the first close and from the second configuration bank.
    case.wait_core_until(start)
    case.write(1, REF_THRESH, 400)
    case.wait_ring(30)
    start = int(case.now) + 20
    sources = [Source(600 + channel, level_db=-15, reference=2047) for channel in range(CHANNELS)]
    indices = list(range(0, 1920, 64)) + [1919]
    zero = set(indices[1::2])
    # channel 3 sits near its raised threshold, so some bins fall on either side
    sources[3].reference = 260
    sources[0].reference = 300
    cycle = [start + channel for channel in range(CHANNELS)]
    for number in range(126):
        for channel, source in enumerate(sources):
            source.zero = zero if 6 <= number < 116 else set()
            if channel == 5:
                source.zero = set(indices) if 6 <= number < 116 else set()
            cycle[channel] = symbol(case, channel, source, cycle[channel], indices,
                                    spacing=lambda position: 4 + position % 3)
    settle(case, max(cycle))
    read_counters(case)
    read_stats(case)

    # Every bit of the threshold in every configuration bank, at both values.
    # A case that holds one threshold shows only a bit stuck at the value that
    # this threshold does not have, and only if some bin lies within the step.
    # So each threshold below is put in force three times, which fills the
    # three banks in turn, and bins sit at a = T - 1 and a = T, where any bit
    # that is set and sticks at 0, or is clear and sticks at 1, moves one of
    # them across. The second and third thresholds are the complement of the
    # first in bits 14 to 0, and bit 15 is set only in the last, where every
    # bin is low unless that bit is lost.
    generator = random.Random(66)
    targets = [group_first(group, groups) + 7 for group in range(groups)]
    for threshold in (0x2AAA, 0x5555, 0x8190):
        for bank in range(3):
            for channel in range(CHANNELS):
                case.write(channel + 1, REF_THRESH, threshold)
            case.wait_ring(30)
            first = int(case.now) + 20
            for channel, source in enumerate(sources):
                cycle[channel] = first + channel
                for repeat in range(2):
                    for position, index in enumerate(targets):
                        if threshold < 0x8000 and repeat == 0:
                            ref = reference_of_power(threshold - 1 + (position + bank) % 2, generator)
                        else:
                            ref = reference_of_power(generator.randint(2000, 30000), generator)
                        rx, ref = source.bin(index, ref)
                        case.send(channel, cycle[channel], position == 0, index, rx, ref)
                        cycle[channel] += 4 + position % 2
            settle(case, max(cycle))
    read_counters(case)
    read_stats(case)
    case.end()
    return case


def symbols(groups):
    case = Scenario("symbols", groups)
    start = preamble(case)
    sources = [Source(700 + channel) for channel in range(CHANNELS)]
    sparse = list(range(0, 1920, 40)) + [1919]
    every_group = [group_first(group, groups) for group in range(groups)]

    cycle = [start + 3 * channel for channel in range(CHANNELS)]

    def run(channel, indices, sym_start=True, spacing=4):
        cycle[channel] = symbol(case, channel, sources[channel], cycle[channel], indices, spacing, sym_start)

    for channel in range(CHANNELS):
        run(channel, sparse)
        run(channel, sparse)
        run(channel, sparse, sym_start=False)
        run(channel, sparse[:20])
        run(channel, sparse[:10], sym_start=False)
        run(channel, sparse[5:])
        run(channel, every_group + [1919])
        run(channel, every_group[::-1][:1] + [1919, 1925, 2000])
        run(channel, [1930, 1940] + sparse[:3], sym_start=False)
    settle(case, max(cycle))
    read_counters(case)
    read_stats(case)

    # traffic stopping mid-symbol, then after index 1919 with nothing following
    first = int(case.now) + 20
    for channel in range(CHANNELS):
        cycle[channel] = first + channel
        run(channel, sparse[: 10 + 5 * channel])
    settle(case, max(cycle))
    read_stats(case)
    read_counters(case)
    for channel in range(CHANNELS):
        cycle[channel] = int(case.now) + 20 + channel
        run(channel, sparse[-8:-1] + [1919] if channel % 2 else sparse[:3] + [1919])
    settle(case, max(cycle))
    read_stats(case)

    # configuration applied at a close made by a missing start
    for channel in range(CHANNELS):
        case.write(channel + 1, CTRL, channel % 2)
    case.wait_ring(30)
    for channel in range(CHANNELS):
        cycle[channel] = int(case.now) + 20 + channel
        run(channel, sparse[:12], sym_start=False)
        run(channel, sparse[:12], sym_start=False)
    settle(case, max(cycle))
    read_counters(case)
    read_stats(case)

    # A symbol of weak bins whose squares sit just below a multiple of 2^16, so
    # that an error of the least significant bits moves the receive power sum
    # and L(sum prx) shows it.
    for channel in range(CHANNELS):
        cycle[channel] = int(case.now) + 20 + channel
        for position, (index, rx) in enumerate(((10, (22, 255)), (20, (0, 362)), (1919, (0, 0)))):
            case.send(channel, cycle[channel] + 4 * position, position == 0, index, rx,
                      sources[channel].ref(index))
        cycle[channel] += 12
    settle(case, max(cycle))
    read_stats(case)
    case.end()
    return case


def errors(groups):
    case = Scenario("errors", groups)
    start = preamble(case)
    sources = [Source(800 + channel) for channel in range(CHANNELS)]
    patterns = [(1, 3, 4, 2, 2, 4), (2, 2, 4, 3, 1, 4, 4), (3, 1, 4, 1, 1, 1, 4), (1, 1, 1, 1, 4, 3, 4),
                (4, 4, 2, 5, 3, 4), (3, 2, 4, 6, 1, 3, 4)]

    # bins closer than 4 cycles
    ends = []
    for channel, source in enumerate(sources):
        pattern = patterns[channel]
        ends.append(symbol(case, channel, source, start + channel, list(range(0, 1920, 9)),
                           spacing=lambda position, pattern=pattern: pattern[position % len(pattern)]))
    settle(case, max(ends))
    read_counters(case)

    # indices 1920 to 2047 and a repeated index in flight
    first = int(case.now) + 20
    ends = []
    for channel, source in enumerate(sources):
        high = list(range(1900, 2048, 3))
        cycle = symbol(case, channel, source, first + channel, high)
        cycle = symbol(case, channel, source, cycle, high, spacing=5)
        index = 1990 + channel
        for spacing in (4, 4, 8, 12, 20, 4):
            rx, ref = source.bin(index)
            case.send(channel, cycle, 0, index, rx, ref)
            cycle += spacing
        repeat = 100 + 50 * channel
        for spacing in (4, 5, 4, 6):
            rx, ref = source.bin(repeat)
            case.send(channel, cycle, 0, repeat, rx, ref)
            cycle += spacing
        ends.append(symbol(case, channel, source, cycle + 4, [repeat, repeat + 1, 1919, 2000, 2047]))
    settle(case, max(ends))
    read_counters(case)
    read_stats(case)

    # bins during initialization after a core reset
    pulse = int(case.now) + 20
    case.core_reset_pulse(pulse, 24)
    release = pulse + 24
    for channel, source in enumerate(sources):
        for offset in range(10, 230, 13 + channel):
            rx, ref = source.bin(offset)
            case.send(channel, release + offset, offset % 2, offset, rx, ref)
    resume = release + INIT_QUIET[1] + 10
    ends = [symbol(case, channel, source, resume + channel, list(range(3, 1920, 50)))
            for channel, source in enumerate(sources)]
    settle(case, max(ends))
    read_counters(case)

    # frames that find no node, addresses that decode nothing, frames cut short
    case.frame(7, 0x00)
    case.write(7, 0x01, 0x1234)
    case.read(1, 0x0A)
    case.read(6, 0x30)
    case.read(0, 0x01)
    case.read(0, 0x28)
    case.write(2, 0x0B, 0x5555)
    case.read(2, 0x0B)
    case.write(3, CLOSE_DROPS, 0x7777)
    case.write(0, 0x10, 0x7777)
    case.partial_ok(True)
    case.frame(1, CTRL, write=True, data=0, length=3)
    case.wait_ring(2)
    case.frame(5, R_NOISE, write=True, data=7, length=2)
    case.wait_ring(2)
    case.frame(0, 0x00, length=1)
    case.wait_ring(12)
    case.partial_ok(False)
    case.read(1, CTRL)
    case.read(5, R_NOISE)
    case.wait_ring(10)
    read_counters(case, [2])
    read_stats(case, [0])
    case.end()
    return case


def stats(groups):
    case = Scenario("stats", groups)
    start = preamble(case)
    levels = (-20, -10, -30, -20, -6, -25)
    sources = []
    for channel, level in enumerate(levels):
        source = Source(900 + channel, level_db=level, upstream=0.01 * (channel + 1), noise=0.0005)
        source.path.taps = [(10 ** (level / 20), 0.0)]
        sources.append(source)
    first = start
    for number in range(3):
        for channel, source in enumerate(sources):
            end = symbol(case, channel, source, first + channel, ALL_INDICES)
        settle(case, end)
        read_stats(case)
        first = int(case.now) + 20
    read_counters(case)
    case.end()
    return case


def limits(groups):
    case = Scenario("limits", groups)

    # Channels 0 and 1 raise their group scales quickly, so that s q_level passes
    # 2^28 and q11 stays at its limit. Channels 2 to 5 hold P at a low cap with no
    # measurement noise, so that p12' equals p11' and a k2 rounds above 1.0 as
    # a k1 does.
    rising = Config(q_level=65535, nis_target=0, nis_shift=0)
    capped = Config(r_noise=0, r_min=0, q_drift_shift=0)
    configs = {
        0: rising,
        1: rising.changed(q_drift_shift=0, r_noise=0, r_min=0),
        2: capped.changed(q_level=12000, p_cap=12000),
        3: capped.changed(q_level=16000, p_cap=16000),
        4: capped.changed(q_level=14000, p_cap=14000),
        5: capped.changed(q_level=10000, p_cap=10000),
    }
    start = preamble(case, configs)
    sources = [Source(1000 + channel, level_db=-10, upstream=0.05, reference=2047) for channel in range(CHANNELS)]
    indices = list(range(0, 1920, 30)) + [1919]

    cycle = [start + channel for channel in range(CHANNELS)]
    for number in range(20):
        for channel, source in enumerate(sources):
            cycle[channel] = symbol(case, channel, source, cycle[channel], indices,
                                    spacing=lambda position: 4 + position % 2)
    settle(case, max(cycle))

    # Channel 0 then runs from its second configuration bank, with P at its
    # cap as on channels 2 to 5, and with S on a high floor whose bit 3 is clear.
    case.configure(0, capped.changed(q_level=12000, p_cap=12000, r_min=0xFFF0))
    case.wait_ring(30)
    cycle[0] = int(case.now) + 20
    for number in range(12):
        cycle[0] = symbol(case, 0, sources[0], cycle[0], indices, spacing=lambda position: 4 + position % 2)
    settle(case, cycle[0])
    read_counters(case)
    read_stats(case)
    case.end()
    return case


def early_starts(groups):
    # EARLY_STARTS saturates at 65,535 in every channel. Each bin starts a
    # symbol at an index above 1919, so every bin after the first is an early
    # start and none joins a run. All six channels take the same bins, so that
    # the case files hold them once.
    case = Scenario("early_starts", groups)
    start = preamble(case)
    source = Source(1300, reference=600)
    cycle = start

    def starts(count):
        nonlocal cycle
        for number in range(count):
            index = 1920 + number % 128
            rx, ref = source.bin(index)
            for channel in range(CHANNELS):
                case.send(channel, cycle, 1, index, rx, ref)
            cycle += 4

    for count in (65535, 1, 3):
        starts(count)
        settle(case, cycle)
        read_counters(case)
        cycle = int(case.now) + 20
    case.end()
    return case


def read_held_status(case, channels=range(CHANNELS), top=True):
    """Every counter of the given channels and, at the top, every channel figure, in frames back to back."""
    for channel in channels:
        for address in COUNTERS[1:]:
            case.read(case.hop_of(channel), address)
    if top:
        for address in range(0x10, 0x10 + 4 * CHANNELS):
            case.read(0, address)
    case.wait_ring(12)


def counted_traffic(case, sources, first, length):
    """Symbols of 24 bins at indices 70k + c that move every counter of every channel.

    Channel 1 takes a bin every 3 cycles, so every second bin is dropped. The
    others take one every 4 cycles, with the 13th bin of each symbol only 2
    cycles after the 12th, so that it is dropped. Every fourth symbol has no
    symbol start and closes by its falling index. No symbol reaches index
    1919, so every other close is an early start. The echo path turns a little
    after each symbol, which gives the drift that DRIFT shows.
    """
    ends = []
    for channel, source in sources.items():
        indices = [70 * k + channel for k in range(24)]
        if channel == 1:
            spacing = 3
        else:
            def spacing(position):
                return 2 if position == 11 else 4
        cycle = first + channel
        number = 0
        while cycle < first + length:
            cycle = symbol(case, channel, source, cycle, indices, spacing, sym_start=number % 4 != 3)
            source.path.step(0.0, 0.05)
            number += 1
        ends.append(cycle)
    return max(ends)


def init_drops(case, sources, release):
    """Bins while every partition initializes its state after a core reset."""
    for channel, source in sources.items():
        for offset in range(10, 230, 13 + channel):
            rx, ref = source.bin(offset)
            case.send(channel, release + offset, offset % 2, offset, rx, ref)


def ring_reset_read(case, hop, address):
    """A ring reset alone at its minimum length, then the earliest read after it and a later one."""
    case.drain()
    case.ring_reset(0)
    case.wait_ring(3)
    case.ring_reset(1)

    # The earliest frame that the interface allows starts in the third cycle
    # after the release. The first node takes its byte 2 at the sixth ring_clk
    # edge after ring_rst_n rises, the edge that also loads the first snapshot
    # after the reset, so it reads the cleared copy. The next node takes byte 2
    # one edge later and reads the counts.
    case.wait_ring(2)
    case.read(hop, address, expect=0 if hop == 0 else None)
    case.wait_ring(2)
    case.read(hop, address)
    case.wait_ring(12)


def status_in_reset(case, sources, top=True):
    # Both resets are asserted from power-up, the ring's ends first, and the
    # core's is held. The ring copies of the counters and, at the top, of the
    # channel figures hold whatever their flip-flops powered up with unless
    # the core reset clears them, so every read must return 0.
    channels = list(sources)
    case.wait_ring(6)
    case.ring_reset(1)
    case.wait_ring(24)
    read_held_status(case, channels, top)

    # process noise on the drift, so that it follows the turning echo path
    drift = DEFAULT_CONFIG.changed(q_level=400, q_drift_shift=0)
    for channel in channels:
        case.configure(channel, drift, race=True)
    case.drain()
    release = int(case.now) + 20
    case.wait_core_until(release)
    case.core_reset(1)
    init_drops(case, sources, release)
    start = release + INIT_QUIET[1] + 10

    # counts and figures to hold, then read before the reset
    end = counted_traffic(case, sources, start, 8000)
    settle(case, end)
    read_counters(case, channels)
    if top:
        read_stats(case, channels)

    # ring reset alone with the core running, ERL and CLOSE_DROPS of channel 0
    targets = [(case.hop_of(channels[0]), CLOSE_DROPS)]
    if top:
        targets.insert(0, (0, 0x10))
    for hop, address in targets:
        ring_reset_read(case, hop, address)

    # drift configuration again after the ring resets
    for channel in channels:
        case.configure(channel, drift)
    case.wait_ring(30)

    # a core reset alone after traffic clears every ring copy while it is held
    hold = int(case.now) + 10
    case.wait_core_until(hold)
    case.core_reset(0)
    case.wait_ring(24)
    read_held_status(case, channels, top)
    case.drain()
    release = int(case.now) + 10
    case.wait_core_until(release)
    case.core_reset(1)

    # the copies follow the core again once it is out of reset
    init_drops(case, sources, release)
    start = release + INIT_QUIET[1] + 10
    end = counted_traffic(case, sources, start, 400)
    settle(case, end)
    read_counters(case, channels)
    if top:
        read_stats(case, channels)
    case.end()
    return case


def reset_status(groups):
    case = Scenario("reset_status", groups)
    return status_in_reset(case, {channel: Source(1400 + channel) for channel in range(CHANNELS)})


# partition runs

def channel_records(groups):
    case = PartitionScenario("channel_records", groups)
    start = preamble(case)
    source = Source(1100, level_db=-12, upstream=0.05)
    firsts = [group_first(group, groups) for group in range(groups + 1)]
    cycle = start

    def run(indices, sym_start=True, spacing=lambda position: 4 + position % 3):
        nonlocal cycle
        cycle = symbol(case, 0, source, cycle, indices, spacing, sym_start)

    # a whole symbol, then runs of many lengths, the last one ending at index 1919
    run(ALL_INDICES)
    lengths = [1, 2, 3, 5, 8, 13, 21, 31, 32, 33, 47, 63, 64, 65, 100, 119, 120, 4, 6, 7]
    indices = []
    for group in range(groups):
        members = list(range(firsts[group], firsts[group + 1]))
        count = min(lengths[group % len(lengths)], len(members))
        indices += members[-count:] if group == groups - 1 else members[:count]
    run(indices)

    # closes inside a run, by a falling index and by an early start
    run(list(range(100, 141)))
    run(list(range(50, 61)) + list(range(firsts[1] + 3, firsts[1] + 9)), sym_start=False)
    run(list(range(firsts[2], firsts[2] + 10)))
    run(list(range(firsts[2] + 10, firsts[2] + 30)))

    # every bin its own run, and every bin a close
    run([firsts[group] + group for group in range(groups)])
    run([firsts[group] + 2 * group for group in range(groups)][::-1], sym_start=False)

    # indices above 1919 inside a run, which neither join nor end it
    run([200, 201, 1990, 202, 2047, 203, 1920, 204, firsts[3], 1999, firsts[3] + 1])

    # one bin ending two runs, index 1919 alone, and symbols that saw index 1919
    run([firsts[groups - 2] + 1, firsts[groups - 2] + 2, 1919])
    run([1919])
    run([firsts[groups - 1] + 5, 1919, 1925])
    run([30, 1919])

    # bins 1 to 3 cycles apart are dropped and join no run
    run(list(range(300, 330)), spacing=lambda position: (4, 1, 3, 4, 2, 5, 4, 3)[position % 8])

    # low-reference bins and bypassed bins still join their runs
    case.wait_core_until(cycle + 20)
    case.write(0, REF_THRESH, 3000)
    case.write(0, CTRL, 0)
    case.wait_ring(30)
    cycle = int(case.now) + 20
    run(list(range(500, 1000, 7)))
    run(list(range(1500, 1920, 3)))
    case.wait_core_until(cycle + 20)
    case.write(0, REF_THRESH, 16)
    case.write(0, CTRL, 1)
    case.wait_ring(30)
    cycle = int(case.now) + 20

    # a few sparse symbols in random order of groups
    generator = random.Random(1101)
    for number in range(6):
        run(sorted(generator.sample(range(2048), 60)), sym_start=number % 2 == 0)
    settle(case, cycle)
    read_counters(case, [0])
    case.end()
    return case


def channel_early_starts(groups):
    # EARLY_STARTS saturates at 65,535. Every bin below starts a symbol at an
    # index above 1919, so each one after the first is an early start, and no
    # run or record is formed until the last symbol.
    case = PartitionScenario("channel_early_starts", groups)
    start = preamble(case)
    source = Source(1200, reference=600)
    cycle = start

    def starts(count):
        nonlocal cycle
        for number in range(count):
            index = 1920 + number % 128
            rx, ref = source.bin(index)
            case.send(0, cycle, 1, index, rx, ref)
            cycle += 4

    for count in (65535, 1, 3):
        starts(count)
        settle(case, cycle)
        read_counters(case, [0])
        cycle = int(case.now) + 20
    symbol(case, 0, source, cycle, list(range(0, 1920, 97)) + [1919])
    settle(case, cycle + 200)
    read_counters(case, [0])
    case.end()
    return case


def channel_reset_status(groups):
    case = PartitionScenario("channel_reset_status", groups)
    return status_in_reset(case, {0: Source(1500)}, top=False)


PARTITION_RUNS = {
    "channel_records": channel_records,
    "channel_early_starts": channel_early_starts,
    "channel_reset_status": channel_reset_status,
}

RUNS = {
    "workload": workload,
    "noise_loop": noise_loop,
    "resets_core": resets_core,
    "resets_ring": resets_ring,
    "config": config,
    "zero_ref": zero_ref,
    "symbols": symbols,
    "errors": errors,
    "stats": stats,
    "limits": limits,
    "early_starts": early_starts,
    "reset_status": reset_status,
    **PARTITION_RUNS,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--groups", type=int, default=None)
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    arguments = parser.parse_args()
    groups = arguments.groups or package_groups()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in arguments.runs:
        case = RUNS[name](groups)
        try:
            files = case.files(GENERATOR)
        except ScenarioError as error:
            sys.exit(f"{name}: {error}")
        for suffix, text in files.items():
            (out / f"{name}_{suffix}.hex").write_text(text)
        print(case.summary())
        if name == "stats":
            erl = case.model.stats[0]["erl"]
            if abs(erl - 1701) > 40:
                sys.exit(f"stats: ERL of the -20 dB path is {erl}, not about 1701")


if __name__ == "__main__":
    main()
