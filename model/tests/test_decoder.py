# Decoder status codes and precedence

import random

import pytest

from lzdmodel import (MAX_BLOCK, Status, TokenWriter, compress, crc32, decode_block,
                      expand_tokens, find_sequences, length_code, make_block, pack_header,
                      write_token)
from lzdmodel import synth

RNG = random.Random(77)
OPENING = RNG.randbytes(24)


def opening():
    """24 literals and an 8-byte match: 32 output bytes."""
    return TokenWriter().token(OPENING, 10, 8)


def block(tokens, declared, *, crc=0, flags=0, reserved=0, tag=0x1234):
    return pack_header(tag, declared, crc, flags, reserved) + bytes(tokens)


def decode(tokens, declared, **fields):
    return decode_block(block(tokens, declared, **fields))


# token writer

def test_length_code():
    assert length_code(0) == (0, b"")
    assert length_code(14) == (14, b"")
    assert length_code(15) == (15, b"\x00")
    assert length_code(269) == (15, b"\xfe")
    assert length_code(270) == (15, b"\xff\x00")
    assert length_code(65536) == (15, b"\xff" * 256 + bytes([241]))


def test_write_token_layout():
    assert write_token(b"ab", 0x1234, 4) == b"\x20ab\x34\x12"
    assert write_token(b"", 1, 19) == b"\x0f\x01\x00\x00"
    assert write_token(b"xyz") == b"\x30xyz"
    assert write_token(b"xyz", match_nibble=5) == b"\x35xyz"
    assert write_token(b"x", literal_count=9) == b"\x90x"


def test_expand_tokens_overlap():
    tokens = TokenWriter().token(b"ab", 2, 7).token(b"c", 1, 4).last(b"!").getvalue()
    assert expand_tokens(tokens) == b"ababababaccccc!"


# GOOD

def test_good_hand_block():
    tokens = opening().token(b"xy", 3, 9).last(b"end").getvalue()
    output = expand_tokens(tokens)
    result = decode_block(make_block(tokens, output, tag=0xBEEF))
    assert result.status is Status.GOOD
    assert result.output == output and result.tag == 0xBEEF
    assert result.declared == len(output) == 46


def test_good_without_literal_only_last_token():
    # the block ends right after a match, which no rule forbids
    tokens = opening().token(b"", 32, 8).getvalue()
    assert decode_block(make_block(tokens)).status is Status.GOOD


def test_good_offset_equal_to_written():
    tokens = opening().token(b"abc", 35, 4).last(b"").getvalue()
    assert decode_block(make_block(tokens)).status is Status.GOOD


def test_good_declared_65536():
    data = synth.copy_model(MAX_BLOCK, 0.5, 3)
    assert decode_block(compress(data)).status is Status.GOOD


# HEADER

@pytest.mark.parametrize("declared", [0, 65537, 0x20000, 0x80000000, 0xFFFFFFFF])
def test_header_length_out_of_range(declared):
    result = decode(opening().last(b"").getvalue(), declared)
    assert result.status is Status.HEADER and result.written == 0


@pytest.mark.parametrize("flags, reserved", [(0x02, 0), (0x04, 0), (0x80, 0), (0xFE, 0),
                                             (0x03, 0x10)])
def test_header_reserved_bits(flags, reserved):
    result = decode(opening().last(b"").getvalue(), 32, flags=flags, reserved=reserved)
    assert result.status is Status.HEADER
    assert result.reason == "reserved header bit set"


@pytest.mark.parametrize("reserved", [0x01, 0x80])
def test_header_byte3_without_dictionary_flag(reserved):
    result = decode(opening().last(b"").getvalue(), 32, reserved=reserved)
    assert result.status is Status.HEADER
    assert result.reason == "byte 3 set without the dictionary flag"


def test_header_dictionary_flag():
    result = decode(opening().last(b"").getvalue(), 32, flags=0x01)
    assert result.status is Status.HEADER
    assert "dictionary" in result.reason


# LENGTH

@pytest.mark.parametrize("size", range(0, 12))
def test_length_block_ends_inside_header(size):
    good = make_block(opening().last(b"").getvalue())
    result = decode_block(good[:size])
    assert result.status is Status.LENGTH
    assert result.reason == "block ends inside its header"


def test_length_truncated_header_wins_over_bad_fields():
    raw = pack_header(1, 0, 0, flags=0xFF, reserved=0xFF)[:10]
    assert decode_block(raw).status is Status.LENGTH


LENGTH_TOKENS = {
    "block ends inside a literal-length extension": [b"\xf4", b"\xf4\xff\xff"],
    "literals run past the block end": [b"\x84abcde"],
    "block ends inside an offset": [b"\x24ab\x05"],
    "block ends inside a match-length extension": [b"\x2fab\x05\x00", b"\x2fab\x05\x00\xff"],
}


@pytest.mark.parametrize("reason, tails", sorted(LENGTH_TOKENS.items()))
def test_length_block_ends_inside_token(reason, tails):
    for tail in tails:
        result = decode(opening().getvalue() + tail, 4000)
        assert result.status is Status.LENGTH
        assert result.reason == reason


def test_length_literals_over_declared():
    result = decode(opening().last(b"123456789").getvalue(), 40)
    assert (result.status, result.reason) == (Status.LENGTH, "literals exceed the declared length")
    assert result.written == 32


def test_length_match_over_declared():
    result = decode(opening().token(b"ab", 3, 7).last(b"").getvalue(), 40)
    assert (result.status, result.reason) == (Status.LENGTH, "match exceeds the declared length")
    assert result.written == 34


def test_length_output_past_65536():
    data = synth.copy_model(MAX_BLOCK, 0.5, 4)
    writer = TokenWriter()
    anchor = 0
    for start, end, offset, length in find_sequences(data):
        writer.token(data[start:end], offset, length)
        anchor = end + length
    tokens = writer.token(data[anchor:], 50, 4).last(b"").getvalue()
    result = decode(tokens, MAX_BLOCK, crc=crc32(data))
    assert result.status is Status.LENGTH and result.written == MAX_BLOCK


def test_length_last_token_match_nibble():
    for literals in (b"", b"abc", bytes(20)):
        for nibble in (1, 4, 15):
            tokens = opening().last(literals, match_nibble=nibble).getvalue()
            result = decode(tokens, 32 + len(literals))
            assert result.status is Status.LENGTH
            assert result.reason == "last token has a non-zero match nibble"


def test_length_short_of_declared():
    tokens = opening().last(b"abc").getvalue()
    output = expand_tokens(tokens)
    result = decode(tokens, len(output) + 1, crc=crc32(output))
    assert result.status is Status.LENGTH and result.written == len(output)
    assert decode(b"", 1).status is Status.LENGTH


def test_every_proper_prefix_is_length():
    data = synth.copy_model(600, 0.5, 8)
    good = compress(data)
    for size in range(len(good)):
        assert decode_block(good[:size]).status is Status.LENGTH, size


# OFFSET

def test_offset_zero():
    result = decode(opening().token(b"ab", 0, 4).last(b"").getvalue(), 38)
    assert (result.status, result.reason) == (Status.OFFSET, "offset is zero")
    assert result.written == 34


def test_offset_past_history_counts_this_tokens_literals():
    tokens = opening().token(b"ab", 34, 4).last(b"").getvalue()
    output = expand_tokens(tokens)
    assert decode(tokens, 38, crc=crc32(output)).status is Status.GOOD
    tokens = opening().token(b"ab", 35, 4).last(b"").getvalue()
    result = decode(tokens, 38)
    assert result.status is Status.OFFSET
    assert result.reason == "offset reaches past the written history"


def test_offset_at_first_token():
    assert decode(TokenWriter().token(b"", 1, 4).getvalue(), 4).status is Status.OFFSET
    assert decode(TokenWriter().token(b"abc", 4, 4).getvalue(), 7).status is Status.OFFSET


# CRC

def test_crc_field_wrong():
    tokens = opening().last(b"xyz").getvalue()
    output = expand_tokens(tokens)
    result = decode(tokens, len(output), crc=crc32(output) ^ 1)
    assert result.status is Status.CRC and result.output == output


def test_corrupted_block_is_not_good():
    data = synth.copy_model(2000, 0.5, 9)
    good = compress(data)
    corrupt = bytearray(good)
    corrupt[40] ^= 0x10
    assert decode_block(bytes(corrupt)).status is not Status.GOOD


def test_no_single_byte_error_passes_as_good_with_wrong_data():
    data = synth.copy_model(300, 0.5, 10)
    good = compress(data)
    for position in range(len(good)):
        for mask in (0x01, 0x80, 0xFF):
            corrupt = bytearray(good)
            corrupt[position] ^= mask
            result = decode_block(bytes(corrupt))
            assert result.status is not Status.GOOD or result.output == data, position


def test_decoder_never_reports_external_codes():
    rng = random.Random(11)
    seen = set()
    for _ in range(3000):
        tokens = rng.randbytes(rng.randint(0, 40))
        result = decode(tokens, rng.choice([1, 20, 64, 70000]), flags=rng.choice([0, 0, 1]))
        seen.add(result.status)
    assert seen.isdisjoint({Status.LINK, Status.ABORT, Status.PARITY})
    assert {Status.HEADER, Status.LENGTH, Status.OFFSET} <= seen


# precedence

def test_precedence_within_one_token():
    cases = [
        (opening().token(b"ab", 0, 40).last(b""), 40, Status.OFFSET),
        (opening().token(bytes(12), 0, 4).last(b""), 40, Status.LENGTH),
        (opening().raw(b"\x2fab\x00\x00\xff"), 400, Status.OFFSET),
        (opening().raw(b"\x24ab\x00"), 64, Status.LENGTH),
        (opening().token(b"ab", 200, 40).last(b""), 40, Status.OFFSET),
        (opening().raw(b"\xf4" + b"\xff" * 3), 40, Status.LENGTH),
    ]
    for writer, declared, status in cases:
        assert decode(writer.getvalue(), declared).status is status


def test_precedence_between_tokens():
    early_offset = opening().token(b"ab", 0, 6).token(bytes(30), 3, 30).last(b"")
    assert decode(early_offset.getvalue(), 48).status is Status.OFFSET
    early_length = opening().token(b"ab", 3, 30).token(b"ab", 0, 6).last(b"")
    assert decode(early_length.getvalue(), 48).status is Status.LENGTH
    early_history = opening().token(b"ab", 90, 6).token(b"ab", 0, 6).last(b"")
    result = decode(early_history.getvalue(), 48)
    assert result.reason == "offset reaches past the written history"


def test_precedence_of_block_checks():
    tokens = opening().token(b"ab", 0, 6).last(b"").getvalue()
    assert decode(tokens, 40, reserved=0x10).status is Status.HEADER
    assert decode(tokens, 0).status is Status.HEADER
    assert decode(tokens, 40, crc=0x12345678).status is Status.OFFSET
    tokens = opening().last(b"abc", match_nibble=1).getvalue()
    assert decode(tokens, 35, crc=0x12345678).status is Status.LENGTH
