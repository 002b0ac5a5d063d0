"""eCPRI U-plane packets as AXI4-Stream beats: builder and parser."""
from dataclasses import dataclass, field

ECPRI_REVISION = 0x10
ECPRI_IQ_DATA = 0x00
DATA_DIRECTION_DL = 0x90
HEADER_BYTES = 12
SECTION_HEADER_BYTES = 4
PRB_BYTES = 28
MANTISSAS_PER_PRB = 24

PART_30 = 0
PART_15 = 1
PRBS = {PART_30: 38, PART_15: 25}

VALID_LAST_KEEP = {(1 << n) - 1 for n in range(1, 9)}


@dataclass
class Prb:
    exponent: int
    mantissas: list
    comp_upper: int = 0


@dataclass
class Section:
    start: int
    prbs: list
    section_id: int = 0
    num_field: int = None
    rb: int = 0
    sym_inc: int = 0
    raw_header: int = None


@dataclass
class Beat:
    cycle: int
    data: int
    keep: int
    last: bool
    # the case needs this beat taken at edge cycle + 1, because a window edge lies next to it
    timed: bool = False


# builder

def symbol_fields(part, symbol):
    if part == PART_30:
        return symbol // 28, (symbol % 28) // 14, symbol % 14
    return symbol // 14, 0, symbol % 14


def pack_prb(prb):
    bits = 0
    for value in prb.mantissas:
        bits = (bits << 9) | (value & 0x1FF)
    return bytes([((prb.comp_upper & 0xF) << 4) | (prb.exponent & 0xF)]) + bits.to_bytes(27, "big")


def section_bytes(section):
    if section.raw_header is not None:
        header = section.raw_header
    else:
        num = len(section.prbs) if section.num_field is None else section.num_field
        header = ((section.section_id & 0xFFF) << 20) | (section.rb << 19) | (section.sym_inc << 18)
        header |= ((section.start & 0x3FF) << 8) | (num & 0xFF)
    return header.to_bytes(4, "big") + b"".join(pack_prb(prb) for prb in section.prbs)


def build_packet(eaxc, part, symbol, sections, sequence=0, frame=0, header_override=None,
                 payload_size=None, trailer=b""):
    """Bytes of one eCPRI message.

    header_override maps header byte positions to replacement values, and trailer is appended
    after the bytes that the payload size counts.
    """
    subframe, slot, symbol_id = symbol_fields(part, symbol)
    body = b"".join(section_bytes(section) for section in sections)
    size = HEADER_BYTES + len(body) - 4 if payload_size is None else payload_size
    header = bytearray(HEADER_BYTES)
    header[0] = ECPRI_REVISION
    header[1] = ECPRI_IQ_DATA
    header[2:4] = (size & 0xFFFF).to_bytes(2, "big")
    header[4:6] = (eaxc & 0xFFFF).to_bytes(2, "big")
    header[6:8] = (sequence & 0xFFFF).to_bytes(2, "big")
    header[8] = DATA_DIRECTION_DL
    header[9] = frame & 0xFF
    header[10:12] = ((subframe << 12) | (slot << 6) | symbol_id).to_bytes(2, "big")
    for position, value in (header_override or {}).items():
        header[position] = value
    return bytes(header) + body + trailer


def to_beats(message, cycle, filler=0):
    """Beats of a message offered from consecutive quarter cycles; filler pads the last beat."""
    beats = []
    for index in range(0, len(message), 8):
        chunk = message[index:index + 8]
        count = len(chunk)
        padded = chunk + bytes([(filler >> (8 * i)) & 0xFF for i in range(count, 8)])
        beats.append(Beat(cycle + index // 8, int.from_bytes(padded, "little"), (1 << count) - 1,
                          index + 8 >= len(message)))
    return beats


# parser

@dataclass
class SectionWrite:
    part: int
    antenna: int
    symbol: int
    start: int
    prbs: list
    time: int


@dataclass
class PacketResult:
    outcome: str = "ok"
    fault_position: int = None
    writes: list = field(default_factory=list)
    early: int = 0
    late: int = 0


class Fault(Exception):
    def __init__(self, outcome, position):
        super().__init__(outcome, position)
        self.outcome = outcome
        self.position = position


def split_packets(beats):
    packets = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat.last:
            packets.append(current)
            current = []
    if current:
        raise ValueError("beat stream ends inside a packet")
    return packets


def unpack_prb(chunk):
    bits = int.from_bytes(chunk[1:], "big")
    mantissas = []
    for i in range(MANTISSAS_PER_PRB):
        value = (bits >> (9 * (MANTISSAS_PER_PRB - 1 - i))) & 0x1FF
        mantissas.append(value - 512 if value & 0x100 else value)
    return Prb(chunk[0] & 0xF, mantissas, chunk[0] >> 4)


def parse_packet(beats, times, lookup, classify, closing=None):
    """Parse one packet.

    times holds the quarter edge that accepts each beat. lookup(eaxc) gives (antenna, part) or None,
    classify(part, symbol, time) gives ("open", absolute symbol), ("early", None) or ("late", None), and
    closing(part, absolute symbol) gives the edge of that symbol's transform start. A fault at byte
    position f drops everything from f on, so a PRB is written only when all its bytes lie before f.
    """
    result = PacketResult()
    data = bytearray()
    keep_fault = None
    for index, beat in enumerate(beats):
        if beat.last:
            good = beat.keep in VALID_LAST_KEEP
        else:
            good = beat.keep == 0xFF
        if not good:
            keep_fault = 8 * index
            break
        count = bin(beat.keep).count("1")
        data += beat.data.to_bytes(8, "little")[:count]
    available = len(data)
    expected = None
    state = {"position": 0}

    def time_of(position):
        return times[min(position // 8, len(times) - 1)]

    def take(count):
        start = state["position"]
        end = start + count
        limit = available if expected is None else min(available, expected)
        if end > limit:
            raise Fault("malformed", limit)
        state["position"] = end
        return bytes(data[start:end])

    try:
        if take(1)[0] != ECPRI_REVISION:
            raise Fault("malformed", 0)
        if take(1)[0] != ECPRI_IQ_DATA:
            raise Fault("malformed", 1)
        expected = int.from_bytes(take(2), "big") + 4
        eaxc = int.from_bytes(take(2), "big")
        target = lookup(eaxc)
        if target is None:
            raise Fault("eaxc", 4)
        antenna, part = target
        take(2)
        if take(1)[0] != DATA_DIRECTION_DL:
            raise Fault("malformed", 8)
        take(1)
        fields = int.from_bytes(take(2), "big")
        subframe, slot, symbol_id = fields >> 12, (fields >> 6) & 0x3F, fields & 0x3F
        slots = 2 if part == PART_30 else 1
        if subframe > 9 or slot >= slots or symbol_id > 13:
            raise Fault("malformed", 10)
        if part == PART_30:
            symbol = subframe * 28 + slot * 14 + symbol_id
        else:
            symbol = subframe * 14 + symbol_id

        if expected == HEADER_BYTES:
            raise Fault("malformed", HEADER_BYTES)
        while state["position"] < expected:
            header_position = state["position"]
            header = int.from_bytes(take(4), "big")
            rb = (header >> 19) & 1
            sym_inc = (header >> 18) & 1
            start = (header >> 8) & 0x3FF
            count = header & 0xFF
            if count == 0:
                count = PRBS[part]
            if rb or sym_inc or start + count > PRBS[part]:
                raise Fault("malformed", header_position)
            when = time_of(header_position + 3)
            verdict, absolute = classify(part, symbol, when)
            write = None
            if verdict == "open":
                write = SectionWrite(part, antenna, absolute, start, [], when)
                result.writes.append(write)
            elif verdict == "early":
                result.early += 1
            else:
                result.late += 1

            # a PRB whose last byte comes at or after the transform start is not written
            close = None if write is None or closing is None else closing(part, absolute)
            for _ in range(count):
                last_byte = state["position"] + PRB_BYTES - 1
                prb = unpack_prb(take(PRB_BYTES))
                if write is None:
                    continue
                if close is not None and time_of(last_byte) >= close:
                    result.late += 1
                    write = None
                    continue
                write.prbs.append(prb)
        if keep_fault is not None:
            raise Fault("malformed", min(keep_fault, expected))
        if available != expected:
            raise Fault("malformed", expected)
    except Fault as fault:
        result.outcome = fault.outcome
        result.fault_position = fault.position
    return result
