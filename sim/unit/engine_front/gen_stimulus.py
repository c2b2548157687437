#!/usr/bin/env python3
# Engine front-end stimulus

import argparse
import random
import struct
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from lzdmodel import (HEADER_BYTES, Status, TokenWriter, compress, decode_block,  # noqa: E402
                      make_block, pack_header, unpack_header)
from lzdmodel import synth  # noqa: E402

# entry commands, bits 79:72 of each line
CMD_WORD = 0x01
CMD_BLOCK = 0x02
CMD_DATA = 0x03
CMD_ABORT = 0x04
CMD_SOFT = 0x05
CMD_TEST = 0x06
CMD_TEST_END = 0x07
CMD_RATE = 0x08
CMD_SOFT_LEVEL = 0x09
CMD_FINISH = 0xFF

# test modes
MODE_GAPS = 0x1
MODE_STALLS = 0x2
MODE_RATE = 0x4


def truncated_run_extra(block, written):
    """Literals that the front end writes before it sees that a literal run
    is cut short by the block end.

    The specification (Block format, Status codes) leaves the trailer
    length of a failed block informative. The model writes none of such a
    token's literals, while the front end streams 8-byte chunks while more
    than 8 literals remain and 8 are present, except for a token of 9 to 14
    literals, which goes only when all its literals are present.
    """
    header = unpack_header(block)
    end = len(block)
    position = HEADER_BYTES
    while position < end:
        token = block[position]
        position += 1
        count = token >> 4
        if count == 15:
            while True:
                byte = block[position]
                position += 1
                count += byte
                if byte != 255:
                    break
        if end - position < count:
            if count > header.length - len(written):
                return b""
            available = end - position
            chunks = 0
            while count - 8 * chunks > 8 and 8 * chunks + 8 <= available:
                chunks += 1
            return block[position:position + 8 * chunks]
        position += count
        if position == end:
            break
        position += 2
        if token & 0x0F == 15:
            while block[position] == 255:
                position += 1
            position += 1
    raise ValueError("no truncated literal run found")


class Stimulus:
    def __init__(self):
        self.lines = []
        self.tag = 0x100
        self.block_count = 0

    def entry(self, command, payload):
        self.lines.append(f"{command:02x}{payload:018x}")

    def test(self, name, mode, minimum_rate=None):
        text = name.encode()[:8]
        self.entry(CMD_TEST, int.from_bytes(text, "big") | mode << 64)
        if minimum_rate is not None:
            self.entry(CMD_RATE, round(minimum_rate * 100))

    def test_end(self):
        self.entry(CMD_TEST_END, 0)

    def next_tag(self):
        self.tag = (self.tag + 1) & 0xFFFF or 1
        return self.tag

    def expect(self, tag, status, written, check_written=True, affected=False, short_tag=False,
               lost=False):
        """One block as the front end must end it, CRC left to the back end."""
        payload = (tag | int(status) << 16 | len(written) << 20
                   | int(check_written) << 37 | int(affected) << 38 | int(short_tag) << 39
                   | int(lost) << 40)
        self.entry(CMD_BLOCK, payload)
        for start in range(0, len(written), 8):
            chunk = written[start:start + 8]
            self.entry(CMD_DATA, int.from_bytes(chunk, "little") | len(chunk) << 64)
        self.block_count += 1

    def words(self, data, sob=True, eob=True, sizes=None):
        """Cut data into FIFO words, 8 bytes each unless sizes are given."""
        sizes = list(sizes) if sizes else []
        position = 0
        first = True
        while position < len(data):
            size = sizes.pop(0) if sizes else 8
            chunk = data[position:position + size]
            position += len(chunk)
            last = position >= len(data)
            word = (int.from_bytes(chunk, "little") | len(chunk) << 64
                    | int(sob and first) << 68 | int(eob and last) << 69)
            self.entry(CMD_WORD, word)
            first = False

    def junk(self, rng, count):
        for _ in range(count):
            word = int.from_bytes(rng.randbytes(8), "little") | rng.randint(1, 8) << 64
            self.entry(CMD_WORD, word | rng.randint(0, 1) << 69)

    def block(self, block, *, sizes=None, affected=False):
        """Feed one block and its expectation; the block's tag is replaced."""
        tag = self.next_tag()
        block = retag(block, tag)
        result = decode_block(block)
        status = Status.GOOD if result.status is Status.CRC else result.status
        written = result.output
        if result.reason == "literals run past the block end":
            written += truncated_run_extra(block, written)
        self.expect(tag & (0xFF if len(block) < 2 else 0xFFFF), status, written,
                    affected=affected, short_tag=len(block) < 2)
        self.words(block, sizes=sizes)
        return tag


def retag(block, tag):
    return (struct.pack("<H", tag) + bytes(block[2:]))[:len(block)]


# block sources

def good_blocks(rng):
    blocks = []
    for size in (1, 2, 7, 8, 9, 13, 40, 100, 257, 1000, 3000):
        blocks.append(compress(synth.copy_model(size, 0.4, rng.randint(0, 1 << 30))))
    for size in (1, 8, 15, 16, 100, 600):
        blocks.append(compress(synth.incompressible(size, rng.randint(0, 1 << 30))))
    tokens, output = synth.offset_sweep(list(range(1, 70)) + [100, 1000], rng.randint(0, 1 << 30))
    blocks.append(make_block(tokens, output))
    blocks.append(compress(synth.periodic_runs([1, 2, 3, 5, 8, 13, 40], rng.randint(0, 1 << 30))))

    # literal counts across the nibble, the fast-path limit and the extension edges
    for count in (0, 1, 4, 5, 8, 9, 12, 14, 15, 16, 17, 23, 24, 25, 31, 32, 269, 270, 271, 300):
        writer = TokenWriter().token(rng.randbytes(20), 5, 9)
        writer.token(rng.randbytes(count), rng.randint(1, 20), 4 + rng.randint(0, 20))
        writer.token(rng.randbytes(count % 9), 3, 4)
        writer.last(rng.randbytes(count))
        blocks.append(make_block(writer.getvalue()))

    # match lengths across the nibble and extension edges
    for length in (4, 5, 12, 18, 19, 20, 33, 273, 274, 275, 529, 2000):
        for lits in (0, 3, 8, 11):
            writer = TokenWriter().token(rng.randbytes(16), rng.randint(1, 16), 4)
            writer.token(rng.randbytes(lits), rng.randint(1, 20), length)
            writer.last(rng.randbytes(rng.randint(0, 3)))
            blocks.append(make_block(writer.getvalue()))

    # no last token: the block ends right after a match
    writer = TokenWriter().token(rng.randbytes(10), 10, 30).token(b"", 7, 5)
    blocks.append(make_block(writer.getvalue()))

    # wrong CRC, which only the back end sees
    block = bytearray(compress(synth.copy_model(200, 0.3, 7)))
    block[8] ^= 0x55
    blocks.append(bytes(block))
    return blocks


def bad_blocks(rng):
    blocks = []
    sound = TokenWriter().token(rng.randbytes(12), 4, 9).last(rng.randbytes(3)).getvalue()
    output_length = 12 + 9 + 3

    # header
    blocks.append(pack_header(0, 0, 0) + sound)
    blocks.append(pack_header(0, 65537, 0) + sound)
    blocks.append(pack_header(0, 0x10000 * 3, 0) + sound)
    blocks.append(pack_header(0, output_length, 0, flags=0x02) + sound)
    blocks.append(pack_header(0, output_length, 0, flags=0x80) + sound)
    blocks.append(pack_header(0, output_length, 0, flags=0x01) + sound)
    blocks.append(pack_header(0, output_length, 0, reserved=0x10) + sound)

    # block ends inside its header, or right after it
    full = pack_header(0, output_length, 0) + sound
    for size in range(1, HEADER_BYTES + 1):
        blocks.append(full[:size])

    # offsets
    blocks.append(make_block(TokenWriter().token(rng.randbytes(5), 0, 4).last(b"").getvalue(),
                             length=9, crc=0))
    blocks.append(make_block(TokenWriter().token(rng.randbytes(5), 6, 4).last(b"").getvalue(),
                             length=9, crc=0))
    blocks.append(make_block(TokenWriter().token(b"", 1, 4).last(b"").getvalue(),
                             length=4, crc=0))
    writer = TokenWriter().token(rng.randbytes(30), 7, 40).token(rng.randbytes(11), 82, 4)
    blocks.append(make_block(writer.last(b"").getvalue(), length=200, crc=0))
    writer = TokenWriter().token(rng.randbytes(30), 7, 40).token(rng.randbytes(3), 74, 50)
    blocks.append(make_block(writer.last(b"").getvalue(), length=200, crc=0))

    # lengths against the declared length
    for declared in (5, 11, 12, 20, 23, 25, 60):
        blocks.append(pack_header(0, declared, 0) + sound)
    long_run = TokenWriter().last(rng.randbytes(300)).getvalue()
    for declared in (16, 299, 301):
        blocks.append(pack_header(0, declared, 0) + long_run)

    # last token with a match nibble
    for count in (0, 2, 8, 10, 20):
        tokens = TokenWriter().token(rng.randbytes(6), 2, 6).last(rng.randbytes(count), match_nibble=5)
        blocks.append(make_block(tokens.getvalue(), length=12 + count, crc=0))

    # cut short at every byte of some token streams
    streams = [
        TokenWriter().token(rng.randbytes(3), 3, 25).token(rng.randbytes(20), 9, 300)
        .token(rng.randbytes(12), 40, 6).last(rng.randbytes(5)).getvalue(),
        TokenWriter().token(rng.randbytes(40), 9, 4).token(rng.randbytes(7), 1, 18)
        .last(rng.randbytes(290)).getvalue(),
    ]
    for stream in streams:
        block = make_block(stream)
        for size in range(HEADER_BYTES + 1, len(block)):
            if size < 60 or size % 7 == 0 or size > len(block) - 12:
                blocks.append(block[:size])

    # random damage to sound blocks
    for _ in range(60):
        block = bytearray(compress(synth.copy_model(rng.randint(20, 400), 0.4,
                                                    rng.randint(0, 1 << 30))))
        for _ in range(rng.randint(1, 4)):
            block[rng.randrange(HEADER_BYTES, len(block))] = rng.randrange(256)
        blocks.append(bytes(block))
    return blocks


def random_sizes(rng, length):
    sizes = []
    while sum(sizes) < length:
        sizes.append(rng.choice([8, 8, 8, rng.randint(1, 8)]))
    return sizes


# tests

def add_functional(stim, rng, good, bad):
    stim.test("good", MODE_GAPS | MODE_STALLS)
    for block in good:
        stim.block(block)
    stim.test_end()

    stim.test("good_run", 0)
    for block in good:
        stim.block(block)
    stim.test_end()

    stim.test("bad", MODE_GAPS | MODE_STALLS)
    for block in bad:
        stim.block(block)
        if rng.random() < 0.1:
            stim.junk(rng, rng.randint(1, 3))
    stim.test_end()

    stim.test("bad_run", 0)
    for block in bad:
        stim.block(block)
    stim.test_end()

    # partial words inside blocks are packed into a contiguous stream
    stim.test("partial", MODE_GAPS | MODE_STALLS)
    for _ in range(80):
        block = rng.choice(good + bad)
        stim.block(block, sizes=random_sizes(rng, len(block)))
    stim.test_end()

    # a start of block inside an open block
    stim.test("sob", MODE_GAPS | MODE_STALLS)
    for _ in range(40):
        block = rng.choice(good if rng.random() < 0.5 else bad)
        if len(block) > 3 and rng.random() < 0.7:
            tag = stim.next_tag()
            cut = retag(block, tag)[:rng.randint(1, len(block))]
            status = decode_block(cut).status
            if status in (Status.GOOD, Status.CRC):
                status = Status.LENGTH
            stim.expect(tag & (0xFF if len(cut) < 2 else 0xFFFF), status, b"",
                        check_written=False, short_tag=len(cut) < 2)
            sizes = random_sizes(rng, len(cut)) if rng.random() < 0.3 else None
            stim.words(cut, eob=False, sizes=sizes)
        stim.block(rng.choice(good))
    stim.test_end()


def add_events(stim, rng, command, name, good, bad):
    stim.test(name, MODE_GAPS | MODE_STALLS)
    long_good = [block for block in good if len(block) >= 20]
    for round_index in range(30):
        for _ in range(rng.randint(0, 4)):
            stim.block(rng.choice(good + bad[:20]))
        block = rng.choice(long_good)
        tag = stim.next_tag()
        block = retag(block, tag)
        words = [block[i:i + 8] for i in range(0, len(block), 8)]
        cut = rng.randint(0, len(words) - 1) if round_index % 5 else 0
        mark_affected(stim, lost=command == CMD_ABORT)
        result = decode_block(block)
        status = Status.GOOD if result.status is Status.CRC else result.status
        stim.expect(tag, status, result.output, affected=True, lost=command == CMD_ABORT)
        for index, chunk in enumerate(words[:cut]):
            stim.entry(CMD_WORD, int.from_bytes(chunk, "little") | len(chunk) << 64
                       | int(index == 0) << 68 | int(index == len(words) - 1) << 69)
        stim.entry(command, rng.randint(1, 40))
        if command == CMD_SOFT:
            for index, chunk in enumerate(words[cut:], start=cut):
                stim.entry(CMD_WORD, int.from_bytes(chunk, "little") | len(chunk) << 64
                           | int(index == 0) << 68 | int(index == len(words) - 1) << 69)
    stim.block(rng.choice(good))
    stim.test_end()


def mark_affected(stim, depth=3, lost=False):
    """Let the last few blocks end with LINK or ABORT, and after an abort
    also not start at all."""
    marked = 0
    for index in range(len(stim.lines) - 1, -1, -1):
        line = stim.lines[index]
        command = int(line[:2], 16)
        if command in (CMD_TEST, CMD_ABORT, CMD_SOFT, CMD_SOFT_LEVEL):
            break
        if command == CMD_BLOCK:
            payload = int(line[2:], 16) | 1 << 38 | int(lost) << 40
            stim.lines[index] = f"{CMD_BLOCK:02x}{payload:018x}"
            marked += 1
            if marked == depth:
                break


def add_held(stim, rng, good, bad):
    """Blocks fed while the soft reset is held, some of them cut by its end."""
    stim.test("held", MODE_GAPS | MODE_STALLS)
    long_good = [block for block in good if len(block) >= 40]
    for _ in range(30):
        for _ in range(rng.randint(0, 3)):
            stim.block(rng.choice(good + bad[:20]))

        # blocks still queued in the front end may start under the soft reset
        mark_affected(stim, depth=8)
        stim.entry(CMD_SOFT_LEVEL, 1)
        for _ in range(rng.randint(0, 3)):
            stim.block(rng.choice(good + bad[:20]), affected=True)

        # release the bit inside a block, or between blocks
        if rng.random() < 0.5:
            tag = stim.next_tag()
            block = retag(rng.choice(long_good), tag)
            words = [block[i:i + 8] for i in range(0, len(block), 8)]
            cut = rng.randint(1, len(words) - 1)
            result = decode_block(block)
            status = Status.GOOD if result.status is Status.CRC else result.status
            stim.expect(tag, status, result.output, affected=True)
            for index, chunk in enumerate(words):
                if index == cut:
                    stim.entry(CMD_SOFT_LEVEL, 0)
                stim.entry(CMD_WORD, int.from_bytes(chunk, "little") | len(chunk) << 64
                           | int(index == 0) << 68 | int(index == len(words) - 1) << 69)
        else:
            stim.entry(CMD_SOFT_LEVEL, 0)
    stim.block(rng.choice(good))
    stim.test_end()


def add_rates(stim, rng, quick):
    size = 16384 if quick else 65536
    count = 2 if quick else 4

    stim.test("rate_2to1", MODE_RATE, 3.43)
    for index in range(count):
        _, block, _ = synth.compressible(size, 2.0, 500 + index, slack=0.2)
        stim.block(block)
    stim.test_end()

    stim.test("rate_shrt", MODE_RATE, 3.43)
    for index in range(count):
        _, block = synth.short_tokens(size, 600 + index)
        stim.block(block)
    stim.test_end()

    stim.test("rate_raw", MODE_RATE, 5.45)
    for index in range(count):
        stim.block(compress(synth.incompressible(size, 700 + index)))
    stim.test_end()


def main():
    parser = argparse.ArgumentParser(description="Write the engine front-end testbench stimulus.")
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--quick", action="store_true", help="shorter rate blocks")
    parser.add_argument("--break-expectation", action="store_true",
                        help="flip one expected output byte, for a run that must fail")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    stim = Stimulus()
    print("gen_stimulus: building blocks")
    good = good_blocks(rng)
    bad = bad_blocks(rng)
    print("gen_stimulus: functional tests")
    add_functional(stim, rng, good, bad)
    print("gen_stimulus: abort and soft reset")
    add_events(stim, rng, CMD_ABORT, "abort", good, bad)
    add_events(stim, rng, CMD_SOFT, "soft", good, bad)
    add_held(stim, rng, good, bad)
    print("gen_stimulus: rate tests")
    add_rates(stim, rng, args.quick)
    stim.entry(CMD_FINISH, 0)

    if args.break_expectation:
        index = next(i for i, line in enumerate(stim.lines) if int(line[:2], 16) == CMD_DATA)
        value = int(stim.lines[index][2:], 16) ^ 0x01
        stim.lines[index] = f"{CMD_DATA:02x}{value:018x}"

    Path(args.output).write_text("\n".join(stim.lines) + "\n")
    print(f"gen_stimulus: {stim.block_count} blocks, {len(stim.lines)} entries in {args.output}")


if __name__ == "__main__":
    main()
