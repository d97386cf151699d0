# ============================================================================
# tans.py -- tANS decode tables and substream encoder
# ============================================================================

STATE_BITS = 9
STATES = 1 << STATE_BITS
SUBSTREAMS = 32
WORD_BITS = 64
SPREAD_STEP = (STATES * 5) // 8 + 3


class Table:
    """512-entry decode table, optionally with the frequencies it came from."""

    def __init__(self, entries, frequencies=None, spread=None):
        if len(entries) != STATES:
            raise ValueError("a table has %d entries" % STATES)
        for state, (symbol, nbits, base) in enumerate(entries):
            if not 0 <= symbol <= 255 or not 0 <= nbits <= STATE_BITS:
                raise ValueError("entry %d out of range" % state)
            if base + (1 << nbits) - 1 > STATES - 1:
                raise ValueError("entry %d: base %d + 2^%d - 1 > 511" % (state, base, nbits))
        self.entries = list(entries)
        self.frequencies = frequencies
        self.spread = spread
        self.encode_state = None
        if frequencies is not None:
            self._build_encoder()

    # frequency table
    @classmethod
    def from_frequencies(cls, frequencies, order=None):
        """Spread every symbol over the states with a fixed step and number its occurrences."""
        frequencies = dict((symbol, count) for symbol, count in frequencies.items() if count > 0)
        if sum(frequencies.values()) != STATES:
            raise ValueError("frequencies sum to %d, not %d" % (sum(frequencies.values()), STATES))
        if order is None:
            order = sorted(frequencies)

        spread = [None] * STATES
        position = 0
        for symbol in order:
            for _ in range(frequencies[symbol]):
                spread[position] = symbol
                position = (position + SPREAD_STEP) % STATES

        next_index = dict(frequencies)
        entries = []
        for state in range(STATES):
            symbol = spread[state]
            y = next_index[symbol]
            next_index[symbol] += 1
            nbits = STATE_BITS - (y.bit_length() - 1)
            base = (y << nbits) - STATES
            entries.append((symbol, nbits, base))
        return cls(entries, frequencies, spread)

    # hand-made table
    @classmethod
    def from_entries(cls, entries):
        return cls(entries)

    def _build_encoder(self):
        # y of each state is recovered from its entry, so the encoder needs no spread
        self.encode_state = {}
        for state, (symbol, nbits, base) in enumerate(self.entries):
            y = (base + STATES) >> nbits
            self.encode_state[(symbol, y)] = state

    def nbits_used(self):
        return sorted(set(nbits for _, nbits, _ in self.entries))

    def words(self):
        """The 256 table words: entry 2k in bits 31:0 and entry 2k+1 in bits 63:32."""
        packed = [symbol | nbits << 8 | base << 12 for symbol, nbits, base in self.entries]
        return [packed[2 * k] | packed[2 * k + 1] << 32 for k in range(STATES // 2)]


# ----------------------------------------------------------------------------
# Substream encoding
# ----------------------------------------------------------------------------

def encode(table, symbols, final_state=0):
    """Encode in reverse. Returns the chunks in decode order: (value, nbits, step)."""
    if table.encode_state is None:
        raise ValueError("table has no frequencies, so it cannot encode")
    x = final_state + STATES
    chunks = []
    for step in range(len(symbols) - 1, -1, -1):
        symbol = symbols[step]
        frequency = table.frequencies.get(symbol, 0)
        if frequency == 0:
            raise ValueError("symbol 0x%02x has frequency 0" % symbol)
        nbits = 0
        while (x >> nbits) >= 2 * frequency:
            nbits += 1
        chunks.append((x & ((1 << nbits) - 1), nbits, step))
        x = table.encode_state[(symbol, x >> nbits)] + STATES
    chunks.append((x - STATES, STATE_BITS, 0))
    chunks.reverse()
    return chunks


def random_walk(table, count, rng, start=None):
    """Decode random bits with any table, from a random or a given state. Returns (symbols, chunks)."""
    x = rng.getrandbits(STATE_BITS) if start is None else start
    chunks = [(x, STATE_BITS, 0)]
    symbols = []
    for step in range(count):
        symbol, nbits, base = table.entries[x]
        symbols.append(symbol)
        bits = rng.getrandbits(nbits) if nbits else 0
        chunks.append((bits, nbits, step))
        x = base + bits
    return symbols, chunks


def pack(chunks, rng=None):
    """Pack chunks LSB first into 64-bit words. Returns (words, needs, bits).

    The need index of a word is the step that reads its first bit. Padding
    after the last used bit is random when rng is given, so that a decoder
    which reads past the tensor end is caught.
    """
    value = 0
    position = 0
    starts = []
    for bits, nbits, step in chunks:
        if nbits:
            starts.append((position, step))
        value |= bits << position
        position += nbits
    count = -(-position // WORD_BITS)
    if rng is not None and count * WORD_BITS > position:
        value |= rng.getrandbits(count * WORD_BITS - position) << position

    words = [(value >> (WORD_BITS * j)) & ((1 << WORD_BITS) - 1) for j in range(count)]
    needs = []
    chunk = 0
    for j in range(count):
        first_bit = WORD_BITS * j
        while chunk + 1 < len(starts) and starts[chunk + 1][0] <= first_bit:
            chunk += 1
        needs.append(starts[chunk][1])
    return words, needs, position


def decode_chunks(table, words, count):
    """Reference decode of one substream from its own words, for the encoder checks."""
    value = 0
    for j, word in enumerate(words):
        value |= word << (WORD_BITS * j)
    x = value & (STATES - 1)
    position = STATE_BITS
    symbols = []
    for _ in range(count):
        symbol, nbits, base = table.entries[x]
        symbols.append(symbol)
        x = base + ((value >> position) & ((1 << nbits) - 1))
        position += nbits
    return symbols, position
