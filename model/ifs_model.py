#!/usr/bin/env python3
"""Neenah-IFS reference model.

The model follows the approach of "The Formal Verification Technology Used for the
AAMP5 and AAMP-FV" (sections "General Microprocessor Correctness", "Specializing
Correctness Criterion to the AAMP5" and "Formal Correctness Statement") and of
"The AAMP5/AAMP-FV Project" (section "Proofs of Microcode Correctness"). State is
captured only at a visible state, here a drained boundary with no outstanding fabric
ID. The abstraction function is a projection of the core's architectural state onto
the 1,280-beat image. A restore is correct when the projection of the restored core
equals the saved image.
"""

import argparse
import random
import sys
import zlib
from dataclasses import dataclass, field

LINES = 512
LINE_BYTES = 64
REGISTER_BEATS = 128
GROUPS = LINES // 4
DATA_BEATS = 2 * LINES
BEATS = DATA_BEATS + GROUPS + REGISTER_BEATS
BANK_WORDS = 256
LANES = 4
MASK64 = (1 << 64) - 1
MASK56 = (1 << 56) - 1
MASK256 = (1 << 256) - 1

# Faults that --break can plant, to show that the self-test fails on a wrong model
BREAK = set()


# SEC-DED (72,64) and (64,56) Hsiao codes

def hsiao_columns():
    weight3 = [value for value in range(256) if bin(value).count("1") == 3]
    weight5 = [((0x1F << k) | (0x1F >> (8 - k))) & 0xFF for k in range(8)]
    return weight3 + weight5


COLUMNS = hsiao_columns()


def check_byte(data, width=64):
    check = 0
    for bit in range(width):
        if (data >> bit) & 1:
            check ^= COLUMNS[bit]
    return check


def encode(data, width=64):
    """Codeword bits [width-1:0] data, [width+7:width] check."""
    return data | (check_byte(data, width) << width)


def decode(codeword, width=64):
    """Return (data, outcome) with outcome 'clean', 'corrected' or 'uncorrectable'."""
    data = codeword & ((1 << width) - 1)
    syndrome = check_byte(data, width) ^ (codeword >> width)
    if syndrome == 0:
        return data, "clean"
    if bin(syndrome).count("1") == 1:
        return data, "corrected"
    if syndrome in COLUMNS[:width]:
        position = COLUMNS.index(syndrome)
        if "ecc" in BREAK:
            position ^= 1
        return data ^ (1 << position), "corrected"
    return data, "uncorrectable"


# CRC-32 over the image

def crc32_serial(beats, state=0xFFFFFFFF):
    """Bit-serial reflected CRC as the hardware computes it, bit 0 of byte 0 first."""
    polynomial = 0xEDB88321 if "crc" in BREAK else 0xEDB88320
    for beat in beats:
        for bit in range(256):
            feedback = (state ^ (beat >> bit)) & 1
            state = (state >> 1) ^ (polynomial if feedback else 0)
    return state


def crc32_image(beats):
    return crc32_serial(beats) ^ 0xFFFFFFFF


def image_bytes(beats):
    return b"".join(beat.to_bytes(32, "little") for beat in beats)


# Architectural state and image

class NotDrained(Exception):
    pass


@dataclass
class Core:
    lines: list
    tags: list
    registers: list
    outstanding: set = field(default_factory=set)

    @staticmethod
    def random(rng):
        return Core(
            lines=[rng.randbytes(LINE_BYTES) for _ in range(LINES)],
            tags=[rng.getrandbits(56) for _ in range(LINES)],
            registers=[rng.getrandbits(256) for _ in range(REGISTER_BEATS)],
        )


def project(core):
    """Abstraction function: the image of the core's architectural state."""
    beats = []
    for group in range(GROUPS):
        slots = 0
        for j in range(4):
            line = core.lines[4 * group + j]
            beats.append(int.from_bytes(line[:32], "little"))
            beats.append(int.from_bytes(line[32:], "little"))
            slots |= (core.tags[4 * group + j] & MASK56) << (64 * j)
        beats.append(slots)
    beats.extend(core.registers)
    return beats


def capture(core):
    """Spill: only at a drained boundary."""
    if core.outstanding:
        raise NotDrained(sorted(core.outstanding))
    return project(core)


def restore(beats):
    """Fill: rebuild the core's architectural state from an image."""
    lines, tags = [], []
    index = 0
    for group in range(GROUPS):
        for j in range(4):
            low, high = beats[index], beats[index + 1]
            lines.append(low.to_bytes(32, "little") + high.to_bytes(32, "little"))
            index += 2
        slots = beats[index]
        index += 1
        tags.extend((slots >> (64 * j)) & MASK56 for j in range(4))
    registers = list(beats[index:index + REGISTER_BEATS])
    if "restore" in BREAK:
        lines[LINES - 1] = bytes(LINE_BYTES)
    return Core(lines, tags, registers)


def restore_correct(restored, saved):
    """Correctness statement: the restored projection equals the saved image."""
    return project(restored) == saved


# Store map

def beat_kind(index):
    """Return ('data', d), ('tag', group) or ('register', r) for image beat index."""
    if index >= DATA_BEATS + GROUPS:
        return "register", index - DATA_BEATS - GROUPS
    group, offset = divmod(index, 9)
    if offset == 8:
        return "tag", group
    return "data", 8 * group + offset


def bank_address(kind, number):
    if kind == "data":
        return number // BANK_WORDS, number % BANK_WORDS
    return 4, number


def tag_address(line):
    return line % 2, line // 2


@dataclass
class Injection:
    lane: int
    bit: int
    count: int = 1


class SaveStore:
    """Five banks of data0, data1 (256x128) and check (256x32); two 64-bit tag macros."""

    def __init__(self):
        self.data = [[[0] * BANK_WORDS for _ in range(2)] for _ in range(5)]
        self.check = [[0] * BANK_WORDS for _ in range(5)]
        self.tag = [[0] * BANK_WORDS for _ in range(2)]
        self.injection = None
        self.corrected = 0
        self.uncorrectable = 0

    def write_beat(self, kind, number, beat):
        if kind == "tag":
            for j in range(4):
                line = 4 * number + j
                macro, word = tag_address(line)
                self.tag[macro][word] = encode((beat >> (64 * j)) & MASK56, 56)
            return
        bank, word = bank_address(kind, number)
        codewords = [encode((beat >> (64 * lane)) & MASK64) for lane in range(LANES)]
        if self.injection and kind == "data":
            flip = 0
            for k in range(self.injection.count or 1):
                flip |= 1 << ((self.injection.bit + k) % 72)
            codewords[self.injection.lane] ^= flip
            self.injection = None
        self.data[bank][0][word] = (codewords[0] & MASK64) | ((codewords[1] & MASK64) << 64)
        self.data[bank][1][word] = (codewords[2] & MASK64) | ((codewords[3] & MASK64) << 64)
        self.check[bank][word] = sum((codewords[lane] >> 64) << (8 * lane) for lane in range(LANES))

    def read_beat(self, kind, number):
        if kind == "tag":
            beat = 0
            for j in range(4):
                macro, word = tag_address(4 * number + j)
                beat |= self._decode(self.tag[macro][word], 56) << (64 * j)
            return beat
        bank, word = bank_address(kind, number)
        beat = 0
        for lane in range(LANES):
            data = (self.data[bank][lane // 2][word] >> (64 * (lane % 2))) & MASK64
            check = (self.check[bank][word] >> (8 * lane)) & 0xFF
            beat |= self._decode(data | (check << 64), 64) << (64 * lane)
        return beat

    def _decode(self, codeword, width):
        data, outcome = decode(codeword, width)
        if outcome == "corrected":
            self.corrected += 1
        elif outcome == "uncorrectable":
            self.uncorrectable += 1
        return data

    def spill(self, beats):
        for index, beat in enumerate(beats):
            self.write_beat(*beat_kind(index), beat)
        return crc32_image(beats)

    def fill(self):
        return [self.read_beat(*beat_kind(index)) for index in range(BEATS)]


@dataclass
class Service:
    outcome: str
    image_crc: int
    corrected: int


def service(core, store=None, injection=None):
    """Spill, fill and readback of one core; the outcome is 'admit' or 'lost'."""
    store = store or SaveStore()
    saved = capture(core)
    store.injection = injection
    image_crc = store.spill(saved)
    filled = store.fill()
    restored = restore(filled)
    if store.uncorrectable or crc32_image(filled) != image_crc:
        return Service("lost", image_crc, store.corrected), restored
    readback = project(restored)
    if readback != store.fill() or crc32_image(readback) != image_crc:
        return Service("lost", image_crc, store.corrected), restored
    return Service("admit", image_crc, store.corrected), restored


# Pattern engine: decompressor and MISR

def ring_step(ring, injector):
    feedback = ((ring >> 31) ^ (ring >> 21) ^ (ring >> 1) ^ ring) & 1
    ring = ((ring << 1) & 0xFFFFFFFF) | feedback
    for k in range(4):
        ring ^= ((injector >> k) & 1) << (8 * k)
    return ring


def phase_shift(ring):
    test_in = 0
    for channel in range(32):
        bit = (ring >> channel) ^ (ring >> ((channel + 5) % 32)) ^ (ring >> ((channel + 18) % 32))
        test_in |= (bit & 1) << channel
    return test_in


def decompress(stimulus, pattern, words_per_pattern):
    """test_in for each of the L = 32 x S shift cycles that load one pattern."""
    ring = 0
    values = []
    for cycle in range(32 * words_per_pattern):
        word = stimulus[pattern * words_per_pattern + cycle // 32]
        ring = ring_step(ring, (word >> (4 * (cycle % 32))) & 0xF)
        values.append(phase_shift(ring))
    return values


def misr_step(misr, test_out):
    feedback = 0x1B if (misr >> 63) & 1 else 0
    return (((misr << 1) & MASK64) ^ feedback ^ test_out) & MASK64


def pattern_set(header_patterns, words_per_pattern, stimulus, signatures):
    """Fabric words of a pattern set: header, stimulus, then two signatures a word."""
    words = [header_patterns | (words_per_pattern << 16)]
    words.extend(stimulus)
    for s in range(0, len(signatures), 2):
        pair = signatures[s:s + 2] + [0]
        words.append(pair[0] | (pair[1] << 64))
    return words


class ScanCore:
    """Core under test: 32 chains of the pattern length and a small capture function."""

    def __init__(self, length, rng, stuck=None):
        self.length = length
        self.chains = [[rng.getrandbits(1) for _ in range(length)] for _ in range(32)]
        self.stuck = stuck

    def shift(self, test_in):
        test_out = 0
        for channel, chain in enumerate(self.chains):
            test_out |= chain[-1] << channel
            chain.insert(0, (test_in >> channel) & 1)
            chain.pop()
        return test_out

    def capture(self):
        old = [list(chain) for chain in self.chains]
        for channel in range(32):
            for position in range(self.length):
                a = old[channel][position]
                b = old[(channel + 1) % 32][position]
                c = old[channel][(position + 1) % self.length]
                self.chains[channel][position] = a ^ (b & c) ^ (position & 1)
        if self.stuck:
            channel, position, value = self.stuck
            self.chains[channel][position] = value


def run_test(words, core):
    """Run the pattern engine over a pattern set; return (signatures, first failing pattern)."""
    patterns = words[0] & 0xFFFF
    per_pattern = (words[0] >> 16) & 0xFF
    length = 32 * per_pattern
    stimulus = words[1:1 + patterns * per_pattern]
    signature_words = words[1 + patterns * per_pattern:]
    misrs, first_fail = [], None
    for pattern in range(patterns + 1):
        loads = decompress(stimulus, pattern, per_pattern) if pattern < patterns else [0] * length
        misr = 0
        for test_in in loads:
            misr = misr_step(misr, core.shift(test_in))
        if pattern > 0:
            s = pattern - 1
            expected = (signature_words[s // 2] >> (64 * (s % 2))) & MASK64
            misrs.append(misr)
            if misr != expected and first_fail is None:
                first_fail = s
        if pattern < patterns:
            core.capture()
    return misrs, first_fail


def make_pattern_set(rng, patterns, per_pattern):
    """Stimulus and the signatures of a fault-free core, as a pattern generator would."""
    stimulus = [rng.getrandbits(128) for _ in range(patterns * per_pattern)]
    words = pattern_set(patterns, per_pattern, stimulus, [0] * patterns)
    signatures, _ = run_test(words, ScanCore(32 * per_pattern, random.Random(1)))
    return pattern_set(patterns, per_pattern, stimulus, signatures)


# Self-test

class SelfTest:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition):
        if condition:
            self.passed += 1
            print(f"  pass  {name}")
        else:
            self.failed += 1
            print(f"  FAIL  {name}")


def self_test(seed):
    rng = random.Random(seed)
    test = SelfTest()

    print("ecc: Hsiao codes")
    test.check("64 distinct odd-weight columns", len(set(COLUMNS)) == 64
               and all(bin(c).count("1") in (3, 5) for c in COLUMNS))
    for width in (64, 56):
        data = rng.getrandbits(width)
        codeword = encode(data, width)
        singles = all(decode(codeword ^ (1 << bit), width) == (data, "corrected")
                      for bit in range(width + 8))
        doubles = all(decode(codeword ^ (1 << a) ^ (1 << b), width)[1] == "uncorrectable"
                      for a in range(width + 8) for b in range(a))
        test.check(f"({width + 8},{width}) corrects every single error", singles)
        test.check(f"({width + 8},{width}) detects every double error", doubles)

    print("crc: CRC-32")
    test.check("check value of '123456789'", zlib.crc32(b"123456789") == 0xCBF43926)
    core = Core.random(rng)
    saved = capture(core)
    test.check("serial CRC equals zlib.crc32 of the image bytes",
               crc32_image(saved) == zlib.crc32(image_bytes(saved)))

    print("image: format and store map")
    test.check("1,280 beats", len(saved) == BEATS == 1280)
    tag_beats = [saved[index] for index in range(BEATS) if beat_kind(index)[0] == "tag"]
    test.check("tag slots have a zero top byte",
               all((beat >> (64 * j + 56)) & 0xFF == 0 for beat in tag_beats for j in range(4)))
    addresses = [bank_address(*beat_kind(i)) for i in range(BEATS) if beat_kind(i)[0] != "tag"]
    test.check("every bank word written once", len(set(addresses)) == len(addresses) == 1152
               and max(word for bank, word in addresses if bank == 4) == REGISTER_BEATS - 1)
    test.check("tag macros hold 256 lines each",
               sorted(tag_address(line) for line in range(LINES))
               == sorted((m, w) for m in range(2) for w in range(BANK_WORDS)))
    test.check("data beat 0 is the lower half of line 0",
               saved[0] == int.from_bytes(core.lines[0][:32], "little"))

    print("capture: drained boundary")
    busy = Core.random(rng)
    busy.outstanding = {17}
    try:
        capture(busy)
        test.check("capture refused with ID 17 outstanding", False)
    except NotDrained:
        test.check("capture refused with ID 17 outstanding", True)

    print("service: spill, fill, readback")
    result, restored = service(core)
    test.check("clean restore admits the core", result.outcome == "admit")
    test.check("restored projection equals the saved image", restore_correct(restored, saved))
    result, restored = service(core, injection=Injection(lane=2, bit=70))
    test.check("one flipped bit is corrected in the fill and the readback read",
               result.outcome == "admit" and result.corrected == 2 and restore_correct(restored, saved))
    result, _ = service(core, injection=Injection(lane=0, bit=5, count=2))
    test.check("two flipped bits lose the state", result.outcome == "lost")
    result, _ = service(core, injection=Injection(lane=1, bit=0, count=3))
    test.check("three flipped bits lose the state", result.outcome == "lost")

    print("pattern: decompressor and MISR")
    test.check("zero stimulus drives zero", decompress([0], 0, 1) == [0] * 32)
    words = make_pattern_set(rng, patterns=6, per_pattern=1)
    test.check("pattern set layout", len(words) == 1 + 6 + 3 and words[0] == 6 | (1 << 16))
    misrs, fail = run_test(words, ScanCore(32, random.Random(2)))
    test.check("fault-free core matches every signature from any start state", fail is None)
    misrs, fail = run_test(words, ScanCore(32, random.Random(3), stuck=(7, 11, 1)))
    test.check("stuck bit is caught", fail is not None)
    flip_last = ScanCore(32, random.Random(4))
    original_capture = flip_last.capture
    captures = []

    def capture_with_late_fault():
        original_capture()
        captures.append(1)
        if len(captures) == 6:
            flip_last.chains[30][0] ^= 1
    flip_last.capture = capture_with_late_fault
    misrs, fail = run_test(words, flip_last)
    test.check("unload-only pass catches a fault in the last response", fail == 5)

    print(f"{test.passed} passed, {test.failed} failed")
    return test.failed == 0


def main():
    parser = argparse.ArgumentParser(description="Neenah-IFS reference model")
    parser.add_argument("--self-test", action="store_true", help="run the model's checks")
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--break", dest="fault", choices=["ecc", "crc", "restore"],
                        help="plant one fault in the model; the self-test must then fail")
    args = parser.parse_args()
    if args.fault:
        BREAK.add(args.fault)
    if args.self_test:
        return 0 if self_test(args.seed) else 1
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
