#!/usr/bin/env python3
"""Turn a pipeline scenario from tests/cases into numbered stimulus lines."""

import re
import sys

EVENTS = {'order': 1, 'undo': 2, 'release': 3, 'host': 4, 'inject': 5}
HOST_OPS = {'read': 0, 'write': 1, 'add': 2, 'clear_lock': 3}


def fields(words):
    values = {}
    for word in words:
        if '=' not in word:
            raise ValueError('expected name=value, got %s' % word)
        name, value = word.split('=', 1)
        values[name] = int(value, 0)
    return values


def convert(line):
    words = line.split()
    if words[0] == 'setup':
        v = fields(words[1:])
        return [0, 0, 0, v['account'], v['limit'], v['open'], v['filled']]
    if words[0] == 'run':
        return [9, fields(words[1:])['cycles'], 0, 0, 0, 0, 0]
    if words[0] == 'check':
        return None
    at = fields(words[:1])['cycle']
    target = words[1]
    if target == 'host':
        v = fields(words[3:])
        return [4, at, HOST_OPS[words[2]], v['account'], v.get('limit', 0), v.get('open', 0),
                v.get('filled', 0)]
    if target == 'inject':
        v = fields(words[2:])
        return [5, at, 0, v['account'], v['bits'], 0, 0]
    match = re.fullmatch(r'lane([0-3])', target)
    if not match or words[2] not in EVENTS:
        raise ValueError('unknown event')
    v = fields(words[3:])
    lane = int(match.group(1))
    kind = EVENTS[words[2]]
    if kind == 3:
        return [kind, at, lane, v['account'], v['open'], v['filled'], 0]
    return [kind, at, lane, v['account'], v['notional'], 0, 0]


def main():
    source, target = sys.argv[1], sys.argv[2]
    lines = []
    for number, line in enumerate(open(source), 1):
        line = line.strip()
        if not line or line.startswith('#'):
            continue
        try:
            converted = convert(line)
        except (ValueError, KeyError) as error:
            sys.exit('%s:%d: cannot read "%s" (%s)' % (source, number, line, error))
        if converted is not None:
            lines.append(' '.join(str(value) for value in converted))
    if not lines or not lines[-1].startswith('9 '):
        sys.exit('%s: no run line at the end' % source)
    with open(target, 'w') as output:
        output.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
