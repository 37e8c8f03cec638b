# Run 13: router2's overuse by wire type, the window-128 placements, and the netlist of abe304f

Run 12 closed the shipping image on the committed seed 3 and seeds 1 and 2 with router1,
left router2 unconverged and the window-128 image unrouted. Run 13 looks at why router2 does
not converge, tries three more ways to place the window-128 image so that router1 can finish,
and places and routes the shipping image again after two RTL changes that came from the
out-of-context misses (link receive training, open pipe classifier).

## 13h: where router2's overuse lies

Router2 (alternate weights, estimate weight 0.6, `--router2-heatmap`) on the placement of
record (seed 3, seven-column regions, netlist of 2478e98) repeated 12r2's first 14
iterations exactly: the same placement file and 25,830 overused wires at iteration 14, where
it was stopped. Its
congestion map by wire type at that iteration:

| Wire type | Overused wires | Share | Wires of the type in use |
|---|---|---|---|
| tile-local wires (type NONE) | 10,141 | 39 % | 508,986 |
| V02 | 5,234 | 20 % | 135,697 |
| H06 | 2,381 | 9 % | 54,294 |
| H01 | 2,177 | 8 % | 37,473 |
| H02 | 1,836 | 7 % | 132,902 |
| H00 | 1,758 | 7 % | 33,687 |
| V01 | 1,213 | 5 % | 31,183 |
| V06 | 780 | 3 % | 42,543 |
| V00 | 310 | 1 % | 29,201 |

(`h_congestion_by_wiretype_14.csv`, "bound=2" and above, and `h_utilisation_by_wiretype_14.csv`.)
Two of every five overused wires are not routing at all but wires of type NONE, the wires
between a tile's switch box and its slices (the LUT inputs A0 to D7, M, CE, LSR, DI and the
slices' outputs). Router2 reaches a LUT's inputs through the permutation pseudo-pips,
so two nets can claim the same physical input of one LUT; we take it that on this design such
claims do not settle, which the next run supports but does not prove. To test it, 13hn ran router2 on the same placement (identical `placement_3.tsv`)
with `--disable-router-lutperm`:

| Iteration | 13h, permutation on | 13hn, permutation off |
|---|---|---|
| 5 | 40,738 | 55,475 |
| 6 | 37,948 | 54,696 |
| 7 | 35,000 (type NONE 14,614) | 54,683 (type NONE 0) |

Without permutation the overuse of type NONE is gone, which points to the LUT inputs, but
the overuse of the spans (V02 14,711 against 6,773, H02 10,131 against 1,842) grows 2.7
times (54,683 against 20,386), as one would expect when every net must reach one fixed pin. 13hn was stopped at iteration 7. The remaining overuse of 13h is
concentrated beside the banks: columns 0 to 17 and 108 to 125, the SCLK regions and the
core logic around them, hold 41 % of it at iteration 14 on 29 % of the columns
(`h_congestion_by_coordinate_14.csv`). Router2 is left for routing
until its input claims can be settled; router1, which rips up a whole arc on any conflict,
finishes. Neither result is a weight setting: both runs used the weights of 12r2.

## 13w: the window-128 image, netlist of 2478e98

The image packs to 74,165 logic cells (88 %). The static placer stops spreading when the
logic overlap falls below 10 % (a fixed threshold in nextpnr 0.11), and the strict
legaliser then lengthens the wire by 44 %; the annealing refinement recovers part of it.

| | window 64, seed 3 (run 12) | window 128, seed 7, nine columns |
|---|---|---|
| HPWL before legalising | 537,960 | 573,342 |
| after legalising | 750,712 | 828,231 |
| after refinement | 644,088 | 687,423 |

| Run | Change | Outcome |
|---|---|---|
| 13w9 | 12w9 again (nine columns, seed 7), no time limit | same placement (MD5 5c353b51…); see below |
| 13w9l | wire-length placement (`TIMING_DRIVEN=0`) | legalised to 850,771 (2.7 % more than 13w9) and refined to 722,494 (5 % more); routing barely ahead of 13w9 (101,282 arcs left after 2,607 s against 106,176), stopped |
| 13w9p | `--parallel-refine` | the static placer does not take the option (same legalised HPWL and refinement as 13w9); stopped |
| 13w9s | annealing placer (`PLACER=sa`) | initial placement stopped at 101,500 of 134,091 cells with no line for over ten minutes; stopped |

Synthesis was checked for a smaller image: `-abc9` is already the default of Yosys 0.69
(63,236 LUT4 either way), `-widelut` gives 64,103 LUT4 and 2,955 PFUMX, and `-dff` 62,893
LUT4 and 58,744 flip-flops, 0.5 % fewer; none is near the 4 % by which the image is fuller
than the shipping one.

13w9 repeated 12w9's placement and routing arc for arc (94,705 arcs left at iteration
760,000 again, 76,372 at 935,000) and went on past where 12w9 was stopped: 53,405 arcs were
left after 15,580 s (1,258,000 iterations), 18 fewer than 1,019 s before, and 46,529 after
18,427 s (1,334,000 iterations), where it was stopped. Router1 had not finished the
window-128 image after more than five hours of routing.

## 13n: the netlist of abe304f

Two RTL changes came from the out-of-context misses of the release run of 2478e98
(runs/signoff/ooc.txt): the receive training keeps its state as one-hot flags and registers
its exit terms a cycle early (23f1e1d), and the classifier reads its queues through
registered heads and decides each class in parallel (abe304f). Synthesis gives 60,401 LUT4
and 57,786 flip-flops (60,086 and 57,842 at 2478e98). The release run of abe304f placed the
committed seed 3 and seeds 1, 2 and 4 with the seven-column regions: seeds 3 and 1 went silent
in the static placer's strict legaliser and `flow/pnr.sh` stopped them after 2,700 s, while
seeds 2 and 4 legalised within minutes. Seeds 5 and 6, placed by hand beside it, legalised.

HeAP with the same regions on seed 3 (13nh) stopped after its first spreading iteration:

```
ERROR: Unable to find legal placement for cell 'u_host_link.u_train.empty_TRELLIS_FF_Q' of type
'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.
```

a training flip-flop inside the host region, the same failure as run 9's HeAP run had in the
line region (`u_line_link.u_train.shifted_TRELLIS_FF_Q_7`). The static legaliser logs nothing while it
searches, so its stalled cell is not known. The demand on the regions did not grow: the host
link's flip-flops, of both clock domains, fall into 210 groups of one clock, reset and enable
against 214 at 2478e98 (the training's into 100 against 103), and need at least 1,540 slices
against 1,539 (`TRELLIS_FF` cells of `tse_top.json` grouped by the bits on their CLK, LSR and
CE pins). Which seeds
legalise with seven columns changes with the netlist as much as with the seed.

Nine columns were placed on seeds 3, 1, 2 and 4 beside the release run (13n9), and all four
legalised.

### Seven columns

The release run's `make pnr-seeds`, seven columns, seed 3 committed:

```
| Seed | core | host receive SCLK | host transmit SCLK | line receive SCLK | line transmit SCLK | ref_clk | spi_sck | hold |
|---|---|---|---|---|---|---|---|---|
| 3 | did not finish |
| 1 | did not finish |
| 2 | 101.32 of 93.76 | 169.52 of 150.01 | 223.21 of 150.01 | 166.20 of 150.01 | 197.63 of 150.01 | 113.31 of 25.00 | 213.17 of 25.00 | 0.317 ns |
| 4 | 107.03 of 93.76 | 172.06 of 150.01 | 189.54 of 150.01 | 158.43 of 150.01 | 185.77 of 150.01 | 118.15 of 25.00 | 218.96 of 25.00 | 0.359 ns |

committed seed 3 not met; 2 of 3 other seeds met
```

Seeds 5 and 6, placed and routed by hand from the same netlist and checked the same way
(`flow/sta.sh`, `flow/census.py`, `flow/cdc.py`), meet every clock as well:

| Seed | core | host receive SCLK | host transmit SCLK | line receive SCLK | line transmit SCLK | ref_clk | spi_sck | hold |
|---|---|---|---|---|---|---|---|---|
| 5 | 103.70 | 161.37 | 214.50 | 159.77 | 200.08 | 113.22 | 199.20 | 0.359 ns |
| 6 | 105.54 | 169.03 | 215.38 | 162.92 | 178.41 | 117.63 | 197.78 | 0.317 ns |

On seeds 2, 4, 5 and 6 the census has no failing endpoint and the crossings pass (worst gray
skew 2.158 ns against 6.666 on seed 2, the link FIFO read pointer). Router1 took 5,739, 5,005,
5,161 and 5,372 s. On seed 2 the worst core path runs in the seal classifier (ip_word0 to its
parsed queue's room flag, 0.797 ns slack) and the worst receive paths from a training ring
record to its empty flag (0.649 ns line, 0.767 ns host), where in run 12 they ended in the
ring enables.

### Nine columns, the committed floorplan

`flow/check_seeds.py` on 13n9 (`SCLK_REGION_COLUMNS=9`, otherwise the flow of HEAD):

```
| Seed | core | host receive SCLK | host transmit SCLK | line receive SCLK | line transmit SCLK | ref_clk | spi_sck | hold |
|---|---|---|---|---|---|---|---|---|
| 3 | 95.57 of 93.76 | 201.21 of 150.01 | 191.98 of 150.01 | 207.00 of 150.01 | 180.96 of 150.01 | 137.82 of 25.00 | 196.73 of 25.00 | 0.359 ns |
| 1 | 92.79 of 93.76 FAIL | 172.80 of 150.01 | 201.29 of 150.01 | 195.89 of 150.01 | 197.32 of 150.01 | 130.86 of 25.00 | 189.14 of 25.00 | 0.317 ns |
| 2 | 106.09 of 93.76 | 208.94 of 150.01 | 205.38 of 150.01 | 191.94 of 150.01 | 183.22 of 150.01 | 149.52 of 25.00 | 192.49 of 25.00 | 0.359 ns |
| 4 | 95.79 of 93.76 | 182.75 of 150.01 | 213.08 of 150.01 | 201.82 of 150.01 | 185.98 of 150.01 | 126.14 of 25.00 | 212.09 of 25.00 | 0.359 ns |

committed seed 3 met; 2 of 3 other seeds met
```

Seed 1 misses the core clock by 0.110 ns on one path, from the host link's receive FIFO block
to its reader (u_rx_fifo.u_ram.g_half[1].u_ebr to u_rx_core.e_flat), the block standing in
the region and its reader outside, as on the misses of 11n. On all four seeds the crossings
pass (worst gray skew 1.186 ns against 6.666 on seed 3, 1.794 ns against 10.667 on seed 4),
and on seeds 3, 2 and 4 the census has no failing endpoint. Router1 took 6,230, 6,600, 5,656
and 5,730 s on seeds 3, 1, 2 and 4. ecppack packs seed 3's configuration (not committed). The receive SCLKs
gain over 20 MHz on every seed against seven columns; the core keeps 1.9 % on the committed
seed, where its worst path runs from the line link's receive core (v_word to ev_code, 0.204 ns
slack), core logic beside the line region, as on the worst paths of 11n:

```
setup core_clk      0.204  u_line_link.u_rx_core.v_word_TRELLIS_FF_Q_5 -> u_line_link.u_rx_core.ev_code_TRELLIS_FF_Q_1
setup host_rx_sclk  1.696  u_host_link.u_decode.pre_idle… -> u_host_link.u_decode.pre_idle…
setup line_rx_sclk  1.835  u_line_link.u_decode.pre_frame… -> u_line_link.u_rx_fifo.full_q…
```

Nine columns became the default (flow/floorplan.py) after these runs, with the committed seed
3 and seeds 1, 2 and 4 unchanged, because they legalised every seed tried on both netlists
while seven columns left two of six seeds unplaced at this netlist and two of seven at
986b070. Seven columns gave the core more margin on the seeds they placed. The choice was made on these results; `make pnr-seeds` has not been run with nine
columns as the default, but its placements and routes would be those of 13n9 if the runs
repeat as they did in run 12. `run13_placement.png` is seed 3's placement, coloured by unit as
in run 7.

### Before and after, per clock

Routed MHz over the seeds that legalised, committed seed in brackets.

| Clock | 12: 2478e98, seven columns, seeds 3, 1, 2, 4 | 13n: abe304f, seven columns, seeds 2, 4, 5, 6 | 13n9: abe304f, nine columns, seeds 3, 1, 2, 4 | Constraint |
|---|---|---|---|---|
| core | 96.14 to 100.95 (seed 3: 97.15) | 101.32 to 107.03 | 92.79 to 106.09 (seed 3: 95.57) | 93.76 |
| host receive SCLK | 154.94 to 166.97 | 161.37 to 172.06 | 172.80 to 208.94 (201.21) | 150.01 |
| line receive SCLK | 147.54 to 171.41 | 158.43 to 166.20 | 191.94 to 207.00 (207.00) | 150.01 |
| host transmit SCLK | 190.55 to 227.89 | 189.54 to 223.21 | 191.98 to 213.08 (191.98) | 150.01 |
| line transmit SCLK | 193.80 to 204.92 | 178.41 to 200.08 | 180.96 to 197.32 (180.96) | 150.01 |
| ref_clk | 118.78 to 136.67 | 113.22 to 118.15 | 126.14 to 149.52 (137.82) | 25.00 |
| spi_sck | 208.07 to 214.00 | 197.78 to 218.96 | 189.14 to 212.09 (196.73) | 25.00 |

The receive SCLKs' smallest margin rose from -0.112 ns (seed 4 of run 12) and 0.21 ns on the
seeds that met to 0.35 ns with seven columns and 0.88 ns with nine. The core's smallest margin
rose from 2.5 % to 8.1 % with seven columns; with nine it is 1.9 % to 13.2 % on the seeds
that meet, and seed 1 misses by 1.0 %.

## Release run of abe304f

`make release` on a clean clone: ci (2,972 passed), ooc (20
of 20 clocks, runs/signoff/ooc.txt), coverage (97.3 %), model, sta-selftest, gatesim,
fourstate, signoff-scenarios, rates (the same figures as before), fourstate-image, and census
and cdc of seeds 2 and 4 passed. pnr-w64, census and cdc of seeds 3 and 1 (no routed design)
and bitstream-w64 (seed 3) failed, as above. Its window-128 stream (nine columns, seed 7, the
netlist of abe304f) legalised, and `flow/pnr.sh` stopped it at the three-hour limit of
`flow/release.sh` with 78,792 arcs left after 9,305 s of routing, so pnr-w128, sta-w128,
cdc-w128 and bitstream-w128 failed.
