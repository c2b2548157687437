# Egress unit tests

import random

import pytest

from lzdmodel import Status, compress, decode_block
from lzdmodel import synth
from lzdmodel.egress import (IDLE_NIBBLES, LANE_H, LANE_P, LANE_T, OutputKind, Unit, UnitError,
                             UnitHeader, UnitType, beat_from_lanes, beat_lanes,
                             block_from_units, block_units, credit_beat, data_beats,
                             drop_discard,
                             header_beat, idle_beat, pack_output_word, parse_credit_beat,
                             parse_header_beat, parse_trailer_beat, parse_units,
                             taken_code, trailer_beat, unit_beats, unpack_output_word)
from lzdmodel.crc import crc8


def test_header_fields():
    header = UnitHeader(UnitType.DATA, stream=2, first=True, link_up=True, epoch=0x5A,
                        grants=0x1234)
    beat = header_beat(header)
    assert beat & 0xFF == 0x1 | 2 << 4 | 1 << 6 | 1 << 7
    assert beat >> 8 & 0xFF == 0x5A
    assert beat >> 16 & 0xFFFF == 0x1234
    assert beat >> 32 & 0xFFFFFF == 0
    assert beat >> 56 == crc8(beat.to_bytes(8, "little")[:7])
    assert parse_header_beat(beat) == header


def test_header_round_trip_every_type():
    rng = random.Random(1)
    for unit_type in UnitType:
        for _ in range(50):
            header = UnitHeader(unit_type, rng.randint(0, 3), rng.random() < 0.5,
                                rng.random() < 0.5, rng.randint(0, 255),
                                rng.randint(0, 65535),
                                rng.randint(0, 255) if unit_type is UnitType.END_OF_EPOCH else 0)
            assert parse_header_beat(header_beat(header)) == header


def test_header_errors():
    beat = header_beat(UnitHeader(UnitType.CREDIT))
    for bit in range(64):
        with pytest.raises(UnitError):
            parse_header_beat(beat ^ 1 << bit)
    bad_type = header_beat(UnitHeader(UnitType.DATA)) & ~0xF & ((1 << 56) - 1) | 0x7
    bad_type |= crc8(bad_type.to_bytes(8, "little")[:7]) << 56
    with pytest.raises(UnitError, match="unit type"):
        parse_header_beat(bad_type)


def test_trailer_and_credit_beats():
    beat = trailer_beat(0xABCD, Status.OFFSET, 65536)
    assert beat == 0xABCD | 6 << 16 | 65536 << 32
    assert parse_trailer_beat(beat) == (0xABCD, 6, 65536)
    counts = [1, 0xFFFF, 0x1234, 0]
    assert credit_beat(counts) == 1 | 0xFFFF << 16 | 0x1234 << 32
    assert parse_credit_beat(credit_beat(counts)) == counts


def test_lane_mapping():
    # lane k sends bit 16t + k at bit time t
    beat = 1 << 0 | 1 << 17 | 1 << 47 | 1 << 63
    nibbles = beat_lanes(beat)
    assert nibbles[0] == 0b0001
    assert nibbles[1] == 0b0010
    assert nibbles[15] == 0b1100
    assert beat_from_lanes(nibbles) == beat
    rng = random.Random(2)
    for _ in range(100):
        beat = rng.getrandbits(64)
        assert beat_from_lanes(beat_lanes(beat)) == beat
    code, idle = idle_beat()
    assert code == LANE_T and beat_lanes(idle) == [0xD] * 16
    assert idle == 0xFFFF_FFFF_0000_FFFF
    code, idle = idle_beat(1)
    assert code == LANE_T and beat_lanes(idle) == [0x4] * 16
    assert idle == 0x0000_FFFF_0000_0000


def test_block_units_split_and_round_trip():
    for size in (1, 8, 9, 511, 512, 513, 4096, 65536):
        data = synth.copy_model(size, 0.5, size)
        result = decode_block(compress(data, tag=size & 0xFFFF))
        units = block_units(3, result.tag, result.status, result.output, epoch=4, grants=77)
        data_units = units[:-1]
        assert len(data_units) == -(-size // 512)
        assert all(len(unit.payload) == 64 for unit in data_units[:-1])
        assert [unit.header.first for unit in data_units] == \
            [True] + [False] * (len(data_units) - 1)
        assert units[-1].header.unit_type is UnitType.TRAILER

        beats = [beat for unit in units for beat in unit_beats(unit)]
        assert parse_units(beats) == units
        assert block_from_units(parse_units(beats)) == (3, size & 0xFFFF, 0, data)


def test_error_block_without_data():
    units = block_units(1, 9, Status.HEADER, b"")
    assert len(units) == 1
    assert parse_trailer_beat(units[0].payload[0]) == (9, Status.HEADER, 0)


def test_unit_stream_with_idle_and_other_units():
    units = [Unit(UnitHeader(UnitType.RESYNC, link_up=False)),
             Unit(UnitHeader(UnitType.CREDIT), (credit_beat([1, 2, 3, 4]),)),
             Unit(UnitHeader(UnitType.END_OF_EPOCH, stream=2, epoch=6, ended_epoch=5))]
    units += block_units(0, 1, Status.GOOD, b"abcdefghij")
    beats = []
    for unit in units:
        beats += unit_beats(unit) + [idle_beat()]
    assert parse_units(beats) == units


def test_unit_shape_errors():
    trailer = UnitHeader(UnitType.TRAILER)
    with pytest.raises(UnitError):
        parse_units([(LANE_H, header_beat(trailer))])
    with pytest.raises(UnitError):
        parse_units([(LANE_P, 0)])
    data = UnitHeader(UnitType.DATA)
    with pytest.raises(UnitError):
        parse_units([(LANE_H, header_beat(data))] + [(LANE_P, 0)] * 65)
    with pytest.raises(UnitError):
        parse_units([(0x5, 0)])


def test_data_beats_padding():
    assert data_beats(b"\x01\x02") == [0x0201]
    assert data_beats(bytes(range(9))) == [0x0706050403020100, 0x08]


def test_output_fifo_words():
    word = pack_output_word(OutputKind.DATA, b"\x01\x02\x03", first=True)
    assert word >> 64 & 3 == 0 and word >> 66 & 1 == 1 and word >> 67 & 0xF == 3
    assert unpack_output_word(word) == (OutputKind.DATA, b"\x01\x02\x03", True)
    word = pack_output_word(OutputKind.TRAILER, tag=5, status=Status.CRC, written=100)
    assert unpack_output_word(word) == (OutputKind.TRAILER, trailer_beat(5, 7, 100), False)
    word = pack_output_word(OutputKind.END_OF_EPOCH, epoch=0x33)
    assert word == 0x33 | 2 << 64


def test_drop_discards_data_ahead_of_end_of_epoch():
    data = pack_output_word(OutputKind.DATA, b"\x01" * 8, first=True)
    good = pack_output_word(OutputKind.TRAILER, tag=9, status=Status.GOOD, written=8)
    link = pack_output_word(OutputKind.TRAILER, tag=9, status=Status.LINK, written=8)
    marker = pack_output_word(OutputKind.END_OF_EPOCH, epoch=4)
    after = pack_output_word(OutputKind.DATA, b"\x02", first=True)
    assert drop_discard([data, good, good, marker, after]) == [link, good, marker, after]
    assert drop_discard([good, data, marker]) == [good, marker]
    assert drop_discard([marker, data, good]) == [marker, data, good]
    assert drop_discard([data, data]) == []


def reverse_nibble(nibble):
    return sum((nibble >> t & 1) << (3 - t) for t in range(4))


def test_frame_codes_hold_over_bit_pairs():
    codes = (LANE_T, LANE_H, LANE_P)
    assert len(set(codes)) == 3
    for code in codes:
        assert code & 1 == code >> 1 & 1 and code >> 2 & 1 == code >> 3 & 1
        for noise in range(4):
            assert taken_code(code & 0b1010 | (noise & 1) | (noise >> 1) << 2) == code
    assert 0x0 not in codes


def test_late_frame_lane_parses():
    # bits 0 and 2 as a late lane gives them: random
    rng = random.Random(3)
    units = [Unit(UnitHeader(UnitType.RESYNC, link_up=False)),
             Unit(UnitHeader(UnitType.CREDIT), (credit_beat([5, 6, 7, 8]),))]
    units += block_units(2, 4, Status.GOOD, bytes(range(200)) * 5)
    beats = []
    for index, unit in enumerate(units):
        beats += unit_beats(unit) + [idle_beat(index)]
    late = [(code & 0b1010 | rng.getrandbits(1) | rng.getrandbits(1) << 2, beat)
            for code, beat in beats]
    assert parse_units(late) == units


def test_release_1_codes_fail_a_late_lane():
    # each sampled bit is the lane's own bit or the one before it
    rng = random.Random(4)
    old = {LANE_T: 0x3, LANE_H: 0x5, LANE_P: 0xA}
    units = block_units(1, 2, Status.GOOD, bytes(range(256)) * 4)
    serial = []
    for code, _ in [beat for unit in units for beat in unit_beats(unit)]:
        serial += [old[code] >> t & 1 for t in range(4)]
    wrong = 0
    for trial in range(20):
        late = [serial[t] if t == 0 or rng.random() < 0.5 else serial[t - 1]
                for t in range(len(serial))]
        codes = [taken_code(sum(late[4 * beat + t] << t for t in range(4)))
                 for beat in range(len(late) // 4)]
        wrong += codes != [code for code, _ in
                           [beat for unit in units for beat in unit_beats(unit)]]
    assert wrong == 20


def test_reversed_bit_order_is_visible():
    # idle beats at every bit phase and beat offset, each nibble reversed
    first, second = IDLE_NIBBLES
    reversed_serial = []
    for index in range(8):
        reversed_serial += [reverse_nibble(IDLE_NIBBLES[index % 2]) >> t & 1 for t in range(4)]
    for phase in range(4):
        nibbles = [sum(reversed_serial[phase + 4 * beat + t] << t for t in range(4))
                   for beat in range(7)]
        for pair in zip(nibbles, nibbles[1:]):
            assert pair not in ((first, second), (second, first))
        if phase == 0:
            assert set(nibbles) == {0xB, 0x2}

    # the frame lane: idle and header swap, and reversed idle beats fail as headers
    assert taken_code(reverse_nibble(LANE_T)) == LANE_H
    assert taken_code(reverse_nibble(LANE_H)) == LANE_T
    assert taken_code(reverse_nibble(LANE_P)) == LANE_P
    for index in range(2):
        code, beat = idle_beat(index)
        reversed_beat = beat_from_lanes([reverse_nibble(nibble) for nibble in beat_lanes(beat)])
        with pytest.raises(UnitError, match="header"):
            parse_units([(reverse_nibble(code), reversed_beat)])


def test_lane_in_reset_shows_no_code():
    with pytest.raises(UnitError, match="frame-lane code 0x0"):
        parse_units([(0x0, 0)])

