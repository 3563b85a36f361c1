# -----------------------------------------------------------------------------
# layout.py    Link beats, codewords and line bytes
# -----------------------------------------------------------------------------

DEVICES = 10
CODEWORDS = 8
BEAT_BITS = 320
LINE_BYTES = 64
ROW_BYTES = 32

# -----------------------------------------------------------------------------
# DRAM beats and nibbles
# -----------------------------------------------------------------------------

def nibble(beat, dram_beat, device):
    """DQ 3:0 of a device in DRAM beat 0 to 7 of one link beat."""
    return (beat >> (40 * dram_beat + 4 * device)) & 0xF


def set_nibble(beat, dram_beat, device, value):
    shift = 40 * dram_beat + 4 * device
    return (beat & ~(0xF << shift)) | ((value & 0xF) << shift)


# -----------------------------------------------------------------------------
# Link beat and codewords
# -----------------------------------------------------------------------------

def beat_to_codewords(beat):
    """Four codewords of ten symbols; symbol = {DRAM beat 2j+1, DRAM beat 2j}."""
    codewords = []
    for j in range(4):
        word = []
        for device in range(DEVICES):
            low = nibble(beat, 2 * j, device)
            high = nibble(beat, 2 * j + 1, device)
            word.append((high << 4) | low)
        codewords.append(word)
    return codewords


def codewords_to_beat(codewords):
    if len(codewords) != 4:
        raise ValueError("a link beat holds four codewords")
    beat = 0
    for j, word in enumerate(codewords):
        for device, symbol in enumerate(word):
            beat = set_nibble(beat, 2 * j, device, symbol & 0xF)
            beat = set_nibble(beat, 2 * j + 1, device, symbol >> 4)
    return beat


def burst_to_codewords(beats):
    return beat_to_codewords(beats[0]) + beat_to_codewords(beats[1])


def codewords_to_burst(codewords):
    return (codewords_to_beat(codewords[0:4]), codewords_to_beat(codewords[4:8]))


# -----------------------------------------------------------------------------
# Codeword packing of the RTL (symbol of device d at bits 8d+7:8d)
# -----------------------------------------------------------------------------

def pack_codeword(word):
    return sum(symbol << (8 * device) for device, symbol in enumerate(word))


def unpack_codeword(value, length=DEVICES):
    return [(value >> (8 * device)) & 0xFF for device in range(length)]


# -----------------------------------------------------------------------------
# Line bytes
# -----------------------------------------------------------------------------

def line_to_data(line):
    """Data symbols of codewords 0 to 7; line byte 8k + d is codeword k, device d."""
    if len(line) != LINE_BYTES:
        raise ValueError("a line is 64 bytes")
    return [list(line[8 * k:8 * k + 8]) for k in range(CODEWORDS)]


def data_to_line(data):
    return bytes(symbol for word in data for symbol in word[:8])


def line_to_int(line):
    return int.from_bytes(line, "little")


def int_to_line(value):
    return value.to_bytes(LINE_BYTES, "little")


def line_rows(line):
    """Row r holds line bytes 32r to 32r+31, codewords 4r to 4r+3."""
    return (line[:ROW_BYTES], line[ROW_BYTES:])
