"""Bit-exact reference model of the echo tracker."""

from collections import deque
from dataclasses import dataclass, replace

ACTIVE_BINS = 1920
LAST_ACTIVE = ACTIVE_BINS - 1
SLOTS = 2048
CHANNELS = 6
LATENCY = 11

# visibility distances, in cycles between entries
SCALE_VISIBLE = 15
WORD_VISIBLE = 18
MIN_SPACING = 4

INIT_WORD = (0, 0, 0, 0, 16384, 0, 256, 0)
SCALE_ONE = 4096
SCALE_MIN = 64
SCALE_MAX = 65535

RECIPROCAL_TABLE = tuple((2 ** 25 + (257 + 2 * j)) // (2 * (257 + 2 * j)) for j in range(128))


class ModelError(AssertionError):
    pass


def sat16(value):
    return max(-32768, min(32767, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def shl(value, shift):
    return value << shift if shift >= 0 else value >> -shift


def group_of(index, groups):
    if index >= ACTIVE_BINS:
        return None
    return index * groups // ACTIVE_BINS


def log_figure(value):
    """L(x): 256 * floor(log2 x) plus the 8 bits below the leading one."""
    if value <= 0:
        return 0
    msb = value.bit_length() - 1
    fraction = ((value << 8) >> msb) & 255
    return 256 * msb + fraction


def reciprocal(s_value):
    """Table seed and one Newton step. Returns (Y1, n) with 1/S = Y1 * 2^(14 - n)."""
    n = s_value.bit_length() - 1
    mantissa = (s_value << (29 - n)) >> 14
    seed = RECIPROCAL_TABLE[(mantissa >> 8) & 127]
    product = (mantissa * seed) >> 15
    correction = (1 << 17) - product
    return min((seed * correction) >> 16, 65535), n


# configuration registers: address, name, width, default
CONFIG_REGISTERS = (
    (0x00, "cancel_enable", 1, 1),
    (0x01, "r_noise", 16, 256),
    (0x02, "r_min", 16, 16),
    (0x03, "ref_thresh", 16, 16),
    (0x04, "q_level", 16, 4),
    (0x05, "q_drift_shift", 4, 4),
    (0x06, "nis_target", 16, 256),
    (0x07, "nis_shift", 4, 6),
    (0x08, "pinn_shift", 4, 4),
    (0x09, "p_cap", 15, 32767),
)
CONFIG_BY_ADDRESS = {address: (name, width) for address, name, width, _ in CONFIG_REGISTERS}
CONFIG_BY_NAME = {name: address for address, name, _, _ in CONFIG_REGISTERS}

STATUS = 0x20
CLOSE_DROPS = 0x21
INIT_DROPS = 0x22
MISSING_STARTS = 0x23
EARLY_STARTS = 0x24
SYMBOLS = 0x25

TOP_STATUS = 0x00
ERL = 0x10
CANCEL = 0x11
DRIFT = 0x12
STAT_SYMS = 0x13


@dataclass(frozen=True)
class Config:
    cancel_enable: int = 1
    r_noise: int = 256
    r_min: int = 16
    ref_thresh: int = 16
    q_level: int = 4
    q_drift_shift: int = 4
    nis_target: int = 256
    nis_shift: int = 6
    pinn_shift: int = 4
    p_cap: int = 32767

    def register(self, address):
        return getattr(self, CONFIG_BY_ADDRESS[address][0])

    def written(self, address, value):
        name, width = CONFIG_BY_ADDRESS[address]
        return replace(self, **{name: value & ((1 << width) - 1)})

    def changed(self, **values):
        config = self
        for name, value in values.items():
            config = config.written(CONFIG_BY_NAME[name], value)
        return config


DEFAULT_CONFIG = Config()


def check_covariance(word, config, where):
    """A written word: P positive semidefinite, and p12 never negative, which the
    prediction's bound relies on (p11' >= p22' for every bin that is not low)."""
    check_matrix(word[4], word[5], word[6], where)
    if word[5] < 0:
        raise ModelError(f"{where}: p12={word[5]} is negative")


def check_matrix(p11, p12, p22, where):
    if p11 < 0 or p22 < 0 or p11 > 32767 or p22 > 32767:
        raise ModelError(f"{where}: diagonal out of range p11={p11} p22={p22}")
    if abs(p12) > min(p11, p22):
        raise ModelError(f"{where}: P not positive semidefinite p11={p11} p12={p12} p22={p22}")


@dataclass
class Result:
    """One accepted bin as it leaves the partition, with the values behind it."""
    cycle: int
    index: int
    sym_start: int
    out_i: int
    out_q: int
    e_i: int
    e_q: int
    rx_i: int
    rx_q: int
    config: Config
    scale: int
    s_value: int
    nis: int
    increment: int
    low: bool
    predicted: tuple
    word_read: tuple
    word_written: tuple


def kalman_step(word, config, scale, index, rx, ref):
    """One bin through the cancel path and the Kalman update."""
    hp_i, hp_q, d_i, d_q, p11, p12, p22, pinn = word
    rx_i, rx_q = rx
    ref_i, ref_q = ref

    # process noise
    q11 = min((scale * config.q_level) >> 12, 65535)
    q22 = q11 >> config.q_drift_shift

    # prediction with the covariance bound; the word holds h' = h + d already
    p11p = clamp(p11 + 2 * p12 + p22 + q11, 0, config.p_cap)
    p22p = clamp(p22 + q22, 0, config.p_cap)
    bound = min(p11p, p22p)
    p12p = clamp(p12 + p22, -bound, bound)

    # cancel path
    echo_i = sat16(rnd(hp_i * ref_i - hp_q * ref_q, 10))
    echo_q = sat16(rnd(hp_i * ref_q + hp_q * ref_i, 10))
    e_i = sat16(rx_i - echo_i)
    e_q = sat16(rx_q - echo_q)

    # innovation variance and reciprocal
    a = min((ref_i * ref_i + ref_q * ref_q) >> 8, 65535)
    floor = max(config.r_min, 1) << 10
    s_value = max(((a * p11p) >> 2) + (config.r_noise << 10), floor)
    if s_value < floor:
        raise ModelError(f"S below its floor at index {index}")
    y1, n = reciprocal(s_value)

    # gains and NIS
    k1 = min((p11p * y1) >> 15, 65535)
    k2 = clamp((p12p * y1) >> 15, -32768, 32767)
    g_i = ref_i * e_i + ref_q * e_q
    g_q = ref_i * e_q - ref_q * e_i
    ee = e_i * e_i + e_q * e_q
    nis = min((ee * y1) >> (8 + n), 65535)
    low = a < config.ref_thresh

    if low:
        new_word = (hp_i, hp_q, d_i, d_q, min(p11 + q11, config.p_cap), p12, p22, pinn)
        increment = None
    else:
        nh_i = sat16(hp_i + sat16(rnd(k1 * g_i, n + 1)))
        nh_q = sat16(hp_q + sat16(rnd(k1 * g_q, n + 1)))
        nd_i = sat16(d_i + sat16(rnd(k2 * g_i, n + 1)))
        nd_q = sat16(d_q + sat16(rnd(k2 * g_q, n + 1)))
        ak1 = min(shl(a * k1, 13 - n), 65536)
        ak2 = clamp(shl(a * k2, 13 - n), -65536, 65536)
        np11 = max(p11p - ((ak1 * p11p) >> 16), 0)
        np22 = max(p22p - ((ak2 * p12p) >> 16), 0)
        limit = min(np11, np22)
        np12 = clamp(p12p - ((ak1 * p12p) >> 16), -limit, limit)
        npinn = pinn + ((min(ee >> 16, 65535) - pinn) >> config.pinn_shift)
        new_word = (sat16(nh_i + nd_i), sat16(nh_q + nd_q), nd_i, nd_q, np11, np12, np22, npinn)
        increment = (nis - config.nis_target) >> config.nis_shift

    echo = (echo_i, echo_q)
    powers = (
        a,
        min((echo_i * echo_i + echo_q * echo_q) >> 16, 65535),
        min((rx_i * rx_i + rx_q * rx_q) >> 16, 65535),
        min(ee >> 16, 65535),
        min((d_i * d_i + d_q * d_q) >> 16, 65535),
    )
    trace = dict(q11=q11, q22=q22, hp=(hp_i, hp_q), a=a, n=n, y1=y1, k1=k1, k2=k2, g=(g_i, g_q), ee=ee)
    return dict(e=(e_i, e_q), echo=echo, s_value=s_value, nis=nis, low=low, increment=increment,
                word=new_word, powers=powers, predicted=(p11p, p12p, p22p), trace=trace)


class Channel:
    """One partition: its core state and its ring node's configuration registers."""

    def __init__(self, groups=32, number=0, check=True):
        self.groups = groups
        self.number = number
        self.check = check
        self.ring = DEFAULT_CONFIG
        self.pending = False
        self.history = {}
        self.closes = []
        self.close_configs = []
        self.results = []
        self.reset_core()
        self.mode = "run"
        self.config = DEFAULT_CONFIG

    # core reset and initialization
    def reset_core(self):
        self.words = [INIT_WORD] * SLOTS
        self.scale = [SCALE_ONE] * self.groups
        self.word_queue = deque()
        self.scale_queue = deque()
        self.config = None
        self.staged = None
        self.counters = {CLOSE_DROPS: 0, INIT_DROPS: 0, MISSING_STARTS: 0, EARLY_STARTS: 0, SYMBOLS: 0}
        self.last_accepted = None
        self.last_index = None
        self.seen_last = False
        self.run = None
        self.records = []
        self.init_slack = 0
        self.mode = "reset"

    def core_reset_assert(self, cycle):
        self.reset_core()
        self._changed(cycle, "all")

    def core_reset_release(self, cycle):
        self.mode = "init"
        self._changed(cycle, "all")

    def init_done(self, cycle):
        self.mode = "run"
        self.config = self.ring
        self.staged = None
        self.pending = False
        self._changed(cycle, STATUS)

    # ring side
    def ring_write(self, address, value):
        if address in CONFIG_BY_ADDRESS:
            self.ring = self.ring.written(address, value)
            self.pending = True

    def ring_reset(self):
        self.ring = DEFAULT_CONFIG
        self.pending = True

    def transfer(self, cycle):
        """The ring node's frozen copy reaches the core."""
        if self.mode == "run":
            self.staged = self.ring
        if self.mode != "reset":
            self.pending = False

    def status(self):
        value = 0
        if self.mode == "reset":
            value |= 1
        if self.mode == "init":
            value |= 2
        if self.pending:
            value |= 4
        return value

    def read(self, address):
        if address in CONFIG_BY_ADDRESS:
            return self.ring.register(address)
        if address == STATUS:
            return self.status()
        return self.counters.get(address, 0)

    # change log for the bench's read windows
    def _changed(self, cycle, key):
        self.history.setdefault(key, []).append(cycle)

    def _count(self, cycle, key, saturate=True):
        value = self.counters[key] + 1
        self.counters[key] = min(value, 65535) if saturate else value & 0xFFFF
        self._changed(cycle, key)

    # bins
    def _apply_writes(self, cycle):
        while self.word_queue and self.word_queue[0][0] + WORD_VISIBLE <= cycle:
            _, index, word = self.word_queue.popleft()
            self.words[index] = word
        while self.scale_queue and self.scale_queue[0][0] + SCALE_VISIBLE <= cycle:
            _, group, increment = self.scale_queue.popleft()
            self.scale[group] = clamp(self.scale[group] + increment, SCALE_MIN, SCALE_MAX)

    def _end_run(self, cycle, close):
        if self.run is None:
            return
        group, bins, sums = self.run
        self.records.append(dict(cycle=cycle, close=close, group=group, bins=bins, sums=tuple(sums)))
        self.run = None

    def bin(self, cycle, sym_start, index, rx, ref):
        """Returns the Result of an accepted bin, or None when the bin is dropped or ignored."""
        if self.mode == "reset":
            return None
        if self.mode == "init":
            self._count(cycle, INIT_DROPS)
            return None
        if self.last_accepted is not None and cycle - self.last_accepted < MIN_SPACING:
            self._count(cycle, CLOSE_DROPS)
            return None
        self.last_accepted = cycle
        self._apply_writes(cycle)

        # symbol tracking
        if self.last_index is not None and (sym_start or index <= self.last_index):
            self._count(cycle, SYMBOLS, saturate=False)
            if not sym_start:
                self._count(cycle, MISSING_STARTS)
            elif not self.seen_last:
                self._count(cycle, EARLY_STARTS)
            self.close_configs.append(self.staged or self.config)
            if self.staged is not None:
                self.config = self.staged
            self._end_run(cycle, True)
            self.seen_last = False
            self.closes.append(cycle)
        self.last_index = index
        if index == LAST_ACTIVE:
            self.seen_last = True

        # run bookkeeping
        group = group_of(index, self.groups)
        if group is not None and self.run is not None and self.run[0] != group:
            self._end_run(cycle, False)

        config = self.config
        scale = self.scale[group] if group is not None else SCALE_ONE
        word = self.words[index]
        step = kalman_step(word, config, scale, index, rx, ref)
        if self.check:
            where = f"channel {self.number} index {index} cycle {cycle}"
            check_matrix(*step["predicted"], where + " prediction")
            check_covariance(step["word"], config, where)

        if group is not None:
            if self.run is None:
                self.run = (group, 0, [0] * 5)
            run_group, bins, sums = self.run
            for k, power in enumerate(step["powers"]):
                sums[k] += power
            self.run = (run_group, bins + 1, sums)
            if index == LAST_ACTIVE:
                self._end_run(cycle, True)

        self.word_queue.append((cycle, index, step["word"]))
        increment = step["increment"]
        if group is not None and increment is not None:
            self.scale_queue.append((cycle, group, increment))

        e_i, e_q = step["e"]
        out = (e_i, e_q) if config.cancel_enable else rx
        result = Result(cycle=cycle, index=index, sym_start=int(bool(sym_start)),
                        out_i=out[0], out_q=out[1], e_i=e_i, e_q=e_q, rx_i=rx[0], rx_q=rx[1],
                        config=config, scale=scale, s_value=step["s_value"], nis=step["nis"],
                        increment=0 if increment is None or group is None else increment,
                        low=step["low"], predicted=step["predicted"], word_read=word, word_written=step["word"])
        self.results.append(result)
        return result

    def settle(self):
        """Lands every write still in flight, as after a long idle time."""
        self._apply_writes(float("inf"))


class Tracker:
    """The top: six channels and the channel statistics unit."""

    def __init__(self, groups=32, check=True):
        self.channels = [Channel(groups, number, check) for number in range(CHANNELS)]
        self.in_reset = False
        self.reset_stats()

    def reset_stats(self):
        self.sums = [[0] * 5 for _ in range(CHANNELS)]
        self.stats = [dict(erl=0, cancel=0, drift=0, symbols=0) for _ in range(CHANNELS)]
        self.consumed = [0] * CHANNELS
        self.stat_changes = [[] for _ in range(CHANNELS)]

    def core_reset_assert(self, cycle):
        self.in_reset = True
        for channel in self.channels:
            channel.core_reset_assert(cycle)
        self.reset_stats()
        for changes in self.stat_changes:
            changes.append(cycle)

    def core_reset_release(self, cycle):
        self.in_reset = False
        for channel in self.channels:
            channel.core_reset_release(cycle)

    def collect(self):
        for number, channel in enumerate(self.channels):
            records = channel.records
            while self.consumed[number] < len(records):
                record = records[self.consumed[number]]
                self.consumed[number] += 1
                sums = self.sums[number]
                for k in range(5):
                    sums[k] += record["sums"][k]
                if record["close"]:
                    stats = self.stats[number]
                    stats["erl"] = (log_figure(sums[0]) - log_figure(sums[1])) & 0xFFFF
                    stats["cancel"] = (log_figure(sums[2]) - log_figure(sums[3])) & 0xFFFF
                    stats["drift"] = log_figure(sums[4]) & 0xFFFF
                    stats["symbols"] = (stats["symbols"] + 1) & 0xFFFF
                    self.sums[number] = [0] * 5
                    self.stat_changes[number].append(record["cycle"])

    def bin(self, channel, cycle, sym_start, index, rx, ref):
        result = self.channels[channel].bin(cycle, sym_start, index, rx, ref)
        self.collect()
        return result

    def read(self, hop, address):
        """Register value as the ring returns it, for hop count 0 (top) or c + 1."""
        if hop == 0:
            self.collect()
            if address == TOP_STATUS:
                return int(self.in_reset)
            if 0x10 <= address < 0x10 + 4 * CHANNELS:
                stats = self.stats[(address - 0x10) // 4]
                return (stats["erl"], stats["cancel"], stats["drift"], stats["symbols"])[(address - 0x10) % 4]
            return 0
        return self.channels[hop - 1].read(address)

    def write(self, hop, address, value):
        if hop >= 1:
            self.channels[hop - 1].ring_write(address, value & 0xFFFF)

