# Egress unit tests

import random
import zlib

import pytest

from lzdmodel import Status, compress, decode_block
from lzdmodel import synth
from lzdmodel.egress import (CRC_MASK, IDLE_NIBBLES, LANE_H, LANE_P, LANE_RESET, LANE_T,
                             OutputKind, Unit, UnitError, UnitHeader, UnitType,
                             beat_from_lanes, beat_lanes, block_from_units, block_units,
                             check_beat, check_units, credit_beat, data_beats, drop_discard,
                             end_word, header_beat, idle_beat, output_parity,
                             pack_output_word, parse_credit_beat, parse_header_beat,
                             parse_trailer_beat, parse_units, taken_code, trailer_beat,
                             unit_beats, unit_crc, unpack_output_word)
from lzdmodel.crc import crc8


def sample_units():
    """One unit of every type and shape, a full data unit with its trailer included."""
    rng = random.Random(11)
    data = UnitHeader(UnitType.DATA, stream=1, first=True, epoch=3, grants=0x0102)
    return [
        Unit(data, tuple(rng.getrandbits(64) for _ in range(3)),
             trailer_beat(0x1234, Status.GOOD, 20)),
        Unit(data, tuple(rng.getrandbits(64) for _ in range(5))),
        Unit(UnitHeader(UnitType.DATA, stream=3, epoch=9, grants=0xFFFF),
             tuple(rng.getrandbits(64) for _ in range(64)), trailer_beat(7, Status.CRC, 512)),
        Unit(UnitHeader(UnitType.TRAILER, stream=2, epoch=4),
             (trailer_beat(0xBEEF, Status.GOOD, 65536),)),
        Unit(UnitHeader(UnitType.CREDIT, epoch=4), (credit_beat([1, 2, 1023, 65535]),)),
        Unit(UnitHeader(UnitType.END_OF_EPOCH, stream=1, epoch=5, ended_epoch=4)),
        Unit(UnitHeader(UnitType.RESYNC, link_up=False, epoch=0)),
    ]


def framed(unit):
    return [idle_beat(0)] + unit_beats(unit) + [idle_beat(1)]


def raw_unit(header_value, payload, *, end=None, high=0, poisoned=False):
    """Beats of a unit with any end word, its CRC computed as the egress would."""
    if end is None:
        end = end_word(len(payload), False)
    crc = unit_crc(header_value, payload, end | high)
    if poisoned:
        crc ^= CRC_MASK
    check = crc | (end | high) << 32
    return [(LANE_H, header_value)] + [(LANE_P, beat) for beat in payload] + [(LANE_P, check)]


def header_with_type(unit_type):
    value = 0x80 | 1 << 8 | unit_type
    return value | crc8(value.to_bytes(7, "little")) << 56


def failed_rules(beats, **options):
    return [result.rule for result in check_units(beats, **options) if not result.passed]


# header, trailer and credit beats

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
    with pytest.raises(UnitError, match="unit type"):
        parse_header_beat(header_with_type(7))


def test_trailer_and_credit_beats():
    beat = trailer_beat(0xABCD, Status.OFFSET, 65536)
    assert beat == 0xABCD | 6 << 16 | 65536 << 32
    assert parse_trailer_beat(beat) == (0xABCD, 6, 65536)
    counts = [1, 0xFFFF, 0x1234, 0]
    assert credit_beat(counts) == 1 | 0xFFFF << 16 | 0x1234 << 32
    assert parse_credit_beat(credit_beat(counts)) == counts


# check beat

def test_check_beat_fields():
    header = header_beat(UnitHeader(UnitType.DATA))
    payload = [1, 2, 3]
    beat = check_beat(header, payload, trailer_rides=True)
    assert beat >> 40 == 0
    assert beat >> 39 & 1 == 1
    assert beat >> 32 & 0x7F == 3
    assert beat & CRC_MASK == unit_crc(header, payload, 3 | 1 << 7)
    assert check_beat(header, payload) >> 32 == 3
    poisoned = check_beat(header, payload, trailer_rides=True, poisoned=True)
    assert poisoned == beat ^ CRC_MASK


def test_known_answer_crc():
    # stream 1, first, link up, epoch 3, 258 grants; 2 data beats and a riding trailer
    header = UnitHeader(UnitType.DATA, stream=1, first=True, epoch=3, grants=0x0102)
    unit = Unit(header, (0x0706050403020100, 0x0F0E0D0C0B0A0908),
                trailer_beat(0x1234, Status.GOOD, 16))
    beats = unit_beats(unit)
    assert [beat for _, beat in beats] == [0x6A000000010203D1, 0x0706050403020100,
                                           0x0F0E0D0C0B0A0908, 0x0000001000001234,
                                           0x00000083E0AEDF43]
    stream = bytes.fromhex("d10302010000006a" "0001020304050607" "08090a0b0c0d0e0f"
                           "3412000010000000" "83000000")
    assert zlib.crc32(stream) == 0xE0AEDF43


def test_crc_covers_the_end_word():
    header = header_beat(UnitHeader(UnitType.DATA))
    payload = [0x11, 0x22]
    assert unit_crc(header, payload, end_word(2, True)) != unit_crc(header, payload,
                                                                    end_word(2, False))
    expected = zlib.crc32(header.to_bytes(8, "little") + (0x11).to_bytes(8, "little")
                          + (0x22).to_bytes(8, "little") + bytes([2, 0, 0, 0]))
    assert check_beat(header, payload) == expected | 2 << 32


# lanes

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


# round trips

def test_unit_sizes():
    sizes = [len(unit_beats(unit)) for unit in sample_units()]
    assert sizes == [3 + 1 + 2, 5 + 2, 67, 3, 3, 2, 2]


@pytest.mark.parametrize("rides", [True, False])
def test_block_units_split_and_round_trip(rides):
    for size in (1, 8, 9, 96, 511, 512, 513, 4096, 65536):
        data = synth.copy_model(size, 0.5, size)
        result = decode_block(compress(data, tag=size & 0xFFFF))
        units = block_units(3, result.tag, result.status, result.output, epoch=4, grants=77,
                            trailer_rides=rides)
        data_units = [unit for unit in units if unit.header.unit_type is UnitType.DATA]
        assert len(data_units) == -(-size // 512)
        assert all(len(unit.payload) == 64 for unit in data_units[:-1])
        assert [unit.header.first for unit in data_units] == \
            [True] + [False] * (len(data_units) - 1)
        if rides:
            assert len(units) == len(data_units) and units[-1].trailer is not None
        else:
            assert units[-1].header.unit_type is UnitType.TRAILER
        if size == 96:
            assert len(unit_beats(units[0])) == (15 if rides else 14)

        beats = [beat for unit in units for beat in unit_beats(unit)]
        assert parse_units(beats) == units
        assert block_from_units(parse_units(beats)) == (3, size & 0xFFFF, 0, data)


def test_error_block_without_data():
    units = block_units(1, 9, Status.HEADER, b"")
    assert len(units) == 1 and units[0].header.unit_type is UnitType.TRAILER
    assert parse_trailer_beat(units[0].payload[0]) == (9, Status.HEADER, 0)
    assert block_from_units(parse_units(unit_beats(units[0]))) == (1, 9, Status.HEADER, b"")


def test_units_back_to_back_and_between_idles():
    units = sample_units() + block_units(0, 1, Status.GOOD, b"abcdefghij")
    back_to_back = [beat for unit in units for beat in unit_beats(unit)]
    assert parse_units(back_to_back) == units
    spaced = []
    for index, unit in enumerate(units):
        spaced += unit_beats(unit) + [idle_beat(index)] * (index % 3 + 1)
    results = check_units(spaced, exact_codes=True, ended=False)
    assert all(result.passed for result in results)
    assert [result.unit for result in results] == units
    assert [result.beats for result in results] == [len(unit_beats(unit)) for unit in units]


def test_reset_beats_end_a_unit():
    units = sample_units()[3:5]
    beats = unit_beats(units[0]) + [(LANE_RESET, 0)] * 3 + unit_beats(units[1]) + \
        [(LANE_RESET, 0)]
    assert parse_units(beats) == units
    assert failed_rules(beats, exact_codes=True, ended=False) == []


def test_late_frame_lane_parses():
    # bits 0 and 2 as a late lane gives them: random
    rng = random.Random(3)
    units = sample_units() + block_units(2, 4, Status.GOOD, bytes(range(200)) * 5)
    beats = []
    for index, unit in enumerate(units):
        beats += unit_beats(unit) + [idle_beat(index)]
    late = [(code & 0b1010 | rng.getrandbits(1) | rng.getrandbits(1) << 2, beat)
            for code, beat in beats]
    assert parse_units(late) == units
    assert "code" in failed_rules(late, exact_codes=True)


# receiver rules

def test_payload_outside_a_unit():
    trailer = sample_units()[3]
    assert failed_rules([(LANE_P, 0)]) == ["orphan"]
    assert failed_rules([idle_beat(), (LANE_P, 0), (LANE_P, 0)] + unit_beats(trailer)) == \
        ["orphan"]
    assert failed_rules(unit_beats(trailer) + [(LANE_RESET, 0), (LANE_P, 0)]) == ["orphan"]
    results = check_units([idle_beat(), (LANE_P, 0), (LANE_P, 0), idle_beat()])
    assert [(result.first, result.beats) for result in results] == [(1, 2)]


def test_unit_without_check_beat():
    header = header_beat(UnitHeader(UnitType.RESYNC, link_up=False))
    assert failed_rules([(LANE_H, header), idle_beat()]) == ["no-check"]
    resync = unit_beats(Unit(UnitHeader(UnitType.RESYNC)))
    assert failed_rules([(LANE_H, header)] + resync) == ["no-check"]
    assert failed_rules([(LANE_H, header), (LANE_RESET, 0)]) == ["no-check"]


def test_unit_cut_by_the_end_of_the_beats():
    beats = unit_beats(sample_units()[0])
    assert failed_rules(beats, ended=False) == ["open"]
    assert failed_rules(beats[:-1], ended=False) == ["open"]
    assert failed_rules(beats + [idle_beat()], ended=False) == []


def test_frame_codes_exact():
    beats = unit_beats(sample_units()[4])
    for nibble in range(16):
        if nibble in (LANE_T, LANE_H, LANE_P, LANE_RESET):
            continue
        rules = failed_rules(beats + [(nibble, 0)], exact_codes=True)
        assert rules == ["code"]


def test_header_crc_and_type():
    credit = sample_units()[4]
    beats = unit_beats(credit)
    header = beats[0][1]
    bad_crc8 = header ^ 1 << 60
    assert failed_rules(raw_unit(bad_crc8, [beats[1][1]])) == ["header-crc"]
    for unit_type in (0, 6, 7, 15):
        assert failed_rules(raw_unit(header_with_type(unit_type), [0])) == ["type"]


def test_check_crc_mismatch():
    beats = unit_beats(sample_units()[0])
    beats[-1] = (LANE_P, beats[-1][1] ^ 0x10)
    assert failed_rules(beats) == ["crc"]


def test_payload_count_mismatch():
    header = header_beat(UnitHeader(UnitType.DATA))
    for end in (end_word(2, False), end_word(4, False), end_word(0, False)):
        assert failed_rules(raw_unit(header, [1, 2, 3], end=end)) == ["count"]


def test_trailer_bit_outside_a_data_unit():
    for unit in sample_units()[3:]:
        header = header_beat(unit.header)
        payload = list(unit.payload)
        rules = failed_rules(raw_unit(header, payload, end=end_word(len(payload), True)))
        assert rules == ["trailer-bit"]


def test_payload_beats_outside_the_type_range():
    cases = [(UnitType.DATA, 0), (UnitType.DATA, 66), (UnitType.TRAILER, 0),
             (UnitType.TRAILER, 2), (UnitType.CREDIT, 0), (UnitType.CREDIT, 2),
             (UnitType.END_OF_EPOCH, 1), (UnitType.RESYNC, 1), (UnitType.RESYNC, 65)]
    for unit_type, count in cases:
        header = header_beat(UnitHeader(unit_type, epoch=2,
                                        ended_epoch=1 if unit_type == 4 else 0))
        rides = unit_type is UnitType.DATA and count == 66
        rules = failed_rules(raw_unit(header, list(range(count)), end=end_word(count, rides)))
        assert rules == ["length"], (unit_type, count)


def test_trailer_bit_against_the_data_beats():
    header = header_beat(UnitHeader(UnitType.DATA))
    assert failed_rules(raw_unit(header, list(range(65)))) == ["rides"]
    assert failed_rules(raw_unit(header, list(range(65)), end=end_word(65, True))) == []
    assert failed_rules(raw_unit(header, [5], end=end_word(1, True))) == ["rides"]
    assert failed_rules(raw_unit(header, [5, 6], end=end_word(2, True))) == []


def test_reserved_bits():
    credit = sample_units()[4]
    header = header_beat(credit.header)
    payload = list(credit.payload)
    assert failed_rules(raw_unit(header, payload, high=1 << 8)) == ["check-reserved"]
    assert failed_rules(raw_unit(header, payload, high=1 << 31)) == ["check-reserved"]
    value = header & ((1 << 56) - 1) | 1 << 45
    value |= crc8(value.to_bytes(8, "little")[:7]) << 56
    assert failed_rules(raw_unit(value, payload)) == ["header-reserved"]
    value = header & ((1 << 56) - 1) | 3 << 32
    value |= crc8(value.to_bytes(8, "little")[:7]) << 56
    assert failed_rules(raw_unit(value, payload)) == ["header-reserved"]


def test_poisoned_units_fail():
    for unit in sample_units():
        poisoned = Unit(unit.header, unit.payload, unit.trailer, True)
        beats = unit_beats(poisoned)
        assert beats[-1][1] >> 32 == unit_beats(unit)[-1][1] >> 32
        assert beats[-1][1] & CRC_MASK == ~unit_beats(unit)[-1][1] & CRC_MASK
        results = check_units(framed(poisoned))
        assert [result.rule for result in results] == ["poisoned"]
        assert results[0].unit == poisoned
        with pytest.raises(UnitError, match="poisoned"):
            parse_units(beats)


# bit errors

def test_every_single_bit_error_is_caught():
    for unit in sample_units():
        beats = framed(unit)
        assert failed_rules(beats) == []
        for index in range(1, len(beats) - 1):
            code, value = beats[index]
            flips = [(code, value ^ 1 << bit) for bit in range(64)]
            flips += [(code ^ 1 << bit, value) for bit in (1, 3)]
            for flipped in flips:
                assert failed_rules(beats[:index] + [flipped] + beats[index + 1:]), \
                    (unit.header.unit_type, index, flipped)

        # the idle beats around the unit: what the controller reads changes or nothing does
        for index in (0, len(beats) - 1):
            code, value = beats[index]
            for bit in range(4):
                flipped = beats[:index] + [(code ^ 1 << bit, value)] + beats[index + 1:]
                results = check_units(flipped)
                assert any(not result.passed for result in results) or \
                    [result.unit for result in results] == [unit]


def test_trailer_bit_flip_is_caught():
    # the flip that would turn the last data beat into a trailer, or hide a trailer
    riding, plain = sample_units()[0], sample_units()[1]
    for unit in (riding, plain):
        beats = framed(unit)
        beats[-2] = (LANE_P, beats[-2][1] ^ 1 << 39)
        results = check_units(beats)
        assert [result.rule for result in results] == ["crc"]


# output FIFO words

def test_output_fifo_words():
    word = pack_output_word(OutputKind.DATA, b"\x01\x02\x03", first=True)
    assert word >> 64 & 3 == 0 and word >> 66 & 1 == 1 and word >> 67 & 0xF == 3
    assert unpack_output_word(word) == (OutputKind.DATA, b"\x01\x02\x03", True)
    word = pack_output_word(OutputKind.TRAILER, tag=5, status=Status.CRC, written=100)
    assert unpack_output_word(word) == (OutputKind.TRAILER, trailer_beat(5, 7, 100), False)
    word = pack_output_word(OutputKind.END_OF_EPOCH, epoch=0x33)
    assert word == 0x33 | 2 << 64 | 1 << 71


def test_output_fifo_parity():
    rng = random.Random(5)
    words = [pack_output_word(OutputKind.DATA, rng.randbytes(rng.randint(1, 8)),
                              first=rng.random() < 0.5) for _ in range(20)]
    words += [pack_output_word(OutputKind.TRAILER, tag=rng.getrandbits(16),
                               status=rng.choice(list(Status)), written=rng.getrandbits(17))
              for _ in range(20)]
    words += [pack_output_word(OutputKind.END_OF_EPOCH, epoch=epoch) for epoch in (0, 1, 255)]
    for word in words:
        assert word.bit_count() % 2 == 0
        assert word >> 71 == output_parity(word)
        for bit in range(72):
            with pytest.raises(ValueError, match="parity"):
                unpack_output_word(word ^ 1 << bit)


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
    assert link >> 71 != good >> 71


def test_data_beats_padding():
    assert data_beats(b"\x01\x02") == [0x0201]
    assert data_beats(bytes(range(9))) == [0x0706050403020100, 0x08]


# frame lane

def reverse_nibble(nibble):
    return sum((nibble >> t & 1) << (3 - t) for t in range(4))


def test_frame_codes_hold_over_bit_pairs():
    codes = (LANE_T, LANE_H, LANE_P)
    assert len(set(codes)) == 3
    for code in codes:
        assert code & 1 == code >> 1 & 1 and code >> 2 & 1 == code >> 3 & 1
        for noise in range(4):
            assert taken_code(code & 0b1010 | (noise & 1) | (noise >> 1) << 2) == code
    assert LANE_RESET not in codes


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
        results = check_units([(reverse_nibble(code), reversed_beat), (LANE_P, 0)])
        assert "header-crc" in [rule for rule, _ in results[0].failures]
