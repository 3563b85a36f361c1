# -----------------------------------------------------------------------------
# test_model.py    Self-tests of the reference model
# -----------------------------------------------------------------------------

import itertools
import pathlib
import random
import re
import sys
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import codec                     # noqa: E402
import ddc_model                 # noqa: E402
import gf256 as gf               # noqa: E402
import layout                    # noqa: E402

SEED = 0xDDC


def random_bytes(rng, count):
    return [rng.randrange(256) for _ in range(count)]


def random_line(rng):
    return bytes(random_bytes(rng, 64))


def bitwise_mul(a, b):
    """Shift-and-add multiply, as gf_mul in the RTL package."""
    product = 0
    for i in range(8):
        if (b >> i) & 1:
            product ^= a
        a = ((a << 1) ^ 0x11D) if a & 0x80 else a << 1
    return product


# -----------------------------------------------------------------------------
# Field
# -----------------------------------------------------------------------------

class FieldTest(unittest.TestCase):

    def test_alpha_is_primitive(self):
        seen = {gf.alpha(n) for n in range(255)}
        self.assertEqual(len(seen), 255)
        self.assertEqual(gf.alpha(255), 1)
        self.assertEqual(gf.alpha(8), 0x1D)

    def test_multiply_matches_shift_and_add(self):
        for a in range(256):
            for b in range(256):
                self.assertEqual(gf.mul(a, b), bitwise_mul(a, b))

    def test_inverse(self):
        for a in range(1, 256):
            self.assertEqual(gf.mul(a, gf.inv(a)), 1)


# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

class LayoutTest(unittest.TestCase):

    def test_every_beat_bit(self):
        # Bit 40b + 4d + q is bit q + 4 (b mod 2) of codeword b / 2, device d
        for b in range(8):
            for d in range(10):
                for q in range(4):
                    beat = 1 << (40 * b + 4 * d + q)
                    codewords = layout.beat_to_codewords(beat)
                    expected = [[0] * 10 for _ in range(4)]
                    expected[b // 2][d] = 1 << (q + 4 * (b % 2))
                    self.assertEqual(codewords, expected)
                    self.assertEqual(layout.codewords_to_beat(codewords), beat)

    def test_hand_built_beat(self):
        # Device 3 drives 0xA in DRAM beat 4 and 0x5 in DRAM beat 5
        beat = (0xA << (40 * 4 + 12)) | (0x5 << (40 * 5 + 12))
        codewords = layout.beat_to_codewords(beat)
        self.assertEqual(codewords[2][3], 0x5A)
        self.assertEqual(sum(map(sum, codewords)), 0x5A)
        self.assertEqual(layout.nibble(beat, 4, 3), 0xA)
        self.assertEqual(layout.nibble(beat, 5, 3), 0x5)

    def test_hand_built_burst(self):
        # Codeword 6 is link beat 1, DRAM beats 12 and 13 of the burst
        codewords = [[0] * 10 for _ in range(8)]
        codewords[6][9] = 0xC3
        beats = layout.codewords_to_burst(codewords)
        self.assertEqual(beats[0], 0)
        self.assertEqual(beats[1], (0x3 << (40 * 4 + 36)) | (0xC << (40 * 5 + 36)))
        self.assertEqual(layout.burst_to_codewords(beats), codewords)

    def test_hand_built_line(self):
        # Line byte 19 is symbol 2 of device 3, bits 159:152 of the line
        line = bytearray(64)
        line[19] = 0x5A
        data = layout.line_to_data(bytes(line))
        self.assertEqual(data[2][3], 0x5A)
        self.assertEqual(layout.line_to_int(bytes(line)), 0x5A << 152)
        self.assertEqual(layout.data_to_line(data), bytes(line))
        rows = layout.line_rows(bytes(line))
        self.assertEqual(rows[0][19], 0x5A)
        self.assertEqual(rows[1], bytes(32))

    def test_old_burst_of_hand_built_line(self):
        # Data lands on device 3 in DRAM beats 4 and 5, checks on devices 8 and 9
        line = bytearray(64)
        line[19] = 0x5A
        burst = ddc_model.encode_old_burst(bytes(line))
        beats = layout.codewords_to_burst(burst)
        self.assertEqual(layout.nibble(beats[0], 4, 3), 0xA)
        self.assertEqual(layout.nibble(beats[0], 5, 3), 0x5)
        for b in range(8):
            for d in range(8):
                if (b, d) not in ((4, 3), (5, 3)):
                    self.assertEqual(layout.nibble(beats[0], b, d), 0)
        self.assertEqual(beats[1], 0)
        self.assertNotEqual(burst[2][8] | burst[2][9], 0)

    def test_codeword_packing(self):
        word = list(range(0x10, 0x1A))
        packed = layout.pack_codeword(word)
        self.assertEqual((packed >> 24) & 0xFF, 0x13)
        self.assertEqual(layout.unpack_codeword(packed), word)

    def test_round_trips(self):
        rng = random.Random(SEED)
        for _ in range(50):
            beats = (rng.getrandbits(320), rng.getrandbits(320))
            self.assertEqual(layout.codewords_to_burst(layout.burst_to_codewords(beats)), beats)
            line = random_line(rng)
            self.assertEqual(layout.int_to_line(layout.line_to_int(line)), line)
            self.assertEqual(layout.data_to_line(layout.line_to_data(line)), line)


# -----------------------------------------------------------------------------
# RS(10,8)
# -----------------------------------------------------------------------------

class OldCodeTest(unittest.TestCase):

    def setUp(self):
        self.rng = random.Random(SEED)
        self.words = [codec.rs10_encode(random_bytes(self.rng, 8)) for _ in range(4)]

    def test_encode(self):
        for word in self.words:
            self.assertEqual(codec.syndromes(word, 2), [0, 0])
        self.assertEqual(codec.rs10_encode([0] * 8), [0] * 10)

    def test_clean(self):
        for word in self.words:
            for erasure in (None, 0, 9):
                result = codec.rs10_decode(word, erasure)
                self.assertEqual(result, codec.OldResult(word, False, False))

    def test_every_single_error(self):
        # Exhaustive over position and value
        for word in self.words[:2]:
            for position in range(10):
                for value in range(1, 256):
                    received = list(word)
                    received[position] ^= value
                    result = codec.rs10_decode(received)
                    self.assertEqual(result, codec.OldResult(word, True, False))

    def test_every_erasure(self):
        # Exhaustive over position and value
        for word in self.words[:2]:
            for position in range(10):
                for value in range(1, 256):
                    received = list(word)
                    received[position] ^= value
                    result = codec.rs10_decode(received, position)
                    self.assertEqual(result, codec.OldResult(word, True, False))

    def test_erasure_and_error_is_uncorrectable(self):
        # Exhaustive over both positions and the second error's value;
        # the erasure value is sampled, zero included
        word = self.words[0]
        for erasure in range(10):
            for position in range(10):
                if position == erasure:
                    continue
                for value in range(1, 256):
                    received = list(word)
                    received[erasure] ^= self.rng.choice((0, self.rng.randrange(1, 256)))
                    received[position] ^= value
                    result = codec.rs10_decode(received, erasure)
                    self.assertTrue(result.uncorrectable)
                    self.assertEqual(result.word, received)


# -----------------------------------------------------------------------------
# RS(20,16) and poison
# -----------------------------------------------------------------------------

def pkg_constant(name):
    text = (ROOT / "rtl" / "ddc_pkg.sv").read_text()
    match = re.search(r"localparam\s+logic\s*\[7:0\]\s*%s\s*=\s*8'h([0-9A-Fa-f]{2})\s*;" % name, text)
    if match is None:
        raise AssertionError("%s not found in the RTL package" % name)
    return int(match.group(1), 16)


class LockstepCodeTest(unittest.TestCase):

    def setUp(self):
        self.rng = random.Random(SEED)
        self.words = [codec.rs20_encode(random_bytes(self.rng, 8), random_bytes(self.rng, 8))
                      for _ in range(4)]

    def received(self, word, errors):
        result = list(word)
        for position, value in errors.items():
            result[position] ^= value
        return result

    def test_encode_is_systematic(self):
        half0 = random_bytes(self.rng, 8)
        half1 = random_bytes(self.rng, 8)
        word = codec.rs20_encode(half0, half1)
        self.assertEqual(word[0:8], half0)
        self.assertEqual(word[10:18], half1)
        self.assertEqual(codec.syndromes(word, 4), [0, 0, 0, 0])

    def test_poison_constants_match_package(self):
        pattern = codec.poison_pattern(1)
        for position in codec.LOCKSTEP_CHECKS:
            self.assertEqual(pattern[position], pkg_constant("POISON_P%d" % position))

    def test_poison_pattern(self):
        one = codec.poison_pattern(1)
        for s in range(1, 256):
            pattern = codec.poison_pattern(s)
            self.assertEqual(pattern, {p: gf.mul(s, v) for p, v in one.items()})
            word = [0] * 20
            for position, value in pattern.items():
                word[position] = value
            self.assertEqual(codec.syndromes(word, 4), [0, 0, 0, s])

    def test_no_light_pattern_has_poison_syndromes(self):
        # A pattern with S0 = S1 = S2 = 0 on at most three positions must be zero,
        # which holds when every 3x3 Vandermonde minor on rows 0 to 2 is nonsingular.
        # Exhaustive over all position sets; covers every value by linearity.
        for positions in itertools.combinations(range(20), 3):
            matrix = [[gf.alpha(p * j) for p in positions] for j in range(3)]
            self.assertNotEqual(gf.determinant(matrix), 0, positions)

    def test_clean(self):
        for word in self.words:
            for erasure in range(20):
                result = codec.rs20_decode(word, erasure)
                self.assertEqual(result, codec.LockstepResult(word, codec.CLEAN, (False, False), False))

    def test_every_erasure(self):
        # Exhaustive over position and value
        for erasure in range(20):
            for value in range(1, 256):
                word = self.words[value % 4]
                result = codec.rs20_decode(self.received(word, {erasure: value}), erasure)
                self.assertEqual(result, codec.LockstepResult(word, codec.ERASURE, (False, False), True))

    def test_every_erasure_and_error(self):
        # Exhaustive over both positions and the error value; erasure value sampled
        for erasure in range(20):
            for position in range(20):
                if position == erasure:
                    continue
                for value in range(1, 256):
                    word = self.words[value % 4]
                    errors = {erasure: self.rng.randrange(256), position: value}
                    result = codec.rs20_decode(self.received(word, errors), erasure)
                    self.assertEqual(result, codec.LockstepResult(word, codec.ERROR, (False, False), True))

    def test_erasure_and_two_errors_is_uncorrectable(self):
        # Exhaustive over positions; eight sampled value pairs per position set
        for erasure in range(20):
            others = [p for p in range(20) if p != erasure]
            for first, second in itertools.combinations(others, 2):
                for _ in range(8):
                    errors = {erasure: self.rng.randrange(256),
                              first: self.rng.randrange(1, 256),
                              second: self.rng.randrange(1, 256)}
                    received = self.received(self.words[0], errors)
                    result = codec.rs20_decode(received, erasure)
                    self.assertEqual(result.kind, codec.UNCORRECTABLE)
                    self.assertEqual(result.bad, (True, True))

    def test_poison_marks_its_half(self):
        # Exhaustive over erasure position and erasure value
        marks = {(True, False): (True, False), (False, True): (False, True), (True, True): (True, True)}
        for poison, bad in marks.items():
            half0 = random_bytes(self.rng, 8)
            half1 = random_bytes(self.rng, 8)
            clean = codec.rs20_encode(half0, half1)
            word = codec.rs20_encode(half0, half1, poison)
            for erasure in range(20):
                for value in range(256):
                    result = codec.rs20_decode(self.received(word, {erasure: value}), erasure)
                    self.assertEqual(result.kind, codec.POISON)
                    self.assertEqual(result.bad, bad)
                    if not bad[0]:
                        self.assertEqual(result.word[0:8], clean[0:8])
                    if not bad[1]:
                        self.assertEqual(result.word[10:18], clean[10:18])

    def test_poison_with_one_more_error_stays_uncorrectable(self):
        # Exhaustive over poison setting, erasure position, error position and
        # error value; the erasure value and the data are sampled per case
        for poison in ((True, False), (False, True), (True, True)):
            for erasure in range(20):
                for position in range(20):
                    if position == erasure:
                        continue
                    word = codec.rs20_encode(random_bytes(self.rng, 8), random_bytes(self.rng, 8), poison)
                    for value in range(1, 256):
                        errors = {erasure: self.rng.randrange(256), position: value}
                        result = codec.rs20_decode(self.received(word, errors), erasure)
                        self.assertEqual(result.kind, codec.UNCORRECTABLE)
                        self.assertEqual(result.bad, (True, True))

    def test_other_forney_values_are_uncorrectable(self):
        # Exhaustive over s and erasure position
        marked = (codec.POISON_HALF0, codec.POISON_HALF1, codec.POISON_BOTH)
        for s in range(1, 256):
            if s in marked:
                continue
            pattern = codec.poison_pattern(s)
            for erasure in range(20):
                result = codec.rs20_decode(self.received(self.words[1], pattern), erasure)
                self.assertEqual(result.bad, (True, True))
                self.assertEqual(result.kind, codec.UNCORRECTABLE)


# -----------------------------------------------------------------------------
# Block behaviour
# -----------------------------------------------------------------------------

class BlockTest(unittest.TestCase):

    def setUp(self):
        self.rng = random.Random(SEED)
        self.block = ddc_model.DorabModel(pair_count=8)
        self.lines = {}
        for address in range(16):
            self.lines[address] = random_line(self.rng)
            self.assertEqual(self.block.write(address, self.lines[address]), 0)

    def check_all(self):
        for address, line in self.lines.items():
            self.assertEqual(self.block.read(address), (line, ddc_model.STATUS_GOOD), address)

    def test_old_format_round_trip(self):
        self.check_all()
        self.assertEqual(self.block.corr_count, 0)

    def test_old_format_device_failure(self):
        for subchannel in (0, 1):
            for device in range(10):
                self.block.memory.clear_faults()
                self.block.memory.add_fault(subchannel, device, ddc_model.stuck_at(0x00))
                self.check_all()

    def test_fail_dev_in_other_subchannel_keeps_single_error_decoding(self):
        self.block.set_fail_dev(13)
        self.block.memory.add_fault(0, 5, ddc_model.flipped(0x81))
        self.check_all()

    def test_old_format_erasure_and_error_is_reported(self):
        self.block.set_fail_dev(2)
        self.block.memory.add_fault(0, 2, ddc_model.stuck_at(0x00))
        self.block.memory.corrupt(0, 3, 5, 6, 0x10)
        _, status = self.block.read(6)
        self.assertEqual(status, ddc_model.STATUS_BAD)
        self.assertEqual(self.block.err_pair, 3)
        self.assertEqual(self.block.read(7), (self.lines[7], ddc_model.STATUS_GOOD))

    def test_migration_under_device_failure(self):
        self.block.set_fail_dev(17)
        self.block.memory.add_fault(1, 7, ddc_model.stuck_at(0x00))
        self.block.start_migration()
        for pair in range(8):
            self.check_all()
            self.assertEqual(self.block.migrate_pair(), (False, False))
        self.assertEqual(self.block.mode, ddc_model.LOCKSTEP)
        self.check_all()

        # Second device failure is corrected as erasure plus one error
        self.block.memory.add_fault(0, 4, ddc_model.flipped(0x3C))
        self.check_all()

    def test_writes_during_and_after_migration(self):
        self.block.set_fail_dev(9)
        self.block.start_migration()
        self.block.migrate_pair()
        self.block.migrate_pair()
        for address in (0, 3, 5, 12):
            self.lines[address] = random_line(self.rng)
            self.assertEqual(self.block.write(address, self.lines[address]), 0)
        self.block.memory.add_fault(0, 9, ddc_model.flipped(0xFF))
        self.check_all()
        self.block.migrate_all()
        self.check_all()

    def test_review_case_2(self):
        # Device 3 reads 0, check device 8 stuck at 0, data only on device 3
        block = ddc_model.DorabModel(pair_count=1)
        line = bytearray(64)
        for k in range(8):
            line[8 * k + 3] = 0x11 * (k + 1)
        block.write(0, bytes(line))
        block.write(1, bytes(64))
        block.set_fail_dev(3)
        block.memory.add_fault(0, 3, ddc_model.stuck_at(0x00))
        block.memory.add_fault(0, 8, ddc_model.stuck_at(0x00))
        self.assertEqual(block.read(0)[1], ddc_model.STATUS_BAD)

        # Plain single-error decoding would have returned zeros as good
        burst = block.memory.read_burst(0, 0)
        self.assertEqual(ddc_model.decode_old_burst(burst)[:2], (bytes(64), False))

        block.start_migration()
        self.assertEqual(block.migrate_pair(), (True, False))
        self.assertEqual(block.mode, ddc_model.LOCKSTEP)
        self.assertEqual(block.read(0)[1], ddc_model.STATUS_BAD)

    def review_case_1_block(self):
        # Device 3 failed, and half 0 of pair 2 has a second error at migration
        self.block.set_fail_dev(3)
        self.block.memory.add_fault(0, 3, ddc_model.stuck_at(0x00))
        self.block.memory.corrupt(0, 2, 6, 1, 0x40)
        self.assertEqual(self.block.read(4)[1], ddc_model.STATUS_BAD)
        self.block.start_migration()
        self.block.migrate_all()
        self.assertEqual(self.block.poisoned_pairs, [(2, (True, False))])
        self.assertEqual(self.block.read(4)[1], ddc_model.STATUS_BAD)
        self.assertEqual(self.block.read(5), (self.lines[5], ddc_model.STATUS_GOOD))
        return self.block

    def test_review_case_1_write_good_half(self):
        block = self.review_case_1_block()
        self.lines[5] = random_line(self.rng)
        self.assertEqual(block.write(5, self.lines[5]), ddc_model.STATUS_GOOD)
        self.assertEqual(block.read(5), (self.lines[5], ddc_model.STATUS_GOOD))
        self.assertEqual(block.read(4)[1], ddc_model.STATUS_BAD)

        self.lines[4] = random_line(self.rng)
        self.assertEqual(block.write(4, self.lines[4]), ddc_model.STATUS_GOOD)
        self.check_all()

    def test_review_case_1_write_poisoned_half(self):
        block = self.review_case_1_block()
        self.lines[4] = random_line(self.rng)
        self.assertEqual(block.write(4, self.lines[4]), ddc_model.STATUS_GOOD)
        self.check_all()

    def test_write_onto_uncorrectable_pair_poisons_partner(self):
        self.block.set_fail_dev(12)
        self.block.start_migration()
        self.block.migrate_all()
        self.block.memory.add_fault(1, 2, ddc_model.flipped(0x01))
        self.block.memory.add_fault(0, 0, ddc_model.flipped(0x02))
        self.block.memory.add_fault(0, 1, ddc_model.flipped(0x04))
        self.assertEqual(self.block.read(6)[1], ddc_model.STATUS_BAD)
        self.lines[7] = random_line(self.rng)
        self.assertEqual(self.block.write(7, self.lines[7]), ddc_model.STATUS_GOOD)
        self.assertEqual(self.block.poisoned_pairs[-1], (3, (True, False)))
        self.block.memory.clear_faults()
        self.assertEqual(self.block.read(6)[1], ddc_model.STATUS_BAD)
        self.assertEqual(self.block.read(7), (self.lines[7], ddc_model.STATUS_GOOD))


if __name__ == "__main__":
    unittest.main()
