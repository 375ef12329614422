import argparse
import math
import sys
from dataclasses import dataclass, field

LL, ML, OF = 0, 1, 2
STREAMS = (LL, ML, OF)
STREAM_NAMES = ("ll", "ml", "of")
ALPHABET = (36, 53, 32)
SYMBOL_LIMIT = 53

PREDEFINED_MODE, RLE_MODE, FSE_MODE, REPEAT_MODE = 0, 1, 2, 3
KIND_NONE, KIND_PREDEFINED, KIND_RLE, KIND_NEW = 0, 1, 2, 3

# RFC 8878 section 3.1.1.3.2.2, offsets padded with zeros to the alphabet
PREDEFINED_LOG = (6, 6, 5)
PREDEFINED = (
    [4, 3, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 1, 1, 1, 2, 2, 2, 2, 2, 2, 2, 2, 2, 3, 2, 1, 1, 1, 1, 1,
     -1, -1, -1, -1],
    [1, 4, 3, 2, 2, 2, 2, 2, 2, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
     1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, -1, -1, -1, -1, -1, -1, -1],
    [1, 1, 1, 1, 1, 1, 2, 2, 2, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, -1, -1, -1, -1, -1,
     0, 0, 0],
)

STEP_INVERSE = {32: 7, 64: 3, 128: 91, 256: 11, 512: 363}
COST_MASK = (1 << 40) - 1


@dataclass
class Config:
    chunk_size: int = 512
    limits: tuple = (9, 9, 8)
    split_penalty: int = 1024
    split_enable: bool = True

    def clamped(self):
        limits = (min(9, max(6, self.limits[LL])),
                  min(9, max(6, self.limits[ML])),
                  min(8, max(5, self.limits[OF])))
        return Config(min(512, max(256, self.chunk_size)), limits,
                      self.split_penalty & 0xFFFF, bool(self.split_enable))


# PRICING

LOG_TABLE = [math.floor(256 * math.log2(1 + fraction / 64) + 0.5) for fraction in range(64)]


def log_fixed(x):
    if x == 0:
        return 0
    k = x.bit_length() - 1
    fraction = ((x << 6) >> k) & 63
    return 256 * k + LOG_TABLE[fraction]


def entropy_term(x):
    return x * log_fixed(x)


def cost(counts, total):
    return entropy_term(total) - sum(entropy_term(c) for c in counts)


def chunk_prices(block_counts, chunk_counts):
    separate = 0
    merged = 0
    for stream in STREAMS:
        block = block_counts[stream]
        chunk = chunk_counts[stream]
        block_total = sum(block)
        chunk_total = sum(chunk)
        both = [b + c for b, c in zip(block, chunk)]
        separate += cost(block, block_total) + cost(chunk, chunk_total)
        merged += cost(both, block_total + chunk_total)
    return separate & COST_MASK, merged & COST_MASK


def split_wanted(block_counts, chunk_counts, config):
    separate, merged = chunk_prices(block_counts, chunk_counts)
    return config.split_enable and separate + 256 * config.split_penalty < merged


# TABLE LOG AND NORMALIZATION

def reciprocal(total):
    return (2 ** 32 - 1) // total


def table_log(total, max_symbol, limit):
    return min(limit, max(5, (total - 1).bit_length() - 2, max_symbol.bit_length() + 1))


@dataclass
class Normalized:
    norm: list
    log: int
    excess: int
    largest: int
    passes: int


def largest_symbol(counts):
    best = 0
    for symbol, c in enumerate(counts):
        if c > counts[best]:
            best = symbol
    return best


def scaled_counts(counts, total, log):
    inverse = reciprocal(total)
    norm = []
    for c in counts:
        if c == 0:
            norm.append(0)
            continue
        fine = (c * inverse) >> 15
        scaled = fine >> (9 - log)
        norm.append(-1 if scaled < 256 else (scaled + 128) >> 8)
    return norm


def correct(norm, log, counts):
    norm = list(norm)
    excess = sum(abs(n) for n in norm) - (1 << log)
    largest = largest_symbol(counts)
    result = Normalized(norm, log, excess, largest, 0)
    if excess <= 0:
        norm[largest] -= excess
    elif 2 * excess < norm[largest]:
        norm[largest] -= excess
    else:
        while excess > 0:
            result.passes += 1
            for symbol in range(len(norm)):
                if norm[symbol] > 1 and excess > 0:
                    norm[symbol] -= 1
                    excess -= 1
    return result


def normalize(counts, total, log):
    return correct(scaled_counts(counts, total, log), log, counts)


# MODE CHOICE

@dataclass
class StoredTable:
    kind: int = KIND_NONE
    log: int = 0
    norm: list = field(default_factory=lambda: [0] * SYMBOL_LIMIT)


def distribution_cost(counts, norm, log):
    total = 0
    for c, n in zip(counts, norm):
        if c:
            total += c * (256 * log - log_fixed(abs(n)))
    return total & COST_MASK


def new_table_cost(counts, total, used, log):
    return (cost(counts, total) + 256 * (4 + used * (log + 1))) & COST_MASK


def choose_mode(costs, allowed):
    best = None
    for mode in (REPEAT_MODE, PREDEFINED_MODE, FSE_MODE):
        if allowed[mode] and (best is None or costs[mode] < costs[best]):
            best = mode
    return best


@dataclass
class StreamChoice:
    mode: int
    log: int
    field: int
    max_symbol: int
    norm: list = None
    costs: dict = None
    allowed: dict = None
    normalized: Normalized = None
    description: bytes = b""


def choose_stream(stream, counts, total, limit, stored):
    used = [symbol for symbol, c in enumerate(counts) if c]
    if len(used) == 1:
        return StreamChoice(RLE_MODE, 0, used[0], used[0])

    max_symbol = used[-1]
    log = table_log(total, max_symbol, limit)
    normalized = normalize(counts, total, log)
    predefined = PREDEFINED[stream]
    costs = {
        FSE_MODE: new_table_cost(counts, total, len(used), log),
        PREDEFINED_MODE: distribution_cost(counts, predefined, PREDEFINED_LOG[stream]),
        REPEAT_MODE: distribution_cost(counts, stored.norm, stored.log),
    }
    allowed = {
        FSE_MODE: True,
        PREDEFINED_MODE: all(predefined[symbol] != 0 for symbol in used),
        REPEAT_MODE: stored.kind == KIND_NEW and all(stored.norm[symbol] != 0 for symbol in used),
    }
    mode = choose_mode(costs, allowed)

    if mode == PREDEFINED_MODE:
        return StreamChoice(mode, PREDEFINED_LOG[stream], 0, max_symbol, None, costs, allowed, normalized)
    if mode == REPEAT_MODE:
        norm = list(stored.norm[:ALPHABET[stream]])
        log = stored.log
    else:
        norm = normalized.norm
    description = describe(norm, log)
    return StreamChoice(mode, log, len(description), last_used(norm), norm, costs, allowed,
                        normalized, description)


def last_used(norm):
    return max(symbol for symbol, n in enumerate(norm) if n)


def update_stored(stored, choice):
    if choice.mode == FSE_MODE:
        stored.kind = KIND_NEW
        stored.log = choice.log
        stored.norm = list(choice.norm) + [0] * (SYMBOL_LIMIT - len(choice.norm))
    elif choice.mode == PREDEFINED_MODE:
        stored.kind = KIND_PREDEFINED
    elif choice.mode == RLE_MODE:
        stored.kind = KIND_RLE


# SPREAD AND STATE TABLE

def step_of(size):
    return (size >> 1) + (size >> 3) + 3


def spread(norm, log):
    size = 1 << log
    symbol_at = [None] * size
    high = size - 1
    for symbol, n in enumerate(norm):
        if n == -1:
            symbol_at[high] = symbol
            high -= 1
    step = step_of(size)
    position = 0
    for symbol, n in enumerate(norm):
        for _ in range(max(n, 0)):
            symbol_at[position] = symbol
            position = (position + step) % size
            while position > high:
                position = (position + step) % size
    return symbol_at, high


def cell_starts(norm):
    starts = []
    total = 0
    for n in norm:
        starts.append(total)
        total += 1 if n == -1 else n
    return starts


def state_table(norm, log):
    size = 1 << log
    symbol_at, _ = spread(norm, log)
    next_index = cell_starts(norm)
    state = [0] * size
    for position, symbol in enumerate(symbol_at):
        state[next_index[symbol]] = size + position
        next_index[symbol] += 1
    return state


def state_table_by_lanes(norm, log, lanes=4):
    size = 1 << log
    inverse = STEP_INVERSE[size]
    low_symbols = [symbol for symbol, n in enumerate(norm) if n == -1]
    high = size - 1 - len(low_symbols)

    skipped = [0] * size
    for position in range(high + 1, size):
        skipped[position * inverse % size] = 1
    skipped_below = [0] * (size + 1)
    for raw in range(size):
        skipped_below[raw + 1] = skipped_below[raw] + skipped[raw]

    ranges = []
    walk_total = 0
    for symbol, n in enumerate(norm):
        if n > 0:
            ranges.append((walk_total, walk_total + n, symbol))
            walk_total += n

    next_index = cell_starts(norm)
    state = [0] * size
    for base in range(0, size, lanes):
        lane_symbols = []
        for position in range(base, min(base + lanes, size)):
            if position > high:
                symbol = low_symbols[size - 1 - position]
            else:
                raw = position * inverse % size
                walk = raw - skipped_below[raw]
                symbol = next(s for low, top, s in ranges if low <= walk < top)
            index = next_index[symbol] + lane_symbols.count(symbol)
            state[index] = size + position
            lane_symbols.append(symbol)
        for symbol in lane_symbols:
            next_index[symbol] += 1
    return state


# SYMBOL TRANSFORMS

def symbol_transforms(norm, log, alphabet):
    size = 1 << log
    transforms = []
    total = 0
    for symbol in range(alphabet):
        n = norm[symbol] if symbol < len(norm) else 0
        if n == 0:
            transforms.append((0, ((log + 1) << 16) - size))
        elif n in (-1, 1):
            transforms.append((total - 1, (log << 16) - size))
            total += 1
        else:
            bits = log - ((n - 1).bit_length() - 1)
            transforms.append((total - n, (bits << 16) - (n << bits)))
            total += n
    return transforms


def transform_word(find_state, nb_bits):
    return ((find_state & 0xFFF) << 22) | (nb_bits & 0x3FFFFF)


# DESCRIPTION

class BitPacker:
    def __init__(self):
        self.value = 0
        self.length = 0

    def put(self, value, bits):
        self.value |= (value & ((1 << bits) - 1)) << self.length
        self.length += bits

    def to_bytes(self):
        return self.value.to_bytes((self.length + 7) // 8, "little")


def describe(norm, log):
    packer = BitPacker()
    packer.put(log - 5, 4)
    remaining = (1 << log) + 1
    threshold = 1 << log
    bits = log + 1
    max_symbol = last_used(norm)
    symbol = 0
    previous_zero = False
    while symbol <= max_symbol and remaining > 1:
        if previous_zero:
            start = symbol
            while norm[symbol] == 0:
                symbol += 1
            while symbol >= start + 24:
                start += 24
                packer.put(0xFFFF, 16)
            while symbol >= start + 3:
                start += 3
                packer.put(3, 2)
            packer.put(symbol - start, 2)
        count = norm[symbol]
        symbol += 1
        maximum = 2 * threshold - 1 - remaining
        remaining -= abs(count)
        value = count + 1
        if value >= threshold:
            value += maximum
        packer.put(value, bits - 1 if value < maximum else bits)
        previous_zero = value == 1
        while remaining < threshold:
            bits -= 1
            threshold >>= 1
    return packer.to_bytes()


# DESCRIPTOR AND TABLE STREAM

@dataclass
class Block:
    index: int
    first: int
    seq_count: int
    frame_end: bool
    mark: bool
    split: bool
    counts: list
    choices: list
    descriptor: int = 0
    beats: list = field(default_factory=list)


def pack_descriptor(choices, seq_count, frame_end, mark, split, index):
    word = 0
    for stream, choice in enumerate(choices):
        word |= choice.mode << (2 * stream)
        word |= choice.log << (6 + 4 * stream)
        word |= choice.field << (35 + 7 * stream)
    word |= seq_count << 18
    word |= int(frame_end) << 56
    word |= int(mark) << 57
    word |= int(split) << 58
    word |= (index % 32) << 59
    return word


def unpack_descriptor(word):
    fields = {}
    for stream, name in enumerate(STREAM_NAMES):
        fields[name + "_mode"] = (word >> (2 * stream)) & 3
        fields[name + "_log"] = (word >> (6 + 4 * stream)) & 15
        fields[name + "_field"] = (word >> (35 + 7 * stream)) & 127
    fields["seq_count"] = (word >> 18) & 0x1FFFF
    fields["by_frame_end"] = (word >> 56) & 1
    fields["by_mark"] = (word >> 57) & 1
    fields["by_split"] = (word >> 58) & 1
    fields["block_index"] = (word >> 59) & 31
    return fields


def group_beats(description, norm, log, alphabet):
    beats = []
    for offset in range(0, len(description), 16):
        beats.append(int.from_bytes(description[offset:offset + 16], "little"))
    states = state_table(norm, log)
    for offset in range(0, len(states), 8):
        beats.append(sum(states[offset + j] << (16 * j) for j in range(8)))
    words = [transform_word(*pair) for pair in symbol_transforms(norm, log, alphabet)]
    for offset in range(0, len(words), 3):
        beats.append(sum(word << (34 * j) for j, word in enumerate(words[offset:offset + 3])))
    return beats


def block_beats(choices):
    beats = []
    for stream, choice in enumerate(choices):
        if choice.mode in (FSE_MODE, REPEAT_MODE):
            beats += group_beats(choice.description, choice.norm, choice.log, ALPHABET[stream])
    return [(beat, index == len(beats) - 1) for index, beat in enumerate(beats)]


def build_block(counts, seq_count, config, stored, flags, index, first=0):
    frame_end, mark, split = flags
    choices = []
    for stream in STREAMS:
        choice = choose_stream(stream, counts[stream], seq_count, config.limits[stream], stored[stream])
        choices.append(choice)
    for stream in STREAMS:
        update_stored(stored[stream], choices[stream])
        if frame_end:
            stored[stream].kind = KIND_NONE
    block = Block(index, first, seq_count, frame_end, mark, split, counts, choices)
    block.descriptor = pack_descriptor(choices, seq_count, frame_end, mark, split, index)
    block.beats = block_beats(choices)
    return block


# BLOCK SEQUENCE

def empty_counts():
    return [[0] * ALPHABET[stream] for stream in STREAMS]


def add_counts(target, source):
    for stream in STREAMS:
        for symbol, c in enumerate(source[stream]):
            target[stream][symbol] += c


def decode_sequence(word):
    return (word & 63, (word >> 6) & 63, (word >> 12) & 31, bool((word >> 17) & 1), bool((word >> 18) & 1))


def encode_sequence(ll, ml, of, frame_end=False, mark=False):
    return ll | (ml << 6) | (of << 12) | (int(frame_end) << 17) | (int(mark) << 18)


class TableStage:
    """Blocks of a sequence list, as the table stage closes them.

    accept(block_index, sequence_index) tells whether a split can be made at a decision; decision_delay is
    the number of sequences taken while a chunk is priced. cancel_window gives, for a split decided when
    sequence i was taken, the number of sequences after i during which the split stays open: a closing
    sequence among them cancels the split, and the split block and the next one become one block closed by
    it. It is an integer or a function of (block_index, sequence_index); 0 confirms every split at once.
    """

    def __init__(self, config=None, accept=None, decision_delay=0, cancel_window=0):
        if not 0 <= decision_delay < 256:
            raise ValueError("decision delay must be below the smallest chunk")
        if callable(config):
            self.config_source = config
        else:
            fixed = config or Config()
            self.config_source = lambda block_index: fixed
        self.accept = accept or (lambda block_index, sequence_index: True)
        if callable(cancel_window):
            self.cancel_window = cancel_window
        else:
            self.cancel_window = lambda block_index, sequence_index: cancel_window
        self.decision_delay = decision_delay
        self.stored = [StoredTable() for _ in STREAMS]
        self.blocks = []
        self.taken = 0
        self.last_close = -1
        self.open_split = None
        self.open_block(0)

    def open_block(self, first, counts=None, chunks=0, keep_config=False):
        # A split is no block boundary: the block it starts keeps the configuration of the split block.
        if not keep_config:
            self.config = self.config_source(len(self.blocks)).clamped()
        self.block_first = first
        self.block_counts = counts or empty_counts()
        self.block_chunks = chunks
        self.chunk_counts = empty_counts()
        self.chunk_start = self.taken
        self.chunk_length = 0
        self.pending = None

    def close(self, last, flags, counts, first=None, config=None):
        first = self.block_first if first is None else first
        block = build_block(counts, last - first + 1, config or self.config, self.stored, flags,
                            len(self.blocks), first)
        self.blocks.append(block)
        return block

    def confirm(self):
        # The split block is built at its confirmation, against the stored tables as they are then, which
        # are those before it: no other block can close while its split is open.
        split = self.open_split
        self.open_split = None
        return self.close(split["last"], (False, False, True), split["counts"], split["first"], split["config"])

    def resolve(self, index):
        chunk_counts, chunk_start = self.pending
        self.pending = None
        wanted = split_wanted(self.block_counts, chunk_counts, self.config)
        # A split needs the admission rule, which an open split fails.
        if (wanted and index - self.last_close >= 256 and self.open_split is None
                and self.accept(len(self.blocks), index)):
            current = (self.chunk_counts, self.chunk_start, self.chunk_length)
            window = self.cancel_window(len(self.blocks), index)
            self.open_split = {"first": self.block_first, "last": chunk_start - 1, "counts": self.block_counts,
                               "config": self.config, "until": index + window}
            if window <= 0:
                self.confirm()
            self.last_close = index
            self.open_block(chunk_start, chunk_counts, 1, keep_config=True)
            self.chunk_counts, self.chunk_start, self.chunk_length = current
        else:
            add_counts(self.block_counts, chunk_counts)
            self.block_chunks += 1

    def take(self, ll, ml, of, frame_end=False, mark=False):
        index = self.taken
        self.taken += 1
        if self.open_split and index > self.open_split["until"]:
            self.confirm()
        codes = (min(ll, 35), min(ml, 52), of & 31)
        for stream in STREAMS:
            self.chunk_counts[stream][codes[stream]] += 1
        self.chunk_length += 1

        if frame_end or mark:
            counts = [list(block) for block in self.block_counts]
            if self.pending:
                add_counts(counts, self.pending[0])
            add_counts(counts, self.chunk_counts)
            first = self.block_first
            if self.open_split:
                # Cancel: the split block's counts join the closing block, which starts where it started.
                add_counts(counts, self.open_split["counts"])
                first = self.open_split["first"]
                self.open_split = None
            block = self.close(index, (frame_end, mark, False), counts, first)
            self.last_close = index
            self.open_block(index + 1)
            return block

        if self.pending and index >= self.pending_at:
            self.resolve(index)

        if self.chunk_length == self.config.chunk_size:
            if self.block_chunks == 0:
                self.block_counts = self.chunk_counts
                self.block_chunks = 1
            else:
                self.pending = (self.chunk_counts, self.chunk_start)
                self.pending_at = index + self.decision_delay
                if self.decision_delay == 0:
                    self.resolve(index)
            self.chunk_counts = empty_counts()
            self.chunk_start = index + 1
            self.chunk_length = 0
        return None

    def finish(self):
        # At the end of the list an open split is confirmed, as it would be once the pipeline moves on.
        if self.open_split:
            self.confirm()
        return self.blocks


def run_blocks(sequences, config=None, accept=None, decision_delay=0, cancel_window=0):
    stage = TableStage(config, accept, decision_delay, cancel_window)
    for sequence in sequences:
        if isinstance(sequence, int):
            sequence = decode_sequence(sequence)
        stage.take(*sequence)
    return stage.finish()


# COMMAND LINE

def main(argv=None):
    parser = argparse.ArgumentParser(description="Expected descriptors and table beats for a sequence file.")
    parser.add_argument("sequences", help="one seq_data word in hexadecimal a line")
    parser.add_argument("--chunk-size", type=int, default=512)
    parser.add_argument("--table-log", type=lambda text: int(text, 0), default=0x899)
    parser.add_argument("--split-penalty", type=int, default=1024)
    parser.add_argument("--no-split", action="store_true")
    parser.add_argument("--decision-delay", type=int, default=0)
    parser.add_argument("--cancel-window", type=int, default=0,
                        help="sequences after a split decision in which a closing sequence cancels the split")
    arguments = parser.parse_args(argv)

    limits = (arguments.table_log & 15, (arguments.table_log >> 4) & 15, (arguments.table_log >> 8) & 15)
    config = Config(arguments.chunk_size, limits, arguments.split_penalty, not arguments.no_split)
    with open(arguments.sequences) as source:
        words = [int(line.split("#")[0], 16) for line in source if line.split("#")[0].strip()]
    for block in run_blocks(words, config, decision_delay=arguments.decision_delay,
                            cancel_window=arguments.cancel_window):
        print("desc %016x" % block.descriptor)
        for beat, last in block.beats:
            print("beat %032x %d" % (beat, last))
    return 0


if __name__ == "__main__":
    sys.exit(main())
