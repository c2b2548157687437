# Block format and decoder

import struct
from dataclasses import dataclass
from enum import IntEnum

from .crc import crc32

HEADER_BYTES = 12
MAX_BLOCK = 65536
MIN_MATCH = 4
MAX_OFFSET = 65535
FLAG_DICTIONARY = 0x01


class Status(IntEnum):
    GOOD = 0
    LINK = 1
    ABORT = 2
    PARITY = 3
    HEADER = 4
    LENGTH = 5
    OFFSET = 6
    CRC = 7


@dataclass(frozen=True)
class Header:
    tag: int
    flags: int
    reserved: int
    length: int
    crc: int


def pack_header(tag, length, crc, flags=0, reserved=0):
    return struct.pack("<HBBII", tag, flags, reserved, length, crc)


def unpack_header(block):
    """Read the header fields, taking bytes missing from a short block as zero."""
    raw = bytes(block[:HEADER_BYTES]).ljust(HEADER_BYTES, b"\0")
    return Header(*struct.unpack("<HBBII", raw))


def length_code(value):
    """Split a length value into its nibble and extension bytes."""
    if value < 0:
        raise ValueError("negative length")
    if value < 15:
        return value, b""
    rest = value - 15
    extension = bytearray()
    while rest >= 255:
        extension.append(255)
        rest -= 255
    extension.append(rest)
    return 15, bytes(extension)


def write_token(literals=b"", offset=None, match_length=None, *,
                literal_count=None, match_nibble=None):
    """Return the bytes of one token.

    A token without an offset is a last token. literal_count encodes a
    literal length other than len(literals), and match_nibble puts a
    match nibble on a last token, so malformed tokens can be written.
    """
    literals = bytes(literals)
    count = len(literals) if literal_count is None else literal_count
    literal_nibble, literal_extension = length_code(count)

    # write a last token
    if offset is None:
        if match_length is not None:
            raise ValueError("a match needs an offset")
        nibble = 0 if match_nibble is None else match_nibble
        return bytes([literal_nibble << 4 | nibble]) + literal_extension + literals

    # write a match token
    if not 0 <= offset <= 0xFFFF:
        raise ValueError("offset does not fit 16 bits")
    if match_length is None or match_length < MIN_MATCH:
        raise ValueError("match length below the minimum")
    nibble, match_extension = length_code(match_length - MIN_MATCH)
    if match_nibble is not None:
        nibble = match_nibble
    return (bytes([literal_nibble << 4 | nibble]) + literal_extension + literals
            + struct.pack("<H", offset) + match_extension)


class TokenWriter:
    """Collect tokens, or any raw bytes, into a token stream."""

    def __init__(self):
        self.data = bytearray()

    def token(self, literals=b"", offset=None, match_length=None, **overrides):
        self.data += write_token(literals, offset, match_length, **overrides)
        return self

    def last(self, literals=b"", match_nibble=0):
        self.data += write_token(literals, match_nibble=match_nibble)
        return self

    def raw(self, data):
        self.data += bytes(data)
        return self

    def getvalue(self):
        return bytes(self.data)


def make_block(tokens, output=None, *, tag=0, length=None, crc=None,
               flags=0, reserved=0, dictionary=None):
    """Put a header in front of a token stream.

    Length and CRC are taken from the expected output unless given, and
    the output is expanded from the tokens when it is not given. With a
    dictionary the header gets the DICT flag and the identifier.
    """
    if dictionary is not None:
        flags |= FLAG_DICTIONARY
        reserved = dictionary.identifier
    if output is None and (length is None or crc is None):
        output = expand_tokens(tokens, dictionary)
    if length is None:
        length = len(output)
    if crc is None:
        crc = crc32(output)
    return pack_header(tag, length, crc, flags, reserved) + bytes(tokens)


@dataclass(frozen=True)
class DecodeResult:
    status: Status
    output: bytes
    tag: int
    declared: int
    reason: str

    @property
    def written(self):
        return len(self.output)


@dataclass(frozen=True)
class Token:
    literals: int
    offset: int
    match_length: int
    input_bytes: int


def _read_extension(data, position, end, value):
    """Add extension bytes to value; return (value, position) or None at the end."""
    while True:
        if position >= end:
            return None
        byte = data[position]
        position += 1
        value += byte
        if byte != 255:
            return value, position


def _run_tokens(data, position, declared, tokens=None, prefix=b""):
    """Decode a token stream up to the end of data.

    Returns (status, reason, output). GOOD here means only that the token
    stream itself is sound. The check order inside a token is the one the
    specification gives. Offsets may reach back into prefix, the
    dictionary, which is not part of the output.
    """
    base = len(prefix)
    history = bytearray(prefix)
    status, reason = _decode_tokens(data, position, declared, tokens, history, base)
    return status, reason, history[base:]


def _decode_tokens(data, position, declared, tokens, history, base):
    end = len(data)
    while position < end:
        start = position
        token = data[position]
        position += 1
        literal_count = token >> 4
        match_nibble = token & 0x0F

        # read the literal length
        if literal_count == 15:
            step = _read_extension(data, position, end, literal_count)
            if step is None:
                return Status.LENGTH, "block ends inside a literal-length extension"
            literal_count, position = step

        # copy the literals
        if end - position < literal_count:
            return Status.LENGTH, "literals run past the block end"
        if len(history) - base + literal_count > declared:
            return Status.LENGTH, "literals exceed the declared length"
        history += data[position:position + literal_count]
        position += literal_count

        # stop at the last token
        if position == end:
            if match_nibble != 0:
                return Status.LENGTH, "last token has a non-zero match nibble"
            if tokens is not None:
                tokens.append(Token(literal_count, 0, 0, position - start))
            break

        # read and check the offset against P + D
        if end - position < 2:
            return Status.LENGTH, "block ends inside an offset"
        offset = data[position] | data[position + 1] << 8
        position += 2
        if offset == 0:
            return Status.OFFSET, "offset is zero"
        if offset > len(history):
            return Status.OFFSET, "offset reaches past the written history"

        # read the match length
        match_length = match_nibble
        if match_nibble == 15:
            step = _read_extension(data, position, end, match_length)
            if step is None:
                return Status.LENGTH, "block ends inside a match-length extension"
            match_length, position = step
        match_length += MIN_MATCH
        if len(history) - base + match_length > declared:
            return Status.LENGTH, "match exceeds the declared length"

        # copy the match, repeating the last offset bytes on overlap
        source = len(history) - offset
        if offset >= match_length:
            history += history[source:source + match_length]
        else:
            pattern = bytes(history[source:])
            repeats = match_length // offset + 1
            history += (pattern * repeats)[:match_length]
        if tokens is not None:
            tokens.append(Token(literal_count, offset, match_length, position - start))

    return Status.GOOD, ""


def decode_block(block, dictionary=None):
    """Decode one block as an engine does and return its status and output.

    The output holds the bytes written before the first error. A token
    that fails a literal check writes none of its literals, and a token
    that fails a later check writes its literals but not its match.
    dictionary is the stream's valid dictionary, or None when it has none.
    """
    block = bytes(block)
    header = unpack_header(block)

    # check the header
    if len(block) < HEADER_BYTES:
        return DecodeResult(Status.LENGTH, b"", header.tag, header.length,
                            "block ends inside its header")
    if header.length == 0 or header.length > MAX_BLOCK:
        return DecodeResult(Status.HEADER, b"", header.tag, header.length,
                            "declared length out of range")
    if header.flags & ~FLAG_DICTIONARY & 0xFF:
        return DecodeResult(Status.HEADER, b"", header.tag, header.length,
                            "reserved header bit set")
    prefix = b""
    if header.flags & FLAG_DICTIONARY:
        if dictionary is None:
            return DecodeResult(Status.HEADER, b"", header.tag, header.length,
                                "dictionary flag set and no dictionary loaded")
        if dictionary.identifier != header.reserved:
            return DecodeResult(Status.HEADER, b"", header.tag, header.length,
                                "dictionary identifier differs from the loaded one")
        prefix = dictionary.data
    elif header.reserved:
        return DecodeResult(Status.HEADER, b"", header.tag, header.length,
                            "byte 3 set without the dictionary flag")

    # decode the tokens
    status, reason, output = _run_tokens(block, HEADER_BYTES, header.length, prefix=prefix)
    if status is not Status.GOOD:
        return DecodeResult(status, bytes(output), header.tag, header.length, reason)
    if len(output) < header.length:
        return DecodeResult(Status.LENGTH, bytes(output), header.tag, header.length,
                            "block ends short of the declared length")

    # check the block CRC
    if crc32(output) != header.crc:
        return DecodeResult(Status.CRC, bytes(output), header.tag, header.length,
                            "CRC-32 mismatch")
    return DecodeResult(Status.GOOD, bytes(output), header.tag, header.length, "")


def expand_tokens(tokens, dictionary=None):
    """Return the output of a sound token stream that has no header."""
    prefix = b"" if dictionary is None else dictionary.data
    status, reason, output = _run_tokens(bytes(tokens), 0, 1 << 40, prefix=prefix)
    if status is not Status.GOOD:
        raise ValueError(f"token stream is malformed: {reason}")
    return bytes(output)


def scan_tokens(block, dictionary=None):
    """List the tokens of a block that decodes GOOD."""
    tokens = []
    header = unpack_header(block)
    prefix = b""
    if header.flags & FLAG_DICTIONARY and dictionary is not None:
        prefix = dictionary.data
    status, reason, _ = _run_tokens(bytes(block), HEADER_BYTES, header.length, tokens, prefix)
    if status is not Status.GOOD:
        raise ValueError(f"block is malformed: {reason}")
    return tokens
