Transport-security engine microarchitecture
===========================================

The core runs at 93.75 MHz on a 64-bit stream bus. The seal direction is
host link port, seal classifier and seal store, seal pipeline with its
cipher, line link port. The open direction is line link port, open pipeline
with its classifier and cipher, hold buffer, host link port. The key store
and epoch state, send counters, replay tracker, statistics and register bus
are shared. This document fixes the boundaries between those units, so that
each can be built and tested alone.

Stream bus
----------

Every frame stream inside the core uses the same signals, named with a
prefix.

============== ===== ===========================================================
Signal         Width Meaning
============== ===== ===========================================================
``p_valid``    1     a beat is offered
``p_ready``    1     the beat is taken when valid and ready are both high
``p_data``     64    frame bytes, byte 0 of the beat at [7:0]
``p_last``     1     last beat of the frame
``p_bytes``    4     bytes valid in the beat, 1 to 8; 8 unless last
``p_error``    1     with last: the frame is bad and must be discarded (receive
                     side) or aborted (transmit side)
============== ===== ===========================================================

Beat *j* of a frame holds frame bytes 8\ *j* to 8\ *j* + 7. Bytes past
``p_bytes`` in a last beat are zero. ``p_valid`` may not fall before the
beat is taken, and the beat may not change while it waits.

Every byte string on a port (keys, H, nonce, AAD, tag) is little-endian,
byte *i* at ``[8i+7:8i]``.

Resets
------

Every core unit takes ``clk`` and a synchronous, active-high ``rst``. During
``rst`` and in the cycle after it every ready and valid output is low.
Memory write enables are gated by ``rst``, and memory address and data
registers have no reset.

Events
------

Units report drops and counted events on an event channel, ``ev_valid`` and
``ev_index[6:0]`` (a counter index of ``tse_pkg``), one event per cycle. A
unit that can raise two in one cycle has two channels. Link ports report
flushes with a count, ``ev_flush_valid`` and ``ev_flush_frames[11:0]``.

The top level counts every unit's events in an event tally placed beside
the unit (``rtl/top/event_tally.sv``). A tally keeps a small pending count for
each counter that its unit can name, and a pointer visits one of them per
cycle and sends its count to the register bus as one addition, so no event
net crosses the die. The open tally takes both open channels and so replaces
the queue that used to merge them. Tallies are not cleared by a core reset,
because the frames that they count have already been decided, and they send
nothing while the reset is held. The counters gate their writes with the
reset delayed by the stages in between, so an addition on its way when the
reset begins is still added. The interface document gives the resulting lag
of a counter read.

========== ============================== ======== =====================
Tally      Counters                       Inputs   Slots
========== ============================== ======== =====================
host link  0 to 3, 5, 6                   1        6
line link  8 to 11, 13, 14                1        6
seal store 16 to 21, 25                   2        7
seal pipe  22 to 24, 49, 51               2        5
open pipe  32 to 46, 50, 52               2        17
hold       47                             1        1
========== ============================== ======== =====================

The lag is set by the open tally. An event waits at most 17 cycles for the
pointer, then passes the tally's output register, three bus stages and the
counter's input register, and is written in the cycle after, so a read whose
request reaches the register bus 22 cycles after the event sees it.

Unit boundaries
---------------

Every bus between two units has a register stage where it leaves and one
where it arrives, and a bus whose ends lie 60 columns or more apart on the
floorplan has a third stage in the middle. On this device at 93.75 MHz a
route costs about 1 ns per 10 to 15 columns, so the 100 columns between the
open cipher's right end and the hold buffer would take most of the 10.7 ns
period alone. With a middle stage each hop is at most about 60 columns, or
4 to 6 ns. The stages are instances of ``bus_stage`` (valid-ready with a
two-entry skid buffer per stage, whose ready comes straight from a
flip-flop, or valid-only with a plain delay) and ``level_stage`` (levels and
counts), in ``rtl/top/bus_stage.sv``. Every stage with a reset takes its own
register copy of the core reset, and every stage register is marked keep, so
copies of one source stay apart in the netlist.

======================================= ================================= ============ ======
Bus                                     Between                           Kind         Stages
======================================= ================================= ============ ======
host receive stream                     host link, seal classifier/store  valid-ready  2
classifier result                       seal classifier, seal store       valid-ready  2
descriptors and stored frames           seal store, seal pipeline         valid-ready  2
sealed frames                           seal pipeline, line link          valid-ready  2
seal key fetch (``seal_req``)           seal pipeline, key store          valid-ready  3
seal key and H row (``seal_rsp``)       key store, seal pipeline          valid        3
counter fetch and its answer            seal pipeline, send counters      both         2
line receive stream                     line link, open pipeline          valid-ready  2
open key fetch and key row              open pipeline, key store          both         3
replay check and verdict                open pipeline, replay tracker     both         2
opened frames (``hold_*``)              open pipeline, hold buffer        valid-ready  3
commit (``commit_valid/keep``)          open pipeline, hold buffer        valid        3
host transmit stream                    hold buffer, host link            valid-ready  2
transmit disable (``tx_off_*``)         send counters, key store          valid        2
per-group increments                    both pipelines, statistics        valid        3
host XOFF                               seal store, host link             level        2
line XOFF                               hold buffer, line link            level        3
scrub level                             key store, both links, reg_bus    level        3
sealed port (three copies), transmit    reg_bus, seal classifier, both    level        3
enable                                  pipelines
malformed action                        seal table stage, seal store      level        2
tally additions, corrected-ECC strobes, units, reg_bus                    level        3
alarms, flush counts, link status
register bus to each stage block        reg_bus core, stage block         level        3
answers of each stage block             stage block, reg_bus core         level        3
======================================= ================================= ============ ======

The key store sits in the centre of rows 46 and 70, while each cipher takes
its key into round 1 at the left end of row 22 or 82, 40 to 80 columns and
24 to 36 rows away, so the key fetch has three stages. The opened frames,
their commits and the line XOFF cross from one side to the other. The
register bus sits at the top beside the management banks, up to 60 columns
and 40 to 90 rows from its units. Streams between units of one side, the
counter fetch and the replay check stay within about 40 columns and get two
stages.

No requester depends on the latency of a unit. The seal and open fetches,
the counter fetch and the replay check each wait for their answer, the hold
buffer takes commits in frame order whether they come before or after the
frame's last word, and the register bus waits for each command's done. The
stages add 16 cycles to each direction. The open pipe's own queues around
the cipher, the tuple capture and its output skid add 11 cycles more, and
its sub-units take the core reset a cycle after the rest of the core. The
rate run rate_latency (runs/rates/results.md, e63cecc) measures at most
780.3 ns seal and 1,505.1 ns open, last bit in to first bit out, against
2 µs. The scrub level resets to busy, so no receive port takes a frame in
the cycles before the key store's own level arrives.

The frame ledgers of the core reset (``core_flight``) count frames between
the good last beat at a receive port and the first beat at a transmit port,
so they compare strobes from both sides of the die. Each strobe is formed at
its source and reaches the ledgers beside the register bus through three
stages, and the ledgers' reset is delayed by three cycles too, so they see
exactly what an undelayed ledger would have seen, three cycles later.

Units
-----

link_port
~~~~~~~~~

One per link (``rtl/link``). It holds the receive and transmit gearing, the
training handshake of both directions, the clock monitor, both FIFOs and the
CRC logic.

======================= ====== ============================================================
Port                    Dir    Meaning
======================= ====== ============================================================
``ref_clk, ref_rst``    in     reference clock and its synchronized reset
``core_clk, core_rst``  in     core clock and reset
``tx_eclk, tx_lock``    in     300 MHz transmit edge clock from its PLL, and PLL lock
``rx_clk_pad``          in     forwarded receive clock
``rx_data_pad[7:0]``    in     receive data lanes
``rx_frame_pad``        in     receive framing lane
``tx_clk_pad``          out    forwarded transmit clock
``tx_data_pad[7:0]``    out    transmit data lanes
``tx_frame_pad``        out    transmit framing lane
``rx_*``                out    received frames, stream bus (``rx_ready`` in)
``tx_*``                in     frames to send, stream bus (``tx_ready`` out); ``tx_error``
                               on the last beat makes the port send the inverted CRC
``xoff_request``        in     core level; ask the partner to pause
``drop_frames``         in     core level; discard every received frame and count it
                               as dropped during scrub
``rx_locked``           out    core-synchronized receiver lock
``partner_locked``      out    core-synchronized partner lock
``ev_*``                out    events: rx CRC, rx abort, rx oversize, rx overflow, rx scrub,
                               tx abort (``ev_valid``/``ev_index``, indices from parameter
                               ``EVENT_BASE``), flushes (``ev_flush_*`` for rx, and
                               ``ev_tx_flush_*`` for tx)
======================= ====== ============================================================

Parameters: ``MAX_BYTES`` (4,096 host, 4,136 line), ``EVENT_BASE`` (0 host,
8 line).

The receive FIFO stores two link words per 72-bit entry, ``{code1, code0,
word1, word0}``. A frame always begins in ``word0`` of an entry, so entry *i*
of a frame holds its bytes 8\ *i* to 8\ *i* + 7. The codes in the FIFO are
the link types, with IDLE marking an empty half and ABORT marking a frame
that the 150 MHz side ended bad. The transmit FIFO uses the same entry
format, written by the core side with the CRC word already in it.

gcm_core
~~~~~~~~

One per direction (``rtl/gcm``), parameter ``DECRYPT`` (0 seal, 1 open).
Parameter ``SBOX_RAM`` has one bit per round. A round with its bit set
takes its eight state S-boxes from four block RAMs, each a 256 x 8 ROM read
on both ports, instead of logic. The block's address register stands where
the S-box input register was, so the stage keeps its timing to the cycle,
and each such round saves about 625 LUT4 and 64 flip-flops. The top level
sets rounds 1 to 7 of both ciphers at window 64 (56 blocks). At window 128
it sets rounds 1 to 7 of the open cipher and rounds 1 to 3 of the seal
cipher (40 blocks), so the 16 blocks that the replay tracker gains all come
from the seal side, because the open cipher's units led router2's overuse
when both ciphers kept five rounds (``runs/pnr/run14.md``). Either way the
device's 208 blocks are filled.
Consecutive rounds are chosen so that the stages that use block RAM lie
together along one block-RAM row.

Words and tags leave through two-entry buffers, so ``out_ready`` and
``tag_ready`` only move a read pointer and never reach the wide loads
inside. The feed, pending and work registers load whenever they are empty,
each 32-bit group from its own copy of the empty flag, and the internal
FIFOs write their free slot while not full, so a push moves only a pointer.

====================== ====== =========================================================
Port                   Dir    Meaning
====================== ====== =========================================================
``cmd_valid/ready``    in/out one command per frame
``cmd_key[255:0]``     in     AES-256 key
``cmd_h[127:0]``       in     hash subkey
``cmd_iv[95:0]``       in     nonce
``cmd_aad[383:0]``     in     the three AAD blocks (39 bytes, zero padded)
``cmd_length[12:0]``   in     payload bytes, 0 to 4,096
``in_valid/ready``     in/out payload words, ceil(length/8) of them, the first payload
``in_data[63:0]``             byte at [7:0]; bytes past the length are ignored
``out_valid/ready``    out/in processed payload words, the same count, bytes past the
``out_data[63:0]``            length zero
``tag_valid/ready``    out/in the computed tag, after the frame's last out word (or after
``tag[127:0]``                the command when the length is 0)
====================== ====== =========================================================

Commands may be given ahead of the previous frame's data. A new frame's
first word may follow the previous frame's last word in the next cycle,
under a different key, without a bubble. Throughput is one 128-bit block
every two cycles. Each round expands a frame's key from the key held by the
round before, in the two cycles after it loads the frame's first block, so
the counter blocks of a new frame start at least four cycles after the
previous frame's J0. Only a frame with an empty payload, whose one block is
its J0, is followed by an empty block slot. The decrypting core hashes its input, so its tag is ready
a fixed number of cycles after its last input word.

GHASH (``ghash_core``) takes one block every two cycles into two
accumulators, in the order and with the frame rule of the specification's
GHASH section. Its multiplier takes a 64-bit digit of the operand per cycle,
the lower half first against H or H², then the upper half against the same
value times x\ :sup:`64`, and holds a register after the third LUT level of
each product bit's XOR tree. The product of a block is therefore in its
accumulator four cycles after the block was taken, just in time for that
accumulator's next block. The digit and operand registers are loaded from
registers (the accumulators, the block, H, H² and the shifted copy), so the
loop has no long combinational path. We keep the digit in eight copies and
the operand in four, so that no net drives more than 32 AND terms (16 to 18
loads in the synthesized netlist). gcm_core squares H when it loads each
block into its GHASH feed register, which costs XOR gates and a register of
128 bits, and passes H and H² with every block (``blk_h``,
``blk_h_square``). A ciphertext block that finds the hash FIFO empty goes
straight to the feed register, which wins back for the tag the cycle that
the register in the tree costs.

``blk_ready`` is high in the second cycle of every slot. The hash is valid
for one cycle, four cycles after the last block was taken. A simulation
check stops on a block that enters an accumulator whose product is still in
the tree. The unit check ``tests/unit/gcm/ghash_gate_check.sh`` compares the
netlist of ``synth_ecp5`` with the RTL and with GHASH by definition, counts
the loads of every digit and operand copy, and must catch a copy of the
netlist with one LUT changed.

classifier
~~~~~~~~~~

One per direction (``rtl/classify``), parameter ``OPEN_SIDE``. It taps a
stream and gives one ``frame_desc_t`` (``tse_pkg``) per frame, in frame
order.

============================ ====== =====================================================
Port                         Dir    Meaning
============================ ====== =====================================================
``s_valid, s_ready,``        in     the tapped stream; a beat is seen when valid and
``s_data, s_last,``                 ready are both high
``s_bytes, s_error``
``tap_ready``                out    low when no result can be queued; the parent ANDs it
                                    into the stream's ready
``sealed_port[15:0]``        in     configuration
``field_mask[4:0]``          in     configuration
``default_action[4][11:0]``  in     non-IPv4, malformed, fragment, miss
``tbl_*``                    in/out host access: ``tbl_valid``, ``tbl_write``,
                                    ``tbl_row[8:0]``, ``tbl_key[103:0]``,
                                    ``tbl_entry[12:0]`` (valid, action, group) in;
                                    ``tbl_done``, ``tbl_rd_key``, ``tbl_rd_entry``,
                                    ``tbl_rd_uncorrectable`` out
``res_valid, res_ready,``    out/in the frame's result
``res[frame_desc_t]``
``ev_*``                     out    corrected ECC events
============================ ====== =====================================================

A result may come before the frame's last beat, once the headers have
passed (at most 20 beats after the frame's first beat), or after it for a
short frame. The descriptor holds the frame's drop decision, action and group
(after defaults and the UDP rule), the header offsets, and on the open side
the security header fields.

The parsed fields and the lookup results wait in two 16-entry queues in LUT
RAM. Their heads are registered and read from the next address a cycle
ahead, so the final stage starts from flip-flops and not from the RAM and
its read pointer. That stage settles the outcome of each class in parallel
and lets the class pick one. The IPv4 header checksum masks each halfword
with a constant table over the beat index, the tag and the IHL, and
``tap_ready`` between frames depends only on registered state. The sum runs
in three stages, and a frame's first beat travels down them as a mark that
restarts the total. A frame may follow a short one in the next cycle while
the short frame's last halfwords are still in the stages, and they then
still go into the short frame's total and never into the next one's.

seal_store
~~~~~~~~~~

(``rtl/seal``) Frames and their descriptors in; frames that are good on
the link and not dropped by the classifier out. Descriptors leave on their
own channel ahead of the frame's beats, so the seal pipeline can fetch the
epoch, key and sequence number of the next frame while the current one
streams. Because the classifier answers before a long frame has ended, the
store checks the IPv4 total length against the frame length again at commit
and applies the malformed default there.

On the seal side the descriptor's ``sender`` field carries the IPv4 source
address and UDP source port, and ``sequence_number`` the IPv4 destination
address and UDP destination port, as byte strings in frame order. The seal
pipeline uses them to start the cipher command, whose AAD needs them, before
the frame's header has been read again from the store.
It counts the classifier's drops (``ev_*``) and requests XOFF
(``xoff_request``) below 1 KB free or at 16 frames held, releasing above
2 KB and below 8 frames. A frame's first word waits while the store holds
32 frames or while 16 ended frames wait for their classifier result, since
the partner may still send 31 words after XOFF and one-word frames would
otherwise overrun the queue of ended frames. An uncorrectable word marks
the output frame's last beat with ``error``.

seal_pipe
~~~~~~~~~

(``rtl/seal``) Reads frames and descriptors from the seal store, passes
clear frames, and seals the others. It asks the epoch state for the group's
state, the send counters for a sequence number and the key store for the
key, drives its ``gcm_core`` and writes the line transmit stream. It counts
no epoch, exhausted and uncorrectable drops, and reports each sealed frame
to the statistics.

open_pipe
~~~~~~~~~

(``rtl/open``) Takes the line receive stream, runs its own ``classifier``
on it, fetches the epoch state and key for sealed frames, drives its
``gcm_core``, rebuilds the frame and writes it into the hold buffer. At the
frame's end it decides, runs the replay check when every other check has
passed, and commits or discards the frame in the hold buffer. As on the seal
side, the classifier answers before a long frame has ended, so every frame
with an IPv4 header is compared with its total length when it ends, and one
that runs short takes the malformed default there (a sealed frame is
dropped). The pipeline takes that default from ``default_action`` through a
register of its own. Under a clear malformed default, a frame that the
early answer drops as a fragment, miss, rule drop or clear policy could
still leave, so the fetch stage makes it a clear job marked held. It goes
into the hold buffer like any clear frame, and the verdict stage keeps it
only if it ran short and otherwise discards it under its early drop index.
A wrong IPv4 checksum is never held, since it drops the frame whatever its
class.

hold_buffer
~~~~~~~~~~~

(``rtl/open``) 4,096 × 72-bit words. Write side: stream in with
``commit_valid`` and ``commit_keep`` at the frame's end. Read side: host
transmit stream out. XOFF request below 1 KB plus one maximum frame free,
release above that plus 1 KB.

key_epoch
~~~~~~~~~

(``rtl/state``) Key store (2,048 × 432 bits) and epoch state (1,024 × 8 bits
in one true dual-port block), with the scrub after reset.

========================= ====== ======================================================
Port                      Dir    Meaning
========================= ====== ======================================================
``seal_req_valid/ready``  in/out seal fetch of ``seal_req_group[9:0]``: epoch state,
                                 then the key row of the transmit slot
``seal_rsp_valid``        out    one cycle; ``seal_rsp_state[3:0]`` ({tx enable,
                                 tx slot, valid1, valid0}), ``seal_rsp_key``,
                                 ``seal_rsp_h``, ``seal_rsp_uncorrectable``
``open_req_valid/ready``  in/out open fetch of ``open_req_group``, ``open_req_slot``
``open_rsp_valid``        out    one cycle; ``open_rsp_state``, ``open_rsp_key``,
                                 ``open_rsp_h``, ``open_rsp_uncorrectable``; the keys
                                 and H of both sides are valid only in the cycle of
                                 their own valid
``cmd_valid/ready``       in/out host command: ``cmd_op[3:0]``, ``cmd_group``,
                                 ``cmd_slot``, ``cmd_key``, ``cmd_h``
``cmd_done``              out    one cycle; ``cmd_refused``, ``cmd_state[3:0]`` (the
                                 group's state after the command, also for a query,
                                 op 0)
``tx_off_valid``          in     from the send counters: disable transmit of
                                 ``tx_off_group``
``scrub_busy``            out    high from reset until the scrub ends
``any_slot_valid``        out    some slot of some group is valid
``ev_*``                  out    corrected ECC events
========================= ====== ======================================================

A response comes at most 8 cycles after its request is taken.

The key store is 2,048 rows of six SECDED words (48 blocks as 512 × 36),
with one read port that the seal and open fetches share and one write port
for INSTALL. The epoch state is kept as two identical 1,024 × 8 copies, one
read by each side, written together by host commands, transmit disables and
the scrub. The plan's single true dual-port block cannot be inferred by the
synthesis tool with two write ports, and the second copy costs one block. When the
epoch state says that no key is to be used (seal: transmit disabled or slot
invalid; open: slot invalid) the response still comes, with the key zero.

send_counters
~~~~~~~~~~~~~

(``rtl/state``) 1,024 × 72-bit words, one fetch-and-increment at a time.
``req_valid/ready``, ``req_group``; ``rsp_valid`` (at most 10 cycles later),
``rsp_sequence[47:0]``, ``rsp_index[11:0]``, ``rsp_status[1:0]`` (0 ok, 1
exhausted, 2 uncorrectable). Host port: ``host_valid/ready``, ``host_op``
(SET, READ), ``host_group``, ``host_value``, ``host_index``; ``host_done``,
``host_rd_value``, ``host_rd_index``, ``host_rd_uncorrectable``. It raises
``tx_off_valid/tx_off_group`` and the alarm events.

replay_tracker
~~~~~~~~~~~~~~

(``rtl/state``) 4,096 entries, parameter ``WINDOW`` (64 or 128), one
operation at a time, each within 10 cycles. A waiting frame check is taken
before a waiting host operation, because the pipeline model showed that a
check queued behind two host operations misses the next frame. The send
counters arbitrate the same way. ``chk_valid/ready``,
``chk_index[11:0]``, ``chk_group``, ``chk_sender``, ``chk_sequence``;
``rsp_valid``, ``rsp_verdict[2:0]`` (0 accept, 1 entry mismatch, 2 behind
window, 3 duplicate, 4 uncorrectable). Host port: ``host_valid/ready``,
``host_op`` (INIT, INVALIDATE, READ), ``host_index``, ``host_group``,
``host_sender``, ``host_mark``; ``host_done`` and the read entry.

Entry layout: mark [47:0], sender [95:48], group [105:96], valid [106],
bitmap [106+W:107], in a 192-bit word (256 bits at *W* = 128), stored as
three (four) SECDED words.

statistics
~~~~~~~~~~

(``rtl/state``) 2,048 × 72-bit per-group counters, sealed (word 2 × group)
and opened (word 2 × group + 1), kept as two 1,024-word memories, one per
side. ``inc_valid``, ``inc_word[10:0]`` from the
seal and open pipes (two channels), host read ``rd_valid``, ``rd_word``;
``rd_done``, ``rd_count[63:0]``.

Each side runs one read-modify-write at a time in seven cycles: read, the
block's output register with the syndrome, correction in a cycle of its
own, the sum, the encoding and the write. An increment of a word that is
still in the engine waits for its write, and nothing is forwarded. One
increment per side comes per frame, and a sealed frame has at least ten
64-bit words, so even at one word a cycle the engine keeps up, with a host
read between increments now and then. An increment stays in its eight-entry
queue until its word is written, and the queue is not reset, so increments
of frames decided before a core reset are still counted after it.

reg_bus and spi_port
~~~~~~~~~~~~~~~~~~~~

(``rtl/regs``) ``spi_port`` holds the SPI shift logic and its crossing into
the core. ``reg_bus`` decodes the register map, holds the configuration
registers, runs one host command at a time and holds the 64 counters, taking
one addition a cycle from each event tally. Each counter is fed by exactly
one tally, and corrected-ECC strobes from every memory go to one population
count.

The staging registers, read latches and command handshakes of the key
store, the classifiers' tables, the send counters, the replay tracker and the
statistics sit in stage blocks inside ``reg_bus``, one per unit, and the
seal pipeline gets its own copy of the sender identifier. Each block hears
the writes, the offset, its command start and the bus reset through three
stages of its own, and sends its done and one registered 32-bit read word
back through three more. A command starts with a one-cycle pulse, the block
holds the unit's valid until the unit takes it (or until done on the table
and statistics ports, which have no ready), and the core waits for the done.
Because the reset travels with the writes, each block sees every write that
the core made before the reset, and the reset net of the bus core stays on
its side of the die. A read is answered nine cycles after its request. The
read-write configuration words are read back from a LUT-RAM copy in the core
rather than through a multiplexer.

Floorplan
---------

The LFE5U-85F has logic in tile columns 2 to 124 and rows 2 to 93. Block
RAMs stand in rows 22, 46, 70 and 82, each row in 13 groups of four: the left
four groups lie in columns 4 to 37, the centre five in 40 to 84 and the right
four in 87 to 120. Bank 6 (host link) is on the left edge and bank 3 (line
link) on the right edge, both in the lower half. The floorplan is applied
before placement by ``flow/floorplan_w64.py`` for the shipping image and
``flow/floorplan_w128.py`` for the upgrade. Each image has a file of its
own, so that floorplan changes for the upgrade leave the released shipping
image alone. The two files are still the same apart from their first
lines. Three other floorplans for the upgrade (the statistics out of the
open cipher's corner, every replay block in rows 22 and 46, and the two
replay banks' blocks in pairs) routed no faster in the early part of the
route and were not kept (``runs/pnr/run17.md``).
The floorplan pins every block RAM to a site,
because the placer left to itself spread one unit's block RAMs over the
whole die, and it keeps each link's 150 MHz logic in a region beside its
bank. The core logic is otherwise free, because regions on core units made
the static placer's annealing stall or routed worse.

Each SCLK region spans rows 40 to 93 and nine tile columns at the edge
(columns 2 to 10 for the host link, 116 to 124 for the line link). It holds
the flip-flops clocked by the port's receive or transmit SCLK and the LUTs
that feed only them, about 1,750 flip-flops and 1,090 LUTs per link. The
core's flip-flops and LUT RAM are kept out of both regions, because a slice
takes flip-flops of one clock, reset and enable only, and the core's
flip-flops would otherwise take the slices that the SCLK logic's 130 small
groups need. Core LUTs may use the regions' spare LUT sites. Without the
regions the placer put some receive SCLK cells dozens of columns from their
bank and both receive SCLKs failed. Eleven columns cost the core too many
flip-flop sites and slowed routing. Seven columns left the static placer's
legaliser without a site on some seeds, and which ones changed with the
netlist (seeds 7 and 6 at 986b070, seeds 3 and 1 at abe304f). Nine columns
legalised every seed tried on the netlists of 20653f0, abe304f and 7ad811f
and, at 7ad811f, met every clock on all four seeds, though at 20653f0 they
had met the core clock on one seed of four (``runs/pnr/run11.md``,
``run13.md``, ``run14.md``). The field-upgrade image, at 88 % of the logic
cells, did not legalise without the regions on any seed tried since
2478e98, and with
nine columns it legalised on seeds 7, 1 and 2 at d46b83f and routed on
seed 2 (``runs/pnr/run15.md``), which is its committed seed.

======= ===================================================================
Row     Block RAMs, left to right
======= ===================================================================
22      seal cipher S-boxes in round order, replay tracker where the
        window-128 image has fewer of them, the seal cipher's delay line and
        keystream buffer from site 28 on, then replay tracker
46      seal store, seal classifier, send counters, the first three SECDED
        words of the key store, the epoch state, open classifier, then
        replay tracker
70      host link FIFOs, hold buffer, the last three words of the key store,
        statistics
82      open cipher S-boxes of rounds 1 to 7 in round order, replay tracker,
        the open cipher's delay line and keystream buffer, line link FIFOs
======= ===================================================================

Both ciphers run left to right. The open cipher ends at the right edge of
its band with its keystream buffer and GHASH in a corner, away from the
units in the middle of the die, and the seal cipher's buffers stand at the
same site in both images, where its block-RAM rounds end in the shipping
image. The replay tracker takes whatever sites are left, 44 blocks at
window 64 and 60 at window 128. Every block of the device is in use.
With this floorplan and router1 the shipping image routes. With the SCLK
regions above and the MISO register's region beside its pin
(``flow/floorplan_w64.py``; I/O timing budgets, Management SPI) the
netlist of release 1.3 meets every
clock on the committed seed 2 and on seeds 1, 3 and 4
(``runs/pnr/run21.md``).

Logic as placed
~~~~~~~~~~~~~~~

The logic follows its block RAMs. ``runs/pnr/run21_placement.png`` shows
the placement of release 1.3, seed 2 of 2fe6c84 with nine-column regions,
coloured by unit as the run-7 record describes; the rest of this section
describes and counts run 7t, before the regions. The seal
cipher fills the band above row 22 and spills into the band below it. The
open cipher fills the two bands below row 70 and takes half of the band
above them. The units that share the middle two bands sit beside their
blocks: the seal classifier and seal store at the left of rows 23 to 45,
the register bus and replay tracker at the right, and the key store and
epoch state in the centre of rows 47 to 69 with the hold buffer at the left
and the statistics at the right. Each link's training logic lies against
its bank (columns 2 to 8 for the host, 101 to 124 for the line), but its
decoder and core side spread over 40 columns or more (the host decoder over
columns 7 to 50). The worst receive SCLK paths of run 7 run inside the
decoder, about two thirds of them routing. Since run 9 the regions above
keep that logic beside the banks.

The table counts the logic cells (LUT4 sites) of run 7t in each band between
the block-RAM rows and in each third of the width, the thirds being
columns 2 to 38, 39 to 85 and 86 to 124, as the block-RAM groups. Rows 10,
34 and 58 hold the multiplier tiles and no logic.

========= ================= ====== ==================== ==================================================
Tile rows Used of available Used   Left, centre, right  Largest units
========= ================= ====== ==================== ==================================================
2-21      15,109 of 18,696  81 %   83 %, 78 %, 83 %     seal pipeline and cipher 15,047
23-45     16,599 of 21,648  77 %   80 %, 73 %, 78 %     seal pipeline 6,279, register bus 2,202, replay
                                                        tracker 1,773, seal classifier 1,688, seal store
                                                        1,142
47-69     16,866 of 21,648  78 %   77 %, 78 %, 79 %     open pipeline 10,064, host link 1,872, key store
                                                        1,235, hold buffer 1,144, statistics 859
71-81     8,290 of 10,824   77 %   80 %, 75 %, 76 %     open pipeline 7,121, line link 712
83-93     9,465 of 10,824   87 %   89 %, 85 %, 88 %     open pipeline 8,415, line link 812
All       66,329 of 83,640  79 %
========= ================= ====== ==================== ==================================================

The counts come from the placement list that ``flow/dump_placement.py``
writes during ``make pnr`` and the tile grid of the Trellis database. Carry
cells that nextpnr creates while packing have no unit name and are counted
only in the totals. The open cipher's bands are the fullest, the lowest one
at 87 %, and the open GHASH's digit and H nets there were the most
overused wires when router2 was tried.
