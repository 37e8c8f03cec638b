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
| 6l | 888445d | as 6f, seeds 1 and 2 | 69,312, 16,708, 12,104 and 69,509, 17,021, 11,971 | 7,488 at 104 and 7,086 at 99, stopped |
| 6m | 888445d | cipher bands squeezed to Y2-25 and Y70-93 | | legalisation failed (utilisation limit) on seed 1, diverging on seed 2, stopped |
| 6n | 888445d | HeAP, pinned RAMs, wire length | 73,123, 30,261 | stopped at 12 |
| 6o | 888445d | as 6f and the open GHASH in X86-124, Y64-93 | 70,989, 19,433 | stopped at 18 |
| 6p | 20707c9 | as 6f, seeds 1 and 2 | 68,458, 16,364, 11,997 and 67,463, 16,350, 12,235 | 6,946 and 6,312 at 106, stopped |
| 6q | 20707c9 | as 6p seed 1, routed with a bounding-box margin of 8 tiles | 69,862, 16,794, 11,725 | 7,102 at 96, stopped |
| 6r | 2c069a8 | as 6f, seeds 1 and 2 | 68,037, 16,574, 11,373 and 68,244, 15,690, 11,191 | 7,670 at 64 (seed 1, stopped for 6u); seed 2 lowest 5,577 at 157, 5,642 at 159, stopped |
| 6s | 2c069a8 | as 6r seed 1 and the open GHASH in X2-44, Y56-81 | 69,402, 16,305, 11,688 | lowest 5,123 at 193, 5,806 at 229, stopped |
| 6t | 2c069a8 | as 6r seed 2, routed with the present-congestion weight growing by 0.05 an iteration | 69,259, 15,728, 11,042 | 6,914 at 60 (7,311 for 6r seed 2), lowest 5,854 at 93, 6,325 at 107, stopped |
| 6u | 2c069a8 | as 6r seed 2, the open cipher's S-box blocks left to right along row 82 and the hold buffer in row 70 | 68,126, 15,563, 10,619 | 7,082 at 60, 6,041 at 100, lowest 3,989 at 169, 4,737 at 189, stopped (`flow/floorplan.py` of 7308069) |
| 6v | 2c069a8, window 128 | as 6f (floorplan of 8249fc0), place only, seed 1 | | placed, 60 replay blocks pinned, 69,229 logic cells (82 %), core estimate 40.71 MHz; not routed. The floorplan of 7308069 pins all 208 blocks of this netlist (run alone on it), not placed |

Runs 6h to 6j, 6q and 6t routed written placements (`--no-route --write`,
then `--no-pack --no-place` with the router settings added to the placed
netlist's settings). 6h to 6j share one placement, 6q is 6p seed 1's and 6t
is 6r seed 2's, so each differs from its baseline only in the router.

Router2's alternate weights keep the present-congestion weight constant
(initial 5, growth 0), and only the history cost grows. That is why its
overuse levels off. Letting the present weight grow (6i, 6j) cleared wires
faster for 20 iterations, then the overuse rose again, as with the default
weights in run 5.

## Estimates after placement

The core estimates of the wire-length placements are 38.8 to 45.0 MHz
against 93.76 (6f 44.96, 6g 40.59, 6l 40.49, 6p 40.09 and 39.41, 6r seed 2
39.79, 6s 38.84, 6u 43.95), against 47.84 for the timing-driven 5i.
Wire-length placement also lowers the SCLK estimates, to 78.6 to 143.9 MHz
in 6l and 86.3 to 143.0 MHz in 6r seed 2, so none reaches 150 MHz.

## Congestion

What router2 leaves is now the open cipher's GHASH above all. In 6r seed 2
at iteration 60 it holds 3,236 of 14,603 overused tile-wires in the map
(0.39 per cell, against 0.08 for the seal GHASH in its corner of the upper
band), followed by the open rounds (1,585), the open cipher's control
(1,256) and key_epoch (1,102). The register bus fell from 2,447 (6l,
iteration 51) to 959 (6p, iteration 23) with its stage blocks, and the
seal classifier from 1,624 to 544. The placer put the open GHASH in the
middle of the die in 6p and 6r and at the left in 6l; wherever it lies its
digit and H nets are the most overused. Of the overused wires, length-2
vertical and horizontal wires and the tiles' own input and output wires
take about equal shares, so the shortage is wire in general, not one
resource.

With both ciphers running left to right (6u) the open GHASH sits at the
right end of the lower band, and its share fell to 1,922 of 9,454 at
iteration 190 (0.23 a cell), ahead of the open rounds (1,652), the open
cipher's control (799), key_epoch (609) and the register bus (546).

The placement picture of 6u (no longer kept, replaced by run 7's) showed one 4-pixel block per
tile, coloured by unit as in run 5: seal pipeline and cipher red, open
pipeline and cipher blue, host link green, line link teal, seal store
orange, hold buffer purple, seal classifier yellow, key store brown, replay
tracker magenta, register bus grey, send counters dark green, statistics
olive.

## What this shows

Pinned block RAMs, wire-length placement and the netlist changes took the
level at which router2 settles from about 29,700 overused wires (5i) to
about 4,000 to 4,800 (lowest 3,989, run 6u), and the packed design from 82 % to 78 % of the logic cells. No
run finished routing, so there are still no routed timing figures, no
bitstream and no routed clock-crossing delays. After about 150 iterations
the overuse moves up and down by a few hundred wires around its level, and
router2 gives up at iteration 1,000. Router1 (6e) and HeAP (6n) did worse. The next step is
the open cipher's GHASH: a placement that gives it a corner as quiet as the
seal GHASH's, or a multiplier whose digit and H nets reach fewer tiles.

Lines from the log of 6u (`pnr_2.log`):

    Info:     Total LUT4s:     64837/83640    77%
    Info:               DP16KD:     208/    208   100%
    Info:           TRELLIS_FF:   46390/  83640    55%
    Info:         TRELLIS_COMB:   66064/  83640    78%
    Info: Max frequency for clock                   '$glbnet$clk': 43.95 MHz (FAIL at 93.76 MHz)
    Info:     iter=169 wires=1413867 overused=3988 overuse=3989 archfail=NA

Not run: routing of the window-128 image, timing-driven placement with the pinned block
RAMs on the newer netlists, more seeds, and hold analysis (nextpnr-ecp5 0.11
has none).
