#!/usr/bin/env python3
# Writes crossing_dump_playout.txt, the crossings of one lane's decision and outcome FIFOs
#
# The register and cell names are those of the flattened netlist, where both
# FIFOs sit in the playout's generate block "decisions". The delays are not
# from a routed run. They are set well inside the bounds of the register
# table, so that only the names decide the result.
import json
import os

PLAYOUT = "datapath.lanes[1].lane.order_playout"
GRAY_BITS = 5


def arc(launch, launch_clock, launch_kind, capture, capture_clock, port, delay_ps, levels):
    return {"launch": launch, "launch_clock": launch_clock, "launch_kind": launch_kind,
            "capture": capture, "capture_clock": capture_clock, "capture_port": port,
            "delay_ps": delay_ps, "logic_levels": levels}


def fifo(name, write_clock, read_clock, captures, levels):
    scope = "%s.decisions.%s" % (PLAYOUT, name)
    arcs = []

    # Gray pointers into the other side's first stage
    for bit in range(GRAY_BITS):
        arcs.append(arc("%s.write_gray[%d]" % (scope, bit), write_clock, "ff",
                        "%s.write_gray_meta[%d]" % (scope, bit), read_clock, "M", 1180 + 37 * bit, 0))
        arcs.append(arc("%s.read_gray[%d]" % (scope, bit), read_clock, "ff",
                        "%s.read_gray_meta[%d]" % (scope, bit), write_clock, "M", 1205 + 41 * bit, 0))

    # Reset handshake
    arcs.append(arc("%s.write_request" % scope, write_clock, "ff",
                    "%s.read_request_sync.stage[0]" % scope, read_clock, "M", 1312, 0))
    arcs.append(arc("%s.read_request" % scope, read_clock, "ff",
                    "%s.write_request_sync.stage[0]" % scope, write_clock, "M", 1288, 0))
    arcs.append(arc("%s.read_request_sync.stage[1]" % scope, read_clock, "ff",
                    "%s.write_echo_sync.stage[0]" % scope, write_clock, "M", 1354, 0))
    arcs.append(arc("%s.write_request_sync.stage[1]" % scope, write_clock, "ff",
                    "%s.read_echo_sync.stage[0]" % scope, read_clock, "M", 1267, 0))

    # LUT RAM reads, four bits a cell, into the reader's registers
    for bit, capture in enumerate(captures):
        arcs.append(arc("%s.memory.0.%d$DPRAM_COMB%d" % (scope, bit // 4, bit % 4), write_clock, "ram",
                        "%s.%s" % (PLAYOUT, capture), read_clock, "DI", 3410 + 53 * bit, levels))
    return arcs


def fields(spec):
    names = []
    for field, width in spec:
        names += [field] if width == 1 else ["%s[%d]" % (field, bit) for bit in range(width)]
    return names


decision_captures = fields([("arrival_frame", 8), ("arrival_slot", 3), ("arrival_neuter", 1), ("arrival_code", 5)])
outcome_captures = fields([("outcome_frame", 8), ("outcome_stomped", 1), ("outcome_late", 1)])
arcs = fifo("decision_fifo", "core_clk", "tx_clk", decision_captures, 1) + \
    fifo("outcome_fifo", "tx_clk", "core_clk", outcome_captures, 2)

path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "crossing_dump_playout.txt")
with open(path, "w") as out:
    json.dump({"arcs": arcs, "receive": [], "io_registers": []}, out, indent=1, sort_keys=True)
    out.write("\n")
print("crossing_dump_playout: %d connections written to %s" % (len(arcs), path))
