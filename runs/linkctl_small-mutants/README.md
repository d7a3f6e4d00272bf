# Mutants on the reduced RTL

`signoff run signoff/linkctl_small.toml --only mutants -j 4` on the reduced RTL of 6be5d93, with its testbench, caught 27 of 30 mutants. Three survived:

| mutant | change | caught now by |
|---|---|---|
| 6 | rtl/linkctl_reset_sync.sv:10, the rx FIFO's write-side synchronizer stage `meta` never reset | `+test=core_reset`: a damaged far-end frame in the first `rx_clk` cycle after a core reset must not be counted, one in the second must |
| 31 | rtl/linkctl_tx_link.sv:188, `frees && replay_active` stuck at 0 | `+test=errors`, phase `ack_beyond_replay`: an ack that covers nearly the whole window arrives while a replay runs, which must skip those packets |
| 11 | rtl/linkctl_ram.sv:14, the receive buffer's write enable stuck at 1 | not caught |

With the two new checks the same command gives:

    PASS  mutants      2 of 2 items passed, 74 s
    all pass 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    control pass 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

Each new check was run on a copy of the RTL with the mutation applied by hand, at both sizes, and failed:

    ERROR 908375: error_count 1 after a damaged frame that started in rx_clk cycle 1 after core reset
    ERROR 2406655: packet 162 sent again, 120 ns after an intact ACK(4)

The replay check also needed a fix to an existing rule. "No packet sent 120 ns after an intact ACK covered it" was timed from the latest intact ACK, and the block's own duplicates draw repeated ACKs that kept restarting that time, so a replay that ignored ACKs never tripped it. It is now timed from the first intact ACK carrying that number. The `errors` run sends 450 packets instead of 300 to fill a whole reduced window.

The `workload` run, which gives the activity for power and for the tool, is unchanged: signoff's activity counts rebuilt on the full-size start's netlist with the old and the new testbench are byte-identical (5,066 cycles), as are the RTL signal changes of the workload at both sizes.

Mutant 11 survives because the memory model returns the old word during a write and each receive-buffer word is read exactly once. The word written at each read is overwritten before it is read again, so no stimulus at the ports shows it. The gate-level simulation check and the coverage check were not run with the new testbench.
