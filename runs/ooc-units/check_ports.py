#!/usr/bin/env python3
# Port check of an out-of-context top
#
#   check_ports.py HIERARCHY_JSON TOP
import json
import sys

if len(sys.argv) != 3:
    sys.exit("usage: check_ports.py HIERARCHY_JSON TOP")

modules = json.load(open(sys.argv[1]))["modules"]
top = sys.argv[2]
if top not in modules:
    sys.exit("ports: FAIL, %s is not in %s" % (top, sys.argv[1]))

# Compare each instance's connections with its module's ports
#
# A port that a wrapper leaves open would let synthesis remove the logic
# behind it, and the unit would be timed smaller than it is. A port added to
# a unit later therefore stops the run until the wrapper connects it.
instances = 0
missing = []
for name, cell in sorted(modules[top]["cells"].items()):
    module = modules.get(cell["type"])
    if module is None:
        continue
    instances += 1
    for port, bits in module["ports"].items():
        connected = cell["connections"].get(port, [])
        if len(connected) != len(bits["bits"]) or any(bit == "x" for bit in connected):
            missing.append("%s.%s" % (name, port))

if missing:
    sys.exit("ports: FAIL, %s leaves open %s" % (top, ", ".join(missing)))
print("ports: %s, %d unit instances, every port connected" % (top, instances))
