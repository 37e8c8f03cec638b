# Full-device run 6: pinned block RAMs, wire-length placement, smaller units

Run 5 left router2 levelling off at about 29,700 overused wires. Its congestion
was local, in the GHASH multipliers, the key store, the register bus and the
wide buses between the units in the middle of the die. For run 6 we changed
the placement first and then the netlist, one step at a time, and compared
router2's overuse at the same iteration. Every run used the real LPF, every
clock constrained and no allow-fail or allow-unconstrained option. Router2
ran with its alternate weights unless the table says otherwise.

## Placement

The static placer spread the block RAMs of one unit over the whole die. In
run 5i the four S-box blocks of seal round 2 stood at columns 6, 10, 53 and
109 of row 22, so each round's S-box nets crossed the die. Block RAMs are
now pinned by unit (`flow/floorplan.py`, 8249fc0): the seal S-box rounds left
to right along row 22, the open ones right to left along row 82, the key
store in the centre of rows 46 and 70 and the replay tracker in the sites
left over. The logic is placed freely, because region constraints on it
made the annealing stall again (6b, 6d) or routed worse (6c, 6k).

`TIMING_DRIVEN=0` places and routes for wire length only (`--no-tmdriv`).
Timing is still analysed and reported for every clock. With it the placer's
wire length on the e4657d5 netlist fell by about 6 %, and router2 fell
faster (6a against 5i). The price is timing: the core estimate after
placement is 40 to 47 MHz instead of 47.8.

## Netlist changes

| Commit | Change | LUT4 | Flip-flops | Logic cells packed |
|---|---|---|---|---|
| e4657d5 | run 5 | 59,864 | 51,927 | 69,315 (82 %) at 9e3736a |
| fb06d93 | each round expands from the previous stage's key, not its own copy | 59,823 | 45,019 | |
| c2d1ef6 | H in four copies in GHASH | 59,544 | 45,531 | |
| 888445d | link port 21 % smaller, open pipeline about 190 cells smaller | 58,073 | 45,848 | 67,394 (80 %) |
| 64e31e3 | register bus staging and read-back beside each unit | 57,835 | 46,390 | |
| 20707c9 | generated logic S-box, 64 LUT4 | 56,731 | 46,390 | |
| 2c069a8 | each new key bit one LUT4 after the key S-box | 56,701 | 46,390 | 66,064 (78 %) |

## Runs

| Run | Netlist | Placement | Overuse at iterations 1, 10, 20 | Last |
|---|---|---|---|---|
| 6a | e4657d5 | no floorplan, wire length, seed 1 | 79,324, 30,664, 25,433 | 23,157 at 35, stopped |
| 6b | e4657d5 | run 5 floorplan, wire length, seeds 1 and 2 | | annealing printed nothing for 15 minutes after its iteration 10 and 5, stopped |
| 6c | e4657d5 | pinned RAMs and run 5 regions, wire length | 78,951, 32,857 | stopped at 10 |
| 6d | e4657d5 | as 6c, timing-driven | | strict legalisation did not finish in 40 minutes, stopped |
| 6e | e4657d5 | as 6c, router1 | | 145,113 of 328,000 arcs left after 1,400 s, stopped |
| 6f | e4657d5 | pinned RAMs, wire length, seed 1 | 77,669, 25,780, 21,808 | 17,149 at 57, stopped |
| 6g | fb06d93 | as 6f | 71,825, 18,854, 14,281 | 10,739 at 88, stopped |
| 6h | c2d1ef6 | as 6f | 70,978, 17,453, 13,063 | 7,839 at 100, falling by about 30 an iteration, stopped |
| 6i | c2d1ef6 | as 6h, present-congestion weight growing by 0.5 an iteration | 70,697, 12,681, 9,352 | rising from iteration 21, 13,870 at 37, stopped |
| 6j | c2d1ef6 | as 6i and a bounding-box margin of 8 tiles | 71,474, 12,193, 9,252 | rising from iteration 21, 12,069 at 36, stopped |
| 6k | c2d1ef6 | as 6f, seed 2 | 70,565, 17,113, 11,796 | 7,696 at 78, stopped |
| 6l | 888445d | as 6f, seeds 1 and 2 | 69,312, 16,708, 12,104 and 69,509, 17,021, 11,971 | |
| 6m | 888445d | cipher bands squeezed to Y2-25 and Y70-93 | | legalisation failed (utilisation limit) on seed 1, diverging on seed 2, stopped |
| 6n | 888445d | HeAP, pinned RAMs, wire length | 73,123, 30,261 | stopped at 12 |
| 6o | 888445d | as 6f and the open GHASH in X86-124, Y64-93 | 70,989, 19,433 | stopped at 18 |
| 6p | 20707c9 | as 6f, seeds 1 and 2 | 68,458, 16,364, 11,997 and 67,463, 16,350, 12,235 | 6,946 and 6,312 at 106, stopped |
| 6q | 20707c9 | as 6p seed 1, routed with a bounding-box margin of 8 tiles | 69,862, 16,794, 11,725 | 7,102 at 96, stopped |

Runs 6h to 6j routed one written placement (`--no-route --write`, then
`--no-pack --no-place` with the router settings added to the placed
netlist's settings), so they differ only in the router.

Router2's alternate weights keep the present-congestion weight constant
(initial 5, growth 0), and only the history cost grows. That is why its
overuse levels off. Letting the present weight grow (6i, 6j) cleared wires
faster for 20 iterations, then the overuse rose again, as with the default
weights in run 5.
