#!/usr/bin/env python3
# ============================================================================
# decoder.py -- independent stream decoder and case checker
# ============================================================================

import argparse
import glob
import os
import sys

SLOTS = 4
SUBSTREAMS = 32
TABLE_WORDS = 256
MASK64 = (1 << 64) - 1


class FramingError(Exception):
    def __init__(self, beat, slot, reason):
        Exception.__init__(self, "beat %d slot %d: %s" % (beat, slot, reason))
        self.beat = beat
        self.slot = slot
        self.reason = reason


# ----------------------------------------------------------------------------
# File reading
# ----------------------------------------------------------------------------

def read_hex(path, digits):
    lines = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("//")[0].strip()
            if not line:
                continue
            if len(line) != digits:
                raise ValueError("%s:%d: %d hex digits, expected %d" % (path, number, len(line), digits))
            lines.append(int(line, 16))
    return lines


def read_beats(path):
    beats = []
    for value in read_hex(path, 72):
        tuser = value >> 256
        slots = []
        for slot in range(SLOTS):
            tag = (tuser >> (8 * slot)) & 0xFF
            word = (value >> (64 * slot)) & MASK64
            slots.append((tag, word))
        beats.append(slots)
    return beats


def read_outputs(path):
    return [(value >> 256, value & ((1 << 256) - 1)) for value in read_hex(path, 66)]


def read_hex_lines(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


# ----------------------------------------------------------------------------
# Splitter
# ----------------------------------------------------------------------------

class Header:
    def __init__(self, word, position):
        self.count = word & 0xFFFFFF
        self.fmt = (word >> 32) & 1
        self.restart = (word >> 33) & 1
        self.position = position
        self.table = []
        self.table_end = None


class Decoder:
    """Takes beats slot by slot as the splitter does, then decodes every tensor."""

    def __init__(self):
        self.dropping = True
        self.loading = False
        self.headers = []
        self.fifos = [[] for _ in range(SUBSTREAMS)]
        self.data_positions = []
        self.dropped = 0
        self.taken = 0
        self.error = None
        self.beats_taken = 0

    def _check_slot(self, state, tag, word, beat, slot):
        dropping, table_words = state
        kind = tag >> 6
        if kind == 0:
            return state
        if dropping:
            if kind == 3 and (word >> 33) & 1:
                dropping = False
            else:
                return state
        if kind == 2:
            if table_words is None or table_words == TABLE_WORDS:
                raise FramingError(beat, slot, "table word outside a table")
            return (dropping, table_words + 1)
        if kind == 3:
            if table_words is not None and table_words < TABLE_WORDS:
                raise FramingError(beat, slot, "header after %d table words" % table_words)
            if word & 0xFFFFFF == 0:
                raise FramingError(beat, slot, "header with word count 0")
            return (dropping, 0)
        return (dropping, table_words)

    def feed(self, beats):
        table_words = None
        for index, beat in enumerate(beats):
            if self.error is not None:
                return

            # whole beat refused on a framing error
            state = (self.dropping, table_words)
            try:
                for slot, (tag, word) in enumerate(beat):
                    state = self._check_slot(state, tag, word, index, slot)
            except FramingError as error:
                self.error = error
                return

            for slot, (tag, word) in enumerate(beat):
                kind = tag >> 6
                position = index * SLOTS + slot
                if kind == 0:
                    continue
                if self.dropping and not (kind == 3 and (word >> 33) & 1):
                    self.dropped += 1
                    continue
                self.dropping = False
                self.taken += 1
                if kind == 3:
                    self.headers.append(Header(word, position))
                    table_words = 0
                elif kind == 2:
                    header = self.headers[-1]
                    header.table.append(word & 0xFFFFFFFF)
                    header.table.append(word >> 32)
                    table_words += 1
                    if table_words == TABLE_WORDS:
                        header.table_end = position
                else:
                    substream = tag & 0x1F
                    self.fifos[substream].append((word, position))
                    self.data_positions.append((position, substream, len(self.fifos[substream]) - 1))
            self.beats_taken += 1

    # ------------------------------------------------------------------------
    # Lanes
    # ------------------------------------------------------------------------

    def decode(self):
        """Decode every tensor that has a complete table and all its data."""
        self.outputs = []
        self.word_use = [dict() for _ in range(SUBSTREAMS)]
        self.complete = 0
        self.stalled = None
        cursor = [0] * SUBSTREAMS

        for number, header in enumerate(self.headers):
            if header.table_end is None:
                self.stalled = "tensor %d: table incomplete" % number
                return
            entries = [(entry & 0xFF, min((entry >> 8) & 0xF, 9), (entry >> 12) & 0x1FF) for entry in header.table]
            symbols = []
            ends = []
            for substream in range(SUBSTREAMS):
                result = self._decode_substream(entries, header.count, substream, cursor[substream], number)
                if result is None:
                    self.stalled = "tensor %d: substream %d ran out of data" % (number, substream)
                    return
                decoded, cursor_end = result
                symbols.append(decoded)
                ends.append(cursor_end)
            cursor = ends
            for step in range(header.count):
                data = 0
                for substream in range(SUBSTREAMS):
                    data |= symbols[substream][step] << (8 * substream)
                flags = (1 if step == header.count - 1 else 0) | header.fmt << 1
                self.outputs.append((flags, data))
            self.complete += 1

    def _decode_substream(self, entries, count, substream, start_bit, tensor):
        fifo = self.fifos[substream]
        use = self.word_use[substream]
        position = start_bit

        def read(nbits, step):
            nonlocal position
            value = 0
            for offset in range(nbits):
                index = position // 64
                if index >= len(fifo):
                    raise IndexError
                if index not in use:
                    use[index] = (tensor, step)
                value |= ((fifo[index][0] >> (position % 64)) & 1) << offset
                position += 1
            return value

        try:
            x = read(9, 0)
            decoded = []
            for step in range(count):
                symbol, nbits, base = entries[x]
                decoded.append(symbol)
                x = (base + read(nbits, step)) & 0x1FF
        except IndexError:
            return None
        return decoded, -(-position // 64) * 64

    # ------------------------------------------------------------------------
    # Ordering rules
    # ------------------------------------------------------------------------

    def order_problems(self):
        """Rules the DMA must keep: order of need, table before data, header lookahead, restart flags."""
        problems = []
        previous = None
        first_data = {}
        last_data = {}
        for position, substream, index in self.data_positions:
            if index not in self.word_use[substream]:
                problems.append("data word at %d (substream %d) is never used" % (position, substream))
                continue
            tensor, need = self.word_use[substream][index]
            key = (tensor, need, substream)
            if previous is not None and key <= previous:
                problems.append("data word at %d out of need order: %s after %s" % (position, key, previous))
            previous = key
            first_data.setdefault(tensor, position)
            last_data[tensor] = position

        for number, header in enumerate(self.headers):
            if number in first_data and (header.table_end is None or header.table_end > first_data[number]):
                problems.append("tensor %d: data before its table is complete" % number)
            if number >= 3 and number - 3 in last_data and header.position < last_data[number - 3]:
                problems.append("header %d before the last data word of tensor %d" % (number, number - 3))
            later = any(last_data.get(earlier, -1) > header.position for earlier in range(number))
            if header.restart and later:
                problems.append("header %d has restart flag 1 but earlier data follows" % number)
            if not header.restart and not later:
                problems.append("header %d has restart flag 0 and no earlier data follows" % number)
        return problems


def run(paths):
    """Decode a sequence of input files, each after a reset or flush."""
    outputs = []
    results = []
    for path in paths:
        decoder = Decoder()
        beats = read_beats(path)
        decoder.feed(beats)
        decoder.decode()
        outputs += decoder.outputs
        results.append((path, beats, decoder))
    return outputs, results


# ----------------------------------------------------------------------------
# Case checks
# ----------------------------------------------------------------------------

def case_inputs(directory, name):
    """Input files of an expected-output file, in the order the testbench sends them."""
    resume = os.path.join(directory, name + "_resume.in.hex")
    if os.path.exists(resume):
        return [resume]
    if name.endswith("_full"):
        return [os.path.join(directory, name[:-len("_full")] + ".in.hex")]
    paths = [os.path.join(directory, name + ".in.hex")]
    after = os.path.join(directory, name + "_after.in.hex")
    if os.path.exists(after):
        paths.append(after)
    return paths


def check_case(directory, name, verbose=True):
    """Returns a list of failures for one expected-output file."""
    failures = []
    expected = read_outputs(os.path.join(directory, name + ".out.hex"))
    paths = case_inputs(directory, name)
    for path in paths:
        if not os.path.exists(path):
            return ["%s: missing" % path]
    outputs, results = run(paths)

    for number, (path, beats, decoder) in enumerate(results):
        flushed = number < len(paths) - 1
        if flushed:
            if decoder.error is None:
                failures.append("%s: no framing error before the flush" % path)
            elif decoder.error.beat != len(beats) - 1:
                failures.append("%s: framing error in beat %d, not the last beat" % (path, decoder.error.beat))
        else:
            if decoder.error is not None:
                failures.append("%s: framing error %s" % (path, decoder.error))
            if decoder.stalled:
                failures.append("%s: %s" % (path, decoder.stalled))
        problems = decoder.order_problems()
        failures += ["%s: %s" % (path, problem) for problem in problems[:5]]
        if len(problems) > 5:
            failures.append("%s: %d more ordering problems" % (path, len(problems) - 5))
        if verbose:
            print("  %-24s beats %5d taken %5d dropped %5d tensors %2d words %5d%s" % (
                os.path.basename(path), len(beats), decoder.taken, decoder.dropped, decoder.complete,
                len(decoder.outputs), "  framing error: " + decoder.error.reason if decoder.error else ""))

    if outputs != expected:
        mismatch = next((i for i, pair in enumerate(zip(outputs, expected)) if pair[0] != pair[1]),
                        min(len(outputs), len(expected)))
        failures.append("%s: %d words decoded, %d expected, first difference at word %d" % (
            name, len(outputs), len(expected), mismatch))
    return failures


def check_repeat(directory, name):
    """NAME.word.hex: the one word that every output of the single tensor of NAME.in.hex carries.

    The line has tlast 0, and the last word of the tensor must carry tlast 1.
    """
    path = os.path.join(directory, name + ".in.hex")
    word_path = os.path.join(directory, name + ".word.hex")
    for needed in (path, word_path):
        if not os.path.exists(needed):
            return ["%s: missing" % needed]
    words = read_outputs(word_path)
    if len(words) != 1 or words[0][0] & 1:
        return ["%s.word.hex: one word with tlast 0 expected" % name]
    flags, data = words[0]
    outputs, results = run([path])
    model = results[0][2]
    failures = []
    if model.error is not None:
        failures.append("%s: framing error %s" % (path, model.error))
    if model.stalled:
        failures.append("%s: %s" % (path, model.stalled))
    failures += ["%s: %s" % (path, problem) for problem in model.order_problems()[:5]]
    if len(model.headers) != 1:
        failures.append("%s: %d tensors, one expected" % (path, len(model.headers)))
        return failures
    count = model.headers[0].count
    expected = [(flags, data)] * (count - 1) + [(flags | 1, data)]
    if outputs != expected:
        mismatch = next((i for i, pair in enumerate(zip(outputs, expected)) if pair[0] != pair[1]),
                        min(len(outputs), len(expected)))
        failures.append("%s: %d words decoded, %d expected, first difference at word %d" % (
            name, len(outputs), len(expected), mismatch))
    return failures


def check_lengths(directory):
    """NAME.len.hex: beats of NAME.in.hex, then the words of NAME.out.hex or of NAME.in.hex alone."""
    failures = []
    for path in sorted(glob.glob(os.path.join(directory, "*.in.hex"))):
        stem = path[:-len(".in.hex")]
        names = [stem]
        if os.path.exists(stem + "_full.out.hex"):
            names.append(stem + "_full")
        beats = read_beats(path)
        for name in names:
            if os.path.exists(name + ".out.hex"):
                words = len(read_outputs(name + ".out.hex"))
            else:
                outputs, _ = run([path])
                words = len(outputs)
            if not os.path.exists(name + ".len.hex"):
                failures.append("%s.len.hex: missing" % name)
            elif read_hex_lines(name + ".len.hex") != [len(beats), words]:
                failures.append("%s.len.hex: expected %x and %x" % (name, len(beats), words))
    return failures


def main():
    parser = argparse.ArgumentParser(description="decode test streams and compare with the expected words")
    parser.add_argument("directory", help="folder of the test cases")
    parser.add_argument("names", nargs="*", help="expected-output names (default: every NAME.out.hex and "
                        "NAME.word.hex)")
    arguments = parser.parse_args()

    names = arguments.names
    if not names:
        names = sorted(os.path.basename(path)[:-len(".out.hex")]
                       for path in glob.glob(os.path.join(arguments.directory, "*.out.hex")))
    if not names:
        print("no cases in %s" % arguments.directory)
        return 1

    repeats = []
    if not arguments.names:
        repeats = sorted(os.path.basename(path)[:-len(".word.hex")]
                         for path in glob.glob(os.path.join(arguments.directory, "*.word.hex")))

    failed = 0
    for name in names:
        print(name)
        failures = check_case(arguments.directory, name)
        for failure in failures:
            print("  FAIL %s" % failure)
        failed += bool(failures)
    for name in repeats:
        print("%s (one repeated word)" % name)
        failures = check_repeat(arguments.directory, name)
        for failure in failures:
            print("  FAIL %s" % failure)
        failed += bool(failures)
    failures = check_lengths(arguments.directory)
    for failure in failures:
        print("FAIL %s" % failure)
    print("%d of %d cases pass, %d length files wrong" % (len(names) + len(repeats) - failed,
                                                         len(names) + len(repeats), len(failures)))
    return 1 if failed or failures else 0


if __name__ == "__main__":
    sys.exit(main())
