# Journal rate at line rate and the full 64 MB ring

These runs measure how fast the journal writes records into the SDRAM ring and drains them over the bridge while every lane runs at line rate, and they take the full 64 MB ring through a wrap and through the refusal of new orders. They were made on commit 97e5eb6 with the testbench changes described here and no change to the RTL.

## Rate at line rate

The specification's Journal section gives 121 MB/s of records at one order and one fill per frame on four lanes (7.58 M records a second), and the journal's own document gives 242 MB/s of SDRAM traffic for that load, write and drain together. The line-rate scenarios now report the records and bytes a second written into the ring and drained over the bridge. The ring count comes from the words the SDRAM model takes in write bursts, and the drain count from the records in the journal packets the bridge model receives. `order_line_rate` answers each order with an acknowledgement, which writes no record, so `order_fill_rate` was added. It answers each order with a fill of the whole order, so every frame writes two records as in the specification's figure.

The gateway was built with `make -C tests/top build/tb/gateway/gateway` (the absolute path of that target) and each scenario was run alone from the repository root:

```
TB_LONG=1 TB_CASES=$PWD/tests/cases TB_SPEC=$PWD/doc/specification.rst build/tb/gateway/gateway order_fill_rate
TB_LONG=1 TB_CASES=$PWD/tests/cases TB_SPEC=$PWD/doc/specification.rst build/tb/gateway/gateway order_line_rate_full
```

Both passed, with 20,000 order frames and 20,000 return frames on each lane. `TB_JOBS=2 make -C tests/top tb-long` was run afterwards on the same build and printed the same rate lines for both, and the same figures as `order_line_rate_full` for `drifting_clocks`. It ended with `45 passed, 1 failed` and 13 known misses. The failure is `packed_segments` at full length (`lane 0: decision margin 5 tx_clk cycles is under the 50 ns of the specification (7 cycles)`, and the same on lanes 1 and 2), which is the cause listed for `mss_cuts_client`.

```
order_fill_rate
  939688 orders a second per lane carried
  journal over the traffic (21.284 ms): 159988 records written into the ring, 7.517 M/s, 120.3 MB/s (specification 121 MB/s)
  journal over the traffic: 159988 records drained over the bridge, 7.517 M/s, 120.3 MB/s; SDRAM write and drain 240.5 MB/s (specification 242 MB/s)
  journal: 160004 records drained (80000 orders, 79988 fills, 0 cancelled, 0 rejected, 0 undo, 16 host)
PASS order_fill_rate (21485.6 us simulated, 542.6 s)

order_line_rate_full
  939691 orders a second per lane carried
  journal over the traffic (21.284 ms): 80000 records written into the ring, 3.759 M/s, 60.1 MB/s (specification 121 MB/s)
  journal over the traffic: 80000 records drained over the bridge, 3.759 M/s, 60.1 MB/s; SDRAM write and drain 120.3 MB/s (specification 242 MB/s)
PASS order_line_rate_full (21485.6 us simulated, 474.4 s)
```

| Run | Records a second | Written | Drained | Write and drain |
|---|---|---|---|---|
| specification, one order and one fill per frame | 7.58 M | 121 MB/s | | 242 MB/s |
| `order_fill_rate`, `TB_LONG=1` | 7.517 M | 120.3 MB/s | 120.3 MB/s | 240.5 MB/s |
| `order_line_rate_full` | 3.759 M | 60.1 MB/s | 60.1 MB/s | 120.3 MB/s |

The rates are taken over the traffic, from the first frame sent to the last frame compared (21.284 ms). That window is set by the return frames, which the scenario pads to 133 byte times, one more than an order frame, to keep them behind the orders. The lanes therefore carry 939,688 frames a second against the 946,970 of the specification, 0.8% fewer, and every frame writes exactly two records (the first three return frames of each lane are heartbeats, hence 79,988 fills). The measured 120.3 MB/s is the specification's 121 MB/s at the frame rate the scenario offers.

The drain kept up with the writes. Every record written during the traffic had been drained by the time the last frame was compared, so the drain rate equals the write rate over the window and no catch-up time was reported. The SDRAM carried 240.5 MB/s, about half of the 467 MB/s the unit testbench measures for the bus, and the bridge carried 121 MB/s of its 400 MB/s. Neither limit was approached. The report lines are printed, not checked against a threshold.

## Full ring, wrap and refusal

The top-level gateway is built with a ring of 2,048 records, and a line-rate run would need more than 0.55 s of simulated time to fill the 64 MB ring, so the full ring was run in the journal's unit testbench. The new case `full_ring` disables the drain, sends records from all ten sources until `JOURNAL_FILL` is within 16 records of the ring size, and holds the full ring under traffic for 20,000 `core_clk` cycles. It then enables the drain with lighter traffic, which writes past the end of the ring, and waits until a sixteenth of the ring beyond its size has been read back. Every record read is compared with the one sent, time stamp included. The lane sources of the testbench send the record of a refused order with code 15 and without a reservation, as a risk lane does.

The case checks that the full ring grants nothing, that `JOURNAL_REFUSED` and `JOURNAL_LOST` rise while it is full, that no granted order is missing, that the missing records equal `JOURNAL_LOST` and the refused requests equal `JOURNAL_REFUSED`, and that the records written after the wrap read back right. Icarus runs this testbench at about 20 us of simulated time a second, which would take over five hours at 2^22 records, so `tests/unit/journal/run.sh --full-ring` builds the testbench in Verilator with an SDRAM model of all 8,192 rows, runs the case, and runs it again on a copy of the RTL whose reservations ignore the ring's room.

```
tests/unit/journal/run.sh --full-ring
PASS lint journal, ring 2^22
PASS lint journal, ring 2^8
PASS full_ring, ring 2^22
PASS mutant ring_room_ignored caught by full_ring at 2^22
4 passed, 0 failed
```

```
tb: test full_ring, ring of 4194304 records
tb: JOURNAL_FILL 270982 at 10.1 ms
tb: JOURNAL_FILL 4194289 with the ring full, 0 grants in 20000 cycles
tb: JOURNAL_REFUSED rose by 5161
tb: drain enabled, traffic lowered, ring written past its end
tb: sent 5246551 records, received 5100634, missing 145917, JOURNAL_LOST 145917, requests 4114915, grants 3989816, JOURNAL_REFUSED 125099, fill records 0
tb: 49516 refreshes over 380275.4 us, longest gap 8.38 us
tb: 5100634 records written into the ring, 906330 read back after the wrap
tb: 125099 order records with code 15 sent, 5 drained
RESULT full_ring PASS
- Verilator: $finish at 380ms; walltime 785.638 s; speed 486.327 us/s
```

| Figure | Value |
|---|---|
| fill rate with the drain disabled | 27.1 M records a second (433 MB/s) |
| `JOURNAL_FILL` with the ring full | 4,194,289 of 4,194,304 |
| grants in 20,000 cycles with the ring full | 0 |
| records written into the ring | 5,100,634 |
| records read back after the wrap | 906,330, all intact |
| records missing, `JOURNAL_LOST` | 145,917, 145,917 |
| refused requests, `JOURNAL_REFUSED` | 125,099, 125,099 |
| code 15 records sent, drained | 125,099, 5 |
| simulated time, wall time | 380 ms, 786 s |

The refused orders' code 15 records found no room while the ring was full and were counted in `JOURNAL_LOST`, except 5 that arrived once the drain had freed room. On the mutant the case failed at the first check after the fill, with `JOURNAL_FILL` at 4,340,179 and 5,161 grants in the 20,000 cycles, and then on granted orders without a record.

The case also runs at the 256-record test ring in the default `run.sh`, in Icarus, together with the same mutant. That run gave 18 passed, 0 failed.

## What was not checked

- At the unit level the code 15 is written by the testbench's own lane sources, so the case checks the journal's refusal and its counts, not the risk lane's code. The risk lane's code 15 is checked by `journal_full` at the top level with the 2,048-record ring.
- The full ring ran in Verilator, which executes the testbench's nonblocking assignments in initial blocks as blocking ones and prints times in picoseconds under the testbench's "ns" label. The other cases were run in Icarus only.
- The full-ring traffic is the testbench's mix of sources, not line-rate frames, and only one random seed was run.
- The rate lines of the top-level scenarios are reports. A drain that fell behind would show in them and in a longer run to catch up, but it does not fail the scenario.
