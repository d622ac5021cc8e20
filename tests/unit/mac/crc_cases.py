#!/usr/bin/env python3
"""CRC-32 vectors from the software CRC, and their check."""

import random
import sys
import zlib


def vectors():
    rng = random.Random(7)
    strings = [b"", b"123456789", bytes(64), bytes([0xFF] * 17)]
    strings += [rng.randbytes(rng.randrange(1, 200)) for _ in range(300)]
    return strings


def main():
    if sys.argv[1] == "write":
        with open(sys.argv[2], "w") as out:
            for data in vectors():
                out.write("%d %s\n" % (len(data), " ".join("%02x" % b for b in data)))
    else:
        with open(sys.argv[2]) as result:
            lines = [line.strip() for line in result if line.strip()]
        expected = ["%08x" % (zlib.crc32(data) & 0xFFFFFFFF) for data in vectors()]
        wrong = sum(1 for a, b in zip(lines, expected) if a != b) + abs(len(lines) - len(expected))
        print("  crc: %d vectors, %d wrong" % (len(expected), wrong))
        sys.exit(1 if wrong else 0)


if __name__ == "__main__":
    main()
