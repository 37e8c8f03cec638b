# Run 17: what keeps router1 busy on the window-128 image, and three floorplans against it

The window-128 image routed once, seed 2 of d46b83f (run 15), after 17,994 s of router1, and
other seeds had tens of thousands of arcs left after two and a half hours. Every run here places
and routes that same netlist (HEAD's window-128 netlist has the same canonical digest,
61da88dc…, from a synthesis of bfd2e3f) with nine-column SCLK regions, static placement and
router1, three placer threads, several runs side by side on the 15-core machine.

## 17q: router1's queue by net and unit

`flow/router1_queue.py` reads nextpnr's `--debug-router` output, in which router1 names the net
of every arc that it routes ("Routing arc N on net NAME (M arcs total)"), one line per step of
its IterCnt column. Run 17q repeats run 15's seed 2 with that output piped through it: the
placement list is byte for byte run 15's, and the remaining-arc count follows run 15's line for
line (277,676 at 100,000, 170,023 at 300,000, 137,268 at 400,000), so the counts below are those
of the one route that finished. The run reached a million arcs after 7,684 s. This router1 build
prints no ripup lines, so only routes are counted.

Arcs routed per unit against the arcs of the unit's nets (nets attributed by the first part of
their name in run 15's routed netlist, where nextpnr's generated names follow the driver's
unit), from the start and after the first million arcs, at IterCnt 1,700,000 (14,541 s), when
run 17q was stopped with about 10,000 arcs left by run 15's figures:

| Unit | Arcs of its nets | Routed, first 1.7 million | Times each arc | Routed after the first million (share) | Times each arc |
|---|---|---|---|---|---|
| replay tracker | 14,830 | 176,699 | 11.9 | 71,494 (10.2 %) | 4.8 |
| its check stage (`u_chk_stage`, open pipe to tracker) | 1,356 | 16,153 | 11.9 | 6,681 (1.0 %) | 4.9 |
| line transmit stage | 806 | 8,256 | 10.2 | not among the first 20 | |
| open GHASH | 26,899 | 182,252 | 6.8 | 77,869 (11.1 %) | 2.9 |
| seal GHASH | 26,900 | 176,464 | 6.6 | 77,455 (11.1 %) | 2.9 |
| statistics | 5,035 | 33,127 | 6.6 | 11,468 (1.6 %) | 2.3 |
| open classifier | 11,507 | 73,942 | 6.4 | 24,640 (3.5 %) | 2.1 |
| host link | 13,924 | 76,395 | 5.5 | 13,547 (1.9 %) | 1.0 |
| key store | 8,932 | 48,340 | 5.4 | 21,267 (3.0 %) | 2.4 |
| open pipe (other) | 33,433 | 147,277 | 4.4 | 61,517 (8.8 %) | 1.8 |
| register bus | 14,775 | 64,279 | 4.4 | 29,028 (4.1 %) | 2.0 |
| open cipher control | 31,951 | 132,650 | 4.2 | 64,168 (9.2 %) | 2.0 |
| open rounds | 35,981 | 119,426 | 3.3 | 49,458 (7.1 %) | 1.4 |
| seal cipher control | 31,656 | 85,591 | 2.7 | 44,938 (6.4 %) | 1.4 |
| seal rounds | 43,667 | 104,847 | 2.4 | 40,368 (5.8 %) | 0.9 |

After the first million arcs the queue is held by a few hundred control nets of 60 to 570 loads
each, routed again and again. The first lines of the script's net list (net, its arcs, times
routed after the first million):

```
u_replay_tracker.bank_q                            267  1708
u_key_epoch.command_capture                        449  1432
u_open_pipe.u_gcm.feed_ready                       526  1344
u_chk_stage.g_stage[1].g_skid.spare_valid          119  1258
u_open_pipe.u_verdict.idle[1]                      118  1253
u_replay_tracker.far_ahead_q_LUT4_A_Z_..._D[2]     136  1240
u_chk_stage.g_stage[0].g_skid.spare_valid          119  1204
unit_rst[4]                                        567  1191
u_replay_tracker.far_ahead_q_LUT4_A_..._C[0]       128  1190
u_key_epoch.key_read[1]                            433  1144
u_seal_pipe.u_gcm.feed_ready                       526  1139
u_reg_bus.rp_bus[41]                               345  1089
u_replay_tracker.step_LUT4_D_4_Z                   267  1052
u_reg_bus.u_replay_stage.capture                   236  1021
```

## 17a: the statistics out of the corner (bfd2e3f)

The statistics' eight blocks moved from the right end of row 70 to columns 49 to 64, and the key
store's last three words to the right end. Remaining arcs at the same router1 step:

| IterCnt | run 15 seed 2 | run 15 floorplan, seeds 1 and 5 | 17a seed 2 | seed 1 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|
| 300,000 | 170,023 | 170,342, 174,827 | 191,898 | 194,671 | 193,851 | 196,007 |
| 400,000 | 137,268 | —, 144,015 | 163,507 | | | |
| 600,000 | 99,209 | —, 106,183 (at 597,000) | 122,758 | | | |

10 to 15 % more arcs left at 300,000 on every seed, and 24 % at 600,000 on seed 2. (The
message of 08386e5 also counted a run 15 seed of the fan-out-copy netlist, 023db15, among the
old floorplan's; the table has only run 15's own netlist.) The placement
wire length was lower (687,299 against 701,192), so the statistics' cells in the corner were not
what held the route. Reverted (08386e5).

## 17b: every replay block in rows 22 and 46 (e57deaf)

Two of the key store's SECDED words (16 blocks) took the replay tracker's sites in row 82, and the
replay blocks the centre of row 46, with the open classifier's table at the row's right end.

| IterCnt | run 15 seed 2 | run 15 floorplan, seeds 1 and 5 | 17b seed 2 | seed 1 | seed 3 |
|---|---|---|---|---|---|
| 300,000 | 170,023 | 170,342, 174,827 | 177,425 | 178,995 | 170,253 |
| 400,000 | 137,268 | —, 144,015 | 148,131 | 147,993 | 143,345 |
| 500,000 | 116,542 | —, 120,461 | | 126,798 | 123,298 |
| 600,000 | 99,209 | —, 106,183 (at 597,000) | | | 108,183 |

At 600,000 seed 3 had 108,183 arcs left. Not better, and not kept.

## 17c: the two banks' blocks in pairs (388b1ac)

On 17b's rows, the replay blocks go in pairs, the same data slice of both banks side by side, so
that each bank-select multiplexer and each write bit's two loads lie between neighbouring blocks
instead of 24 to 60 rows apart. Placement wire length fell to 650,013, 658,199 and 657,049 (701,192
in run 15).

| IterCnt | run 15 seed 2 | run 15 floorplan, seeds 1 and 5 | 17c seed 2 | seed 1 | seed 3 |
|---|---|---|---|---|---|
| 300,000 | 170,023 | 170,342, 174,827 | 175,033 | 174,660 | 177,568 |
| 400,000 | 137,268 | —, 144,015 | 145,563 | 141,935 | 148,422 |
| 500,000 | 116,542 | —, 120,461 | 119,950 | 119,824 | 121,458 |
| 600,000 | 99,209 | —, 106,183 (at 597,000) | 106,590 | 104,468 | 106,587 |
| 800,000 | 74,876 | | | 79,807 | |

The shorter placement did not route faster: the control nets of 17q still reach every block.
Reverted with 17b (ef7596f), whose message also counts a fan-out-copy run (140,466) among
"four seeds" of the old floorplan; there were two at 400,000, seeds 2 and 5.

## 17d: logic cells that buy nothing (runs/pnr/run17_cells.diff, not in the RTL)

A trim that leaves the window-64 netlist's digest unchanged (its elaborated RTLIL at 64 is
HEAD's): the replay tracker's three window compares from one 49-bit difference and no host read
registers at 128, the seal descriptor stages carrying only the fields read downstream, and the
key, H and hold stages from three register stages to two, where every hop of the routed seed-2
image arrived within 5.2 ns of the 10.57 ns allowed. Synthesis 63,222 LUT4 and 57,535
flip-flops (63,486 and 58,941), packed 73,939 logic cells (74,401); its 27 top-level, 5 long and
7 rate scenarios pass at 128 and 27 at 64, and the latency falls by 20 ns each way. Placed with
run 15's floorplan:

| IterCnt | run 15 seed 2 | run 15 seed 1 | 17d seed 2 | 17d seed 1 |
|---|---|---|---|---|
| 300,000 | 170,023 | 170,342 | 172,677 | 164,437 |
| 400,000 | 137,268 | | 142,521 | 132,506 |
| 500,000 | 116,542 | | 119,296 | 111,520 |
| 600,000 | 99,209 | | 103,721 | 97,229 |

Seed 1 is the best of every run at each step, seed 2 is behind run 15's seed 2, so the 0.6 %
fewer cells are within the spread of the seeds. The diff is kept with this record and not in
the RTL, so that HEAD's window-128 netlist stays the one routed image's.

## Levers not run

- Blocks freed so that fewer cipher rounds return to logic. Each round in block RAM saves about
  780 LUT4 for four blocks. The statistics need 1,024 counters of 72 bits a side and the key
  store's 48 blocks hold its rows, and the only shallow memories, the keystream buffers and delay
  lines (64 words), would cost about as many LUTs in LUT RAM as a round saves. No block was found
  that could be freed.
- Register copies of the control nets of 17q, placed beside their loads. Fan-out copies of
  other nets (gcm_core's command and issue enables, the GHASH phase, the replay decision flags)
  left more arcs at the same step in run 15, so this needs its own run.

None of the three floorplans shortens the route's early phase, the trim is within the seeds'
spread, and no run here was taken to the end of the route, each being stopped by hand at 600,000
to 900,000 iterations to land, so closure of the window-128 image stays open (README, known issue
5). The committed floorplan is run 15's (ef7596f). The runs shared the machine with up to six
other place-and-route runs and the simulations, so their seconds are not comparable; the tables
compare them at equal router1 steps.

![Placement of 17c, seed 2, by unit](run17_placement.png) (flow/placement_png.py on
placement_2.tsv of 17c; the replay tracker in magenta between rows 22 and 46)
