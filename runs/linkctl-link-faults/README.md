# linkctl: link faults, core-port constraints and loose checks

Six RTL faults of linkctl were mended in the release files and the drop's revision, the core ports were constrained from `core_clk_out`, two crossing limits were tightened to the specification, and the dont-use list joined the frozen start's keys. This record gives what was run to show each fault and each tightened check, before and after. The layouts built from the mended sources are recorded in runs/linkctl_small-start and runs/linkctl-start.

## Directed bench cases

Each case was run on the RTL of e76eae5 (before the mends) and on the mended RTL, at both sizes and in the drop's revision (`make -C tb small full drop-small drop-full`, Verilator, seed 1). On the old RTL exactly the runs `errors`, `tx_reset`, `far_end_restart` and `double_reset` failed in every configuration, with the messages below (reduced size; full size and the drop give the same kinds). Icarus on the reduced size gave the same messages.

| fault | case (run) | on the old RTL |
|---|---|---|
| rx reset during an INIT_REQ's decode | `init_req_in_rx_reset` (`far_end_restart`), 50 trials with `rx_rst_n` falling -2 to +8 ns around the INIT_REQ | `ACK(4) names a packet that the far end has not sent since its restart`; `far-end packets 425 to 429 acknowledged but not delivered (rx_rst_n at 2.80 ns)` |
| INIT_ACK held by a stalled packet | `stalled_init_ack` (`double_reset`): our core stalls 1.3 us inside a packet while the far end resets twice | `INIT_ACK(0) left 336.4 ns after the INIT_REQ that it answers, beyond the bound of 18.1 ns` (417 ns at full size), then a packet lost at the far end |
| foreign resets unsynchronized | every run checks that core outputs change only at rising edges of `core_clk_out`; `tx_reset_inside_packet` (`tx_reset`) with `tx_rst_n` 50 ps before an edge and `in_ready` seen through a path 100 ps longer | `core output in_ready changed at 1461.475 ns, between rising edges`; `far end received packet 225 word 1 wrong` |
| cut right after a DATA header | `header_cut` (`errors`) | `error_count rose by 0`; `no NAK(2) within 150 ns` |
| expiry masked by a valid ACK | `timer_under_acks` (`errors`), 12 trials | `10 of 12 replays not within 256 to 272 core cycles` (2 to 10 of 12 across the configurations) |
| replay of a packet in progress not counted | `nak_in_packet` (`errors`) | `packet 13 went out 2 times after NAK(12) with it in progress, but replay_count rose by 0` |

On the mended RTL of 5a35928 all 38 runs of the four configurations pass. Seeds 2 to 12 passed on each configuration during development, and Icarus passed on the reduced and full sizes and the reduced drop.

Each `timer_under_acks` trial catches the old fault in 30 to 45% of trials, depending on clock phase, so the 12 trials make the case fail on the old RTL at every seed tried, not with certainty.

The INIT_ACK turnaround measured in the bench is at most 8.1 ns reduced and 15.0 ns at full size, against the specification's bound of 17.5 and 44.2 ns. The bench does not reach the bound's worst case.

## Message model

The message model of the link protocol note now lets the writing core stall inside a packet for any time. With the old rule (an INIT_ACK waits for the frame boundary, and the far end's quiet time does not wait for an INIT_ACK held behind a stalled packet) it stops with `replay entry freed before the far node stored it` after 176,140 states in 2 s (run `init_ack_behind_stalled_packet`). With the INIT_ACK cutting the frame in progress the model passes, together with a new check that no INIT_ACK reaches an end that is up.

| run | states | time, two threads |
|---|---|---|
| `link_msg` | 5,222,489 | 121 to 139 s (3,277,293 states and 62 to 69 s before the stall was modelled) |
| `link_pipe_rx` | 1,175,304 | 81 to 86 s |
| `link_pipe_tx` | 1,676,520 | 141 to 146 s |

`make -C model mutant` stops every one of the 15 mutants with its listed error. Five start-up mutants also delete the new check, so that they keep stopping with the loss that their traces show, and `retry_before_answer` now stops with `ack beyond the newest replay entry`, a shorter trace of the same fault.

## Tightened constraints and checks

Each was seen to fail on the input that it must refuse, on a reduced start built from the sources before the RTL mends:

| check | bad input | result |
|---|---|---|
| crossing bound, `max_delay_ns` 0.55 reduced (0.72 full) | crossings bounded at the core period | `fail limits/func: set_max_delay: 0.65 (at most 0.55)`; at full size `set_max_delay: 0.8 (at most 0.72)`; the old limits passed both |
| binary pointer bits | `wr_bin[0]` wired into `wr_gray_meta[0]` | `unlisted/func: 1 crossings with no [[crossing]] entry: u_core.u_tx_fifo.wr_bin[0] ...`; the old list passed it |
| core ports timed from `core_clk_out` | the old SDC (budgets from the core clock's mean arrival) | `in_ready` setup at func SS +35.1 ps with the old SDC and -9.2 ps with the new on a layout built for the old; the new limits fail the old SDC in the sdc check (`[0.2334, 0.4284] ns against the pin edge at SS`); the committed case patches the final SDC back to the mean arrival |
| dont-use list in the stage keys | a pattern added to `LINKCTL_DONT_USE` | `make start-frozen-selftest` with the old `run.sh`: `a pattern added to the dont-use list passes the check`; with the new one the changed copy fails |

The core ports were first timed on a generated clock at `core_clk_out`. In the flow's session of both corners that clock took its latency from the slow corner, so the flow repaired false hold misses (runs/linkctl_small-start, runs/linkctl-start). The final form gives the core clock with `core_clk_out` as its reference pin. On one reduced layout the flow's session of both corners then gave the port slacks of signoff's sessions of one corner within 3 ps (output hold at error_count[8] +103.8 ps, input hold +22.6 ps, `in_ready` setup +108.8 ps), and signoff's sdc check passed it as pin timing.

The three signoff cases are `[[fault]]` entries of signoff/linkctl_small.toml; `signoff run signoff/linkctl_small.toml --only faults` gave `PASS faults 3 of 3` in 294 s. CI does not run them.

The registers' mean clock arrival lies 42 ps (SS) and 28 ps (FF) after the `core_clk_out` pin in func mode on that layout, and 62 and 39 ps in lowrate mode. The old constraints left this offset untimed.

## Function checks on the mended RTL

`signoff run signoff/linkctl_small.toml --only design,bench,coverage,mutants,gatesim,crossings,rtl,structure` on the mended sources (5a35928) passed every group. Two mutants survive, the receive buffer's write enable stuck at 1 (as before) and the rx framer's reset synchronizer output stuck at 1, which now survives because the rx FIFO's line half is cleared by `rx_rst_n` itself, so the framer's pushes during an rx reset go nowhere (README, known issues). The bench's reduced workload takes 3,954 core cycles, against 3,504 before the mends: the write pointer's third synchronizer stage lengthens the reduced tx FIFO's pointer round trip, and back-to-back data frames leave every 7 `tx_clk` cycles instead of 6 to 7. A first version with a third stage on both pointers took 4,538 cycles and was changed before any layout was built.
