Transport-security engine interface
===================================

The engine has two LVDS links, a management SPI port, an interrupt output
and the board clock and reset. The host programs it through 32-bit registers
reached over SPI. This document lists what is seen at the ports and in the
registers, and what happens where two requests meet on one address or
resource.

Ports
-----

LVDS ports are named by their true (P) pin. Every LVDS pair runs at 600 Mb/s
except the clocks, which carry 300 MHz.

=================== ====== ======== ======== ==================================
Port                Dir    Width    Bank     Function
=================== ====== ======== ======== ==================================
ref_clk             in     1        top      25 MHz board reference, LVCMOS33
rst_n               in     1        top      board reset, active low, LVCMOS33
spi_sck             in     1        top      SPI clock, below 25 MHz
spi_cs_n            in     1        top      SPI chip select, active low
spi_mosi            in     1        top      SPI data in
spi_miso            out    1        top      SPI data out, driven only while spi_cs_n is low
irq_n               out    1        top      interrupt, active low
host_rx_clk         in     1        6        forwarded clock from the transport ASIC, PCLKT6_0
host_rx_data        in     8        6        data lanes from the transport ASIC
host_rx_frame       in     1        6        framing lane from the transport ASIC
host_tx_clk         out    1        6        forwarded clock to the transport ASIC
host_tx_data        out    8        6        data lanes to the transport ASIC
host_tx_frame       out    1        6        framing lane to the transport ASIC
line_rx_clk         in     1        3        forwarded clock from the MAC, PCLKT3_0
line_rx_data        in     8        3        data lanes from the MAC
line_rx_frame       in     1        3        framing lane from the MAC
line_tx_clk         out    1        3        forwarded clock to the MAC
line_tx_data        out    8        3        data lanes to the MAC
line_tx_frame       out    1        3        framing lane to the MAC
=================== ====== ======== ======== ==================================

The link format, training, XOFF and CRC are in the specification. The pin and
bank plan is ``constraints/tse.lpf``.

Register map
------------

Registers are 32-bit words at 16-bit word addresses. Unused addresses read
zero and ignore writes. Byte strings in registers (keys, lookup keys) follow
the engine's rule that byte *i* of a word is bits ``[8i+7:8i]``, with the
first word holding bytes 0 to 3. Reset values are those after configuration
and after a core reset, except where the table says that a register is
retained.

========= ================= ====== ============ =======================================================
Address   Name              Access Reset        Fields
========= ================= ====== ============ =======================================================
0x0000    ID                RO     0x54534531   engine identifier
0x0001    CONFIG            RO     see fields   [7:0] replay window width (64 or 128), [15:8] version 1
0x0002    STATUS            RO     0            [0] busy (epoch scrub), [1] host receiver locked,
                                                [2] host partner locked, [3] line receiver locked,
                                                [4] line partner locked, [5] sender identifier written
                                                since configuration, [6] transmit enabled, [7] an epoch
                                                slot is valid, [8] a command is in progress
0x0003    CONTROL           RW     0            [0] transmit enable; setting it is refused unless
                                                STATUS[5] is set
0x0004    ERROR             RW1C   0            sticky error bits, write 1 to clear (table below)
0x0005    IRQ_ENABLE        RW     0            irq_n is low while ERROR & IRQ_ENABLE is non-zero
0x0008    SENDER_LO         RW     retained     [31:0] sender identifier bits 31 to 0; the write is
                                                staged, and a read returns the identifier in use
0x0009    SENDER_HI         RW     retained     [15:0] sender identifier bits 47 to 32; the write
                                                updates all 48 bits at once, refused while STATUS[7]
0x000A    SEALED_PORT       RW     0            [15:0] UDP port of the sealed transport
0x0010    SEAL_DEFAULT_0..3 RW     0 (drop)     default actions of the seal side for non-IPv4,
          (4 words)                             malformed, fragment and miss: [11:10] action
                                                (0 drop, 1 clear, 2 seal), [9:0] group
0x0014    OPEN_DEFAULT_0..3 RW     0 (drop)     the same for clear frames from the line
0x0018    SEAL_MASK         RW     0x1F         lookup field mask, [0] source address, [1] destination
                                                address, [2] protocol, [3] source port, [4] destination port
0x0019    OPEN_MASK         RW     0x1F         the same for the open side
0x0020    KEY_STAGE_0..11   WO     0            key row staging: words 0 to 7 the 32 key bytes, words 8
          (12 words)                            to 11 the 16 bytes of the hash subkey H = E(K, 0^128)
0x002C    EPOCH_CMD         WO     -            [31:28] command (1 INSTALL, 2 SET_TX, 3 TX_OFF,
                                                4 RETIRE), [10] slot, [9:0] group
0x002D    EPOCH_QUERY       WO     -            [9:0] group whose epoch state EPOCH_STATE shows
0x002E    EPOCH_STATE       RO     0            [0] slot 0 valid, [1] slot 1 valid, [2] transmit slot,
                                                [3] transmit enable, [4] uncorrectable, [31] query done
0x0030    SEQ_LO            RW     0            [31:0] counter value to set, bits 31 to 0
0x0031    SEQ_HI            RW     0            [15:0] counter value to set, bits 47 to 32
0x0032    SEQ_INDEX         RW     0            [11:0] replay entry index to set
0x0033    SEQ_CMD           WO     -            [31:28] command (1 SET, 2 READ), [9:0] group; SET is
                                                refused unless both slots of the group are invalid
0x0034    SEQ_READ_LO       RO     0            counter bits 31 to 0 of the last READ
0x0035    SEQ_READ_HI       RO     0            [15:0] counter bits 47 to 32 of the last READ
0x0036    SEQ_READ_INDEX    RO     0            [11:0] replay entry index, [31] uncorrectable
0x0040    RP_MARK_LO        RW     0            [31:0] initial mark, bits 31 to 0
0x0041    RP_MARK_HI        RW     0            [15:0] initial mark, bits 47 to 32
0x0042    RP_SENDER_LO      RW     0            [31:0] sender identifier of the entry, bits 31 to 0
0x0043    RP_SENDER_HI      RW     0            [15:0] sender identifier, bits 47 to 32
0x0044    RP_GROUP          RW     0            [9:0] group of the entry
0x0045    RP_CMD            WO     -            [31:28] command (1 INIT, 2 INVALIDATE, 3 READ), [11:0] index
0x0048    RP_READ_0..4      RO     0            last READ: mark low, mark high, sender low, sender high,
          (5 words)                             and [31] valid, [30] uncorrectable, [9:0] group
0x0050    RP_BITMAP_0..3    RO     0            bitmap of the last READ, word i holding bits 32i+31 to 32i
0x0058    CT_KEY_0..3       RW     0            lookup key bytes 0 to 12 of a table entry
0x005C    CT_ACTION         RW     0            [12] valid, [11:10] action, [9:0] group
0x005D    CT_CMD            WO     -            [31:28] command (1 WRITE, 2 READ), [16] table (0 seal,
                                                1 open), [8:0] row
0x0060    CT_READ_KEY_0..3  RO     0            key of the last READ
0x0064    CT_READ_ACTION    RO     0            [12:0] as CT_ACTION, [13] uncorrectable
0x0068    STAT_SELECT       WO     -            [10] counter (0 sealed, 1 opened), [9:0] group
0x0069    STAT_LO           RO     0            selected per-group count, bits 31 to 0
0x006A    STAT_HI           RO     0            selected per-group count, bits 63 to 32
0x0100    COUNTER_0..63     RO     retained     drop and event counters, 32 bits, wrapping
========= ================= ====== ============ =======================================================

Every command (EPOCH_CMD, EPOCH_QUERY, SEQ_CMD, RP_CMD, CT_CMD,
STAT_SELECT) completes within 64 core cycles, less than the 24 SCK periods
that the next SPI read needs to reach its address, so a read that follows a
command always sees its result.

Error bits
~~~~~~~~~~

=== ================ ==========================================================================
Bit Name             Set when
=== ================ ==========================================================================
0   BUSY_WRITE       a write arrived while the register bus was busy
1   STAGING          INSTALL with key staging words not all written
2   EPOCH_REFUSED    an epoch command was refused by the slot rules
3   SEQ_REFUSED      a counter SET while a slot of the group was valid
4   SENDER_REFUSED   a SENDER_HI write while an epoch slot was valid
5   ENABLE_REFUSED   transmit enable before the sender identifier was written
6   ECC_ALARM        an uncorrectable error in a send counter or statistics word
7   EXHAUSTED        a frame took sequence number 2^48 − 1 or was dropped as exhausted
8   ECC_CORRECTED    a single-bit error was corrected in any memory
=== ================ ==========================================================================

Counters
~~~~~~~~

Each counter is incremented once for each frame dropped or counted for its
reason. The index is the word offset from COUNTER_0.

Counts reach their counters with a lag of 22 core cycles (235 ns). A
counter read whose request reaches the core 22 cycles or more after the unit
decided a frame sees that frame counted, and a read within the lag returns
the count before or after it. For example, a frame dropped for a bad tag is
decided when its tag has been compared, so a read issued 235 ns after that
counts it, while a read issued at once may not. A core reset loses no count.
An event pending when the reset begins is counted within 22 cycles after the
reset ends, and a flush is counted within 22 cycles after its link port or
the core reports it.

===== ================================== ===== ================================
Index Counter                            Index Counter
===== ================================== ===== ================================
0     host rx CRC error                  32    open non-IPv4
1     host rx abort                      33    open malformed
2     host rx oversize                   34    open fragment
3     host rx FIFO overflow              35    open miss
4     host rx flushed                    36    open rule drop
5     host rx during scrub               37    open clear frame on sealed flow
6     host tx aborted                    38    open IPv4 checksum
7     host tx flushed                    39    open bad header
8     line rx CRC error                  40    open no epoch
9     line rx abort                      41    open uncorrectable (key, replay)
10    line rx oversize                   42    open tag mismatch
11    line rx FIFO overflow              43    open receive policy
12    line rx flushed                    44    open replay entry mismatch
13    line rx during scrub               45    open behind window
14    line tx aborted                    46    open duplicate
15    line tx flushed                    47    open hold buffer uncorrectable
16    seal non-IPv4                      48    corrected ECC errors
17    seal malformed                     49    frames sealed
18    seal fragment                      50    frames opened
19    seal miss                          51    clear frames host to line
20    seal rule drop                     52    clear frames line to host
21    seal not UDP
22    seal no epoch
23    seal counter exhausted
24    seal uncorrectable (key, counter)
25    seal store uncorrectable
===== ================================== ===== ================================

The top-level testbench reaches every counter above and reads it back over
SPI against the reference model. The scenarios that move each counter are:

================= ==========================================================
Scenario          Counters
================= ==========================================================
smoke             49, 50, 51, 52
classify          17, 19, 21, 35, 37, 38
bit_flips         8, 33, 38, 39, 42
replay            45, 46
oversize          0, 1, 2, 9, 10
reset_tx          1, 7, 9, 15
reset_rx          4, 6, 12
reset_core        4, 7, 12, 15, 22, 35
reset_core_alone  4, 5, 7, 12, 13, 15, 22, 35
reset_board       4, 7, 12, 15, 22, 35
lost_clock_sealed 4, 6, 12
overflow          3, 11
counters          0, 16, 18, 20, 23, 32, 33, 34, 36, 40, 43, 44
ecc_state         19, 22, 24, 40, 41, 43, 48
ecc_buffers       0, 6, 8, 14, 25, 47, 48
================= ==========================================================

SPI
---

The SPI protocol, its framing and its timing are in the specification. A
write takes effect within seven core cycles of its last bit reaching the core
domain. A read returns the register value sampled during its turnaround
byte, with the status byte saying whether it is valid.

Requests that meet
------------------

============================================ =====================================================
Requests                                     Outcome
============================================ =====================================================
key row INSTALL against a seal or open fetch The fetch reads the slot's epoch state first. A slot
of the same group                            that is invalid is never fetched, and the slot becomes
                                             valid only after its row is written, so a fetch sees
                                             the old state and no key, or the new state and the new
                                             key. Fetches of other groups are unaffected.
SET_TX or RETIRE against frames in flight    A frame keeps the key and slot that it fetched.
                                             Frames that fetch after the command see the new state.
RETIRE against an open fetch of that slot    The fetch that read the slot valid completes with the
                                             old key; later fetches drop the frame as no epoch.
replay entry INIT against a commit of the    The tracker runs one operation at a time. A waiting
same entry                                   frame check goes before a waiting host operation, and
                                             otherwise operations run in arrival order. A commit
                                             before the INIT is overwritten, and a commit after it
                                             updates the new entry.
counter SET against a seal fetch             SET is only accepted while both slots are invalid, and
                                             no seal fetch proceeds then, so they never meet.
sender identifier write against a seal       The write is only accepted while no slot is valid, and
                                             no frame is sealed then, so they never meet.
statistics read against an update            The read and the update are serialized; the read
                                             returns the value before or after the update.
classifier table write against a lookup      A lookup reads the row before or after the write;
                                             each of the two reads of a lookup may see either.
                                             The host removes an entry before rewriting its row.
drop counter read against an increment       The read returns the value before or after it.
tx abort counter against a frame dropped     A frame that the core ends bad (uncorrectable seal
by the core                                  store or hold buffer word) is counted by its drop
                                             counter, and the transmit port's abort counter also
                                             counts the inverted CRC that it sends. The abort
                                             counters count frames sent bad on the link, not drop
                                             reasons.
============================================ =====================================================

Writes against a running command
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register bus runs one command at a time, from the write that starts it
until the unit reports it done (STATUS[8] is set meanwhile). Every write that
arrives while a command runs, or while the epoch scrub runs, is refused
whatever its address. It changes nothing, sets ERROR[0] (BUSY_WRITE) and
sets the write-refused bit of the next SPI status byte. Reads are answered
while a command runs, and during the scrub they return the status byte with
bit 7 (data valid) clear and bit 5 (busy) set.

Because of this rule no staging register can change under the command that
uses it, so a command always takes the staging words as they stood when it
was written.

================================================ =====================================================
Requests                                         Outcome
================================================ =====================================================
two writes to one staging register               Writes take effect in the order of their SPI
                                                 transactions, and the later value is used. This
                                                 holds for the KEY_STAGE, SENDER_LO, SEQ, RP and CT
                                                 words. Each key staging word counts as written
                                                 after either write.
a staging write during the command that uses it  The write is refused as above (INSTALL, SET, INIT
                                                 or table WRITE). The command uses the value from
                                                 before.
INSTALL with a staging word missing              The command is not started, ERROR[1] (STAGING) is
                                                 set, and the written words stay written.
INSTALL refused by the slot rules                ERROR[2] is set and the staging words stay written,
                                                 so the same row can be installed into the other
                                                 slot without writing it again.
accepted INSTALL                                 All twelve key staging words count as unwritten
                                                 again, but keep their values.
SENDER_HI while a slot is valid                  SENDER_HI is refused (ERROR[4]), the identifier in
                                                 use is unchanged and the staged low word is kept
                                                 for a later SENDER_HI.
counter SET                                      The bus first reads the group's epoch state. If a
                                                 slot is valid the SET is refused (ERROR[3]) and
                                                 the counter is not touched. Otherwise the SET is
                                                 issued, and since the host is the only source of
                                                 INSTALL, no slot can become valid between the
                                                 check and the write.
write in the first cycle after a core reset      Refused, because the scrub runs from the start of
                                                 the reset until 1,024 core cycles after its
                                                 release.
================================================ =====================================================

Error bits and read results
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write of 1 to an ERROR bit in the same cycle as a new event that sets it
leaves the bit set, so no error is lost to a clear. irq_n follows
``ERROR & IRQ_ENABLE`` one core cycle later.

The result of every READ command (SEQ_READ, RP_READ and RP_BITMAP,
CT_READ) and of STAT_SELECT is captured into its read registers in one
cycle, when the unit answers. The words of one result, such as STAT_LO and
STAT_HI, therefore always belong together, and they keep their values
until the next command of the same kind or a core reset, which clears
them. The CT_READ registers show the latest CT_CMD READ, of either table.
EPOCH_STATE
has its own done bit (bit 31), which a new EPOCH_QUERY clears until the
query completes.

Configuration against traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration words are read by the units as frames pass, not copied
per frame, so the order between a configuration write and the frames in
flight is free in the following sense.

================================================ =====================================================
Requests                                         Outcome
================================================ =====================================================
a configuration word written under traffic       This covers SEALED_PORT, the two masks and the
                                                 default actions. A frame that is in the engine when
                                                 the write lands may use the old or the new value of
                                                 each word, and different words independently,
                                                 because the classifier reads them while it parses
                                                 and the seal pipeline reads SEALED_PORT again when
                                                 it rewrites the port. Frames that reach the engine
                                                 after the write use the new values. When one rule
                                                 must hold for every frame, the host writes these
                                                 words while the flows they affect are idle.
CONTROL[0] cleared under traffic                 A seal frame whose epoch state arrived before the
                                                 write is still sealed and takes its sequence
                                                 number. Later seal frames are dropped as no epoch.
                                                 Clear frames are not affected.
CONTROL[0] set                                   Seal frames whose epoch state arrives after the
                                                 write are sealed if their group allows it.
================================================ =====================================================

Epoch state against fetches
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The epoch-state block takes one request at a time, in this order of
priority: a transmit disable from the send counters (an uncorrectable
counter word), then a host command (INSTALL, SET_TX, TX_OFF,
RETIRE, EPOCH_QUERY, or the slot check of a counter SET), then the seal and
open fetches. A fetch that has been taken completes before any command, and
a command or disable that waits stops new fetches from being taken until it
is done. A fetch therefore sees either the whole of a command or none of
it, and EPOCH_STATE shows the state after every command taken before the
query. Two transmit disables can wait at once. During the scrub neither
commands nor fetches are taken, and a transmit disable raised then is
discarded, because the scrub clears the group's state anyway.

Host operations on the send counters and replay entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The send counters and the replay tracker each run one read-modify-write at
a time, frame requests before host operations when both wait, and a frame's
fetch or check is a single operation from its read to its write. A host
operation therefore sees a frame's update whole or not at all.

================================================ =====================================================
Requests                                         Outcome
================================================ =====================================================
counter READ against a seal fetch of the group   The READ returns the counter before the fetch's
                                                 increment if it is taken first, otherwise after it.
replay READ against a check of the entry         The READ returns the entry before or after the
                                                 check's commit, in the order taken.
replay INVALIDATE against a check of the entry   A check taken first decides on the valid entry and
                                                 may commit, and the INVALIDATE then clears the
                                                 entry. A check taken after the INVALIDATE drops its
                                                 frame as replay entry. A commit never makes an
                                                 invalidated entry valid again.
================================================ =====================================================

Counter reads against events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A counter read and an increment of the same counter in one cycle return the
value before or after the increment. The carry into the upper bits is
folded into the read value, so a read is never short by a wrap that is
still on its way to the upper bits.

Each count waits in a tally beside its unit and reaches its counter within
the read lag of 22 core cycles given under Counters. The top-level scenario
read_lag raises every counted event and reads its counter back 21, 22 and
23 cycles later, with the read taken where the register bus receives it:
at 22 cycles every read of 511 sees the event, and at 21 cycles 19 of 511
do not, so the bound is tight. The scenario raises each event at its unit's
core-side event output, so for the transmit aborts, transmit cuts and
receive overflows that a link port counts in its 150 MHz domains, the
two-flop synchronizer into the core comes on top of the 22 cycles.

Ports after configuration and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ==========================================================================
Port           Behaviour
============== ==========================================================================
irq_n          High from configuration, before the core PLL has locked, because its
               register's set/reset value (REGSET) is 1 and every ECP5 flip-flop takes
               that value at the end of configuration (assumed from the Yosys ECP5
               maintainers' account; the Lattice documentation was not retrieved). After that it is low only
               while ``ERROR & IRQ_ENABLE`` is non-zero, and high during a core reset.
spi_miso       Released while spi_cs_n is high. While spi_cs_n is low it is driven from
               a register that CS_n clears, so it stays low until the first status bit.
transmit pins  While the transmit domain is in reset and its edge clock runs, ABORT
               words with XOFF set. After the reset, training words until the partner
               is seen locked (specification, Training and lock). The start-up sequence
               stops the edge clock for ten ref cycles, and the pins do not toggle then.
receive pins   Ignored while the receive domain is in reset, and trained from its
               release.
============== ==========================================================================

The timing of every port against its clock is in ``doc/io_timing.rst``, and
the pins, banks and standards are in ``doc/pins.rst``.

Host sequence after a configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After every configuration all memories are zero, and the engine cannot
check whether a key or a sequence number was used before. The host first
reads CONFIG, whose bits [7:0] tell the images apart: 64 in the shipping
image, which boards also boot when an upgrade fails, and 128 in the field
upgrade. The register map is otherwise the same in both. The host then
brings the engine up in this order (specification, After a configuration):

1. Write the sender identifier, low word then high word.
2. For each group that will seal under a key that may have been installed
   before, set its send counter (SEQ_CMD SET, both slots invalid) to at
   least the highest sequence number that the group used under that key. A
   group that only gets keys never installed before may start at zero.
3. Initialize (RP_CMD INIT) the replay entry of every peer sender. Under a
   key that may have been installed before, the mark is at least that
   peer's highest sequence number under the key plus the window, 64 or 128
   as CONFIG reports.
4. Tell each peer's host to initialize its entry for this sender again
   where step 2 set a counter lower than before.
5. Install the keys (staging words, INSTALL), set the transmit slots and
   enable transmit.

Nothing in the engine enforces steps 2 to 4. A host that skips step 2 and
reinstalls a used key makes the engine repeat (key, nonce) pairs, and one
that skips step 3 lets frames sent before the configuration be accepted
again.
