# Preset dictionary

import random

import pytest

from lzdmodel import (Dictionary, Status, TokenWriter, compress, crc32, decode_block,
                      expand_tokens, make_block, pack_header, scan_tokens, unpack_header)
from lzdmodel import synth
from lzdmodel.dictionary import (clears_history_flag, commit_crc, first_copy_row, load_words,
                                 shadow_image, shadow_words)

RNG = random.Random(4096)


def dictionary_of(length, identifier=0x5A, seed=1):
    return Dictionary(random.Random(seed).randbytes(length), identifier, f"test_{length}")


def dict_block(tokens, dictionary, **fields):
    return make_block(tokens, dictionary=dictionary, **fields)


# header

def test_header_carries_flag_and_identifier():
    dictionary = dictionary_of(64, 0xC3)
    block = dict_block(TokenWriter().token(b"", 64, 8).last(b"").getvalue(), dictionary)
    header = unpack_header(block)
    assert (header.flags, header.reserved, header.length) == (0x01, 0xC3, 8)
    assert header.crc == crc32(dictionary.data[:8])


def test_header_flag_without_dictionary():
    dictionary = dictionary_of(64)
    block = dict_block(TokenWriter().token(b"", 64, 8).last(b"").getvalue(), dictionary)
    result = decode_block(block)
    assert result.status is Status.HEADER and result.written == 0
    assert result.reason == "dictionary flag set and no dictionary loaded"


def test_header_other_identifier():
    dictionary = dictionary_of(64, 0x31)
    block = dict_block(TokenWriter().token(b"", 64, 8).last(b"").getvalue(), dictionary)
    other = Dictionary(dictionary.data, 0x32, "other")
    result = decode_block(block, other)
    assert result.status is Status.HEADER
    assert result.reason == "dictionary identifier differs from the loaded one"
    assert decode_block(block, dictionary).status is Status.GOOD


def test_header_byte3_without_flag_with_dictionary_loaded():
    dictionary = dictionary_of(64, 0x31)
    tokens = TokenWriter().token(b"abcd", 4, 4).last(b"").getvalue()
    block = pack_header(0, 8, crc32(b"abcdabcd"), 0, 0x31) + tokens
    result = decode_block(block, dictionary)
    assert result.status is Status.HEADER
    assert result.reason == "byte 3 set without the dictionary flag"


@pytest.mark.parametrize("flags", [0x03, 0x81, 0xFF])
def test_header_reserved_flag_bits_with_dictionary(flags):
    dictionary = dictionary_of(64, 0x31)
    tokens = TokenWriter().token(b"", 64, 8).last(b"").getvalue()
    block = pack_header(0, 8, crc32(dictionary.data[:8]), flags, 0x31) + tokens
    assert decode_block(block, dictionary).status is Status.HEADER


def test_identifier_zero_is_legal():
    dictionary = dictionary_of(16, 0)
    block = dict_block(TokenWriter().token(b"", 16, 16).last(b"").getvalue(), dictionary)
    assert unpack_header(block).reserved == 0
    assert decode_block(block, dictionary).status is Status.GOOD
    assert decode_block(block).status is Status.HEADER


# offset rule

@pytest.mark.parametrize("length", [1, 8, 100, 4092, 4096])
@pytest.mark.parametrize("literal_count", [0, 1, 7, 30])
def test_offset_limit_is_written_plus_dictionary(length, literal_count):
    dictionary = dictionary_of(length)
    literals = RNG.randbytes(literal_count)
    limit = literal_count + length
    good = dict_block(TokenWriter().token(literals, limit, 6).last(b"").getvalue(), dictionary)
    result = decode_block(good, dictionary)
    assert result.status is Status.GOOD, result.reason
    assert result.output[literal_count:literal_count + 1] == dictionary.data[:1]

    tokens = TokenWriter().token(literals, limit + 1, 6).last(b"").getvalue()
    bad = pack_header(0, literal_count + 6, 0, 0x01, dictionary.identifier) + tokens
    result = decode_block(bad, dictionary)
    assert result.status is Status.OFFSET
    assert result.written == literal_count


def test_offset_limit_without_flag_ignores_dictionary():
    dictionary = dictionary_of(256)
    tokens = TokenWriter().token(b"abc", 4, 4).last(b"").getvalue()
    block = pack_header(0, 7, 0) + tokens
    assert decode_block(block, dictionary).status is Status.OFFSET
    tokens = TokenWriter().token(b"abc", 3, 4).last(b"").getvalue()
    assert decode_block(make_block(tokens), dictionary).status is Status.GOOD


def test_offset_zero_in_dictionary_block():
    dictionary = dictionary_of(256)
    tokens = TokenWriter().token(b"ab", 0, 4).last(b"").getvalue()
    block = pack_header(0, 6, 0, 0x01, dictionary.identifier) + tokens
    assert decode_block(block, dictionary).status is Status.OFFSET


def test_offset_limit_grows_with_output():
    dictionary = dictionary_of(100)
    tokens = (TokenWriter().token(b"", 100, 20).token(RNG.randbytes(3), 123, 4)
              .token(b"", 127, 4).last(b"").getvalue())
    assert decode_block(dict_block(tokens, dictionary), dictionary).status is Status.GOOD
    tokens = (TokenWriter().token(b"", 100, 20).token(RNG.randbytes(3), 124, 4)
              .last(b"").getvalue())
    block = pack_header(0, 27, 0, 0x01, dictionary.identifier) + tokens
    assert decode_block(block, dictionary).status is Status.OFFSET


# output

def test_match_straddles_the_dictionary_end():
    dictionary = dictionary_of(64)
    tokens = TokenWriter().token(b"xyz", 3 + 10, 20).last(b"").getvalue()
    output = expand_tokens(tokens, dictionary)
    assert output == b"xyz" + dictionary.data[54:] + b"xyz" + dictionary.data[54:61]


def test_overlapping_match_repeats_the_dictionary_tail():
    dictionary = dictionary_of(8)
    tokens = TokenWriter().token(b"", 1, 9).token(b"", 3, 7).last(b"").getvalue()
    output = expand_tokens(tokens, dictionary)
    assert output[:9] == dictionary.data[7:] * 9
    assert output[9:] == (output[6:9] * 3)[:7]


def test_crc_covers_the_block_output_only():
    dictionary = dictionary_of(32)
    tokens = TokenWriter().token(b"", 32, 32).last(b"!").getvalue()
    block = dict_block(tokens, dictionary)
    assert unpack_header(block).crc == crc32(dictionary.data + b"!")
    corrupt = pack_header(0, 33, crc32(dictionary.data * 2 + b"!"), 0x01,
                          dictionary.identifier) + tokens
    assert decode_block(corrupt, dictionary).status is Status.CRC


def test_length_rules_count_the_block_only():
    dictionary = dictionary_of(4096)
    tokens = TokenWriter().token(b"", 4096, 4096).last(b"").getvalue()
    block = dict_block(tokens, dictionary)
    result = decode_block(block, dictionary)
    assert result.status is Status.GOOD and result.output == dictionary.data
    block = pack_header(0, 4095, 0, 0x01, dictionary.identifier) + tokens
    assert decode_block(block, dictionary).status is Status.LENGTH


def test_scan_tokens_of_dictionary_block():
    dictionary = dictionary_of(50)
    tokens = TokenWriter().token(b"ab", 52, 10).last(b"c").getvalue()
    block = dict_block(tokens, dictionary)
    found = scan_tokens(block, dictionary)
    assert [(token.literals, token.offset, token.match_length) for token in found] == \
        [(2, 52, 10), (1, 0, 0)]
    with pytest.raises(ValueError):
        scan_tokens(block)


# encoder

def dictionary_data(size, dictionary, seed):
    """Data that repeats pieces of the dictionary between literal runs."""
    rng = random.Random(seed)
    out = bytearray()
    while len(out) < size:
        out += rng.randbytes(rng.randint(1, 6))
        start = rng.randrange(dictionary.length)
        out += dictionary.data[start:start + rng.randint(8, 40)]
    return bytes(out[:size])


@pytest.mark.parametrize("length", [1, 8, 100, 4092, 4096])
@pytest.mark.parametrize("size", [1, 5, 64, 1000, 4096])
def test_encoder_round_trip(length, size):
    dictionary = dictionary_of(length, 0x44, seed=length)
    data = dictionary_data(size, dictionary, size + length)
    block = compress(data, tag=9, dictionary=dictionary)
    header = unpack_header(block)
    assert (header.flags, header.reserved) == (0x01, 0x44)
    result = decode_block(block, dictionary)
    assert result.status is Status.GOOD, result.reason
    assert result.output == data


def test_encoder_reaches_into_the_dictionary():
    dictionary = dictionary_of(4096, seed=7)
    data = dictionary_data(4096, dictionary, 8)
    block = compress(data, dictionary=dictionary)
    written = 0
    reached = 0
    for token in scan_tokens(block, dictionary):
        written += token.literals
        if token.offset > written:
            reached += 1
        written += token.match_length
    assert reached > 50
    assert 2 * len(block) < len(data)
    assert len(compress(data)) > len(block) * 1.5


def test_encoder_finds_a_match_across_the_boundary():
    dictionary = Dictionary(b"q" * 60 + b"HORNBEAM", 1, "boundary")
    block = compress(b"HORNBEAMHORNBEAMHORNBEAM", dictionary=dictionary)
    tokens = scan_tokens(block, dictionary)
    assert tokens[0].literals == 0 and tokens[0].offset == 8
    assert tokens[0].match_length == 24


def test_encoder_without_dictionary_unchanged():
    data = synth.copy_model(4096, 0.5, 11)
    assert compress(data) == compress(data, dictionary=None)
    assert unpack_header(compress(data)).flags == 0


def test_dictionary_block_fails_on_other_dictionary_content():
    dictionary = dictionary_of(4096, 0x10, seed=3)
    other = Dictionary(dictionary_of(4096, seed=4).data, 0x10, "other")
    block = compress(dictionary_data(2048, dictionary, 5), dictionary=dictionary)
    assert decode_block(block, other).status in (Status.CRC, Status.OFFSET)


# loading and the shadow

def test_dictionary_limits():
    with pytest.raises(ValueError):
        Dictionary(b"", 1)
    with pytest.raises(ValueError):
        Dictionary(bytes(4097), 1)
    with pytest.raises(ValueError):
        Dictionary(b"a", 256)
    assert Dictionary(bytes(4096), 255).start == 0
    assert Dictionary(b"a", 0).start == 4095


def test_dictionary_crc_check_value():
    assert Dictionary(b"123456789", 1).crc == 0xCBF43926


@pytest.mark.parametrize("length", [1, 2, 3, 4, 5, 99, 100, 4092, 4093, 4096])
def test_load_words_place_the_dictionary(length):
    dictionary = dictionary_of(length)
    words = load_words(dictionary, filler=0xEE)
    assert len(words) == (length + 3) // 4
    assert words[0][0] == (4096 - length) // 4
    assert words[-1][0] == 1023
    assert [address for address, _ in words] == list(range(words[0][0], 1024))
    first = words[0][1].to_bytes(4, "little")
    lead = (4096 - length) % 4
    assert first[:lead] == b"\xee" * lead
    assert first[lead:] == dictionary.data[:4 - lead]
    image = shadow_image(words, previous=b"\x55" * 4096)
    assert image[4096 - length:] == dictionary.data
    assert commit_crc(image, length) == dictionary.crc


def test_short_commit_returns_stale_crc():
    old = dictionary_of(4096, seed=20)
    new = dictionary_of(4096, seed=21)
    words = load_words(new)
    image = shadow_image(words[:-1], previous=old.data)
    assert image[-4:] == old.data[-4:]
    assert commit_crc(image, 4096) != new.crc
    assert commit_crc(image, 4096) == crc32(new.data[:-4] + old.data[-4:])


def test_misplaced_word_changes_the_crc():
    dictionary = dictionary_of(256)
    words = load_words(dictionary)
    shifted = [(address + 1, value) for address, value in words[:-1]]
    image = shadow_image(shifted)
    assert commit_crc(image, 256) != dictionary.crc


@pytest.mark.parametrize("length, first_row, words", [
    (1, 504, 8), (8, 504, 8), (63, 504, 8), (64, 504, 8), (65, 503, 9), (100, 499, 13),
    (4092, 0, 512), (4096, 0, 512), (4088, 1, 511)])
def test_copy_rows(length, first_row, words):
    assert first_copy_row(length) == first_row
    assert shadow_words(length, history_flag=False) == words
    assert shadow_words(length, history_flag=True) == 8


def test_long_block_rule():
    assert not clears_history_flag(61440)
    assert clears_history_flag(61441)
    assert clears_history_flag(65536)
