#!/usr/bin/env python3
"""Playout unit cases: frame builder, event files and result checker."""

import random
import struct
import sys
import zlib

CORE_NS = 11.0
TX_NS = 8.0
L_TX = 54
START_NS = 2000.0

# Decision time, from a message's deadline, that leaves the crossing close
# to the message's lookup
LOOKUP_OFFSET_NS = -60.0

ROLE_KEEP, ROLE_QUANTITY, ROLE_COMP_HIGH, ROLE_COMP_LOW = 0, 1, 2, 3
ROLE_SCRUB, ROLE_SCRUB_HIGH, ROLE_SCRUB_LOW, ROLE_FCS = 4, 5, 6, 7


def ones_sum(data):
    if len(data) % 2:
        data = data + b"\x00"
    total = 0
    for i in range(0, len(data), 2):
        total += (data[i] << 8) | data[i + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def fcs(data):
    return struct.pack("<I", zlib.crc32(bytes(data)) & 0xFFFFFFFF)


class Frame:
    """One order frame with a role and slot for every byte."""

    def __init__(self, rng, vlan=False, ip_options=0, tcp_options=0, prefix=0,
                 orders=1, leading=False, scrub_from=None, suffix=0, random_comp=True):
        self.header = bytearray(rng.randbytes(6) + rng.randbytes(6))
        if vlan:
            self.header += b"\x81\x00" + rng.randbytes(2)
        self.header += b"\x08\x00"
        self.ip_length = 20 + 4 * ip_options
        self.tcp_length = 20 + 4 * tcp_options
        payload = bytearray(rng.randbytes(prefix))
        self.messages = []
        for _ in range(orders):
            offset = len(payload)
            message = bytearray(54)
            struct.pack_into(">HH", message, 0, 54, 0x0010)
            message[4:26] = rng.randbytes(22)
            quantity = rng.randrange(1, 1 << 32)
            struct.pack_into(">I", message, 28, quantity)
            if random_comp:
                message[26:28] = rng.randbytes(2)
                message[32:34] = rng.randbytes(2)
            message[34:54] = rng.randbytes(20)
            payload += message
            self.messages.append(offset)
        payload += rng.randbytes(suffix)
        self.payload = payload
        self.leading = leading
        self.scrub_from = scrub_from
        self.fcs_ok = True
        self.build(rng)

    def build(self, rng):
        ip = bytearray(self.ip_length)
        total = self.ip_length + self.tcp_length + len(self.payload)
        ip[0] = 0x40 | (self.ip_length // 4)
        struct.pack_into(">H", ip, 2, total)
        ip[8] = 64
        ip[9] = 6
        ip[12:20] = rng.randbytes(8)
        ip[20:] = rng.randbytes(self.ip_length - 20)
        struct.pack_into(">H", ip, 10, 0xFFFF ^ ones_sum(bytes(ip)))
        tcp = bytearray(self.tcp_length)
        tcp[0:12] = rng.randbytes(12)
        tcp[12] = (self.tcp_length // 4) << 4
        tcp[13] = 0x18
        tcp[14:16] = rng.randbytes(2)
        tcp[20:] = rng.randbytes(self.tcp_length - 20)
        self.ip = ip
        self.tcp = tcp
        self.fix_checksum()

    def fix_checksum(self):
        self.tcp[16:18] = b"\x00\x00"
        segment = bytes(self.tcp) + bytes(self.payload)
        check = 0xFFFF ^ ones_sum(self.pseudo(len(segment)) + segment)
        struct.pack_into(">H", self.tcp, 16, check)

    def pseudo(self, length):
        return bytes(self.ip[12:20]) + b"\x00\x06" + struct.pack(">H", length)

    def body(self):
        return bytes(self.header) + bytes(self.ip) + bytes(self.tcp) + bytes(self.payload)

    def data_offset(self):
        return len(self.header) + self.ip_length + self.tcp_length

    def wire(self):
        body = self.body()
        check = fcs(body)
        if not self.fcs_ok:
            check = bytes([check[0] ^ 0x01]) + check[1:]
        return body + check

    def roles(self, slot_base):
        """Roles and slots per byte; returns next slot number."""
        body = self.body()
        roles = [ROLE_KEEP] * (len(body) + 4)
        slots = [0] * (len(body) + 4)
        start = self.data_offset()
        slot = slot_base
        self.slot_of = []
        for offset in self.messages:
            base = start + offset
            if self.scrub_from is not None and offset + 34 > self.scrub_from:
                break
            for i in range(4):
                roles[base + 28 + i] = ROLE_QUANTITY
                slots[base + 28 + i] = slot % 8
            comp = base + (26 if self.leading else 32)
            roles[comp] = ROLE_COMP_HIGH
            roles[comp + 1] = ROLE_COMP_LOW
            slots[comp] = slots[comp + 1] = slot % 8
            self.slot_of.append((slot % 8, base))
            slot += 1
        if self.scrub_from is not None:
            first = start + self.scrub_from
            for i in range(first, len(body)):
                roles[i] = ROLE_SCRUB
            roles[len(body) - 2] = ROLE_SCRUB_HIGH
            roles[len(body) - 1] = ROLE_SCRUB_LOW
        for i in range(len(body), len(body) + 4):
            roles[i] = ROLE_FCS
        self.role_list = roles
        self.slot_list = slots
        return slot


VENUE_LENGTHS = {0x0081: 24, 0x0082: 8, 0x0090: 24, 0x0091: 32, 0x0092: 20, 0x0093: 20}


def venue_frame(rng, kinds, vlan=False, tail=0):
    """A venue frame of whole messages and a straddling tail; every byte is kept."""
    frame = Frame(rng, vlan=vlan, orders=0)
    payload = bytearray()
    for kind in kinds:
        length = VENUE_LENGTHS[kind]
        payload += struct.pack(">HH", length, kind) + rng.randbytes(length - 4)
    payload += rng.randbytes(tail)
    frame.payload = payload
    frame.build(rng)
    return frame


def check_tcp(frame_bytes):
    """Full TCP checksum recomputation on an output frame (without FCS)."""
    offset = 12
    if frame_bytes[12:14] == b"\x81\x00":
        offset = 16
    if frame_bytes[offset:offset + 2] != b"\x08\x00":
        return False
    ip = frame_bytes[offset + 2:]
    ihl = (ip[0] & 15) * 4
    total = struct.unpack(">H", ip[2:4])[0]
    segment = ip[ihl:total]
    pseudo = bytes(ip[12:20]) + b"\x00\x06" + struct.pack(">H", len(segment))
    return ones_sum(pseudo + segment) == 0xFFFF


class Case:
    """A sequence of frames with their events and expectations."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.frames = []
        self.core_events = []
        self.tx_events = []
        self.sof_events = []
        self.slot = 0
        self.frame_number = 0
        self.time = START_NS
        self.rx_ns = 8.0
        self.last_word_cycle = -1
        self.build = "order"
        self.collisions = 0

    def add(self, frame, neuter=None, late=(), decision_ns=-160.0, word_delay_from=None,
            word_delay_ns=0.0, gap_bytes=12, preamble=7, fcs_ok=True, stomp_word=None,
            mismatch=None, decisions=True, expect=None, extra_decisions=(), decision_times=None):
        frame.fcs_ok = fcs_ok
        self.frame_number = (self.frame_number + 1) % 256
        number = self.frame_number
        self.slot = frame.roles(self.slot)
        wire = frame.wire()
        sof = self.time
        self.sof_events.append((sof, number))
        # Words reach the transmit FIFO 100 ns after their last byte arrives
        words = []
        for k in range(0, len(wire), 2):
            pair = wire[k:k + 2]
            odd = len(pair) == 1
            data = (pair[0] << 8) | (0 if odd else pair[1])
            role = (frame.role_list[k] << 3) | (0 if odd else frame.role_list[k + 1])
            slot = (frame.slot_list[k] << 3) | (0 if odd else frame.slot_list[k + 1])
            arrive = sof + (preamble + 1 + k + 2) * self.rx_ns + 100.0
            if word_delay_from is not None and k // 2 >= word_delay_from:
                arrive += word_delay_ns
            stomp = 1 if stomp_word is not None and k // 2 == stomp_word else 0
            words.append([arrive, 1, data, role, slot, int(k == 0), int(k + 2 >= len(wire)),
                          int(odd), int(fcs_ok) if k + 2 >= len(wire) else 0, stomp, number])
        previous = self.last_word_cycle
        for word in words:
            cycle = max(int(word[0] / CORE_NS) + 1, previous + 1)
            previous = cycle
            self.core_events.append([cycle] + word[1:])
        self.last_word_cycle = previous
        # Decision for each message, timed against its first quantity byte
        pulse_ns = sof + 3 * TX_NS
        frame.expect_neuter = []
        frame.check_result = []
        frame.deadlines = []
        for index, (slot, base) in enumerate(frame.slot_of):
            is_neuter = neuter[index] if neuter is not None else False
            first_byte = base + (26 if frame.leading else 28)
            deadline = pulse_ns + (L_TX + 8 + first_byte) * TX_NS
            frame.deadlines.append(deadline)
            when = deadline + (200.0 if index in late else decision_ns)
            if decision_times is not None and index in decision_times:
                when = decision_times[index]
                if isinstance(when, tuple):
                    when = frame.deadlines[when[0]] + when[1]
                # Keep a swept decision in time, crossing included
                assert when + 2 * CORE_NS + 6 * TX_NS < deadline, "swept decision is late"
            decision_frame = number
            if mismatch is not None and index == mismatch:
                decision_frame = (number + 3) % 256
            if decisions:
                self.core_events.append([int(when / CORE_NS), 2, slot, decision_frame,
                                         int(is_neuter), 11 if is_neuter else 0, 0, 0, 0, 0, 0])
            frame.expect_neuter.append(is_neuter or index in late or frame.leading)
            frame.check_result.append(2 if index in late or not decisions else
                                      3 if mismatch is not None and index == mismatch else
                                      1 if is_neuter else 0)
        for when, slot, frame_value, is_neuter in extra_decisions:
            self.core_events.append([int((pulse_ns + when) / CORE_NS), 2, slot, frame_value,
                                     int(is_neuter), 0, 0, 0, 0, 0, 0])
        self.frames.append({"frame": frame, "number": number, "wire": wire, "sof": sof,
                            "late": len(late) > 0, "expect": expect or {}})
        self.time = sof + (preamble + 1 + len(wire) + gap_bytes) * self.rx_ns
        return number

    def write(self, prefix):
        with open(prefix + ".core", "w") as out:
            events = sorted(self.core_events, key=lambda e: (e[0], e[1]))
            used = {}
            for event in events:
                key = (event[0], event[1])
                while key in used:
                    event[0] += 1
                    key = (event[0], event[1])
                used[key] = True
            for event in sorted(events, key=lambda e: (e[0], e[1])):
                out.write(" ".join(str(v) for v in event) + "\n")
            out.write("-1 0 0 0 0 0 0 0 0 0 0\n")
        with open(prefix + ".sof", "w") as out:
            for time, number in self.sof_events:
                out.write("%d %d\n" % (int(round(time * 1000)), number))
            out.write("-1 0\n")
        with open(prefix + ".tx", "w") as out:
            for event in sorted(self.tx_events):
                event = tuple(event) + (0,) * (4 - len(event))
                out.write("%d %d %d %d\n" % event)
            out.write("-1 0 0 0\n")
        return int(self.time / TX_NS) + 600


def parse_log(path):
    frames, outcomes, checks, takes = [], [], [], []
    current = None
    with open(path) as log:
        for line in log:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "F":
                current = {"number": int(fields[1]), "latency": int(fields[2]),
                           "rise_ps": int(fields[3]), "bytes": [], "errors": []}
                frames.append(current)
            elif fields[0] == "B":
                current["bytes"].append(int(fields[1], 16))
                current["errors"].append(int(fields[2]))
            elif fields[0] == "R":
                outcomes.append((int(fields[1]), int(fields[2]), int(fields[3])))
            elif fields[0] == "D":
                checks.append(tuple(int(v) for v in fields[1:]))
            elif fields[0] == "T":
                takes.append(tuple(int(v) for v in fields[1:]))
    return frames, outcomes, checks, takes


class Checker:
    def __init__(self, name):
        self.name = name
        self.passed = 0
        self.failed = 0

    def expect(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print("  FAIL %s: %s" % (self.name, message))


def check_case(case, log_path):
    frames, outcomes, checks, takes = parse_log(log_path)
    checker = Checker(case.name)
    returning = case.build == "return"
    if returning:
        checker.expect(not outcomes, "return playout reported outcomes %s" % outcomes[:4])
        checker.expect(not takes, "return playout took decisions")
    outputs = {f["number"]: f for f in frames}
    outcome_of = {}
    for number, stomped, late in outcomes:
        checker.expect(number not in outcome_of, "frame %d reported twice" % number)
        outcome_of[number] = (stomped, late)
    latencies = []
    for entry in case.frames:
        frame = entry["frame"]
        number = entry["number"]
        expect = entry["expect"]
        wire = entry["wire"]
        stomp_expected = expect.get("stomp", False)
        if expect.get("reset_hit", False):
            # A frame caught by a reset may leave cut short, but never clean,
            # and a transmit-side reset must still report it stomped
            if expect.get("outcome_required", False):
                checker.expect(outcome_of.get(number, (0, 0))[0] == 1,
                               "frame %d caught by the reset not reported stomped" % number)
            out = outputs.get(number)
            if out is not None and len(out["bytes"]) == len(entry["wire"]) + 8:
                checker.expect(any(out["errors"]) or out["bytes"][-4:] != list(entry["wire"][-4:]),
                               "frame %d caught by the reset left clean" % number)
            continue
        if not expect.get("outcome_optional", False) and not returning:
            checker.expect(number in outcome_of, "frame %d has no outcome" % number)
        if number in outcome_of:
            stomped, late = outcome_of[number]
            checker.expect(stomped == int(stomp_expected or expect.get("muted", False)
                                          or expect.get("suppressed", False)),
                           "frame %d outcome stomped %d" % (number, stomped))
            if not expect.get("suppressed", False):
                checker.expect(late == int(entry["late"]), "frame %d outcome late %d" % (number, late))
        if expect.get("muted", False) or expect.get("suppressed", False):
            checker.expect(number not in outputs, "frame %d left although held" % number)
            continue
        checker.expect(number in outputs, "frame %d never left" % number)
        if number not in outputs:
            continue
        out = outputs[number]
        checker.expect(out["latency"] == L_TX, "frame %d latency %d cycles" % (number, out["latency"]))
        latencies.append(out["rise_ps"] / 1000.0 - entry["sof"])
        data = bytes(out["bytes"])
        errors = out["errors"]
        checker.expect(data[:8] == b"\x55" * 7 + b"\xd5", "frame %d preamble" % number)
        body = data[8:]
        # An underrun stretches the frame with filler bytes under TX_ER
        if expect.get("stretched", False):
            checker.expect(len(body) > len(wire), "frame %d not stretched" % number)
        else:
            checker.expect(len(body) == len(wire),
                           "frame %d length %d, sent %d" % (number, len(body), len(wire)))
            if len(body) != len(wire):
                continue
        good_fcs = fcs(body[:-4]) == body[-4:]
        if stomp_expected:
            checker.expect(any(errors), "frame %d not stomped" % number)
            first = errors.index(1) if 1 in errors else len(errors)
            checker.expect(all(errors[first:]), "frame %d TX_ER not held to the end" % number)
            if "stomp_from" in expect:
                checker.expect(first <= 8 + expect["stomp_from"],
                               "frame %d TX_ER from byte %d" % (number, first - 8))
            # Filler inside the FCS bytes leaves no FCS to compare
            if not expect.get("stretched", False):
                inverted = bytes(b ^ 0xFF for b in fcs(body[:-4]))
                checker.expect(body[-4:] == inverted, "frame %d FCS not inverted" % number)
            continue
        checker.expect(not any(errors), "frame %d has TX_ER" % number)
        checker.expect(good_fcs, "frame %d FCS" % number)
        checker.expect(check_tcp(body[:-4]), "frame %d TCP checksum" % number)
        # Every byte outside the rewritten roles is unchanged
        changed = []
        for i in range(len(wire) - 4):
            role = frame.role_list[i]
            if role == ROLE_KEEP:
                if body[i] != wire[i]:
                    changed.append(i)
        checker.expect(not changed, "frame %d kept bytes changed at %s" % (number, changed[:4]))
        for index, (slot, base) in enumerate(frame.slot_of):
            quantity = body[base + 28:base + 32]
            if frame.expect_neuter[index]:
                checker.expect(quantity == b"\x00" * 4, "frame %d order %d not neutered" % (number, index))
            else:
                checker.expect(quantity == wire[base + 28:base + 32],
                               "frame %d order %d changed" % (number, index))
        if frame.scrub_from is not None:
            first = frame.data_offset() + frame.scrub_from
            zeros = body[first:len(body) - 6]
            checker.expect(all(b == 0 for b in zeros), "frame %d scrub not zero" % number)
    # One decision check report per message, naming the frame on the wire
    if not any(e["expect"].get("reset_hit") or e["expect"].get("suppressed") for e in case.frames):
        expected_checks = []
        for entry in case.frames:
            frame = entry["frame"]
            for index, (slot, base) in enumerate(frame.slot_of):
                result = frame.check_result[index]
                expected_checks.append((entry["number"], slot, result))
        observed = [(c[0], c[1], c[2]) for c in checks]
        first = next((i for i, pair in enumerate(zip(observed, expected_checks))
                      if pair[0] != pair[1]), min(len(observed), len(expected_checks)))
        checker.expect(observed == expected_checks,
                       "decision checks from %d: %s, expected %s" %
                       (first, observed[first:first + 4], expected_checks[first:first + 4]))
    if "spread_ns" in case.__dict__ and latencies:
        spread = max(latencies) - min(latencies)
        checker.expect(spread <= case.spread_ns, "pin latency spread %.2f ns" % spread)
    for expected in getattr(case, "checks", []):
        checker.expect(expected(checks), "decision check report")
    # A decision held in the cycle of another message's lookup
    if case.collisions:
        lookup_cycles = {c[5]: (c[0], c[1]) for c in checks}
        met = [(t, lookup_cycles[t[0] + 1]) for t in takes
               if t[0] + 1 in lookup_cycles and lookup_cycles[t[0] + 1] != (t[1], t[2])]
        print("  %d decisions met another lookup: %s" % (len(met), met[:6]))
        checker.expect(len(met) >= case.collisions,
                       "only %d decisions met another lookup" % len(met))
    return checker


def build_cases():
    cases = []

    case = Case("pass", 1)
    for prefix in range(4):
        case.add(Frame(case.rng, prefix=prefix, orders=1))
    case.add(Frame(case.rng, vlan=True, orders=3))
    cases.append(case)

    # Every offset and both parities of quantity and compensation word
    case = Case("neuter_offsets", 2)
    for prefix in range(0, 24):
        for vlan in (False, True):
            case.add(Frame(case.rng, prefix=prefix, vlan=vlan, ip_options=prefix % 3,
                           orders=1 + prefix % 3),
                     neuter=[True, prefix % 2 == 0, True])
    cases.append(case)

    case = Case("slot_wrap", 3)
    case.add(Frame(case.rng, orders=10), neuter=[i % 3 == 0 for i in range(10)])
    case.add(Frame(case.rng, orders=9, prefix=1), neuter=[i % 2 == 1 for i in range(9)])
    cases.append(case)

    case = Case("leading", 4)
    for prefix in range(6):
        case.add(Frame(case.rng, prefix=prefix, orders=1, leading=True), neuter=[True])
    cases.append(case)

    case = Case("scrub", 5)
    for prefix in range(8):
        for extra in (0, 1):
            frame = Frame(case.rng, prefix=prefix, orders=1, suffix=3 + extra + prefix,
                          scrub_from=prefix + 54 + extra)
            case.add(frame, neuter=[prefix % 2 == 1])
    frame = Frame(case.rng, prefix=5, orders=0, suffix=40, scrub_from=3)
    case.add(frame)
    cases.append(case)

    case = Case("stomp_fcs", 6)
    case.add(Frame(case.rng, orders=1))
    case.add(Frame(case.rng, orders=1), fcs_ok=False, expect={"stomp": True})
    case.add(Frame(case.rng, orders=2, prefix=1), fcs_ok=False, expect={"stomp": True})
    case.add(Frame(case.rng, orders=1))
    cases.append(case)

    case = Case("underrun", 7)
    case.add(Frame(case.rng, orders=1))
    case.add(Frame(case.rng, orders=1), word_delay_from=30, word_delay_ns=500.0, gap_bytes=80,
             expect={"stomp": True, "stomp_from": 60, "stretched": True})
    case.add(Frame(case.rng, orders=1))
    # Only the last word is late, so the received FCS status is unknown when the FCS is due
    frame = Frame(case.rng, orders=1)
    case.add(frame, word_delay_from=(len(frame.body()) + 4 + 1) // 2 - 1, word_delay_ns=400.0,
             gap_bytes=80, expect={"stomp": True, "stretched": True,
                                   "stomp_from": len(frame.body())})
    case.add(Frame(case.rng, orders=1))
    cases.append(case)

    case = Case("word_stomp", 8)
    case.add(Frame(case.rng, orders=1), stomp_word=20, expect={"stomp": True, "stomp_from": 40})
    case.add(Frame(case.rng, orders=1))
    cases.append(case)

    case = Case("mismatch", 9)
    case.add(Frame(case.rng, orders=2), mismatch=1, expect={"stomp": True})
    case.add(Frame(case.rng, orders=1))
    cases.append(case)

    # A late decision, and a later order of the same frame in the same slot
    case = Case("late", 10)
    case.add(Frame(case.rng, orders=1), late=(0,))
    case.add(Frame(case.rng, orders=9), late=(0, 8))
    case.add(Frame(case.rng, orders=2))
    cases.append(case)

    case = Case("fault", 11)
    first = case.add(Frame(case.rng, orders=1))
    second = case.add(Frame(case.rng, orders=1), expect={"stomp": True})
    case.add(Frame(case.rng, orders=1))
    start = int((case.frames[1]["sof"] + (L_TX + 3 + 50) * TX_NS) / TX_NS)
    case.tx_events += [(start, 0, 1), (start + 400, 0, 0)]
    cases.append(case)

    case = Case("hold", 12)
    case.add(Frame(case.rng, orders=1))
    case.add(Frame(case.rng, orders=1), expect={"stomp": True})
    case.add(Frame(case.rng, orders=1), expect={"muted": True})
    case.add(Frame(case.rng, orders=1), gap_bytes=200, expect={"muted": True})
    case.add(Frame(case.rng, orders=1))
    start = int((case.frames[1]["sof"] + (L_TX + 3 + 60) * TX_NS) / TX_NS)
    release = int((case.frames[3]["sof"] + (L_TX + 3 + 200) * TX_NS) / TX_NS)
    case.tx_events += [(start, 1, 0), (release, 0, 0)]
    cases.append(case)

    # Frames anchored to their own arrival on a faster receive clock
    case = Case("latency_drift", 13)
    case.rx_ns = 7.9992
    case.spread_ns = 8.0 + 0.01
    for index in range(40):
        case.add(Frame(case.rng, orders=1 + index % 2, prefix=index % 5), gap_bytes=12,
                 preamble=1 + index % 7)
    cases.append(case)

    # A frame whose launch falls before the minimum gap is suppressed
    case = Case("suppressed", 14)
    case.add(Frame(case.rng, orders=1), gap_bytes=6, preamble=1)
    case.add(Frame(case.rng, orders=1), expect={"suppressed": True})
    case.add(Frame(case.rng, orders=1))
    cases.append(case)

    # Transmit-side reset alone in mid-frame, then frames right after it
    case = Case("tx_reset", 15)
    for index in range(6):
        case.add(Frame(case.rng, orders=1))
    hit = case.frames[2]
    reset_cycle = int((hit["sof"] + (L_TX + 3 + 40) * TX_NS) / TX_NS)
    case.tx_events.append((reset_cycle, 0, 0, 6))
    for entry in case.frames:
        start = entry["sof"] / TX_NS
        end = start + L_TX + 3 + 8 + len(entry["wire"]) + 40
        if start <= reset_cycle + 20 and reset_cycle <= end:
            entry["expect"] = {"reset_hit": True, "outcome_required": True}
    cases.append(case)

    # Core-side reset alone in mid-frame
    case = Case("core_reset", 16)
    for index in range(6):
        case.add(Frame(case.rng, orders=1))
    hit = case.frames[2]
    reset_ns = hit["sof"] + 300.0
    case.core_events.append([int(reset_ns / CORE_NS), 3, 5, 0, 0, 0, 0, 0, 0, 0, 0])
    for entry in case.frames:
        if entry["sof"] - 100.0 <= reset_ns <= entry["sof"] + (len(entry["wire"]) + 10) * 8.0 + 100.0:
            entry["expect"] = {"reset_hit": True}
        # The core forgets frames whose outcome was due while it was in reset
        end = entry["sof"] + (L_TX + 3 + 8 + len(entry["wire"])) * TX_NS
        if reset_ns - 200.0 <= end <= reset_ns + 300.0:
            entry["expect"]["outcome_optional"] = True
    cases.append(case)

    # A decision leaves the crossing a cycle before the lookup of another
    # message of its frame. The messages lie 54 bytes apart, so each one
    # meets the two clocks at another phase.
    case = Case("decision_at_lookup", 17)
    for step in range(-20, 31):
        shift = LOOKUP_OFFSET_NS + step * CORE_NS
        case.add(Frame(case.rng, orders=4, prefix=step % 3),
                 decision_times={index: (index - 1, shift) for index in (1, 2, 3)})
    case.collisions = 1
    cases.append(case)

    # The same against the lookups of the frame before
    case = Case("decision_at_lookup_frame", 18)
    for step in range(-20, 31):
        shift = LOOKUP_OFFSET_NS + step * CORE_NS
        case.add(Frame(case.rng, orders=4, prefix=step % 3))
        previous = case.frames[-1]["frame"]
        case.add(Frame(case.rng, orders=4),
                 decision_times={index: previous.deadlines[index + 1] + shift for index in (0, 1, 2)})
    case.collisions = 1
    cases.append(case)

    # A late decision comes after a decision for the next frame has taken its
    # slot as a mismatch entry. Skipping the late one must leave that entry's
    # frame, code and stamp alone, so the next frame still finds its decision.
    case = Case("skip_over_next_frame_entry", 20)
    case.add(Frame(case.rng, orders=1))
    case.add(Frame(case.rng, orders=8), late=(0,))
    late_deadline = case.frames[-1]["frame"].deadlines[0]
    case.add(Frame(case.rng, orders=1), decision_times={0: late_deadline + 100.0})
    case.add(Frame(case.rng, orders=2))
    cases.append(case)

    # Frames at the least spacing (one preamble byte and an 8-byte gap) on a
    # receive clock 200 ppm fast, so the anchors round both ways and the
    # output gap is one or two bytes
    case = Case("least_spacing", 21)
    case.rx_ns = 7.9984
    for index in range(60):
        case.add(Frame(case.rng, orders=1 + index % 2), preamble=1, gap_bytes=8)
    cases.append(case)

    # Each stomped frame at the least spacing must still report its own outcome
    case = Case("least_spacing_outcome", 22)
    case.rx_ns = 7.9984
    for index in range(20):
        case.add(Frame(case.rng, orders=2), fcs_ok=False, preamble=1, gap_bytes=8 + index % 2,
                 expect={"stomp": True})
        case.add(Frame(case.rng, orders=1), preamble=1, gap_bytes=8)
        case.add(Frame(case.rng, orders=1))
    cases.append(case)

    # A hold that starts and ends between frames at the least spacing keeps
    # the tail of each frame with that frame
    case = Case("least_spacing_hold", 23)
    case.rx_ns = 7.9984
    for index in range(6):
        expect = {"stomp": True} if index == 1 else {"muted": True} if index in (2, 3) else None
        case.add(Frame(case.rng, orders=1), preamble=1, gap_bytes=8, expect=expect)
    start = int((case.frames[1]["sof"] + (L_TX + 3 + 60) * TX_NS) / TX_NS)
    release = int((case.frames[3]["sof"] + (L_TX + 3 + 60) * TX_NS) / TX_NS)
    case.tx_events += [(start, 1, 0), (release, 0, 0)]
    cases.append(case)

    # Return direction: every byte kept, FCS regenerated, no decisions
    case = Case("return_path", 19)
    case.build = "return"
    case.add(venue_frame(case.rng, [0x0090]), decisions=False)
    case.add(venue_frame(case.rng, [0x0091, 0x0090], tail=1), decisions=False)
    case.add(venue_frame(case.rng, [0x0082]), decisions=False, gap_bytes=12, preamble=1)
    case.add(venue_frame(case.rng, [0x0092, 0x0093], vlan=True, tail=3), decisions=False)
    frame = venue_frame(case.rng, [0x0091, 0x0091])
    case.add(frame, decisions=False, fcs_ok=False,
             expect={"stomp": True, "stomp_from": len(frame.body())})
    case.add(venue_frame(case.rng, [0x0081], tail=7), decisions=False)
    case.add(venue_frame(case.rng, [0x0091, 0x0090, 0x0093]), decisions=False, stomp_word=30,
             expect={"stomp": True, "stomp_from": 60})
    for index in range(12):
        kinds = [case.rng.choice(sorted(VENUE_LENGTHS)) for _ in range(1 + index % 4)]
        case.add(venue_frame(case.rng, kinds, vlan=index % 5 == 0, tail=index % 3),
                 decisions=False, preamble=1 + index % 7)
    cases.append(case)

    return cases


def main():
    command = sys.argv[1]
    cases = {case.name: case for case in build_cases()}
    if command == "list":
        print(" ".join(cases))
    elif command == "build":
        print(cases[sys.argv[2]].build)
    elif command == "write":
        name, prefix = sys.argv[2], sys.argv[3]
        print(cases[name].write(prefix))
    elif command == "check":
        name, log_path = sys.argv[2], sys.argv[3]
        checker = check_case(cases[name], log_path)
        print("  %s: %d checks passed, %d failed" % (name, checker.passed, checker.failed))
        sys.exit(1 if checker.failed or checker.passed == 0 else 0)


if __name__ == "__main__":
    main()
