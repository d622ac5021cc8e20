#!/usr/bin/env python3
# Every top-level port bit needs a LOCATE and an IO_TYPE in the LPF
import json
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: check_lpf.py NETLIST_JSON TOP LPF")
netlist, top, lpf = sys.argv[1:]

# Name each port bit as the LPF does: a one-bit port by its name, a bus bit as name[index]
bits = []
for name, port in json.load(open(netlist))["modules"][top]["ports"].items():
    if len(port["bits"]) == 1:
        bits.append(name)
    else:
        offset = port.get("offset", 0)
        bits += ["%s[%d]" % (name, offset + index) for index in range(len(port["bits"]))]

text = open(lpf).read()
located = set(re.findall(r'^\s*LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"[^"]+"\s*;', text, re.M))
typed = set(re.findall(r'^\s*IOBUF\s+PORT\s+"([^"]+)"[^;]*\bIO_TYPE\s*=\s*\w+[^;]*;', text, re.M))

problems = ["%s has no LOCATE" % bit for bit in bits if bit not in located]
problems += ["%s has no IO_TYPE" % bit for bit in bits if bit not in typed]
for message in problems:
    print("check_lpf: " + message)
print("check_lpf: %d port bits of %s, %d problems in %s" % (len(bits), top, len(problems), lpf))
sys.exit(1 if problems else 0)
