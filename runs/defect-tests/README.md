# Defect scenarios before and after their mends

Twenty-seven top-level scenarios and the flow self-test cases below were written from the specification and run first on d7927f8, where each failed, and then on the merged mends. The command for one scenario is `build/tb/gateway/gateway NAME` after `make -C tests/top build/tb/gateway/gateway`; the whole short set is `make -C tests/top tb`.

| Scenario | How it failed on d7927f8 | Review row |
|---|---|---|
| `heartbeat_runs` | 64 heartbeats in one segment stomped from byte 550, 66 and more from byte 54, the resend too | DR-62 |
| `short_message_runs` | a 4-byte pass layout accepted, then 495 such messages stomped from byte 54 | DR-62 |
| `shared_session_signature`, `shared_session_signature_16` | the fourth session of a shared signature stomped from byte 54 on every frame | DR-62 |
| `retransmission_long_log` | from the ninth segment on, 16 of 24 copies stomped instead of framed from the log | DR-62 |
| `straddle_prior_code` | order records read `13 13 0 13 13` where the last three must be 0 | DR-51 |
| `single_byte_scrub` | a one-byte payload left without TX_ER as 0xA3, model stomp at byte 54 | DR-52 |
| `resume_missing_code` | 0 code 12 records of 1 for each cut order whose resume did not come | DR-53 |
| `fragment_scrub_count` | `COUNT_SCRUBBED` rose by 2 over 7 scrubbed fragments | DR-54 |
| `session_valid_core_reset` | session word 3 read 1 after the core reset | DR-55 |
| `straddle_reject_frees` | the ninth order of the pair neutered, `COUNT_REFUSED` 1 | DR-56 |
| `sticky_entry_release` | new orders A and B neutered with code 9 | DR-57 |
| `undo_room_segment`, `undo_room_backlog` | orders 65 and 66 neutered with code 10; 10 orders of the second frame with code 10 | DR-58 |
| `forced_record_fields`, `forced_record_frame_end` | code 13 record with instrument 700; code 12 records with accounts 874, 1789, 1779, 42; a retransmission's code 12 record with account 3 | DR-59 |
| `forced_rate_count` | the last order of each session neutered with code 7 | DR-60 |
| `core_reset_way` | the eighth new order of the pair refused, `COUNT_REFUSED` 1 | DR-61 |
| `short_preamble_spacing` | frames after a one-byte preamble and an 8-byte gap never left; undo entries leaked and lanes refused 3 to 18 orders | DR-43 |
| `bad_fcs_close_spacing` | the bad frame's outcome lost: no undo records, its charges kept, its resend neutered with code 9 | DR-43 |
| `fill_segments_with_orders` | lanes read open 294,000 and filled 3,108,000 where 283,500 and 3,118,500 are due, 296 fill records of 297 | DR-44 |
| `exec_records_in_segment`, `exec_records_across_frames` | 1 fill, 0 cancel records of 7 and 1, `JOURNAL_LOST` 7; 5 to 8 of 10 per lane | DR-45 |
| `bridge_stop_response` | 7 of 60 stop times misframed the response stream | DR-46 |
| `command_flood`, `command_flood_stalled` | 91 and 95 of 300 reads never answered | DR-47 |
| `unassigned_offsets` | 29 of 41 reads gave 0xDEADBEEF, `BUS_ERRORS` 29 | DR-48 |

The flow self-test case `crossings_playout` failed on the register table of d7927f8 (the Decisions and Outcomes rows not found, 35 findings), and the three pack gate cases could not run, because the gate did not exist (DR-49, DR-50).
