#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# model_vectors.py    Random codec vectors from the reference model
# -----------------------------------------------------------------------------

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import ddc_model  # noqa: E402
import gen_cases  # noqa: E402
import layout  # noqa: E402

RANDOM = 0x80


def damage(rng, word, erasure, kind):
    """Errors of one codeword: erasure value, then kind more symbols."""
    word = list(word)
    if erasure is not None:
        word[erasure] ^= rng.randrange(256)
    others = [p for p in range(len(word)) if p != erasure]
    for position in rng.sample(others, kind):
        word[position] ^= rng.randrange(1, 256)
    return word


def line(rng):
    return bytes(rng.randrange(256) for _ in range(64))


def old_records(rng, count, decode, encode):
    for index in range(count):
        subchannel = rng.randrange(2)
        position = rng.choice([None, rng.randrange(20)])
        erasure = position % 10 if position is not None and position // 10 == subchannel else None
        burst = ddc_model.encode_old_burst(line(rng))
        kind = rng.choice((0, 1, 1, 2))
        burst = [damage(rng, word, erasure, rng.randrange(kind + 1)) for word in burst]
        text, bad, corrected = ddc_model.decode_old_burst(burst, erasure)
        beats = layout.codewords_to_burst(burst)
        decode.add("random %d" % index, RANDOM, subchannel, gen_cases.fail_word(position),
                   beats[0], beats[1], layout.line_to_int(text), corrected << 4 | int(bad))

        original = line(rng)
        beats = layout.codewords_to_burst(ddc_model.encode_old_burst(original))
        encode.add("random %d" % index, RANDOM, layout.line_to_int(original), beats[0], beats[1])


def lockstep_records(rng, count, decode, encode):
    for index in range(count):
        position = rng.randrange(20)
        poison = rng.choice(gen_cases.POISON_SETTINGS + ((False, False),) * 3)
        lines = (line(rng), line(rng))
        bursts = ddc_model.encode_pair(lines, poison)
        beats0 = layout.codewords_to_burst(bursts[0])
        beats1 = layout.codewords_to_burst(bursts[1])
        encode.add("random %d" % index, RANDOM, gen_cases.poison_bits(poison),
                   layout.line_to_int(lines[0]), layout.line_to_int(lines[1]),
                   beats0[0], beats0[1], beats1[0], beats1[1])

        kind = rng.choice((0, 1, 1, 1, 2))
        for k in range(layout.CODEWORDS):
            word = damage(rng, bursts[0][k] + bursts[1][k], position, rng.randrange(kind + 1))
            bursts[0][k] = word[0:10]
            bursts[1][k] = word[10:20]
        decoded, bad, corrected = ddc_model.decode_pair(bursts, position)
        beats0 = layout.codewords_to_burst(bursts[0])
        beats1 = layout.codewords_to_burst(bursts[1])
        decode.add("random %d, erasure %d" % (index, position), RANDOM, gen_cases.fail_word(position),
                   beats0[0], beats0[1], beats1[0], beats1[1],
                   layout.line_to_int(decoded[0]), layout.line_to_int(decoded[1]),
                   corrected << 4 | gen_cases.poison_bits(bad))


def main():
    parser = argparse.ArgumentParser(description="Write random codec vectors from the model.")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--count", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    files = (gen_cases.old_decode_file(), gen_cases.old_encode_file(),
             gen_cases.lockstep_decode_file(), gen_cases.lockstep_encode_file())
    old_records(rng, args.count, files[0], files[1])
    lockstep_records(rng, args.count, files[2], files[3])

    args.out.mkdir(parents=True, exist_ok=True)
    for vectors in files:
        (args.out / vectors.name).write_text(vectors.text())
    return 0


if __name__ == "__main__":
    sys.exit(main())
