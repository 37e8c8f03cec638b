# Top-level testbench

The testbench drives `tse_top` only at its pins. Two link partners stand in for
the transport ASIC (host link) and the MAC (line link), a SPI master stands in
for the host's management port, and the reference model predicts every frame
and counter through DPI. Nothing inside the engine is observed, except by the
copy checks described below. The other exceptions are stimulus. The
`reset_tx` and `reset_tx_access` scenarios force the lock
outputs of the two transmit PLLs low and `reset_core_alone` that of the core
PLL, because a lost PLL lock cannot be caused from the pins, and the error
scenarios flip stored bits in the block RAMs and link FIFOs. Every path into
the engine that they use is listed once, at the top of `scenarios_signoff.svh`.

## Parts

| File | Contents |
|---|---|
| `tb_pkg.sv` | frame class, frame builder, CRC-32, AES-256 (for the hash subkey H), register constants |
| `link_partner.sv` | one link end: serializer with drift, wander and lane skew, receiver, training, XOFF, CRC |
| `spi_master.sv` | SPI mode 0 master at 24.9 MHz with the specification's shortest CS_n timing |
| `tb_harness.sv` | engine, partners, SPI master, models, scoreboards, key and nonce monitor, counter check |
| `scenarios.sv` | simulation settings and the scenarios, top module `tb_top` |
| `scenarios_signoff.svh` | the reset, error-injection, counter, register and minimum-frame scenarios, and the injection paths |
| `Makefile` | Verilator build into `build/tb` (or `BUILD=...`) |
| `run_scenarios.sh` | builds once, runs a list of scenarios, prints `N passed, N failed` |
| `scenarios_rate.svh` | the full-rate scenarios, included in `scenarios.sv` |
| `scenarios_upgrade.svh` | the field-upgrade scenario of a sender split between two receivers, included in `scenarios.sv` |
| `copy_checks.sv` | checkers bound into the engine that compare the registered copies of control flags |
| `frame_checks.sv` | checker bound into each link receive core that stops the run when a CRC entry is taken without the data entries of its frame |
| `run_rates.sh`, `rates_report.py` | run the full-rate scenarios and write their results file |
| `scenarios_store.svh` | the scenario of one-word host frames held in the seal store behind the line's XOFF |
| `scenarios_images.svh`, `run_images.sh` | the shipping image, the upgrade and the fallback in turn, with the host's and the checkers' state carried in a file |

The constants in `tb_pkg.sv` are typed in from the interface document rather
than imported from the RTL package, so a wrong address in the design is not
mirrored by the testbench.

## Simulation settings

Every setting is stated at the top of `scenarios.sv`. The ones that differ
from hardware are:

| Setting | Value | Hardware |
|---|---|---|
| `LOCK_DWELL` (words sampled per DELAYF setting) | 16 | the specification's 256 |
| host partner clock | +85 ppm, wander ±10 ppm over 40 µs | any within ±100 ppm |
| line partner clock | −95 ppm, wander ±10 ppm over 52 µs | any within ±100 ppm |
| board reference | +20 ppm | |
| lane skew, host partner | 0 to 1,050 ps across the data lanes, framing 400 ps, clock 200 ps | |
| lane skew, line partner | 100 to 1,550 ps across the data lanes, framing 800 ps, clock 0 ps | |
| partner reaction to XOFF | 30 of its words, plus one word to decode | at most 32 words |

`LOCK_DWELL` only shortens training. It is a simulation setting and must be
256 in the built image.

## How a frame is checked

Each partner reports every frame when its last word has left, and a feeder
process gives the frames and the register writes to the model in that time
order. The model's output goes into an expectation queue for the other link.
Every frame is built with a tag in its IPv4 identification field (or after the
EtherType of other frames), which sealing and opening keep, so each output
frame is matched to its expectation by tag and must equal it bit for bit. An
expectation that is passed over is a lost frame and fails the scenario, unless
the frame was in flight during a declared loss window (a reset or a stopped
clock). Frames sent from the line are sealed by a second model instance that
plays the remote engine, with the same keys and its own sender identifier.

A third model instance (the shadow) is fed the same frames and writes, except
that it takes a transmit-slot switch later than the primary. During a key roll
a frame near the switch may leave under either slot, and the scoreboard
accepts either, as long as no frame under the old slot follows one under the
new slot.

At the end of a scenario every counter of the interface document is read over
SPI and compared with the model. Counters whose value depends on when a reset
hit (flush, scrub, overflow, abort, no epoch and the forwarded counts) are compared only
in scenarios without a loss window. In every scenario the frames offered in
each direction must equal the frames delivered plus that direction's drop
counters, so a frame that is lost without being counted always fails.

A frame that the partner sends wholly inside a reset of the engine's receive
domain reaches no logic, so it is neither offered nor given to the model. The
testbench knows two such resets. The board reset holds both receive domains
from rst_n falling to at least 10 µs after it rises, and a stopped forwarded
clock holds its domain while the partner sends nothing. The part of a frame
that is on its way through the receive gearing when a reset hits belongs to
neither rule, so the testbench never lets such a reset meet a frame edge. The
board reset falls, and a stopped clock stops, only when no frame has started
or ended on either link within the last 45 words (300 ns, about three times
the gearing, decode and FIFO crossing), the frame in progress has at least
45 words to go, and no frame starts in the 45 words after rst_n falls. For
short frames the partners hold new frames for up to 2 µs to make such an
instant. A frame that is cut in the middle is then always seen in part and
counted, and a frame that has left the partner has always reached the
receive FIFO. This is what keeps the open miss count exact after a board
reset. Otherwise a frame that ends just after rst_n falls reaches the model
after its core reset, which has cleared the sealed-transport port, so the
model counts it as an open miss while the engine never sees its end. In the
present design the engine's forwarded clocks stop during the board reset, so
the partners unlock at once and cut their frames, and no frame has yet been
sent wholly inside a receive reset. The rule is kept for partners that do
not watch the clock.

A core reset alone (`reset_core_alone`, the core PLL losing lock) leaves the
receive domains running, so every frame reaches the engine. The testbench
gives the model each frame that ends after the reset began and starts before
the scrub has ended, as flushed when it started before the reset ended and
as dropped during the scrub otherwise. The scrub is taken to end 1,024 core
cycles after the release of the forced lock. No frame starts from the
instant the reset begins to 100 words (667 ns) after it ends, or within 100
words of the end of the scrub, which leaves room for the pipeline in front
of the port's drop decision to grow. Without this rule the frames dropped
during the scrub reach the model after its core reset has cleared the
sealed-transport port, and it counts them as open misses.

Injected memory errors are predicted by the scenario, because the model has no
ECC. A frame that an uncorrectable word drops is given to the model with the
counter that drops it, as for a link drop. A frame that an uncorrectable
seal-store or hold-buffer word ends bad is forwarded by the model as usual,
and the scoreboard then takes the bad copy on the link in place of the good
one and adds the drop counter and the transmit abort counter to the model's
counts. A frame spoilt in a transmit FIFO is dropped only by the partner's CRC
check, which the balance counts for it. Corrected errors and the ECC error
bits are added to the model's counts in the same way. Where the number of
corrected words depends on the instant of the injection (the frame buffers),
the count must lie between one and the words of the frame. The balance takes
the frames that the core ends bad once, although the drop counter and the
transmit abort counter both count them. The specification does not say
whether such a frame counts as sealed or opened. The testbench takes the
engine's rule, which the project's known issues also name: the seal
side counts a frame as sealed only when it leaves the seal pipeline good,
so a seal-store abort is not counted as sealed, while the open side counts
at the verdict, so a hold-buffer abort is counted as opened.

The key and nonce monitor parses every sealed frame on the line output, good
or bad, looks up the key that the testbench installed for its group and slot,
and fails on any (key, nonce) pair seen before in the run. After a core reset
the same key is installed again on purpose, so a send counter that went
backwards shows up as a repeated pair.

The link partners also check the engine's side of the link: framing, CRC, at
least one IDLE after each CRC word, and that the engine sends only IDLE words
from 33 word periods after the partner's XOFF was first sent (32 words plus
the word that carries the bit). The seal and open sizes scenarios check that
no frame leaves more than 2 µs after its last bit arrived on an idle link.

## Copy checks

Many high-fan-out flags of the engine are held in several registered copies,
each driving a slice of a wide register, and a copy that went out of step
would spoil only that slice. `copy_checks.sv` binds a checker into every
module with such a group (21 kinds, 88 instances in the engine). At every edge
of the copies' own clock it compares each copy with the term that the RTL
loads it from, a cycle late, or with the register that it must equal, or,
where the group has no master, with its first sibling. Copies with a
synchronous reset are compared from the edge after their reset is first seen,
and the rule for the asynchronous receive resets is stated next to their
checker. The first mismatch prints `FAIL name: copy check:` with the copy's
hierarchical name, the expected value and the clock edge, and stops the run.
The RTL of gcm_core, link_rx_core and link_rx_train checks some of the same
flags itself, so a fault that both see in one edge may be reported by either.
A bind whose target module does not exist is dropped without a warning, so a
census fails the run unless it finds exactly the listed checkers at time zero
and every one of them has seen its reset by 40 µs. The gcm and link unit
benches compile the same file with their own census. The gate-level run does
not, because the netlist has none of these modules.

## Scenarios

| Scenario | What it does |
|---|---|
| smoke | trains both links from reset, configures, sends 256-byte sealed and clear frames both ways, one with IDLE words inside |
| seal_sizes | host frames of 60 (padded), 61, 256, 1,500 and 4,096 bytes, one at a time, latency checked |
| open_sizes | the same sizes opened from the line |
| bit_flips | header, ciphertext and tag bit flips with a recomputed link CRC, and bad link CRCs; only the unflipped frames come out |
| replay | swapped pairs, duplicates, a frame held back past the window, a late frame within the window |
| key_roll | install the next epoch, switch the transmit slot and retire the old one under continuous traffic, no frame lost |
| min_frames | minimum-size frames both ways, opened frames padded to 60 bytes |
| classify | VLAN, IPv4 options, fragments, non-IPv4, TCP on a seal rule, malformed, masks, defaults, clear frame on a sealed flow, bad IPv4 checksum |
| xoff | the MAC drains at half rate and the transport at a quarter under full load, so both partners and the engine use XOFF |
| reset_core | board reset (rst_n) under full load, first SPI access right after, no sealing before a new epoch, counters and identifier kept, same key installed again |
| reset_tx | each transmit PLL loses lock for 2 µs under full load |
| reset_rx | each partner's forwarded clock stops for 3 µs under full load (clear traffic) |
| lost_clock | both forwarded clocks stop for 5 µs on an idle link, then sequence numbers continue and an old frame is a duplicate |
| spi_timing | back-to-back writes read back, writes refused and flagged during the scrub, irq_n |
| sender_id | enable refused before the identifier, identifier locked while a slot is valid, kept through a core reset |
| oversize | oversize, merged (lost end), missing CRC and aborted frames on both links, then normal traffic |
| reset_core_alone | the core PLL loses lock for 1 µs under full load, so the core domain alone is reset; a register write and read meet the release, the links stay locked, then the same keys again |
| reset_board | board reset for 2 µs under 256-byte frames, which makes the partners pause between frames for the reset; a register write and read at the release, then the same keys again |
| reset_spi | under traffic, CS_n rises after 3, 8, 23, 40 and 55 bits of a write and 30 of a read; the cut write has no effect and the next transaction is taken whole |
| ecc_state | single and double errors in the key store, both epoch-state copies, a replay entry, both classifier tables, both statistics memories and a send counter |
| ecc_buffers | single and double errors in the seal store and hold buffer in the middle of a frame, and errors in all four link FIFOs |
| counters | the counters that no other scenario reaches (host CRC, open rule drop, fragment and malformed, receive policy, open no epoch, replay entry mismatch, exhausted) and the per-group statistics |
| min_back_to_back | 120 minimum-size frames queued on each partner at once, with a key-row write between frames of one source |
| reset_tx_access (sign-off) | each transmit PLL loses lock for 2 µs under full load, with a register write and read at the release |
| lost_clock_sealed | each forwarded clock stops for 3 µs under sealed traffic; the engine retrains, resends nothing and keeps every key, counter and window |
| overflow (sign-off) | each partner ignores the engine's XOFF while the other side holds the engine's output back, so both receive FIFOs overflow |
| registers (sign-off) | every register and the gaps between them read after reset, after two write patterns and after each command, against the model |
| read_lag | every counted event raised at its unit's event output, its counter read back 21, 22 and 23 core cycles later at the register bus; every read from 22 cycles on must see it (`+lag_bound=N` moves the bound, to see the check fail) |
| staging | INSTALL with 11 of the 12 staging words written, then with all 12, against the specification's outcome |
| table_reload | classifier rows removed and written back over SPI under traffic; every frame classified by a whole entry and every frame in between counted once |
| split_sender | one sender's numbers of a group go in turn to the engine and to a second receiver; the engine's frames arrive reordered to the window's edges and duplicated, and its replay entry is read back (see below) |
| open_total_length | frames from the line whose IPv4 total length runs 1 to 400 bytes past their end (UDP, TCP, protocol 174, 802.1Q, 10-byte payloads, a fragment, clear, seal and drop rules, a wrong IPv4 checksum, a sealed frame), one at a time under each malformed default (see below) |
| seal_total_length | the same kinds of frames from the host, which the seal side gives its malformed default |
| open_total_length_rule | a frame on an open drop rule that runs short, under the malformed defaults clear and seal |
| open_total_length_early | frames from the line that run 1 or 400 bytes short under a malformed default of clear, on a drop rule, an action code 3 rule, a seal rule, a miss and a fragment under drop and seal defaults, and seal rules under OPEN_MASK 0x07; each must leave on the host link (see below) |
| open_runt | a 9-byte and a 13-byte frame and a frame ended by ABORT after three words, each followed by a sealed frame at once or 20 µs later |
| open_checksum_after_short | 52 pairs from the line: a short frame whose parse ends early, then a good IPv4 frame in the next word or one IDLE word later; the second frame must leave or take its own drop, never IPv4 checksum (see below) |
| short_frames_xoff | 400 host frames of 5 to 8 bytes back to back while the line partner holds XOFF for 60 µs, passed in the clear by the malformed default, then the same with one bad CRC; every frame must leave as sent and in order (see below) |
| reset_sweep_min (sign-off) | a core reset at each cycle offset of a minimum frame's passage (every cycle for offsets 0 to 23, then every 8), each followed by traffic that must be exact and counted |
| reset_sweep_256 (sign-off) | the same across a 256-byte frame |

`+plant=staging`, `+plant=table_reload` and `+plant=reset_sweep` spoil one
input of those scenarios on purpose, so that each check is seen to fail.
`+plant=split_sender` expects the frames exactly `WINDOW` numbers behind to
be accepted, one past the window, and the scenario must then fail on each.
`+plant=open_runt` spoils the CRC of each sealed frame after a runt, so that
its opened count and delivery checks fail.

The five marked sign-off run with `make signoff-scenarios` (or
`tb/run_scenarios.sh BUILD signoff`) rather than in CI. The register
read-back alone takes about a minute, the two reset sweeps about 70 and
110 s, `reset_tx_access` repeats `reset_tx`
with a register write and read at each release, and `overflow` sends about
100 KB against a stopped output.

In `reset_rx` the traffic around the stopped clocks is clear. A stop that
meets the last words of a frame in the receive gearing loses a frame that the
model has already sealed, which leaves the model a number ahead, so
`lost_clock_sealed` stops each clock only at the guarded instant described
above and keeps sealed traffic on.
After a core reset the send counters are read back over SPI, checked against
the frames sealed before the reset, and written into the model.

`open_total_length` sends its frames one at a time with a miss default of
clear, so that a frame wrongly taken as whole would leave. The classifier can
only find a total length beyond the frame at the frame's end, after it has
answered for the headers, and the frame must then take the malformed default
after all. Besides the model's counters, each frame must move exactly its
own counter by one, and the frames that leave on the other link are counted.
With the malformed default at drop every case counts 33, including the frame
on a drop rule (malformed comes first in the drop precedence) and the one with
a wrong IPv4 checksum. At clear the frame leaves (52), and a wrong checksum
then drops it as counter 38. At seal it is dropped as a clear frame on a
sealed flow (37). `seal_total_length` sends the same kinds from the host,
which give 17, 51 or 21 (not UDP). `open_total_length_rule` expects a frame
on a drop rule to leave (52) when the malformed default is clear and to count
37 when it is seal, as the drop precedence orders it.

`open_total_length_early` covers the other answers that the classifier can
give for a long frame's headers before its end shows the frame short. With
the malformed default at clear, each short frame must leave on the host link
and count 52, whether its headers hit a drop rule, a rule of action code 3, a
seal rule, a miss or a fragment default of drop or seal, or a seal rule under
OPEN_MASK 0x07 (protocol 51, and UDP and TCP on other ports than the rule's).
Every row is sent as UDP and as TCP, 1 and 400 bytes short, after the same
frame whole, which its early answer drops (36, 37, 35 or 34). One case is a
142-byte UDP frame with a total length of 129 on a drop rule. The controls
are a short miss under a clear default (52), short frames on the drop rule
under the malformed defaults drop (33) and seal (37), one with a wrong IPv4
checksum (38), and a sealed frame at the end (50). Each case prints a pass or
FAIL line in the log, and after a failed case the watched counters that it
moved are named.

`open_runt` checks that a runt or an aborted frame (33 or 9) leaves the
sealed frame behind it opened and counted (50).

`open_checksum_after_short` sends pairs of frames from the line, one pair at
a time. The first frame of a pair is short and its parse ends early: ARP or
IPv6 of 36 to 39 or 44 to 47 bytes, the same behind an 802.1Q tag (38, 39
and 43 to 47 bytes), or IPv4 of version 6 with IHL 15 (60, 68 or 76 bytes).
The byte where an IPv4 header would start holds 0x45 to 0x4F. About two in
three first frames carry a run of 1 to 6 IDLE words after their fourth word
or a later one, and the second frame starts in the word after the first
frame's CRC word or one IDLE word later (`no_gap` of the frame). The second
frame is a good IPv4/UDP frame of 62 to 121 bytes that misses under a miss
default of clear, or in one pair of ten a fragment under a fragment default
of seal. The first two pairs are a fixed 39-byte ARP frame, followed by a UDP
frame and by a fragment. With the non-IPv4 and malformed defaults at drop,
each pair must count 32 or 33 for its first frame and 52 or 37 for its
second, and counter 38 must not move. The frames come from `+seed=N` (1 by
default).

`short_frames_xoff` fills the seal store with frames that each take one core
word, the case in which the most frames end while their classifier results
are still on the way. Frames under 14 bytes are malformed, and
SEAL_DEFAULT_1 at 0x400 passes them in the clear. The line partner sets XOFF in every word from the start
of each phase, and 2 µs later the host partner is given 400 frames of 5 to 8
random bytes, each a DATA, a LAST and a CRC word with no IDLE word between
frames. The host partner obeys the engine's XOFF 31 words after it arrives,
and `+host_xoff_delay=N` sets that to N + 1 words. The engine must have held
the host partner with XOFF in each phase. At 62 µs the line partner
releases XOFF. Besides the model's scoreboard, which matches these untagged
frames in order, every frame that leaves on the line is looked up in the list
of frames sent, so the log names the frames lost and those that left changed.
Counter 51 must stand at 400 after the first phase and at 799 after the
second, and every seal-side drop counter at zero, except counter 0, which
counts the second phase's bad frame. That frame is drawn from the second
half, and it and the frames come from `+seed=N` (1 by default).

`split_sender` shows that the replay window counts a group's sequence
numbers, not the packets that one receiver gets. The peer seals group A and
gives every second number to the engine (receiver A) and the others to
receiver B, a fourth model instance with its own replay entry for the same
sender and group. B takes its frames in order and must open every one. In
strict turns a frame at A that is `WINDOW`/2 − 1 of its own packets behind
its mark is `WINDOW` − 2 numbers behind and is accepted, and one `WINDOW`/2
packets behind is `WINDOW` numbers behind and is dropped as behind the
window. At `WINDOW` 128 that is 63 packets accepted and 64 dropped, at 64 it
is 31 and 32. All of A's numbers then have the same parity, so no frame can
be exactly `WINDOW` − 1 numbers behind. B therefore misses one turn, A takes
two numbers in a row, and after that a frame `WINDOW` − 1 numbers behind
(`WINDOW`/2 of A's packets) is accepted while frames `WINDOW` and
`WINDOW` + 1 behind are dropped. Duplicates are sent at the mark, in the
middle of the window, at its farthest accepted distance and right behind their
original. Each frame's distance and its count of A's packets are checked
against the plan before it is sent, and after each step the frames
delivered and the behind-window and duplicate counters must have moved as
planned. The engine's entry is read back at the end: its mark, and a bitmap
with every second bit set, since B holds the other numbers.

## Running

```
tb/run_scenarios.sh                       # all scenarios, build in build/tb
tb/run_scenarios.sh build/tb smoke xoff   # a list
tb/run_scenarios.sh build/tb signoff      # the sign-off scenarios, as make signoff-scenarios
build/tb/obj/Vtb_top +scenario=smoke +heartbeat
```

The build takes the design from `rtl/files.f`, the primitive models from
`sim/primitives/*.v` and the model library from `make -C model lib`. A missing
list or library fails the build, and every scenario of the list then counts as
failed. Each scenario ends with `PASS name` or `FAIL name: N errors`, and the
driver counts a time-out (`SCENARIO_TIMEOUT`, 300 s), a crash or a missing
verdict line as a failure. `SCENARIO_JOBS` (default 2) scenarios run at a
time. `MAKEFLAGS_TB` passes settings to the build (for example `WINDOW=128`
for the upgraded image) and `SCENARIO_ARGS` passes plusargs to every run.
`+no_skew` removes the lane skews, and `+heartbeat` prints progress every
10 µs. The build keeps Verilator's assertions on (`--assert`), so a `unique`
or `priority` case that matches twice, or a `$fatal` in the RTL, stops the run
with an `%Error` or `%Fatal` line, and the driver reports that line as the
failure.

## Full-rate runs

`make rates` builds the testbench into `build/rates`, runs the scenarios of
`scenarios_rate.svh` two at a time through `run_scenarios.sh` (driven by
`run_rates.sh`) and writes `runs/rates/results.md` from their logs with
`rates_report.py`. The runs are not part of CI. Each load run offers a
thousand frames each way (`RATE_ARGS=+frames=N` changes that) and passes
`+limit_us=20000`, because a thousand 4 KB frames take about 7 ms of
simulated time against the 4,000 µs time-out of the short scenarios.

| Scenario | Load |
|---|---|
| rate_256 | 216-byte host frames, sealed to 256 bytes, and 256-byte sealed line frames |
| rate_4k | 4,096-byte host frames (4,136 on the line) and 4,136-byte sealed line frames |
| rate_mix | clear sizes drawn evenly from 216 to 4,096 bytes in each direction |
| rate_reorder | 256-byte line frames of one sender in blocks of WINDOW (1,024 frames), the first block reversed and the others shuffled, with rate_256's host load |
| rate_replay | 256-byte line frames in order, a duplicate after every fourth (0 to WINDOW − 1 behind the newest) and a copy behind the window after every other fourth (WINDOW to WINDOW + 199 behind) |
| rate_roll | rate_256's load while group A rolls its key: both receivers install slot 1, both senders switch to it, both retire slot 0 |
| rate_latency | 60, 256, 1,500 and 4,096-byte frames sent one at a time each way, three of each |

The partners count the words that they send and receive outside training.
The measurement window opens once 20 frames have been delivered each way and
closes when either side's last frame is handed to its partner, so both
partners are still backlogged. A partner that runs short of frames in the
window fails the run. When neither partner has sent a frame for 200 µs the
run fails at once and withdraws the rest of its load, so a stuck link costs
200 µs of simulated time rather than the whole time-out. The line input is full when the engine never asserts
XOFF to the line partner in the window. The line output is full when it
carries no IDLE word beyond the one after each CRC word, with one allowed
for the window's edges. That check fails only the three size runs, since
the other load runs are about the open side and the key roll. Rates are frame
bytes without the CRC over the window's length, so a full line of 256-byte
frames carries 4.65 Gb/s in its 66 words a frame.

In rate_roll the primary model takes the transmit-slot switch 40 µs before
the SPI write and the shadow 40 µs after it. A host frame can wait behind the
12 KB seal store for about 20 µs at line rate before it fetches its key, so
a frame fed to the models outside that span has one possible slot. Slot 0 is
retired 60 µs after the last line frame sealed under it has left the
partner. The dropped copies of rate_replay are counted exactly: the
duplicate and behind-window counters must equal the copies sent.

`rate_latency` uses the same measure as the size scenarios (first bit out
after the frame's CRC word has fully arrived) and fails above 2 µs.

## Across images

A configuration clears every memory of the engine, so the rules that keep a
(key, nonce) pair unique and a frame from being accepted twice across
configurations are the host's (specification, After a configuration). The
`images` scenario runs the shipping image, the upgrade and the fallback with
the host keeping those rules. Verilator fixes `WINDOW` when it builds, so each
image is a run of its own with the build of its window, and the engine starts
from zeros as after loading a bitstream. `tb/run_images.sh BUILD64 BUILD128`
(or `make test-images`) builds both testbenches where needed, runs the three
images in turn with `+images_phase=shipping|upgrade|fallback` and
`+images_state=PATH`, and prints one pass or fail for each. The three runs
take about 75 s of wall time after the builds.

The state file carries what the host, the peer engine and the checkers
must remember. That is the keys installed, our highest sequence number and
the peer's for each group and key, every (key, nonce) pair that the key and
nonce monitor has seen, every pair that the engine has accepted from the
line, a few accepted frames to send again byte for byte, and the next frame
tag. Its last line gives the number of lines before it and their CRC-32. A
run fails when the file is missing, was written by another image than the
one before, or has a line that does not parse or does not match the last
line. The driver also fails a run that leaves no whole file.

In every image the host follows the interface document's sequence after a
configuration. Group A gets key A0 again each time. Its send counter is set
to our highest sequence number under A0, and the peer's entry is initialized
with a mark of the peer's highest sequence number under A0 plus the window
that CONFIG reports. For example, after a shipping image in which the peer
sent up to 89, the upgrade sets the mark to 217. Group B gets a key never
installed before, and its counter and mark stay at zero. Each image then
sends, in this order:

1. Every frame kept from the earlier images, up to 127 behind the newest of
   its image. Those of group A must be dropped as behind the window (counter
   45), and those of group B for a bad tag under the new key (counter 42).
2. Sealed and clear frames both ways, at about a quarter of the line rate.
3. `WINDOW` + 1 fresh frames of group A, the newest first, then the one a
   whole window behind it (dropped as behind the window), the one
   `WINDOW` − 1 behind (accepted), the others from newest to oldest, and a
   duplicate (counter 46).

Note that the peer's fresh frame whose sequence number equals the mark (217
in the example) is dropped as a duplicate, because INIT marks the mark itself
as seen. The specification's rule costs one frame of each reinstalled key
in this way, and the scenario expects it in counter 46.

Besides the scoreboards and the counters against the model, the key and
nonce monitor fails on a pair that any earlier image used, and the replay
monitor in `tb_harness.sv` on any frame of the line that is accepted a second
time, in this image or an earlier one. A pair or frame that an earlier image
recorded is reported as first seen or accepted as number 0. The three drop
counters and both send counters are also checked against what was sent,
without the model.

Bitmap bits 64 to 127 of an entry are never set in the upgrade. INIT sets
only the mark's own bit and no command writes a bitmap, so a window cannot be
carried bit for bit into another image. The mark of the peer's highest
sequence number plus the window drops every frame from before the
configuration, including frames still in flight then, which the scenario
does not send.

`tb/run_images.sh BUILD64 BUILD128 --plant NAME` runs the three images with
one fault planted, and passes only when a run fails with that fault's
message. `--plant all` runs every one in turn. With the mark plant the
upgrade accepts seven kept frames again, among them the one that was 70
behind the shipping image's newest frame.

| Plant | Fault | Caught by |
|---|---|---|
| counter | group A's counter left at zero under its reinstalled key | key and nonce monitor |
| mark | the peer's entry initialized at its highest sequence number, without the window | replay monitor |
| window | in the upgrade, the mark 64 above the peer's highest (the shipping image's window) | replay monitor |
| missing_state | the state file removed before the upgrade | loading the state |
| corrupt_state | the last digit of a send-counter record changed | the CRC-32 of the last line |
| truncated_state | the last line removed | loading the state |

## Limits

Errors are injected through the simulation-only `flip_bits` function of
`ram_sdp` and the `mem` array of the FIFO block-RAM model, so they reach only
memories of those two kinds. Whether `spi_miso` is released while
CS_n is high is not checked, because Verilator has no high-impedance value.
Frames in flight inside the engine at a reset cannot be predicted, so around a
reset the scoreboard accepts their loss and the drop counters must balance
instead. A frame that the engine's transmitter cuts with training after its
receiver unlocks must be counted by a transmit drop counter. The
specification does not name that counter, so the balance check accepts any
of the direction's counters.

Where the specification leaves the count of corrected errors open, the error
scenarios test this rule: every read that corrects a word counts once, and a
word that is written back after the read (send counter, accepted replay
entry, statistics) is clean from then on, while key rows, epoch state and
table rows stay corrected on every read until the testbench flips the bit
back. A double error in a statistics word makes the increment that finds it
write 1. The scrub window of a core reset is taken from the release of the
forced lock plus 1,024 core cycles, without the few cycles of the reset
synchronizer. A link FIFO error is injected by flipping a data bit of every
entry every 50 ns while the frame passes, so the check relies on at least one
of its words being in the FIFO at one of those instants. The guard on a
stopped clock was added for a case that the runs so far have not hit by
chance: without it `lost_clock_sealed` still passed.
