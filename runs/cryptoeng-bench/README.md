# cryptoeng testbench

The testbench (`tb/cryptoeng_tb.sv`) checks cryptoeng at its ports against a reference model of AES-128 (`tb/cryptoeng_model.sv`). The model works out its S-box from the inverse in GF(2^8) and the affine map of FIPS-197 Section 5.1.1, so it shares no table or field basis with the RTL's composite-field S-box. Every run first compares the model with figures of FIPS-197, Advanced Encryption Standard: the products of Sections 4.2 and 4.2.1, S(0x53) = 0xed from Section 5.1.1, the last round key of Appendix A.1 and the ciphertexts of Appendix B and Appendix C.1.

## Checks

| check | rule |
|---|---|
| scoreboard | every block taken comes out once, in order, equal to the model's ciphertext under its own key (the FIPS run compares with the typed ciphertexts) |
| no extra output | `out_valid` with no block in flight fails |
| latency | `out_valid` within 64 cycles of acceptance, not counting cycles in which the output is stalled |
| stall | while `out_valid` is high and `out_ready` low, `out_valid` and `out_data` hold |
| registered outputs | `in_ready`, `out_valid` and `out_data` do not move between clock edges while the inputs change at the falling edge |
| reset | `in_ready` and `out_valid` are low 10 ps after `rst_n` falls, while it is low and before the third rising edge after it rises, and `in_ready` is high after that edge; blocks in flight never come out |
| first ready cycle | a block kept offered through each reset is taken in the first cycle of `in_ready` and encrypted normally |
| unknowns | `in_ready` and `out_valid` have no X or Z after reset, nor `out_data` while valid |
| progress | a block offered with `out_ready` high is taken within 64 such cycles, and the workload takes at least one block in ten cycles |

The runs are those of the design descriptions:

| run | stimulus |
|---|---|
| `+test=fips` | Appendix B alone, Appendix C.1 alone, then both in turn back to back (22 blocks) |
| `+test=random +seed=1` | 1,000 back-to-back blocks, a new random key on three in four |
| `+test=stall +seed=2` | 600 blocks, 30% input gaps, 35% output stalls, one stall of 128 cycles, offers replaced (15%) or withdrawn (5%) while waiting, then 90% stalls |
| `+test=reset +seed=3` | 500 blocks with six resets: two in mid-stream, one with the output stalled for 192 cycles, one shorter than a cycle between two edges, and two in a row while the synchronizer releases |
| `+test=workload` | back-to-back random blocks under a new random key each, output always ready, for 3,000 cycles |

## Results

Every run passed on the RTL of 97df7dc, in both configurations and both simulators (`make -C tb cryptoeng`), and on Yosys netlists mapped to the kit's RVT cells, simulated in Icarus with the platform's Verilog cell models (`make -C tb cryptoeng-gates-small`, 6,402 cells, and `cryptoeng-gates-full`, 21,636 cells). The random, stall and reset runs also passed with seeds 1 to 240 (random 1 to 40) in Verilator at both sizes. No fault of the RTL was found.

| configuration | simulator | blocks delivered (fips, random, stall, reset, workload) | worst latency |
|---|---|---|---|
| `cryptoeng_small` (one stage) | Verilator | 22, 1,000, 600, 493 (7 dropped by resets), 301 | 12 cycles |
| `cryptoeng_top` (five stages) | Verilator | 22, 1,000, 600, 470 (30 dropped by resets), 1,501 | 12 cycles |

Icarus takes about 3 minutes for every run of the reduced RTL, 4 to 6 minutes for the full RTL, 7.5 minutes for the reduced netlist and 15 minutes for the full netlist. Verilator builds the bench in about 10 s and runs all five in under a second.

signoff's function checks, each in its own output folder:

| check | `cryptoeng_small` | `cryptoeng` |
|---|---|---|
| design | 14 of 14 | 14 of 14 |
| bench | 8 of 8, 3,150 workload cycles | 8 of 8, 3,150 workload cycles |
| coverage | lines 100% (60 of 60), branches 100% (26 of 26) | lines 100% (64 of 64), branches 100% (26 of 26) |
| mutants | 30 of 30; control 19 of 20 | 30 of 30; control 20 of 20 |
| gatesim | 10 of 10: every run on the stock flow's synthesized and final netlists, from three random starts and from all ones | not run |

The first mutant run on the reduced RTL caught 17 of 20 control mutants. Two survivors were gaps in the bench and are now caught:

| mutant | change | caught now by |
|---|---|---|
| 90 | `rtl/cryptoeng_reset_sync.sv:10`, the synchronizer's first stage never reset | `in_ready` must stay low until the third rising edge after `rst_n` rises, which the block's specification gives; before, only the first two edges were checked |
| 101 | `rtl/cryptoeng_top.sv:110`, `recirculate_next` true on a block's last pass | the workload must take at least one block in ten cycles; the mutant takes one in eleven |

Mutant 100, `stage_pass` never reset (`rtl/cryptoeng_top.sv:113`), survives. `stage_pass` is read only with its valid bit, and a block's pass is set to zero when it is taken, so no port can show it.

## Planted bugs

Each check was seen to fail on a bad design. The bugs below were planted one at a time in copies of the RTL (or of the model) outside the repository, and every run was made in Verilator on the reduced configuration, the two marked (Icarus) in Icarus as well, since Verilator has no X.

| bug | edit | failing runs | first error |
|---|---|---|---|
| wrong round constant in round 7 | `round_constant`: `8'h40` to `8'h41` | all five | block 0: out_data 97c797b3..., expected 3925841d... |
| `out_data` moves while stalled | out_data loads while `!skid_valid` | stall, reset | stalled output moved |
| block dropped on a stall | `skid_valid_next = !pop && skid_valid` | stall, reset | block 200: out_data ..., expected ... |
| `out_valid` falls while stalled | `out_valid <= pop ? ... : complete` | stall, reset | stalled output moved: out_valid 0 |
| `in_ready` high in reset | reset value of `in_ready` 1 | all five | in_ready 1 out_valid 0 while rst_n is low |
| no synchronizer | `rst_n_out <= 1'b1` | all five | in_ready 1 before rising edge 3 after reset release |
| first synchronizer stage not reset | `meta` kept in reset | all five | in_ready 1 before rising edge 3 after reset release |
| blocks survive reset (Icarus) | `stage_valid` kept in reset | all five (Verilator: reset) | in_ready x out_valid x after reset |
| `out_valid` not reset (Icarus) | `out_valid` kept in reset | all five (Verilator: reset) | in_ready 0 out_valid x while rst_n is low |
| pipeline runs with the skid entry full | `run = 1'b1` | stall, reset | block 201: out_data ..., expected ... |
| whitening with the previous block's key | `in_data ^ stage_key[0]` | all five | block 1: out_data b6e7f897..., expected 69c4e0d8... |
| a lost cycle between blocks | `in_ready` also needs stage 0 empty | workload | 274 blocks taken in 3004 cycles, fewer than one in 10 |
| model's affine constant 0x62 | `tb/cryptoeng_model.sv` | all five | reference model disagrees with FIPS-197 on 5 figures |

Five rules cannot be broken by a one-line edit of this RTL. They were shown on a behavioural stand-in of the block (a FIFO with the same ports), which passes every run and fails as follows with each bug:

| bug | failing runs | first error |
|---|---|---|
| `in_ready` depends on `out_ready` through logic | stall, reset | in_ready, out_valid or out_data changed between clock edges |
| latency of 70 cycles | all five | block 0 not out 64 cycles after acceptance |
| two blocks swapped | all five | block 11: out_data 3925841d..., expected 69c4e0d8... |
| one block delivered twice | all five | block 9: out_data 3925841d..., expected 69c4e0d8... |
| blocks kept through reset, with the ports reset | reset | out_valid with no block in flight |
| the first block after reset lost | all five | block 0: out_data ..., expected ... |

## A false failure

Seed 23 of the reset run failed at full size with "stalled output moved: out_valid 0" on a correct design. The reset shorter than a cycle fell while the output was stalled, and the process that was meant to clear the hold check on a reset edge did not do so in Verilator. The hold and registered-output checks now compare a count of `rst_n` falls kept by the reset process itself, and skip an interval that a fall crossed (9e4a3f0).

## Not run

signoff's gate simulation ran on the reduced block only, whose netlists came from `make start-cryptoeng-small` (1,336 s on 2 cores); the full-size stock flow was not run. The Yosys netlists of the gate-level targets use RVT cells alone, because the platform's Verilog models cover no other flavour, so they are not the stock flow's netlists.
