#!/usr/bin/env python3
"""Turn a rumur counterexample into a replayable scenario for tests/cases."""

import argparse
import re
import sys

RULE = re.compile(r'^Rule "([^"]+)"(.*) fired\.$')
PARAMETER = re.compile(r'(\w+): ([\w-]+)')
ASSIGNMENT = re.compile(r'^([\w\[\]\.]+):(.*)$')


def number(value):
    return int(value.rsplit('_', 1)[-1]) if '_t_' in value else int(value)


def token(value):
    return 'T%d' % number(value)


def read_trace(path):
    """Return the start state, the fired rules with the state after each, and the error."""
    lines = open(path).read().splitlines()
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith('Startstate'))
        end = lines.index('End of the error trace.')
    except (StopIteration, ValueError):
        sys.exit('%s: no counterexample trace' % path)
    error = ''
    for line in lines[:start]:
        text = line.strip()
        if text.startswith('invariant') or text.startswith('Assertion failed'):
            error = re.sub(r'^Assertion failed: \S+: ', '', text)
    state = {}
    steps = []
    current = None
    for line in lines[start + 1:end]:
        match = RULE.match(line)
        if match:
            current = (match.group(1), dict(PARAMETER.findall(match.group(2))), dict(state))
            continue
        if line.startswith('----------'):
            if current:
                steps.append(current + (dict(state),))
                current = None
            continue
        match = ASSIGNMENT.match(line.strip())
        if match:
            state[match.group(1)] = match.group(2)
        elif line.strip():
            sys.exit('%s: unparsed trace line: %s' % (path, line))
    if not error:
        sys.exit('%s: no failed property found' % path)
    return state, steps, error


def messages_case(steps):
    events = ['setup account=0 limit=2 open=0 filled=0']
    for name, parameters, before, after in steps:
        if name == 'order':
            lane = parameters['l']
            count = int(after['wire_count[%s]' % lane])
            decision = after['wire[%s][%d].decision' % (lane, count - 1)]
            result = 'pass' if decision == 'CHARGED' else 'neuter'
            events.append('lane%d order session=%d token=%s account=%d notional=%s result=%s' % (
                number(lane), number(lane), token(parameters['t']), number(parameters['a']),
                parameters['n'], result))
        elif name in ('venue acknowledges', 'venue rejects', 'stomp'):
            lane = parameters['l']
            head = token(before['wire[%s][0].token' % lane])
            what = 'stomp' if name == 'stomp' else 'sent'
            events.append('lane%d %s token=%s' % (number(lane), what, head))
        elif name in ('venue fills', 'venue cancels'):
            continue
        elif name == 'fill path':
            lane = parameters['l']
            kind = before['reply[%s][0].kind' % lane].lower()
            head = token(before['reply[%s][0].token' % lane])
            line = 'lane%d venue %s session=%d token=%s' % (number(lane), kind, number(lane), head)
            if kind in ('fill', 'cancel'):
                line += ' released=%s' % before['reply[%s][0].released' % lane]
            if kind == 'fill':
                line += ' filled=%s' % before['reply[%s][0].filled' % lane]
            events.append(line)
        elif name == 'host sets limit':
            events.append('host account=%d limit=%s' % (number(parameters['a']), parameters['v']))
        elif name == 'uncorrectable error locks account':
            events.append('alarm account=%d lock' % number(parameters['a']))
        elif name == 'host clears lock':
            events.append('host account=%d clear_lock' % number(parameters['a']))
        else:
            sys.exit('unknown rule in trace: %s' % name)
    return events


def pipeline_case(steps, config):
    # Model cycle k runs as scenario cycle k + 9, so slot phases match and a
    # request held before the first modelled cycle still has a cycle to be
    # presented in. A held request was presented one cycle before it is
    # held, an order and an error in a stored word in the cycle itself.
    offset = 9
    order_lane = (lambda l: 2 * l) if config == 1 else (lambda l: l)
    host_ops = {'HOST_READ': 'read', 'HOST_WRITE': 'write', 'HOST_CLEAR': 'clear_lock'}
    host_data = {'HOST_WRITE': ' limit=1 open=0 filled=0'}
    events = ['setup account=0 limit=1 open=0 filled=0',
              'setup account=1 limit=1 open=0 filled=0']
    cycle = 0
    for name, parameters, before, after in steps:
        account = parameters.get('a')
        if name == 'clock':
            cycle += 1
        elif name == 'lane presents order':
            events.append('cycle=%d lane%d order account=%s notional=1' % (
                cycle + offset, order_lane(int(parameters['l'])), account))
        elif name == 'lane 0 presents undo':
            events.append('cycle=%d lane0 undo account=%s notional=1' % (cycle + offset - 1, account))
        elif name == 'lane 1 presents release':
            events.append('cycle=%d lane1 release account=%s open=1 filled=0' % (
                cycle + offset - 1, account))
        elif name == 'host presents request':
            events.append('cycle=%d host %s account=%s%s' % (
                cycle + offset - 1, host_ops[parameters['k']], account,
                host_data.get(parameters['k'], '')))
        elif name == 'stored word takes an error':
            bits = {'SINGLE': 1, 'DOUBLE': 2}[parameters['e']]
            events.append('cycle=%d inject account=%s bits=%d' % (cycle + offset, account, bits))
        else:
            sys.exit('unknown rule in trace: %s' % name)
    timed = sorted(events[2:], key=lambda line: int(line.split()[0].split('=')[1]))
    return events[:2] + timed + ['run cycles=%d' % (cycle + offset + 24)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('model', choices=['messages', 'pipeline'])
    parser.add_argument('log')
    parser.add_argument('output')
    parser.add_argument('--config', type=int, default=1)
    parser.add_argument('--title', required=True)
    arguments = parser.parse_args()

    _, steps, error = read_trace(arguments.log)
    if arguments.model == 'messages':
        events = messages_case(steps)
    else:
        events = pipeline_case(steps, arguments.config)
    with open(arguments.output, 'w') as output:
        output.write('# %s\n' % arguments.title)
        output.write('# Generated by model/trace_case.py from a rumur counterexample.\n')
        output.write('# The faulty model failed: %s\n' % error)
        for event in events:
            output.write(event + '\n')
        if arguments.model == 'messages':
            check = 'credit_invariants'
        elif 'undo waits' in error:
            check = 'undo_progress slots=2'
        else:
            check = 'sequential_reference'
        output.write('check %s\n' % check)
    print('wrote %s (%d events)' % (arguments.output, len(events)))


if __name__ == '__main__':
    main()
