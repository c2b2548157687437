# Preset dictionary

from dataclasses import dataclass

from .crc import crc32

DICTIONARY_MAX = 4096
BLOCK_BASE = 4096
SHADOW_ROWS = 512
ROW_BYTES = 8
BYPASS_ROWS = 8
LONG_BLOCK = 61440


@dataclass(frozen=True)
class Dictionary:
    """Dictionary bytes in address order, with the identifier of its commit."""

    data: bytes
    identifier: int
    name: str = ""

    def __post_init__(self):
        object.__setattr__(self, "data", bytes(self.data))
        if not 1 <= len(self.data) <= DICTIONARY_MAX:
            raise ValueError("a dictionary holds 1 to 4,096 bytes")
        if not 0 <= self.identifier <= 0xFF:
            raise ValueError("a dictionary identifier is 0 to 255")

    @property
    def length(self):
        return len(self.data)

    @property
    def start(self):
        """Shadow and history address of the first dictionary byte."""
        return BLOCK_BASE - len(self.data)

    @property
    def crc(self):
        """CRC-32 that the engine returns with the commit acknowledge."""
        return crc32(self.data)


def first_copy_row(length):
    """First shadow row of a copy, R0 = min(floor((4,096 - D) / 8), 504)."""
    return min((BLOCK_BASE - length) // ROW_BYTES, SHADOW_ROWS - BYPASS_ROWS)


def shadow_words(length, history_flag):
    """Shadow words that a dictionary block issues before its first token.

    With the history flag clear the whole dictionary is copied, at least
    the 8 rows of the bypass load. With the flag set only the bypass load
    runs.
    """
    if history_flag:
        return BYPASS_ROWS
    return SHADOW_ROWS - first_copy_row(length)


def load_words(dictionary, filler=0):
    """DICT_DATA words of a load, as (word address, 32-bit value) pairs.

    The first word of a length that is not a multiple of 4 holds the
    first D mod 4 dictionary bytes in its high bytes, and its low bytes,
    which lie outside the dictionary, are taken from filler.
    """
    start = dictionary.start
    lead = start % 4
    padded = bytes([filler]) * lead + dictionary.data
    words = []
    for index in range(0, len(padded), 4):
        words.append((start // 4 + index // 4, int.from_bytes(padded[index:index + 4], "little")))
    return words


def shadow_image(words, previous=None):
    """Shadow contents after data writes, 4,096 bytes by history address."""
    image = bytearray(previous or bytes(DICTIONARY_MAX))
    for address, value in words:
        image[4 * address:4 * address + 4] = value.to_bytes(4, "little")
    return bytes(image)


def commit_crc(image, length):
    """CRC-32 of the engine's read-back of shadow bytes 4,096 - D to 4,095."""
    return crc32(image[BLOCK_BASE - length:BLOCK_BASE])


def clears_history_flag(declared):
    """A block longer than 61,440 bytes can write below history address 4,096."""
    return declared > LONG_BLOCK
