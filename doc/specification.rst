Transport-security engine specification
=======================================

The engine sits inline between the transport ASIC (host link, left side of the
FPGA) and the MAC (line link, right side) on an LFE5U-85F, speed grade 8,
CABGA554. Frames from the host are classified, and the ones that policy
selects are sealed with AES-256-GCM under their security group's key and sent
to the line. Frames from the line that carry the security header are opened,
authenticated and checked against the replay window of their sender and
group, and are released to the host only when every check has passed. Other
frames pass in the clear or are dropped, as the classifier decides. Every
dropped frame increments exactly one drop counter.

This document is the behaviour that verification checks against. The
register map and port list are in ``interface.rst``, the unit boundaries
inside the core in ``microarchitecture.rst`` and the review findings in
``design_review.rst``.

Conventions
-----------

Every byte string on an internal port (frame data, keys, hash subkeys,
nonces, AAD, tags) is little-endian in its vector: byte *i* of the string
is bits ``[8i+7:8i]``. Multi-byte header fields are in network byte order
(most significant byte first) inside the frame, as usual for IPv4.

Frames on the links are Ethernet frames without their FCS, from the first
byte of the destination MAC address to the last byte of padding. The link
CRC-32 replaces the FCS on our links.

Clocks
------

============ ============ =================================================
Clock        Frequency    Source
============ ============ =================================================
ref          25 MHz       board oscillator, LVCMOS33, top bank
core         93.75 MHz    PLL, 25 MHz / 4 × 15, output divider 8 (VCO 750 MHz)
host_tx      150 MHz      PLL near bank 6, 300 MHz ECLK (VCO 600 MHz), CLKDIVF ÷2
line_tx      150 MHz      PLL near bank 3, as host_tx
host_rx      150 MHz      300 MHz forwarded clock on PCLKT6_0, ECLKSYNCB, CLKDIVF ÷2
line_rx      150 MHz      300 MHz forwarded clock on PCLKT3_0, as host_rx
spi          < 25 MHz     SCK pin
============ ============ =================================================

Link format
-----------

Each link direction has eight data lanes, one framing lane and a forwarded
clock, all LVDS. Every lane carries 600 Mb/s, double data rate on the 300 MHz
forwarded clock, which the transmitter sends edge-aligned with the data.
The gearing works in link words of four unit intervals (UI), one word per
150 MHz cycle. A link word is 32 data bits and a 4-bit framing code, so each
direction carries exactly 4.8 Gb/s of data.

Lane and bit order
~~~~~~~~~~~~~~~~~~

A link word holds four frame bytes, the earliest at bits ``[7:0]``. Each UI
carries one byte across the data lanes, byte 0 first, and data lane *i*
carries bit *i* of that byte. In UI *t* (0 to 3) of a word, data lane *i*
therefore carries ``word[8t+i]``, and the framing lane carries ``code[t]``.
Frame byte *k* is in word *k*/4 of the frame, at bits ``[8(k mod 4)+7 : 8(k mod 4)]``.

Framing codes
~~~~~~~~~~~~~

The framing code is ``{xoff, type[2:0]}``. ``code[3]`` is the sender's XOFF
request in every word except a training word.

===== ======= ========================================================
type  name    meaning
===== ======= ========================================================
0     IDLE    no data; allowed between frames and inside a frame
1     DATA    four frame bytes, the frame continues
2     CRC     the word is the CRC-32 of the frame; the frame ends
3     ABORT   the frame in progress ends bad; the data is ignored
4     LAST1   last data word, byte 0 valid
5     LAST2   last data word, bytes 0 and 1 valid
6     LAST3   last data word, bytes 0 to 2 valid
7     LAST4   last data word, all four bytes valid
===== ======= ========================================================

A frame is one or more DATA words, one LAST word and one CRC word, in that
order, with any number of IDLE words between them. A DATA or LAST word
outside a frame starts a frame. The CRC word's data is the CRC-32 value *c*
with ``c[7:0]`` at bits ``[7:0]``, the same byte order as an Ethernet FCS.
Our transmitters send at least one IDLE word after every CRC word, so a
256-byte frame takes 66 words. Our receivers also accept frames without the
gap.

The receiver ends a frame bad on any of these, and counts it in the port's
abort counter:

* an ABORT word inside a frame;
* any word other than IDLE or CRC after a LAST word (the word is then
  processed as if no frame were in progress);
* a CRC word after a DATA word (no LAST);
* a training word inside a frame.

A CRC or ABORT word outside a frame is ignored and not counted.

CRC-32
~~~~~~

The CRC is the Ethernet CRC-32 (polynomial 0x04C11DB7, reflected input and
output, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF), computed over the
frame bytes in order. It is the value that zlib's ``crc32`` returns. For the
bytes ``"123456789"`` it is 0xCBF43926. A frame is good when its CRC word
equals the CRC of its bytes.

The receiver checks the CRC on the core side of its FIFO, so the check also
covers the FIFO memory. A CRC word reaches the core only after the data of
its own frame, whatever reset or flush came before it, because the FIFO is
reset and flushed as a unit and the receiver discards the rest of a frame cut
by a flush up to its CRC or ABORT word. The top-level testbench and the link
unit tests check this rule in every run.

Frame length limits
~~~~~~~~~~~~~~~~~~~

The host receive path accepts frames of up to 4,096 bytes and the line
receive path up to 4,136 bytes (4,096 plus the 40 bytes that sealing adds),
CRC excluded. When a frame's byte count would pass its limit, the frame is
ended bad there and counted as oversize, and every further word up to and
including the next CRC or ABORT word is discarded. A frame of under 14 bytes
is delivered to the core like any other and classified there as malformed.

XOFF
~~~~

XOFF is a level. While a transmitter's receiver sees ``code[3]`` set in the
received words, the transmitter must send only IDLE words, inside a frame
or between frames, starting no later than 32 of its word periods after the
first word with XOFF set reaches its pins. Frames pause and resume; they are
never cut by XOFF. A training word carries no XOFF, and while a receiver
sees training words it takes the partner's XOFF as asserted.

Our receivers request XOFF from the partner when the buffer behind them can
no longer absorb one round trip. The round trip, counted in words of the
partner's link, is at most 96 words: our decision to the transmit pins
(about 12 words through the core-to-transmit synchronizer and serializer),
the partner's 32, cable and partner pipelines (about 16 words) and our
receive gearing, decode and FIFO crossing (about 16 words), with 20 words of
margin. That is 384 bytes, so every receive buffer asserts XOFF with at
least 1 KB of free space left and releases it above 2 KB.

Training and lock
~~~~~~~~~~~~~~~~~

Training words are sent in a repeating cycle of four, T, T, T, M, with the
following content:

====== ================ ============= ==============================
word   data             framing code  pattern on every lane (UI 0..3)
====== ================ ============= ==============================
T      0x0000FFFF       ``{s, 3'd3}`` 1, 1, 0, 0 (framing lane: 1, 1, 0, s)
M      0x00FFFFFF       ``4'b0111``   1, 1, 1, 0
====== ================ ============= ==============================

Here *s* is 1 when the sender's own receiver is locked. A T word is an ABORT
code whose data is the training pattern, and an M word is a LAST4 code, so a
receiver that is already in normal operation recognises training as an ABORT
word with the data 0x0000FFFF. An M word right after a training word is
itself taken as training, whatever follows it.

A receiver locks each of its nine lanes in three steps:

1. DELAYF centring. For each delay setting, the lane is sampled over 256
   words, and the setting passes when every word equals the word four
   earlier (the framing lane compares its first three UIs only). The delay is
   set to the middle of the longest run of passing settings.
2. Bit alignment. ALIGNWD is pulsed until the lane shows the cycle
   1100, 1100, 1100, 1110 (framing lane 110x, 110x, 110x, 1110).
3. Deskew. The position of the M word in the four-word cycle is found on each
   lane, and early lanes are delayed by whole words until every lane sees M in
   the same word. Lane skew of up to one word either way is corrected.

The receiver is locked when all nine lanes have passed and 64 further
training cycles have matched. It stays locked until its forwarded clock stops
or its domain is reset, or an upset corrupts its training state (below), and
checks nothing else in normal operation.

The training sequence keeps one flag per state, 13 in all. If an upset leaves
no flag set or more than one, the receiver goes back to step 1 within three
cycles of its 150 MHz clock and unlocks within four, without a domain reset. Its
transmitter then sends *s* = 0, and both ends train as described below. A
frame that was in progress is ended bad by the first training word that the
receiver decodes after it has locked again, and is counted as a receive
abort.

Each end's transmitter sends training while its own receiver is unlocked or
while it has not seen its partner locked. It has seen the partner locked
after a T word with *s* = 1 or any non-training word, and forgets that on a
T word with *s* = 0 or when its own receiver unlocks. From reset both ends
train with *s* = 0. The first end to lock sends *s* = 1, the other then locks,
sees *s* = 1 and changes to normal words, and the first end changes when it
sees them. The same sequence runs after a lost forwarded clock. A transmitter
always enters training with a T word, and one that changes from normal words
to training inside a frame sends that T word in place of the next word,
which ends the frame bad at the partner.

Lost forwarded clock
~~~~~~~~~~~~~~~~~~~~

A monitor in the ref domain counts receive-clock edges. When it sees fewer
than two edges of the divided receive clock in 1 µs, it holds the receive
domain in reset, unlocks the receiver and ends any frame in progress through
the FIFO as a flush. When the clock runs again for 10 µs it runs the
ECLKSYNCB stop and CLKDIVF reset sequence and releases the domain, which then
trains. Keys, counters, windows and buffered frames are in other domains and
are untouched.

Sealed frame
------------

A sealed frame is the original frame with the UDP destination port replaced
by the sealed-transport port, the 24-byte security header inserted after the
UDP header, the UDP payload encrypted and a 16-byte tag appended after it.
Ethernet padding of the original frame (bytes past the IPv4 total length)
is discarded. The IPv4 total length and UDP length grow by 40, the IPv4
header checksum is updated and the UDP checksum is set to zero. Options of
the IPv4 header and an 802.1Q tag are kept as they are.

Security header
~~~~~~~~~~~~~~~

======= ====== ===========================================================
Offset  Bytes  Field
======= ====== ===========================================================
0       1      version, 0x01
1       1      bit 7: epoch slot; bits 6 to 0: zero
2       2      group index (0 to 1,023; upper six bits zero)
4       2      replay entry index (0 to 4,095; upper four bits zero)
6       2      original UDP destination port
8       4      zero
12      6      sender identifier
18      6      sequence number
======= ====== ===========================================================

The 96-bit GCM nonce is header bytes 12 to 23, the sender identifier followed
by the sequence number. The receiver drops a frame whose version is not 1 or
whose zero fields are not zero as a bad header.

AAD and cipher
~~~~~~~~~~~~~~

The AAD is 39 bytes:

======= ====== ===========================================
Offset  Bytes  Field (from the sealed frame)
======= ====== ===========================================
0       4      IPv4 source address
4       4      IPv4 destination address
8       1      IPv4 protocol (17)
9       2      UDP source port
11      2      UDP destination port (sealed-transport port)
13      2      UDP length of the sealed frame
15      24     security header
======= ====== ===========================================

It takes three GHASH blocks, the last one zero-padded. The plaintext P is
the original UDP payload, of length *L* = IPv4 total length − 4 × IHL − 8
bytes of the original frame, which may be zero. The cipher is AES-256-GCM
with the 96-bit nonce above: C = GCTR(K, inc32(J0), P), the tag is the full
16 bytes of E(K, J0) ⊕ GHASH(H, A, C), and ``len(A)`` is 312 bits. The
receiver derives *L* from the sealed frame as its UDP length − 8 − 24 − 16.

GHASH
~~~~~

GHASH runs in two accumulators that share one multiplier. The *n* blocks of
a frame (three AAD blocks, ⌈*L*/16⌉ ciphertext blocks and the length block,
so 4 to 260) go to the two accumulators in turn. Each block is added to its
accumulator and the sum is multiplied by H², or by H for the frame's last
block. The frame's hash is the sum of the two accumulators after its last
block. With four blocks X1 to X4, for example, the accumulator of X1 ends at
X1·H⁴ + X3·H² and the other at X2·H³ + X4·H, and their sum is the GHASH of
the standard. H² is formed from H by squaring, which is linear over GF(2)
and needs XOR gates only, so it takes no multiplier slot. A block takes a
slot of two cycles, and its product is in its accumulator four cycles after
the block was taken, in time for that accumulator's next block two slots
later.

The two accumulators alternate across frames as well, and each starts a
frame with its feedback forced to zero. A frame therefore starts in the
accumulator that the previous frame's last block did not use: after an odd
block count in the other accumulator than its predecessor, after an even
count in the same one. Its first block may be taken in the slot right after
the previous frame's last block, while that block's product is still in the
multiplier, because the two never meet in one accumulator. Verification
checks that no block enters an accumulator whose previous product has not
been written. A frame takes *n* slots, or 2\ *n* cycles, and its hash is
ready four cycles after its last block is taken, one cycle later than with a
single accumulator.

Send counters and sequence numbers
----------------------------------

Each group has a 48-bit send counter that holds the last sequence number
used, zero after configuration. A sealed frame takes counter + 1 as its
sequence number, so the first sequence number of a group is 1. The new
value is written back before the first word of the frame leaves the seal
pipeline, and a value that was taken is never returned, even when the frame
is aborted afterwards. At 2\ :sup:`48` − 1 the group is exhausted. Its frames
are dropped and counted as exhausted and the exhausted alarm is raised. The
counter word also holds the 12-bit replay entry index that the group's
frames carry in their header. The host may set the counter and the index of
a group only while both of its epoch slots are invalid. The host never sets
a counter below a value that the group has used under a key that may be
installed again, because that would repeat a nonce; the engine cannot check
this.

Sender identifier
~~~~~~~~~~~~~~~~~

The 48-bit sender identifier is held in a core register that no reset
touches. It is zero after configuration. The host writes it as two words,
low then high, and the write of the high word updates both halves at once.
The update is refused, and the error bit set, while any epoch slot of any
group is valid. Transmit cannot be enabled until the identifier has been
written since configuration, so two engines that were both reset can never
seal with the same identifier unless the host gives them the same one.

Epochs and keys
---------------

Each group has two epoch slots. The epoch state of a group is the two
slot-valid bits, the transmit slot and the transmit-enable bit. A key row
(256-bit key and 128-bit hash subkey) is written only into an invalid slot,
in one write from the staging registers, and the slot becomes valid after
the write. The host install, switch and retire sequence for a key roll is:

1. install the new key into the free slot at every receiver and sender;
2. set the transmit slot of every sender to the new slot;
3. retire the old slot everywhere, after the longest time a frame can spend
   in flight through the network.

========== =============== ===================================== ==============================================================
Command    Slot before     Slot after                            Refused when
========== =============== ===================================== ==============================================================
INSTALL    invalid         valid                                 slot valid, or staging incomplete
SET_TX     valid           transmit slot, transmit enabled       slot invalid
TX_OFF     any             unchanged, transmit disabled          never
RETIRE     valid           invalid                               slot invalid, or slot is the transmit slot and transmit is enabled
========== =============== ===================================== ==============================================================

The staging registers are complete when every one of the twelve words has
been written since the last core reset or the last accepted INSTALL. A
refused command changes nothing and sets the command-refused error bit.

A frame fetches its key and epoch state once, at its start, and keeps that
copy to its end, so a switch or retire under traffic never changes a frame
in flight. A seal frame needs global transmit enabled, its group's transmit
enable set and its transmit slot valid, or it is dropped as no epoch. An
open frame needs the slot named in its header valid, or it is dropped as no
epoch. Host commands and frame fetches of the same group are ordered by the
epoch-state block. A fetch sees either all of a command or none of it.

Replay window
-------------

The replay tracker holds 4,096 entries that the host allocates. An entry is
valid bit, group, sender identifier, mark *M* (48 bits, the highest sequence
number accepted) and bitmap *B* of *W* bits (*W* = 64, or 128 after the
upgrade), where ``B[i]`` says that sequence number *M* − *i* has been
accepted. The host initialises an entry with its group, sender identifier
and mark, and the bitmap is set to 1 (the mark itself counts as seen). After
configuration every entry is invalid.

A sealed frame names its entry in the header. When every other check of the
frame has passed, the tracker reads the entry and decides, for sequence
number *S*:

* entry invalid, group differs from the header's, or sender identifier
  differs from the nonce's: drop, counted as replay entry;
* *S* > *M*: accept, with *d* = *S* − *M*, *B* ← (*d* ≥ *W*) ? 1 : (*B* << *d*) | 1, *M* ← *S*;
* *S* ≤ *M* and *M* − *S* ≥ *W*: drop, counted as behind the window;
* *S* ≤ *M* and ``B[M − S]`` set: drop, counted as duplicate;
* otherwise accept, with ``B[M − S]`` ← 1.

The entry is written only when the frame is accepted. When the host gives
an entry to a new sender, the initial mark must be at least the highest
sequence number that the new sender has already used in the group under a
key still valid, plus *W*. INIT marks only the mark itself as seen, so with
a lower mark the frames that the sender sent earlier within the window could
be accepted once more. Reordering within the
window is therefore accepted in any order, and each sequence number is
accepted at most once for as long as the entry stays with its sender.

The window counts the sender's sequence numbers in the group, not the
packets that one receiver gets. A sender has one counter per group, shared
by every receiver of the group, so a receiver that gets every *R*-th number
of a sender reaches back *W* / *R* of its own packets. With *W* = 128, a
receiver that gets all of a sender's frames of the group accepts a frame
127 packets late, one of two receivers in turn 63 packets late (127
numbers), and one of four 31. The requirement's 128 packets therefore hold
in the nonce's numbering, which is how the window is specified here, and a
host that needs a reach of 128 packets at every receiver must give each
receiver a group of its own.

The replay tracker and the send counters each run one read-modify-write at
a time, and a request that arrives while an update is in flight waits until
that update has been written. It is taken in the cycle after the write and
reads the written value, so a second fetch of a group gets the pending
value plus one and a second check of an entry sees the first check's
window. Nothing is forwarded, and this holds however close the requests
come. A waiting frame request (a check or a fetch) is taken before a
waiting host command, and requests that arrive in the same cycle are taken
frame first. A host INIT or counter SET that is taken first is therefore
seen by every later request, and one that waits behind a frame request is
applied after it. The answer comes in the cycle of the write, 9 cycles
after the request is taken for the tracker and 7 for the counters.

Header parser and classifier
----------------------------

The parser reads Ethernet with at most one 802.1Q tag (TPID 0x8100), then
IPv4 with options (IHL 5 to 15), then the UDP or TCP ports. A frame is
classified as one of:

=========== ===================================================================
class       condition
=========== ===================================================================
non-IPv4    EtherType (after an optional tag) is not 0x0800
malformed   shorter than its headers, IPv4 version not 4, IHL below 5,
            total length below 4 × IHL + 8 (UDP or TCP) or beyond the frame,
            UDP length not equal to the IP payload length on UDP frames
fragment    more-fragments flag set or fragment offset non-zero
(lookup)    anything else
=========== ===================================================================

The lookup key is 104 bits, the 13 bytes IPv4 source, IPv4 destination,
protocol, source port and destination port in network order, with each of
the five fields replaced by zeros where the direction's field mask clears
it. Protocols other than UDP and TCP have zero ports. The key is hashed with
the CRC-32 above over its 13 bytes, and the two candidate rows of the
direction's 512-row table are ``crc[8:0]`` and ``crc[24:16]``. A row matches
when it is valid and its key equals the masked key. The first row is
checked first. The host places each entry in one of its two rows.

The checks on the L4 header (its 8 bytes present, the UDP length) apply to
unfragmented datagrams only, since a fragment other than the first carries
no L4 header. The classifier answers once the headers have passed, before a
long frame has ended, so a total length beyond the frame is found at the
frame's end and the frame then takes the malformed default after all. A
sealed frame that runs short is dropped, counted as clear policy under a
seal default and as malformed otherwise.

An action is drop, clear or seal under a group. Action code 3 is taken as
drop. The non-IPv4, malformed,
fragment and miss classes take the direction's default actions, which reset
to drop. Only UDP is sealed. A seal action on any other protocol, or a seal default
on a frame that cannot be sealed (non-IPv4, malformed, fragment), drops the
frame, counted as not UDP.

On the open side, a frame that is IPv4/UDP to the sealed-transport port
and not malformed or a fragment is a sealed frame. Its lookup key is built
from the restored five-tuple, with the original destination port from the
security header. The frame passes the receive policy only when that lookup
gives seal under the group in the header; a miss fails the policy, and so
does any other lookup result, a drop or clear rule included. The miss
default does not apply to it. The security header is good (header_ok)
when the version is 1, the zero fields are zero, the UDP checksum is zero and
the UDP length is at least 48 bytes (UDP header, security header and tag). A clear frame whose action is
seal is dropped, counted as clear policy. Clear frames with action clear go
to the host, in order with the opened frames. Sealed and clear frames leave
for the line in the order in which they arrived from the host.

Opened frames
~~~~~~~~~~~~~

An opened frame is the sealed frame with the security header and tag removed,
the payload decrypted, the UDP destination port restored, the IPv4 total
length and UDP length reduced by 40, the IPv4 header checksum updated and the
UDP checksum left at zero. A frame shorter than 60 bytes is then padded with
zero bytes to 60 bytes, so a minimum-size frame leaves the engine at the
minimum size.

Drop precedence
~~~~~~~~~~~~~~~

On the open side, an IPv4 frame whose header checksum is wrong is dropped
and counted as IPv4 checksum, whatever its class. The seal side does not
check the host's IPv4 checksum, and its incremental update keeps a wrong one
wrong.

A frame that fails several checks is counted once, by the first in this
order: link (CRC, abort, oversize, overflow, flush, scrub), non-IPv4,
malformed, IPv4 checksum, fragment, lookup action (rule drop, not UDP, clear
policy, miss; clear frames only), bad header, no epoch, uncorrectable ECC, exhausted counter,
tag, receive policy, replay.

Resets
------

Each domain has its own reset. In the core and transmit domains, assertion
and release are both synchronized to the clock, so a reset can never race a
memory write. The address and data registers of memories have no reset, and
every write enable is gated by the synchronized reset. The receive and SPI
domains reset asynchronously and release synchronously, because their
clocks can be stopped.

=============== =========================================================================
Domain reset    Effect
=============== =========================================================================
core            Every frame in flight is discarded. Both FIFOs of each link are flushed
                as a unit and the frames lost are counted. A frame that the core had
                taken from a receive FIFO and not yet written into a transmit FIFO is
                counted as flushed by the link it arrived on, or by the transmit link
                once it was counted as forwarded. The epoch state is scrubbed
                from the start of the reset until 1,024 cycles after its release,
                during which the receive ports drop and count frames,
                XOFF is asserted on both links and the register bus answers busy.
                Control and configuration registers return to their reset values.
                Key rows, send counters, replay entries, classifier tables, statistics,
                drop counters and the sender identifier keep their contents.
host_tx or      The transmit FIFO of that link is flushed as a unit, and the frame in
line_tx         progress ends with an ABORT word. The core side sees a full FIFO while
                the flush runs.
host_rx or      The receive FIFO of that link is flushed as a unit, and the receiver
line_rx         unlocks and retrains. A frame that was partly written is ended bad.
spi             CS_n high resets the bit counter and shift register only.
=============== =========================================================================

A frame that a receive port drops because a flush holds its FIFO is counted
as flushed, not as an overflow.

The board reset (rst_n) resets every domain at once. Each receive domain then
stays in reset until its forwarded clock has run for 10 µs, as after a lost
clock. A frame that arrives while its receive domain is in reset reaches no
logic and is counted nowhere, and the frame that the receiver had started
when the reset came is ended bad like a partly written frame.

In the first cycle after any reset ends, every port is idle and can accept
a transfer only when its ready is high, which it is not before the logic
behind it is out of reset.

After a configuration
~~~~~~~~~~~~~~~~~~~~~

A reset keeps every memory, but a configuration does not. Whenever the FPGA
is configured, at power-up, after an upgrade or when the board falls back to
the shipping image, every memory holds zeros: send counters, replay entries,
key rows, epoch state, tables and statistics. The engine keeps no record of
the keys and sequence numbers that were used before, so it cannot tell a
fresh key from one used earlier, and it cannot check any of the rules
below. They are the host's, and they keep a (key, nonce) pair from ever
repeating and a frame from being accepted twice across configurations.

* Sending. The host installs only keys that were never installed before,
  or, for a key that may have been installed before, first sets the group's
  send counter (while both slots of the group are invalid) to at least the
  highest sequence number that the group used under that key. A counter left
  at zero under a reinstalled key would seal with used sequence numbers.
* Receiving. Every replay entry is invalid after a configuration, so the
  host initializes the entry of each peer sender before that group's keys
  are installed. Under a key that may have been installed before, the mark
  must be at least the peer's highest sequence number under that key plus
  the window *W* of the image now running, because INIT marks only the mark
  itself as seen and a frame up to *W* − 1 behind it is accepted. For example,
  a peer that had sent up to 1,000 gets a mark of 1,064 in the shipping image
  and 1,128 in the upgrade. Since the mark counts as seen, the peer's frame
  that carries the mark's own number is dropped and counted as a duplicate,
  one frame per peer and reinstalled key, which the transport resends. Under
  keys never installed before, frames from before the configuration fail
  their tag, and any mark will do.
* Peers. This engine's sequence numbers continue from the counters that its
  host sets, so each peer's host initializes its replay entry for this
  sender again when the counters were set lower than before. A peer lowers
  a mark only after it has retired every key under which this sender used
  sequence numbers above the new mark.

ECC
---

Block memories store 64-bit words with SECDED (72,64). A single-bit error
is corrected on read and counted; a double-bit error is uncorrectable.

============== ==============================================================
Memory         Uncorrectable error
============== ==============================================================
key store      the frame is dropped and counted as ECC
send counters  the frame is dropped, the group's transmit is disabled and the
               ECC alarm is raised, because a guessed counter could repeat a nonce
replay entries the frame is dropped and counted as ECC
classifier     the row is treated as a miss
seal store     the frame is aborted (inverted CRC) on the line and counted
hold buffer    the frame is aborted (inverted CRC) to the host and counted
statistics     the counter restarts from zero and the ECC alarm is raised
epoch state    (4 data + 4 check bits) the group's slots are taken as invalid
============== ==============================================================

The link FIFOs are covered by the link CRC instead.

SPI
---

The SPI port is mode 0 (SCK idle low, data sampled on the rising edge),
most significant bit first, one transaction per CS_n assertion.

=========== ===================================================================
Transaction Bytes on MOSI (then MISO)
=========== ===================================================================
write       0x02, address[15:8], address[7:0], data[31:24] ... data[7:0]
read        0x03, address[15:8], address[7:0], one turnaround byte; MISO then
            gives the status byte and data[31:24] ... data[7:0]
=========== ===================================================================

The status byte is bit 7 data valid, bit 6 write refused since the previous
status byte, bit 5 register bus busy, bits 4 to 0 zero. A write sent while
the register bus is busy is refused and sets the write-refused flag.

============================================ ======
Parameter                                    Value
============================================ ======
SCK period                                   ≥ 40 ns
CS_n low to first rising SCK edge            ≥ 20 ns
last rising SCK edge to CS_n high            ≥ 20 ns
CS_n high time                               ≥ 40 ns
last bits of two consecutive writes          ≥ 16 SCK periods apart
============================================ ======

MISO is driven only while CS_n is low.

Rate and latency
----------------

The core runs a 64-bit bus at 93.75 MHz (6.0 Gb/s), and each cipher takes a
128-bit block every two cycles, also 6.0 Gb/s. A 256-byte line frame takes 66
link words, 440 ns or 41.25 core cycles. Opening it, the core reads its 260
bytes (frame and CRC word) in 33 cycles, and GHASH hashes 3 AAD blocks, 11
ciphertext blocks (174 bytes) and the length block, 15 blocks or 30 cycles.
Each direction therefore has 8 core cycles per frame for the work that does
not stream. Key fetch, counter
update, pipeline fill and tag check overlap with the previous frame, and the
cipher takes back-to-back frames under different keys without a bubble
(after a frame with an empty payload it leaves one block slot empty).
Frames below 256 bytes are handled correctly but need not keep up.

At 4 KB the line frame is 4,136 bytes and its CRC, 1,035 words and a gap,
6.91 µs or 647.5 core cycles. The core reads it in 518 cycles, and GHASH
hashes 3 + 254 + 1 = 258 blocks in 516 cycles, so the slack grows with the
frame. The seal direction is limited by the line: a 4,096-byte host frame
takes 1,026 words on the host link and leaves as 1,036 words, so the host is
held back by XOFF about 1 % of the time at 4 KB and 13 % at 256 bytes
(66 words in, 76 out).

Each direction adds at most 2 µs from a frame's last bit in to its first
bit out on an idle output. The seal side is store and forward: after the
last bit, the receive gearing, decode and FIFO crossing take about 16 words
(107 ns), the CRC check and store commit 4 cycles (43 ns), the seal pipeline
about 24 cycles to its first beat (256 ns, its fetches overlap the frame's
arrival), and the transmit FIFO, serializer and gearing about 12 words
(80 ns), about 0.5 µs in all. The open side holds every frame until its
verdict: after the last bit, the receive side takes about 150 ns, the
ciphertext waits for its keystream (the classifier answers 20 beats after the
frame starts and the key fetch takes 8 cycles, both hidden behind the frame
from 256 bytes up), the tag leaves 13 cycles after the last input word, the
replay check takes 10 cycles and the hold buffer 5 cycles to release, then
80 ns of transmit path, about 0.6 µs at 256 bytes. Both leave more than half
of the 2 µs for the partner's own pipelines.

The seal store (12 KB) holds the frame being received (at most 4,096 bytes),
the frame being sealed (4,096 bytes) and the 1 KB that XOFF needs, 9 KB in
all, and 16 frame descriptors. The hold buffer (32 KB) holds the frames that
wait for their verdict, released in order, with XOFF asserted while less
than one maximum line frame (4,136 bytes) plus 1 KB is free.
