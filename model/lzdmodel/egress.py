# Egress units and output FIFO words

from dataclasses import dataclass, field
from enum import IntEnum

from .block import Status
from .crc import crc8, crc32

DATA_LANES = 16
BEAT_BYTES = 8
UNIT_DATA_BEATS = 64
MAX_PAYLOAD_BEATS = UNIT_DATA_BEATS + 1

# Each frame-lane code holds over bit times 0 and 1 and over 2 and 3, and
# the controller reads bits 1 and 3 only, because the frame lane's emulated
# driver is later than the data lanes. 0x0 is the lane in reset, which ends
# a unit as an idle beat does.
LANE_T = 0x3
LANE_H = 0xC
LANE_P = 0xF
LANE_RESET = 0x0

IDLE_NIBBLES = (0xD, 0x4)

TRAILER_RIDES_BIT = 39
COUNT_SHIFT = 32
CRC_MASK = 0xFFFFFFFF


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
    """One unit. A data unit's trailer, when it rides, is kept apart from its data beats."""
    header: UnitHeader
    payload: tuple = field(default_factory=tuple)
    trailer: int | None = None
    poisoned: bool = False

    def payload_beats(self):
        """The beats between the header and the check beat."""
        if self.trailer is None:
            return list(self.payload)
        return list(self.payload) + [self.trailer]


# header beat

def header_beat(header):
    value = (int(header.unit_type) | header.stream << 4 | int(header.first) << 6
             | int(header.link_up) << 7 | header.epoch << 8
             | (header.grants & 0xFFFF) << 16 | header.ended_epoch << 32)
    return value | crc8(value.to_bytes(7, "little")) << 56


def _header_fields(beat):
    return UnitHeader(UnitType(beat & 0xF), beat >> 4 & 0x3, bool(beat >> 6 & 1),
                      bool(beat >> 7 & 1), beat >> 8 & 0xFF, beat >> 16 & 0xFFFF,
                      beat >> 32 & 0xFF)


def _header_problem(beat):
    """Return (rule, reason) for the first fault of a header beat, or None."""
    raw = beat.to_bytes(BEAT_BYTES, "little")
    if crc8(raw[:7]) != raw[7]:
        return "header-crc", "header CRC-8 mismatch"
    if beat & 0xF not in tuple(UnitType):
        return "type", f"unit type {beat & 0xF}"
    if beat >> 40 & 0xFFFF:
        return "header-reserved", "reserved header bits set"
    if beat & 0xF != UnitType.END_OF_EPOCH and beat >> 32 & 0xFF:
        return "header-reserved", "ended epoch set outside an end-of-epoch unit"
    return None


def parse_header_beat(beat):
    problem = _header_problem(beat)
    if problem:
        raise UnitError(problem[1])
    return _header_fields(beat)


# payload beats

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


# check beat

def end_word(payload_count, trailer_rides):
    """Bits 63:32 of a check beat."""
    return payload_count | int(trailer_rides) << (TRAILER_RIDES_BIT - COUNT_SHIFT)


def unit_crc(header_value, payload, end):
    """CRC-32 over the header beat, the payload beats and the end word, low byte first."""
    data = header_value.to_bytes(BEAT_BYTES, "little")
    data += b"".join(beat.to_bytes(BEAT_BYTES, "little") for beat in payload)
    return crc32(data + end.to_bytes(4, "little"))


def check_beat(header_value, payload, trailer_rides=False, poisoned=False):
    end = end_word(len(payload), trailer_rides)
    crc = unit_crc(header_value, payload, end)
    if poisoned:
        crc ^= CRC_MASK
    return crc | end << COUNT_SHIFT


def unit_beats(unit):
    """Return the (frame-lane code, 64-bit beat) pairs of a unit, its check beat last.

    No rule of the format is enforced here, so that a test can build a
    unit that breaks one rule and still carries a correct check.
    """
    header = header_beat(unit.header)
    payload = unit.payload_beats()
    check = check_beat(header, payload, unit.trailer is not None, unit.poisoned)
    return [(LANE_H, header)] + [(LANE_P, beat) for beat in payload] + [(LANE_P, check)]


# lanes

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


# receiver

_PAYLOAD_RANGE = {UnitType.DATA: (1, MAX_PAYLOAD_BEATS), UnitType.TRAILER: (1, 1),
                  UnitType.CREDIT: (1, 1), UnitType.END_OF_EPOCH: (0, 0),
                  UnitType.RESYNC: (0, 0)}


@dataclass(frozen=True)
class UnitCheck:
    """The verdict on one unit, or on a run of beats that no header opened.

    first is the index of the unit's first beat, beats the number of beats
    it took, failures the (rule, reason) pairs in the order checked, and
    unit the decoded unit where its type is known.
    """
    first: int
    beats: int
    failures: tuple
    unit: Unit | None = None

    @property
    def passed(self):
        return not self.failures

    @property
    def rule(self):
        return self.failures[0][0] if self.failures else ""

    @property
    def reason(self):
        return self.failures[0][1] if self.failures else ""


def _judge_unit(first, header, payload, ended):
    """Apply the receiver's rules to a header beat and the P beats that followed it."""
    count = len(payload)
    if not ended:
        return UnitCheck(first, 1 + count, (("open", "the beats end inside the unit"),))
    if count == 0:
        return UnitCheck(first, 1, (("no-check", "header without a check beat"),))

    failures = []
    check = payload[-1]
    payload = payload[:-1]
    end = check >> COUNT_SHIFT
    rides = bool(check >> TRAILER_RIDES_BIT & 1)
    expected = unit_crc(header, payload, end & CRC_MASK)
    if check & CRC_MASK == expected ^ CRC_MASK:
        failures.append(("poisoned", "check beat poisoned"))
    elif check & CRC_MASK != expected:
        failures.append(("crc", f"check CRC {check & CRC_MASK:08x}, expected {expected:08x}"))

    problem = _header_problem(header)
    unit_type = UnitType(header & 0xF) if header & 0xF in tuple(UnitType) else None
    if problem and problem[0] != "header-reserved":
        failures.append(problem)

    declared = end & 0x7F
    if declared != len(payload):
        failures.append(("count", f"end word says {declared} payload beats, "
                                  f"{len(payload)} received"))
    if unit_type is not None:
        low, high = _PAYLOAD_RANGE[unit_type]
        if rides and unit_type is not UnitType.DATA:
            failures.append(("trailer-bit", f"trailer bit set in a "
                                            f"{unit_type.name.lower()} unit"))
        if not low <= len(payload) <= high:
            failures.append(("length", f"{unit_type.name.lower()} unit with "
                                       f"{len(payload)} payload beats"))
        elif unit_type is UnitType.DATA and len(payload) == MAX_PAYLOAD_BEATS and not rides:
            failures.append(("rides", "65 payload beats without the trailer bit"))
        elif unit_type is UnitType.DATA and rides and len(payload) < 2:
            failures.append(("rides", "trailer bit set in a data unit without data"))

    if problem and problem[0] == "header-reserved":
        failures.append(problem)
    if check >> 40:
        failures.append(("check-reserved", "check beat bits 63:40 set"))

    unit = None
    if unit_type is not None:
        fields = _header_fields(header)
        if unit_type is UnitType.DATA and rides and payload:
            unit = Unit(fields, tuple(payload[:-1]), payload[-1])
        else:
            unit = Unit(fields, tuple(payload))
        if failures and failures[0][0] == "poisoned":
            unit = Unit(unit.header, unit.payload, unit.trailer, True)
    return UnitCheck(first, 1 + count, tuple(failures), unit)


def check_units(beats, *, exact_codes=False, ended=True):
    """Split (frame-lane nibble, beat) pairs into units and judge each one.

    The frame-lane nibble is read from bits 1 and 3 as the controller reads
    it, or must be exactly a code with exact_codes. With ended, the end of
    the beats ends the last unit, otherwise that unit fails as open.
    Returns one UnitCheck per unit and per run of P beats without a header.
    """
    results = []
    header = None
    first = 0
    payload = []
    orphans = None
    for index, (nibble, beat) in enumerate(beats):
        code = taken_code(nibble)
        if exact_codes and nibble not in (LANE_T, LANE_H, LANE_P, LANE_RESET):
            code = None

        # collect the P beats of the open unit
        if code == LANE_P:
            if header is not None:
                payload.append(beat)
            elif orphans is None:
                orphans = [index, 1]
            else:
                orphans[1] += 1
            continue

        # close what was open
        if header is not None:
            results.append(_judge_unit(first, header, payload, True))
            header = None
        if orphans is not None:
            results.append(UnitCheck(orphans[0], orphans[1],
                                     (("orphan", "payload beat without a header"),)))
            orphans = None

        if code == LANE_H:
            header, first, payload = beat, index, []
        elif code is None:
            results.append(UnitCheck(index, 1, (("code", f"frame-lane nibble {nibble:#x}"),)))

    if header is not None:
        results.append(_judge_unit(first, header, payload, ended))
    if orphans is not None:
        results.append(UnitCheck(orphans[0], orphans[1],
                                 (("orphan", "payload beat without a header"),)))
    return results


def parse_units(beats):
    """Split (frame-lane nibble, beat) pairs into units; raise UnitError at the first failure."""
    units = []
    for result in check_units(beats):
        if not result.passed:
            raise UnitError(f"beat {result.first}: {result.reason}")
        units.append(result.unit)
    return units


# blocks

def block_units(stream, tag, status, output, *, epoch=1, link_up=True, grants=0,
                trailer_rides=True):
    """Return the units that carry one decoded block.

    Data units hold 64 data beats each and the rest of the block goes in the
    last one, which is how the scheduler cuts a block whose trailer waits
    behind its data. The trailer rides in the last data unit, or goes in a
    unit of its own without trailer_rides or when the block has no data.
    """
    beats = data_beats(output)
    units = []
    for start in range(0, len(beats), UNIT_DATA_BEATS):
        header = UnitHeader(UnitType.DATA, stream, start == 0, link_up, epoch, grants)
        units.append(Unit(header, tuple(beats[start:start + UNIT_DATA_BEATS])))
    trailer = trailer_beat(tag, status, len(output))
    if units and trailer_rides:
        units[-1] = Unit(units[-1].header, units[-1].payload, trailer)
    else:
        header = UnitHeader(UnitType.TRAILER, stream, False, link_up, epoch, grants)
        units.append(Unit(header, (trailer,)))
    return units


def block_from_units(units):
    """Rebuild (stream, tag, status, data) from a block's units."""
    data = bytearray()
    for unit in units:
        if unit.header.unit_type is UnitType.DATA:
            for beat in unit.payload:
                data += beat.to_bytes(BEAT_BYTES, "little")
            trailer = unit.trailer
        elif unit.header.unit_type is UnitType.TRAILER:
            trailer = unit.payload[0]
        else:
            continue
        if trailer is not None:
            tag, status, written = parse_trailer_beat(trailer)
            return unit.header.stream, tag, status, bytes(data[:written])
    raise UnitError("no trailer")


# output FIFO words

def output_parity(word):
    """Bit 71 of an output FIFO word: the XOR of bits 70:0."""
    return (word & ((1 << 71) - 1)).bit_count() & 1


def pack_output_word(kind, data=b"", *, first=False, tag=0, status=0, written=0, epoch=0):
    """Build a 72-bit output FIFO word with its parity bit."""
    kind = OutputKind(kind)
    if kind is OutputKind.DATA:
        if not 1 <= len(data) <= BEAT_BYTES:
            raise ValueError("a data word holds 1 to 8 bytes")
        word = int.from_bytes(data, "little") | int(first) << 66 | len(data) << 67
    elif kind is OutputKind.TRAILER:
        word = trailer_beat(tag, status, written) | 1 << 64
    else:
        word = epoch | 2 << 64
    return word | output_parity(word) << 71


def unpack_output_word(word):
    if word >> 71 != output_parity(word):
        raise ValueError("output FIFO word fails its parity")
    kind = OutputKind(word >> 64 & 0x3)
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
