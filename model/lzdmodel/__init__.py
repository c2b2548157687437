# hornbeam-lzd reference model

from .crc import crc32, crc8
from .block import (HEADER_BYTES, MAX_BLOCK, MAX_OFFSET, MIN_MATCH, DecodeResult,
                    Header, Status, Token, TokenWriter, decode_block, expand_tokens,
                    length_code, make_block, pack_header, scan_tokens, unpack_header,
                    write_token)
from .encoder import compress, encode_tokens, find_sequences
from .dictionary import Dictionary
