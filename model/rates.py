#!/usr/bin/env python3
# Rate and margin figures

import argparse
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import random  # noqa: E402

from lzdmodel import HEADER_BYTES, MAX_BLOCK, length_code, scan_tokens  # noqa: E402
from lzdmodel import synth  # noqa: E402
from lzdmodel.dictionary import (BYPASS_ROWS, DICTIONARY_MAX, clears_history_flag,  # noqa: E402
                                 shadow_words)

DEC_MHZ = 87.5
LINK_MHZ = 125.0
TARGET_MBPS = 750.0
ENGINES = 4
WORD_BYTES = 8

INGRESS_BEAT_BYTES = 4
INGRESS_MAX_PAYLOAD = 256
EGRESS_BEAT_BYTES = 8
UNIT_WORDS = 64
CREDIT_SPACING = 96
CREDIT_BEATS = 3
MAX_UNIT_BEATS = UNIT_WORDS + 3
OUTPUT_FIFO_BYTES = 512 * WORD_BYTES


# engine

def token_cycles(token):
    return max(1, math.ceil((token.literals + token.match_length) / WORD_BYTES))


def engine_bytes_per_cycle(block):
    """Output bytes a cycle at one token and one 8-byte word a cycle."""
    tokens = scan_tokens(block)
    output = sum(token.literals + token.match_length for token in tokens)
    return output / sum(token_cycles(token) for token in tokens)


def engine_worst_mix(limit=48):
    """Fewest bytes a cycle over every mix of token shapes that is 2:1 or better.

    A token of L literals and a match of M takes 3 + L input bytes (one
    more for each extension). The optimum of this linear-fractional
    problem lies on a mix of at most two shapes.
    """
    shapes = []
    for literals in range(limit):
        for match in range(4, limit):
            inputs = 3 + literals + (literals >= 15) + (match >= 19)
            output = literals + match
            shapes.append((output - 2 * inputs, output, math.ceil(output / WORD_BYTES),
                           (literals, match)))
    best = None
    for slack, output, cycles, shape in shapes:
        if slack >= 0:
            candidate = (output / cycles, (shape,))
            best = min(best or candidate, candidate)
    surplus = [entry for entry in shapes if entry[0] > 0]
    deficit = [entry for entry in shapes if entry[0] < 0]
    for slack_a, output_a, cycles_a, shape_a in surplus:
        for slack_b, output_b, cycles_b, shape_b in deficit:
            weight_a, weight_b = -slack_b, slack_a
            rate = (weight_a * output_a + weight_b * output_b) / \
                (weight_a * cycles_a + weight_b * cycles_b)
            if rate < best[0]:
                best = (rate, (shape_a, shape_b))
    return best


# ingress

def ingress_beats(compressed):
    """Link beats for one block: two header beats, the payload, the check."""
    beats = 0
    for start in range(0, compressed, INGRESS_MAX_PAYLOAD):
        payload = min(INGRESS_MAX_PAYLOAD, compressed - start)
        beats += 3 + math.ceil(payload / INGRESS_BEAT_BYTES)
    return beats


def ingress_payload_mbps(compressed=INGRESS_MAX_PAYLOAD * 1024):
    return compressed / ingress_beats(compressed) * LINK_MHZ


# egress

def egress_schedule(sizes, *, credit_from_end=False, trailer_rides=True, legacy=False):
    """Beat count of the scheduler serving four always-full streams.

    sizes gives each stream's block sizes in order. A data unit is a header,
    up to 64 data beats and a check beat, and the block's trailer rides as
    its last payload beat, or goes alone in a 3-beat unit without
    trailer_rides. A 3-beat credit unit goes at the first unit boundary 64
    or more beats after the previous credit header, or after its last beat
    with credit_from_end. legacy counts the units of release 2.1 instead
    (no check beat, 2-beat trailer and credit units). Returns (payload
    bytes, beats, the most beats from one credit header to the next).
    """
    check = 0 if legacy else 1
    credit_beats = 2 if legacy else CREDIT_BEATS
    sizes = [list(stream_sizes) for stream_sizes in sizes]
    remaining = [math.ceil(stream_sizes[0] / WORD_BYTES) for stream_sizes in sizes]
    trailer_due = [False] * ENGINES
    finished = [0] * ENGINES
    payload = 0
    beat = 0
    last_credit = -CREDIT_SPACING
    credit_headers = []
    turn = 0
    while min(finished[s] - len(sizes[s]) for s in range(ENGINES)) < 0:
        if beat - last_credit >= CREDIT_SPACING:
            credit_headers.append(beat)
            last_credit = beat + (credit_beats if credit_from_end else 0)
            beat += credit_beats
            continue
        stream = turn % ENGINES
        turn += 1
        if finished[stream] >= len(sizes[stream]):
            continue
        size = sizes[stream][finished[stream]]
        if trailer_due[stream]:
            beat += 2 + check
            trailer_due[stream] = False
        else:
            take = min(UNIT_WORDS, remaining[stream])
            remaining[stream] -= take
            beat += 1 + take + check
            if remaining[stream]:
                continue
            if legacy or not trailer_rides:
                trailer_due[stream] = True
                continue
            beat += 1
        payload += size
        finished[stream] += 1
        if finished[stream] < len(sizes[stream]):
            remaining[stream] = math.ceil(sizes[stream][finished[stream]] / WORD_BYTES)
    gaps = [b - a for a, b in zip(credit_headers, credit_headers[1:])]
    return payload, beat, max(gaps, default=0)


def egress_run(block_bytes, blocks=64, **options):
    """(payload bytes, beats) of four streams of equal blocks."""
    payload, beats, _ = egress_schedule([[block_bytes] * blocks] * ENGINES, **options)
    return payload, beats


def egress_mbps(block_bytes, **options):
    payload, beats = egress_run(block_bytes, **options)
    return payload / beats * LINK_MHZ


def block_beats(block_bytes):
    """Egress beats of one block: a header and a check beat per 512 bytes, the data, the trailer."""
    return 2 * math.ceil(block_bytes / 512) + math.ceil(block_bytes / WORD_BYTES) + 1


def spec_small_block_mbps(block_bytes):
    """The specification's formula: credit units add 3 beats to every 64."""
    beats = block_beats(block_bytes)
    return block_bytes * LINK_MHZ / (beats * (CREDIT_SPACING + CREDIT_BEATS) / CREDIT_SPACING)


def credit_period_mbps(block_bytes):
    """Exact rate of blocks of one unit each: a credit unit after every k units.

    k is the fewest units of L beats that reach 64 beats past the credit
    header, so the period is 3 + kL beats.
    """
    length = block_beats(block_bytes)
    units = math.ceil((CREDIT_SPACING - CREDIT_BEATS) / length)
    return units * block_bytes * LINK_MHZ / (CREDIT_BEATS + units * length)


def bound_small_block_mbps(block_bytes):
    """Lower bound for any credit phase: a credit unit in every 64 beats."""
    beats = block_beats(block_bytes)
    return block_bytes * LINK_MHZ / beats * (CREDIT_SPACING - CREDIT_BEATS) / CREDIT_SPACING


def credit_gap_search(count=400, seed=7):
    """Widest credit header spacing over random block sizes of 1 to 1,024 bytes."""
    rng = random.Random(seed)
    widest = 0
    for _ in range(20):
        sizes = [[rng.choice((rng.randint(1, 1024), 504, 512)) for _ in range(count)]
                 for _ in range(ENGINES)]
        widest = max(widest, egress_schedule(sizes)[2])
    return widest


def smallest_block(rate, start=8, stop=1024):
    for size in range(start, stop + 1):
        if rate(size) >= TARGET_MBPS:
            return size
    return None


def ingress_small_block_mbps(block_bytes):
    """Output rate that the ingress carries for blocks compressed exactly 2:1."""
    beats = ingress_beats(block_bytes // 2)
    return block_bytes / beats * LINK_MHZ


# incompressible floor

INCOMPRESSIBLE_BLOCK = MAX_BLOCK + HEADER_BYTES + 1 + 257
RATE_BLOCKS = 32
CLOCK_ALLOWANCE_US = 0.88
FIRST_FRAME_US = 0.02
ENGINE_PATH_US = 1.00


def incompressible_tail_beats(trailer_rides=False):
    """Egress beats after the last frame: each stream holds 63 words for a
    64-word unit and then gets its last 2 words and its trailer.

    A credit unit follows each 64-word unit, because every such unit is 64
    beats or more, and the check generator adds one beat of latency.
    """
    full = 1 + UNIT_WORDS + 1
    last = 3 + (1 if trailer_rides else 0)
    alone = 0 if trailer_rides else 3
    return ENGINES * (full + CREDIT_BEATS + last + alone) + 1


def incompressible_floor(tail_beats=None):
    """(link time, egress tail, floor in MB/s rounded down) of rate_incompressible."""
    if tail_beats is None:
        tail_beats = incompressible_tail_beats()
    link_us = RATE_BLOCKS * ingress_beats(INCOMPRESSIBLE_BLOCK) / LINK_MHZ
    tail_us = math.ceil(tail_beats / LINK_MHZ * 100) / 100
    total_us = link_us + CLOCK_ALLOWANCE_US + FIRST_FRAME_US + tail_us + ENGINE_PATH_US
    rate = RATE_BLOCKS * MAX_BLOCK / total_us
    return link_us, tail_us, total_us, math.floor(rate * 10) / 10


# stream FIFO depth

def fifo_case(depth_words, *, blocks=8, step_us=0.02, credit_delay_us=0.0, egress_total=None):
    """Four streams in phase, each sending fifo_stress blocks.

    A fluid model: the ingress payload rate and the egress rate are shared
    equally by the streams that can use them, the engine runs at 8 bytes
    a cycle, and the controller sees FIFO space credit_delay_us late.
    Returns the aggregate output rate in MB/s between the second and the
    last block (None for fewer than three blocks), the time per block, and
    the rate from time zero with empty FIFOs to the last block, which is
    what the testbench measures.
    """
    _, block = synth.fifo_stress(MAX_BLOCK, 1)
    literal_count = scan_tokens(block)[0].literals
    literal_start = HEADER_BYTES + 1 + len(length_code(literal_count)[1])
    compressed = len(block)
    ingress_rate = ingress_payload_mbps(compressed)
    egress_rate = egress_total or egress_mbps(MAX_BLOCK)
    engine_rate = WORD_BYTES * DEC_MHZ
    capacity = depth_words * WORD_BYTES
    delay_steps = int(round(credit_delay_us / step_us))

    sent = [0.0] * ENGINES
    consumed = [0.0] * ENGINES
    produced = [0.0] * ENGINES
    delivered = [0.0] * ENGINES
    history = [[0.0] * (delay_steps + 1) for _ in range(ENGINES)]
    block_done = [[] for _ in range(ENGINES)]
    total_in = compressed * blocks
    time_us = 0.0
    step = 0

    while min(len(done) for done in block_done) < blocks:
        # share the ingress
        seen = [history[s][(step + 1) % (delay_steps + 1)] for s in range(ENGINES)]
        room = [min(capacity - (sent[s] - seen[s]), total_in - sent[s]) for s in range(ENGINES)]
        _share(sent, room, ingress_rate * step_us)

        # run the engines
        for s in range(ENGINES):
            index = int(produced[s] // MAX_BLOCK)
            if index >= blocks:
                continue
            within = produced[s] - index * MAX_BLOCK
            base = index * compressed
            space = OUTPUT_FIFO_BYTES - (produced[s] - delivered[s])
            budget = min(engine_rate * step_us, space)
            if within < literal_count:
                available = sent[s] - base - literal_start - within
                take = max(0.0, min(budget, available, literal_count - within))
                consumed[s] = max(consumed[s], base + literal_start + within + take)
            elif sent[s] >= base + compressed:
                take = min(budget, MAX_BLOCK - within)
                consumed[s] = base + compressed
            else:
                take = 0.0
            produced[s] += take

        # share the egress
        backlog = [produced[s] - delivered[s] for s in range(ENGINES)]
        _share(delivered, backlog, egress_rate * step_us)
        time_us += step_us
        step += 1
        for s in range(ENGINES):
            history[s][step % (delay_steps + 1)] = consumed[s]
            while len(block_done[s]) < blocks and \
                    delivered[s] >= (len(block_done[s]) + 1) * MAX_BLOCK - 1e-6:
                block_done[s].append(time_us)

    end = max(done[-1] for done in block_done)
    from_start = ENGINES * MAX_BLOCK * blocks / end
    if blocks < 3:
        return None, None, from_start
    first, last = 1, blocks - 1
    span = max(done[last] for done in block_done) - max(done[first] for done in block_done)
    return ENGINES * MAX_BLOCK * (last - first) / span, span / (last - first), from_start


def _share(totals, limits, amount):
    """Share amount equally, giving what a limited stream cannot take to the others."""
    open_streams = [s for s in range(len(totals)) if limits[s] > 1e-9]
    while amount > 1e-12 and open_streams:
        part = amount / len(open_streams)
        next_open = []
        for s in open_streams:
            take = min(part, limits[s])
            totals[s] += take
            limits[s] -= take
            amount -= take
            if limits[s] > 1e-9:
                next_open.append(s)
        if len(next_open) == len(open_streams):
            break
        open_streams = next_open


# preset dictionary

def dictionary_blocks(kind, count, seed=1):
    """(output bytes, shadow cycles) of each block of one stream of a dictionary rate kind.

    The blocks are exactly 2:1, with sizes drawn from the ranges of the
    rate vectors. A copy runs for the first dictionary block after the
    commit and for every one behind a block longer than 61,440 bytes.
    """
    rng = random.Random(seed)
    blocks = []
    history_flag = False
    for index in range(count):
        if kind == "rate_dictionary_small":
            size, dictionary = 96, True
        elif kind == "rate_dictionary_copy" and index % 2 == 0:
            size, dictionary = rng.randint(61441, MAX_BLOCK), False
        else:
            size, dictionary = rng.randint(1024, MAX_BLOCK), True
        cycles = 0
        if dictionary:
            cycles = shadow_words(DICTIONARY_MAX, history_flag)
            history_flag = True
        if clears_history_flag(size):
            history_flag = False
        blocks.append((size, cycles))
    return blocks


def dictionary_case(kind, count, engine_rate, *, shadow=True, step_us=0.02):
    """Four streams in phase, each sending count blocks of a dictionary rate kind.

    The fluid model of fifo_case: the ingress payload and the egress are
    shared equally by the streams that can use them, the stream FIFOs
    hold 1,024 words, and an engine spends its shadow cycles before a
    block's first token and then decodes at engine_rate bytes a cycle as
    far as its input allows. Returns the aggregate output rate in MB/s
    from time zero to the last block, the rate from the moment every
    stream has delivered its first block, and the engine cycles a stream
    spent on shadow words.
    """
    blocks = dictionary_blocks(kind, count)
    if not shadow:
        blocks = [(size, 0) for size, _ in blocks]
    sizes = [size for size, _ in blocks]
    ingress_rate = ingress_payload_mbps()
    egress_rate = egress_mbps(96 if kind == "rate_dictionary_small" else MAX_BLOCK)
    capacity = 1024 * WORD_BYTES
    cycles_per_step = DEC_MHZ * step_us
    total_in = sum(size / 2 for size in sizes)
    total_out = sum(sizes)

    sent = [0.0] * ENGINES
    consumed = [0.0] * ENGINES
    produced = [0.0] * ENGINES
    delivered = [0.0] * ENGINES
    index = [0] * ENGINES
    within = [0.0] * ENGINES
    waiting = [float(blocks[0][1])] * ENGINES
    time_us = 0.0
    first_done = None

    while min(delivered) < total_out - 1e-6:
        # share the ingress
        room = [min(capacity - (sent[s] - consumed[s]), total_in - sent[s])
                for s in range(ENGINES)]
        _share(sent, room, ingress_rate * step_us)

        # run the engines, shadow words first
        for s in range(ENGINES):
            budget = cycles_per_step
            while budget > 1e-9 and index[s] < count:
                if waiting[s] > 0:
                    spent = min(budget, waiting[s])
                    waiting[s] -= spent
                    budget -= spent
                    continue
                size = sizes[index[s]]
                space = OUTPUT_FIFO_BYTES - (produced[s] - delivered[s])
                available = 2 * (sent[s] - consumed[s])
                take = max(0.0, min(budget * engine_rate, size - within[s], space, available))
                if take <= 1e-9:
                    break
                within[s] += take
                produced[s] += take
                consumed[s] += take / 2
                budget -= take / engine_rate
                if within[s] >= size - 1e-9:
                    index[s] += 1
                    within[s] = 0.0
                    if index[s] < count:
                        waiting[s] = float(blocks[index[s]][1])

        # share the egress
        backlog = [produced[s] - delivered[s] for s in range(ENGINES)]
        _share(delivered, backlog, egress_rate * step_us)
        time_us += step_us
        if first_done is None and min(delivered) >= sizes[0] - 1e-6:
            first_done = (time_us, sum(delivered))

    steady = (ENGINES * total_out - first_done[1]) / (time_us - first_done[0])
    return ENGINES * total_out / time_us, steady, sum(cycles for _, cycles in blocks)


def dictionary_rows(row, count, small_count):
    """Rate of the three dictionary kinds with and without their shadow cycles."""
    floor = 1 / (1 / 6 + 1 / 8)
    for kind, blocks, step in (("rate_dictionary", count, 0.02),
                               ("rate_dictionary_copy", count, 0.02),
                               ("rate_dictionary_small", small_count, 0.005)):
        for rate_name, engine_rate in (("2:1 floor", floor), ("5.9 B/cycle", 5.9)):
            with_copy, steady, cycles = dictionary_case(kind, blocks, engine_rate,
                                                        step_us=step)
            without, steady_without, _ = dictionary_case(kind, blocks, engine_rate,
                                                         shadow=False, step_us=step)
            sizes = [size for size, _ in dictionary_blocks(kind, blocks)]
            decode = sum(sizes) / engine_rate
            row(f"{kind}, engine at {rate_name}", "750 MB/s", f"{with_copy:.1f} MB/s",
                f"{without:.1f} without shadow words; after the first block {steady:.1f} and "
                f"{steady_without:.1f}; {cycles} shadow cycles a stream, "
                f"{100 * cycles / decode:.2f} % of its {decode:.0f} decode cycles")


def shadow_rows(row):
    """Shadow-word cost against the decode cycles of one block."""
    floor = 1 / (1 / 6 + 1 / 8)
    copy = shadow_words(DICTIONARY_MAX, False)
    for size in (MAX_BLOCK, 61441):
        for rate in (5.9, floor):
            decode = size / rate
            row(f"Copy after a {size:,}-byte block at {rate:.2f} B/cycle", "",
                f"{100 * copy / decode:.1f} %", f"{copy} cycles against {decode:.0f}")
    for size in (1024, 96):
        decode = size / floor
        row(f"Bypass load, {size:,}-byte block at the 2:1 floor", "",
            f"{100 * BYPASS_ROWS / decode:.1f} %", f"{BYPASS_ROWS} cycles against {decode:.0f}")
    rate = 61441 / (61441 / floor + copy)
    row("Engine floor with a copy after every 61,441-byte block", "", f"{rate:.3f} B/cycle",
        f"{rate * DEC_MHZ:.0f} MB/s")
    cycles = math.ceil(96 / floor) + BYPASS_ROWS
    row("96-byte dictionary block at the 2:1 floor", "", f"{96 / cycles:.3f} B/cycle",
        f"{cycles} cycles, {4 * 96 / cycles * DEC_MHZ:.0f} MB/s over four engines")


# report

def main(argv=None):
    global CREDIT_SPACING
    parser = argparse.ArgumentParser(description="Compute the rate and margin figures.")
    parser.add_argument("--quick", action="store_true",
                        help="skip the FIFO and dictionary simulations")
    parser.add_argument("--blocks", type=int, default=32,
                        help="blocks of the dictionary rate kinds, as RATE_BLOCKS")
    parser.add_argument("--small-blocks", type=int, default=2000,
                        help="blocks of rate_dictionary_small")
    parser.add_argument("--credit-spacing", type=int, default=CREDIT_SPACING,
                        help="beats from a credit header to the first unit boundary that "
                             "takes the next credit unit")
    args = parser.parse_args(argv)

    # try another credit spacing in every figure
    CREDIT_SPACING = args.credit_spacing

    rows = []

    def row(figure, specified, found, note=""):
        rows.append((figure, specified, found, note))
        print(f"rates: {figure}: {found}", flush=True)

    per_engine = TARGET_MBPS / ENGINES / DEC_MHZ
    row("Aggregate target", "2.14 B/cycle", f"{per_engine:.3f} B/cycle",
        f"{TARGET_MBPS / ENGINES:.1f} MB/s per engine")

    floor = 1 / (1 / 6 + 1 / 8)
    row("Engine floor, 2:1 data", "3.43 B/cycle", f"{floor:.3f} B/cycle",
        f"{floor * DEC_MHZ:.0f} MB/s, bound N + O/8 with N = O/6")
    worst, shapes = engine_worst_mix()
    row("Engine worst token mix, 2:1", "", f"{worst:.3f} B/cycle",
        f"{worst * DEC_MHZ:.0f} MB/s, mix of (L, M) = {shapes}")
    _, short_block = synth.short_tokens(MAX_BLOCK, 702)
    rate = engine_bytes_per_cycle(short_block)
    row("Engine, short-token 2:1 block", "", f"{rate:.3f} B/cycle",
        f"{rate * DEC_MHZ:.0f} MB/s, ratio {MAX_BLOCK / len(short_block):.3f}")
    _, copy_block, _ = synth.compressible(MAX_BLOCK, 2.0, 1102)
    rate = engine_bytes_per_cycle(copy_block)
    row("Engine, 2:1 copy-model block", "", f"{rate:.3f} B/cycle",
        f"{rate * DEC_MHZ:.0f} MB/s, ratio {MAX_BLOCK / len(copy_block):.3f}")
    row("Engine literal rate", "700 MB/s", f"{WORD_BYTES * DEC_MHZ:.0f} MB/s")

    ingress = ingress_payload_mbps()
    row("Ingress payload", "477 MB/s", f"{ingress:.1f} MB/s", "256-byte frames, no training")
    row("Ingress load at 2:1", "79 %", f"{375 / ingress * 100:.1f} %", "375 MB/s compressed")

    large = egress_mbps(MAX_BLOCK)
    late = egress_mbps(MAX_BLOCK, credit_from_end=True)
    alone = egress_mbps(MAX_BLOCK, trailer_rides=False)
    legacy = egress_mbps(MAX_BLOCK, legacy=True)
    row("Egress payload, 65,536-byte blocks", "about 927 MB/s", f"{large:.1f} MB/s",
        f"{late:.1f} when credit spacing counts from the unit's end, {alone:.1f} with "
        f"every trailer alone, {legacy:.1f} in release 2.1")
    row("Egress share a stream, four streams", "231.9 MB/s", f"{large / ENGINES:.1f} MB/s",
        f"against {2 * ingress / ENGINES:.1f} MB/s of 2:1 output from the ingress share")

    spec_floor = smallest_block(spec_small_block_mbps)
    period_floor = smallest_block(credit_period_mbps)
    sim_floor = smallest_block(egress_mbps)
    bound_floor = smallest_block(bound_small_block_mbps)
    row("Smallest block, formula", "88 bytes", f"{spec_floor} bytes",
        f"{spec_small_block_mbps(spec_floor):.1f} MB/s at {spec_floor}, "
        f"{spec_small_block_mbps(spec_floor - 1):.1f} at {spec_floor - 1}, "
        f"{spec_small_block_mbps(96):.1f} at 96")
    row("Smallest block, credit period", "", f"{period_floor} bytes",
        f"{credit_period_mbps(period_floor):.1f} MB/s at {period_floor}, "
        f"{credit_period_mbps(period_floor - 1):.1f} at {period_floor - 1}, "
        f"{credit_period_mbps(96):.1f} at 96")
    row("Smallest block, scheduler model", "", f"{sim_floor} bytes",
        f"{egress_mbps(sim_floor):.1f} MB/s; 96 bytes gives {egress_mbps(96):.1f}, "
        f"{egress_mbps(96, legacy=True):.1f} in release 2.1")
    row("Smallest block, any credit phase", "", f"{bound_floor} bytes",
        f"{bound_small_block_mbps(bound_floor):.1f} MB/s; 96 bytes gives "
        f"{bound_small_block_mbps(96):.1f}")
    ingress_floor = smallest_block(ingress_small_block_mbps)
    row("Smallest 2:1 block, ingress", "", f"{ingress_floor} bytes",
        f"{ingress_small_block_mbps(96):.1f} MB/s at 96 bytes")
    widest = credit_gap_search()
    bound = CREDIT_SPACING - 1 + MAX_UNIT_BEATS
    row("Credit header spacing", "133 beats", f"{widest} beats",
        f"widest over random block sizes, bound {bound} beats ({bound / LINK_MHZ:.2f} us)")

    engine_floor = floor * DEC_MHZ
    for streams, specified in ((1, "300 MB/s"), (2, "600 MB/s"), (4, "750 MB/s")):
        ingress_share = ingress / streams * 2
        bound = min(engine_floor, ingress_share, large / streams)
        row(f"Streams loaded, {streams} of 4, 2:1", specified,
            f"{streams * bound:.0f} MB/s",
            f"per stream the lowest of engine floor {engine_floor:.0f}, ingress share "
            f"{ingress_share:.0f} and egress share {large / streams:.0f} MB/s")

    if not args.quick:
        for depth, claimed in ((512, "726 MB/s"), (1024, "802 MB/s")):
            rate, period, from_start = fifo_case(depth)
            row(f"FIFO case, {depth} words", claimed, f"{rate:.0f} MB/s",
                f"{period:.0f} us per block, egress {large:.0f} MB/s; "
                f"{from_start:.1f} MB/s from empty FIFOs over 8 blocks a stream")
            rate, period, _ = fifo_case(depth, egress_total=legacy)
            row(f"FIFO case, {depth} words, release 2.1 egress", "", f"{rate:.0f} MB/s",
                f"{period:.0f} us per block at {legacy:.1f} MB/s")
            rate, period, _ = fifo_case(depth, credit_delay_us=2.0)
            row(f"FIFO case, {depth} words, 2 us credit delay", "", f"{rate:.0f} MB/s",
                f"{period:.0f} us per block")
        _, _, from_start = fifo_case(1024, blocks=2)
        row("FIFO case, 1024 words, 2 blocks a stream", "", f"{from_start:.1f} MB/s",
            "from empty FIFOs, as RATE_BLOCKS=8 runs it")

    link_us, tail_us, total_us, rate = incompressible_floor()
    riding = incompressible_floor(incompressible_tail_beats(trailer_rides=True))
    row("Incompressible egress tail", "", f"{tail_us:.2f} us",
        f"{incompressible_tail_beats()} beats, {incompressible_tail_beats(True)} when the "
        f"trailers ride")
    row("Incompressible floor", "475.0 MB/s", f"{rate:.1f} MB/s",
        f"{RATE_BLOCKS * MAX_BLOCK:,} bytes in {total_us:.2f} us, link {link_us:.2f} us; "
        f"{riding[3]:.1f} MB/s when the trailers ride")

    shadow_rows(row)
    if not args.quick:
        dictionary_rows(row, args.blocks // ENGINES, args.small_blocks // ENGINES)

    widths = [max(len(str(entry[column])) for entry in rows + [("Figure", "Specification",
                                                                "Model", "Note")])
              for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    print()
    print(rule)
    print("  ".join(title.ljust(width) for title, width in
                    zip(("Figure", "Specification", "Model", "Note"), widths)))
    print(rule)
    for entry in rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(entry, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
