"""Bench runs: stimulus, command list and expected results from the model."""

import math

from .echo_model import (
    CHANNELS, CONFIG_BY_ADDRESS, DEFAULT_CONFIG, INIT_DROPS, LATENCY, Tracker,
)

RING = 20.0 / 1.111
INIT_CYCLES = 300
INIT_QUIET = (240, 330)
RESET_OUTPUT_WINDOW = (-1, 6)

OP_WAIT_CORE_ABS = 1
OP_WAIT_CORE = 2
OP_WAIT_RING = 3
OP_RING = 4
OP_CORE_RESET = 5
OP_RING_RESET = 6
OP_PARTIAL_OK = 7
OP_RING_DRAIN = 8
OP_END = 15

HEADER_WORDS = 8
STIMULUS_CHANNEL = 7 << 93


class ScenarioError(Exception):
    pass


def u(value, bits):
    return value & ((1 << bits) - 1)


class Frame:
    """One ring frame and what the bench expects back."""

    def __init__(self, hop, address, write, data, length, start, nodes=CHANNELS + 1):
        self.hop = hop
        self.nodes = nodes
        self.address = address
        self.write = write
        self.data = data
        self.length = length
        self.start = start
        self.expect_data = data
        self.mask = 0xFFFF
        self.tolerance = 0
        self.optional = False
        self.lost = False
        self.probes = []
        self.probe_tolerance = []

    def encode(self):
        byte0 = (self.write << 7) | (self.hop << 4)
        if self.hop < self.nodes:
            expect0 = (self.write << 7) | (1 << 3)
        else:
            expect0 = (self.write << 7) | ((self.hop - self.nodes) << 4)
        expect_data = self.expect_data & self.mask
        if self.probes:
            values = {value & self.mask for value in self.probes}
            if len(values) != 1:
                raise ScenarioError(
                    f"read of hop {self.hop} address {self.address:#x} near core cycle "
                    f"{self.start:.0f} is not stable: {self.probes}")
            expect_data = values.pop()
            self.tolerance = max(self.probe_tolerance)
        word = OP_RING << 120
        word |= byte0 << 104 | self.address << 96 | u(self.data, 16) << 80
        word |= expect0 << 72 | self.address << 64 | expect_data << 48
        word |= self.mask << 32 | self.tolerance << 16 | int(self.optional) << 15
        word |= int(self.lost or self.length < 4) << 14 | self.length
        return word


class Scenario:
    """One bench run of the top-level bench as the bench plays it.

    Bins go to the receive pins in given core cycles, and one command list
    drives resets and ring frames. The ring's phase against the core clock is
    not known, so the run is played with every clock crossing early and late
    and must give the same files, and every status read is taken at three
    times inside its snapshot window and must agree.
    """

    # ring nodes, and cycles from the top's pins to the bench's
    NODES = CHANNELS + 1
    PIN_DELAY = 0

    def __init__(self, name, groups, figures=False):
        self.name = name
        self.groups = groups
        self.model = Tracker(groups)
        self.figures = figures
        self.commands = []
        self.frames = []
        self.stimulus = [[] for _ in range(CHANNELS)]
        self.events = []
        self.now = 0.0
        self.ring_shadow = [DEFAULT_CONFIG] * CHANNELS
        self.forbidden = [[] for _ in range(CHANNELS)]
        self.reset_asserts = []
        self.races = []
        self.uncertain = [[] for _ in range(CHANNELS)]
        self.results = [[] for _ in range(CHANNELS)]
        self.check_start = 8
        self.valid_high = False
        self.last_length = 0
        self.core_exact = True

        # both resets are asserted from the start
        self._event(0, lambda: self.model.core_reset_assert(0))
        self._event(0, self._ring_reset_model)

    # event list
    def _event(self, time, action, crossing=False):
        self.events.append((time, len(self.events), action, crossing))

    # command list
    # now is an upper bound of the bench's time; core_exact says that it is exact
    def _command(self, word, frame=False):
        if self.valid_high and not (frame and word.length == 4 and self.last_length == 4):
            self.now += RING
            self.valid_high = False
        if not frame:
            self.core_exact = False
        self.commands.append(word)

    def wait_core_until(self, cycle):
        self._command(OP_WAIT_CORE_ABS << 120 | cycle)
        if cycle < self.now:
            raise ScenarioError(f"{self.name}: command at cycle {cycle} is behind {self.now:.0f}")
        self.now = cycle
        self.core_exact = True

    def wait_core(self, cycles):
        exact = self.core_exact
        self._command(OP_WAIT_CORE << 120 | cycles)
        self.now = math.ceil(self.now - 1e-9) + cycles
        self.core_exact = exact

    def wait_ring(self, cycles):
        self._command(OP_WAIT_RING << 120 | cycles)
        self.now += cycles * RING

    def partial_ok(self, on):
        self._command(OP_PARTIAL_OK << 120 | int(on))

    def drain(self, ring_cycles=40):
        self._command(OP_RING_DRAIN << 120 | ring_cycles)
        last = max((frame.start for frame in self.frames), default=0.0)
        self.now = max(self.now + RING, last + 12 * RING)

    # ring frames
    def frame(self, hop, address, write=False, data=None, length=4, race=False, lost=False, expect=None):
        """A frame; a lost one is sent while the ring is still leaving reset and must have no effect.

        A read given expect must return exactly that value instead of the model's snapshot.
        """
        start = self.now
        if data is None:
            data = 0xA55A if not write else 0
        frame = Frame(hop, address, int(write), data, length, start, self.NODES)
        frame.lost = lost
        self.frames.append(frame)
        self._command(frame, frame=True)
        start = self.now + RING
        frame.start = start
        self.now = start + 3 * RING
        self.valid_high = True
        self.last_length = length
        self.core_exact = False
        if length < 4 or lost:
            return frame

        # the model numbers the top's node 0 and channel c's node c + 1
        target = self.model_hop(hop)
        channel = target - 1
        lands = start + (4 + hop) * RING
        if write:
            if 1 <= target <= CHANNELS:
                self.ring_shadow[channel] = self.ring_shadow[channel].written(address, data) \
                    if address in CONFIG_BY_ADDRESS else self.ring_shadow[channel]
                self._event(lands, lambda: self.model.write(target, address, data))
                if address in CONFIG_BY_ADDRESS:
                    self._event(lands + 8 * RING, lambda: self.model.channels[channel].transfer(lands),
                                crossing=not race)
            return frame

        if 1 <= target <= CHANNELS and address in CONFIG_BY_ADDRESS:
            frame.expect_data = self.ring_shadow[channel].register(address)
            return frame
        if hop >= self.NODES:
            frame.expect_data = data
            return frame
        if expect is not None:
            frame.expect_data = expect
            return frame
        times = (start - 24 * RING, lands, lands + 6 * RING)
        for time in times:
            self._event(time, lambda frame=frame: self._probe(frame))
        return frame

    def model_hop(self, hop):
        return hop

    def hop_of(self, channel):
        return channel + 1

    def _probe(self, frame):
        target = self.model_hop(frame.hop)
        value = self.model.read(target, frame.address)
        tolerance = 0
        if target >= 1 and frame.address == INIT_DROPS:
            tolerance = self.model.channels[target - 1].init_slack
        frame.probes.append(value)
        frame.probe_tolerance.append(tolerance)

    def read(self, hop, address, mask=0xFFFF, expect=None):
        frame = self.frame(hop, address, expect=expect)
        frame.mask = mask
        return frame

    def write(self, hop, address, data, race=False, lost=False):
        return self.frame(hop, address, write=True, data=data, race=race, lost=lost)

    def configure(self, channel, config, race=False):
        """Writes every register in which the ring's copy differs from config."""
        for address, (name, _) in CONFIG_BY_ADDRESS.items():
            value = getattr(config, name)
            if self.ring_shadow[channel].register(address) != value:
                self.write(self.hop_of(channel), address, value, race=race)

    # resets
    def core_reset(self, level):
        # after a ring command, first wait for a known core cycle
        if not self.core_exact:
            self.wait_core_until(math.ceil(self.now - 1e-9) + 1)
        cycle = int(self.now)
        self._command(OP_CORE_RESET << 120 | level)
        self.core_exact = True
        if level == 0:
            self.reset_asserts.append(cycle)
            # bins from cycle - 4 on would leave after the reset has acted
            self._event(cycle - 4.5, lambda: self._core_reset_model(cycle))
        else:
            self._event(cycle, lambda: self.model.core_reset_release(cycle))
            self._event(cycle + INIT_CYCLES, lambda: self._init_done(cycle + INIT_CYCLES))
            for channel in range(CHANNELS):
                self.uncertain[channel].append((cycle - 1, cycle + 6))
                self.forbidden[channel].append((cycle + INIT_QUIET[0], cycle + INIT_QUIET[1]))

    def _core_reset_model(self, cycle):
        self.model.core_reset_assert(cycle)

    def _init_done(self, cycle):
        for channel in self.model.channels:
            channel.init_done(cycle)

    def core_reset_pulse(self, cycle, length):
        self.wait_core_until(cycle)
        self.core_reset(0)
        self.wait_core(length)
        self.core_reset(1)

    def ring_reset(self, level):
        self._command(OP_RING_RESET << 120 | level)
        time = self.now + RING
        self.now = time
        if level == 0:
            self.ring_shadow = [DEFAULT_CONFIG] * CHANNELS
            for frame in self.frames:
                if frame.start + 12 * RING > time - 2 * RING:
                    frame.optional = True
            self._event(time + 2 * RING, self._ring_reset_model)
        else:
            for channel in range(CHANNELS):
                self._event(time + 10 * RING, lambda channel=channel:
                            self.model.channels[channel].transfer(time), crossing=True)

    def _ring_reset_model(self):
        for channel in self.model.channels:
            channel.ring_reset()

    # bins
    def send(self, channel, cycle, sym_start, index, rx, ref):
        for low, high in self.forbidden[channel]:
            if low <= cycle <= high:
                raise ScenarioError(f"{self.name}: bin on channel {channel} at {cycle} while initialization ends")
        rx = tuple(max(-32768, min(32767, int(value))) for value in rx)
        ref = tuple(max(-2048, min(2047, int(value))) for value in ref)
        entry = (cycle, int(bool(sym_start)), index, rx, ref)
        self.stimulus[channel].append(entry)
        self._event(cycle, lambda: self._bin(channel, entry))

    def _bin(self, channel, entry):
        cycle, sym_start, index, rx, ref = entry
        model_channel = self.model.channels[channel]
        for low, high in self.uncertain[channel]:
            if low <= cycle <= high and model_channel.mode in ("reset", "init"):
                model_channel.init_slack += 1
                return
        result = self.model.bin(channel, cycle, sym_start, index, rx, ref)
        if result is not None:
            self.results[channel].append(result)

    def race(self, channel, close_cycle):
        """Marks the symbol that starts at close_cycle as open to either cancel setting."""
        self.races.append((channel, close_cycle))

    # output
    def run(self, skew=0.0):
        """Plays the events with every clock crossing moved by skew core cycles."""
        self.model = Tracker(self.groups)
        self.results = [[] for _ in range(CHANNELS)]
        for frame in self.frames:
            frame.probes = []
            frame.probe_tolerance = []
        order = sorted(self.events, key=lambda event: (event[0] + (skew if event[3] else 0), event[1]))
        for _, _, action, _ in order:
            action()
        self.model.collect()
        for number, channel in enumerate(self.stimulus):
            cycles = [entry[0] for entry in channel]
            for previous, cycle in zip(cycles, cycles[1:]):
                if previous == cycle:
                    raise ScenarioError(f"{self.name}: two bins in cycle {cycle} on channel {number}")

    def expected_entries(self, channel):
        entries = []
        results = self.results[channel]
        closes = self.model.channels[channel].closes
        race_spans = []
        for race_channel, close_cycle in self.races:
            if race_channel != channel:
                continue
            later = [cycle for cycle in closes if cycle > close_cycle]
            race_spans.append((close_cycle, later[0] if later else float("inf")))
        for result in results:
            out_cycle = result.cycle + LATENCY
            optional = any(RESET_OUTPUT_WINDOW[0] <= out_cycle - x <= RESET_OUTPUT_WINDOW[1]
                           for x in self.reset_asserts)
            out_cycle -= self.PIN_DELAY
            has_alt = alt_first = 0
            alt = (0, 0)
            for low, high in race_spans:
                if low <= result.cycle < high:
                    has_alt = 1
                    alt_first = int(result.cycle == low)
                    alt = (result.rx_i, result.rx_q) if result.config.cancel_enable else (result.e_i, result.e_q)
            word = out_cycle << 96
            word |= u(result.out_i, 16) << 80 | u(result.out_q, 16) << 64
            word |= u(alt[0], 16) << 48 | u(alt[1], 16) << 32
            word |= result.index << 21 | result.sym_start << 20 | int(optional) << 19
            word |= has_alt << 18 | alt_first << 17
            entries.append(word)
        return entries

    def stimulus_entries(self, channel):
        entries = []
        for cycle, sym_start, index, rx, ref in self.stimulus[channel]:
            word = (cycle + self.PIN_DELAY) << 96 | channel << 93 | sym_start << 92 | index << 80
            word |= u(rx[0], 16) << 64 | u(rx[1], 16) << 48 | u(ref[0], 12) << 36 | u(ref[1], 12) << 24
            entries.append(word)
        return entries

    def end(self):
        self.drain()
        self._command(OP_END << 120 | int(self.figures) << 32 | int(self.now + 200))

    def encode(self, skew):
        self.run(skew)
        commands = [word.encode() if isinstance(word, Frame) else word for word in self.commands]
        stimulus = self._blocks([self.stimulus_entries(channel) for channel in range(CHANNELS)], [],
                                STIMULUS_CHANNEL)
        expected = self._blocks([self.expected_entries(channel) for channel in range(CHANNELS)],
                                [self.check_start, int(self.figures)])
        return dict(cmd=commands, stim=stimulus, exp=expected)

    def files(self, generator):
        """The three case files as text. Crossings early and late must give the same files."""
        for channel in self.stimulus:
            channel.sort(key=lambda entry: entry[0])
        words = self.encode(0.0)
        for skew in (-6 * RING, 6 * RING):
            other = self.encode(skew)
            for suffix in words:
                if other[suffix] != words[suffix]:
                    where = next(k for k, (a, b) in enumerate(zip(words[suffix], other[suffix])) if a != b)
                    raise ScenarioError(f"{self.name}: {suffix} word {where} depends on crossing "
                                        f"timing ({words[suffix][where]:032x} against {other[suffix][where]:032x})")
        self.run(0.0)
        header = f"// generated by {generator} for the run {self.name}; do not edit\n"
        digits = {"rec": 48}
        return {suffix: header + "".join(f"{word:0{digits.get(suffix, 32)}x}\n" for word in values)
                for suffix, values in words.items()}

    @staticmethod
    def _blocks(blocks, extra, ignore=0):
        # Channels with the same entries share one block. Stimulus entries are
        # compared without their channel number (ignore), and a shared block
        # carries the first channel's number, which the bench does not read.
        header = []
        body = []
        offset = HEADER_WORDS
        shared = {}
        for block in blocks:
            key = tuple(word & ~ignore for word in block)
            if block and key in shared:
                header.append(shared[key])
                continue
            header.append(offset << 32 | len(block))
            shared[key] = header[-1]
            body.extend(block)
            offset += len(block)
        header.extend(extra)
        header.extend([0] * (HEADER_WORDS - len(header)))
        return header + body

    def summary(self):
        accepted = sum(len(results) for results in self.results)
        driven = sum(len(stimulus) for stimulus in self.stimulus)
        return f"{self.name}: {driven} bins driven, {accepted} accepted, {len(self.frames)} frames, " \
               f"{len(self.commands)} commands, about {self.now:.0f} core cycles"


def group_first(index_group, groups):
    """First index of a group."""
    return -(-index_group * 1920 // groups)



class PartitionScenario(Scenario):
    """One bench run of a partition on its own.

    The partition stands as channel 0 of the model. Its ring has one node, at
    hop count 0, and its pins lie one top register stage inside each of the
    top's two stream pipelines, so bins enter 2 cycles later and leave 2 cycles
    earlier than at the top. The run also gives every group record that the
    partition sends.
    """

    NODES = 1
    PIN_DELAY = 2

    def model_hop(self, hop):
        return 1 if hop == 0 else CHANNELS + 1

    def hop_of(self, channel):
        if channel != 0:
            raise ScenarioError(f"{self.name}: a partition run drives channel 0 only")
        return 0

    def send(self, channel, cycle, sym_start, index, rx, ref):
        if channel != 0:
            raise ScenarioError(f"{self.name}: a partition run drives channel 0 only")
        super().send(channel, cycle, sym_start, index, rx, ref)

    def run(self, skew=0.0):
        self.earlier_records = []
        super().run(skew)

    def _core_reset_model(self, cycle):
        # the model drops its records at a core reset, but the bench has seen those already sent
        self.earlier_records += self.model.channels[0].records
        super()._core_reset_model(cycle)

    def record_entries(self):
        entries = []
        for record in self.earlier_records + self.model.channels[0].records:
            word = (record["cycle"] + self.PIN_DELAY) << 160
            word |= int(record["close"]) << 159 | record["group"] << 152 | record["bins"] << 140
            for position, total in enumerate(record["sums"]):
                if total >= 1 << 28:
                    raise ScenarioError(f"{self.name}: a record sum of {total} does not fit 28 bits")
                word |= total << (28 * (4 - position))
            entries.append(word)
        return entries

    def encode(self, skew):
        words = super().encode(skew)
        words["rec"] = self._blocks([self.record_entries()], [])
        return words

