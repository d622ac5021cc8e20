#!/usr/bin/env python3
"""Bad variants of the return playout that the return_path case must catch."""

import mutants

mutants.MUTANTS = [
    ("return_fcs_passed", "rtl/playout/playout.v",
     "byte_out = stage_fcs ? fcs_out : stage_byte;", "byte_out = stage_byte;", "return_path"),
    ("return_stomp_lost", "rtl/playout/playout.v",
     "wire [7:0] fcs_out = stomping ? fcs_byte : ~fcs_byte;",
     "wire [7:0] fcs_out = ~fcs_byte;", "return_path"),
]

if __name__ == "__main__":
    mutants.main()
