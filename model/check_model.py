import argparse
import contextlib
import io
import math
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fse_model as model


class CheckFailure(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CheckFailure(message)


class Runner:
    def __init__(self, verbose):
        self.verbose = verbose
        self.passed = 0
        self.failed = 0

    def run(self, name, function, *arguments):
        try:
            function(*arguments)
        except CheckFailure as failure:
            self.failed += 1
            print("FAIL %s: %s" % (name, failure))
            return False
        except Exception as error:
            self.failed += 1
            print("FAIL %s: %s: %s" % (name, type(error).__name__, error))
            return False
        self.passed += 1
        if self.verbose:
            print("pass %s" % name)
        return True


# RFC 8878 DECODER SIDE

class ForwardReader:
    def __init__(self, data):
        self.value = int.from_bytes(data, "little")
        self.limit = 8 * len(data)
        self.position = 0

    def read(self, bits):
        if self.position + bits > self.limit:
            raise CheckFailure("description read past its end")
        value = (self.value >> self.position) & ((1 << bits) - 1)
        self.position += bits
        return value


def parse_description(data, alphabet, max_log):
    reader = ForwardReader(data)
    log = reader.read(4) + 5
    expect(log <= max_log, "accuracy log %d above %d" % (log, max_log))
    size = 1 << log
    cumulative = 0
    counts = []
    while cumulative < size:
        expect(len(counts) < alphabet, "probability for symbol %d outside the alphabet" % len(counts))
        max_value = size - cumulative + 1
        base_size = max_value.bit_length() - 1
        large_range = max_value - (1 << base_size) + 1
        large_start = (1 << base_size) - large_range
        value = reader.read(base_size)
        if value >= large_start and reader.read(1):
            value += large_range
        if value == 0:
            counts.append(-1)
            cumulative += 1
            continue
        probability = value - 1
        counts.append(probability)
        cumulative += probability
        if probability == 0:
            while True:
                repeat = reader.read(2)
                counts += [0] * repeat
                if repeat != 3:
                    break
    expect(cumulative == size, "probabilities sum to %d, not %d" % (cumulative, size))
    expect(len(counts) <= alphabet, "zero run past the alphabet")
    expect(sum(1 for n in counts if n) >= 2, "fewer than two symbols")
    used_bytes = (reader.position + 7) // 8
    padding = 8 * used_bytes - reader.position
    expect((reader.value >> reader.position) & ((1 << padding) - 1) == 0, "padding bits are not zero")
    return log, counts + [0] * (alphabet - len(counts)), used_bytes


def decoding_table(counts, log):
    size = 1 << log
    symbol_at = [None] * size
    low_position = size - 1
    for symbol, n in enumerate(counts):
        if n == -1:
            symbol_at[low_position] = symbol
            low_position -= 1
    occupied = set(range(low_position + 1, size))
    position = 0
    for symbol, n in enumerate(counts):
        for _ in range(max(n, 0)):
            symbol_at[position] = symbol
            position = (position + (size >> 1) + (size >> 3) + 3) & (size - 1)
            while position in occupied:
                position = (position + (size >> 1) + (size >> 3) + 3) & (size - 1)
    expect(position == 0, "spread did not return to position 0")
    expect(None not in symbol_at, "spread left an empty cell")

    cells = {}
    for state, symbol in enumerate(symbol_at):
        cells.setdefault(symbol, []).append(state)
    table = [None] * size
    for symbol, states in cells.items():
        n = counts[symbol]
        if n == -1:
            table[states[0]] = (symbol, log, 0)
            continue
        power = 1
        while power < n:
            power *= 2
        width = size // power
        bits = width.bit_length() - 1
        doubled = power - n
        baseline = 0
        for k in list(range(doubled, n)) + list(range(doubled)):
            wide = k < doubled
            table[states[k]] = (symbol, bits + wide, baseline)
            baseline += width * (1 + wide)
    return table


# FSE CODING WITH THE MODEL'S TABLES

class BackwardStream:
    def __init__(self):
        self.value = 0
        self.length = 0

    def put(self, value, bits):
        expect(0 <= value < (1 << bits), "value wider than its bits")
        self.value |= value << self.length
        self.length += bits

    def read(self, bits):
        expect(self.length >= bits, "bit stream exhausted")
        self.length -= bits
        return (self.value >> self.length) & ((1 << bits) - 1)


def fse_encode(symbols, states, transforms, log):
    stream = BackwardStream()
    find_state, nb_bits = transforms[symbols[-1]]
    bits_out = (nb_bits + (1 << 15)) >> 16
    state = (bits_out << 16) - nb_bits
    state = states[(state >> bits_out) + find_state]
    for symbol in reversed(symbols[:-1]):
        find_state, nb_bits = transforms[symbol]
        bits_out = (state + nb_bits) >> 16
        stream.put(state & ((1 << bits_out) - 1), bits_out)
        state = states[(state >> bits_out) + find_state]
    stream.put(state - (1 << log), log)
    return stream


def fse_decode(stream, table, log, length):
    state = stream.read(log)
    decoded = []
    for index in range(length):
        symbol, bits, baseline = table[state]
        decoded.append(symbol)
        if index < length - 1:
            state = baseline + stream.read(bits)
    expect(stream.length == 0, "%d bits left over" % stream.length)
    return decoded


def random_symbols(rng, norm, length):
    used = [symbol for symbol, n in enumerate(norm) if n]
    weights = [abs(norm[symbol]) for symbol in used]
    symbols = used + rng.choices(used, weights, k=max(0, length - len(used)))
    rng.shuffle(symbols)
    return symbols


def round_trip(norm, log, alphabet, max_log, symbols):
    description = model.describe(norm, log)
    parsed_log, parsed, used_bytes = parse_description(description, alphabet, max_log)
    table = decoding_table(parsed, parsed_log)
    states = model.state_table(norm, log)
    transforms = model.symbol_transforms(norm, log, alphabet)
    stream = fse_encode(symbols, states, transforms, log)
    decoded = fse_decode(stream, table, parsed_log, len(symbols))
    mismatch = next((i for i, (a, b) in enumerate(zip(symbols, decoded)) if a != b), None)
    expect(mismatch is None, "symbol %d decoded as %s, coded %s" % (
        mismatch or 0, decoded[mismatch or 0], symbols[mismatch or 0]))


# CHECKS ON ONE TABLE

MAX_LOG = (9, 9, 8)


def check_normalized(counts, result, total):
    size = 1 << result.log
    norm = result.norm
    for symbol, (c, n) in enumerate(zip(counts, norm)):
        expect((c == 0) == (n == 0), "symbol %d count %d normalized to %d" % (symbol, c, n))
        expect(n >= -1 and -1024 <= n < 1024, "symbol %d normalized to %d" % (symbol, n))
    expect(sum(abs(n) for n in norm) == size, "cells sum to %d, not %d" % (sum(abs(n) for n in norm), size))
    inverse = model.reciprocal(total)
    for c, direct in zip(counts, model.scaled_counts(counts, total, result.log)):
        if c:
            q = (c * inverse) >> (24 - result.log)
            expect(direct == (-1 if q < 256 else (q + 128) >> 8), "scaled count differs from (c * R) >> (24 - log)")


def check_description(norm, log, alphabet, max_log):
    description = model.describe(norm, log)
    parsed_log, parsed, used_bytes = parse_description(description, alphabet, max_log)
    expect(parsed_log == log, "parsed log %d, model log %d" % (parsed_log, log))
    expect(parsed == list(norm) + [0] * (alphabet - len(norm)), "parsed counts differ from the model's")
    expect(used_bytes == len(description), "decoder used %d bytes of %d" % (used_bytes, len(description)))
    expect(len(description) < 128, "description of %d bytes does not fit the 7-bit field" % len(description))


def check_state_table(norm, log):
    size = 1 << log
    states = model.state_table(norm, log)
    expect(sorted(states) == list(range(size, 2 * size)), "state table is not a permutation of N to 2N - 1")
    for lanes in (4, 8):
        expect(model.state_table_by_lanes(norm, log, lanes) == states,
               "%d-lane build differs from the spread" % lanes)
    symbol_at, _ = model.spread(norm, log)
    starts = model.cell_starts(norm)
    for symbol, n in enumerate(norm):
        if n:
            entries = states[starts[symbol]:starts[symbol] + abs(n)]
            expect(entries == sorted(entries), "symbol %d entries out of order" % symbol)
            expect(all(symbol_at[entry - size] == symbol for entry in entries),
                   "symbol %d entry points at another symbol" % symbol)


def check_transforms(norm, log, alphabet):
    for symbol, (find_state, nb_bits) in enumerate(model.symbol_transforms(norm, log, alphabet)):
        expect(-2048 <= find_state < 2048 and 0 <= nb_bits < (1 << 22), "symbol %d transform out of range" % symbol)
        word = model.transform_word(find_state, nb_bits)
        expect(word < (1 << 34), "transform word wider than 34 bits")
        signed = (word >> 22) - ((word >> 33) << 12)
        expect(signed == find_state and word & 0x3FFFFF == nb_bits, "transform word fields do not unpack")


def table_checks(runner, name, stream, norm, log, rng, length=1500):
    alphabet = model.ALPHABET[stream]
    max_log = MAX_LOG[stream]
    runner.run(name + " description", check_description, norm, log, alphabet, max_log)
    runner.run(name + " state table", check_state_table, norm, log)
    runner.run(name + " transforms", check_transforms, norm, log, alphabet)
    runner.run(name + " round trip", round_trip, norm, log, alphabet, max_log, random_symbols(rng, norm, length))


def count_checks(runner, name, stream, counts, limit, rng):
    total = sum(counts)
    used = [symbol for symbol, c in enumerate(counts) if c]
    log = model.table_log(total, used[-1], limit)
    result = model.normalize(counts, total, log)
    runner.run(name + " normalization", check_normalized, counts, result, total)
    table_checks(runner, name, stream, result.norm, log, rng)
    return result


# RANDOM COUNTS

def random_counts(rng, stream, shape):
    alphabet = model.ALPHABET[stream]
    counts = [0] * alphabet
    if shape == "uniform":
        for symbol in rng.sample(range(alphabet), rng.randint(2, alphabet)):
            counts[symbol] = rng.randint(1, 3000)
    elif shape == "geometric":
        ratio = rng.uniform(0.3, 0.95)
        scale = rng.randint(100, 60000)
        for symbol in range(alphabet):
            counts[symbol] = int(scale * ratio ** symbol)
    elif shape == "dominant":
        for symbol in rng.sample(range(alphabet), rng.randint(2, alphabet)):
            counts[symbol] = rng.randint(1, 4)
        counts[rng.randrange(alphabet)] = rng.randint(1000, 100000)
    elif shape == "sparse":
        for symbol in rng.sample(range(alphabet), rng.randint(2, 6)):
            counts[symbol] = rng.randint(1, 20000)
    elif shape == "small":
        for _ in range(rng.randint(2, 300)):
            counts[rng.randrange(alphabet)] += 1
    if sum(1 for c in counts if c) < 2:
        counts[0] += 1
        counts[alphabet - 1] += 1
    while sum(counts) > 131071:
        counts = [c // 2 for c in counts]
    return counts


def random_count_checks(runner, rng, cases):
    shapes = ("uniform", "geometric", "dominant", "sparse", "small")
    for case in range(cases):
        stream = case % 3
        shape = shapes[(case // 3) % len(shapes)]
        low = 5 if stream == model.OF else 6
        limit = rng.randint(low, MAX_LOG[stream])
        counts = random_counts(rng, stream, shape)
        count_checks(runner, "random %d %s %s log<=%d" % (case, model.STREAM_NAMES[stream], shape, limit),
                     stream, counts, limit, rng)


# FIXED CASES

def check_log_table():
    expect(model.log_fixed(0) == 0 and model.log_fixed(1) == 0, "L(0) and L(1) must be 0")
    expect(model.log_fixed(2) == 256 and model.log_fixed(3) == 406 and model.log_fixed(100) == 1701,
           "L(2), L(3), L(100) are 256, 406, 1701")
    previous = 0
    for x in range(1, 1 << 17):
        value = model.log_fixed(x)
        expect(value >= previous, "L is not monotonic at %d" % x)
        expect(abs(value - 256 * math.log2(x)) < 6, "L(%d) is %d" % (x, value))
        previous = value
    expect(model.entropy_term(131071) * 3 < (1 << 40), "E(T) for three streams overflows 40 bits")


def check_cost_values():
    expect(model.cost([512], 512) == 0, "one symbol costs nothing")
    expect(model.cost([64] * 4, 256) == 512 * 256, "four equal symbols cost two bits each")


def chunk_of(stream_symbols, length=512):
    counts = model.empty_counts()
    for stream, symbol in enumerate(stream_symbols):
        counts[stream][symbol] = length
    return counts


def check_split_threshold():
    block = chunk_of((0, 0, 0))
    chunk = chunk_of((5, 7, 3))
    separate, merged = model.chunk_prices(block, chunk)
    expect((separate, merged) == (0, 3 * 262144), "prices %d and %d" % (separate, merged))
    expect(model.split_wanted(block, chunk, model.Config(split_penalty=3071)), "penalty 3071 must split")
    expect(not model.split_wanted(block, chunk, model.Config(split_penalty=3072)), "penalty 3072 must fold")
    expect(not model.split_wanted(block, chunk, model.Config(split_enable=False)), "split disabled")
    expect(not model.split_wanted(block, chunk_of((0, 0, 0)), model.Config(split_penalty=0)),
           "equal chunks never split")


def check_table_log():
    cases = [((5601, 50, 9), 9), ((100, 3, 9), 5), ((505, 52, 9), 7), ((7431, 52, 6), 6),
             ((1000, 31, 5), 5), ((2, 1, 9), 5), ((131071, 1, 8), 8), ((600, 10, 9), 8)]
    for arguments, expected in cases:
        expect(model.table_log(*arguments) == expected, "table_log%s is %d" % (arguments, model.table_log(*arguments)))


def check_correction_case():
    counts = [186] * 30 + [1] * 21 + [0, 0]
    result = model.normalize(counts, 5601, 9)
    expected = [16] * 19 + [17] * 11 + [-1] * 21 + [0, 0]
    expect(result.excess == 19 and result.passes == 1, "excess %d in %d passes" % (result.excess, result.passes))
    expect(result.norm == expected, "corrected counts %s" % result.norm)


def counts_like(norm):
    return [10 * n if n > 0 else -n for n in norm]


def check_correction_branches():
    result = model.correct([40, 10, -1, -1, 0], 6, counts_like([40, 10, -1, -1, 0]))
    expect(result.norm == [52, 10, -1, -1, 0] and result.passes == 0, "short sum goes to the largest")
    result = model.correct([60, 4, -1, -1], 6, counts_like([60, 4, -1, -1]))
    expect(result.norm == [58, 4, -1, -1] and result.passes == 0, "small excess taken from the largest")
    result = model.correct([20, 20, 20, 10, -1, -1, -1, -1], 6, counts_like([20, 20, 20, 10, -1, -1, -1, -1]))
    expect(result.norm == [17, 17, 18, 8, -1, -1, -1, -1] and result.passes == 3, "pass loop %s" % result.norm)
    result = model.correct([30, 30, -1, -1], 6, counts_like([30, 30, -1, -1]))
    expect(result.largest == 0 and result.norm == [32, 30, -1, -1], "tie goes to the lowest symbol")


# RFC 8878 appendix A, symbol column of each predefined decoding table
APPENDIX_SYMBOLS = (
    [0, 0, 1, 3, 4, 6, 7, 9, 10, 12, 14, 16, 18, 19, 21, 22, 24, 25, 26, 27, 29, 31, 0, 1, 2, 4, 5, 7, 8, 10,
     11, 13, 16, 17, 19, 20, 22, 23, 25, 25, 26, 28, 30, 0, 1, 2, 3, 5, 6, 8, 9, 11, 12, 15, 17, 18, 20, 21,
     23, 24, 35, 34, 33, 32],
    [0, 1, 2, 3, 5, 6, 8, 10, 13, 16, 19, 22, 25, 28, 31, 33, 35, 37, 39, 41, 43, 45, 1, 2, 3, 4, 6, 7, 9,
     12, 15, 18, 21, 24, 27, 30, 32, 34, 36, 38, 40, 42, 44, 1, 1, 2, 4, 5, 7, 8, 11, 14, 17, 20, 23, 26,
     29, 52, 51, 50, 49, 48, 47, 46],
    [0, 6, 9, 15, 21, 3, 7, 12, 18, 23, 5, 8, 14, 20, 2, 7, 11, 17, 22, 4, 8, 13, 19, 1, 6, 10, 16, 28, 27,
     26, 25, 24],
)
# state: (number of bits, baseline)
APPENDIX_ROWS = (
    {0: (4, 0), 1: (4, 16), 2: (5, 32), 10: (6, 0), 17: (5, 32), 39: (4, 16), 43: (4, 48), 63: (6, 0)},
    {0: (6, 0), 1: (4, 0), 2: (5, 32), 22: (4, 16), 43: (4, 32), 44: (4, 48), 45: (4, 16), 57: (6, 0)},
    {0: (5, 0), 1: (4, 0), 15: (4, 16), 20: (4, 16), 24: (4, 16), 31: (5, 0)},
)


def check_predefined_table(stream):
    norm = model.PREDEFINED[stream]
    log = model.PREDEFINED_LOG[stream]
    expect(sum(abs(n) for n in norm) == 1 << log, "predefined distribution does not sum to N")
    table = decoding_table(norm, log)
    expect([row[0] for row in table] == APPENDIX_SYMBOLS[stream], "decoding table symbols differ from appendix A")
    for state, row in APPENDIX_ROWS[stream].items():
        expect(table[state][1:] == row, "state %d is %s, appendix A gives %s" % (state, table[state][1:], row))


def check_inverse_steps():
    for size, inverse in model.STEP_INVERSE.items():
        expect(model.step_of(size) * inverse % size == 1, "inverse of the step for N = %d" % size)


def check_descriptor_vector():
    choices = [model.StreamChoice(model.FSE_MODE, 9, 46, 35), model.StreamChoice(model.RLE_MODE, 0, 17, 17),
               model.StreamChoice(model.PREDEFINED_MODE, 5, 0, 20)]
    word = model.pack_descriptor(choices, 131071, True, True, False, 37)
    expected = (2 | 1 << 2 | 0 << 4 | 9 << 6 | 0 << 10 | 5 << 14 | 131071 << 18 | 46 << 35 | 17 << 42
                | 1 << 56 | 1 << 57 | 5 << 59)
    expect(word == expected, "descriptor %016x, expected %016x" % (word, expected))
    fields = model.unpack_descriptor(word)
    expect(fields["block_index"] == 5 and fields["ml_field"] == 17 and fields["seq_count"] == 131071,
           "descriptor fields do not unpack")


# TABLE STREAM

def parse_group(beats, alphabet, max_log):
    first = beats[0].to_bytes(16, "little")
    log = (first[0] & 15) + 5
    size = 1 << log
    data = b"".join(beat.to_bytes(16, "little") for beat in beats)
    _, counts, used_bytes = parse_description(data, alphabet, max_log)
    description_beats = (used_bytes + 15) // 16
    expect(data[used_bytes:16 * description_beats] == bytes(16 * description_beats - used_bytes),
           "unused description bytes are not zero")
    state_beats = beats[description_beats:description_beats + size // 8]
    states = [(beat >> (16 * j)) & 0xFFFF for beat in state_beats for j in range(8)]
    transform_beats = beats[description_beats + size // 8:description_beats + size // 8 + (alphabet + 2) // 3]
    transforms = []
    for beat in transform_beats:
        expect(beat >> 102 == 0, "transform beat bits 127:102 are not zero")
        for j in range(3):
            word = (beat >> (34 * j)) & ((1 << 34) - 1)
            transforms.append(((word >> 22) - ((word >> 33) << 12), word & 0x3FFFFF))
    used = description_beats + size // 8 + (alphabet + 2) // 3
    return log, counts, used_bytes, states, transforms[:alphabet], used


def stream_symbols(sequences, stream):
    limits = (35, 52, 31)
    return [min(sequence[stream], limits[stream]) for sequence in sequences]


def check_block_tables(block, sequences):
    fields = model.unpack_descriptor(block.descriptor)
    expect(fields["seq_count"] == len(sequences) == block.seq_count, "sequence count %d" % fields["seq_count"])
    expect(fields["by_frame_end"] == block.frame_end and fields["by_mark"] == block.mark
           and fields["by_split"] == block.split, "closing flags")
    expect(block.split != (block.frame_end or block.mark), "a block closes by a split or by a flag")
    histogram = model.empty_counts()
    for sequence in sequences:
        for stream in model.STREAMS:
            histogram[stream][min(sequence[stream], (35, 52, 31)[stream])] += 1
    expect(block.counts == histogram, "block counts differ from its sequences")
    beats = [beat for beat, _ in block.beats]
    lasts = [last for _, last in block.beats]
    expect(lasts == [index == len(beats) - 1 for index in range(len(beats))], "tbl_last placement")
    for stream, name in enumerate(model.STREAM_NAMES):
        symbols = stream_symbols(sequences, stream)
        mode = fields[name + "_mode"]
        log = fields[name + "_log"]
        alphabet = model.ALPHABET[stream]
        if mode == model.RLE_MODE:
            expect(log == 0 and set(symbols) == {fields[name + "_field"]}, "%s RLE symbol" % name)
            continue
        if mode == model.PREDEFINED_MODE:
            expect(log == model.PREDEFINED_LOG[stream] and fields[name + "_field"] == 0, "%s predefined fields" % name)
            norm = model.PREDEFINED[stream]
            table = decoding_table(norm, log)
            states = model.state_table(norm, log)
            transforms = model.symbol_transforms(norm, log, alphabet)
        else:
            parsed_log, norm, used_bytes, states, transforms, used = parse_group(beats, alphabet, MAX_LOG[stream])
            expect(parsed_log == log, "%s description log %d, descriptor %d" % (name, parsed_log, log))
            expect(used_bytes == fields[name + "_field"], "%s description length" % name)
            beats = beats[used:]
            table = decoding_table(norm, log)
        expect(all(norm[symbol] != 0 for symbol in set(symbols)), "%s table lacks a used symbol" % name)
        decoded = fse_decode(fse_encode(symbols, states, transforms, log), table, log, len(symbols))
        expect(decoded == symbols, "%s codes of the block do not round trip" % name)
    expect(beats == [], "%d beats left after the groups" % len(beats))


def check_blocks(blocks, sequences, total_closed):
    expect(sum(block.seq_count for block in blocks) == total_closed, "blocks hold %d sequences, expected %d" % (
        sum(block.seq_count for block in blocks), total_closed))
    first = 0
    frame_start = True
    previous_kind = [model.KIND_NONE] * 3
    for number, block in enumerate(blocks):
        fields = model.unpack_descriptor(block.descriptor)
        expect(block.first == first, "block %d starts at %d, expected %d" % (number, block.first, first))
        expect(fields["block_index"] == number % 32, "block index")
        expect(block.seq_count >= 1, "empty block")
        check_block_tables(block, sequences[first:first + block.seq_count])
        for stream, name in enumerate(model.STREAM_NAMES):
            mode = fields[name + "_mode"]
            if mode == model.REPEAT_MODE:
                expect(not frame_start, "block %d repeats in the first block of a frame" % number)
                expect(previous_kind[stream] == model.KIND_NEW, "block %d %s repeats a %d table" % (
                    number, name, previous_kind[stream]))
            kind = {model.FSE_MODE: model.KIND_NEW, model.PREDEFINED_MODE: model.KIND_PREDEFINED,
                    model.RLE_MODE: model.KIND_RLE}.get(mode, previous_kind[stream])
            previous_kind[stream] = model.KIND_NONE if block.frame_end else kind
        frame_start = block.frame_end
        first += block.seq_count


def sequence_from(rng, weights):
    return tuple(rng.choices(range(len(weights[stream])), weights[stream])[0] for stream in range(3)) + (False, False)


def random_weights(rng):
    weights = []
    for stream in model.STREAMS:
        alphabet = model.ALPHABET[stream]
        row = [0] * alphabet
        for symbol in rng.sample(range(alphabet), rng.choice((1, 2, 3, 8, alphabet))):
            row[symbol] = rng.choice((1, 5, 50, 500))
        weights.append(row)
    return weights


def predefined_weights(rng):
    return [[abs(n) * rng.choice((1, 1, 2)) for n in model.PREDEFINED[stream]] for stream in model.STREAMS]


def workload(rng, length, close_rate, short=False):
    sequences = []
    choose = predefined_weights if short else random_weights
    weights = choose(rng)
    for _ in range(length):
        if rng.random() < 1 / 700:
            weights = choose(rng)
        ll, ml, of, _, _ = sequence_from(rng, weights)
        frame_end = rng.random() < close_rate
        mark = rng.random() < close_rate
        sequences.append((ll, ml, of, frame_end, mark))
    sequences[-1] = sequences[-1][:3] + (True, False)
    return sequences


def check_workload(seed, length, close_rate, config, delay, modes_seen, short=False, window=0):
    rng = random.Random(seed)
    sequences = workload(rng, length, close_rate, short)
    blocks = model.run_blocks(sequences, config, decision_delay=delay, cancel_window=window)
    check_blocks(blocks, sequences, length)
    for block in blocks:
        modes_seen.update(choice.mode for choice in block.choices)
        modes_seen.update("split" for _ in range(block.split))


# BLOCK SCENARIOS

def block_run(sequences, config=None, delay=0, window=0):
    return model.run_blocks(sequences, config, decision_delay=delay, cancel_window=window)


def same(symbols, count, frame_end=False, mark=False):
    return [tuple(symbols) + (False, False)] * (count - 1) + [tuple(symbols) + (frame_end, mark)]


def mixed(rng, count, pools, frame_end=False, mark=False):
    sequences = [tuple(rng.choice(pool) for pool in pools) + (False, False) for _ in range(count)]
    sequences[-1] = sequences[-1][:3] + (frame_end, mark)
    return sequences


def check_split_blocks():
    sequences = same((0, 0, 0), 512) + same((5, 7, 3), 513, frame_end=True)
    blocks = block_run(sequences)
    expect([(b.seq_count, b.split, b.frame_end) for b in blocks] == [(512, True, False), (513, False, True)],
           "split at the chunk end: %s" % [(b.seq_count, b.split) for b in blocks])
    check_blocks(blocks, sequences, len(sequences))
    blocks = block_run(sequences, model.Config(split_enable=False))
    expect([b.seq_count for b in blocks] == [1025], "no split when disabled")
    check_blocks(blocks, sequences, len(sequences))


def check_split_dropped_by_close():
    def marked(count):
        return [(0, 0, 0, False, False)] * 1024 + same((5, 7, 3), count, mark=True)

    cases = [(600, 20, [(1024, True), (600, False)]), (532, 20, [(1556, False)]),
             (533, 20, [(1024, True), (533, False)]), (513, 0, [(1024, True), (513, False)])]
    for count, delay, expected in cases:
        blocks = block_run(marked(count), delay=delay)
        found = [(b.seq_count, b.split) for b in blocks]
        expect(found == expected, "close after %d of the second chunk, delay %d: %s" % (count, delay, found))


def check_split_cancel():
    # A split decided after 20 sequences of pricing, open for 60 sequences after its decision: the chunk
    # ends at sequence 1023, the decision falls on sequence 1043, and a mark at 1044 to 1103 cancels it.
    def marked(count):
        return [(0, 0, 0, False, False)] * 512 + same((5, 7, 3), 512 + count, mark=True)

    cases = [(10, [(1034, False)]), (20, [(1044, False)]), (21, [(1045, False)]), (80, [(1104, False)]),
             (81, [(512, True), (593, False)]), (200, [(512, True), (712, False)])]
    for count, expected in cases:
        sequences = marked(count)
        blocks = block_run(sequences, delay=20, window=60)
        found = [(b.seq_count, b.split) for b in blocks]
        expect(found == expected, "close %d after the priced chunk, window 60: %s" % (count, found))
        check_blocks(blocks, sequences, len(sequences))
        # Blocks with no close in the window are those of a split confirmed at once.
        if count > 80:
            expect([b.descriptor for b in blocks] == [b.descriptor for b in block_run(sequences, delay=20)],
                   "a confirmed split differs from a split without a window")

    # The merged block holds the closing sequence's flags and the next block index.
    sequences = same((1, 2, 3), 300, mark=True) + marked(40)[:-1] + [(5, 7, 3, True, True)]
    blocks = block_run(sequences, delay=20, window=60)
    fields = [model.unpack_descriptor(b.descriptor) for b in blocks]
    expect([(f["seq_count"], f["by_frame_end"], f["by_mark"], f["by_split"], f["block_index"]) for f in fields]
           == [(300, 0, 1, 0, 0), (1064, 1, 1, 0, 1)], "merged block fields: %s" % fields)


def check_cancel_keeps_repeat():
    # The merged block is priced and built against the tables stored before the split block, so it equals
    # the block made when the split is refused; after a confirmation the next block sees the split block's.
    rng = random.Random(5)
    stored = mixed(rng, 700, ([1, 2, 3, 4, 16, 20], list(range(0, 30)), [3, 4, 5, 9, 12, 20, 22]), mark=True)
    split_block = mixed(rng, 512, ([7, 8, 9], list(range(30, 40)), [0, 1, 2]))
    following = mixed(rng, 512, ([1, 2, 3, 4, 16, 20], list(range(0, 30)), [3, 4, 5, 9, 12, 20, 22]))
    for extra, cancelled in ((30, True), (120, False)):
        tail = mixed(rng, extra, ([1, 2, 3, 4, 16, 20], list(range(0, 30)), [3, 4, 5, 9, 12, 20, 22]), mark=True)
        sequences = stored + split_block + following + tail
        blocks = block_run(sequences, delay=10, window=60)
        refused = model.run_blocks(sequences, accept=lambda block, index: False, decision_delay=10)
        confirmed = block_run(sequences, delay=10)
        reference = refused if cancelled else confirmed
        expect([b.descriptor for b in blocks] == [b.descriptor for b in reference],
               "%s split: %s against %s" % ("cancelled" if cancelled else "confirmed",
                                            [b.seq_count for b in blocks], [b.seq_count for b in reference]))
        expect([b.beats for b in blocks] == [b.beats for b in reference], "table beats of the merged block")
        check_blocks(blocks, sequences, len(sequences))


def check_chunk_end_in_open_split():
    # With a window longer than a chunk, the next chunk end falls inside the open split: its pricing asks for
    # a split but the admission rule fails, so it is folded into the block after the split.
    sequences = ([(0, 0, 0, False, False)] * 256 + [(5, 7, 3, False, False)] * 256 + [(9, 9, 9, False, False)] * 256
                 + same((5, 7, 3), 100, mark=True))
    config = model.Config(chunk_size=256)
    for window, expected in ((400, [(868, False)]), (300, [(256, True), (612, False)])):
        blocks = block_run(sequences, config, window=window)
        found = [(b.seq_count, b.split) for b in blocks]
        expect(found == expected, "window %d: %s" % (window, found))
        check_blocks(blocks, sequences, len(sequences))
    # Without a window the third chunk splits again.
    found = [(b.seq_count, b.split) for b in block_run(sequences, config)]
    expect(found == [(256, True), (256, True), (356, False)], "no window: %s" % found)


def check_repeat_rules():
    rng = random.Random(11)
    pools = ([1, 2, 3, 4, 16, 20], list(range(0, 30)), [3, 4, 5, 9, 12, 20, 22])
    first = mixed(rng, 600, pools, mark=True)
    second = mixed(rng, 600, pools, mark=True)
    third = mixed(rng, 600, pools, frame_end=True)
    fourth = mixed(rng, 600, pools, mark=True)
    sequences = first + second + third + fourth
    blocks = block_run(sequences, model.Config(split_enable=False))
    modes = [[model.unpack_descriptor(b.descriptor)[n + "_mode"] for n in model.STREAM_NAMES] for b in blocks]
    expect(model.REPEAT_MODE not in modes[0] and model.REPEAT_MODE not in modes[3],
           "first block of a frame repeats: %s" % modes)
    expect(modes[1] == [model.REPEAT_MODE] * 3 and modes[2] == [model.REPEAT_MODE] * 3,
           "same distribution in the frame repeats: %s" % modes)
    check_blocks(blocks, sequences, len(sequences))

    rle = same((2, 9, 4), 300, mark=True)
    sequences = first + rle + second
    blocks = block_run(sequences, model.Config(split_enable=False))
    modes = [[model.unpack_descriptor(b.descriptor)[n + "_mode"] for n in model.STREAM_NAMES] for b in blocks]
    expect(modes[1] == [model.RLE_MODE] * 3 and model.REPEAT_MODE not in modes[2], "repeat after RLE: %s" % modes)

    unseen = mixed(rng, 600, ([1, 2, 3, 4, 16, 20, 30], list(range(0, 30)), [3, 4, 5, 9, 12, 20, 22]), mark=True)
    blocks = block_run(first + unseen, model.Config(split_enable=False))
    fields = model.unpack_descriptor(blocks[1].descriptor)
    expect(fields["ll_mode"] != model.REPEAT_MODE and fields["ml_mode"] == model.REPEAT_MODE,
           "repeat needs every used symbol in the stored table")


def check_mode_order():
    allowed = {model.REPEAT_MODE: True, model.PREDEFINED_MODE: True, model.FSE_MODE: True}
    expect(model.choose_mode({0: 5, 2: 5, 3: 5}, allowed) == model.REPEAT_MODE, "tie goes to Repeat_Mode")
    expect(model.choose_mode({0: 5, 2: 5, 3: 6}, allowed) == model.PREDEFINED_MODE, "then Predefined_Mode")
    expect(model.choose_mode({0: 6, 2: 5, 3: 6}, allowed) == model.FSE_MODE, "cheapest wins")
    allowed[model.PREDEFINED_MODE] = False
    expect(model.choose_mode({0: 1, 2: 5, 3: 6}, allowed) == model.FSE_MODE, "disallowed modes are skipped")


def check_rle_and_clamp():
    sequences = same((40, 60, 7), 300, mark=True) + same((1, 60, 7), 299) + same((2, 60, 7), 1, frame_end=True)
    blocks = block_run(sequences)
    first = model.unpack_descriptor(blocks[0].descriptor)
    expect((first["ll_mode"], first["ll_field"], first["ml_field"], first["of_field"], first["ll_log"])
           == (model.RLE_MODE, 35, 52, 7, 0), "RLE fields %s" % first)
    expect(blocks[0].beats == [], "an RLE block sends no beat")
    second = model.unpack_descriptor(blocks[1].descriptor)
    expect(second["ml_mode"] == model.RLE_MODE and second["ll_mode"] != model.RLE_MODE, "two LL symbols")
    check_blocks(blocks, sequences, len(sequences))


def check_coverage(modes_seen):
    for item in (model.PREDEFINED_MODE, model.RLE_MODE, model.FSE_MODE, model.REPEAT_MODE, "split"):
        expect(item in modes_seen, "no workload block with %s" % item)


def check_refused_split():
    sequences = same((0, 0, 0), 512) + same((5, 7, 3), 513, frame_end=True)
    refused = model.run_blocks(sequences, accept=lambda block, index: False)
    expect([b.seq_count for b in refused] == [1025], "a refused split folds the chunk")


def check_command_line():
    rng = random.Random(3)
    sequences = workload(rng, 3000, 1 / 500)
    with tempfile.NamedTemporaryFile("w", suffix=".hex", delete=False) as handle:
        for sequence in sequences:
            handle.write("%06x\n" % model.encode_sequence(*sequence))
    output = io.StringIO()
    try:
        with contextlib.redirect_stdout(output):
            model.main([handle.name])
    finally:
        os.unlink(handle.name)
    expected = []
    for block in model.run_blocks(sequences):
        expected.append("desc %016x" % block.descriptor)
        expected += ["beat %032x %d" % (beat, last) for beat, last in block.beats]
    expect(output.getvalue().split("\n")[:-1] == expected, "command line output differs from run_blocks")


# FAULT

def inject_fault():
    build = model.state_table

    def corrupted(norm, log):
        states = build(norm, log)
        states[0] = states[-1]
        return states

    model.state_table = corrupted


def main():
    parser = argparse.ArgumentParser(description="Self-check of the table stage model.")
    parser.add_argument("--inject-fault", action="store_true", help="corrupt entry 0 of every state table")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", type=int, default=240)
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()
    if arguments.inject_fault:
        inject_fault()
    runner = Runner(arguments.verbose)
    rng = random.Random(arguments.seed)

    # pricing and table log
    runner.run("log table", check_log_table)
    runner.run("cost values", check_cost_values)
    runner.run("split threshold", check_split_threshold)
    runner.run("table log", check_table_log)

    # normalization
    runner.run("correction case", check_correction_case)
    runner.run("correction branches", check_correction_branches)
    count_checks(runner, "correction case ml", model.ML, [186] * 30 + [1] * 21 + [0, 0], 9, rng)
    for stream, limit, dominant in ((model.ML, 9, 100000), (model.ML, 6, 7379), (model.LL, 6, 5385),
                                    (model.OF, 5, 2394), (model.OF, 8, 60000)):
        counts = [1] * model.ALPHABET[stream]
        counts[0] = dominant
        count_checks(runner, "low probability %s log<=%d" % (model.STREAM_NAMES[stream], limit),
                              stream, counts, limit, rng)
    count_checks(runner, "low probability ml two large", model.ML, [227, 227] + [1] * 51, 9, rng)
    count_checks(runner, "low probability of all cells", model.OF, [40] * 32, 5, rng)
    random_count_checks(runner, rng, arguments.cases)

    # every table log
    for stream in model.STREAMS:
        for log in range(5, MAX_LOG[stream] + 1):
            for case in range(4):
                counts = random_counts(rng, stream, ("uniform", "geometric", "dominant", "sparse")[case])
                used = [symbol for symbol, c in enumerate(counts) if c]
                if used[-1].bit_length() + 1 > log:
                    counts = counts[:1 << (log - 1)] + [0] * (len(counts) - (1 << (log - 1)))
                    counts[0] += 1
                    counts[1] += 1
                result = model.normalize(counts, sum(counts), log)
                name = "log %d %s case %d" % (log, model.STREAM_NAMES[stream], case)
                runner.run(name + " normalization", check_normalized, counts, result, sum(counts))
                table_checks(runner, name, stream, result.norm, log, rng)

    # predefined distributions
    runner.run("step inverses", check_inverse_steps)
    for stream in model.STREAMS:
        name = "predefined %s" % model.STREAM_NAMES[stream]
        runner.run(name + " appendix A", check_predefined_table, stream)
        table_checks(runner, name, stream, model.PREDEFINED[stream], model.PREDEFINED_LOG[stream], rng)

    # descriptor, modes and blocks
    runner.run("descriptor vector", check_descriptor_vector)
    runner.run("mode order", check_mode_order)
    runner.run("rle and clamp", check_rle_and_clamp)
    runner.run("split blocks", check_split_blocks)
    runner.run("split dropped by close", check_split_dropped_by_close)
    runner.run("split cancelled by close", check_split_cancel)
    runner.run("cancel keeps repeat state", check_cancel_keeps_repeat)
    runner.run("chunk end in open split", check_chunk_end_in_open_split)
    runner.run("repeat rules", check_repeat_rules)
    configs = [model.Config(), model.Config(256, (6, 6, 5), 0), model.Config(384, (7, 9, 6), 200),
               model.Config(512, (9, 6, 8), 20000, False)]
    modes_seen = set()
    for number, config in enumerate(configs):
        for delay in (0, 40):
            runner.run("workload %d delay %d" % (number, delay), check_workload, 100 + number, 12000, 1 / 3000,
                       config, delay, modes_seen)
    for number, config in enumerate(configs[:3]):
        runner.run("workload %d cancel window" % number, check_workload, 300 + number, 12000, 1 / 400,
                   config, 40, modes_seen, False, 150)
    runner.run("short blocks", check_workload, 200, 4000, 1 / 60, model.Config(), 0, modes_seen, True)
    runner.run("mode coverage", check_coverage, modes_seen)
    runner.run("refused split", check_refused_split)
    runner.run("command line", check_command_line)

    print("%d passed, %d failed" % (runner.passed, runner.failed))
    return 1 if runner.failed else 0


if __name__ == "__main__":
    sys.exit(main())
