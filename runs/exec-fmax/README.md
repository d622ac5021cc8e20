# Execution parser out of context with its record queue

The `exec` unit of `runs/ooc-units` (execution parser and open-order table of one lane, `core_clk` at 120 MHz) was timed again after the record queue, the spare release hold register and the lookup gate on records owed were added to the execution parser. On 3af1ecd the run stopped before synthesis:

```
exec seed 1: synthesis failed, ports: FAIL, exec_ooc leaves open exec.exec_record_waiting
```

The wrapper `exec_ooc` now takes `exec_record_waiting` on a wrapper port of the same name and passes it to the parser, and the port check reports `exec_ooc, 2 unit instances, every port connected`. The runs were made with

```
OOC_DIR=build/ooc JOBS=3 bash runs/ooc-units/run.sh exec
SEEDS="4 5 6 7 8 9" OOC_DIR=build/ooc JOBS=3 bash runs/ooc-units/run.sh exec
```

and the 55af931 figures with the same commands on an export of that commit. They match the figures of `runs/ooc-units` exactly on seeds 1 to 3.

## Results

Fmax of `core_clk` after routing, in MHz. The cell counts are those of the unit's synthesis (`stat.txt`) and of nextpnr's packing.

| RTL | Seed 1 | Seed 2 | Seed 3 | Seeds 1 to 9, median and range | LUT4 | CCU2C | TRELLIS_FF | TRELLIS_COMB |
|---|---|---|---|---|---|---|---|---|
| 55af931 | 98.66 | 105.10 | 92.83 | 100.07, 92.83 to 105.80 | 3,126 | 288 | 4,496 | 4,262 |
| 3af1ecd, wrapper port added | 102.24 | 100.99 | 98.39 | 100.99, 95.98 to 105.33 | 3,339 | 288 | 4,665 | 4,553 |
| After the change below | 104.43 | 115.93 | 115.45 | 115.61, 104.43 to 118.68 | 3,440 | 320 | 4,665 | 4,750 |

Seeds 4 to 9 after the change gave 114.93, 115.39, 116.50, 115.61, 116.33 and 118.68 MHz. The unit still misses 120 MHz on every seed, and the script exits with `ooc: FAIL, not met on any seed: exec`.

## Cause

On 3af1ecd the critical path of every one of the nine seeds starts in the parser's byte count (on seed 6 in the quantity offset) and ends in the count or in the load enable of the payload head, as at 55af931. The record queue, the spare hold register and the lookup gate appear in none of them. The count feeds `count_plus_two == message_length` and the field positions `message_count - message_token_offset` (and the same for quantity and price) through carry chains. The field tests, the row clash and the completion compare then decide whether the second byte is taken, which drives the count's own increment, again a carry chain, and the payload head's load enable. Seed 2:

```
Info:   clk-to-q  0.40  0.40 Source exec.message_count_TRELLIS_FF_Q.Q
Info:    routing  0.85  1.25 Net exec.count_plus_two[0] (55,49) -> (59,49)
Info:    routing  0.81  7.58 Net exec.payload_take_LUT4_Z_D[1] (53,48) -> (46,49)
Info:      setup  0.00  9.90 Source exec.payload_spare_TRELLIS_FF_Q_4.CE
Info: 2.66 ns logic, 7.24 ns routing
```

Seeds 1 and 3 end in `message_count` itself after the increment's carry chain (9.78 and 10.16 ns), and seed 3 starts in the token position subtraction. The loss of 4.1 MHz on seed 2 against 55af931 comes from the placement of this path and not from new logic. Over nine seeds the two commits lie within a MHz of each other.

## Change

The parser keeps the field positions and the bytes left in registers (`token_relative`, `quantity_relative`, `price_relative`, `message_left`) instead of the field offsets and the message length. They are loaded from the layout in every resolve cycle and step by one or two with every byte taken, so the byte tests start from flip-flops. The completion tests become `message_left == 1` and `message_left == 2`. The next count is selected from `count_plus_one` and `count_plus_two`, which are formed from the count register, so no carry chain follows the choice of one or two bytes. The new registers replace 32 flip-flops of the old ones, and the unit gained 101 LUT4 and 32 CCU2C.

No cycle moved. The new registers can differ from the old differences only before the resolve cycle loads them, and until then nothing reads them except the work memory row address, whose write enables are all low. This was checked by running the old parser (3af1ecd) beside the new one in every case of the parser unit testbench, on the same inputs. Every cycle compared all outputs and the count, the resolved flag, the one- and two-byte choices, `message_done`, `low_kept`, `payload_take`, the work memory write enables and the written address when enabled, with no difference over 40,800 cycles, 3,765 of them taking bytes. The same comparison found differences at once on a copy in which the quantity position stepped by one instead of two. That comparison bench was not added to the repository.

## Critical paths after the change

Seed 1 now ends in the open-order table. The path runs from `stage4_hit_a` through the way choice into the address of the payload block RAM, with 1.83 ns of logic, and crosses from row 16 to row 45 and back to row 22 on its way:

```
Info:   clk-to-q  0.40  0.40 Source open_orders.stage4_hit_a_TRELLIS_FF_Q.Q
Info:    routing  1.65  6.80 Net open_orders.decide_handle_LUT4_Z_D[1] (53,16) -> (53,45)
Info:    routing  2.42  9.40 Net open_orders.payload_port_handle[1] (53,45) -> (69,22)
Info:      setup  0.17  9.58 Source open_orders.payload_memory.0.8.ADB4
Info: 1.83 ns logic, 7.75 ns routing
```

Seeds 2 to 9 end between 8.43 and 8.70 ns in several places: the layout read of the resolve cycle into the enable of `message_count` (seeds 2 and 6), the layout check `check_fields_ok` (4 and 8), the payload read pointer's end compare into the header byte enables (3), the table's status history into `pending_entry` (5), and `token_relative` through the byte choice into the payload fetch (7 and 9).

## Other checks

| Command | Result |
|---|---|
| `bash tests/unit/exec/run.sh` | 51 passed, 0 failed |
| `TB_JOBS=3 make -C tests/top tb` | 84 passed, 0 failed, known miss `clock_loss_pll_a` |
| `make -C tests/top reset-x JOBS=2` | 1 passed, 0 unknown control values |
| `bash flow/lint.sh` | PASS, no findings |
| `bash flow/synth.sh && bash flow/pack.sh` | 81,413 of 83,640 logic cells (80,870 on 3af1ecd with the same commands) |

## Not checked

- The whole design was not placed or routed, and the full-length testbench and the netlist simulation were not run.
- Hold was not checked, as in `runs/ooc-units`.
- Only nine seeds were run. The open-order table path of seed 1 was not traced further. It is mostly routing, and on the other eight seeds the unit's slowest path was at 114.9 MHz or above.
- In the whole-design synthesis the parser's adders of up to 8 bits are mapped into LUTs, so the new steps there are LUT ripple adders. Out of context they are carry chains. Their timing in the design was not measured.

## Rerun at 1a1581f

The open-order table's undo of a counted duplicate now shares one status expression with its commit (`runs/undo-contention`), and the execution parser itself is unchanged. `OOC_DIR=build/ooc JOBS=3 bash runs/ooc-units/run.sh exec` at 1a1581f gave 118.15, 117.32 and 115.78 MHz against 120 on seeds 1 to 3, still short on every seed. Seed 1's slowest path now runs from the message entry through the layout RAM's token format to `check_fields_ok`:

```
exec seed 1, clock core_clk: 118.15 MHz against 120 MHz
      0.40 ns  from exec.message_entry_TRELLIS_FF_Q_3.Q
      2.60 ns  net exec.layout_read_entry[3] exec_parser.v:174
      8.46 ns  to exec.check_fields_ok_TRELLIS_FF_Q.DI
```
