# Runs

Each folder records one run that decided something, with the command, the figures the tools printed and what followed. Logs, netlists and bitstreams stay in `build/`, which is not committed.

| Folder | What was run |
|---|---|
| `model/` | both Murphi models and their faulty variants (`make model`) |
| `ooc-credit-engine/` | the credit engine alone, out of context at 120 MHz |
| `ooc-instrument-table/` | the instrument table, a risk lane and the feed decoder alone at 120 MHz |
| `ooc-exec/` | the execution parser and the open-order table alone at 120 MHz |
| `ooc-playout/` | the playout unit alone at 167 MHz (`tx_clk`) and 120 MHz (`core_clk`) |
| `ooc-journal/` | the journal alone at 120, 167 and 133 MHz |
| `ooc-parser/` | the order parser alone at 120 MHz |
| `ooc-units/` | every unit alone on three seeds, a third above each of its clocks (`run.sh`) |
| `sdram-capture/` | the SDRAM controller alone at 167 MHz and with its pins, read capture on `tx_clk90` |
| `full-synth/` | synthesis and packing of the whole design |
| `full-pnr/` | placement and routing of the whole design, with and without the journal |
| `coverage/` | RTL line coverage over the short scenario set (`make -C tests/top coverage`) |
| `journal-rate/` | journal write and drain rates at line rate, and the full 64 MB ring through a wrap and a refusal |
| `netlist-sim/` | the whole synthesized netlist in the gateway testbench, and the four-state reset check on it |
| `router-compare/` | router1 against router2 (4 threads) on one placed seed of the shipping netlist |
| `tb-long/` | the full-length testbench at L of 584 ns: latency, spread and decision margin per lane |
| `parser-lead/` | the order parser's session lookup, log search and message rate against the lead of its output stage |
| `parser-margin/` | the decision margin of resumed orders after the exact session match, and the early state-row reads that restore it |
| `defect-tests/` | the defect scenarios of this round on d7927f8, where each failed, and on the mends |
| `area-fit/` | the packed logic cells after the defect mends, and the LUT mapping and parser changes that fit the device again |
| `exec-fmax/` | the execution parser with its record queue out of context on nine seeds, and the field positions and bytes left held in registers |
| `parser-fmax/` | the order parser alone at 120 MHz on 9 to 18 seeds before and after the register changes that shorten its loader, lookup and lookahead paths, and the framer enables and stomp position of 93e72f9 |
| `fcs-fields/` | checked fields in the FCS of a frame cut inside its datagram: the parser unit cases, decision margins and packed cells of the mend, the trailing word reach of the loader and the hold of every check for the exact bound |
| `undo-contention/` | the undo of stomped frames when four lanes share the undo record source, and the undo of a counted duplicate |
