"""Bit-exact reference model of fhc_slice, from AXI beats and APB operations to egress words."""
from dataclasses import dataclass, field, replace

import numpy as np

import fhc_dsp as dsp
import hb_coeffs
from fhc_packets import PART_15, PART_30, parse_packet, split_packets

# symbol timing in quarter cycles
SYMBOL_NORMAL = 9864
SYMBOL_LONG = 10008
SYMBOLS_PER_FRAME = {PART_30: 280, PART_15: 140}
QUARTERS_PER_FRAME = 2764800
QUARTERS_PER_WORD = 9
EGRESS_DELAY = 576
DRAIN30_OFFSET = 572
XFORM_LEAD = 3000
DEFAULT_HB1_TAPS = 23
DEFAULT_L15 = 9 * DEFAULT_HB1_TAPS + 60
HB2_TAPS = 11

POINTS = {PART_30: 1024, PART_15: 512}
CENTRE = {PART_30: 228, PART_15: 150}

ID_VALUE = 0x46484331
ADDRESS_CONTROL = 0x004
ADDRESS_TWIDDLE30 = 0x400
ADDRESS_TWIDDLE15 = 0x800


def fast_edge(m):
    """Fast edge of Q_m counted from E0, the edge that samples the frame strobe."""
    return 4 + 4 * m


def symbol_instant(k):
    """Quarter cycle of T_k counted from Q_0."""
    frame, k = divmod(k, 280)
    return frame * QUARTERS_PER_FRAME + k * SYMBOL_NORMAL + (SYMBOL_LONG - SYMBOL_NORMAL) * ((k + 13) // 14)


def symbol_word(k):
    return symbol_instant(k) // QUARTERS_PER_WORD


def is_long(part, symbol):
    return symbol % (14 if part == PART_30 else 7) == 0


def part_instant(part, symbol):
    return symbol_instant(symbol if part == PART_30 else 2 * symbol)


def part_word(part, symbol):
    return part_instant(part, symbol) // QUARTERS_PER_WORD


def cyclic_prefix(part, symbol):
    if part == PART_30:
        return 88 if is_long(part, symbol) else 72
    return 40 if is_long(part, symbol) else 36


def drain_start(part, symbol, l15=DEFAULT_L15):
    if part == PART_30:
        return symbol_instant(symbol) + DRAIN30_OFFSET
    return symbol_instant(2 * symbol) + EGRESS_DELAY - l15


def transform_start(part, symbol, l15=DEFAULT_L15):
    return drain_start(part, symbol, l15) - XFORM_LEAD


def word_cycle(j):
    return EGRESS_DELAY + QUARTERS_PER_WORD * j


def symbol_at_word(part, j):
    """Symbol of a part whose output words include word j."""
    step = 1 if part == PART_30 else 2
    k = (j * QUARTERS_PER_WORD) // SYMBOL_NORMAL // step + 1
    while part_word(part, k) > j:
        k -= 1
    return k


def hb_delay(hb1_taps):
    return hb1_taps - 1 + 5


# receive window

class ReceiveWindow:
    def __init__(self, l15=DEFAULT_L15):
        self.l15 = l15

    def open_symbols(self, part, time):
        length = SYMBOL_NORMAL * (1 if part == PART_30 else 2)
        guess = max(1, time // length)
        symbols = []
        for symbol in range(max(1, guess - 3), guess + 5):
            opened = symbol == 1 or drain_start(part, symbol - 2, self.l15) <= time
            if opened and time < transform_start(part, symbol, self.l15):
                symbols.append(symbol)
        return symbols

    def events(self, part, last_time):
        """Open and close instants of every buffer up to last_time."""
        times = []
        symbol = 1
        while True:
            close = transform_start(part, symbol, self.l15)
            times.append(close)
            if symbol >= 2:
                times.append(drain_start(part, symbol - 2, self.l15))
            if close > last_time + 40000:
                return sorted(times)
            symbol += 1

    def closing(self, part, symbol):
        return transform_start(part, symbol, self.l15)

    def classify(self, part, symbol, time):
        frame_symbols = SYMBOLS_PER_FRAME[part]
        open_now = self.open_symbols(part, time)
        for absolute in open_now:
            if absolute % frame_symbols == symbol:
                return "open", absolute
        distance = (symbol - max(open_now)) % frame_symbols
        if 1 <= distance <= frame_symbols // 2:
            return "early", None
        return "late", None


# configuration and registers

@dataclass
class Config:
    eaxc: list = field(default_factory=lambda: [0, 0, 0, 0])
    scale30: int = 0x3FF
    scale15: int = 0x1FF
    nco_shift: list = field(default_factory=lambda: [0, 0])
    start: list = field(default_factory=lambda: [0, 0, 0, 0])
    inc_normal: list = field(default_factory=lambda: [0, 0, 0, 0])
    inc_long: list = field(default_factory=lambda: [0, 0, 0, 0])

    def copy(self):
        return replace(self, eaxc=list(self.eaxc), nco_shift=list(self.nco_shift), start=list(self.start),
                       inc_normal=list(self.inc_normal), inc_long=list(self.inc_long))

    def lookup(self, eaxc):
        for entry, value in enumerate(self.eaxc):
            if (value >> 16) & 1 and (value & 0xFFFF) == eaxc:
                return entry & 1, PART_30 if entry < 2 else PART_15
        return None

    def rotation_set(self, part, antenna):
        return antenna + (0 if part == PART_30 else 2)


def register_fields():
    fields = {0x020: ("scale30", None, 0x3FF), 0x024: ("scale15", None, 0x1FF)}
    for entry in range(4):
        fields[0x010 + 4 * entry] = ("eaxc", entry, 0x1FFFF)
    for antenna in range(2):
        fields[0x030 + 4 * antenna] = ("nco_shift", antenna, 0x7FF)
    for rotation in range(4):
        fields[0x080 + 16 * rotation] = ("start", rotation, 0xFFFF)
        fields[0x084 + 16 * rotation] = ("inc_normal", rotation, 0xFFFF)
        fields[0x088 + 16 * rotation] = ("inc_long", rotation, 0xFFFF)
    return fields


REGISTER_FIELDS = register_fields()


@dataclass
class ApbOp:
    cycle: int
    op: int
    address: int
    data: int


PRE_FRAME = None
OP_WRITE = 1
OP_READ = 2
OP_WRITE_FAIL = 3
# COMMIT written against a transform start: cycle is that start, data the setup lead in fast cycles
OP_COMMIT_AT_START = 4


class Registers:
    """APB view: working registers, commits in time order and the twiddle memories.

    A commit written against a transform start lands just before it, so that the symbol takes it, unless
    its number among such commits is in late_commits.
    """

    def __init__(self, late_commits=()):
        self.working = Config()
        self.commits = []
        self.twiddles = {PART_30: [None] * 256, PART_15: [None] * 256}
        self.late_commits = set(late_commits)
        self.commits_at_start = 0

    def read(self, address, cycle):
        address &= 0xFFC
        if address == 0x000:
            return ID_VALUE
        if address in REGISTER_FIELDS:
            name, index, mask = REGISTER_FIELDS[address]
            value = getattr(self.working, name)
            return (value if index is None else value[index]) & mask
        if ADDRESS_TWIDDLE30 <= address < ADDRESS_TWIDDLE15 + 0x400:
            part = PART_30 if address < ADDRESS_TWIDDLE15 else PART_15
            word = self.twiddles[part][(address >> 2) & 0xFF]
            if word is None:
                raise ValueError(f"read of unloaded twiddle word at 0x{address:03x}")
            return word
        if address == ADDRESS_CONTROL and self.commits and cycle is not PRE_FRAME:
            if cycle - self.commits[-1][0] >= 1000:
                return 0
        raise ValueError(f"the model cannot predict a read of 0x{address:03x} at cycle {cycle}")

    def apply(self, op):
        """Carry out one operation; a read without expected data gets the model's value."""
        address = op.address & 0xFFC
        if op.op == OP_READ:
            value = self.read(address, op.cycle)
            if op.data is None:
                op.data = value
            elif op.data != value:
                raise ValueError(f"read of 0x{address:03x} expects 0x{op.data:08x}, model has 0x{value:08x}")
            return
        if op.op == OP_COMMIT_AT_START:
            late = self.commits_at_start in self.late_commits
            self.commits_at_start += 1
            self.commits.append((op.cycle if late else op.cycle - 1, self.working.copy()))
            return
        if op.op != OP_WRITE:
            return
        if address in REGISTER_FIELDS:
            name, index, mask = REGISTER_FIELDS[address]
            if index is None:
                setattr(self.working, name, op.data & mask)
            else:
                getattr(self.working, name)[index] = op.data & mask
        elif address == ADDRESS_CONTROL and op.data & 1:
            time = -(1 << 40) if op.cycle is PRE_FRAME else op.cycle
            self.commits.append((time, self.working.copy()))
        elif ADDRESS_TWIDDLE30 <= address < ADDRESS_TWIDDLE15 + 0x400:
            if op.cycle is not PRE_FRAME:
                raise ValueError("the model takes twiddle writes only before the frame strobe")
            part = PART_30 if address < ADDRESS_TWIDDLE15 else PART_15
            self.twiddles[part][(address >> 2) & 0xFF] = op.data & 0xFFFFFFFF

    def config_at(self, time):
        """Committed configuration in force at a quarter cycle."""
        config = Config()
        for commit_time, committed in self.commits:
            if commit_time < time:
                config = committed
        return config

    def commit_times(self):
        return [time for time, _ in self.commits if time >= 0]


# slice

@dataclass
class Result:
    words: list
    counters: dict
    part_samples: dict
    stats: dict
    packets: list
    configs: dict
    # per egress word: bit 0 AC0 I, 1 AC0 Q, 2 AC1 I, 3 AC1 Q limited by the combiner
    limited: list = field(default_factory=list)
    # STATUS.SATURATED once each word has left, from the last rst_n
    saturated: list = field(default_factory=list)


class SliceModel:
    def __init__(self, hb1_taps=DEFAULT_HB1_TAPS, l15=DEFAULT_L15):
        self.hb1_taps = hb1_taps
        self.l15 = l15
        self.window = ReceiveWindow(l15)

    def run(self, beats, apb_ops, word_count, late_commits=()):
        registers = Registers(late_commits)
        for op in apb_ops:
            registers.apply(op)
        stats = {}

        # ingress
        counters = {"malformed": 0, "eaxc": 0, "early": 0, "late": 0}
        writes = []
        packets = []
        # A beat offered from Q_m is taken at edge Q_m+1 at the earliest, and the first at Q_3.
        accepted = 2
        for packet in split_packets(beats):
            times = []
            for beat in packet:
                accepted = max(beat.cycle + 1, accepted + 1, 3)
                times.append(accepted)
            config = registers.config_at(times[0])
            result = parse_packet(packet, times, config.lookup, self.window.classify, self.window.closing)
            packets.append(result)
            if result.outcome == "malformed":
                counters["malformed"] += 1
            elif result.outcome == "eaxc":
                counters["eaxc"] += 1
            counters["early"] += result.early
            counters["late"] += result.late
            writes.extend(result.writes)
        counters = {name: min(value, 0xFFFF) for name, value in counters.items()}

        grids = {}
        for write in writes:
            grid = grids.setdefault((write.part, write.symbol), {})
            for offset, prb in enumerate(write.prbs):
                self._write_prb(grid, write.part, write.antenna, write.start + offset, prb, stats)

        # output chain
        configs = {PART_30: {}, PART_15: {}}
        delay = hb_delay(self.hb1_taps)
        samples_30 = self._part_stream(PART_30, word_count, grids, registers, configs, stats)
        stream_15 = self._part_stream(PART_15, (word_count + delay) // 4 + 1, grids, registers, configs, stats)
        samples_15 = self._interpolate_and_shift(stream_15, word_count, configs, stats)

        words = []
        marks = self.marks(word_count)
        combined = {}
        for antenna in range(2):
            for lane in range(2):
                combined[antenna, lane] = dsp.combine(samples_30[antenna][lane], samples_15[antenna][lane], stats)
        limited = dsp.limit_flags(samples_30, samples_15)
        for j in range(word_count):
            word = marks[j] << 60
            for antenna in range(2):
                for lane in range(2):
                    word |= (int(combined[antenna, lane][j]) & 0x7FFF) << (30 * antenna + 15 * lane)
            words.append(word)

        # sticky from the reset that starts the run
        saturated = np.logical_or.accumulate(limited != 0).tolist()
        limited = [int(lanes) for lanes in limited]
        return Result(words, counters, {PART_30: samples_30, PART_15: samples_15}, stats, packets, configs,
                      limited, saturated)

    @staticmethod
    def _write_prb(grid, part, antenna, prb_index, prb, stats):
        points = POINTS[part]
        for i in range(12):
            subcarrier = 12 * prb_index + i
            values = []
            for mantissa in prb.mantissas[2 * i:2 * i + 2]:
                expanded = mantissa << prb.exponent
                if expanded != dsp.saturate(expanded, 16):
                    stats["expansion"] = stats.get("expansion", 0) + 1
                values.append(dsp.saturate(expanded, 16))
            grid[antenna, (subcarrier - CENTRE[part]) % points] = tuple(values)

    def _symbol_config(self, part, symbol, registers, configs):
        if symbol not in configs[part]:
            configs[part][symbol] = registers.config_at(transform_start(part, symbol, self.l15))
        return configs[part][symbol]

    def _part_stream(self, part, sample_count, grids, registers, configs, stats):
        """Rotated drain output of a part at its own sample rate, from sample 0 of symbol 0."""
        points = POINTS[part]
        step = 1 if part == PART_30 else 4
        stages = points.bit_length() - 1
        order = np.array([dsp.bit_reverse(n, stages) for n in range(points)])
        streams = [[np.zeros(sample_count, dtype=np.int64) for _ in range(2)] for _ in range(2)]
        phases = [0, 0]
        symbol = 0
        while True:
            first = part_word(part, symbol) // step
            if first >= sample_count:
                break
            config = self._symbol_config(part, symbol, registers, configs)
            length = points + cyclic_prefix(part, symbol)
            positions = (np.arange(length) - cyclic_prefix(part, symbol)) % points
            for antenna in range(2):
                rotation = config.rotation_set(part, antenna)
                if symbol % (28 if part == PART_30 else 14) == 0:
                    phases[antenna] = config.start[rotation]
                else:
                    increment = config.inc_long if is_long(part, symbol) else config.inc_normal
                    phases[antenna] = (phases[antenna] + increment[rotation]) & 0xFFFF
                grid = grids.get((part, symbol)) if symbol > 0 else None
                if not grid or not any(key[0] == antenna for key in grid):
                    continue
                bins_i = np.zeros(points, dtype=np.int64)
                bins_q = np.zeros(points, dtype=np.int64)
                for (grid_antenna, position), (value_i, value_q) in grid.items():
                    if grid_antenna == antenna:
                        bins_i[position] = value_i
                        bins_q[position] = value_q
                twiddles = registers.twiddles[part]
                if any(word is None for word in twiddles):
                    raise ValueError("transform with unloaded twiddle words")
                scale = config.scale30 if part == PART_30 else config.scale15
                out_i, out_q = dsp.inverse_transform(bins_i, bins_q, twiddles, scale, stats)
                time_i = out_i[order][positions]
                time_q = out_q[order][positions]
                c, s = dsp.cordic(phases[antenna])
                rotated_i, rotated_q = dsp.rotate(time_i, time_q, c, s, stats)
                end = min(first + length, sample_count)
                streams[antenna][0][first:end] = rotated_i[:end - first]
                streams[antenna][1][first:end] = rotated_q[:end - first]
            symbol += 1
        return streams

    def _interpolate_and_shift(self, stream, word_count, configs, stats):
        delay = hb_delay(self.hb1_taps)
        words = np.arange(word_count)
        symbols = np.array([symbol_at_word(PART_15, j) for j in range(word_count)])
        firsts = np.array([part_word(PART_15, m) for m in symbols])
        offsets = np.where(np.array([is_long(PART_15, m) for m in symbols]), 160, 144)
        samples = []
        for antenna in range(2):
            lanes = []
            for lane in range(2):
                half = hb_coeffs.interpolate(stream[antenna][lane].tolist(), self.hb1_taps)
                full = hb_coeffs.interpolate(half, HB2_TAPS)
                lanes.append(np.array(full[delay:delay + word_count], dtype=np.int64))
            shifts = np.array([dsp.signed(configs[PART_15][m].nco_shift[antenna], 11) for m in symbols])
            theta = (shifts * (words - firsts - offsets)) % 2048
            c, s = dsp.nco_phasor(theta)
            samples.append(list(dsp.rotate(lanes[0], lanes[1], c, s, stats, "nco")))
        return samples

    @staticmethod
    def marks(word_count):
        marks = [0] * word_count
        k = 0
        while symbol_word(k) < word_count:
            mark = 1
            if k % 2 == 0:
                mark |= 2
            if k % 14 == 0:
                mark |= 4
            if k % 280 == 0:
                mark |= 8
            marks[symbol_word(k)] = mark
            k += 1
        return marks


def window_margin(part, start, end, l15_values):
    """Smallest distance from [start, end] to any buffer open or close, over several L15."""
    margin = None
    for l15 in l15_values:
        trial = ReceiveWindow(l15)
        for event in trial.events(part, end):
            if start <= event <= end:
                distance = 0
            else:
                distance = min(abs(event - start), abs(event - end))
            margin = distance if margin is None else min(margin, distance)
    return margin
