#!/usr/bin/env python3
# ============================================================================
# test_model.py -- self-test of the reference model
# ============================================================================

import filecmp
import os
import random
import shutil
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import cases
import decoder
from stream import KIND_DATA, Tensor, pack_beats, schedule
from tans import STATES, Table, decode_chunks, encode, pack

CASES = os.path.join(os.path.dirname(HERE), "tests", "cases")


def small_stream(seed=7):
    rng = random.Random(seed)
    tensors = [cases.weight_tensor(rng, 12, 0, 3.0), cases.weight_tensor(rng, 9, 1)]
    beats = pack_beats(schedule(tensors, [None, 0]))
    return beats, cases.expected(tensors)


def decode_beats(beats):
    model = decoder.Decoder()
    model.feed(beats)
    model.decode()
    return model


class TableTest(unittest.TestCase):

    def test_frequency_table(self):
        rng = random.Random(1)
        for _ in range(20):
            frequencies = cases.normalize(cases.int8_weights(rng.uniform(1.0, 40.0)))
            table = Table.from_frequencies(frequencies)
            counts = {}
            for symbol, nbits, base in table.entries:
                counts[symbol] = counts.get(symbol, 0) + 1
                self.assertLessEqual(base + (1 << nbits) - 1, STATES - 1)
            self.assertEqual(counts, frequencies)

    def test_bit_count_extremes(self):
        self.assertEqual(Table.from_frequencies(cases.EDGE_FULL_RANGE).nbits_used(), list(range(10)))
        self.assertEqual(cases.uniform_table(random.Random(2)).nbits_used(), [8])

    def test_invalid_entry_rejected(self):
        entries = [(0, 9, 0)] * STATES
        entries[5] = (0, 9, 1)
        with self.assertRaises(ValueError):
            Table.from_entries(entries)

    def test_round_trip(self):
        rng = random.Random(3)
        for _ in range(50):
            frequencies = cases.normalize(cases.fp8_weights(rng))
            table = Table.from_frequencies(frequencies)
            symbols = cases.sample(rng, frequencies, rng.randint(1, 200))
            chunks = encode(table, symbols, rng.getrandbits(9))
            words, needs, bits = pack(chunks, rng)
            self.assertEqual(bits, 9 + sum(nbits for _, nbits, _ in chunks[1:]))
            self.assertEqual(len(words), -(-bits // 64))
            self.assertEqual(needs, sorted(needs))
            self.assertEqual(decode_chunks(table, words, len(symbols)), (symbols, bits))


class StreamTest(unittest.TestCase):

    def test_decode_matches(self):
        beats, expected = small_stream()
        model = decode_beats(beats)
        self.assertIsNone(model.error)
        self.assertEqual(model.outputs, expected)
        self.assertEqual(model.order_problems(), [])

    def test_corrupt_data_bit_noticed(self):
        beats, expected = small_stream()
        index, slot = next((i, s) for i, beat in enumerate(beats) for s, (tag, _) in enumerate(beat)
                           if tag >> 6 == KIND_DATA)
        tag, word = beats[index][slot]
        beats[index][slot] = (tag, word ^ 1 << 3)
        self.assertNotEqual(decode_beats(beats).outputs, expected)

    def test_swapped_substreams_noticed(self):
        beats, expected = small_stream()
        data = [(i, s) for i, beat in enumerate(beats) for s, (tag, _) in enumerate(beat) if tag >> 6 == KIND_DATA]
        (i0, s0), (i1, s1) = data[0], data[1]
        beats[i0][s0], beats[i1][s1] = beats[i1][s1], beats[i0][s0]
        model = decode_beats(beats)
        self.assertEqual(model.outputs, expected)
        self.assertNotEqual(model.order_problems(), [])

    def test_missing_table_word_noticed(self):
        beats, expected = small_stream()
        beats[1][0] = (0, 0)
        model = decode_beats(beats)
        self.assertIsNotNone(model.error)
        self.assertNotEqual(model.outputs, expected)

    def test_restart_flag_needed(self):
        beats, expected = small_stream()
        tag, word = beats[0][0]
        beats[0][0] = (tag, word & ~(1 << 33))
        model = decode_beats(beats)
        self.assertEqual(model.outputs, [])
        self.assertGreater(model.dropped, 0)

    def test_random_bits_tensor(self):
        rng = random.Random(4)
        tensor = Tensor.random_bits(cases.raw_table(rng), 30, 1, rng)
        model = decode_beats(pack_beats(schedule([tensor], [None])))
        self.assertEqual(model.outputs, tensor.output())


class CaseTest(unittest.TestCase):

    def test_rate_case_tables(self):
        tensors = cases.virus().inputs[0][2]
        self.assertGreaterEqual(len(tensors), 3)
        for tensor in tensors:
            self.assertGreaterEqual(tensor.count, 64)
            self.assertEqual(tensor.table.nbits_used(), [8])
            self.assertEqual(tensor.bits, 32 * (9 + 8 * tensor.count))

        table = cases.skew().inputs[0][2][0].table
        widths = {}
        for symbol, nbits, _ in table.entries:
            widths.setdefault(symbol, set()).add(nbits)
        self.assertTrue(all(len(bits) == 1 for bits in widths.values()))
        counts = {}
        for bits in widths.values():
            counts[min(bits)] = counts.get(min(bits), 0) + 1
        self.assertEqual(counts, {7: 1, 8: 253, 9: 2})

        tensors = cases.maxbits().inputs[0][2]
        self.assertEqual(len(tensors), 1)
        self.assertGreaterEqual(tensors[0].count, 256)
        self.assertEqual(tensors[0].table.nbits_used(), [9])
        self.assertEqual(tensors[0].bits, 32 * (9 + 9 * tensors[0].count))

    def test_long_case(self):
        case = cases.long_tensor()
        tensor = case.inputs[0][2][0]
        self.assertGreaterEqual(tensor.count, 1 << 16)
        self.assertEqual(tensor.table.nbits_used(), [0])
        self.assertEqual(tensor.data_words(), 32)
        self.assertEqual(len(case.repeats), 1)

    def test_cases_deterministic_and_current(self):
        self.assertTrue(os.path.isdir(CASES), "no %s: run make model" % CASES)
        scratch = tempfile.mkdtemp()
        try:
            for case in cases.all_cases():
                cases.write_case(scratch, case)
            names = sorted(os.listdir(scratch))
            self.assertEqual(sorted(name for name in os.listdir(CASES) if name.endswith(".hex")), names)
            _, mismatch, errors = filecmp.cmpfiles(scratch, CASES, names, shallow=False)
            self.assertEqual(mismatch + errors, [])
        finally:
            shutil.rmtree(scratch)

    def test_cases_decode(self):
        names = sorted(name[:-len(".out.hex")] for name in os.listdir(CASES) if name.endswith(".out.hex"))
        self.assertGreaterEqual(len(names), 10)
        for name in names:
            self.assertEqual(decoder.check_case(CASES, name, verbose=False), [], name)
        repeats = sorted(name[:-len(".word.hex")] for name in os.listdir(CASES) if name.endswith(".word.hex"))
        self.assertGreaterEqual(len(repeats), 1)
        for name in repeats:
            self.assertEqual(decoder.check_repeat(CASES, name), [], name)
        self.assertEqual(decoder.check_lengths(CASES), [])

    def test_corrupt_case_file_noticed(self):
        scratch = tempfile.mkdtemp()
        try:
            for suffix in (".in.hex", ".out.hex", ".len.hex"):
                shutil.copy(os.path.join(CASES, "basic" + suffix), scratch)
            path = os.path.join(scratch, "basic.in.hex")
            with open(path) as handle:
                lines = handle.readlines()
            number = next(i for i, line in enumerate(lines)
                          if line[:2] != "//" and int(line[6:8], 16) >> 6 == KIND_DATA)
            line = lines[number]
            lines[number] = line[:71] + "%x" % (int(line[71], 16) ^ 1) + line[72:]
            with open(path, "w") as handle:
                handle.writelines(lines)
            self.assertNotEqual(decoder.check_case(scratch, "basic", verbose=False), [])
        finally:
            shutil.rmtree(scratch)

    def test_wrong_repeated_word_noticed(self):
        scratch = tempfile.mkdtemp()
        try:
            for suffix in (".in.hex", ".word.hex"):
                shutil.copy(os.path.join(CASES, "long" + suffix), scratch)
            path = os.path.join(scratch, "long.word.hex")
            with open(path) as handle:
                lines = handle.readlines()
            line = lines[-1]
            lines[-1] = line[:40] + "%x" % (int(line[40], 16) ^ 4) + line[41:]
            with open(path, "w") as handle:
                handle.writelines(lines)
            self.assertNotEqual(decoder.check_repeat(scratch, "long"), [])
        finally:
            shutil.rmtree(scratch)


if __name__ == "__main__":
    unittest.main()
