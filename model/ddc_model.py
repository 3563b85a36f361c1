# -----------------------------------------------------------------------------
# ddc_model.py    Line-level behaviour model of dorab_ddc
# -----------------------------------------------------------------------------

import codec
import layout

NORMAL = 0
MIGRATE = 1
LOCKSTEP = 2

STATUS_GOOD = 0
STATUS_BAD = 1


# -----------------------------------------------------------------------------
# Device faults
# -----------------------------------------------------------------------------

def stuck_at(value):
    """A device whose every symbol reads as value (0x00 for a dead device)."""
    return lambda symbol: value


def flipped(mask):
    return lambda symbol: symbol ^ mask


# -----------------------------------------------------------------------------
# Channel memory
# -----------------------------------------------------------------------------

class ChannelMemory:
    """Bursts of both subchannels by pair address, with read-side faults.

    A burst is eight codewords of ten symbols. Unwritten bursts read as zero,
    which is a valid codeword in both formats.
    """

    def __init__(self):
        self.bursts = ({}, {})
        self.faults = {}

    def add_fault(self, subchannel, device, fault):
        self.faults[(subchannel, device)] = fault

    def clear_faults(self):
        self.faults.clear()

    def write_burst(self, subchannel, pair, codewords):
        self.bursts[subchannel][pair] = [list(word) for word in codewords]

    def stored_burst(self, subchannel, pair):
        stored = self.bursts[subchannel].get(pair)
        if stored is None:
            return [[0] * layout.DEVICES for _ in range(layout.CODEWORDS)]
        return [list(word) for word in stored]

    def read_burst(self, subchannel, pair):
        burst = self.stored_burst(subchannel, pair)
        for (faulty_subchannel, device), fault in self.faults.items():
            if faulty_subchannel == subchannel:
                for word in burst:
                    word[device] = fault(word[device])
        return burst

    def corrupt(self, subchannel, pair, codeword, device, mask):
        """Flip bits of one stored symbol, as a soft error would."""
        burst = self.stored_burst(subchannel, pair)
        burst[codeword][device] ^= mask
        self.write_burst(subchannel, pair, burst)

    def read_beats(self, subchannel, pair):
        return layout.codewords_to_burst(self.read_burst(subchannel, pair))

    def write_beats(self, subchannel, pair, beats):
        self.write_burst(subchannel, pair, layout.burst_to_codewords(beats))


# -----------------------------------------------------------------------------
# Burst and pair codecs
# -----------------------------------------------------------------------------

def encode_old_burst(line):
    return [codec.rs10_encode(data) for data in layout.line_to_data(line)]


def decode_old_burst(burst, erasure=None):
    """Returns (line, uncorrectable, corrected codewords)."""
    data = []
    bad = False
    corrected = 0
    for received in burst:
        result = codec.rs10_decode(received, erasure)
        data.append(result.word[:8])
        bad |= result.uncorrectable
        corrected += result.corrected
    return layout.data_to_line(data), bad, corrected


def encode_pair(lines, poison=(False, False)):
    """Two half lines to the bursts of subchannel 0 and 1."""
    data0 = layout.line_to_data(lines[0])
    data1 = layout.line_to_data(lines[1])
    bursts = ([], [])
    for k in range(layout.CODEWORDS):
        word = codec.rs20_encode(data0[k], data1[k], poison)
        bursts[0].append(word[0:10])
        bursts[1].append(word[10:20])
    return bursts


def decode_pair(bursts, erasure):
    """Returns (lines, bad per half, corrected codewords)."""
    data = ([], [])
    bad = [False, False]
    corrected = 0
    for k in range(layout.CODEWORDS):
        result = codec.rs20_decode(bursts[0][k] + bursts[1][k], erasure)
        data[0].append(result.word[0:8])
        data[1].append(result.word[10:18])
        bad[0] |= result.bad[0]
        bad[1] |= result.bad[1]
        corrected += result.corrected
    lines = (layout.data_to_line(data[0]), layout.data_to_line(data[1]))
    return lines, tuple(bad), corrected


# -----------------------------------------------------------------------------
# Block model
# -----------------------------------------------------------------------------

class DorabModel:
    """Mesh reads and writes, migration and read-modify-write, one at a time.

    Requests complete in program order, so the locked window of the pipelined
    block never appears. The model gives the data and status that the block
    must return for each request in that order.
    """

    def __init__(self, memory=None, pair_count=0):
        self.memory = memory if memory is not None else ChannelMemory()
        self.mode = NORMAL
        self.fail_valid = False
        self.fail_position = 0
        self.cursor = 0
        self.pair_count = pair_count
        self.err_pair = None
        self.corr_count = 0
        self.uncorr_count = 0
        self.poison_count = 0
        self.poisoned_pairs = []

    # -------------------------------------------------------------------------
    # Configuration
    # -------------------------------------------------------------------------

    def set_fail_dev(self, position):
        if not 0 <= position < 20:
            raise ValueError("FAIL_DEV position is 0 to 19")
        self.fail_valid = True
        self.fail_position = position

    def start_migration(self, pair_count=None):
        if not self.fail_valid:
            raise ValueError("MIGRATE needs FAIL_DEV.VALID")
        if pair_count is not None:
            self.pair_count = pair_count
        self.mode = MIGRATE
        self.cursor = 0

    def is_lockstep(self, pair):
        if self.mode == LOCKSTEP:
            return True
        if self.mode == MIGRATE:
            return pair < self.cursor
        return False

    def old_erasure(self, subchannel):
        if self.fail_valid and self.fail_position // 10 == subchannel:
            return self.fail_position % 10
        return None

    # -------------------------------------------------------------------------
    # Mesh requests
    # -------------------------------------------------------------------------

    def read(self, address):
        """Returns (line, status); the line is unspecified when status is 1."""
        pair, half = address >> 1, address & 1
        if self.is_lockstep(pair):
            lines, bad, corrected = self._read_pair(pair)
            line, uncorrectable = lines[half], bad[half]
        else:
            line, uncorrectable, corrected = self._read_old(half, pair)
        self.corr_count += corrected
        if uncorrectable:
            self.uncorr_count += 1
            self.err_pair = pair
            return line, STATUS_BAD
        return line, STATUS_GOOD

    def write(self, address, line):
        """Returns the write completion status."""
        pair, half = address >> 1, address & 1
        if len(line) != layout.LINE_BYTES:
            raise ValueError("a line is 64 bytes")
        if not self.is_lockstep(pair):
            self.memory.write_burst(half, pair, encode_old_burst(line))
            return STATUS_GOOD

        # Read-modify-write of the pair
        lines, bad, _ = self._read_pair(pair)
        partner = 1 - half
        merged = [None, None]
        merged[half] = bytes(line)
        merged[partner] = lines[partner]
        poison = [False, False]
        poison[partner] = bad[partner]
        self._write_pair(pair, merged, tuple(poison))
        return STATUS_GOOD

    # -------------------------------------------------------------------------
    # Migration
    # -------------------------------------------------------------------------

    def migrate_pair(self):
        """Migrate the pair at CURSOR; returns the poison setting written."""
        if self.mode != MIGRATE or self.cursor >= self.pair_count:
            raise RuntimeError("no pair left to migrate")
        pair = self.cursor
        line0, bad0, _ = self._read_old(0, pair)
        line1, bad1, _ = self._read_old(1, pair)
        poison = (bad0, bad1)
        self._write_pair(pair, (line0, line1), poison)
        self.cursor += 1
        if self.cursor == self.pair_count:
            self.mode = LOCKSTEP
        return poison

    def migrate_all(self):
        while self.mode == MIGRATE:
            self.migrate_pair()

    # -------------------------------------------------------------------------
    # Formats
    # -------------------------------------------------------------------------

    def _read_old(self, subchannel, pair):
        burst = self.memory.read_burst(subchannel, pair)
        return decode_old_burst(burst, self.old_erasure(subchannel))

    def _read_pair(self, pair):
        bursts = (self.memory.read_burst(0, pair), self.memory.read_burst(1, pair))
        return decode_pair(bursts, self.fail_position)

    def _write_pair(self, pair, lines, poison):
        bursts = encode_pair(lines, poison)
        self.memory.write_burst(0, pair, bursts[0])
        self.memory.write_burst(1, pair, bursts[1])
        if any(poison):
            self.poison_count += sum(poison)
            self.err_pair = pair
            self.poisoned_pairs.append((pair, poison))
