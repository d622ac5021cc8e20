#!/usr/bin/env python3
"""Receive MAC unit cases: RGMII stimulus, expected word bus and checker."""

import random
import struct
import sys
import zlib

IDLE = 0xDD


def fcs(data):
    return struct.pack("<I", zlib.crc32(bytes(data)) & 0xFFFFFFFF)


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.lines = []
        self.frames = []
        self.links = []

    def idle(self, count, value=IDLE):
        self.lines += ["C 0 0 %d" % value] * count

    def frame(self, length=64, preamble=7, good=True, error_at=None, sfd=0xD5, tolerant=False):
        body = bytearray(self.rng.randbytes(length))
        wire = bytes(body) + fcs(body)
        if not good:
            wire = wire[:-1] + bytes([wire[-1] ^ 0x80])
        accepted = 1 <= preamble <= 7 and sfd == 0xD5
        stream = [0x55] * preamble + [sfd] + list(wire)
        for index, value in enumerate(stream):
            er = 1 if error_at is not None and index == 8 + error_at else 0
            self.lines.append("C 1 %d %d" % (er, value))
        self.frames.append({"wire": wire if accepted else None,
                            "fcs_ok": good and error_at is None and accepted,
                            "tolerant": tolerant})

    def write(self, path):
        with open(path, "w") as out:
            out.write("\n".join(self.lines) + "\n")


def words_of(wire):
    words = []
    for k in range(0, len(wire), 2):
        pair = wire[k:k + 2]
        odd = len(pair) == 1
        words.append(((pair[0] << 8) | (0 if odd else pair[1]), int(k == 0),
                      int(k + 2 >= len(wire)), int(odd)))
    return words


def build_cases():
    cases = []

    case = Case("frames", 1)
    case.idle(20)
    for preamble in range(1, 8):
        for length in (60, 61, 63, 64, 127):
            case.frame(length=length, preamble=preamble)
            case.idle(12)
    case.frame(length=80, good=False)
    case.idle(12)
    case.frame(length=81, error_at=30)
    case.idle(12)
    case.frame(length=70, preamble=0)
    case.idle(12)
    case.frame(length=70, preamble=8)
    case.idle(12)
    case.frame(length=70, sfd=0x5D)
    case.idle(12)
    case.frame(length=0, preamble=3, sfd=0x55)
    case.idle(12)
    case.frame(length=1)
    case.idle(12)
    for _ in range(300):
        case.frame(length=case.rng.randrange(60, 200), preamble=case.rng.randrange(1, 8),
                   good=case.rng.random() > 0.1)
        case.idle(case.rng.randrange(5, 20))
    cases.append(case)

    case = Case("link", 2)
    case.idle(30, 0xDD)
    case.frame(length=64)
    case.idle(30, 0x00)
    case.idle(30, 0xBB)
    case.idle(30, 0xDD)
    case.frame(length=64)
    case.idle(12)
    case.links = [(1, 2, 1), (0, 0, 0), (1, 1, 1), (1, 2, 1)]
    cases.append(case)

    # Receive clock stops in mid-frame and comes back
    case = Case("clock_loss", 3)
    case.idle(20)
    for _ in range(3):
        case.frame(length=90)
        case.idle(12)
    case.frame(length=200, tolerant=True)
    case.lines = case.lines[:-150]
    case.lines.append("S 3000 6 0")
    case.frame(length=120, tolerant=True)
    case.idle(12)
    for _ in range(4):
        case.frame(length=90)
        case.idle(12)
    case.expect_loss = True
    cases.append(case)

    # Receive domain reset alone, with a frame in the first cycle after it
    case = Case("rx_reset", 4)
    case.idle(20)
    case.frame(length=90)
    case.idle(12)
    case.frame(length=200, tolerant=True)
    case.lines = case.lines[:-120]
    case.lines.append("R 3 0 221")
    case.frame(length=100, tolerant=True)
    case.idle(12)
    for _ in range(4):
        case.frame(length=90)
        case.idle(12)
    cases.append(case)

    # Core domain reset alone, with a frame starting as it ends
    case = Case("core_reset", 5)
    case.idle(20)
    case.frame(length=90)
    case.idle(12)
    case.lines.append("K 4 0 0")
    case.frame(length=200, tolerant=True)
    case.idle(12)
    case.lines.append("K 6 0 0")
    case.idle(2)
    case.frame(length=100, tolerant=True)
    case.idle(12)
    for _ in range(4):
        case.frame(length=90)
        case.idle(12)
    case.core_resets = True
    cases.append(case)

    return cases


def check(case, path):
    passed = failed = 0

    def expect(condition, message):
        nonlocal passed, failed
        if condition:
            passed += 1
        else:
            failed += 1
            print("  FAIL %s: %s" % (case.name, message))

    groups = []
    current = None
    links = []
    presence = []
    toggles = None
    with open(path) as log:
        for line in log:
            fields = line.split()
            if fields[0] == "W":
                frame, first, last, odd, fcs_ok = (int(v) for v in fields[1:6])
                data = int(fields[6], 16)
                if first:
                    expect(current is None, "frame %d starts inside another" % frame)
                    current = {"frame": frame, "words": [], "fcs_ok": None, "closed": False}
                if current is None:
                    expect(last and not fcs_ok, "stray word of frame %d" % frame)
                    continue
                current["words"].append((data, first, last, odd))
                if last:
                    current["fcs_ok"] = fcs_ok
                    groups.append(current)
                    current = None
            elif fields[0] == "L":
                links.append(tuple(int(v) for v in fields[1:4]))
            elif fields[0] == "P":
                presence.append(int(fields[1]))
            elif fields[0] == "T":
                toggles = int(fields[1])
            elif fields[0] == "E":
                expect(False, " ".join(fields[1:]))
    expect(toggles is not None, "testbench did not finish")

    # Match every expected frame; a tolerant one may be missing or cut short
    index = 0
    previous_number = None
    for expected in case.frames:
        group = groups[index] if index < len(groups) else None
        if expected["wire"] is None:
            ok = group is not None and group["words"] == [(0, 1, 1, 1)] and group["fcs_ok"] == 0
            if expected["tolerant"] and not ok:
                previous_number = None
                continue
            expect(ok, "rejected preamble did not give one closing word")
        else:
            words = words_of(expected["wire"])
            ok = group is not None and group["words"] == words and group["fcs_ok"] == int(expected["fcs_ok"])
            if expected["tolerant"]:
                if ok:
                    pass
                elif group is not None and group["fcs_ok"] == 0 and \
                        group["words"][:-1] == words[:len(group["words"]) - 1]:
                    pass
                else:
                    previous_number = None
                    continue
            else:
                expect(ok, "frame %d words or FCS status differ" % (index + 1))
        if group is not None:
            if previous_number is not None and not expected["tolerant"]:
                expect(group["frame"] in ((previous_number + 1) % 256, 1),
                       "frame number %d after %d" % (group["frame"], previous_number))
            previous_number = group["frame"]
        index += 1
    expect(index == len(groups), "%d unexpected frames on the word bus" % (len(groups) - index))
    if not any(f["tolerant"] for f in case.frames):
        expect(toggles == len(case.frames), "%s start-of-frame toggles for %d frames" % (toggles, len(case.frames)))
    if case.links:
        expect(links == case.links, "link status sequence %s" % links)
    if getattr(case, "expect_loss", False):
        expect(presence[:3] == [1, 0, 1], "clock presence sequence %s" % presence)
    elif getattr(case, "core_resets", False):
        expect(presence[-1:] == [1], "clock presence sequence %s" % presence)
    else:
        expect(presence == [1], "clock presence sequence %s" % presence)
    print("  %s: %d checks passed, %d failed" % (case.name, passed, failed))
    return failed == 0 and passed > 0


def main():
    cases = {case.name: case for case in build_cases()}
    if sys.argv[1] == "list":
        print(" ".join(cases))
    elif sys.argv[1] == "write":
        cases[sys.argv[2]].write(sys.argv[3])
    elif sys.argv[1] == "check":
        sys.exit(0 if check(cases[sys.argv[2]], sys.argv[3]) else 1)


if __name__ == "__main__":
    main()
