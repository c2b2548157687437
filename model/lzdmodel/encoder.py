# Block encoder

from .block import MAX_BLOCK, MAX_OFFSET, MIN_MATCH, TokenWriter, make_block


class _MatchFinder:
    """Hash chains keyed on the four bytes at each position."""

    def __init__(self, data, chain_limit, max_offset):
        self.data = data
        self.size = len(data)
        self.chain_limit = chain_limit
        self.max_offset = max_offset
        self.head = {}
        self.previous = [-1] * self.size
        self.inserted = 0

    def key(self, position):
        return int.from_bytes(self.data[position:position + MIN_MATCH], "little")

    def insert_up_to(self, stop):
        stop = min(stop, self.size - MIN_MATCH + 1)
        head, previous = self.head, self.previous
        for position in range(self.inserted, stop):
            key = self.key(position)
            previous[position] = head.get(key, -1)
            head[key] = position
        self.inserted = max(self.inserted, stop)

    def common_length(self, candidate, position, limit):
        data = self.data
        length = MIN_MATCH
        while length + 32 <= limit and \
                data[candidate + length:candidate + length + 32] == \
                data[position + length:position + length + 32]:
            length += 32
        while length < limit and data[candidate + length] == data[position + length]:
            length += 1
        return length

    def longest(self, position):
        """Return (length, offset) of the longest match at position, nearest first."""
        self.insert_up_to(position)
        data = self.data
        limit = self.size - position
        best_length, best_offset = 0, 0
        candidate = self.head.get(self.key(position), -1)
        depth = self.chain_limit
        while candidate >= 0 and depth:
            offset = position - candidate
            if offset > self.max_offset:
                break
            if best_length < limit and \
                    data[candidate + best_length] == data[position + best_length]:
                length = self.common_length(candidate, position, limit)
                if length > best_length:
                    best_length, best_offset = length, offset
                    if length == limit:
                        break
            candidate = self.previous[candidate]
            depth -= 1
        return best_length, best_offset


def find_sequences(data, *, chain_limit=48, lazy=True, max_offset=MAX_OFFSET,
                   dictionary=b""):
    """Parse data into (literal_start, literal_end, offset, match_length) sequences.

    The literals after the last sequence belong to the last token.
    Matches may start in the dictionary bytes, which come just before
    the data, and run on into the data. Positions are those of data.
    """
    base = len(dictionary)
    data = bytes(dictionary) + bytes(data)
    finder = _MatchFinder(data, chain_limit, max_offset)
    size = len(data)
    sequences = []
    anchor = base
    position = base
    while position + MIN_MATCH <= size:
        length, offset = finder.longest(position)
        if length < MIN_MATCH:
            position += 1
            continue

        # take a longer match one byte later
        while lazy and position + 1 + MIN_MATCH <= size:
            next_length, next_offset = finder.longest(position + 1)
            if next_length <= length:
                break
            position += 1
            length, offset = next_length, next_offset

        sequences.append((anchor - base, position - base, offset, length))
        position += length
        anchor = position
    return sequences


def encode_tokens(data, dictionary=None, **options):
    data = bytes(data)
    if dictionary is not None:
        options["dictionary"] = dictionary.data
    writer = TokenWriter()
    anchor = 0
    for start, end, offset, length in find_sequences(data, **options):
        writer.token(data[start:end], offset, length)
        anchor = end + length
    writer.last(data[anchor:])
    return writer.getvalue()


def compress(data, tag=0, dictionary=None, **options):
    """Encode data (1 to 65,536 bytes) as one block, a dictionary block if given one."""
    data = bytes(data)
    if not 1 <= len(data) <= MAX_BLOCK:
        raise ValueError("block length must be 1 to 65,536 bytes")
    return make_block(encode_tokens(data, dictionary, **options), data, tag=tag,
                      dictionary=dictionary)
