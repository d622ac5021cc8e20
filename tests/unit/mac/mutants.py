#!/usr/bin/env python3
"""Bad variants of the MAC files that the unit tests must catch."""

import sys

MUTANTS = [
    ("crc_polynomial", "rtl/mac/crc32.v", "32'hEDB88320", "32'hEDB88321", "crc"),
    ("preamble_eight", "rtl/mac/mac_rx.v",
     "byte_preamble && preamble_count != 3'd7", "byte_preamble", "frames"),
    ("rx_er_ignored", "rtl/mac/mac_rx.v",
     "(error_seen | (byte_valid & byte_error))", "error_seen", "frames"),
    ("rx_er_decode", "rtl/mac/rgmii_rx.v",
     "assign rx_er = rising[4] ^ falling[4];", "assign rx_er = falling[4];", "frames"),
    ("no_closing_word", "rtl/mac/mac_rx.v",
     "end else if (~read_active && in_frame) begin", "end else if (1'b0) begin", "rx_reset"),
    ("fifo_read_not_held", "rtl/lib/async_fifo.v",
     "wire read_hold = read_rst | read_request | read_echo | read_sees_write_request;",
     "wire read_hold = read_rst | read_request | read_echo;", "fifo_distributed"),
    ("txc_phase", "rtl/mac/rgmii_tx.v",
     ".D0(1'b1),\n        .D1(1'b0),", ".D0(1'b0),\n        .D1(1'b1),", "rgmii_tx"),
    ("counter_swap", "rtl/mac/port_counters.v",
     "4'h1: reg_read_data <= frames_good;", "4'h1: reg_read_data <= frames_bad;", "port_counters"),
]


def main():
    command = sys.argv[1]
    if command == "list":
        print(" ".join(m[0] for m in MUTANTS))
    elif command == "test":
        print([m for m in MUTANTS if m[0] == sys.argv[2]][0][4])
    elif command == "apply":
        name, source_root, target_root = sys.argv[2:5]
        mutant = [m for m in MUTANTS if m[0] == name][0]
        with open(source_root + "/" + mutant[1]) as source:
            text = source.read()
        if text.count(mutant[2]) != 1:
            print("pattern of %s not found exactly once" % name)
            sys.exit(1)
        with open(target_root + "/" + mutant[1], "w") as target:
            target.write(text.replace(mutant[2], mutant[3]))


if __name__ == "__main__":
    main()
