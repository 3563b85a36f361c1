# -----------------------------------------------------------------------------
# test_vectors.py    Codec vectors and the RTL package against the model
# -----------------------------------------------------------------------------

import pathlib
import random
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import codec                     # noqa: E402
import ddc_model                 # noqa: E402
import gen_cases                 # noqa: E402
import layout                    # noqa: E402

CASES = ROOT / "tests" / "cases" / "codec"
PACKAGE = ROOT / "rtl" / "ddc_pkg.sv"


def read_words(path):
    """Hex words as $readmemh sees them, comments dropped."""
    words = []
    for line in path.read_text().splitlines():
        text = line.split("//", 1)[0].strip()
        if text:
            words.extend(int(word, 16) for word in text.split())
    return words


def records(name):
    vectors = next(v for v in (gen_cases.old_decode_file(), gen_cases.lockstep_decode_file(),
                               gen_cases.old_encode_file(), gen_cases.lockstep_encode_file())
                   if v.name == name)
    words = read_words(CASES / name)
    count = words[0]
    size = len(vectors.fields)
    if len(words) != 1 + count * size:
        raise AssertionError("%s holds %d words, expected %d" % (name, len(words), 1 + count * size))
    names = [field for field, _ in vectors.fields]
    return [dict(zip(names, words[1 + i * size:1 + (i + 1) * size])) for i in range(count)]


def erasure_of(fail_dev, subchannel=None):
    if not fail_dev >> 31:
        return None
    position = fail_dev & 0x1F
    if subchannel is None:
        return position
    return position % 10 if position // 10 == subchannel else None


def simulate(source, work):
    """Compile and run one SystemVerilog harness with the RTL package."""
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        raise AssertionError("iverilog is not installed, so the RTL package cannot be checked")
    harness = work / "harness.sv"
    harness.write_text(source)
    binary = work / "harness.vvp"
    subprocess.run(["iverilog", "-g2012", "-o", str(binary), str(PACKAGE), str(harness)],
                   check=True, capture_output=True, text=True)
    run = subprocess.run(["vvp", "-n", str(binary)], check=True, capture_output=True, text=True)
    return [line[2:] for line in run.stdout.splitlines() if line.startswith("= ")]


# -----------------------------------------------------------------------------
# Generated files
# -----------------------------------------------------------------------------

class FilesTest(unittest.TestCase):

    def test_files_are_current(self):
        for name, text in gen_cases.generate().items():
            path = CASES / name
            self.assertTrue(path.exists(), name)
            self.assertEqual(path.read_text(), text, "%s is out of date; rerun model/gen_cases.py" % name)

    def test_header_and_size(self):
        total = 0
        for name in gen_cases.generate():
            text = (CASES / name).read_text()
            self.assertTrue(text.startswith(gen_cases.HEADER + "\n"), name)
            total += len(text)
        self.assertLess(total, 1 << 20)


# -----------------------------------------------------------------------------
# Records against the model
# -----------------------------------------------------------------------------

class RecordsTest(unittest.TestCase):

    def test_old_decode(self):
        classes = set()
        for record in records("old_decode.hex"):
            classes.add(record["class"])
            burst = layout.burst_to_codewords((record["beat0"], record["beat1"]))
            erasure = erasure_of(record["fail_dev"], record["subchannel"])
            line, bad, corrected = ddc_model.decode_old_burst(burst, erasure)
            self.assertEqual(record["result"], corrected << 4 | int(bad))
            if not bad:
                self.assertEqual(record["line"], layout.line_to_int(line))
        for kind in (gen_cases.CLEAN, gen_cases.SINGLE_DEVICE, gen_cases.ERASURE,
                     gen_cases.ERASURE_ONE, gen_cases.REVIEW_2, gen_cases.REVIEW_1):
            self.assertIn(kind, classes)

    def test_lockstep_decode(self):
        classes = set()
        for record in records("lockstep_decode.hex"):
            classes.add(record["class"])
            bursts = (layout.burst_to_codewords((record["sc0_beat0"], record["sc0_beat1"])),
                      layout.burst_to_codewords((record["sc1_beat0"], record["sc1_beat1"])))
            lines, bad, corrected = ddc_model.decode_pair(bursts, erasure_of(record["fail_dev"]))
            self.assertEqual(record["result"], corrected << 4 | gen_cases.poison_bits(bad))
            for half in (0, 1):
                if not bad[half]:
                    self.assertEqual(record["line%d" % half], layout.line_to_int(lines[half]))
        for kind in range(gen_cases.POISON, gen_cases.POISON + 3):
            self.assertIn(kind, classes)
            self.assertIn(kind + gen_cases.POISON_ERROR - gen_cases.POISON, classes)
        self.assertIn(gen_cases.ERASURE_TWO, classes)

    def test_old_encode(self):
        for record in records("old_encode.hex"):
            burst = ddc_model.encode_old_burst(layout.int_to_line(record["line"]))
            self.assertEqual(layout.codewords_to_burst(burst), (record["beat0"], record["beat1"]))
            for word in burst:
                self.assertEqual(codec.syndromes(word, 2), [0, 0])

    def test_lockstep_encode(self):
        for record in records("lockstep_encode.hex"):
            poison = (bool(record["poison"] & 1), bool(record["poison"] & 2))
            lines = (layout.int_to_line(record["line0"]), layout.int_to_line(record["line1"]))
            bursts = ddc_model.encode_pair(lines, poison)
            self.assertEqual(layout.codewords_to_burst(bursts[0]), (record["sc0_beat0"], record["sc0_beat1"]))
            self.assertEqual(layout.codewords_to_burst(bursts[1]), (record["sc1_beat0"], record["sc1_beat1"]))
            for k in range(8):
                self.assertEqual(codec.syndromes(bursts[0][k] + bursts[1][k], 4)[3],
                                 codec.poison_value(poison))


# -----------------------------------------------------------------------------
# Simulator
# -----------------------------------------------------------------------------

READER = """
module harness;
  logic [511:0] words [0:4095];
  initial begin
    $readmemh("%s", words);
    for (int i = 0; i <= 32'(words[0]) * %d; i++) $display("= %%0h", words[i]);
    $finish;
  end
endmodule
"""

LAYOUT = """
module harness;
  import ddc_pkg::*;
  logic [319:0] beats [0:15];
  logic [4*80-1:0] codewords;
  initial begin
    $readmemh("%s", beats);
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 4; j++) begin
        codewords[80*j +: 80] = beat_to_cw(beats[i], j);
        $display("= %%0h", beat_to_cw(beats[i], j));
      end
      $display("= %%0h", cws_to_beat(codewords));
    end
    for (int n = 0; n < 300; n++) $display("= %%0h", gf_pow(n));
    for (int a = 0; a < 256; a += 7)
      for (int b = 0; b < 256; b += 5)
        $display("= %%0h", gf_mul(8'(a), 8'(b)));
    $finish;
  end
endmodule
"""


class SimulatorTest(unittest.TestCase):

    def test_readmemh_reads_every_file(self):
        with tempfile.TemporaryDirectory() as name:
            work = pathlib.Path(name)
            for vectors in (gen_cases.old_decode_file(), gen_cases.lockstep_decode_file(),
                            gen_cases.old_encode_file(), gen_cases.lockstep_encode_file()):
                path = CASES / vectors.name
                lines = simulate(READER % (path, len(vectors.fields)), work)
                self.assertEqual([int(v, 16) for v in lines], read_words(path), vectors.name)

    def test_package_matches_model(self):
        rng = random.Random(0xDDC)
        beats = [rng.getrandbits(320) for _ in range(16)]
        expected = []
        for beat in beats:
            codewords = layout.beat_to_codewords(beat)
            expected.extend(layout.pack_codeword(word) for word in codewords)
            expected.append(layout.codewords_to_beat(codewords))
        expected.extend(codec.gf.alpha(n) for n in range(300))
        expected.extend(codec.gf.mul(a, b) for a in range(0, 256, 7) for b in range(0, 256, 5))

        with tempfile.TemporaryDirectory() as name:
            work = pathlib.Path(name)
            source = work / "beats.hex"
            source.write_text("".join("%080x\n" % beat for beat in beats))
            lines = simulate(LAYOUT % source, work)
        self.assertEqual([int(v, 16) for v in lines], expected)


if __name__ == "__main__":
    unittest.main()
