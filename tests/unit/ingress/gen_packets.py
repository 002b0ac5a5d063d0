#!/usr/bin/env python3
"""Command script and expected results for the ingress unit bench."""
import argparse
import random

SYMBOLS = {0: 280, 1: 140}
PRBS = {0: 38, 1: 25}
POINTS = {0: 1024, 1: 512}
LANES = {0: 8, 1: 4}
EAXC_IDS = [0x1001, 0x1002, 0x2001, 0x2002]
GARBAGE = {0: (1 << 256) - 1, 1: (1 << 128) - 1}


class Fault(Exception):
    def __init__(self, kind):
        super().__init__(kind)
        self.kind = kind


def expand(mantissa, exponent):
    value = mantissa << exponent
    return max(-32768, min(32767, value))


def symbol_fields(part, symbol):
    if part == 0:
        return symbol // 28, (symbol % 28) // 14, symbol % 14
    return symbol // 14, 0, symbol % 14


def prb_bytes(exponent, mantissas, upper):
    bits = 0
    for value in mantissas:
        bits = (bits << 9) | (value & 0x1FF)
    return bytes([(upper << 4) | exponent]) + bits.to_bytes(27, "big")


def section_bytes(start, prbs, count_field=None, rb=0, sym_inc=0, section_id=0):
    count = len(prbs) if count_field is None else count_field
    header = (section_id << 20) | (rb << 19) | (sym_inc << 18) | (start << 8) | count
    return header.to_bytes(4, "big") + b"".join(prb_bytes(*prb) for prb in prbs)


def packet_bytes(eaxc, part, symbol, sections, size_delta=0, override=None, fields=None):
    body = b"".join(sections)
    subframe, slot, symbol_id = symbol_fields(part, symbol)
    if fields is not None:
        subframe, slot, symbol_id = fields
    header = bytearray(12)
    header[0] = 0x10
    header[1] = 0x00
    header[2:4] = (12 + len(body) - 4 + size_delta).to_bytes(2, "big")
    header[4:6] = eaxc.to_bytes(2, "big")
    header[6:8] = random.getrandbits(16).to_bytes(2, "big")
    header[8] = 0x90
    header[9] = random.getrandbits(8)
    header[10:12] = ((subframe << 12) | (slot << 6) | symbol_id).to_bytes(2, "big")
    for position, value in (override or {}).items():
        header[position] = value
    return bytes(header) + body


def beats_of(message, keep_override=None, gap=None):
    beats = []
    for index in range(0, len(message), 8):
        chunk = message[index:index + 8]
        count = len(chunk)
        padded = chunk + bytes(random.getrandbits(8) for _ in range(8 - count))
        keep = (1 << count) - 1
        last = index + 8 >= len(message)
        beats.append([int.from_bytes(padded, "little"), keep, int(last)])
    for position, keep in (keep_override or {}).items():
        beats[position][1] = keep
    for beat in beats:
        beat.append(random.choice([0, 0, 0, 1, 3]) if gap is None else gap)
    return beats


def random_prb():
    exponent = random.randrange(16)
    mantissas = [random.choice([-256, 255, random.randrange(-256, 256)]) for _ in range(24)]
    return exponent, mantissas, random.randrange(16)


class Model:
    """Parser rules of the ingress as a byte stream, and the receive window of each part.

    Each beat carries a copy of the window as it stood when the beat was sent. A section is judged with the
    window of the beat that holds the last byte of its header, and each PRB with that of its own last byte.
    """

    def __init__(self):
        # The bank opens buffer 1 for symbol 1 of each part after reset.
        self.table = {0: {1: 1}, 1: {1: 1}}
        self.newest = {0: 1, 1: 1}
        self.grid = {part: [[GARBAGE[part]] * 256 for _ in range(3)] for part in (0, 1)}
        for part in (0, 1):
            self.grid[part][1] = [0] * 256
        self.eaxc_id = list(EAXC_IDS)
        self.eaxc_en = [1, 1, 1, 1]
        self.counts = {"malformed": 0, "eaxc": 0, "early": 0, "late": 0}

    def count(self, name):
        self.counts[name] = min(65535, self.counts[name] + 1)

    def open(self, part, buffer, symbol):
        self.table[part][buffer] = symbol
        self.newest[part] = symbol
        self.grid[part][buffer] = [0] * 256

    def close(self, part, buffer):
        self.table[part].pop(buffer, None)

    def lookup(self, eaxc):
        for entry in range(4):
            if self.eaxc_en[entry] and self.eaxc_id[entry] == eaxc:
                return entry & 1, entry >> 1
        return None

    def window(self):
        return {part: (dict(self.table[part]), self.newest[part]) for part in (0, 1)}

    def packet(self, beats, windows):
        data = bytearray()
        keep_fault = False
        for index, (word, keep, last, _) in enumerate(beats):
            legal = keep in {(1 << n) - 1 for n in range(1, 9)} if last else keep == 0xFF
            if not legal:
                keep_fault = True
                break
            data += word.to_bytes(8, "little")[:bin(keep).count("1")]
        state = {"position": 0, "expected": None}

        def take(count):
            end = state["position"] + count
            limit = len(data) if state["expected"] is None else min(len(data), state["expected"])
            if end > limit:
                raise Fault("malformed")
            chunk = bytes(data[state["position"]:end])
            state["position"] = end
            return chunk

        try:
            if take(1)[0] != 0x10 or take(1)[0] != 0x00:
                raise Fault("malformed")
            state["expected"] = int.from_bytes(take(2), "big") + 4
            if state["expected"] < 6:
                raise Fault("malformed")
            target = self.lookup(int.from_bytes(take(2), "big"))
            if target is None:
                raise Fault("eaxc")
            antenna, part = target
            take(2)
            direction = take(1)[0]
            take(1)
            fields = int.from_bytes(take(2), "big")
            subframe, slot, symbol_id = fields >> 12, (fields >> 6) & 0x3F, fields & 0x3F
            if direction != 0x90 or subframe > 9 or slot > (1 - part) or symbol_id > 13:
                raise Fault("malformed")
            if state["expected"] < 16:
                raise Fault("malformed")
            symbol = subframe * 28 + slot * 14 + symbol_id if part == 0 else subframe * 14 + symbol_id
            while state["position"] < state["expected"]:
                header = int.from_bytes(take(4), "big")
                start = (header >> 8) & 0x3FF
                count = (header & 0xFF) or PRBS[part]
                if (header >> 18) & 3 or start + count > PRBS[part]:
                    raise Fault("malformed")
                table, newest = windows[(state["position"] - 1) // 8][part]
                buffer = self.judge(part, symbol, table, newest)
                for index in range(count):
                    chunk = take(28)
                    if buffer is None:
                        continue
                    if windows[(state["position"] - 1) // 8][part][0].get(buffer) != symbol:
                        self.count("late")
                        buffer = None
                        continue
                    self.fill(part, antenna, buffer, start + index, chunk)
            if keep_fault or len(data) != state["expected"]:
                raise Fault("malformed")
        except Fault as fault:
            self.count(fault.kind)

    def judge(self, part, symbol, table, newest):
        for buffer, open_symbol in table.items():
            if open_symbol == symbol:
                return buffer
        distance = (symbol - newest) % SYMBOLS[part]
        self.count("early" if 1 <= distance <= SYMBOLS[part] // 2 else "late")
        return None

    def fill(self, part, antenna, buffer, prb, chunk):
        exponent = chunk[0] & 0xF
        bits = int.from_bytes(chunk[1:], "big")
        values = []
        for n in range(24):
            raw = (bits >> (9 * (23 - n))) & 0x1FF
            values.append(expand(raw - 512 if raw & 0x100 else raw, exponent))
        words = self.grid[part][buffer]
        for i in range(12):
            subcarrier = 12 * prb + i
            grid_bin = (subcarrier - PRBS[part] * 6) % POINTS[part]
            address = antenna * 128 + grid_bin // LANES[part]
            lane = grid_bin % LANES[part]
            sample = ((values[2 * i + 1] & 0xFFFF) << 16) | (values[2 * i] & 0xFFFF)
            words[address] &= ~(0xFFFFFFFF << (32 * lane))
            words[address] |= sample << (32 * lane)


class Script:
    def __init__(self, model):
        self.model = model
        self.lines = []
        self.pending = []
        self.windows = []

    def send(self, beats):
        for word, keep, last, gap in beats:
            self.lines.append(f"B {word:016x} {keep:02x} {last} {gap}")
            self.windows.append(self.model.window())
        if beats[-1][2]:
            self.model.packet(self.pending + beats, self.windows)
            self.pending = []
            self.windows = []
        else:
            self.pending += beats

    def good(self, entry, symbol, sections, gap=None, event_after=None, event=None):
        part = entry >> 1
        beats = beats_of(packet_bytes(EAXC_IDS[entry], part, symbol, sections), gap=gap)
        if event is None:
            self.send(beats)
            return
        self.send(beats[:event_after])
        event()
        self.send(beats[event_after:])

    def open(self, part, buffer, symbol):
        self.lines.append(f"O {part} {buffer} {symbol}")
        self.model.open(part, buffer, symbol)

    def close(self, part, buffer):
        self.lines.append(f"C {part} {buffer}")
        self.model.close(part, buffer)

    def eaxc(self, ids, enables):
        self.model.eaxc_id = list(ids)
        self.model.eaxc_en = list(enables)
        word = 0
        for entry, value in enumerate(ids):
            word |= value << (16 * entry)
        mask = sum(bit << entry for entry, bit in enumerate(enables))
        self.lines.append(f"K {word:016x} {mask:x}")

    def check(self):
        self.lines.append("W")
        counts = self.model.counts
        self.lines.append(f"E {counts['malformed']} {counts['eaxc']} {counts['early']} {counts['late']}")
        for part in (0, 1):
            for buffer in range(3):
                self.lines.append(f"G {part} {buffer}")
                width = 64 if part == 0 else 32
                for word in self.model.grid[part][buffer]:
                    self.lines.append(f"{word:0{width}x}")


def sections_of(spec):
    return [section_bytes(start, [random_prb() for _ in range(count)]) for start, count in spec]


def build(script):
    model = script.model

    # good packets of every entry, PRBs across words, two sections meeting in one word
    script.good(0, 1, sections_of([(0, 6), (6, 2), (3, 1)]))
    script.good(1, 1, [section_bytes(0, [random_prb() for _ in range(38)], count_field=0)])
    script.good(2, 1, sections_of([(0, 3), (3, 4), (24, 1)]))
    script.good(3, 1, [section_bytes(0, [random_prb() for _ in range(25)], count_field=0)])
    script.good(0, 1, sections_of([(37, 1), (18, 2), (19, 1)]), gap=0)
    script.check()

    # a second open buffer per part; sections wait for its clear
    script.lines.append("N 1")
    script.open(0, 2, 2)
    script.good(0, 2, sections_of([(10, 5)]), gap=0)
    script.good(1, 1, sections_of([(20, 3), (23, 2)]), gap=0)
    script.open(1, 2, 2)
    script.good(2, 2, sections_of([(12, 13)]), gap=0)
    script.good(3, 2, sections_of([(0, 2), (2, 2), (1, 1)]), gap=0)
    script.lines.append("N 2")
    script.check()

    # A window closes in the middle of a section, which keeps its PRBs accepted before and is counted late once.
    script.good(0, 1, sections_of([(0, 38)]), gap=0, event_after=60, event=lambda: script.close(0, 1))
    script.good(2, 1, sections_of([(0, 25)]), gap=0, event_after=40, event=lambda: script.close(1, 1))
    script.check()

    # A buffer opens while the other buffer of the part takes a long packet.
    script.good(2, 2, sections_of([(0, 25)]), gap=0, event_after=40, event=lambda: script.open(1, 0, 3))
    script.good(0, 2, sections_of([(0, 38)]), gap=0, event_after=60, event=lambda: script.open(0, 0, 3))
    script.check()

    # early and late sections, boundaries of half a frame
    for symbol in (4, 143, 144, 3, 279, 200):
        script.good(0, symbol, sections_of([(0, 2), (4, 1)]))
    for symbol in (4, 73, 74, 0, 139):
        script.good(3, symbol, sections_of([(5, 2)]))
    script.check()

    # malformed headers and sections
    pieces = sections_of([(0, 2)])
    script.send(beats_of(packet_bytes(0x1001, 0, 1, pieces, override={0: 0x11})))
    script.send(beats_of(packet_bytes(0x1001, 0, 1, pieces, override={1: 0x02})))
    script.send(beats_of(packet_bytes(0x1001, 0, 1, pieces, override={8: 0x10})))
    script.send(beats_of(packet_bytes(0x1001, 0, 1, pieces, fields=(10, 0, 0))))
    script.send(beats_of(packet_bytes(0x1001, 0, 1, pieces, fields=(0, 2, 0))))
    script.send(beats_of(packet_bytes(0x2001, 1, 1, pieces, fields=(0, 1, 0))))
    script.send(beats_of(packet_bytes(0x1001, 0, 1, pieces, fields=(0, 0, 14))))
    script.send(beats_of(packet_bytes(0x1002, 0, 1, sections_of([(30, 2)]) + [
        section_bytes(5, [random_prb()], rb=1)])))
    script.send(beats_of(packet_bytes(0x2002, 1, 2, sections_of([(7, 1)]) + [
        section_bytes(9, [random_prb()], sym_inc=1)])))
    script.send(beats_of(packet_bytes(0x1001, 0, 2, sections_of([(33, 3), (36, 3)]))))
    script.send(beats_of(packet_bytes(0x2001, 1, 2, sections_of([(20, 2)]) + [
        section_bytes(1, [random_prb()], count_field=0)])))
    script.send(beats_of(packet_bytes(0x1001, 0, 2, sections_of([(1, 1)]), size_delta=28)))
    script.send(beats_of(packet_bytes(0x1002, 0, 2, sections_of([(2, 2)]), size_delta=-28)))
    script.send(beats_of(packet_bytes(0x1002, 0, 2, sections_of([(4, 1)]), size_delta=-1)))
    script.send(beats_of(packet_bytes(0x1001, 0, 2, sections_of([(12, 2)]), size_delta=-1)))
    script.send(beats_of(packet_bytes(0x2002, 1, 1, sections_of([(3, 1)]), size_delta=2)))
    script.send(beats_of(packet_bytes(0x1001, 0, 2, [])))
    script.send(beats_of(packet_bytes(0x1001, 0, 2, sections_of([(6, 2)]))[:-5]))
    script.send(beats_of(packet_bytes(0x2001, 1, 2, sections_of([(8, 2)]))[:-1]))
    script.send(beats_of(packet_bytes(0x1001, 0, 2, sections_of([(9, 1)]))[:7]))
    script.check()

    # tkeep patterns
    script.send(beats_of(packet_bytes(0x1002, 0, 2, sections_of([(5, 3)])), keep_override={3: 0x7F}))
    script.send(beats_of(packet_bytes(0x1002, 0, 2, sections_of([(11, 1)])), keep_override={5: 0x0B}))
    script.send(beats_of(packet_bytes(0x2002, 1, 2, sections_of([(14, 1)])), keep_override={5: 0x00}))
    script.send(beats_of(packet_bytes(0x2001, 1, 1, sections_of([(15, 3)])), keep_override={0: 0x0F}))
    message = packet_bytes(0x1001, 0, 2, sections_of([(20, 1)]))
    beats = beats_of(message)
    beats[-1][1] = 0xFF
    script.send(beats)
    script.good(2, 1, sections_of([(16, 2)]))
    script.check()

    # eAxC table: unknown, disabled, changed between packets
    script.send(beats_of(packet_bytes(0x3333, 0, 1, sections_of([(0, 1)]))))
    script.eaxc([0x1001, 0x1002, 0x2001, 0x2002], [1, 1, 1, 0])
    script.send(beats_of(packet_bytes(0x2002, 1, 1, sections_of([(0, 1)]))))
    script.eaxc([0x1001, 0x0BEE, 0x2001, 0x2002], [1, 1, 1, 1])
    script.send(beats_of(packet_bytes(0x1002, 0, 1, sections_of([(0, 1)]))))
    script.good(3, 1, sections_of([(24, 1)]))
    script.send(beats_of(packet_bytes(0x0BEE, 0, 1, sections_of([(21, 2)]))))
    script.send(beats_of(packet_bytes(0x3333, 0, 1, [], size_delta=-6)))
    script.send(beats_of(packet_bytes(0x1001, 0, 1, [], size_delta=-6)))
    script.send(beats_of(packet_bytes(0x3333, 0, 1, [], size_delta=-7)))
    script.eaxc(EAXC_IDS, [1, 1, 1, 1])
    script.check()

    # Dropped sections never stop the port, even while the part clears a buffer.
    script.close(0, 2)
    script.open(0, 1, 4)
    script.lines.append("N 1")
    for symbol in (1, 7, 100, 0):
        script.good(0, symbol, sections_of([(0, 3)]), gap=0)
        script.good(1, symbol, sections_of([(4, 1), (5, 2)]), gap=0)
    script.lines.append("N 0")
    script.good(1, 3, sections_of([(8, 4)]))
    script.good(2, 2, sections_of([(0, 25)]), gap=0, event_after=40, event=lambda: script.close(1, 2))
    script.open(1, 1, 4)
    script.good(2, 3, sections_of([(0, 25)]))
    script.good(3, 2, sections_of([(6, 2)]))
    script.good(2, 4, sections_of([(6, 2)]))
    script.check()

    # counters stop at 65535
    script.lines.append("M 65540")
    for _ in range(65540):
        model.count("malformed")
    script.check()
    script.lines.append("X")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    random.seed(args.seed)
    script = Script(Model())
    build(script)
    with open(args.output, "w") as handle:
        handle.write("\n".join(script.lines) + "\n")


if __name__ == "__main__":
    main()
