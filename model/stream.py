# ============================================================================
# stream.py -- tensor encoding and input stream scheduling
# ============================================================================

from tans import SUBSTREAMS, encode, pack, random_walk

KIND_EMPTY = 0
KIND_DATA = 1
KIND_TABLE = 2
KIND_HEADER = 3
SLOTS = 4
WORD_MASK = (1 << 64) - 1


class Tensor:
    """One tensor: its table, format and the 32 encoded substreams."""

    def __init__(self, table, count, fmt, symbols, chunks, rng):
        self.table = table
        self.count = count
        self.fmt = fmt
        self.symbols = symbols
        self.words = []
        self.needs = []
        self.bits = 0
        for substream in range(SUBSTREAMS):
            words, needs, bits = pack(chunks[substream], rng)
            self.words.append(words)
            self.needs.append(needs)
            self.bits += bits

    @classmethod
    def encoded(cls, table, symbols, fmt, rng):
        chunks = []
        for substream in range(SUBSTREAMS):
            if len(symbols[substream]) != len(symbols[0]):
                raise ValueError("substreams differ in length")
            chunks.append(encode(table, symbols[substream], rng.getrandbits(9)))
        return cls(table, len(symbols[0]), fmt, symbols, chunks, rng)

    @classmethod
    def random_bits(cls, table, count, fmt, rng, starts=None):
        symbols = []
        chunks = []
        for substream in range(SUBSTREAMS):
            start = None if starts is None else starts[substream]
            walk_symbols, walk_chunks = random_walk(table, count, rng, start)
            symbols.append(walk_symbols)
            chunks.append(walk_chunks)
        return cls(table, count, fmt, symbols, chunks, rng)

    def data_words(self):
        return sum(len(words) for words in self.words)

    def output(self):
        """Expected output words as (flags, data)."""
        result = []
        for step in range(self.count):
            data = 0
            for substream in range(SUBSTREAMS):
                data |= self.symbols[substream][step] << (8 * substream)
            flags = (1 if step == self.count - 1 else 0) | self.fmt << 1
            result.append((flags, data))
        return result


class Item:
    """One slot of the stream before beat packing."""

    def __init__(self, kind, value, substream=0, tensor=None):
        self.kind = kind
        self.value = value
        self.substream = substream
        self.tensor = tensor

    def tag(self):
        return self.kind << 6 | self.substream


# beat break: the next item starts at slot 0
BREAK = Item(KIND_EMPTY, 0)


def header_value(count, fmt, restart):
    return count | fmt << 32 | restart << 33


def control_items(index, tensor):
    items = [Item(KIND_HEADER, None, 0, index)]
    items += [Item(KIND_TABLE, word, 0, index) for word in tensor.table.words()]
    return items


def data_items(index, tensor):
    """Data words of every substream in order of need, ties in substream order."""
    keyed = []
    for substream in range(SUBSTREAMS):
        for word, need in zip(tensor.words[substream], tensor.needs[substream]):
            keyed.append((need, substream, word))
    keyed.sort(key=lambda entry: (entry[0], entry[1]))
    return [Item(KIND_DATA, word, substream, index) for _, substream, word in keyed]


def spread(data, control, rng=None, start=0.0, end=1.0):
    """Interleave control words with data, evenly or at random positions in [start, end)."""
    if not control:
        return list(data)
    low = int(start * len(data))
    high = max(low, int(end * len(data)))
    if rng is None:
        span = high - low
        positions = [low + (2 * j + 1) * span // (2 * len(control)) for j in range(len(control))]
    else:
        positions = sorted(rng.randint(low, high) for _ in control)
    merged = []
    cursor = 0
    for item, position in zip(control, positions):
        while cursor < position:
            merged.append(data[cursor])
            cursor += 1
        merged.append(item)
    merged.extend(data[cursor:])
    return merged


def schedule(tensors, hosts, rng=None, window=(0.0, 1.0), break_before=()):
    """Order of all words.

    hosts[n] is None when header and table n stand alone after the data of
    tensor n-1, or k (n-2 <= k <= n-1) when they are spread over the data of
    tensor k. break_before lists tensors whose header starts a beat.
    """
    riders = [[] for _ in tensors]
    alone = [[] for _ in tensors]
    anchors = [(index, 0) if host is None else (host, 1) for index, host in enumerate(hosts)]
    if anchors != sorted(anchors):
        raise ValueError("headers would leave tensor order: %s" % hosts)
    for index, tensor in enumerate(tensors):
        control = control_items(index, tensor)
        if index in break_before:
            control = [BREAK] + control
        host = hosts[index]
        if host is None:
            alone[index] = control
        else:
            if not index - 2 <= host <= index - 1:
                raise ValueError("tensor %d cannot ride on tensor %d" % (index, host))
            riders[host] += control

    items = []
    for index, tensor in enumerate(tensors):
        items += alone[index]
        items += spread(data_items(index, tensor), riders[index], rng, *window)
    set_restart_flags(items, tensors)
    return items


def set_restart_flags(items, tensors, junk=None):
    """Restart flag 1 on every header that no data word of an earlier tensor follows."""
    lowest = len(tensors)
    for item in reversed(items):
        if item.kind == KIND_DATA:
            lowest = min(lowest, item.tensor)
        elif item.kind == KIND_HEADER and item.value is None:
            tensor = tensors[item.tensor]
            restart = 1 if lowest >= item.tensor else 0
            item.value = header_value(tensor.count, tensor.fmt, restart)
            if junk is not None:
                item.value |= junk.getrandbits(30) << 34 | junk.getrandbits(8) << 24


def pack_beats(items, rng=None, empty_slot=0.0, empty_beat=0.0, junk_tags=False):
    """Four slots a beat, with optional empty slots and all-empty beats."""
    beats = []
    slots = []

    def close():
        while len(slots) < SLOTS:
            slots.append((0, 0))
        beats.append(list(slots))
        del slots[:]

    for item in items:
        if item is BREAK:
            if slots:
                close()
            continue
        while rng is not None:
            if not slots and rng.random() < empty_beat:
                beats.append([(0, 0)] * SLOTS)
            elif rng.random() < empty_slot:
                if junk_tags:
                    slots.append((rng.getrandbits(6), rng.getrandbits(64)))
                else:
                    slots.append((0, 0))
                if len(slots) == SLOTS:
                    close()
            else:
                break
        tag = item.tag()
        if junk_tags:
            tag |= rng.getrandbits(1) << 5
            if item.kind != KIND_DATA:
                tag |= rng.getrandbits(5)
        slots.append((tag, item.value & WORD_MASK))
        if len(slots) == SLOTS:
            close()
    if slots:
        close()
    return beats


# ----------------------------------------------------------------------------
# Hex files
# ----------------------------------------------------------------------------

def beat_line(beat):
    tuser = 0
    tdata = 0
    for slot, (tag, value) in enumerate(beat):
        tuser |= tag << (8 * slot)
        tdata |= value << (64 * slot)
    return "%08x%064x" % (tuser, tdata)


def output_line(word):
    flags, data = word
    return "%02x%064x" % (flags, data)

