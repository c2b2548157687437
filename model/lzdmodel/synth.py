# Synthetic test data

import random

from .block import HEADER_BYTES, MIN_MATCH, TokenWriter, expand_tokens, make_block
from .encoder import compress


def incompressible(size, seed):
    return random.Random(seed).randbytes(size)


def copy_model(size, literal_probability, seed, *, literal_run=(1, 12),
               match_run=(4, 28), near_share=0.4, prefix=b""):
    """Random literal runs mixed with copies of earlier bytes.

    A larger literal_probability gives less compressible data. Copies
    reach back 1 to 64 bytes with probability near_share and anywhere in
    the block otherwise. A prefix, such as a dictionary, counts as
    earlier bytes but is not returned.
    """
    rng = random.Random(seed)
    base = len(prefix)
    out = bytearray(prefix)
    while len(out) - base < size:
        if not out or rng.random() < literal_probability:
            out += rng.randbytes(rng.randint(*literal_run))
            continue
        length = rng.randint(*match_run)
        reach = min(len(out), 64 if rng.random() < near_share else 65535)
        offset = rng.randint(1, reach)
        source = len(out) - offset
        pattern = bytes(out[source:])
        out += (pattern * (length // offset + 1))[:length]
    return bytes(out[base:base + size])


def ratio(block, size):
    """Decompressed over compressed size, header included."""
    return size / len(block)


def compressible(size, target, seed, *, tag=0, slack=0.15, literal_probability=None,
                 dictionary=None):
    """Return (data, block, literal_probability) for data that compresses
    to between target and target + slack.

    The literal probability is found by bisection unless given, and a
    given one is stepped down until the block reaches the target. With a
    dictionary the copies also reach into it and the block uses it.
    """
    prefix = b"" if dictionary is None else dictionary.data

    def attempt(probability):
        data = copy_model(size, probability, seed, prefix=prefix)
        block = compress(data, tag, dictionary=dictionary)
        return data, block, ratio(block, size)

    if literal_probability is not None:
        probability = literal_probability
        while probability > 0:
            data, block, reached = attempt(probability)
            if reached >= target:
                return data, block, probability
            probability = round(probability - 0.01, 4)
        raise ValueError("target ratio not reached")

    low, high = 0.0, 1.0
    best = None
    for _ in range(12):
        probability = (low + high) / 2
        data, block, reached = attempt(probability)
        if reached >= target:
            best = (data, block, probability)
            if reached <= target + slack:
                return best
            low = probability
        else:
            high = probability
    if best is None:
        raise ValueError("target ratio not reached")
    return best


def periodic_runs(periods, seed, *, runs_per_period=6, run_lengths=(4, 60), gap=(1, 6)):
    """Runs that repeat a random pattern of each period, with literals between."""
    rng = random.Random(seed)
    out = bytearray()
    for period in periods:
        for _ in range(runs_per_period):
            out += rng.randbytes(rng.randint(*gap))
            pattern = rng.randbytes(period)
            length = period + rng.randint(*run_lengths)
            out += (pattern * (length // period + 1))[:length]
    return bytes(out)


def offset_sweep(offsets, seed, *, literal_counts=range(0, 9), match_lengths=None,
                 history=64):
    """Hand-built tokens that pair every offset with every literal count.

    A token of random literals fills the history first. match_lengths
    maps an offset to the match lengths used with it.
    """
    rng = random.Random(seed)
    writer = TokenWriter()
    writer.token(rng.randbytes(history), rng.randint(1, history), MIN_MATCH)
    for offset in offsets:
        lengths = match_lengths(offset) if match_lengths else [MIN_MATCH]
        for literal_count in literal_counts:
            for length in lengths:
                writer.token(rng.randbytes(literal_count), offset, length)
    writer.last(rng.randbytes(rng.randint(0, 8)))
    tokens = writer.getvalue()
    return tokens, expand_tokens(tokens)


def short_tokens(size, seed, *, target=2.0, history=16):
    """Tokens of about three input bytes each at just better than target.

    Most tokens carry no literal and a match of 6, which is exactly 2:1
    on its own, so some carry 7 or 8 to pay for the header and the last
    token. Offsets are mixed between the bypass window and the history.
    """
    rng = random.Random(seed)
    writer = TokenWriter()
    first = rng.randbytes(history)
    writer.token(first, rng.randint(1, history), 6)
    written = history + 6
    while size - written >= 20:
        overhead = HEADER_BYTES + 1 + len(writer.data) + 3
        literal_count = 1 if rng.random() < 0.1 else 0
        length = 6 - literal_count
        while overhead + literal_count > (written + literal_count + length) / target:
            length += 1
        length = min(length, size - written - literal_count - 6)
        reach = min(written, 65535)
        offset = rng.randint(1, min(reach, 63)) if rng.random() < 0.5 else rng.randint(1, reach)
        writer.token(rng.randbytes(literal_count), offset, length)
        written += literal_count + length
    writer.token(b"", rng.randint(1, min(written, 65535)), size - written)
    writer.last()
    tokens = writer.getvalue()
    output = expand_tokens(tokens)
    return output, make_block(tokens, output)


def fifo_stress(size, seed, *, literal_count=32400, tag=0):
    """About 32,400 literals and then one long match, as in the stream-FIFO case."""
    rng = random.Random(seed)
    literals = rng.randbytes(literal_count)
    writer = TokenWriter()
    writer.token(literals, rng.randint(1, literal_count), size - literal_count)
    writer.last()
    tokens = writer.getvalue()
    output = expand_tokens(tokens)
    return output, make_block(tokens, output, tag=tag)
