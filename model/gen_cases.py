#!/usr/bin/env python3
# Test vector generator

import argparse
import difflib
import random
import struct
import sys
import tempfile
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from lzdmodel import (MAX_BLOCK, Status, TokenWriter, compress, crc32, decode_block,  # noqa: E402
                      expand_tokens, find_sequences, make_block, pack_header, scan_tokens)
from lzdmodel import HEADER_BYTES, MAX_OFFSET, Dictionary, length_code  # noqa: E402
from lzdmodel import synth  # noqa: E402
from lzdmodel.dictionary import LONG_BLOCK  # noqa: E402
from lzdmodel.vectors import (GENERATED_LINE, NO_DICTIONARY, format_case,  # noqa: E402
                              format_dictionary, read_vectors)

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


# block builders

def good(name, tokens, tag=0):
    return name, make_block(tokens, tag=tag), Status.GOOD


def bad(name, tokens, declared, status, *, flags=0, reserved=0, crc=0):
    return name, pack_header(0, declared, crc, flags, reserved) + bytes(tokens), status


def body_tokens(data):
    """Tokens for data without the last token; return (writer, bytes left over)."""
    writer = TokenWriter()
    anchor = 0
    for start, end, offset, length in find_sequences(data):
        writer.token(data[start:end], offset, length)
        anchor = end + length
    return writer, data[anchor:]


def opening(rng, writer=None, count=24):
    """Start a token stream with some literals and a match, 32 output bytes."""
    writer = writer or TokenWriter()
    writer.token(rng.randbytes(count), rng.randint(1, count), 32 - count)
    return writer


# sizes and plain data

def build_sizes():
    cases = []
    for size, seed in ((1, 101), (64, 102), (4096, 103), (MAX_BLOCK, 104)):
        data = synth.copy_model(size, 0.5, seed)
        cases.append((f"size_{size}", compress(data), Status.GOOD))
    return cases


def build_basic():
    rng = random.Random(200)
    cases = []

    # cover every compressed length modulo 8
    for count in range(3, 11):
        tokens = TokenWriter().last(rng.randbytes(count)).getvalue()
        cases.append(good(f"literals_{count}_compressed_mod8_{(13 + count) % 8}", tokens))

    # cross the nibble and extension edges
    for count in (14, 15, 16, 269, 270, 271, 524, 525):
        tokens = TokenWriter().last(rng.randbytes(count)).getvalue()
        cases.append(good(f"literals_{count}", tokens))
    for length in (4, 18, 19, 20, 273, 274, 275, 529):
        tokens = opening(rng).token(rng.randbytes(3), 7, length).last(b"").getvalue()
        cases.append(good(f"match_{length}", tokens))

    # vary the last token
    tokens = opening(rng).token(b"", 32, 8).last(b"").getvalue()
    cases.append(good("last_token_empty", tokens))
    tokens = opening(rng).token(b"", 32, 8).getvalue()
    cases.append(good("no_literal_only_last_token", tokens))
    tokens = TokenWriter().token(b"Q", 1, 40).last(b"").getvalue()
    cases.append(good("first_match_offset_1", tokens))

    # reach back exactly to byte 0
    tokens = opening(rng).token(rng.randbytes(5), 37, 6).last(rng.randbytes(2)).getvalue()
    cases.append(good("offset_equals_written", tokens))

    # encode a short text
    data = b"hornbeam-lzd " * 9 + b"end"
    cases.append(("encoded_text", compress(data), Status.GOOD))
    return cases


def build_compressible(target, sizes, seed):
    cases = []
    for index, size in enumerate(sizes):
        data, block, _ = synth.compressible(size, target, seed + index)
        label = f"{int(target)}to1"
        cases.append((f"compress_{label}_{size}", block, Status.GOOD))
    return cases


def build_incompressible():
    return [(f"incompressible_{size}", compress(synth.incompressible(size, 300 + size)),
             Status.GOOD) for size in (64, 4096, MAX_BLOCK)]


# offsets

def require_offsets(block, offsets, overlapping=False):
    """Stop unless the encoder used every offset, with a copy longer than it if asked."""
    used = {token.offset for token in scan_tokens(block)
            if token.offset and (token.match_length > token.offset or not overlapping)}
    missing = sorted(set(offsets) - used)
    if missing:
        raise SystemExit(f"gen_cases: the encoder did not use offsets {missing}")


def build_short_offsets():
    cases = []
    data = synth.periodic_runs(range(1, 8), 401, runs_per_period=10)
    block = compress(data)
    require_offsets(block, range(1, 8), overlapping=True)
    cases.append(("runs_offsets_1_to_7", block, Status.GOOD))
    tokens, _ = synth.offset_sweep(range(1, 8), 402,
                                   match_lengths=lambda offset: range(4, 13))
    cases.append(good("sweep_offsets_1_to_7", tokens))
    return cases


def build_overlap_offsets():
    cases = []
    data = synth.periodic_runs(range(8, 64), 501, runs_per_period=3, run_lengths=(64, 100))
    block = compress(data)
    require_offsets(block, range(8, 64), overlapping=True)
    cases.append(("runs_offsets_8_to_63", block, Status.GOOD))
    tokens, _ = synth.offset_sweep(
        range(8, 64), 502, match_lengths=lambda offset: (4, offset + 1 + offset % 8))
    cases.append(good("sweep_offsets_8_to_63", tokens))
    tokens, _ = synth.offset_sweep(range(8, 64), 504, literal_counts=(0, 3, 8),
                                   match_lengths=lambda offset: (2 * offset + 3,))
    cases.append(good("sweep_offsets_8_to_63_twice_over", tokens))
    tokens, _ = synth.offset_sweep(range(56, 137), 503, history=160,
                                   match_lengths=lambda offset: (4, 8, 12))
    cases.append(good("sweep_offsets_56_to_136", tokens))
    return cases


def build_large_offsets():
    rng = random.Random(600)
    writer = TokenWriter()
    writer.token(rng.randbytes(1024), 1000, 24)
    written = 1048
    end = 65532

    # draw offsets, half near the whole history
    while written < end - 64:
        literals = rng.randbytes(rng.randint(0, 8))
        written += len(literals)
        length = rng.randint(4, 40)
        if rng.random() < 0.5:
            offset = rng.randint(max(64, written - 2048), min(written, 65535))
        else:
            offset = rng.randint(64, min(written, 65535))
        writer.token(literals, offset, length)
        written += length

    # fill to byte 65,532, then copy byte 0 on
    writer.token(b"", written, end - written)
    writer.token(b"", end, 4)
    writer.last(b"")
    tokens = writer.getvalue()
    return [good("offsets_up_to_65532", tokens)]


def build_short_tokens():
    cases = []
    for size, seed in ((4096, 701), (MAX_BLOCK, 702)):
        _, block = synth.short_tokens(size, seed)
        cases.append((f"short_tokens_{size}", block, Status.GOOD))
    return cases


# malformed blocks

def build_malformed():
    rng = random.Random(800)
    cases = []

    # build a good block to break
    base_tokens = (opening(rng).token(rng.randbytes(4), 9, 12)
                   .token(rng.randbytes(20), 30, 20).last(rng.randbytes(6)).getvalue())
    base_output = expand_tokens(base_tokens)
    base = make_block(base_tokens, base_output)
    declared = len(base_output)
    crc = crc32(base_output)

    # break the header
    for length in (0, 65537, 0x20000, 0xFFFFFFFF):
        cases.append(bad(f"header_length_{length}", base_tokens, length, Status.HEADER,
                         crc=crc))
    for flags in (0x02, 0x80):
        cases.append(bad(f"header_flags_{flags:#04x}", base_tokens, declared, Status.HEADER,
                         flags=flags, crc=crc))
    for reserved in (0x01, 0x80):
        cases.append(bad(f"header_byte3_{reserved:#04x}", base_tokens, declared,
                         Status.HEADER, reserved=reserved, crc=crc))
    cases.append(bad("header_dictionary_flag", base_tokens, declared, Status.HEADER,
                     flags=0x01, crc=crc))

    # cut the block inside its header
    for size in (1, 2, 8, 11):
        cases.append((f"length_header_cut_{size}", base[:size], Status.LENGTH))
    cases.append(("length_header_only", base[:12], Status.LENGTH))

    # cut the block inside a token
    cut = opening(rng).getvalue()
    cases.append(bad("length_cut_after_literal_nibble_15", cut + b"\xf4", 64, Status.LENGTH))
    cases.append(bad("length_cut_in_literal_extension", cut + b"\xf4\xff", 400, Status.LENGTH))
    cases.append(bad("length_cut_in_literals",
                     cut + bytes([0x84]) + rng.randbytes(5), 64, Status.LENGTH))
    cases.append(bad("length_cut_in_offset",
                     cut + bytes([0x24]) + rng.randbytes(2) + b"\x05", 64, Status.LENGTH))
    cases.append(bad("length_cut_after_offset_match_nibble_15",
                     cut + bytes([0x2F]) + rng.randbytes(2) + b"\x05\x00", 128, Status.LENGTH))
    cases.append(bad("length_cut_in_match_extension",
                     cut + bytes([0x2F]) + rng.randbytes(2) + b"\x05\x00\xff", 400,
                     Status.LENGTH))

    # overrun the declared length
    tokens = opening(rng).token(rng.randbytes(9)).getvalue()
    cases.append(bad("length_literals_over_declared", tokens, 40, Status.LENGTH))
    tokens = opening(rng).token(rng.randbytes(2), 3, 7).last(b"").getvalue()
    cases.append(bad("length_match_over_declared", tokens, 40, Status.LENGTH))
    data = synth.copy_model(MAX_BLOCK, 0.5, 801)
    writer, rest = body_tokens(data)
    tokens = writer.token(rest, 100, 4).last(b"").getvalue()
    cases.append(bad("length_match_past_65536", tokens, MAX_BLOCK, Status.LENGTH,
                     crc=crc32(data)))
    writer, rest = body_tokens(data)
    tokens = writer.last(rest + b"x").getvalue()
    cases.append(bad("length_literals_past_65536", tokens, MAX_BLOCK, Status.LENGTH,
                     crc=crc32(data)))
    writer, rest = body_tokens(data[:65535])
    tokens = writer.token(rest, 65535, 4).last(b"").getvalue()
    cases.append(bad("length_offset_65535_match_past_65536", tokens, MAX_BLOCK,
                     Status.LENGTH, crc=crc32(data)))

    # break the last token, end short
    tokens = opening(rng).last(rng.randbytes(3), match_nibble=3).getvalue()
    cases.append(bad("length_last_token_match_nibble", tokens, 35, Status.LENGTH))
    tokens = opening(rng).last(b"", match_nibble=15).getvalue()
    cases.append(bad("length_last_token_empty_match_nibble", tokens, 32, Status.LENGTH))
    cases.append(bad("length_short_of_declared", base_tokens, declared + 1, Status.LENGTH,
                     crc=crc))

    # break the offsets
    tokens = opening(rng).token(rng.randbytes(2), 0, 6).last(b"").getvalue()
    cases.append(bad("offset_zero", tokens, 40, Status.OFFSET))
    tokens = opening(rng).token(rng.randbytes(2), 35, 6).last(b"").getvalue()
    cases.append(bad("offset_past_history", tokens, 40, Status.OFFSET))
    tokens = TokenWriter().token(rng.randbytes(3), 4, 4).last(b"").getvalue()
    cases.append(bad("offset_past_history_first_token", tokens, 7, Status.OFFSET))
    writer, rest = body_tokens(data[:65534])
    tokens = writer.token(rest, 65535, 4).last(b"").getvalue()
    cases.append(bad("offset_65535_past_history", tokens, MAX_BLOCK, Status.OFFSET))

    # break the CRC
    cases.append(bad("crc_field", base_tokens, declared, Status.CRC, crc=crc ^ 0x80000000))
    corrupt = bytearray(base)
    corrupt[20] ^= 0x01
    cases.append(("crc_literal_byte", bytes(corrupt), Status.CRC))
    prefix = opening(rng).token(rng.randbytes(4), 9, 12).getvalue()
    tokens = TokenWriter().raw(prefix).token(b"", 31, 6).last(b"").getvalue()
    moved = TokenWriter().raw(prefix).token(b"", 29, 6).last(b"").getvalue()
    output = expand_tokens(tokens)
    cases.append(bad("crc_offset_changed", moved, len(output), Status.CRC,
                     crc=crc32(output)))
    return cases


def build_precedence():
    rng = random.Random(900)
    cases = []

    # put two errors in one token
    tokens = opening(rng).token(rng.randbytes(2), 0, 40).last(b"").getvalue()
    cases.append(bad("offset_zero_and_match_over_declared", tokens, 40, Status.OFFSET))
    tokens = opening(rng).token(rng.randbytes(12), 0, 4).last(b"").getvalue()
    cases.append(bad("literals_over_declared_and_offset_zero", tokens, 40, Status.LENGTH))
    tokens = opening(rng).raw(bytes([0x2F]) + rng.randbytes(2) + b"\x00\x00\xff").getvalue()
    cases.append(bad("offset_zero_and_cut_match_extension", tokens, 400, Status.OFFSET))
    tokens = opening(rng).raw(bytes([0x24]) + rng.randbytes(2) + b"\x00").getvalue()
    cases.append(bad("cut_offset_with_zero_byte", tokens, 64, Status.LENGTH))
    tokens = opening(rng).token(rng.randbytes(2), 200, 40).last(b"").getvalue()
    cases.append(bad("offset_past_history_and_match_over_declared", tokens, 40,
                     Status.OFFSET))
    tokens = TokenWriter().token(b"", 1, 4).last(b"").getvalue()
    cases.append(bad("offset_past_history_and_literals_none", tokens, 4, Status.OFFSET))

    # put errors in two tokens
    tokens = (opening(rng).token(rng.randbytes(2), 0, 6).token(rng.randbytes(30), 3, 30)
              .last(b"").getvalue())
    cases.append(bad("early_offset_late_length", tokens, 48, Status.OFFSET))
    tokens = (opening(rng).token(rng.randbytes(2), 3, 30).token(rng.randbytes(2), 0, 6)
              .last(b"").getvalue())
    cases.append(bad("early_length_late_offset", tokens, 48, Status.LENGTH))
    tokens = (opening(rng).token(rng.randbytes(2), 90, 6).token(rng.randbytes(2), 0, 6)
              .last(b"").getvalue())
    cases.append(bad("early_past_history_late_zero", tokens, 48, Status.OFFSET))

    # set block errors against token errors
    tokens = opening(rng).token(rng.randbytes(2), 0, 6).last(b"").getvalue()
    cases.append(bad("header_reserved_and_offset_zero", tokens, 40, Status.HEADER,
                     reserved=0x10))
    cases.append(bad("header_length_zero_and_offset_zero", tokens, 0, Status.HEADER))
    cases.append(bad("offset_zero_and_crc", tokens, 40, Status.OFFSET, crc=0x12345678))
    tokens = opening(rng).last(rng.randbytes(3), match_nibble=1).getvalue()
    cases.append(bad("last_match_nibble_and_crc", tokens, 35, Status.LENGTH,
                     crc=0x12345678))
    tokens = opening(rng).last(rng.randbytes(3)).getvalue()
    cases.append(bad("short_of_declared_and_crc", tokens, 36, Status.LENGTH,
                     crc=0x12345678))
    header = pack_header(0, 0, 0, flags=0xFE, reserved=0xFF)
    cases.append(("header_cut_with_bad_fields", header[:9], Status.LENGTH))
    return cases


# copy pipeline hazards

class HazardWriter:
    """Tokens that keep count of the bytes written, so offsets stay legal."""

    def __init__(self, rng, history):
        self.rng = rng
        self.writer = TokenWriter().token(rng.randbytes(history), rng.randint(1, history), 4)
        self.written = history + 4

    def token(self, literal_count, offset, length):
        if offset > self.written + literal_count:
            raise SystemExit(f"gen_cases: offset {offset} past {self.written} bytes written")
        self.writer.token(self.rng.randbytes(literal_count), offset, length)
        self.written += literal_count + length

    def block(self):
        return self.writer.last(self.rng.randbytes(self.rng.randint(1, 8))).getvalue()


def build_copy_hazards():
    rng = random.Random(1300)
    cases = []

    # offsets 1 to 8 with the source in the word just ahead, one word a token
    writer = HazardWriter(rng, 16)
    for _ in range(24):
        for offset in range(1, 9):
            for literal_count in range(0, min(offset, 5)):
                writer.token(literal_count, offset, rng.randint(4, 8 - literal_count))
    cases.append(good("lane_registers_offsets_1_to_8", writer.block()))

    # no literals and offset 57 to 63 behind literal runs that starve the parser
    writer = HazardWriter(rng, 72)
    for _ in range(160):
        writer.token(rng.randint(9, 40), rng.randint(9, 63), rng.randint(4, 12))
        writer.token(0, rng.choice((63, 63, 62, 61, 60, 59, 58, 57)), rng.randint(4, 16))
    cases.append(good("window_edge_offsets_57_to_63", writer.block()))

    # history copies back to back, each with another offset, then behind a stall
    writer = HazardWriter(rng, 600)
    for _ in range(100):
        for _ in range(rng.randint(2, 5)):
            writer.token(0, rng.randint(64, min(writer.written, 4000)), rng.randint(4, 20))
        writer.token(rng.randint(9, 40), rng.randint(64, min(writer.written, 4000)),
                     rng.randint(4, 8))
    cases.append(good("history_back_to_back", writer.block()))

    # offset 64 right behind five full words, at every lane
    writer = HazardWriter(rng, 80)
    for _ in range(12):
        for lane in range(8):
            writer.token(lane, rng.randint(lane + 1, 63), 4)
            for _ in range(5):
                writer.token(0, rng.randint(8, 63), 8)
            writer.token(0, 64, 8)
    cases.append(good("history_offset_64_after_five_words", writer.block()))

    # history reads at every pair of write and source lanes
    writer = HazardWriter(rng, 200)
    for _ in range(6):
        for lane in range(8):
            for source_lane in range(8):
                offset = 64 + 8 * rng.randint(0, 20) + (lane - source_lane) % 8
                writer.token(rng.randint(0, 3), offset, rng.randint(4, 16))
    cases.append(good("history_lane_pairs", writer.block()))
    return cases


# preset dictionary

def make_dictionary(name, identifier, length, seed):
    """Random-looking bytes with repeats, so that matches into them are found."""
    return Dictionary(synth.copy_model(length, 0.5, seed), identifier, name)


class DictionaryWriter:
    """Tokens of a dictionary block that keep count of P, so offsets stay legal."""

    def __init__(self, rng, dictionary):
        self.rng = rng
        self.dictionary = dictionary
        self.writer = TokenWriter()
        self.written = 0
        self.marks = []

    def limit(self, literal_count=0):
        """Largest offset after literal_count more literals, P + D."""
        return min(self.written + literal_count + self.dictionary.length, MAX_OFFSET)

    def token(self, literal_count, offset, length, *, mark=False):
        if not 1 <= offset <= self.limit(literal_count):
            raise SystemExit(f"gen_cases: offset {offset} past P + D = "
                             f"{self.limit(literal_count)}")
        if mark:
            # keep where the offset field lies, to break it later
            extension = length_code(literal_count)[1]
            self.marks.append(len(self.writer.data) + 1 + len(extension) + literal_count)
        self.writer.token(self.rng.randbytes(literal_count), offset, length)
        self.written += literal_count + length

    def from_dictionary(self, literal_count, source, length, **options):
        """A match whose source starts at dictionary byte source."""
        offset = self.written + literal_count + self.dictionary.length - source
        self.token(literal_count, offset, length, **options)

    def straddle(self, literal_count, before, length):
        """A match that starts the given number of bytes before the dictionary's end
        and runs on into the block."""
        self.from_dictionary(literal_count, self.dictionary.length - before, length)

    def filler(self):
        """A short token inside the block, or into the dictionary when the block is empty."""
        literal_count = self.rng.randint(0, 6)
        offset = self.rng.randint(1, min(self.limit(literal_count), 4096))
        self.token(literal_count, offset, self.rng.randint(4, 24))

    def tokens(self):
        return self.writer.getvalue() + TokenWriter().last(
            self.rng.randbytes(self.rng.randint(0, 8))).getvalue()


def dictionary_case(name, tokens, dictionary, status=Status.GOOD):
    return name, make_block(tokens, dictionary=dictionary), status, dictionary


def encoded_rest(dictionary, opening, size, seed, literal_probability=0.45):
    """Hand-built opening tokens, then encoded data up to size output bytes."""
    head = expand_tokens(opening, dictionary)
    history = dictionary.data + head
    data = synth.copy_model(size - len(head), literal_probability, seed, prefix=history)
    writer = TokenWriter().raw(opening)
    anchor = 0
    for start, end, offset, length in find_sequences(data, dictionary=history):
        writer.token(data[start:end], offset, length)
        anchor = end + length
    return writer.last(data[anchor:]).getvalue()


def dictionary_reads(tokens, dictionary):
    """(source start, source end) in dictionary bytes of every match that reads it."""
    reads = []
    written = 0
    for token in tokens:
        written += token.literals
        if token.offset > written:
            start = dictionary.length - (token.offset - written)
            reads.append((start, min(dictionary.length, start + token.match_length)))
        written += token.match_length
    return reads


def check_dictionary_file(items, parts=8):
    """Parts of each dictionary that its GOOD cases read, by dictionary name."""
    read = {}
    for item in items:
        if isinstance(item, Dictionary) or item[2] is not Status.GOOD:
            continue
        dictionary = item[3]
        for start, end in dictionary_reads(scan_tokens(item[1], dictionary), dictionary):
            size = dictionary.length // parts
            read.setdefault(dictionary.name, set()).update(
                range(start // size, (end - 1) // size + 1))
    return read


def build_dict_basic():
    items = []
    for stream in range(4):
        rng = random.Random(1400 + stream)
        dictionary = make_dictionary(f"basic_s{stream}", 0x10 + stream, 4096, 1410 + stream)
        items.append(dictionary)

        # encode data that copies from the dictionary
        size = 3072 + 1024 * stream
        _, block, _ = synth.compressible(size, 2.0, 1420 + stream, dictionary=dictionary)
        items.append((f"s{stream}_0", block, Status.GOOD, dictionary))

        # read every 512-byte part of the dictionary
        writer = DictionaryWriter(rng, dictionary)
        for part in range(8):
            for _ in range(6):
                source = 512 * part + rng.randint(0, 480)
                writer.from_dictionary(rng.randint(0, 3), source, rng.randint(8, 32))
                writer.filler()
        items.append(dictionary_case(f"s{stream}_1", writer.tokens(), dictionary))

        # straddle the dictionary end, and read byte 0 at offset P + D
        writer = DictionaryWriter(rng, dictionary)
        writer.from_dictionary(0, 0, 16)
        for index in range(60):
            before = rng.randint(1, 64)
            writer.straddle(rng.randint(0, 4), before, before + rng.randint(1, 24))
            writer.filler()
            if index % 15 == 14:
                writer.from_dictionary(rng.randint(0, 2), 0, rng.randint(4, 12))
        items.append(dictionary_case(f"s{stream}_2", writer.tokens(), dictionary))

        # mix every kind of offset
        writer = DictionaryWriter(rng, dictionary)
        while writer.written < 7000 + 256 * stream:
            kind = rng.randrange(5)
            literal_count = rng.randint(0, 6)
            length = rng.randint(4, 28)
            if kind == 0:
                writer.from_dictionary(literal_count, rng.randrange(4096 - length), length)
            elif kind == 1:
                writer.straddle(literal_count, rng.randint(1, length - 1), length)
            elif kind == 2 and writer.written > 64:
                writer.token(literal_count, rng.randint(1, 63), length)
            elif kind == 3 and writer.written > 64:
                writer.token(literal_count, rng.randint(64, writer.written), length)
            else:
                writer.token(literal_count, writer.limit(literal_count), length)
        items.append(dictionary_case(f"s{stream}_3", writer.tokens(), dictionary))

        # break one offset to P + D + 1, all else as in a good block
        writer = DictionaryWriter(rng, dictionary)
        while writer.written < 1024 + 512 * stream:
            writer.filler()
        writer.from_dictionary(rng.randint(0, 5), 0, 8, mark=True)
        for _ in range(12):
            writer.filler()
        good_block = make_block(writer.tokens(), dictionary=dictionary)
        broken = bytearray(good_block)
        field = HEADER_BYTES + writer.marks[0]
        offset = int.from_bytes(broken[field:field + 2], "little") + 1
        broken[field:field + 2] = offset.to_bytes(2, "little")
        items.append((f"s{stream}_4", bytes(broken), Status.OFFSET, dictionary))

    # every 512-byte part of every dictionary is read
    for name, parts in check_dictionary_file(items).items():
        if parts != set(range(8)):
            raise SystemExit(f"gen_cases: {name}: parts {sorted(set(range(8)) - parts)} unread")
    return items


def build_dict_lengths():
    items = []
    for number, length in enumerate((1, 8, 4092, 4096), start=1):
        rng = random.Random(1500 + length)
        dictionary = make_dictionary(f"len_{length}", number, length, 1510 + number)
        items.append(dictionary)
        for offset in range(1, 64):
            # reach the dictionary tail at offset k, after k - D literals if D < k
            writer = DictionaryWriter(rng, dictionary)
            literal_count = max(0, offset - length)
            writer.token(literal_count, offset, 4 + (7 * offset) % 29)
            for _ in range(rng.randint(2, 5)):
                writer.filler()
            tokens = writer.tokens()
            if len(expand_tokens(tokens, dictionary)) >= 200:
                raise SystemExit(f"gen_cases: d{length}_o{offset} is not a short block")
            items.append(dictionary_case(f"d{length}_o{offset}", tokens, dictionary))
    return items


def after_long_block(name, dictionary, seed):
    """First token with no literals and offset D = P + D, then more tokens."""
    rng = random.Random(seed)
    writer = DictionaryWriter(rng, dictionary)
    writer.token(0, dictionary.length, 40)
    for _ in range(40):
        writer.filler()
    writer.from_dictionary(1, 0, 8)
    return dictionary_case(name, writer.tokens(), dictionary)


def build_dict_after_long_block():
    dictionary = make_dictionary("long_dict", 0x21, 4096, 1601)
    items = [dictionary]
    for size, seed in ((61448, 1610), (LONG_BLOCK, 1620)):
        data = synth.copy_model(size, 0.5, seed)
        items.append((f"long_{size}", compress(data), Status.GOOD))
        items.append(after_long_block(f"after_{size}", dictionary, seed + 1))
    return items


def build_dict_header_errors():
    rng = random.Random(1700)
    dictionary = make_dictionary("hdr_dict", 0x31, 256, 1701)
    writer = DictionaryWriter(rng, dictionary)
    writer.from_dictionary(0, 100, 24)
    for _ in range(12):
        writer.filler()
    tokens = writer.tokens()
    output = expand_tokens(tokens, dictionary)
    plain = TokenWriter().token(rng.randbytes(20), 7, 30).last(rng.randbytes(5)).getvalue()
    plain_output = expand_tokens(plain)

    header = pack_header(0, len(output), crc32(output), 0x01, 0x31)
    wrong = pack_header(0, len(output), crc32(output), 0x01, 0x32)
    byte3 = pack_header(0, len(plain_output), crc32(plain_output), 0x00, 0x31)
    return [
        dictionary,
        ("no_dict", header + tokens, Status.HEADER, NO_DICTIONARY),
        ("wrong_id", wrong + tokens, Status.HEADER, dictionary),
        ("byte3_no_flag", byte3 + plain, Status.HEADER, dictionary),
        ("good", header + tokens, Status.GOOD, dictionary),
    ]


def opening_from_dictionary(rng, dictionary, *, tail=None):
    """First token of a block that reads the dictionary."""
    writer = DictionaryWriter(rng, dictionary)
    if tail is not None:
        writer.from_dictionary(tail, dictionary.length - 16, 16)
    else:
        length = rng.randint(8, 40)
        source = rng.randrange(max(1, dictionary.length - length))
        writer.from_dictionary(rng.randint(0, 8), source, length)
    return writer.writer.getvalue()


def build_dict_reload():
    items = []
    for label, identifier, count in (("a", 0x41, 8), ("b", 0x42, 4)):
        rng = random.Random(1800 + identifier)
        dictionary = make_dictionary(f"reload_{label}", identifier, 2048, 1810 + identifier)
        items.append(dictionary)
        for index in range(count):
            opening_tokens = opening_from_dictionary(rng, dictionary)
            tokens = encoded_rest(dictionary, opening_tokens, rng.randint(2048, 4096),
                                  rng.randrange(1 << 30))
            items.append(dictionary_case(f"{label}_{index}", tokens, dictionary))
    return items


def build_dict_resets():
    rng = random.Random(1900)
    reset = make_dictionary("reset_dict", 0x51, 4096, 1901)
    short = make_dictionary("short_dict", 0x52, 100, 1902)
    items = [reset, short]
    for index in range(12):
        opening_tokens = opening_from_dictionary(rng, reset)
        tokens = encoded_rest(reset, opening_tokens, rng.randint(4096, 16384),
                              rng.randrange(1 << 30))
        items.append(dictionary_case(f"r_{index}", tokens, reset))
    for index in range(4):
        opening_tokens = opening_from_dictionary(rng, short)
        tokens = encoded_rest(short, opening_tokens, rng.randint(1024, 4096),
                              rng.randrange(1 << 30))
        items.append(dictionary_case(f"s_{index}", tokens, short))
    for index in range(4):
        data = synth.copy_model(rng.randint(1024, 4096), 0.45, rng.randrange(1 << 30))
        items.append((f"plain_{index}", compress(data), Status.GOOD))
    for index, literal_count in enumerate((0, 3, 8, 13)):
        opening_tokens = opening_from_dictionary(rng, reset, tail=literal_count)
        tokens = encoded_rest(reset, opening_tokens, rng.randint(1024, 4096),
                              rng.randrange(1 << 30))
        items.append(dictionary_case(f"tail_{index}", tokens, reset))
    return items


FILES = [
    ("sizes.vec", build_sizes),
    ("basic.vec", build_basic),
    ("compress_2to1.vec", lambda: build_compressible(2.0, (1000, 4096, MAX_BLOCK), 1100)),
    ("compress_3to1.vec", lambda: build_compressible(3.0, (4096, MAX_BLOCK), 1200)),
    ("incompressible.vec", build_incompressible),
    ("short_offsets.vec", build_short_offsets),
    ("overlap_offsets.vec", build_overlap_offsets),
    ("large_offsets.vec", build_large_offsets),
    ("short_tokens.vec", build_short_tokens),
    ("malformed.vec", build_malformed),
    ("precedence.vec", build_precedence),
    ("copy_hazards.vec", build_copy_hazards),
    ("dict_basic.vec", build_dict_basic),
    ("dict_lengths.vec", build_dict_lengths),
    ("dict_after_long_block.vec", build_dict_after_long_block),
    ("dict_header_errors.vec", build_dict_header_errors),
    ("dict_reload.vec", build_dict_reload),
    ("dict_resets.vec", build_dict_resets),
]


# file writing

def with_tag(block, tag):
    if len(block) < 2:
        return block
    return struct.pack("<H", tag) + block[2:]


def summary_row(file_name, name, block, dictionary=None):
    result = decode_block(block, dictionary)
    if result.status is not Status.GOOD:
        return f"{file_name},{name},{result.status.name},{result.declared},{len(block)},,,"
    tokens = scan_tokens(block, dictionary)
    ratio = result.declared / len(block)
    per_token = sum(token.input_bytes for token in tokens) / len(tokens)
    largest = max(token.offset for token in tokens)
    return (f"{file_name},{name},GOOD,{result.declared},{len(block)},{ratio:.3f},"
            f"{len(tokens)},{per_token:.2f},{largest}")


def write_cases(folder, *, verbose=True):
    folder.mkdir(parents=True, exist_ok=True)
    summary = [GENERATED_LINE,
               "file,case,status,declared,compressed,ratio,tokens,input_per_token,max_offset"]
    known = {}
    for number, (file_name, builder) in enumerate(FILES, start=1):
        started = time.monotonic()
        text = [GENERATED_LINE + "\n"]
        names = set()
        index = 0
        for item in builder():
            # write a dictionary record
            if isinstance(item, Dictionary):
                text.append(format_dictionary(item))
                continue

            name, block, status = item[:3]
            dictionary = item[3] if len(item) > 3 else None
            if name in names:
                raise SystemExit(f"gen_cases: duplicate case {name} in {file_name}")
            names.add(name)
            block = with_tag(block, number << 10 | index)
            index += 1
            used = dictionary if isinstance(dictionary, Dictionary) else None
            found = decode_block(block, used)
            if found.status != status:
                raise SystemExit(f"gen_cases: {file_name} {name}: model gives "
                                 f"{found.status.name} ({found.reason}), case wants "
                                 f"{Status(status).name}")
            text.append(format_case(name, block, used,
                                    dictionary_line=None if used else dictionary))
            summary.append(summary_row(file_name, name, block, used))

        # read the file back strictly, which also keeps dictionary names unique
        dictionaries, _ = read_vectors("".join(text), known)
        known.update((dictionary.name, dictionary) for dictionary in dictionaries)
        (folder / file_name).write_text("".join(text))
        if verbose:
            print(f"gen_cases: wrote {file_name}, cases: {len(names)}, "
                  f"{time.monotonic() - started:.1f} s")
    (folder / "summary.csv").write_text("\n".join(summary) + "\n")


def generated_files(folder):
    return sorted(path.name for path in folder.iterdir()
                  if path.is_file() and path.name != "README.rst")


def compare(expected_folder, found_folder):
    """Return a list of differences between two case folders."""
    problems = []
    expected = generated_files(expected_folder)
    found = generated_files(found_folder)
    for name in sorted(set(expected) - set(found)):
        problems.append(f"{name}: missing from {found_folder}")
    for name in sorted(set(found) - set(expected)):
        problems.append(f"{name}: not made by the generator")
    for name in sorted(set(expected) & set(found)):
        old = (found_folder / name).read_text().splitlines()
        new = (expected_folder / name).read_text().splitlines()
        if old != new:
            diff = list(difflib.unified_diff(old, new, f"{found_folder}/{name}",
                                             "regenerated", n=0, lineterm=""))
            problems.append(f"{name}: differs\n" + "\n".join(diff[:8]))
    return problems


# full-length rate vectors

def overlap_block(size, seed, target=2.0):
    """Short tokens whose matches reach back 1 to 8 bytes, just better than target."""
    rng = random.Random(seed)
    writer = TokenWriter().token(rng.randbytes(8), rng.randint(1, 8), 8)
    written = 16

    # lengthen each match until the block so far reaches the target
    while size - written >= 64:
        literals = rng.randbytes(rng.randint(0, 8))
        offset = rng.randint(1, 8)
        length = 4 + rng.randint(0, 4)
        while True:
            cost = len(TokenWriter().token(literals, offset, length).getvalue())
            compressed = HEADER_BYTES + len(writer.getvalue()) + cost + 1
            if compressed * target <= written + len(literals) + length:
                break
            length += 1
        writer.token(literals, offset, length)
        written += len(literals) + length

    # end on one run of the last few bytes
    writer.token(b"", rng.randint(1, 8), size - written)
    tokens = writer.last().getvalue()
    output = expand_tokens(tokens)
    return make_block(tokens, output)


def write_rate(folder, blocks):
    folder.mkdir(parents=True, exist_ok=True)
    kinds = ["rate_2to1", "rate_short_tokens", "rate_incompressible", "rate_fifo_stress",
             "rate_overlap"]
    probability = None
    for number, kind in enumerate(kinds, start=1):
        started = time.monotonic()
        path = folder / f"{kind}.vec"
        compressed = 0
        with path.open("w") as handle:
            handle.write(GENERATED_LINE + "\n")
            for index in range(blocks):
                seed = 10000 * number + index
                if kind == "rate_2to1":
                    _, block, probability = synth.compressible(
                        MAX_BLOCK, 2.0, seed, literal_probability=probability)
                elif kind == "rate_short_tokens":
                    _, block = synth.short_tokens(MAX_BLOCK, seed)
                elif kind == "rate_incompressible":
                    block = compress(synth.incompressible(MAX_BLOCK, seed))
                elif kind == "rate_overlap":
                    block = overlap_block(MAX_BLOCK, seed)
                else:
                    _, block = synth.fifo_stress(MAX_BLOCK, seed)
                block = with_tag(block, index)
                if kind != "rate_incompressible" and 2 * len(block) > MAX_BLOCK:
                    raise SystemExit(f"gen_cases: {kind} block {index} is not 2:1")
                compressed += len(block)
                handle.write(format_case(f"{kind}_{index}", block))
        print(f"gen_cases: wrote {path} ({blocks} blocks, "
              f"ratio {blocks * MAX_BLOCK / compressed:.3f}, "
              f"{time.monotonic() - started:.1f} s)")


def rate_dictionary_block(kind, index, dictionary, rng, seed):
    """One block of a dictionary rate kind, with the dictionary it uses or None."""
    if kind == "rate_dictionary_small":
        # try seeds until 96 bytes compress 2.0 to 2.13:1, as the plain small blocks do
        while True:
            seed += 1
            data = synth.copy_model(96, 0.4, seed, prefix=dictionary.data)
            block = compress(data, dictionary=dictionary)
            if 45 <= len(block) <= 48:
                return block, dictionary, seed
    if kind == "rate_dictionary_copy" and index // 4 % 2 == 0:
        size = rng.randint(LONG_BLOCK + 1, MAX_BLOCK)
        _, block, _ = synth.compressible(size, 2.0, seed)
        return block, None, seed
    size = rng.randint(1024, MAX_BLOCK)
    _, block, _ = synth.compressible(size, 2.0, seed, dictionary=dictionary)
    return block, dictionary, seed


def write_rate_dictionary(folder, blocks, small_blocks):
    """Dictionary rate kinds, block i on stream i mod 4 with that stream's dictionary."""
    folder.mkdir(parents=True, exist_ok=True)
    kinds = [("rate_dictionary", "rdict", 0x60, blocks),
             ("rate_dictionary_copy", "rcopy", 0x70, blocks),
             ("rate_dictionary_small", "rsmall", 0x80, small_blocks)]
    for number, (kind, prefix, identifier, count) in enumerate(kinds, start=1):
        started = time.monotonic()
        rng = random.Random(20000 + number)
        dictionaries = [make_dictionary(f"{prefix}_s{stream}", identifier + stream, 4096,
                                        20000 + 100 * number + stream) for stream in range(4)]
        path = folder / f"{kind}.vec"
        compressed = 0
        decompressed = 0
        reaching = 0
        seed = 100000 * number
        with path.open("w") as handle:
            handle.write(GENERATED_LINE + "\n")
            for dictionary in dictionaries:
                handle.write(format_dictionary(dictionary))
            for index in range(count):
                seed += 1
                block, used, seed = rate_dictionary_block(kind, index, dictionaries[index % 4],
                                                          rng, seed)
                block = with_tag(block, index)
                declared = decode_block(block, used).declared
                if 2 * len(block) > declared:
                    raise SystemExit(f"gen_cases: {kind} block {index} is not 2:1")
                if used is not None and dictionary_reads(scan_tokens(block, used), used):
                    reaching += 1
                compressed += len(block)
                decompressed += declared
                handle.write(format_case(str(index), block, used))
        dictionary_blocks = count // 2 if kind == "rate_dictionary_copy" else count
        if reaching < dictionary_blocks:
            raise SystemExit(f"gen_cases: {kind}: {dictionary_blocks - reaching} dictionary "
                             "blocks do not read their dictionary")
        print(f"gen_cases: wrote {path} ({count} blocks, {decompressed} bytes, "
              f"ratio {decompressed / compressed:.3f}, {time.monotonic() - started:.1f} s)",
              flush=True)


def main():
    parser = argparse.ArgumentParser(description="Write the hornbeam-lzd test vectors.")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare")
    parser.add_argument("--cases", type=Path, default=CASES,
                        help="case folder to write or check")
    parser.add_argument("--rate", type=Path, metavar="OUTDIR",
                        help="write full-length rate vectors into OUTDIR instead")
    parser.add_argument("--blocks", type=int, default=32,
                        help="65,536-byte blocks per rate file")
    parser.add_argument("--small-blocks", type=int, default=2000,
                        help="96-byte dictionary blocks in rate_dictionary_small.vec")
    args = parser.parse_args()

    if args.rate:
        write_rate(args.rate, args.blocks)
        write_rate_dictionary(args.rate, args.blocks, args.small_blocks)
        return 0

    if not args.check:
        write_cases(args.cases)
        return 0

    if not args.cases.is_dir():
        print(f"gen_cases: FAIL, no case folder {args.cases}")
        return 1
    with tempfile.TemporaryDirectory(prefix="lzd_cases_") as scratch:
        write_cases(Path(scratch))
        problems = compare(Path(scratch), args.cases)
    for problem in problems:
        print(f"gen_cases: {problem}")
    if problems:
        print(f"gen_cases: FAIL, {len(problems)} files differ from {args.cases}")
        return 1
    print(f"gen_cases: PASS, {args.cases} matches the generator")
    return 0


if __name__ == "__main__":
    sys.exit(main())
