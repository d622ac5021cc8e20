#!/usr/bin/env python3
"""Order parser unit cases: stimulus, expected results and the checker."""

import json
import random
import sys

import os

DELAY = int(os.environ.get('PARSER_DELAY', '24'))
LATENCY = DELAY + 2

# own order-entry layout
NEW_ORDER, REPLACE, CANCEL, LOGON, HEARTBEAT, FORBIDDEN = 0x0010, 0x0011, 0x0012, 0x0001, 0x0002, 0x00F0
OWN_FRAMING = 0x000A08
HEADER_STOP = 4
QUANTITY, QUANTITY_WIDTH, LEADING, TRAILING = 28, 4, 26, 32
LAST_CHECKED, FIRST_CHECKED, INSTRUMENT_LAST, TOKEN_LAST = 31, 4, 19, 11
ACCOUNT_LAST = 15
FCS = bytes([0xC3, 0x5E, 0x91, 0x27])


def layout_words(type_value, class_value, length, account=(12, 4, 0), instrument=(16, 4, 0),
                 quantity=(28, 4, 0), price=(22, 4, 0), side=(20, 1, 2), token=(4, 8, 0),
                 leading=26, trailing=32, fill=(0, 0)):
    return [
        type_value | class_value << 16,
        length,
        account[0] | (account[1] - 1) << 8 | account[2] << 11 |
        instrument[0] << 16 | (instrument[1] - 1) << 24 | instrument[2] << 27,
        quantity[0] | (quantity[1] - 1) << 8 | quantity[2] << 11 |
        price[0] << 16 | (price[1] - 1) << 24 | price[2] << 27,
        side[0] | side[1] << 8 | side[2] << 16 | token[0] << 24,
        (token[1] - 1) | token[2] << 4 | leading << 8 | trailing << 16,
        fill[0] | fill[1] << 8,
    ]


PLAIN = dict(account=(0, 1, 0), instrument=(0, 1, 0), quantity=(0, 1, 0), price=(0, 1, 0),
             side=(0, 0, 0), token=(0, 1, 0), leading=0xFF, trailing=0xFF)
OWN_TABLE = [
    (NEW_ORDER, 1, 54, {}),
    (REPLACE, 2, 54, {}),
    (CANCEL, 3, 20, dict(PLAIN, token=(4, 8, 0), account=(12, 4, 0))),
    (LOGON, 0, 24, PLAIN),
    (HEARTBEAT, 0, 8, PLAIN),
    (FORBIDDEN, 4, 16, PLAIN),
]
TYPES = {entry[0]: (entry[1], entry[2]) for entry in OWN_TABLE}


def order(type_value=NEW_ORDER, token=0, account=0, instrument=0, side=1, price=0, quantity=0, original=0):
    body = bytearray(54)
    body[0:2] = (54).to_bytes(2, 'big')
    body[2:4] = type_value.to_bytes(2, 'big')
    body[4:12] = token.to_bytes(8, 'big')
    body[12:16] = account.to_bytes(4, 'big')
    body[16:20] = instrument.to_bytes(4, 'big')
    body[20] = side
    body[21] = 1
    body[22:26] = price.to_bytes(4, 'big')
    body[28:32] = quantity.to_bytes(4, 'big')
    body[34:42] = original.to_bytes(8, 'big')
    return bytes(body)


def simple(type_value, length, fill=0x5A):
    body = bytearray([fill] * length)
    body[0:2] = length.to_bytes(2, 'big')
    body[2:4] = type_value.to_bytes(2, 'big')
    return bytes(body)


class Session:
    def __init__(self, index, client_port, initial):
        self.index = index
        self.client_ip = 0x0A000001
        self.venue_ip = 0x0A000002
        self.client_port = client_port
        self.venue_port = 9000
        self.initial = initial
        self.stream = bytearray()
        self.messages = []
        # parser model state
        self.known = False
        self.unframed = False
        self.next = 0
        self.log = []
        self.carry = None

    def add(self, message):
        self.messages.append((len(self.stream), message))
        self.stream += message

    def message_at(self, offset):
        for start, message in self.messages:
            if start <= offset < start + len(message):
                return start, message
        return None, None

    def starting_at_or_after(self, offset):
        return [(start, message) for start, message in self.messages if start >= offset]


def frame_bytes(session, sequence, payload, flags=0x18, vlan=False, fragment=False, header_length=5,
                protocol=6, options=b'', data_offset=None, client_ip=None, fragment_offset=0):
    ethernet = bytes.fromhex('020000000002020000000001')
    if vlan:
        ethernet += bytes.fromhex('81000064')
    ethernet += bytes.fromhex('0800')
    ip_options = bytes(4 * (header_length - 5)) if header_length > 5 else b''
    tcp_length = 20 + len(options)
    if data_offset is None:
        data_offset = tcp_length // 4
    total = 20 + len(ip_options) + tcp_length + len(payload)
    ip = bytearray(20)
    ip[0] = 0x40 | header_length
    ip[2:4] = total.to_bytes(2, 'big')
    ip[6:8] = ((0x2000 if fragment else 0) | fragment_offset).to_bytes(2, 'big')
    ip[8] = 64
    ip[9] = protocol
    ip[12:16] = (client_ip if client_ip is not None else session.client_ip).to_bytes(4, 'big')
    ip[16:20] = session.venue_ip.to_bytes(4, 'big')
    tcp = bytearray(20)
    tcp[0:2] = session.client_port.to_bytes(2, 'big')
    tcp[2:4] = session.venue_port.to_bytes(2, 'big')
    tcp[4:8] = ((session.initial + sequence) & 0xFFFFFFFF).to_bytes(4, 'big')
    tcp[12] = data_offset << 4
    tcp[13] = flags
    tcp[14:16] = (65535).to_bytes(2, 'big')
    body = ethernet + bytes(ip) + ip_options + bytes(tcp) + options
    payload_start = len(body)
    frame = body + payload
    payload_end = len(frame)
    if len(frame) < 60:
        frame += bytes(60 - len(frame))
    frame += FCS
    return bytes(frame), payload_start, payload_end


class Model:
    """Expected parser behaviour for the own layout."""

    def __init__(self, enabled=True):
        self.slot = 0
        self.frame = 0
        self.enabled = enabled
        self.fault = False
        self.frames = []
        self.checks = []
        self.instruments = []
        self.reads = []
        self.stimulus = []
        self.sessions = []
        self.pace = 1

    # stimulus helpers
    def write(self, address, value):
        self.stimulus.append('W %03x %08x' % (address, value & 0xFFFFFFFF))

    def read(self, address, expected):
        self.stimulus.append('R %03x' % address)
        self.reads.append((address, None if expected is None else expected & 0xFFFFFFFF))

    def idle(self, cycles):
        self.stimulus.append('I %d' % cycles)

    def set_pace(self, mode):
        self.stimulus.append('P %d' % mode)

    def set_fault(self, value):
        self.stimulus.append('L %d' % value)
        self.fault = bool(value)

    def allocate(self):
        slot = self.slot
        self.slot = (self.slot + 1) % 8
        return slot

    def load_own_layout(self):
        self.write(0x000, 1 if self.enabled else 0)
        self.write(0x001, OWN_FRAMING)
        for entry, (type_value, class_value, length, extra) in enumerate(OWN_TABLE):
            for word, value in enumerate(layout_words(type_value, class_value, length, **extra)):
                self.write(0x100 + 8 * entry + word, value)
            self.write(0x100 + 8 * entry + 7, 0)
            self.idle(30)

    def load_session(self, session, known=True):
        base = 0x200 + 8 * session.index
        self.write(base + 0, session.client_ip)
        self.write(base + 1, session.venue_ip)
        self.write(base + 2, session.client_port << 16 | session.venue_port)
        self.write(base + 3, 1)
        if known:
            self.write(base + 4, session.initial)
        self.idle(30)
        session.known = known
        session.next = 0
        session.log = []
        session.carry = None
        session.unframed = False
        self.sessions.append(session)

    # frames
    def send(self, frame, fcs_ok, roles, stomp):
        self.stimulus.append('F %d %d %s' % (1 if fcs_ok else 0, len(frame), ' '.join('%02x' % b for b in frame)))
        roles = list(roles)
        for index in range(len(frame) - 4, len(frame)):
            roles[index] = (7, 0)
        self.frames.append(dict(frame=self.frame, roles=roles, stomp=stomp))
        self.frame += 1

    def send_plain(self, frame, fcs_ok=True):
        self.send(frame, fcs_ok, [(0, 0)] * len(frame), False)

    def check(self, session, message, slot, force, class_value, account_valid=None):
        if force == 0 and (self.fault or not self.enabled):
            force = 14
        entry = dict(slot=slot, frame=self.frame, session=session.index, class_value=class_value, force=force)
        if account_valid is not None:
            entry.update(account_valid=account_valid)
        if force in (0, 14):
            side = message[20]
            entry.update(account=int.from_bytes(message[12:16], 'big'),
                         side=1 if side == 1 else 2 if side == 2 else 0,
                         price=int.from_bytes(message[22:26], 'big'),
                         quantity=int.from_bytes(message[28:32], 'big'),
                         token=int.from_bytes(message[4:12], 'big'))
        self.checks.append(entry)

    def forced_resume(self, session):
        """A cut order whose token is complete gets a forced check when its resume does not come."""
        carry = session.carry
        if session.known and not session.unframed and carry is not None and carry['kind'] == 'message' and \
                carry['asked']:
            _, message = session.message_at(carry['start'])
            self.check(session, message, self.allocate(), 12, TYPES[int.from_bytes(message[2:4], 'big')][0],
                       account_valid=int(carry['seen'] > ACCOUNT_LAST))

    def segment(self, session, start, stop, fcs_ok=True, vlan=False, options=b'', syn=False, payload=None):
        if payload is None:
            payload = bytes(session.stream[start:stop])
        frame, payload_start, payload_end = frame_bytes(session, start, payload, vlan=vlan, options=options,
                                                        flags=0x18 | (0x02 if syn else 0))
        roles = [(0, 0)] * len(frame)
        if syn:
            self.forced_resume(session)
            stomp = bool(payload) and not self.scrub(roles, payload_start, payload_end)
            self.send(frame, fcs_ok, roles, stomp)
            if fcs_ok:
                session.next = start + 1 + len(payload)
                session.known = True
                session.unframed = bool(payload)
                session.carry = None
                session.log = []
            return
        if not payload:
            self.send(frame, fcs_ok, roles, False)
            return
        if not session.known or session.unframed:
            stomp = not self.scrub(roles, payload_start, payload_end)
            self.send(frame, fcs_ok, roles, stomp)
            return
        if start != session.next:
            self.forced_resume(session)
        if start > session.next:
            self.send(frame, fcs_ok, roles, True)
            return
        result = self.frame_payload(session, start, stop, payload_start, roles)
        if result is None:
            self.send(frame, fcs_ok, roles, True)
            return
        commit = result
        self.send(frame, fcs_ok, roles, False)
        if fcs_ok and commit is not None and commit['enable']:
            session.next = stop
            session.carry = commit['carry']
            session.unframed = commit['unframed']
        if commit is not None:
            if fcs_ok and commit['enable']:
                session.log = (session.log + commit['appended'])[-32:]

    def scrub(self, roles, begin, end):
        """Scrub roles; False when a single byte leaves no room for compensation and the frame is stomped."""
        if end - begin == 1:
            return False
        for index in range(begin, end):
            roles[index] = (4, 0)
        roles[end - 2] = (5, 0)
        roles[end - 1] = (6, 0)
        return True

    def frame_payload(self, session, start, stop, payload_start, roles):
        """Frame one segment, fill roles; None means the frame is stomped."""
        retransmit = start < session.next
        old_next = session.next
        appended = []
        position = start
        first_part = True
        preallocated = None
        carry = session.carry if not retransmit else None
        resume = None

        def frame_position(offset):
            return payload_start + offset - start

        if retransmit:
            entries = [entry for entry in session.log if entry[0] <= start]
            if not entries:
                return None
            log_start, _ = entries[-1]
            offset = start - log_start
            message_start, message = session.message_at(log_start)
            if offset > 255 or offset > len(message):
                return None
            if offset < len(message):
                resume = dict(start=message_start, message=message, offset=offset, prior=0,
                              missing=FIRST_CHECKED < offset, log=True)
        elif carry is not None and carry['kind'] == 'message':
            message_start, message = session.message_at(carry['start'])
            resume = dict(start=message_start, message=message, offset=start - message_start,
                          prior=carry['force'], missing=False, log=False)
            if carry['again']:
                preallocated = self.allocate()
                self.instruments.append(dict(slot=preallocated, index=int.from_bytes(message[16:20], 'big')))
        elif carry is not None and carry['kind'] == 'header':
            position = start - carry['length']

        end_carry = None
        unframed = False
        while position < stop:
            if resume is not None:
                message_start, message, offset = resume['start'], resume['message'], resume['offset']
                fresh = False
                prior, missing = resume['prior'], resume['missing']
                resume = None
            else:
                message_start, message = session.message_at(position)
                offset = max(0, start - message_start)
                fresh = True
                prior, missing = 0, False
                if message_start + HEADER_STOP > stop:
                    end_carry = dict(kind='header', length=stop - message_start)
                    break
                type_value = int.from_bytes(message[2:4], 'big')
                length_field = int.from_bytes(message[0:2], 'big')
                if (type_value not in TYPES or TYPES[type_value][0] > 3 or
                        TYPES[type_value][1] != length_field or TYPES[type_value][1] != len(message)):
                    begin = frame_position(max(message_start, start))
                    if not self.scrub(roles, begin, frame_position(stop)):
                        return None
                    unframed = True
                    break
                if not retransmit or message_start >= old_next:
                    appended.append((message_start, type_value))
            type_value = int.from_bytes(message[2:4], 'big')
            class_value, length = TYPES[type_value]
            seen_end = min(length, stop - message_start)
            last_present = seen_end - 1
            checked = class_value in (1, 2)
            quantity_here = checked and QUANTITY <= last_present and QUANTITY + QUANTITY_WIDTH - 1 >= offset
            last_here = LAST_CHECKED <= last_present
            trailing_here = TRAILING >= offset and TRAILING + 1 <= last_present
            leading_here = LEADING >= offset and LEADING + 1 <= last_present
            retransmitted = retransmit and message_start + QUANTITY < old_next
            force = 12 if retransmitted else prior if prior else 13 if (not last_here or not trailing_here or missing) else 0
            if quantity_here and not (trailing_here or leading_here):
                return None
            slot = 0
            if quantity_here:
                slot = preallocated if (not fresh and preallocated is not None) else self.allocate()
                if force:
                    self.check(session, message, slot, force, class_value)
                else:
                    if INSTRUMENT_LAST >= offset:
                        self.instruments.append(dict(slot=slot, index=int.from_bytes(message[16:20], 'big')))
                    self.check(session, message, slot, 0, class_value)
                compensation = TRAILING if trailing_here else LEADING
                for index in range(QUANTITY, QUANTITY + QUANTITY_WIDTH):
                    if offset <= index <= last_present:
                        roles[frame_position(message_start + index)] = (1, slot)
                roles[frame_position(message_start + compensation)] = (2, slot)
                roles[frame_position(message_start + compensation + 1)] = (3, slot)
            if message_start + length > stop:
                carried = force if quantity_here else 13 if missing else prior
                again = checked and carried == 0 and INSTRUMENT_LAST < seen_end and \
                    QUANTITY + QUANTITY_WIDTH - 1 >= seen_end
                asked = checked and TOKEN_LAST < seen_end and QUANTITY + QUANTITY_WIDTH - 1 >= seen_end
                end_carry = dict(kind='message', start=message_start, force=carried, again=again, asked=asked,
                                 seen=seen_end)
                break
            position = message_start + length
            first_part = False
        enable = not retransmit or stop > old_next
        return dict(enable=enable, carry=end_carry, unframed=unframed, appended=appended)

    def files(self, directory, name):
        with open('%s/stimulus.txt' % directory, 'w') as handle:
            handle.write('P %d\n' % self.pace)
            handle.write('\n'.join(self.stimulus) + '\nE\n')
        with open('%s/expected.json' % directory, 'w') as handle:
            json.dump(dict(name=name, frames=self.frames, checks=self.checks, instruments=self.instruments,
                           reads=self.reads), handle)


# cases

def orders_for(session, count, generator, type_value=NEW_ORDER):
    for _ in range(count):
        session.add(order(type_value, token=generator.getrandbits(64), account=generator.randrange(2048),
                          instrument=generator.randrange(8192), side=generator.choice((1, 2)),
                          price=generator.randrange(1, 1 << 20), quantity=generator.randrange(1, 1 << 16)))


def case_layout_load(model, generator):
    model.load_own_layout()
    model.read(0x002, (0 << 4) | 5)
    for entry, (type_value, class_value, length, extra) in enumerate(OWN_TABLE):
        words = layout_words(type_value, class_value, length, **extra)
        masks = [0x000FFFFF, 0xFF, 0x0FFF0FFF, 0x0FFF0FFF, 0xFFFFFFFF, 0x00FFFF1F, 0xFFFF]
        for word in range(7):
            expected = words[word] & masks[word]
            if word == 0:
                expected |= 1 << 31
            model.read(0x100 + 8 * entry + word, expected)
        model.read(0x100 + 8 * entry + 7, 0)
    model.read(0x000, 1)
    model.read(0x001, OWN_FRAMING)


def case_loader_rejections(model, generator):
    model.load_own_layout()
    bad = [
        (1, layout_words(0x0100, 1, 54, trailing=53)),
        (2, layout_words(0x0101, 1, 12, account=(0, 1, 0), instrument=(1, 1, 0), quantity=(10, 1, 0),
                         price=(2, 1, 0), side=(3, 1, 2), token=(4, 1, 0), leading=0xFF, trailing=8)),
        (3, layout_words(0x0102, 1, 54, trailing=0xFF)),
        (4, layout_words(0x0103, 1, 54, price=(33, 4, 0), trailing=40)),
        (5, layout_words(0x0104, 1, 54, instrument=(18, 4, 0))),
        (6, layout_words(0x0105, 1, 54, trailing=30)),
        (7, layout_words(NEW_ORDER, 1, 54)),
        (9, layout_words(0x0106, 9, 54)),
        (11, layout_words(0x0107, 1, 54, quantity=(28, 5, 0))),
        # shorter than the framer takes behind a 4-byte header
        (13, layout_words(0x0109, 0, 6, **PLAIN)),
        # a checked field at byte 0 while the 8-byte heartbeat is loaded
        (13, layout_words(0x010B, 1, 54, side=(0, 1, 2))),
    ]
    for reason, words in bad:
        for word, value in enumerate(words):
            model.write(0x100 + 8 * 15 + word, value)
        model.write(0x100 + 8 * 15 + 7, 0)
        model.idle(30)
        model.read(0x002, reason << 4 | 15)
        model.read(0x100 + 8 * 15, words[0] & 0x000FFFFF)
    # a rejected entry is invalid, so its type is scrubbed
    session = Session(0, 40001, 0x1000)
    model.load_session(session)
    session.add(simple(0x0100, 54))
    model.segment(session, 0, 54)
    # an accepted entry after a rejection
    good = layout_words(0x0108, 1, 54)
    for word, value in enumerate(good):
        model.write(0x100 + 8 * 15 + word, value)
    model.write(0x100 + 8 * 15 + 7, 0)
    model.idle(30)
    model.read(0x002, 15)
    model.read(0x100 + 8 * 15, good[0] | 1 << 31)


def case_token_lead(model, generator):
    model.load_own_layout()
    # token 15 bytes before the quantity, refused with the token lead reason (12 assumed)
    near = layout_words(0x0109, 1, 54, token=(5, 8, 0), account=(13, 3, 0))
    # token 16 bytes before the quantity, accepted
    edge = layout_words(0x010A, 1, 54, token=(5, 7, 0), account=(13, 3, 0))
    for entry, words, reason in ((15, near, 12), (14, edge, 0)):
        for word, value in enumerate(words):
            model.write(0x100 + 8 * entry + word, value)
        model.write(0x100 + 8 * entry + 7, 0)
        model.idle(30)
        model.read(0x002, reason << 4 | entry)
        model.read(0x100 + 8 * entry, words[0] & 0x000FFFFF | (0 if reason else 1 << 31))


def load_entry_15(model, words, reason):
    for word, value in enumerate(words):
        model.write(0x100 + 8 * 15 + word, value)
    model.write(0x100 + 8 * 15 + 7, 0)
    model.idle(30)
    model.read(0x002, reason << 4 | 15)
    model.read(0x100 + 8 * 15, words[0] & 0x000FFFFF | (0 if reason else 1 << 31))


def case_trailing_reach(model, generator):
    model.load_own_layout()
    type_value = 0x0200

    # trailing word from the quantity end to 8 bytes past the quantity start, at both parities
    for quantity_start in (28, 29):
        for width in range(1, 5):
            for distance in range(width, 9):
                words = layout_words(type_value, 1, 54, quantity=(quantity_start, width, 0),
                                     leading=quantity_start - 2, trailing=quantity_start + distance)
                load_entry_15(model, words, 0 if distance <= 6 else 10)
                type_value += 1

    # a trailing word 7 or 8 bytes out beside a rule that comes earlier or later in the reason order
    chained = [
        (11, layout_words(type_value, 1, 54, quantity=(28, 5, 0), trailing=36)),
        (1, layout_words(type_value + 1, 1, 36, quantity=(28, 1, 0), trailing=35)),
        (2, layout_words(type_value + 2, 1, 12, account=(0, 1, 0), instrument=(1, 1, 0), quantity=(2, 1, 0),
                         price=(3, 1, 0), side=(4, 1, 2), token=(5, 1, 0), leading=0xFF, trailing=9)),
        (4, layout_words(type_value + 3, 1, 54, side=(35, 1, 2), trailing=36)),
        (5, layout_words(type_value + 4, 1, 54, instrument=(18, 4, 0), trailing=35)),
        (6, layout_words(type_value + 5, 1, 54, price=(24, 4, 0), trailing=35)),
        (7, layout_words(NEW_ORDER, 1, 54, trailing=36)),
        (10, layout_words(type_value + 6, 1, 54, token=(5, 8, 0), account=(13, 3, 0), trailing=35)),
        (10, layout_words(type_value + 7, 1, 54, side=(0, 1, 2), trailing=35)),
    ]
    for reason, words in chained:
        load_entry_15(model, words, reason)

    # a trailing word 6 bytes out loads again after the refusals
    load_entry_15(model, layout_words(type_value + 8, 1, 54, trailing=34), 0)


def gap_placements(quantity_start):
    """Checked layouts whose last checked byte lies 3, 4 or 5 bytes after the quantity start."""
    placements = []

    # the quantity itself as the last field
    for trailing in range(quantity_start + 4, quantity_start + 7):
        placements.append((3, 4, trailing, {}))

    # one field behind the quantity, ending at the reach, with any quantity width that leaves room
    for name, widths in (('account', range(1, 5)), ('price', range(1, 5)), ('side', (1,))):
        for reach in (3, 4, 5):
            last = quantity_start + reach
            for width in widths:
                field = (last, 1, 2) if name == 'side' else (last - width + 1, width, 0)
                for quantity_width in range(1, min(4, reach + 1 - width) + 1):
                    for trailing in range(last + 1, quantity_start + 7):
                        placements.append((reach, quantity_width, trailing, {name: field}))

    # two fields behind a 1-byte quantity, either one the last
    for first, second in (('account', 'side'), ('side', 'account'), ('price', 'account'),
                          ('account', 'price'), ('side', 'price'), ('price', 'side')):
        for reach in (3, 4, 5):
            moved = {}
            for name, offset in ((first, quantity_start + 1), (second, quantity_start + reach)):
                moved[name] = (offset, 1, 2) if name == 'side' else (offset, 1, 0)
            placements.append((reach, 1, quantity_start + reach + 1, moved))
    return placements


def case_g_boundary(model, generator):
    model.load_own_layout()
    type_value = 0x0300

    # G of 4 and 5 load, G of 6 is refused with reason 4, at both quantity parities
    for quantity_start in (28, 29):
        for reach, quantity_width, trailing, moved in gap_placements(quantity_start):
            words = layout_words(type_value, 1, 54, quantity=(quantity_start, quantity_width, 0),
                                 leading=quantity_start - 2, trailing=trailing, **moved)
            load_entry_15(model, words, 0 if reach <= 4 else 4)
            type_value += 1

    # replace follows the same bound
    for reach in (4, 5):
        words = layout_words(type_value, 2, 54, quantity=(28, 1, 0), side=(28 + reach, 1, 2), trailing=34)
        load_entry_15(model, words, 0 if reach <= 4 else 4)
        type_value += 1

    # the own layout loads again after the refusals
    load_entry_15(model, layout_words(type_value, 1, 54), 0)


def case_one_order(model, generator):
    model.load_own_layout()
    session = Session(3, 40003, 0x12345678)
    model.load_session(session)
    orders_for(session, 24, generator)
    session.add(simple(LOGON, 24))
    orders_for(session, 4, generator, REPLACE)
    session.add(simple(HEARTBEAT, 8))
    orders_for(session, 2, generator)
    for start, message in list(session.messages):
        model.segment(session, start, start + len(message))
    model.idle(200)
    model.read(0x010, model.frame)
    model.read(0x013, 0)
    model.read(0x200 + 8 * 3 + 4, (session.initial + session.next) & 0xFFFFFFFF)
    model.read(0x200 + 8 * 3 + 7, 1)


def case_packed(model, generator):
    model.load_own_layout()
    session = Session(1, 40011, 0xFFFFF000)
    model.load_session(session)
    orders_for(session, 27 * 4 + 3, generator)
    start = 0
    for _ in range(4):
        model.segment(session, start, start + 27 * 54 + 2)
        start += 27 * 54 + 2
    model.segment(session, start, len(session.stream))


def case_cuts(model, generator):
    model.load_own_layout()
    session = Session(2, 40021, 0x00100000)
    model.load_session(session)
    for cut in range(1, 54):
        first = len(session.stream)
        orders_for(session, 3, generator)
        split = first + 54 + cut
        model.segment(session, first, split)
        model.segment(session, split, first + 3 * 54)


def case_retransmit(model, generator):
    model.load_own_layout()
    session = Session(4, 40031, 0x7FFFFF00)
    model.load_session(session)
    orders_for(session, 12, generator)
    session.add(simple(LOGON, 24))
    orders_for(session, 12, generator)
    model.segment(session, 0, 3 * 54)
    model.segment(session, 3 * 54, 5 * 54 + 20)
    # whole retransmission of the last segment
    model.segment(session, 3 * 54, 5 * 54 + 20)
    # retransmission starting inside an order, framed from the log
    model.segment(session, 2 * 54 + 10, 4 * 54)
    # retransmission that runs past the next sequence: new bytes checked
    model.segment(session, 4 * 54, 8 * 54 + 7)
    # a frame with a bad FCS does not move the sequence, so its resend is in order
    model.segment(session, 8 * 54 + 7, 9 * 54 + 40, fcs_ok=False)
    model.segment(session, 8 * 54 + 7, 9 * 54 + 40)
    model.segment(session, 9 * 54 + 40, len(session.stream))


def case_gap(model, generator):
    model.load_own_layout()
    session = Session(5, 40041, 0x00000010)
    model.load_session(session)
    orders_for(session, 6, generator)
    model.segment(session, 0, 54)
    model.segment(session, 2 * 54, 3 * 54)
    model.segment(session, 54, 2 * 54)
    model.segment(session, 2 * 54, 3 * 54)
    model.segment(session, 3 * 54, 6 * 54)


def case_unknown(model, generator):
    model.load_own_layout()
    session = Session(6, 40051, 0x00000400)
    model.load_session(session)
    orders_for(session, 2, generator)
    session.add(simple(0x4444, 30))
    orders_for(session, 2, generator)
    model.segment(session, 0, len(session.stream))
    # framing is lost afterwards, so the next segment is scrubbed whole
    orders_for(session, 1, generator)
    model.segment(session, 4 * 54 + 30, len(session.stream))
    # a forbidden class scrubs from its start
    other = Session(7, 40052, 0x00000800)
    model.load_session(other)
    orders_for(other, 1, generator)
    other.add(simple(FORBIDDEN, 16))
    orders_for(other, 1, generator)
    model.segment(other, 0, len(other.stream))
    # an unknown session is scrubbed
    stranger = Session(8, 40099, 0x00001000)
    orders_for(stranger, 1, generator)
    frame, payload_start, payload_end = frame_bytes(stranger, 0, bytes(stranger.stream))
    roles = [(0, 0)] * len(frame)
    model.scrub(roles, payload_start, payload_end)
    model.send(frame, True, roles, False)
    model.idle(200)
    model.read(0x013, 4)


def case_vlan(model, generator):
    model.load_own_layout()
    # a decoy at a lower index whose tuple folds to the same signature is tried first
    decoy = Session(1, 40061 ^ 0x0101, 0x0BADF00D)
    model.load_session(decoy)
    session = Session(9, 40061, 0x0BADF00D)
    model.load_session(session)
    orders_for(session, 8, generator)
    model.segment(session, 0, 54, vlan=True)
    model.segment(session, 54, 3 * 54 + 17, vlan=True)
    model.segment(session, 3 * 54 + 17, 5 * 54, vlan=True, options=bytes([1, 1, 8, 10]) + bytes(8))
    model.segment(session, 5 * 54, 8 * 54, options=bytes([1, 1, 8, 10]) + bytes(8))


def case_lane_state(model, generator):
    model.enabled = False
    model.load_own_layout()
    session = Session(10, 40071, 0x55550000)
    model.load_session(session)
    orders_for(session, 6, generator)
    model.segment(session, 0, 2 * 54)
    model.enabled = True
    model.write(0x000, 1)
    model.segment(session, 2 * 54, 4 * 54)
    model.set_fault(1)
    model.segment(session, 4 * 54, 5 * 54)
    model.set_fault(0)
    model.segment(session, 5 * 54, 6 * 54)


def case_other_frames(model, generator):
    model.load_own_layout()
    session = Session(11, 40081, 0x00A00000)
    model.load_session(session, known=False)
    # ARP passes
    arp = bytes.fromhex('ffffffffffff0200000000010806') + bytes(46) + bytes([1, 2, 3, 4])
    model.send_plain(arp)
    # UDP passes
    orders_for(session, 4, generator)
    frame, _, _ = frame_bytes(session, 0, bytes(session.stream[0:54]), protocol=17)
    model.send_plain(frame)
    # unknown sequence: scrubbed until a SYN is seen
    model.segment(session, 0, 54)
    # the connection starts one below the first payload byte
    model.segment(session, -1, -1, syn=True)
    model.segment(session, 0, 54)
    # IP fragment is scrubbed from the IP payload
    frame, payload_start, payload_end = frame_bytes(session, 54, bytes(session.stream[54:108]), fragment=True)
    roles = [(0, 0)] * len(frame)
    model.scrub(roles, payload_start - 20, payload_end)
    model.send(frame, True, roles, False)
    model.segment(session, 54, 108)
    # bad IHL is stomped
    frame, payload_start, payload_end = frame_bytes(session, 108, bytes(session.stream[108:162]))
    frame = bytearray(frame)
    frame[14] = 0x44
    roles = [(0, 0)] * len(frame)
    model.send(bytes(frame), True, roles, True)
    model.segment(session, 108, 162)
    model.segment(session, 162, 216)


def case_registers(model, generator):
    model.load_own_layout()
    session = Session(12, 40091, 0x31415926)
    model.load_session(session)
    model.write(0x200 + 8 * 12 + 5, 0x27182818)
    model.write(0x200 + 8 * 12 + 6, 0x00640010)
    model.read(0x200 + 8 * 12 + 0, session.client_ip)
    model.read(0x200 + 8 * 12 + 1, session.venue_ip)
    model.read(0x200 + 8 * 12 + 2, session.client_port << 16 | session.venue_port)
    model.read(0x200 + 8 * 12 + 3, 1)
    model.read(0x200 + 8 * 12 + 4, session.initial)
    model.read(0x200 + 8 * 12 + 5, 0x27182818)
    model.read(0x200 + 8 * 12 + 6, 0x00640010)
    model.read(0x200 + 8 * 12 + 7, 3)
    model.write(0x001, 0x00FF1A0B)
    model.read(0x001, 0x00FF1A0B)
    model.write(0x001, OWN_FRAMING)
    model.read(0x003, None)


def case_fresh_after_resume(model, generator):
    model.load_own_layout()
    session = Session(13, 40101, 0x00020000)
    model.load_session(session)
    # a fresh order cut before its quantity, in a segment that began by resuming one cut in its quantity
    for cut in (10, 14):
        base = len(session.stream)
        orders_for(session, 4, generator)
        model.segment(session, base, base + 30)
        model.segment(session, base + 30, base + 2 * 54 + cut)
        model.segment(session, base + 2 * 54 + cut, base + 3 * 54 + cut)
        model.segment(session, base + 3 * 54 + cut, base + 4 * 54)
    # the same after a retransmission that carries code 12 into the next segment
    base = len(session.stream)
    orders_for(session, 5, generator)
    model.segment(session, base, base + 54 + 30)
    model.segment(session, base + 54, base + 54 + 31)
    model.segment(session, base + 54 + 31, base + 3 * 54 + 10)
    model.segment(session, base + 3 * 54 + 10, base + 5 * 54)


def case_single_byte_scrub(model, generator):
    model.load_own_layout()
    # unknown session
    stranger = Session(9, 40199, 0x00003000)
    for value in (0xA5, 0x00, 0xFF):
        frame, _, _ = frame_bytes(stranger, 0, bytes([value]))
        model.send(frame, True, [(0, 0)] * len(frame), True)
    # sequence not yet known
    session = Session(14, 40111, 0x00500000)
    model.load_session(session, known=False)
    orders_for(session, 2, generator)
    model.segment(session, 0, 1)
    # SYN with one payload byte, then the lost direction
    model.segment(session, -1, -1, syn=True, payload=bytes([0xA5]))
    model.segment(session, 1, 2)
    model.segment(session, 2, 4)
    model.idle(200)
    model.read(0x013, 1)


def case_fragments_counted(model, generator):
    model.load_own_layout()
    session = Session(15, 40121, 0x00600000)
    model.load_session(session)
    orders_for(session, 4, generator)
    # first, later, middle and last fragments, each scrubbed from the IPv4 payload
    for fragment, offset in ((True, 0), (False, 16), (True, 32), (False, 48)):
        frame, payload_start, payload_end = frame_bytes(session, 0, bytes(session.stream[0:54]),
                                                        fragment=fragment, fragment_offset=offset)
        roles = [(0, 0)] * len(frame)
        model.scrub(roles, payload_start - 20, payload_end)
        model.send(frame, True, roles, False)
    model.idle(200)
    model.read(0x013, 4)


def case_session_after_reset(model, generator):
    model.load_own_layout()
    session = Session(2, 40131, 0x00700000)
    model.load_session(session)
    orders_for(session, 2, generator)
    model.segment(session, 0, 54)
    model.read(0x200 + 8 * 2 + 3, 1)
    model.idle(200)
    # a core reset leaves no valid session, and loading the tuple alone does not make it valid again
    model.stimulus.append('Z 10')
    model.enabled = False
    model.slot = 0
    model.read(0x200 + 8 * 2 + 3, 0)
    model.write(0x200 + 8 * 2 + 0, session.client_ip)
    model.write(0x200 + 8 * 2 + 1, session.venue_ip)
    model.write(0x200 + 8 * 2 + 2, session.client_port << 16 | session.venue_port)
    model.idle(30)
    model.read(0x200 + 8 * 2 + 3, 0)
    frame, payload_start, payload_end = frame_bytes(session, 54, bytes(session.stream[54:108]))
    roles = [(0, 0)] * len(frame)
    model.scrub(roles, payload_start, payload_end)
    model.send(frame, True, roles, False)
    model.idle(200)
    model.read(0x013, 1)


def case_resume_replaced(model, generator):
    model.load_own_layout()
    sessions = [Session(index, 40141 + index, 0x00800000 * (index + 1)) for index in range(4)]
    for session in sessions:
        model.load_session(session)
        orders_for(session, 6, generator)
    gap, syn, retransmitted, syn_next = sessions
    # orders cut after their tokens
    model.segment(gap, 0, 54 + 20)
    model.segment(syn, 0, 54 + 14)
    model.segment(retransmitted, 0, 2 * 54)
    model.segment(retransmitted, 2 * 54, 3 * 54 + 16)
    model.segment(syn_next, 0, 54 + 16)
    # empty segments pass, then a gap, a SYN and a retransmission take the place of each resume
    model.segment(gap, 54 + 19, 54 + 19)
    model.segment(gap, 2 * 54 + 10, 3 * 54)
    model.segment(syn, 3 * 54 - 1, 3 * 54 - 1, syn=True)
    model.segment(retransmitted, 0, 2 * 54)
    model.segment(syn_next, 54 + 16, 54 + 16, syn=True)
    # the resumes that still can come, and the stream after the SYN
    model.segment(gap, 54 + 20, 4 * 54)
    model.segment(syn, 3 * 54, 5 * 54)
    model.segment(retransmitted, 3 * 54 + 16, 6 * 54)


def case_forced_account_frame_end(model, generator):
    model.load_own_layout()
    session = Session(5, 40131, 0x00500000)
    model.load_session(session)
    ends = (12, 13, 14, 15, 16, 17, 20)
    orders_for(session, len(ends), generator)
    for index, end in enumerate(ends):
        # the IPv4 total length promises the whole order, the frame ends inside it
        start = 54 * index
        _, message = session.message_at(start)
        frame, payload_start, _ = frame_bytes(session, start, message)
        cut = frame[:payload_start + end] + FCS
        # the framer takes message bytes to the end of the last word, FCS included
        taken = message[:end] + FCS + bytes(len(cut) % 2)
        slot = model.allocate()
        if len(taken) > INSTRUMENT_LAST:
            model.instruments.append(dict(slot=slot, index=int.from_bytes(taken[16:20], 'big')))
        model.check(session, message, slot, 12, 1, account_valid=int(end > ACCOUNT_LAST))
        # The parser clears the FCS flag of a cut frame, so the frame is sent with it clear and leaves unchanged.
        model.send(cut, False, [(0, 0)] * len(cut), False)
        # the whole order again
        model.segment(session, start, start + 54)


def case_heartbeats(model, generator):
    model.load_own_layout()
    session = Session(13, 40101, 0x00C00000)
    model.load_session(session)
    # the longest segment of the shortest own message, at an even start
    for _ in range(240):
        session.add(simple(HEARTBEAT, 8))
    model.segment(session, 0, 240 * 8)
    # an order cut at an odd byte puts every later heartbeat at an odd start
    orders_for(session, 1, generator)
    for _ in range(236):
        session.add(simple(HEARTBEAT, 8))
    first = 240 * 8
    model.segment(session, first, first + 27)
    model.segment(session, first + 27, len(session.stream))
    model.idle(200)
    model.read(0x013, 0)


def case_shared_signature(model, generator):
    model.load_own_layout()
    # tuples that differ by the same amount in both addresses and both ports
    sessions = []
    for index in range(16):
        session = Session(index, 40000 + index, 0x01000000 * index + 0x100)
        session.client_ip = 0x0A000001 | index << 8
        session.venue_ip = 0xC0A80000 | index
        session.venue_port = 9000 + index
        model.load_session(session)
        orders_for(session, 2, generator)
        sessions.append(session)
    for round_index in range(2):
        for session in sessions:
            # in the second round the session is applied again just before its frame arrives
            if round_index:
                model.write(0x200 + 8 * session.index + 4, session.initial + 54)
                session.log = []
            model.segment(session, 54 * round_index, 54 * (round_index + 1))


def case_log_search(model, generator):
    model.load_own_layout()
    session = Session(14, 40111, 0xFFFFFF00)
    model.load_session(session)
    # every segment is sent again at once, so the log holds up to 32 starts
    for index in range(24):
        first = len(session.stream)
        orders_for(session, 1, generator)
        session.add(simple(HEARTBEAT, 8))
        model.segment(session, first, len(session.stream))
        model.segment(session, first, len(session.stream))
    # the oldest start the log still covers, then one before it
    model.segment(session, len(session.stream) - 16 * 62, len(session.stream) - 15 * 62)
    model.segment(session, len(session.stream) - 17 * 62, len(session.stream) - 16 * 62)


def case_shortest_length(model, generator):
    model.load_own_layout()
    # the shortest pass message the loader takes behind the own 4-byte header
    TYPES[0x0107] = (0, 7)
    for word, value in enumerate(layout_words(0x0107, 0, 7, **PLAIN)):
        model.write(0x100 + 8 * 6 + word, value)
    model.write(0x100 + 8 * 6 + 7, 0)
    model.idle(30)
    model.read(0x002, 6)
    session = Session(15, 40121, 0x00E00000)
    model.load_session(session)
    for _ in range(280):
        session.add(simple(0x0107, 7))
    model.segment(session, 0, len(session.stream))
    model.idle(200)
    model.read(0x013, 0)


def case_venue_port_sessions(model, generator):
    model.load_own_layout()
    # four sessions that differ only in the venue port, each sent to in turn from the highest
    sessions = []
    for index in range(4):
        session = Session(index, 40161, 0x00900000 * (index + 1))
        session.venue_port = 9000 + index
        model.load_session(session)
        orders_for(session, 4, generator)
        sessions.append(session)
    # orders cut after their tokens, then inside their quantities, then the rest
    for start, stop in ((0, 54 + 20), (54 + 20, 2 * 54 + 30), (2 * 54 + 30, 4 * 54)):
        for session in reversed(sessions):
            model.segment(session, start, stop)
    # a venue port that no session holds is scrubbed
    stranger = Session(8, 40161, 0x00001000)
    stranger.venue_port = 9004
    orders_for(stranger, 1, generator)
    frame, payload_start, payload_end = frame_bytes(stranger, 0, bytes(stranger.stream))
    roles = [(0, 0)] * len(frame)
    model.scrub(roles, payload_start, payload_end)
    model.send(frame, True, roles, False)
    model.idle(200)
    model.read(0x013, 1)


def frame_end_cases(model, session, cuts):
    """Orders whose frame ends `end` bytes in while the IPv4 total length promises `promised` bytes of the stream."""
    for end, promised in cuts:
        start = session.next
        _, message = session.message_at(start)
        frame, payload_start, _ = frame_bytes(session, start, bytes(session.stream[start:start + promised]))
        cut = frame[:payload_start + end] + FCS
        roles = [(0, 0)] * len(cut)
        # an order whose quantity lies beyond the IPv4 end has no token request and no check
        if promised > QUANTITY:
            slot = model.allocate()
            if promised > TRAILING + 1:
                model.instruments.append(dict(slot=slot, index=int.from_bytes(message[16:20], 'big')))
            cut_in_fcs = promised < TRAILING + 2 and min(promised, QUANTITY + QUANTITY_WIDTH) <= end + 4
            if end <= QUANTITY and cut_in_fcs:
                # An order cut by its IPv4 end is decided at the segment end, before the frame end shows the FCS,
                # so it gets code 13 on its leading word. Leading bytes in the FCS keep the FCS role.
                model.check(session, message, slot, 13, 1, account_valid=1)
                for offset in (LEADING, LEADING + 1):
                    if offset < end:
                        roles[payload_start + offset] = (2 + offset - LEADING, slot)
            elif end <= QUANTITY:
                # no quantity byte is message data
                model.check(session, message, slot, 12, 1, account_valid=1)
            else:
                trailing = end > TRAILING + 1
                if trailing:
                    model.check(session, message, slot, 0, 1)
                else:
                    # quantity bytes leave before the order is complete: a code 13 neuter on the leading word
                    model.check(session, message, slot, 13, 1, account_valid=1)
                for offset in range(QUANTITY, min(end, QUANTITY + QUANTITY_WIDTH)):
                    roles[payload_start + offset] = (1, slot)
                compensation = TRAILING if trailing else LEADING
                roles[payload_start + compensation] = (2, slot)
                roles[payload_start + compensation + 1] = (3, slot)
        # The parser clears the FCS flag of a cut frame, so the frame is sent with it clear and leaves unchanged.
        model.send(cut, False, roles, False)
        model.segment(session, start, start + 54)


def case_frame_end_in_fields(model, generator):
    model.load_own_layout()
    session = Session(6, 40171, 0x00A00000)
    model.load_session(session)
    # the IPv4 end falls 1 to 4 bytes after the frame's data, so the FCS covers the quantity, the trailing
    # word, neither, or bytes beyond a quantity that the IPv4 end leaves out
    cuts = [(end, end + 1 + index % 4) for index, end in enumerate(range(29, 39))]
    cuts += [(24, 28), (25, 27), (22, 25)]
    orders_for(session, len(cuts), generator)
    frame_end_cases(model, session, cuts)


def case_frame_end_early_in_datagram(model, generator):
    model.load_own_layout()
    session = Session(7, 40175, 0x00C00000)
    model.load_session(session)
    # frames that end more than 4 bytes before their IPv4 end, and frames whose FCS covers the whole quantity
    cuts = [(end, 54) for end in range(28, 34)] + [(end, 108) for end in (30, 33)]
    cuts += [(25, 29), (27, 31), (28, 30)]
    orders_for(session, len(cuts) + 1, generator)
    frame_end_cases(model, session, cuts)


# a layout of 36 bytes with a one-byte account after the quantity and the trailing word at the end
SHORT_ORDER = 0x0030
SHORT_FIELDS = dict(account=(32, 1, 0), instrument=(12, 4, 0), quantity=(28, 4, 0), price=(17, 4, 0),
                    side=(16, 1, 2), token=(4, 8, 0), leading=26, trailing=34)


def short_order(token, account, instrument, price, quantity):
    body = bytearray(36)
    body[0:2] = (36).to_bytes(2, 'big')
    body[2:4] = SHORT_ORDER.to_bytes(2, 'big')
    body[4:12] = token.to_bytes(8, 'big')
    body[12:16] = instrument.to_bytes(4, 'big')
    body[16] = 1
    body[17:21] = price.to_bytes(4, 'big')
    body[28:32] = quantity.to_bytes(4, 'big')
    body[32] = account
    return bytes(body)


def case_datagram_end_in_fcs(model, generator):
    model.load_own_layout()
    for word, value in enumerate(layout_words(SHORT_ORDER, 1, 36, **SHORT_FIELDS)):
        model.write(0x100 + 8 * 6 + word, value)
    model.write(0x100 + 8 * 6 + 7, 0)
    model.idle(30)
    model.read(0x002, 6)
    session = Session(3, 40181, 0x00B00000)
    model.load_session(session)
    orders = [short_order(generator.getrandbits(64), 1, 500, 10000 + number, 10) for number in range(3)]
    sequence = 0
    for number, message in enumerate(orders):
        frame, payload_start, _ = frame_bytes(session, sequence, message)
        roles = [(0, 0)] * len(frame)
        if number == 1:
            # IPv4 total length 76 with the last four message bytes left out: 86 bytes of data and the FCS,
            # so the account and the trailing word lie where the FCS is
            frame = frame[:payload_start + 32] + FCS
            roles = [(0, 0)] * len(frame)
        slot = model.allocate()
        model.instruments.append(dict(slot=slot, index=500))
        for offset in range(28, 32):
            roles[payload_start + offset] = (1, slot)
        if number == 1:
            model.checks.append(dict(slot=slot, frame=model.frame, session=session.index, class_value=1, force=13,
                                     account_valid=0))
            roles[payload_start + 26], roles[payload_start + 27] = (2, slot), (3, slot)
            model.send(frame, False, roles, False)
            continue
        model.checks.append(dict(slot=slot, frame=model.frame, session=session.index, class_value=1, force=0,
                                 account=1, side=1, price=10000 + number, quantity=10,
                                 token=int.from_bytes(message[4:12], 'big')))
        roles[payload_start + 34], roles[payload_start + 35] = (2, slot), (3, slot)
        model.send(frame, True, roles, False)
        sequence += 36
    model.idle(200)
    model.read(0x200 + 8 * 3 + 4, (session.initial + sequence) & 0xFFFFFFFF)


CASES = {
    'layout_load': case_layout_load,
    'loader_rejections': case_loader_rejections,
    'loader_token_lead': case_token_lead,
    'loader_trailing_reach': case_trailing_reach,
    'loader_g_boundary': case_g_boundary,
    'one_order_per_frame': case_one_order,
    'packed_segments': case_packed,
    'cuts_at_every_byte': case_cuts,
    'retransmission': case_retransmit,
    'gap_stomp': case_gap,
    'unknown_type_scrub': case_unknown,
    'vlan_tag': case_vlan,
    'lane_disabled_and_fault': case_lane_state,
    'other_frames': case_other_frames,
    'registers': case_registers,
    'fresh_after_resume': case_fresh_after_resume,
    'single_byte_scrub': case_single_byte_scrub,
    'fragments_counted': case_fragments_counted,
    'session_after_reset': case_session_after_reset,
    'resume_replaced': case_resume_replaced,
    'forced_account_frame_end': case_forced_account_frame_end,
    'heartbeats_at_line_rate': case_heartbeats,
    'shared_signature': case_shared_signature,
    'log_search_depth': case_log_search,
    'shortest_length_at_line_rate': case_shortest_length,
    'venue_port_sessions': case_venue_port_sessions,
    'frame_end_in_fields': case_frame_end_in_fields,
    'frame_end_early_in_datagram': case_frame_end_early_in_datagram,
    'datagram_end_in_fcs': case_datagram_end_in_fcs,
}


def generate(name, directory, pace):
    model = Model()
    model.pace = pace
    generator = random.Random(name)
    CASES[name](model, generator)
    model.files(directory, name)


# checker

def check(directory):
    expected = json.load(open('%s/expected.json' % directory))
    problems = []
    received, sent, checks, instruments, reads = [], [], [], [], []
    for line in open('%s/outputs.txt' % directory):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == 'X':
            received.append((int(fields[1]), int(fields[2], 16), fields[3:8]))
        elif fields[0] == 'T':
            values = [int(value) for value in fields[3:]]
            sent.append(dict(cycle=int(fields[1]), data=int(fields[2], 16), role=(values[0], values[1]),
                             slot=(values[2], values[3]), first=values[4], last=values[5], odd=values[6],
                             fcs=values[7], stomp=values[8], frame=values[9]))
        elif fields[0] == 'C':
            values = [int(value) for value in fields[2:10]]
            checks.append(dict(cycle=int(fields[1]), slot=values[0], frame=values[1], session=values[2],
                               class_value=values[3], account=values[4], side=values[5], price=values[6],
                               quantity=values[7], token=int(fields[10], 16), force=int(fields[11]),
                               account_valid=int(fields[12])))
        elif fields[0] == 'N':
            instruments.append(dict(cycle=int(fields[1]), slot=int(fields[2]), index=int(fields[3])))
        elif fields[0] == 'R':
            reads.append((int(fields[1], 16), int(fields[2], 16), int(fields[3]), int(fields[4])))
        elif fields[0] == 'BUS':
            problems.append(line.strip())

    # pass-through and fixed delay
    if len(received) != len(sent):
        problems.append('%d words in, %d words out' % (len(received), len(sent)))
    for (cycle, data, flags), word in zip(received, sent):
        if word['cycle'] - cycle != LATENCY:
            problems.append('word delay %d, expected %d' % (word['cycle'] - cycle, LATENCY))
            break
        if word['data'] != data or [str(word[key]) for key in ('first', 'last', 'odd', 'fcs', 'frame')] != flags:
            problems.append('word at cycle %d changed' % cycle)
            break

    # frames and byte roles
    frames = []
    for word in sent:
        if word['first']:
            frames.append([])
        if frames:
            frames[-1].append(word)
    if len(frames) != len(expected['frames']):
        problems.append('%d frames out, %d expected' % (len(frames), len(expected['frames'])))
    for words, want in zip(frames, expected['frames']):
        stomped = any(word['stomp'] for word in words)
        if stomped != want['stomp']:
            problems.append('frame %d stomp %d, expected %d' % (want['frame'], stomped, want['stomp']))
            continue
        if stomped:
            continue
        roles = []
        for word in words:
            roles.append((word['role'][0], word['slot'][0]))
            if not (word['last'] and word['odd']):
                roles.append((word['role'][1], word['slot'][1]))
        want_roles = [tuple(role) for role in want['roles']]
        if roles != want_roles:
            for index, (got, wanted) in enumerate(zip(roles, want_roles)):
                if got != wanted:
                    problems.append('frame %d byte %d role %s, expected %s' % (want['frame'], index, got, wanted))
                    break
            else:
                problems.append('frame %d has %d bytes, expected %d' % (want['frame'], len(roles), len(want_roles)))

    # requests
    if len(instruments) != len(expected['instruments']):
        problems.append('%d instrument requests, expected %d' % (len(instruments), len(expected['instruments'])))
    for index, (got, want) in enumerate(zip(instruments, expected['instruments'])):
        if got['slot'] != want['slot'] or got['index'] != want['index']:
            problems.append('instrument %d got slot %d index %d, expected slot %d index %d' %
                            (index, got['slot'], got['index'], want['slot'], want['index']))
            break
    if len(checks) != len(expected['checks']):
        problems.append('%d checks, expected %d' % (len(checks), len(expected['checks'])))
    for index, (got, want) in enumerate(zip(checks, expected['checks'])):
        for key, value in want.items():
            if got[key] != value:
                problems.append('check %d %s %s, expected %s' % (index, key, got[key], value))
                break
        else:
            continue
        break

    # request spacing
    for first, second in zip(checks, checks[1:]):
        if second['cycle'] - first['cycle'] < 9:
            problems.append('checks %d cycles apart' % (second['cycle'] - first['cycle']))
            break
    for request in checks:
        if request['force'] not in (0, 14):
            continue
        before = [entry for entry in instruments if entry['slot'] == request['slot'] and entry['cycle'] < request['cycle']]
        if not before:
            problems.append('check at cycle %d has no instrument request' % request['cycle'])
            break
        if request['cycle'] - before[-1]['cycle'] < 8:
            problems.append('instrument only %d cycles before its check' % (request['cycle'] - before[-1]['cycle']))
            break

    # register reads
    if len(reads) != len(expected['reads']):
        problems.append('%d register reads, expected %d' % (len(reads), len(expected['reads'])))
    for (address, data, valid, wait), (want_address, want_data) in zip(reads, expected['reads']):
        if want_data is None:
            if valid or data != 0:
                problems.append('read %03x of another unit answered %08x' % (address, data))
        elif not valid or wait > 16:
            problems.append('read %03x not answered within 16 cycles' % address)
        elif want_data is not None and data != want_data:
            problems.append('read %03x gave %08x, expected %08x' % (address, data, want_data))
    return problems


if __name__ == '__main__':
    if sys.argv[1] == 'list':
        print(' '.join(CASES))
    elif sys.argv[1] == 'generate':
        generate(sys.argv[2], sys.argv[3], int(sys.argv[4]) if len(sys.argv) > 4 else 1)
    elif sys.argv[1] == 'check':
        found = check(sys.argv[2])
        for problem in found[:8]:
            print('  ' + problem)
        sys.exit(1 if found else 0)
