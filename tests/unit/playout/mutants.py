#!/usr/bin/env python3
"""Bad variants of the playout that the unit cases must catch."""

import sys

MUTANTS = [
    ("comp_no_swap", "rtl/playout/playout.v",
     "third_sum <= second_parity ? sum_odd : sum_even;", "third_sum <= sum_even;", "neuter_offsets"),
    ("scrub_sum_not_restarted", "rtl/playout/playout.v",
     "wire second_restart = (second_valid & second_lookup) | (second_scrub & ~scrubbing);",
     "wire second_restart = (second_valid & second_lookup);", "scrub"),
    ("leading_run_cut", "rtl/playout/playout.v",
     "            if (entry_low_quantity)\n                run_done <= 1'b0;\n            else if",
     "            if (1'b0)\n                run_done <= 1'b0;\n            else if", "leading"),
    ("fcs_not_inverted", "rtl/playout/playout.v",
     "stomping ? fcs_byte : ~fcs_byte", "~fcs_byte", "stomp_fcs"),
    ("late_passes", "rtl/playout/playout.v",
     "lookup ? ~(lookup_hit & ~entry_neuter)", "lookup ? (entry_used & entry_neuter)", "late"),
    ("no_skip", "rtl/playout/playout.v",
     "wire       arrival_write = arrival_ready & ~(arrival_current & arrival_owed);",
     "wire       arrival_write = arrival_ready;", "late"),
    ("launch_early", "rtl/playout/playout.v",
     "LAUNCH_OFFSET = L_TX - 5", "LAUNCH_OFFSET = L_TX - 6", "pass"),
    ("no_mismatch_stomp", "rtl/playout/playout.v",
     "stage_stomp | lookup_mismatch", "stage_stomp", "mismatch"),
    ("hold_not_muted", "rtl/playout/playout.v",
     "frame_mute <= tx_hold;", "frame_mute <= 1'b0;", "hold"),
    ("underrun_not_stomped", "rtl/playout/playout.v",
     "stall_count <= stall_count + 8'd1;\n"
     "                        second_valid <= 1'b1;\n"
     "                        second_kind <= KIND_FILLER;\n"
     "                        second_byte <= 8'h00;\n"
     "                        second_stomp <= 1'b1;",
     "stall_count <= stall_count + 8'd1;\n"
     "                        second_valid <= 1'b1;\n"
     "                        second_kind <= KIND_FILLER;\n"
     "                        second_byte <= 8'h00;\n"
     "                        second_stomp <= 1'b0;", "underrun"),
    ("reset_not_reported", "rtl/playout/playout.v",
     "wire pending_drain = ~word_fifo_write_active & (pending_count != 4'd0);",
     "wire pending_drain = 1'b0;", "tx_reset"),
    ("gap_of_two", "rtl/playout/playout.v",
     "parameter MIN_GAP = 1,", "parameter MIN_GAP = 2,", "least_spacing"),
    ("outcome_of_next_frame", "rtl/playout/playout.v",
     "stomping | stage_mute, closing_frame}", "stomping | stage_mute, playing_frame}",
     "least_spacing_outcome"),
    ("mute_of_next_frame", "rtl/playout/playout.v",
     "tx_en <= stage_valid & ~stage_mute;", "tx_en <= stage_valid & ~frame_mute;",
     "least_spacing_hold"),
    ("crc_polynomial", "rtl/mac/crc32.v", "32'hEDB88320", "32'hEDB88321", "pass"),
]


def main():
    command = sys.argv[1]
    if command == "list":
        print(" ".join(m[0] for m in MUTANTS))
    elif command == "case":
        print([m for m in MUTANTS if m[0] == sys.argv[2]][0][4])
    elif command == "apply":
        name, source_root, target_root = sys.argv[2:5]
        mutant = [m for m in MUTANTS if m[0] == name][0]
        path = mutant[1]
        with open(source_root + "/" + path) as source:
            text = source.read()
        if text.count(mutant[2]) != 1:
            print("pattern of %s not found exactly once" % name)
            sys.exit(1)
        with open(target_root + "/" + path, "w") as target:
            target.write(text.replace(mutant[2], mutant[3]))


if __name__ == "__main__":
    main()
