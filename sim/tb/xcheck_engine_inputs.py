#!/usr/bin/env python3
# Inputs of the engine's four-state run

import argparse
import zlib
from pathlib import Path

STREAM_WORD_SOB = 68
STREAM_WORD_EOB = 69
STREAM_WORD_COUNT = 64
SHADOW_BYTES = 4096


def read_case(path, dictionary_name, case_name):
    """Take one dictionary and one case out of a vector file."""
    dictionary = bytearray()
    compressed = bytearray()
    expected = bytearray()
    identifier = None
    status = None
    section = None
    for line in path.read_text().splitlines():
        word, _, rest = line.partition(" ")
        if word == "dictionary":
            fields = rest.split()
            section = "dictionary" if fields[0] == dictionary_name else None
            if section:
                identifier = int(fields[1])
        elif word == "case":
            section = "case" if rest == case_name else None
        elif word == "y" and section == "dictionary":
            dictionary += bytes.fromhex(rest)
        elif word == "block" and section == "case":
            status = int(rest.split()[1])
        elif word == "c" and section == "case":
            compressed += bytes.fromhex(rest)
        elif word == "d" and section == "case":
            expected += bytes.fromhex(rest)
    if identifier is None or status is None or not dictionary or not compressed:
        raise SystemExit(f"xcheck_engine_inputs: {dictionary_name} or {case_name} not in {path}")
    return bytes(dictionary), identifier, bytes(compressed), bytes(expected), status


def stream_words(block):
    """Split a block into stream FIFO words with their side bits."""
    words = []
    for start in range(0, len(block), 8):
        chunk = block[start:start + 8]
        value = int.from_bytes(chunk, "little")
        value |= len(chunk) << STREAM_WORD_COUNT
        if start == 0:
            value |= 1 << STREAM_WORD_SOB
        if start + 8 >= len(block):
            value |= 1 << STREAM_WORD_EOB
        words.append(value)
    return words


def shadow_words(dictionary):
    """Right-align the dictionary and give its 4-byte words with even parity."""
    base = SHADOW_BYTES - len(dictionary)
    first = base // 4
    image = bytes(base - 4 * first) + dictionary
    words = []
    for index in range(len(image) // 4):
        chunk = image[4 * index:4 * index + 4]
        parity = 0
        for lane, value in enumerate(chunk):
            parity |= (bin(value).count("1") & 1) << lane
        words.append((first + index, int.from_bytes(chunk, "little") | parity << 32))
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vectors", type=Path, required=True)
    parser.add_argument("--dictionary", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    dictionary, identifier, block, expected, status = read_case(args.vectors, args.dictionary, args.case)
    if status != 0:
        raise SystemExit(f"xcheck_engine_inputs: {args.case} must be a GOOD block")
    args.out.mkdir(parents=True, exist_ok=True)

    # write the memories and the settings for the testbench
    words = stream_words(block)
    (args.out / "block.hex").write_text("".join(f"{word:018x}\n" for word in words))
    shadow = shadow_words(dictionary)
    (args.out / "shadow.hex").write_text("".join(f"{data:09x}\n" for _, data in shadow))
    output = [int.from_bytes(expected[start:start + 8], "little") for start in range(0, len(expected), 8)]
    (args.out / "expected.hex").write_text("".join(f"{word:016x}\n" for word in output))
    crc = zlib.crc32(dictionary)
    (args.out / "settings.hex").write_text(
        f"{len(words):08x}\n{len(shadow):08x}\n{shadow[0][0]:08x}\n{len(dictionary):08x}\n"
        f"{identifier:08x}\n{crc:08x}\n{len(expected):08x}\n")
    print(f"xcheck_engine_inputs: {len(words)} stream words, {len(shadow)} shadow words, "
          f"dictionary of {len(dictionary)} bytes, CRC {crc:08x}")


if __name__ == "__main__":
    main()
