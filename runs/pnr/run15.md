# Run 15: fan-out copies for the window-128 image, HeAP with regions, and router2's box

Run 14 left the window-128 image unrouted, with 16,044 arcs in router1's queue after 9,882 s
on seed 2 (d46b83f), and pointed at the open cipher core's control nets and the replay
tracker's window terms. Run 15 tries registered copies of those nets, HeAP with the same
nine-column regions, and, for router2, a wider search box. All runs shared the machine with
up to eleven other place-and-route runs, so routing times are longer than in run 14 by about
half; the comparisons below are made at the same router1 iteration instead.

## 15x: copies of the control nets (023db15)

023db15 held, at window 128 only, the command and issue enables of both gcm_core instances
(`next_empty`, 361 loads, and `issue_start`, 375, of them 352 key and nonce enables), GHASH's slot phase (about 900 enables and
selects) with its accumulator and result write enables, and the replay tracker's decision
flags (about 180 selects each) in copies of 32 loads. The reason was router1's rip-up: when it
takes a wire, every arc through that wire goes back into the queue (nextpnr 0.11,
`common/route/router1.cc`, `ripup_wire`, read in its source), and the trunk of a net with
several hundred loads carries hundreds of arcs. The copies were checked against the single
nets by unit tests of both forms, a side-by-side bench (2 million cycles each way for gcm_core,
10 million for GHASH, 2 million at each window for the replay tracker) and abc pdr proofs of
GHASH and of the replay tracker, each of which was seen to fail on planted faults in scratch
copies of the RTL (those outputs were not kept). The window-128 netlist had 63,514 LUT4 and 59,161 flip-flops
(63,486 and 58,941 at d46b83f).

Seeds 1, 2 and 7, nine-column regions, static placer, router1, against d46b83f on the same
seed (run 14, 14w9s), arcs left at the same iteration:

| Seed | 300,000 | 600,000 | 900,000 | 1,100,000 | last reading of 023db15 |
|---|---|---|---|---|---|
| 1 | 170,342 / 172,576 | 102,711 / 103,297 | 63,728 / 65,056 | 45,262 / 48,680 (+7.6 %) | 29,040 at 1,405,000 (27,951, +3.9 %) |
| 2 | 170,023 / 173,590 | 99,209 / 105,478 | 63,133 / 68,058 | 46,090 / 52,861 (+14.7 %) | 34,161 at 1,326,000 (29,106, +17.4 %) |
| 7 | 179,829 / 175,425 | 109,298 / 105,128 | 73,381 / 69,482 | 53,735 / 54,036 (+0.6 %) | 35,655 at 1,353,000 (35,293, +1.0 %) |

(d46b83f / 023db15.) The copies did not shorten the queue on any seed after 1,100,000
iterations, and on seed 2 they left more arcs the longer it ran. The runs were stopped by hand
at about 10,600 s. The change also moved the shipping image: its code was meant to be the
same at window 64, but synthesis gave 84 LUT4 more and 9 CCU2C fewer (in the classifier by the cells'
source attributes, a unit that the change did not touch), so the closed timing of 7ad811f no longer applied to it.
9150a2b reverts it. After the revert the window-64 netlist is the same as that of 7ad811f
apart from source-line attributes (every cell, parameter and connection compared), and the
window-128 netlist is that of d46b83f.

## 15n: the shipping image re-synthesized (023db15)

The window-64 netlist of 023db15 was placed and routed with `make pnr-seeds` (nine columns,
seeds 3, 1, 2 and 4). It differs from the closed netlist only by what synthesis made of the
changed sources, so it shows how much the closure depends on one particular netlist.

```
committed seed 3 met; 3 of 3 other seeds met
```

| Seed | core | host receive SCLK | host transmit SCLK | line receive SCLK | line transmit SCLK | hold | router1 |
|---|---|---|---|---|---|---|---|
| 3 | 106.19 | 207.30 | 189.32 | 200.92 | 190.95 | 0.317 ns | 9,231 s |
| 1 | 97.20 | 176.52 | 231.59 | 194.78 | 178.09 | 0.359 ns | 9,436 s |
| 2 | 103.52 | 201.53 | 208.07 | 204.04 | 204.54 | 0.317 ns | 11,286 s |
| 4 | 100.56 | 192.16 | 201.49 | 195.81 | 199.32 | 0.317 ns | 9,213 s |

(MHz, against 93.76 for the core and 150.01 for the SCLKs; ref_clk 124.35 to 140.11 and
spi_sck 200.40 to 244.32 MHz against 25; hold is the worst of OpenSTA on nextpnr's SDF.) Every
clock and hold is met on all four seeds, as for the netlist of 7ad811f (core 97.80, 100.62,
97.96 and 98.64 MHz on seeds 3, 1, 2 and 4, run 14), though the best seed moved from 1 to 3.
The census and crossing steps were not run on these routes, and nothing of them ships: the
netlist was reverted.

## 15b: d46b83f again, and seed 5

Seed 2 of d46b83f, repeated, gave the same queue at every iteration as in run 14 (98,613 arcs
at 603,000, 18,245 at 1,510,000), so the static placer and router1 are repeatable under
another machine load. With no time limit the queue then fell fast, from 16,089 arcs at
1,627,000 iterations to 5,726 at 1,821,000, and router1 finished it after 17,994 s of routing (1,894,542 iterations), and nextpnr reports every clock met: core 97.89 MHz against 93.76, receive SCLKs 200.20 (host) and 194.97 MHz (line), transmit SCLKs 224.06 and 206.87 MHz against 150.01, ref_clk 140.35 and spi_sck 133.30 MHz against 25. Hold and the crossings of this route were not checked (OpenSTA was not run on it). This is the first route of the window-128 image since 4acc7ba, on the same pins and clocks. Seed 5 legalised for the first time at window 128 (HPWL
846,035 after legalising) and had 106,183 arcs left at 597,000 iterations against 99,808 on
seed 2; it was stopped there.

## 15h: HeAP with the nine-column regions

With the same regions HeAP legalised the window-128 image of d46b83f on seed 2, the first time
HeAP has finished it (with seven columns it fell silent after its second iteration and was
stopped after 2,700 s, 12whr of run 12). Its legaliser took 1,247 s of the placer's 1,512 s, and the annealing
refinement 1,019 s. The placement came out longer than the static placer's:

| Seed 2 | static (14w9s) | HeAP (15h) |
|---|---|---|
| wire length after legalising | 844,182 | 952,765 |
| wire length after refinement | 701,192 | 763,278 |
| arcs left at 290,000 iterations | 174,356 | 189,963 |

It was stopped at 291,000 iterations, with 9 % more arcs left than the static placement.

## 15m: router2 with a wider box

Router2 searches each arc only inside its net's bounding box and a margin of 3 tiles
(`router2/bbMargin/x` and `/y`, read in nextpnr's source). In a dense region that can leave
two nets taking turns on one wire. `flow/pnr.sh` now takes `ROUTER2_BB_MARGIN`, and router2
ran with a margin of 8 on the shipping image's seed-3 placement of 023db15 (nine columns,
alternate weights, estimate weight 0.6):

| Iteration | 4 | 7 | 14 | 24 | 30 | 34 | 37 |
|---|---|---|---|---|---|---|---|
| Overused wires, margin 8 (15m) | 46,737 | 38,699 | 30,059 | 26,064 | 25,888 | 26,194 | 25,211 |
| Overused wires, margin 3 (12r2, 2478e98, seven columns) | 46,057 | | 25,830 | 20,815 | | 19,858 | |

It levelled off at about 26,000 overused wires from iteration 24, where 12r2 levelled off at
about 19,000, and was stopped after iteration 37. The placement and netlist differ from 12r2's,
so the two rows do not measure the margin alone. A wider box did not make router2 converge
on this placement, so we take it that the box is not what keeps it from converging; a run
with the default margin on the same placement was not made.

## What is left

The window-128 image of d46b83f routes on seed 2 when router1 is given about five hours (15b).
Neither copies of the high-fan-out nets (023db15, reverted) nor HeAP with the same regions
shortened its queue. Its hold and crossings are still to be checked, and one seed is not a
closure.
Router2 levels off with its default box (runs 5 to 13), with the LUT input permutation off
(13hn) and with a box of 8 tiles (15m).
