# Egress units and output FIFO words

from dataclasses import dataclass, field
from enum import IntEnum

from .block import Status
from .crc import crc8

DATA_LANES = 16
BEAT_BYTES = 8
MAX_UNIT_BEATS = 64

# Each frame-lane code holds over bit times 0 and 1 and over 2 and 3, and
# the controller reads bits 1 and 3 only, because the frame lane's emulated
# driver is later than the data lanes. 0x0, the lane in reset, is no code.
LANE_T = 0x3
LANE_H = 0xC
LANE_P = 0xF

IDLE_NIBBLES = (0xD, 0x4)


class UnitType(IntEnum):
    DATA = 1
    TRAILER = 2
    CREDIT = 3
    END_OF_EPOCH = 4
    RESYNC = 5


class OutputKind(IntEnum):
    DATA = 0
    TRAILER = 1
    END_OF_EPOCH = 2


class UnitError(Exception):
    """An egress beat sequence that breaks the unit format."""


@dataclass(frozen=True)
class UnitHeader:
    unit_type: UnitType
    stream: int = 0
    first: bool = False
    link_up: bool = True
    epoch: int = 1
    grants: int = 0
    ended_epoch: int = 0


@dataclass(frozen=True)
class Unit:
    header: UnitHeader
    payload: tuple = field(default_factory=tuple)


def header_beat(header):
    value = (int(header.unit_type) | header.stream << 4 | int(header.first) << 6
             | int(header.link_up) << 7 | header.epoch << 8
             | (header.grants & 0xFFFF) << 16 | header.ended_epoch << 32)
    return value | crc8(value.to_bytes(7, "little")) << 56


def parse_header_beat(beat):
    raw = beat.to_bytes(BEAT_BYTES, "little")
    if crc8(raw[:7]) != raw[7]:
        raise UnitError("header CRC-8 mismatch")
    if beat >> 40 & 0xFFFF:
        raise UnitError("reserved header bits set")
    try:
        unit_type = UnitType(beat & 0xF)
    except ValueError:
        raise UnitError(f"unit type {beat & 0xF}") from None
    if unit_type is not UnitType.END_OF_EPOCH and beat >> 32 & 0xFF:
        raise UnitError("ended epoch set outside an end-of-epoch unit")
    return UnitHeader(unit_type, beat >> 4 & 0x3, bool(beat >> 6 & 1), bool(beat >> 7 & 1),
                      beat >> 8 & 0xFF, beat >> 16 & 0xFFFF, beat >> 32 & 0xFF)


def trailer_beat(tag, status, written):
    return tag | int(status) << 16 | written << 32


def parse_trailer_beat(beat):
    """Return (tag, status, bytes written)."""
    if beat >> 24 & 0xFF:
        raise UnitError("reserved trailer bits set")
    return beat & 0xFFFF, beat >> 16 & 0xFF, beat >> 32


def credit_beat(counts):
    return sum((count & 0xFFFF) << 16 * stream for stream, count in enumerate(counts))


def parse_credit_beat(beat):
    return [beat >> 16 * stream & 0xFFFF for stream in range(4)]


def data_beats(data):
    """Pack bytes into 64-bit beats; the last one is padded with zeros."""
    return [int.from_bytes(data[start:start + BEAT_BYTES], "little")
            for start in range(0, len(data), BEAT_BYTES)]


def unit_beats(unit):
    """Return the (frame-lane code, 64-bit beat) pairs of a unit."""
    return [(LANE_H, header_beat(unit.header))] + [(LANE_P, beat) for beat in unit.payload]


def idle_beat(index=0):
    """Idle beats alternate 0xD and 0x4 on every data lane, starting with 0xD."""
    return LANE_T, beat_from_lanes([IDLE_NIBBLES[index % 2]] * DATA_LANES)


def taken_code(nibble):
    """The frame-lane code that the controller reads from bits 1 and 3."""
    low = nibble >> 1 & 1
    high = nibble >> 3 & 1
    return low | low << 1 | high << 2 | high << 3


def beat_lanes(beat):
    """Per-lane nibbles of a beat: lane k sends bit 16t + k at bit time t."""
    return [sum((beat >> (16 * t + lane) & 1) << t for t in range(4))
            for lane in range(DATA_LANES)]


def beat_from_lanes(nibbles):
    return sum((nibbles[lane] >> t & 1) << (16 * t + lane)
               for lane in range(DATA_LANES) for t in range(4))


_PAYLOAD_BEATS = {UnitType.TRAILER: 1, UnitType.CREDIT: 1,
                  UnitType.END_OF_EPOCH: 0, UnitType.RESYNC: 0}


def parse_units(beats):
    """Split (frame-lane nibble, beat) pairs into units and check each one's shape."""
    units = []
    current = None
    for index, (nibble, beat) in enumerate(beats):
        code = taken_code(nibble)
        if code == LANE_P:
            if current is None:
                raise UnitError(f"beat {index}: payload outside a unit")
            current[1].append(beat)
            continue
        if current is not None:
            units.append(_close_unit(*current))
            current = None
        if code == LANE_H:
            current = (parse_header_beat(beat), [])
        elif code != LANE_T:
            raise UnitError(f"beat {index}: frame-lane code {code:#x}")
    if current is not None:
        units.append(_close_unit(*current))
    return units


def _close_unit(header, payload):
    if header.unit_type is UnitType.DATA:
        if not 1 <= len(payload) <= MAX_UNIT_BEATS:
            raise UnitError(f"data unit of {len(payload)} beats")
    elif len(payload) != _PAYLOAD_BEATS[header.unit_type]:
        raise UnitError(f"{header.unit_type.name.lower()} unit of {len(payload)} beats")
    return Unit(header, tuple(payload))


def block_units(stream, tag, status, output, *, epoch=1, link_up=True, grants=0):
    """Return the data units and the trailer that carry one decoded block.

    Data units hold 64 beats each, and the rest of the block goes in the
    last one, which is how the scheduler cuts a block whose trailer waits
    behind its data.
    """
    beats = data_beats(output)
    units = []
    for start in range(0, len(beats), MAX_UNIT_BEATS):
        header = UnitHeader(UnitType.DATA, stream, start == 0, link_up, epoch, grants)
        units.append(Unit(header, tuple(beats[start:start + MAX_UNIT_BEATS])))
    trailer = UnitHeader(UnitType.TRAILER, stream, False, link_up, epoch, grants)
    units.append(Unit(trailer, (trailer_beat(tag, status, len(output)),)))
    return units


def block_from_units(units):
    """Rebuild (stream, tag, status, data) from a block's units."""
    data = bytearray()
    for unit in units:
        if unit.header.unit_type is UnitType.DATA:
            for beat in unit.payload:
                data += beat.to_bytes(BEAT_BYTES, "little")
            continue
        if unit.header.unit_type is UnitType.TRAILER:
            tag, status, written = parse_trailer_beat(unit.payload[0])
            return unit.header.stream, tag, status, bytes(data[:written])
    raise UnitError("no trailer")


def pack_output_word(kind, data=b"", *, first=False, tag=0, status=0, written=0, epoch=0):
    """Build a 72-bit output FIFO word."""
    kind = OutputKind(kind)
    if kind is OutputKind.DATA:
        if not 1 <= len(data) <= BEAT_BYTES:
            raise ValueError("a data word holds 1 to 8 bytes")
        return (int.from_bytes(data, "little") | int(first) << 66 | len(data) << 67)
    if kind is OutputKind.TRAILER:
        return trailer_beat(tag, status, written) | 1 << 64
    return epoch | 2 << 64


def unpack_output_word(word):
    kind = OutputKind(word >> 64 & 0x3)
    if word >> 71:
        raise ValueError("bit 71 of an output FIFO word is set")
    low = word & ((1 << 64) - 1)
    if kind is OutputKind.DATA:
        count = word >> 67 & 0xF
        return kind, low.to_bytes(BEAT_BYTES, "little")[:count], bool(word >> 66 & 1)
    return kind, low, False


def drop_discard(words):
    """Return the output FIFO words of one stream that a drop still sends.

    This is the case of an egress that holds no grant. Once the abort of a
    drop reaches the egress, the data words ahead of the stream's next
    end-of-epoch word are discarded. A trailer is still sent, as LINK if its
    block lost data words to the discard, and the end-of-epoch word and
    everything after it are sent as usual. With no end-of-epoch word yet, the
    discard goes on. A data word that a grant is held for is sent instead.
    """
    sent = []
    lost = False
    for index, word in enumerate(words):
        kind, value, _ = unpack_output_word(word)
        if kind is OutputKind.END_OF_EPOCH:
            return sent + list(words[index:])
        if kind is OutputKind.DATA:
            lost = True
            continue
        if lost:
            tag, _, written = parse_trailer_beat(value)
            word = pack_output_word(OutputKind.TRAILER, tag=tag, status=Status.LINK,
                                    written=written)
        sent.append(word)
        lost = False
    return sent
