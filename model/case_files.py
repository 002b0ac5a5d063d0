"""Reading and writing the hex files of a test case."""
import os

from fhc_model import PRE_FRAME, ApbOp, SliceModel
from fhc_packets import Beat

META_FIELDS = ("beats", "apb", "words", "malformed", "eaxc", "early", "late", "hb1_taps", "last_cycle",
               "first_limited", "last_limited", "strobe_delay")
NO_WORD = 0xFFFFFFFF


def write_case(folder, beats, apb_ops, words, counters, hb1_taps, last_cycle, limited=None, extra=None,
               strobe_delay=None):
    """limited holds the combiner limits of each word; without it the model is run again to find them.

    extra maps further file names to their lines, and strobe_delay, where given, is the wait in fast cycles
    between the last operation before the frame and the frame strobe.
    """
    os.makedirs(folder, exist_ok=True)
    if limited is None:
        limited = SliceModel(hb1_taps=hb1_taps).run(beats, apb_ops, len(words)).limited
    hits = [j for j, lanes in enumerate(limited) if lanes]
    beat_lines = [f"{beat.cycle:08x}{int(beat.last) | 2 * int(beat.timed):01x}{beat.keep:02x}{beat.data:016x}"
                  for beat in beats]
    apb_lines = []
    for op in apb_ops:
        cycle = 0xFFFFFFFF if op.cycle is PRE_FRAME else op.cycle
        apb_lines.append(f"{cycle:08x}{op.op:01x}{op.address & 0xFFF:03x}{op.data & 0xFFFFFFFF:08x}")
    word_lines = [f"{word:016x}" for word in words]
    meta = [len(beat_lines), len(apb_lines), len(word_lines), counters["malformed"], counters["eaxc"],
            counters["early"], counters["late"], hb1_taps, last_cycle,
            hits[0] if hits else NO_WORD, hits[-1] if hits else NO_WORD]
    if strobe_delay is not None:
        meta.append(strobe_delay)
    files = {"meta.hex": [f"{value:08x}" for value in meta], "beats.hex": beat_lines,
             "apb.hex": apb_lines, "expect.hex": word_lines}
    files.update(extra or {})
    for name, lines in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("".join(line + "\n" for line in lines))


def read_lines(folder, name):
    with open(os.path.join(folder, name)) as handle:
        return [line.strip() for line in handle if line.strip()]


def read_case(folder):
    meta = dict(zip(META_FIELDS, (int(line, 16) for line in read_lines(folder, "meta.hex"))))
    beats = []
    for line in read_lines(folder, "beats.hex"):
        flags = int(line[8], 16)
        beats.append(Beat(int(line[0:8], 16), int(line[11:27], 16), int(line[9:11], 16), bool(flags & 1),
                          bool(flags & 2)))
    apb_ops = []
    for line in read_lines(folder, "apb.hex"):
        cycle = int(line[0:8], 16)
        apb_ops.append(ApbOp(PRE_FRAME if cycle == 0xFFFFFFFF else cycle, int(line[8], 16),
                             int(line[9:12], 16), int(line[12:20], 16)))
    words = [int(line, 16) for line in read_lines(folder, "expect.hex")]
    return meta, beats, apb_ops, words


def read_words(folder, name):
    """Words of a file beside expect.hex, or None where the case has no such file."""
    if not os.path.exists(os.path.join(folder, name)):
        return None
    return [int(line, 16) for line in read_lines(folder, name)]
