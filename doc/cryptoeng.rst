cryptoeng
=========

cryptoeng is a pipelined AES-128 encryption engine. Each block arrives with its own 128-bit key, and the engine returns its ciphertext in the order the blocks were accepted. Every round of the cipher is computed in logic: the S-box works in the composite field GF((2^4)^2) with no lookup table, and the round keys are expanded on the fly beside the data, so the block is dense with reconvergent XOR logic.

One parameterized design, ``cryptoeng_top``, holds STAGES round stages. A block enters stage 0 after the initial AddRoundKey and passes through the stages 10 / STAGES times, one round per stage and cycle. STAGES must divide 10, and any other value stops elaboration.

.. list-table::
   :header-rows: 1

   * - top
     - STAGES
     - passes
     - blocks per cycle
     - cells after synthesis
     - use
   * - ``cryptoeng_top``
     - 5
     - 2
     - 1/2
     - 35,438
     - the test block
   * - ``cryptoeng_small``
     - 1
     - 10
     - 1/10
     - 10,409
     - CI

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - the only clock, rising edge
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asserted asynchronously
   * - ``in_valid``
     - in
     - 1
     - a block is offered
   * - ``in_ready``
     - out
     - 1
     - the block is accepted at a rising edge where ``in_valid`` and ``in_ready`` are both high
   * - ``in_key``
     - in
     - 128
     - cipher key of the offered block
   * - ``in_data``
     - in
     - 128
     - plaintext
   * - ``out_valid``
     - out
     - 1
     - a ciphertext is offered
   * - ``out_ready``
     - in
     - 1
     - the ciphertext is taken at a rising edge where ``out_valid`` and ``out_ready`` are both high
   * - ``out_data``
     - out
     - 128
     - ciphertext

Keys, plaintext and ciphertext carry FIPS-197's byte sequence with byte 0 in bits [127:120] and byte 15 in bits [7:0]. The key of FIPS-197's Appendix B is therefore ``in_key = 128'h2b7e151628aed2a6abf7158809cf4f3c``. ``in_ready``, ``out_valid`` and ``out_data`` come straight from registers, so no input reaches an output within a cycle.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - register
     - width
     - reset
     - holds
   * - ``stage_state[i]``
     - 128
     - none
     - the block after AddRoundKey of round pass x STAGES + i
   * - ``stage_key[i]``
     - 128
     - none
     - that round's key
   * - ``stage_valid[i]``
     - 1
     - 0
     - stage i holds a block
   * - ``stage_pass[i]``
     - log2(passes), at least 1
     - 0
     - how many times the block has already gone round the stages
   * - ``out_data``
     - 128
     - none
     - head of the output buffer
   * - ``skid_data``
     - 128
     - none
     - second entry of the output buffer
   * - ``out_valid``, ``skid_valid``
     - 1 each
     - 0
     - the output buffer's entries are full
   * - ``in_ready``
     - 1
     - 0
     - a block offered in this cycle will be taken

An accepted block is XORed with its key (the initial AddRoundKey) and written into stage 0 with that key. The round logic of stage i (``cryptoeng_round``) computes the next round key from the stage's key and the round constant of round pass x STAGES + i + 1, and from the state it computes SubBytes, ShiftRows, MixColumns and AddRoundKey with that new key. The round constant comes from ``stage_pass``, so every stage serves every pass. The last stage leaves MixColumns out on its last pass, which is round 10. A block that leaves the last stage before its last pass goes back into stage 0, and a block on its last pass goes to the output buffer.

Every block carries its own key through the pipeline, so back-to-back blocks may have different keys, and nothing is shared between them.

When the output is not stalled, ``out_valid`` rises 10 cycles after the edge that accepted the block, in every configuration. With STAGES = 10 one block can be accepted in every cycle. With fewer stages, stage 0 takes a returning block in preference to a new one, and ``in_ready`` is low in each cycle in which a block will return to stage 0, so a full pipeline accepts STAGES blocks in every 10 cycles. At 880 ps the full-size engine encrypts 128 bits every 1.76 ns on average, 72.7 Gb/s.

Handshake and stall
-------------------

The output buffer has two entries, ``out_data`` and ``skid_data``. The pipeline advances while the skid entry is empty, and holds every stage register while it is full. That condition is itself a register, so ``out_ready`` reaches only the output buffer and its valid bits, and never the enables of the stage registers (1,280 data registers at full size).

- With ``out_ready`` held high, the skid entry stays empty, the pipeline never stops and ``out_data`` is reloaded in every cycle in which a block completes.
- When ``out_ready`` falls while ``out_data`` is full, the block that completes in that cycle goes into the skid entry, and the pipeline stops at the same edge. Since the decision to run was taken in the cycle before, one block may still complete, and the skid entry is there for it.
- When ``out_data`` is taken, the skid entry moves into it, and the pipeline runs again from the next cycle.
- While ``out_valid`` is high and ``out_ready`` low, ``out_valid`` and ``out_data`` do not change. No block is dropped however long the stall lasts.
- ``in_ready`` is computed one cycle ahead from the next state of the pipeline and the output buffer. It is high only if the pipeline will run and no block will return to stage 0, so an accepted block always has a place.

Clock and reset
---------------

``clk`` drives every register. ``rst_n`` clears the control registers asynchronously (the valid bits, ``stage_pass``, ``in_ready``, ``out_valid`` and ``skid_valid``) through ``u_reset``, a two-stage synchronizer that asserts at once and releases on the second rising edge of ``clk`` after ``rst_n`` rises. Data registers have no reset, because none is read before its valid bit is set.

While ``rst_n`` is low and until the synchronizer releases, ``in_ready`` and ``out_valid`` are low and no block is taken. A reset in mid-stream drops every block in the pipeline and the output buffer. ``in_ready`` rises at the third rising edge of ``clk`` after ``rst_n`` rises, and a block offered in that first ready cycle is accepted and encrypted as any other.

S-box
-----

``cryptoeng_sbox`` computes SubBytes in GF((2^4)^2):

- GF(2^4) is GF(2)[x] / (x^4 + x + 1), in polynomial basis.
- GF(2^8) is GF(2^4)[y] / (y^2 + y + 0xC), and an element a·y + b is held as the byte {a, b}.
- An 8 x 8 bit matrix maps the AES field into the composite field. It sends the AES element 0x02 to 0x34, which is a root of the AES polynomial x^8 + x^4 + x^3 + x + 1 in the composite field, so its column k is 0x34 to the power k.
- The inverse of a·y + b is (a·y + a + b) / (a^2·0xC + a·b + b^2). The GF(2^4) inverse is computed as the product of the argument's 2nd, 4th and 8th powers, so 0 maps to 0.
- The map back to the AES field and SubBytes' affine matrix are folded into one 8 x 8 matrix, followed by the constant 0x63.

Each round stage holds 20 S-boxes, 16 for SubBytes and 4 for the key expansion. The S-box gives the FIPS-197 table for all 256 inputs in a simulation of the module alone. With the flow's synthesis settings, 16 of these S-boxes take 4,655 cells, 291 each, against 9,101 for a case-statement table mapped by the same script.

Size
----

Synthesized by the stock flow's Yosys (``CORNER = WC``, ``ASAP7_USE_VT = LVT RVT SLVT``, ``SYNTH_ARGS = -noabc``, ``ADDER_MAP_FILE`` empty, ``ABC_AREA = 1``), the four legal configurations give:

.. list-table::
   :header-rows: 1

   * - STAGES
     - cells
     - flip-flops
     - buffers
   * - 1
     - 10,409
     - 522
     - 249
   * - 2
     - 17,811
     - 781
     - 348
   * - 5
     - 35,438
     - 1,551
     - 558
   * - 10
     - 76,346
     - 2,831
     - 863

A round stage takes 7,000 to 7,400 cells, 5,800 of them in its S-boxes. The ABC clock target did not change the count of STAGES = 5 between 600, 800 and 880 ps.

The block was planned at about 25,000 cells, and each configuration runs the whole cipher. We chose STAGES = 5:

- STAGES = 10 is three times the plan (76,346 cells) and beyond the 55,000 cells for which the tool is specified.
- STAGES = 5 is 42% over the plan. Its 34,880 logic cells (buffers aside) stay within signoff's size bar of 1.5 times the planned size (37,500).
- STAGES = 2 is 29% under the plan (17,811), and would leave only STAGES = 1 (10,409) for the reduced configuration, three-fifths of its size.
- Of the two sizes nearest the plan, the larger one is the harder test for the tool, which is meant for blocks of up to 55,000 cells, and it keeps the two-pass flow control that every configuration below 10 stages needs.

The reduced configuration takes STAGES = 1, the smallest. Nothing in the RTL was added to reach a size.

Timing
------

The block has one clock, ``clk``, at 880 ps in both configurations, because they share the round logic. The period is the stock flow's limit. In the first full-size trial (800 ps, runs/cryptoeng-start) the repair after the tree stopped at -73.1 ps with every cell on the worst paths already SLVT. The worst path ran from the last stage through its round logic and the recirculation multiplexer into stage 0:

.. list-table::
   :header-rows: 1

   * - part, slow corner, after the tree
     - ps
   * - clock-to-output and 25 cells (S-box, key expansion, MixColumns, AddRoundKey, two multiplexers)
     - 823.8
   * - setup time
     - 9.9
   * - clock uncertainty
     - 20.0
   * - launch clock later than capture clock, after reconvergence pessimism
     - 17.5
   * - shortest period
     - 871.2

880 ps leaves 1% above that, so the flow's repair and power recovery must work to meet it, as the start rules ask.

Port budgets count from the mean arrival of ``clk`` at the registers, as signoff measures them. The outside world takes 30% of the period on each side (264 ps), which leaves 596 ps inside the block after the clock uncertainty:

- Inputs. ``in_data`` and ``in_key`` pass one XOR, the recirculation multiplexer and the stage enable before stage 0. ``out_ready`` drives the output buffer's load enables (256 registers) through a buffer tree. ``in_valid`` feeds the valid bits and ``in_ready``'s next state through a few gates.
- Outputs. ``in_ready``, ``out_valid`` and ``out_data`` are register outputs, so the block's share is the clock-to-output delay and the wire to the port.

Every input has a hold budget of 0, since each is registered within the block. ``rst_n`` is not timed to the clock. It is bounded to one period with ``set_max_delay -ignore_clock_latency`` and has no hold check, because it is released through the synchronizer. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs load 10 fF, and the SDC sets a 250 ps slew limit and derates of 5% early and late.

IR drop
-------

cryptoeng is a flat block with no hierarchy above it in this project, so it takes the whole IR-drop limit of 5% of the supply.

Verification
------------

The testbench ``tb/cryptoeng_tb.sv`` checks every ciphertext against a reference model of the cipher, ``tb/cryptoeng_model.sv``, which shares no code with the RTL. The define ``CRYPTOENG_SMALL`` selects the reduced configuration.

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - ``+test=fips``
     - FIPS-197's published example vectors
   * - ``+test=random``
     - random keys and plaintexts against the model, back-to-back blocks under different keys
   * - ``+test=stall``
     - output stalls of random length, with ``out_valid`` and ``out_data`` held while stalled
   * - ``+test=reset``
     - resets in mid-stream, and a block offered in the first ready cycle after each
   * - ``+test=workload``
     - back-to-back random blocks under random keys with the output always ready, the activity for power
