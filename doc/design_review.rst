Design review
=============

The plan was reviewed before design work by working concrete cases through
it: normal operation, limits, errors and mode changes, and the budgets. Only
faults shown with a failing case are listed. A second round of cases was
worked on the plan and the requirements, and the specification's own review
added the rest. Each finding has the test or run that covers it. The last
column says whether that test exists and what it showed at the commit named
in the README's status table.

Severity is high where a key and nonce pair can repeat, a forged or replayed
frame can be accepted, or traffic stops with no counter moving; medium where
frames are lost or corrupted but counted, or a budget is missed.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - P1
     - A core reset alone at full load clears the write pointer of the line
       transmit FIFO while its 150 MHz side keeps reading. With write pointer
       812 and read pointer 312 the port sees 712 entries and resends about
       1.7 KB of sealed frames, repeating key and nonce pairs.
     - high
     - Each link FIFO is reset as a unit. A reset on either side holds both,
       the frame in progress ends with ABORT, and the pointers clear only
       while both sides are held.
     - Top-level scenarios reset_core, reset_tx and reset_rx with the key and
       nonce monitor on.
     - reset_core, reset_tx and reset_rx pass
   * - P2
     - SPI at 24 MHz: CS_n rises 20.8 ns after the last SCK edge and clears
       the pending write before the core's two-flop synchronizer takes it
       (21 to 32 ns after the edge). A key staging word is lost. A reset
       released on SCK also loses the first two command bits.
     - high
     - CS_n resets only the bit counter and the shift register,
       asynchronously. The request toggle and held address and data are
       outside that reset. Writes are at least 16 SCK periods apart.
     - Scenario spi_timing: shortest CS_n hold at just under 25 MHz, the last
       write of each transaction read back, first command right after CS_n
       falls.
     - spi_timing passes
   * - P3
     - A core reset zeroes the send counters. A sender at sequence
       8.2 × 10\ :sup:`9` restarts at 0 and every peer drops it as behind the
       window. Reinstalling the current key would repeat nonces.
     - high
     - Memories keep their contents through a reset, counters are written back
       before a frame carrying the value leaves, and the host sets a counter
       only while both slots are invalid.
     - Scenario reset_core (traffic resumes after a new epoch without loss at
       the peer and without a repeated pair); send counter unit test.
     - send counter unit test passes; reset_core passes without a repeated pair
   * - P4
     - PLL LRC loses lock at full load. The line transmit FIFO holds about 15
       whole 256-byte frames, which are flushed, while only the partial frame
       is counted.
     - medium
     - A flush counts the frames lost from gray-coded counts of frames written
       and taken.
     - Scenario reset_tx: drop counters balance against frames sent.
     - reset_tx passes with every lost frame counted
   * - P5
     - The transmit ports append the CRC after their FIFO. An upset in the
       host transmit FIFO changes an opened frame after its tag check, and the
       host accepts it with a good CRC. An uncorrectable hold-buffer word found
       mid-frame cannot end the frame as bad.
     - medium
     - The CRC is generated on the core side and passes through the FIFO. An
       error after a frame has started makes the port send the inverted CRC,
       and the engine counts it.
     - Injected FIFO and hold-buffer errors, frame dropped by the partner and
       counted.
     - no test yet: the testbench has no error-injection access to block RAM; unit self-checks only
   * - P6
     - A 13,000-byte host frame, or two frames merged by a lost end code,
       fills the 12 KB seal store before its end. It can never leave, XOFF
       stays on and the host link stops with no counter moving.
     - medium
     - Every receive path cuts a frame at its limit (4,096 bytes host side,
       4,136 line side), ends it bad and counts it.
     - Scenario oversize on both links, followed by normal traffic.
     - oversize passes
   * - P7
     - A 60-byte host frame with IPv4 total length 40 carries 6 bytes of
       padding. Sealing everything after the UDP header puts 6 tag bytes
       outside the datagram, and the receiver drops a normal short frame.
     - medium
     - Only the IPv4 datagram is sealed, by its total length, and the padding
       is discarded.
     - Scenarios seal_sizes and min_frames.
     - seal_sizes and min_frames pass
   * - P8
     - A mask on the IPv4 addresses only matches a TCP segment with action
       seal. The port and length rewrites land inside the TCP header, and the
       receiver never opens the frame.
     - medium
     - Only UDP is sealed. A seal action on another protocol drops the frame
       and counts it.
     - Scenario classify.
     - classify passes
   * - P9
     - After a core reset every frame takes a default action while the host
       reloads its configuration. With defaults of clear, sealed flows leave
       unsealed.
     - medium
     - Every default and miss action resets to drop.
     - Scenario table_reload: both miss defaults set to clear, a core
       reset, then every row of the flows in use removed and written again
       three times under traffic before any epoch is installed, and after
       the new epochs the clear host row and a sealed open row six times
       each, with a sealed flow placed behind each of them in its second
       row. The model sees no table write, so a frame of a reloaded flow
       may only go missing, and the frames missing must equal what the miss
       and receive-policy counters gained over the model.
     - table_reload passes at 0210b2d with the review scenarios: no clear
       frame on a sealed flow, and the 14, 10, 20 and 18 frames that the
       four reloads dropped are each counted once. With the rows written
       back as clear (``+plant=table_reload``) it fails on the sealed flows
       leaving in clear, as it must
   * - P10
     - Epoch state for 1,024 groups in flip-flops needs two 1,024-to-1 read
       multiplexers of 4 and 2 bits, over 3,000 LUTs in a unit budgeted at
       1,500.
     - medium
     - Epoch state in one 1,024 × 18 true dual-port block, scrubbed in 1,024
       cycles after reset.
     - Out-of-context utilization of key_epoch.
     - run: key_epoch 1,752 LUTs against 1,500, 50 blocks (runs/ooc/state_key_fetch.txt)
   * - P11
     - The floorplan assumed block-RAM columns. The device has four block-RAM
       rows with 64 blocks in the left third, and the left end needed 62
       blocks, 78 after the upgrade.
     - medium
     - Floorplan by block-RAM row groups, the replay tracker in the right
       groups beside the open pipeline.
     - Full-device place and route of both images.
     - open: the floorplan is in flow/floorplan_w64.py and flow/floorplan_w128.py, one per image (doc/microarchitecture.rst, Floorplan), and the S-box block RAMs stay in their cipher's band; the shipping image routes with it and meets every clock on all four seeds of ``make pnr-seeds`` (run 14), and the window-128 image routes with it on one seed (run 15)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - S1
     - The sender identifier has no home, reset value or lock. Engines A and
       B are both reset with group G's counters at 1,000 and 5,000, the host
       installs a new key on both, and both seal as sender 0. At 5,001 A
       repeats B's nonce. A testbench that watches one engine passes.
     - high
     - The identifier is a core register that no reset touches, written as one
       48-bit update only while every slot is invalid, and transmit cannot be
       enabled until it has been written since configuration.
     - Scenario sender_id; the message model's two senders with resets.
     - sender_id passes; the message model's two senders pass and the zeroed-counter variant fails as it must
   * - S2
     - Core flops reset asynchronously while the memories behind them must
       keep their contents. Reset falls just before the edge that writes
       group 5's counter (500); the address flops clear while the write enable
       is still high, and group 1 (at 1,000,000) takes 500 with valid check
       bits. Static timing and RTL simulation see nothing.
     - high
     - Core and transmit domain resets are asserted and released synchronously,
       memory address and data registers have no reset, and write enables are
       gated by the synchronized reset.
     - Structural check of the synthesized netlist: no asynchronous set or
       reset on any flip-flop of the core domain.
     - check_resets.py runs in CI on the synthesized netlist
   * - S3
     - A replay entry is not tied to its sender. Sender A used entry 7 up to
       5,000; the host reinitialises entry 7 for sender B in the same group
       and epoch. A's old frame 5,000 is replayed, its tag passes, the group
       matches, 5,000 is above the new mark and the duplicate is delivered,
       after which B's frames are dropped.
     - high
     - The entry stores the sender identifier, compared with the nonce's. The
       entry grows to 192 bits (48 blocks), 256 bits (64 blocks) after the
       upgrade, 147 and 163 blocks of 208 in all.
     - Case tests/cases/replay_entry_reuse, replay tracker unit test, message
       model with entry reuse.
     - case and unit test pass at both windows; the untied-entry model variant fails as it must
   * - S4
     - The UDP length is not authenticated. One bit turns a sealed UDP length
       of 148 into 132, the MAC recomputes the link CRC, the tag still passes,
       and the host gets UDP length 92 for 100 payload bytes.
     - high
     - The sealed UDP length is part of the AAD (39 bytes, three blocks). A
       sealed frame whose UDP checksum is not zero, or whose UDP length does
       not match the IPv4 payload length, is dropped as a bad header.
     - Scenario bit_flips with the link CRC recomputed after each header flip.
     - bit_flips passes
   * - S5
     - Writes refused during the 1,024-cycle scrub after a core reset are lost
       silently. The host loads a key row just after reset, the first words
       are refused and the rest accepted, and the commit installs a key that
       no peer has.
     - high
     - A sticky write-refused flag in the SPI status byte and in ERROR, and
       INSTALL refused unless all twelve staging words were written since the
       last reset or INSTALL.
     - Scenario spi_timing and reset_core (writes during the scrub).
       Scenario staging, through SPI: INSTALL with each of the twelve
       staging words missing in turn, twice, then with the missing word
       written, and frames both ways under each new row (the line frames
       sealed by a peer given the key directly); INSTALL right after an
       accepted one, after a slot refusal, with eleven words written after
       a core reset, and for a row loaded while the scrub refuses its first
       writes.
     - spi_timing passes. staging passes at 0210b2d with the review
       scenarios: every INSTALL short of a word is refused with ERROR[1]
       alone and leaves the slot invalid, the eleven words stay written,
       words from before a core reset do not count, and the row loaded
       during the scrub is refused with ERROR[0] and ERROR[1]. With word 7
       written before its INSTALL (``+plant=staging``) it fails, as it must
   * - S6
     - A 60-byte host frame with 4 payload bytes seals to 86 bytes and opens
       to 46 bytes, below the Ethernet minimum, and an ASIC that discards
       runts loses every short message after the engine counted it accepted.
     - medium
     - Opened frames are padded with zeros to 60 bytes.
     - Scenario min_frames, with the model padding too.
     - min_frames passes

Specification review
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - With XOFF acting between frames, a receiver must absorb a whole 4,136-byte
       frame after asserting it, more than the 4 KB receive FIFO, and the
       round trip adds to it.
     - medium
     - XOFF acts on words, inside frames too, within 32 words of reaching the
       partner. The round trip is 96 words (384 bytes), so 1 KB of free space
       at the XOFF threshold is enough.
     - Scenario xoff under full load on both links.
     - xoff passes
   * - R2
     - If lock status travels only in normal words, two ends that both train
       never learn that the other has locked and train forever.
     - high
     - Training words carry the sender's lock status (bit s), and normal words
       imply it.
     - Scenario smoke (training from reset) and lost_clock.
     - smoke and lost_clock pass
   * - R3
     - A transmit domain held in reset sends nothing in its last frame's place,
       so the partner joins the cut frame to the next one and loses both.
     - medium
     - The link has an ABORT code, which the transmitter sends to end a cut
       frame.
     - Scenario reset_tx.
     - reset_tx passes
   * - R4
     - Store and forward ahead of the open cipher takes 5.5 µs after the last
       bit of a 4 KB frame before the first bit can leave, past the 2 µs limit.
     - medium
     - The open pipeline decrypts as the frame arrives and writes the hold
       buffer cut-through, releasing the frame at its verdict.
     - Latency measurement at 4 KB in the top-level testbench.
     - run: longest seal 1,108 ns and open 1,235 ns in the top-level scenarios
   * - R5
     - A frame that fails several checks could be counted by each, and the
       counters would no longer balance against frames sent.
     - medium
     - One drop precedence, and exactly one counter per dropped frame.
     - Counter scoreboard of every scenario against the model.
     - every passing scenario balances its counters against the model
   * - R6
     - A port that unlocks enters training with an M word, which a receiver
       in normal operation reads as LAST4, so every retrain can count an abort
       at both ends.
     - low
     - A transmitter always enters training with a T word.
     - Link unit tests host and line training_entry (every entry into
       training after reset, 12 short retrainings and a lost forwarded
       clock, 16 entries per port) and the top-level lost_clock scenario.
     - fixed: the transmitter restarts its training cycle at T on every entry; training_entry fails on the earlier port (4 and 2 of 16 entries began with M) and passes now, 16 of 16
   * - R7
     - With a core that stalls 2 cycles between frames and hashes an empty
       slot per frame, sealing a 256-byte frame takes 48.0 cycles against the
       47.5 that the line needs. A burst of short frames also starves GHASH,
       because a command was taken only when GHASH had started the frame two
       ahead, and a frame's first ciphertext block reaches GHASH about 53
       cycles after its command (1,697 cycles against 1,666).
     - medium
     - Accept the next command while the previous frame's counter blocks are
       issued, and drop the empty GHASH slot. Hold the hash subkey, AAD and
       length of four frames ahead of GHASH, so that commands are taken five
       frames ahead, and give the hash sum to the tag in the cycle it is done.
     - Cipher unit tests back_to_back, burst and sustained rate, and
       gcm_seal_pipe_line_rate (seal pipeline on back-to-back 256-byte
       frames, fetches at their longest allowed response).
     - fixed: burst 1,649 cycles against 1,666; seal pipeline 46.0 cycles a frame against 47.5 (48.0 before)
   * - R8
     - The whole engine packs to 99 % of the device's logic cells (82,966 of
       83,640), against the requirements' estimate of 65,100 LUTs, so it
       cannot be expected to route and close.
     - high
     - Reduce the cipher cores (26,500 LUT4 each against 24,000) and the link
       ports (about 3,050 each against 1,000).
     - Full-device packing and place and route.
     - fixed for the shipping image: it packs to 85 % of the logic cells at 7ad811f, and ``make pnr-seeds`` meets every clock, setup and hold, on all four seeds (core 97.80 to 100.62 MHz against 93.76, run 14, runs/pnr/run14.md); the window-128 image (88 %) routes on seed 2 of d46b83f in 17,994 s with every clock met in nextpnr's report (run 15)
   * - R9
     - After a core reset with traffic on both links, once the links relock
       in about 50 µs, one host-to-line frame is neither delivered nor
       counted (42 offered, 19 delivered, 22 counted), so the counters no
       longer balance against frames sent.
     - medium
     - Frames that a core reset discards between the receive and transmit
       FIFOs are counted as flushed, by the receive port they came from, or
       by the transmit port once they were counted as forwarded or taken by
       it. Decoder drops during a flush count as flushed, and drops and cuts
       counted in the 150 MHz domains are no longer discarded by a core
       reset.
     - Scenario reset_core. Sign-off scenarios reset_sweep_min and
       reset_sweep_256: a core reset alone (the core PLL losing lock) at
       every core cycle from 0 to 23 after the first word of a 60-byte
       frame each way, then every 8 cycles, and every 10 cycles for
       256-byte frames, until three resets running miss both frames. Each
       reset is followed by a new epoch and frames both ways that must come
       out as the model gives them and move the forwarded counters exactly
       as the model's, and the drop counters must balance against the
       frames offered. The board reset is not swept, because the testbench
       places it only where no frame edge is near.
     - fixed: reset_core passes. At 0210b2d with the review scenarios
       reset_sweep_min passes over 44 resets (cycles 0 to 176, the frames
       come through from cycle 160) with 39 and 26 frames lost to the
       resets and counted, and reset_sweep_256 over 25 resets (cycles 0 to
       240, through from 220) with 22 and 21. A frame after the reset that
       the model is told was dropped (``+plant=reset_sweep``) fails both
       checks, as it must

Block-RAM S-box review
----------------------

Moving the state S-boxes of rounds 1 to 7 into block RAM, and dropping the
read-during-write bypass of the memories whose reads never meet their
writes, changes the block-RAM budget, so the change was reviewed the same
way before it was routed. The reads and writes of every memory given
``NO_RW_CHECK`` were worked through from the RTL (enables, scrub, skips,
wrap-around, resets), and a block-RAM round was compared with a logic round
over 399,979 random cycles with resets. No case broke either. The findings
are these.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - B1
     - With the S-box blocks placed freely, seed 1 puts the seal cipher's 28
       blocks in rows 22, 46 and 70, and the four blocks of seal round 1 at
       columns 6, 55, 58 and 105. The longest block output net spans 82
       tiles, across the open cipher's band.
     - low
     - Each cipher's S-box blocks stay in the cipher's own band (row 22 for
       the seal cipher, rows 70 and 82 for the open cipher).
     - Full-device placement, block rows per cipher from the placement list.
     - fixed: in run 5g all 28 seal S-box blocks lie in row 22 and the open cipher's in rows 70 and 82 (runs/pnr/run5.md); since 7308069 they are pinned, the open cipher's in row 82, and the design routes (run 7q, runs/pnr/run7.md)
   * - B2
     - Both images use 208 of 208 blocks. The replay tracker fits in 44
       blocks (60 at window 128) only because synthesis trims its
       constant-zero padding columns, so four more used bits would need a
       block that does not exist. Against the requirements' table the cipher
       pipelines use 64 blocks (12 each estimated) and the total is 208
       against 132 (148 after the upgrade).
     - low
     - Recorded. Rounds can return to logic one at a time (four blocks and
       about 625 LUT4 each) if a later change needs blocks.
     - Packing of both images (``make pack``, ``WINDOW=128``).
     - recorded in the README's known issues
   * - B3
     - The upgrade returns four cipher rounds to logic (rounds 6 and 7 of
       each cipher until d46b83f, rounds 4 to 7 of the seal cipher since),
       so it costs over 3,000 LUT4 (3,105 at d46b83f, 3.7 % of the device)
       instead of the 996 that the wider window cost alone.
     - low
     - Recorded. The window-128 image packs to 74,401 logic cells (88 %)
       at d46b83f.
     - Place and route of the window-128 image.
     - open: routed at 4acc7ba (run 8w, 72,535 logic cells or 86 %, router1 in 6,451 s), core 75.87 MHz and both receive SCLKs failing (runs/pnr/run8.md); routed again at d46b83f on seed 2 in 17,994 s with every clock met in nextpnr's report, core 97.89 MHz (run 15, runs/pnr/run15.md); hold and crossings not checked
   * - B4
     - The gate-level block-RAM model started every block unknown under its
       unknown power-up, so an S-box ROM read as xx, although configuration
       always loads it.
     - low
     - A block with any INITVAL bit set keeps its contents under the unknown
       power-up, and only its output latches start unknown.
     - tests/gate/sbox_rom_check.sh in both power-up modes.
     - fixed: both modes pass, the earlier model fails the unknown mode
   * - B5
     - A read meeting a write in a ``NO_RW_CHECK`` memory was reported with
       ``$error``, which Icarus prints without stopping.
     - low
     - ``$fatal``.
     - The top-level scenarios and unit tests in Verilator.
     - fixed
   * - B6
     - Synthesis already omits the bypass where it can show the enables
       exclusive, so ``NO_RW_CHECK`` saves logic only in the hold buffer and
       the seal store (about 317 LUT4 and 535 flip-flops in all).
     - low
     - The ``ram_sdp`` comment says so. The other memories keep the flag for
       its simulation check.
     - Synthesis of each unit with and without the flag.
     - fixed (comment)

GHASH loop review
-----------------

The GHASH digit bits became LUT4 and PFUMX instances, and the block input
lost its handshake gate in exchange for a rule that gcm_core keeps
``blk_data`` at zero while ``blk_valid`` is low (49f4d52). The change was
worked through case by case after it was committed. Both LUT4 tables and the
PFUMX polarity were checked over all 32 input combinations against the RTL
expressions. The old and new ghash_core ran side by side over 200,000
random cycles with resets, once keeping the rule and once with random data
and controls in every cycle where the block is not used, with no mismatch,
and a third run that breaks the rule mismatched, as it should. The register
clear in gcm_core was proven to keep ``blk_data`` at zero while no block
waits (SBY, smtbmc z3, k-induction on the lines taken from gcm_core), and
the proof fails without the clear. These benches and the proof are not
committed. No case broke the change.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - G1
     - A wrong table in one of the LUT4 pairs of the six folded digit bits
       would be caught only by the gate-against-RTL check, which counted the
       58 plain digit LUT4s and the PFUMXs but not the pairs.
     - low
     - The check counts the pairs as well (8b1b016).
     - Unit check ghash_lut, and broken copies of each table, which it
       fails.
     - fixed; the LUT4 digits went with the two-accumulator GHASH, whose
       netlist the unit check ghash_gate compares with its RTL

Timing-closure review
---------------------

The first full-device routes missed the core clock by a third, so the plan
gained timing-closure rules: every memory read through the block's output
register with SECDED correction in its own cycle, registered unit
boundaries with extra stages on the buses that cross the die, events
counted beside their source, replicated high-fan-out controls, and GHASH in
two accumulators. The rules were worked through on concrete cases before the
RTL changed, and each case below names the test that now covers it. Cases
that held: the two-accumulator algebra for every block count from 2 up (4,
15 and 258 blocks), the GHASH rate at 256-byte line frames, the latency
with the added stages, a key roll under full load against the SPI write
spacing, and statistics reads through the longer register bus.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - T1
     - The extra read cycle uses up the spacing that protected the counter
       and replay read-modify-writes. A 60-byte host frame leaves the seal
       store in 8 cycles, so a fetch running ahead lets the next frame of
       group 5 read counter N before N + 1 is written, and both frames are
       sealed under one key with N. A replay check that waits one cycle
       behind a host key-row write brings two checks of one source 10 cycles
       apart, and the second writes back a window that admits sequence 100
       again.
     - high
     - A request is taken only in the cycle after the write of the
       operation in flight (a stall, no forwarding), and a waiting frame
       request goes ahead of a waiting host command. The counters already
       corrected in a cycle of their own after the output register, so
       their read-modify-write did not grow (6 edges for a counter, 8 for a
       replay entry).
     - Pipeline model with the real read path (``make model``: 190,680 and
       414,977 states, no error; the variants without the stall and with a
       stall one cycle short fail), unit cases counter_update_in_flight and
       replay_close_checks, and the top-level scenario min_back_to_back
       (minimum frames back to back both ways, a key-row write between two
       frames of one source, key and nonce monitor on).
     - fixed
   * - T2
     - Event counts kept beside their source and added later are lost if a
       core reset clears them (three tag failures read as none), and a read
       right after the last frame returns 0 against the model's 1 if no
       bound is set.
     - medium
     - The counts wait in tallies beside their source that a core reset
       does not clear, and each reaches its register within 22 core cycles
       (235 ns), which doc/interface.rst gives as the read lag. The tallies
       send nothing while the reset is held.
     - Top-level scenario reset_core_alone (a core reset alone in
       mid-traffic with drops pending, then every counter read back against
       the model). Scenario read_lag: each counter's event forced on its
       unit's event output for one core cycle at every phase of the unit's
       tally, and likewise each flush count and every corrected-ECC source,
       then the counter read through a request forced onto the register
       bus 21 and 22 cycles later. A read at the bound that misses the
       event fails, and so does a run in which no read a cycle short of the
       bound misses it, because the bound would then not be tight.
     - fixed. read_lag passes at 0210b2d with the review scenarios: 511 of
       511 reads 22 cycles after the event see it, and 19 of 511 miss it at
       21 cycles, each the one phase of an open-tally counter in which the
       event just misses the tally's pointer. With the bound set to 21
       (``+lag_bound=21``) it fails on those 19 reads, and with 23 on the
       tightness check, as it must
   * - T3
     - Two accumulators shorten the loop but not the nets that stop
       router2: each of the 64 digit nets still drives 128 AND terms and
       each of the 128 H nets 64.
     - medium
     - Digit and operand registers in copies of at most 32 loads, which the
       register inside the loop allows (eight digit copies).
     - Unit check ghash_gate counts the loads of every copy (largest 16,
       was 33). Router2's congestion map on the bea28d8 netlist (run 9r,
       seed 1, flow/congestion_by_unit.py): at iteration 14 the two GHASH
       units hold 13.9 % of the placed cells (17,604 of 126,253) and 18.0 %
       of the overuse (6,322 of 35,114), 17.7 % at iteration 6; per cell
       0.43 and 0.29 against 0.29 and 0.19 for the open and seal rounds.
       GHASH is more congested than the average cell, not the main cause.
     - fixed (fan-out); heat map run 9r
   * - T4
     - A 15-block frame puts its length block into the first accumulator,
       whose product returns four cycles later. If the next frame's first
       block also starts in the first accumulator two cycles later, one of
       the two tags is wrong.
     - low
     - The accumulators keep alternating across frames, so after an odd
       block count the next frame starts in the other accumulator with its
       feedback forced to zero, in the next slot (doc/specification.rst,
       GHASH).
     - gcm unit test odd_even_line_rate (174- and 190-byte frames in turn,
       tags against the model, both directions) and every_block_count (4 to
       258 blocks); a simulation check stops a block that enters an
       accumulator whose product is still in the tree.
     - fixed
   * - T5
     - The memory and resource tables added up to 203 and 211 blocks
       against the 208 built, and left out the keystream buffers and delay
       lines.
     - low
     - Tables corrected to the 208 built.
     - Utilization of each full-device run (208 of 208, runs/pnr/run8.md).
     - fixed
   * - T6
     - The per-group statistics increments crossed the die through three
       stages that cleared on the core reset, while the seal and open pipes
       still ran for a cycle after it. An increment raised in the last three
       cycles before a reset was lost, and the group's statistic then read
       one below the sealed or opened counter.
     - low
     - The increments travel through stages without a reset, like the
       event tallies, because the statistics queue takes them during the
       reset.
     - Unit test statistics_reset (tests/unit/top): increments 0 to 8 cycles
       before a core reset are all counted, and the reset-cleared stages lose
       three, as they must.
     - fixed

Fan-out and sign-off round
--------------------------

The replicated controls of the timing-closure rules were carried into the
link ports, the open pipe and the seal side's cipher core, and the sign-off
checks were run again from a clean checkout. Six faults came out of that
work, two in the design and four in the project's own checks, testbench and
documents. A seventh row is a weakness of a later change to the receive
training, found by reading it and fixed since.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - U1
     - In the link receive core, the first entry of a dropped frame that
       finished in the cycle when the previous good frame's last beat was
       sent left that beat in the held stage, so it was sent again. The top
       level cannot reach it today, because drop_frames rises only with a
       core reset, which also resets the core.
     - medium
     - A sent beat leaves the held stage whatever the entry stage does,
       unless a new beat replaces it in the same cycle.
     - Unit bench rx_core_tb (tests/unit/link): good, aborted and dropped
       frames back to back with stalls and a random sweep of 3,000 frames;
       it failed on 192 of 288 triples before the fix and passes after it.
     - fixed
   * - U2
     - The four-state run counted an unread flip-flop bit as an unknown
       control net, because Yosys now writes such a bit as an item of a
       concatenation, which the filter for bits tied to x did not parse.
     - low
     - tests/gate/constant_x.py reads concatenations and stops on an x
       item that it cannot place.
     - make fourstate on the 0210b2d netlist: 269 signals known after
       reset; the script fails on a tied bit with a load and on an
       assignment it cannot take apart.
     - fixed
   * - U3
     - The documents said irq_n is low from configuration until the core
       PLL locks. Its register's set/reset value is 1, which an ECP5
       flip-flop takes at the end of configuration, so the pin is high.
     - low
     - The RTL gives irq_n an initial value of 1, and the documents state
       the device behaviour as an assumption.
     - The testbench fails if irq_n is not high before the first core clock
       edge (seen failing with the initial value 0).
     - fixed
   * - U4
     - In the link receive decoder, a flush hold that arrived with a frame's
       CRC or ABORT word took the frame state into the discard on that word.
       The discard then waited for the next stop word, so the next frame was
       swallowed without a count. A core reset at offsets 7, 13 and 14 of a
       minimum frame lost one seal and two open frames this way once the
       open pipe's added stages had moved the timeline onto it.
     - medium
     - A stop word ends the frame even when the hold comes with it; the
       flush counts that frame.
     - Sign-off scenario reset_sweep_min: failed from a1911d0 to 91c8770
       with 12 errors, passes at 1ec934e, as does reset_sweep_256; the link
       unit tests pass (36 results).
     - fixed
   * - U5
     - The scenario read_lag forces unit event outputs through the RTL
       hierarchy. The netlist testbench compiles every scenario, and those
       names are not in the netlist, so `make gatesim` stopped at its build
       in the release run of 76776d8.
     - low
     - At gate level read_lag is compiled as a task that fails by name.
     - The smoke scenario passes on the 76776d8 release netlist with the
       testbench of 8ae384d (runs/signoff/gatesim.txt).
     - fixed
   * - U6
     - The registered flag copies of the fan-out changes had no check that
       each copy follows its master, so one copy loaded from a wrong term
       could leave one slice of a wide word stale without a failing test.
     - low
     - tb/copy_checks.sv binds a checker to every module with copies (21
       kinds, 88 instances at the top level) and fails the run if a bind
       is lost. Groups compared only with their own copy 0 cannot see a
       fault on the line that all copies share.
     - Every top-level and unit run; five planted faults in the mutation
       table, and one planted fault per group seen failing by hand.
     - fixed
   * - U7
     - The receive training keeps its state as thirteen one-hot flags since
       23f1e1d. An upset that clears every flag or sets two leaves the
       sequence stuck or in two states until the receiver is reset, where
       the encoded state it replaced fell back to S_LOAD from its unused
       codes.
     - low
     - A state that is not one-hot restarts the sequence from S_LOAD three
       cycles later, and the lock flag follows S_LOCKED, so the receiver
       unlocks and both ends train again without a domain reset (7ad811f).
       The check is registered in two steps on groups of four flags, to
       keep the 150 MHz logic within five LUT levels.
     - Link unit tests link_host_upset and link_line_upset: eight planted
       states on each side, locked and idle, S_LOCKED with a second flag,
       inside a partner frame (ended bad and counted as one receive abort)
       and four during training. S_LOAD follows after 3 cycles, the lock falls
       within 4, and the port locks again. Seen failing with the fall-back
       removed, with a sticky lock flag and with a check of the empty state
       only.
     - fixed

Field-upgrade review
--------------------

The plan's field-upgrade section was worked through with the rest of the
design as context: the replay memory at window 128, the block count, the
seal cipher with four rounds back in logic, the read-modify-write against
the 256-byte frame budget, latency, the window's edges, key roll, a lost
clock, mixed images in one network and image detection through CONFIG all
held. Four cases failed. V2 was fixed in release 1.0. V1 and V3 now have
their top-level scenarios, run on the design as it stands, and V4 its check
on every upgrade seed that make release routes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - V1
     - A configuration into either image clears every counter, window and
       key. If the upgrade sealed group 7 under key K up to 8.2 × 10^9, fails,
       and the board boots the shipping image, a host that installs K again
       reseals used sequence numbers from a counter at zero. A 64-packet
       window copied into the upgrade leaves bitmap bits 64 to 127 clear, so
       a frame that was 70 behind when delivered is accepted again.
     - high
     - The specification (After a configuration) and doc/interface.rst
       (Host sequence after a configuration) give the host's rules: fresh
       keys, or each counter set to at least the highest value used under a
       reinstalled key; each peer's entry initialized with a mark of that
       peer's highest sequence number plus the window, since INIT sets only
       the mark's own bit and a bitmap cannot be written; peers re-initialize
       their entries for this sender. The engine cannot check key freshness,
       and says so.
     - Top-level scenario images (make test-images, and in CI): shipping
       image, upgrade and fallback as three simulations of their own builds,
       every memory at zero in each, with the key and nonce monitor, the
       accepted frames, the keys and the counters carried in a checked state
       file. A reinstalled key with its counter raised repeats no nonce, and
       frames replayed byte for byte from earlier images are dropped (8 and 18
       under the reinstalled key, 3 and 6 under the new one). Seen failing
       with the counter left at zero, the mark at the highest number plus 0
       (a frame 70 behind accepted again, the case above) or plus 64 in the
       upgrade, and a missing, changed or cut state file. Bits 64 to 127 of a
       carried window are never set, because no command writes a bitmap; the
       scenario keeps the mark rule instead.
     - fixed by the host's rules; the bitmap cannot be carried
   * - V2
     - The plan said resets are asserted asynchronously. A reset between the
       copies of a row's write strobe would write the high-water mark and not
       the bitmap word, or a counter's data block and not its check block,
       leaving valid SECDED words that readmit a used sequence number.
     - high (none in the design as built)
     - The core sees its reset synchronously, and the replay tracker, the
       send counters and the key store each write a row with one enable in
       one cycle, gated by that reset.
     - State-unit cases replay_reset_cut, counter_reset_cut and
       epoch_reset_cut: the core reset at every edge from one before the
       request to two after the write, each row read back whole (old up to
       the write edge, new after it) with no ECC event. Seen failing with
       one block of a row left ungated and with the state copies gated a
       cycle late.
     - fixed
   * - V3
     - The window counts per-group sequence numbers. A sender that seals
       group G to receivers A and B in turn gives A every second number, so
       a frame 64 of A's packets late is 128 numbers behind and is dropped.
     - medium
     - The specification (Replay window) states the window in sequence
       numbers with its reach in packets (127, 63 and 31 at one, two and
       four receivers in turn), and the README lists it.
     - Top-level scenario split_sender, at both windows (test-top,
       test-top-w128 and in CI at 128): the engine gets every second number
       of a sender and a second receiver the others. At 128 it accepts a
       frame 126 numbers (63 of its own packets) behind and drops one 128
       numbers (64 packets) behind; duplicates are dropped and counted. Seen
       failing when frames 128 behind are expected to be accepted.
     - documented; limit of the requirement's wording (known issue 33)
   * - V4
     - The pin and clock check compared the upgrade with a rebuild of the
       shipping image from the same files. With shared floorplan files, a
       move for the upgrade changed the shipping image too, and a change in
       the LPF would pass the check.
     - low
     - flow/floorplan_w64.py and flow/floorplan_w128.py, one per image.
       release/shipping-1.3, release/shipping-1.2, release/shipping-1.1 and
       release/shipping-1.0 hold each shipping release's netlist and bitstream digests and its
       I/O and clock census, written by flow/identity.py.
     - make identity-check against release/shipping-1.3, and make
       identity-selftest, which plants LVCMOS25 on one LVDS pad and passes
       only when the check names it. make identity-pins compares the census
       alone: the routed window-128 image of d46b83f, seed 2, passes it
       against release 1.0; no upgrade image has been routed against a
       later release. make release runs it on every upgrade seed.
     - fixed; upgrade seeds other than 2 not yet routed
