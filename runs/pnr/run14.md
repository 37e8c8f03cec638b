# Run 14: the receive core's paths, and where the window-128 image is congested

Run 13 closed the shipping image with nine-column regions on the committed seed 3 and seeds 2
and 4, with 1.9 % of core margin on seed 3, and seed 1 missing by 0.110 ns. Run 14 reads the
near-critical core paths of those four routes, changes the link's receive core, and repeats
`make release` from a clean checkout with nine columns as the default. It also looks for the
cause of the window-128 image's congestion.

## 14c: the core paths within 1 ns of failing

OpenSTA on the four routed seeds of 13n9 (their SDF and netlist, `report_checks -slack_max 1.0`,
one path per endpoint) lists every core endpoint within 1 ns of failing:

| Seed | Endpoints | Where |
|---|---|---|
| 3 | 4 | line and host `u_rx_core`: ev_code CE and LSR, load and move flag copies |
| 1 | 7 | host `u_rx_core`: e_flat LSR (-0.110), load flag copies; line ev_code |
| 2 | 0 | |
| 4 | 1 | host `u_rx_core`: ev_code CE |

Every one is in link_rx_core. Three kinds of path:

```
EBR DOA10 -> beat_bytes (2 LUTs) -> aborted -> ends -> open -> e_flat_TRELLIS_FF_Q_186.LSR at (43,16)   seed 1, 10.78 ns
v_word -> CRC compare (5 LUTs) -> h_error -> v_dropping -> v_reason -> ev_code.CE at (64,28)           seed 3, 10.46 ns
EBR DOA14 -> aborted (3 LUTs) -> e_left_next -> h_valid_next -> move_next -> move_copy.M                 seed 2, 9.43 ns
```

The byte clear of the entry data (`beat_data`) had been mapped as the synchronous reset of the
entry flip-flops, so the FIFO output reached their LSR pins through six LUTs and across the
die, where the entry's data bits were placed near their readers. The event code register,
whose load is the port's event merge, stood 51 and 45 columns from the compare that enables
it on seeds 3 and 1 (on seed 4 the distance was in rows). The load and move flags took eight LUT levels from the FIFO output.

430f512 changes link_rx_core:

* the entry stage keeps the raw data and a registered byte mask, which the held stage applies
  as it loads (one LUT), so no entry flip-flop has a data-dependent reset;
* the entry flags take a two-term decode of the head entry (`entry_small`, `entry_beat`);
* the verdict's event is registered a second time on its way out (`verdict_valid`,
  `verdict_code`, then `ev_valid`, `ev_code`), so its logic ends beside the CRC compare. The
  event reaches the port's merge one cycle later; the read lag is stated from the port's
  event output and is unchanged.

A miter of the old and new module proved, by abc pdr, the stream outputs equal on every cycle
and the new event equal to the old one a cycle later (with invariants pairing the two copies'
registers and both started from the same power-on state), and 20 million random cycles
showed no mismatch. The miter is not committed (README, known issue 20). Out of context,
link_rx reaches 230.79 MHz on rx_sclk and 171.67 MHz on core_clk (seed 1, release run).

7ad811f also changes link_rx_train: a state that is not one-hot falls back to S_LOAD (review
U7). It adds nine flip-flops, and the receive harness's deepest rx_sclk logic is now five LUT
levels, exactly the limit of link_sclk_depth (four before).

## 14n: `make pnr-seeds` of 7ad811f, nine-column regions

The release run of 7ad811f (`make release` on a clean clone, with the window-128 stream, the
out-of-context runs and the simulations beside it), `flow/check_seeds.py`:

```
| Seed | core | host receive SCLK | host transmit SCLK | line receive SCLK | line transmit SCLK | ref_clk | spi_sck | hold |
|---|---|---|---|---|---|---|---|---|
| 3 | 97.80 of 93.76 | 200.96 of 150.01 | 200.00 of 150.01 | 202.80 of 150.01 | 193.16 of 150.01 | 110.84 of 25.00 | 214.00 of 25.00 | 0.329 ns |
| 1 | 100.62 of 93.76 | 191.02 of 150.01 | 190.73 of 150.01 | 187.69 of 150.01 | 191.61 of 150.01 | 114.44 of 25.00 | 187.51 of 25.00 | 0.359 ns |
| 2 | 97.96 of 93.76 | 177.40 of 150.01 | 191.94 of 150.01 | 206.65 of 150.01 | 201.73 of 150.01 | 131.48 of 25.00 | 221.34 of 25.00 | 0.317 ns |
| 4 | 98.64 of 93.76 | 203.54 of 150.01 | 208.38 of 150.01 | 200.64 of 150.01 | 181.13 of 150.01 | 117.33 of 25.00 | 223.76 of 25.00 | 0.359 ns |

committed seed 3 met; 3 of 3 other seeds met
```

Every clock meets, setup and hold, on all four seeds. Router1 took 5,746, 5,673, 6,731 and
5,247 s on seeds 3, 1, 2 and 4. The worst core paths now:

```
seed 3  u_host_link.u_rx_core.v_word[5] -> ... -> verdict_code.CE      10.23 ns (1.65 logic, 8.57 routing)
seed 1  u_host_link.u_rx_fifo EBR DOA12 -> ... -> move_copy[1].M       9.94 ns (2.18 logic, 7.76 routing)
seed 2  u_host_link.u_rx_fifo EBR DOA10 -> ... -> move_copy[1].M       10.21 ns (2.18 logic, 8.03 routing)
seed 4  u_statistics.host_seen -> one LUT at (113,60) -> host_seen.CE   10.14 ns (0.57 logic, 9.56 routing)
```

The receive core still holds the worst path on seeds 3, 1 and 2. On seed 3 the verdict
register (verdict_code at (26,13)) was still placed 27 rows from the compare's last LUT at
(16,40), a net of 2.29 ns, so the second register moved the endpoint but not the distance. On
seed 4 the statistics' host_seen flip-flop was placed at (51,15) and the LUT that feeds
its own enable at (113,60), so one LUT costs 9.56 ns of routing. The placement is
`run14_placement.png` (seed 3, coloured as in run 7).

`make census` finds no failing endpoint on any of the four seeds, and `make cdc` passes on all
four: the worst skew between the bits of a gray count is 1.613 ns against 10.667 ns (the link
drop and cut counts, seed 3) and of a FIFO pointer 1.404 ns against 6.666 ns (seed 3); the SPI
request's held address and data arrive 2.087 ns after the handshake against 11.765 ns on seed
3. The hold check (`make sta`, OpenSTA on nextpnr's SDF) meets on every clock and on the
I/O registers, worst 0.317 ns (seed 2). ecppack packs seed 3's configuration (the bitstream is
not committed).

### Before and after, per clock

Routed MHz over the four seeds, committed seed 3 in brackets.

| Clock | 13n9: abe304f | 14n: 7ad811f | Constraint |
|---|---|---|---|
| core | 92.79 to 106.09 (95.57), seed 1 fails | 97.80 to 100.62 (97.80) | 93.76 |
| host receive SCLK | 172.80 to 208.94 (201.21) | 177.40 to 203.54 (200.96) | 150.01 |
| line receive SCLK | 191.94 to 207.00 (207.00) | 187.69 to 206.65 (202.80) | 150.01 |
| host transmit SCLK | 191.98 to 213.08 (191.98) | 190.73 to 208.38 (200.00) | 150.01 |
| line transmit SCLK | 180.96 to 197.32 (180.96) | 181.13 to 201.73 (193.16) | 150.01 |
| ref_clk | 126.14 to 149.52 (137.82) | 110.84 to 131.48 (110.84) | 25.00 |
| spi_sck | 189.14 to 212.09 (196.73) | 187.51 to 223.76 (214.00) | 25.00 |

The core's smallest margin over the four seeds rose from -1.0 % (seed 1) to 4.3 % (seed 3),
and its spread narrowed; seed 2 lost the 13 % it had. The 13n9 figures were placed by hand
beside the release run of abe304f; the 14n figures are `make pnr-seeds` as committed.

## 14w: the window-128 image

### Without regions

The window-128 netlist of abe304f, placed without SCLK regions on seeds 1, 2, 3 and 4 (14wn,
`SCLK_REGIONS=0`, `STALL_LIMIT=1500`): the static placer's strict legaliser went silent on all
four and `flow/pnr.sh` stopped them after 1,500 s, as on seed 7 in run 12. The legaliser's
loop for one cell (nextpnr 0.11, `placer_static.cc`, read in its source) ends only when it
finds a legal site, so a cell with none, such as a flip-flop whose clock, reset and enable
match no free slice within the clusters it may not move, keeps it searching without a line
in the log. That is consistent with what we see but was not shown for a particular cell.

### Router2's congestion map

Router2 with its heat map on the window-128 image of abe304f (nine columns, seed 7, the
release run's placement, 14wr2) stood at 48,086 overused wires at iteration 7, 40,799 at 14
and 38,379 at 19, where it was stopped. By unit (`flow/congestion_by_unit.py`, iteration 7):

| Unit | Overuse | Cells | Per cell |
|---|---|---|---|
| open rounds | 11,774 | 18,740 | 0.63 |
| open GHASH | 11,482 | 8,799 | 1.30 |
| seal rounds | 11,102 | 18,739 | 0.59 |
| seal GHASH | 7,368 | 8,799 | 0.84 |
| u_line_link | 6,753 | 5,619 | 1.20 |
| open cipher control | 5,391 | 6,517 | 0.83 |
| u_replay_tracker | 4,795 | 4,673 | 1.03 |
| u_open_pipe | 4,286 | 10,318 | 0.42 |
| u_host_link | 4,277 | 5,618 | 0.76 |
| open classifier | 4,140 | 4,641 | 0.89 |
| u_reg_bus | 3,602 | 6,374 | 0.57 |
| u_statistics | 3,251 | 1,897 | 1.71 |

(the twelve units with the most overuse)

Columns 99 to 116 and rows 56 to 87 hold 13.9 % of the overuse (13,512 of 97,298), against
4.1 % in the same box of the shipping image's map at the same iteration (13h, 2478e98, seven
columns). The cells there are the open GHASH (2,609), the statistics (1,314 of 1,897), the line
link (1,260, of them 129 in its 150 MHz training and decoder), the open cipher's control (1,127)
and the line receive stage (314). No cell of the open cipher's rounds lies in the box.
The most overused nets are the open cipher core's control nets (issue_busy's enable, 122;
feed_ready, 106; word_last, 86) and the replay tracker's window terms (ahead_q, 91;
far_ahead_q, 70).

### The logic S-box rounds on the seal side (d46b83f)

At window 128 both ciphers kept five block-RAM rounds, so the open side carried two more logic
rounds than in the shipping image, and open-side units lead the overuse. The rounds do not
stand in the congested box themselves, so that moving them relieves the open side is an
inference, and the commit message of d46b83f, which says that the open GHASH, rounds and
control lead the units, has their order loosely (control is sixth). d46b83f takes all 16 blocks that the
replay tracker gains from the seal cipher (rounds 1 to 3 in block RAM, 4 to 14 in logic) and
leaves the open cipher as in the shipping image (rounds 1 to 7). Row 22 keeps the seal
cipher's delay line and keystream buffer at site 28, where they stand in the shipping image,
with replay blocks in the gap. The window-128 netlist has 63,486 LUT4 (63,390 at 7ad811f) and
58,941 flip-flops; the window-64 netlist is the same as at 7ad811f apart from source-line
attributes, and its floorplan is unchanged. Six top-level scenarios (smoke, seal_sizes,
open_sizes, replay, key_roll, bit_flips) pass at `WINDOW=128` with the new assignment.

Three seeds were placed and routed with it, nine-column regions, by hand (14w9s, `flow/pnr.sh`
with `SCLK_REGION_COLUMNS=9`, the flow of d46b83f). All three legalised, seeds 1 and 2 for the
first time at window 128, to 844,182 to 850,267 of HPWL against 856,609 for the release run's
seed 7 at 7ad811f. Arcs left in router1's queue against routing time:

| Run | 560 s | 1,870 s | 3,200 s | 5,100 s | 6,660 s | last reading |
|---|---|---|---|---|---|---|
| 7ad811f, seed 7 (release run) | 169,065 | 107,382 | 83,948 | 61,391 | 45,481 | 35,603 at 9,382 s, stopped by the limit |
| d46b83f, seed 7 | 199,904 | 115,831 | 84,307 | 56,083 | 43,970 | 29,077 at 9,873 s (30,254 at 9,382 s), stopped |
| d46b83f, seed 1 | 185,171 | 103,478 | 68,814 | 43,368 | 34,753 | 20,598 at 9,848 s, stopped |
| d46b83f, seed 2 | 170,023 | 92,237 | 63,249 | 42,457 | 28,098 | 16,044 at 9,882 s, stopped |

On seed 7 the new assignment is behind the old one early (18 % more arcs left at 560 s), level
at 3,200 s, and 3 to 9 % ahead after it. Seeds 1 and 2, which were not placed with the old assignment, are further ahead.
The runs shared the machine with different loads, so routing time is only a rough measure.
None of the three finished. Router1 slowed as the queue shrank: on seed 2 the arcs left fell
by about 6 a second around 7,000 s and by about 1 a second after 9,000 s. The three runs were
stopped by hand after about 9,870 s of routing, unrouted, so no clock of the window-128 image
was recorded at d46b83f. The queue that is left points at the same remedies as the congestion
map: registered copies of the open cipher core's control nets and of the replay tracker's
window terms, and the statistics blocks out of the congested corner. None of them was tried.

## Release run of 7ad811f

`make release` on a clean clone of 7ad811f: 19 steps passed and 5 failed.

```
PASS ci, coverage, model, sta-selftest, gatesim, fourstate, signoff-scenarios, rates, pnr-w64,
     fourstate-image, census-w64-{3,1,2,4}, cdc-w64-{3,1,2,4}, bitstream-w64
FAIL ooc, pnr-w128, sta-w128, cdc-w128, bitstream-w128
```

CI passed 2,972 tests, coverage is 97.4 % of 3,675 lines, the rates are the figures of abe304f
(runs/rates/results.md), and the long scenarios, with the core reset swept over a minimum and a
256-byte frame, pass with the receive core's later event. The `make ooc` step failed because
its open-pipe run was stopped by hand by mistake while another run was being stopped; it was
run again alone on the same checkout and seed and meets (131.22 MHz, runs/signoff/ooc.txt).
The window-128 stream (the assignment of 7ad811f, nine columns, seed 7) was stopped by
`flow/release.sh`'s three-hour limit with 35,603 arcs left after 9,382 s of routing, so its four
steps failed. d46b83f changes only the window-128 image, and the release run was not repeated
for it.
