#!/usr/bin/env python3
# Testbench inputs from the reference model

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

from lzdmodel import crc8, synth  # noqa: E402
from lzdmodel.egress import UnitHeader, UnitType, header_beat  # noqa: E402
from lzdmodel.ingress import Frame, frame_beats  # noqa: E402
from lzdmodel.vectors import (GENERATED_LINE, VectorError, format_case,  # noqa: E402
                              format_dictionary, read_vectors)


def merge_vectors(sources, target):
    """Read every vector file strictly and write one file, names prefixed by file.

    Dictionary records keep their names, which must be unique over all
    files, and go ahead of the cases of their file.
    """
    lines = [GENERATED_LINE]
    count = 0
    known = {}
    for source in sources:
        try:
            dictionaries, cases = read_vectors(source.read_text(), known)
        except VectorError as error:
            raise SystemExit(f"prepare: {source}: {error}") from error
        if not cases:
            raise SystemExit(f"prepare: {source} holds no case")

        # copy the dictionary records
        for dictionary in dictionaries:
            known[dictionary.name] = dictionary
            lines.append(format_dictionary(dictionary).rstrip("\n"))

        # copy the cases with their dict lines
        for case in cases:
            lines.append(f"case {source.stem}/{case.name}")
            if case.dictionary_name is not None:
                lines.append(f"dict {case.dictionary_name}")
            lines.append(f"block {case.tag} {case.status} {case.declared} {len(case.compressed)}")
            for start in range(0, len(case.compressed), 32):
                lines.append("c " + case.compressed[start:start + 32].hex())
            for start in range(0, len(case.expected), 32):
                lines.append("d " + case.expected[start:start + 32].hex())
            lines.append("end")
            count += 1
        print(f"prepare: {source.name}: {len(cases)} cases, {len(dictionaries)} dictionaries")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("\n".join(lines) + "\n")
    print(f"prepare: wrote {count} cases to {target}")


def write_self_check(target):
    """Frames and header CRC-8 values from the model, for the testbench to compare."""
    rng = random.Random(7)
    lines = []
    shapes = [(0, True, True, 1, 1), (1, True, False, 2, 8), (2, False, True, 255, 13),
              (3, False, False, 17, 256), (1, True, True, 9, 255), (0, False, True, 1, 4)]
    for stream, sob, eob, epoch, length in shapes:
        frame = Frame(stream, sob, eob, epoch, rng.randbytes(length))
        lines.append(f"frame {stream} {int(sob)} {int(eob)} {epoch} {frame.payload.hex()}")
        for code, data in frame_beats(frame):
            lines.append(f"beat {code} {bytes(data).hex()}")
        lines.append("end")
    for index in range(8):
        header = UnitHeader(UnitType(1 + index % 5), index % 4, bool(index & 1), bool(index & 2),
                            rng.randrange(1, 256), rng.randrange(0, 65536),
                            rng.randrange(1, 256) if index % 5 == 3 else 0)
        raw = header_beat(header).to_bytes(8, "little")
        if crc8(raw[:7]) != raw[7]:
            raise SystemExit("prepare: the model's header CRC-8 disagrees with itself")
        lines.append(f"crc8 {raw[:7].hex()} {raw[7]}")
    target.write_text("\n".join(lines) + "\n")
    print(f"prepare: wrote {len(shapes)} frames and 8 headers to {target}")


def write_small_blocks(target, count, size):
    """Blocks of one small size at 2:1 or better, for the rate at the smallest claimed block."""
    lines = [GENERATED_LINE]
    compressed = 0
    seed = 50000
    for index in range(count):
        # skip the seeds whose data does not reach 2:1 at this size
        while True:
            seed += 1
            try:
                _, block, _ = synth.compressible(size, 2.0, seed, tag=index)
                break
            except ValueError:
                continue
        compressed += len(block)
        lines.append(format_case(f"small_{size}_{index}", block).rstrip("\n"))
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("\n".join(lines) + "\n")
    print(f"prepare: wrote {count} blocks of {size} bytes to {target}, "
          f"ratio {count * size / compressed:.2f}")


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vector and self-check files.")
    parser.add_argument("--out", type=Path, required=True, help="output folder")
    parser.add_argument("--name", default="all", help="name of the merged vector file")
    parser.add_argument("--small", type=int, nargs=2, metavar=("COUNT", "SIZE"),
                        help="first write COUNT compressible blocks of SIZE bytes as rate_small.vec "
                             "into the first source folder")
    parser.add_argument("sources", type=Path, nargs="+", help="vector files or folders")
    args = parser.parse_args()

    if args.small:
        write_small_blocks(args.sources[0] / "rate_small.vec", *args.small)

    files = []
    for source in args.sources:
        files += sorted(source.glob("*.vec")) if source.is_dir() else [source]
    if not files:
        raise SystemExit("prepare: no vector files found")
    merge_vectors(files, args.out / f"{args.name}.vec")
    write_self_check(args.out / "selfcheck.txt")


if __name__ == "__main__":
    main()
