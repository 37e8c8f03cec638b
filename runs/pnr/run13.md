# Run 13: router2's overuse by wire type, the window-128 placements, and the netlist of abe304f

Run 12 closed the shipping image on the committed seed 3 and seeds 1 and 2 with router1,
left router2 unconverged and the window-128 image unrouted. Run 13 looks at why router2 does
not converge, tries three more ways to place the window-128 image so that router1 can finish,
and places and routes the shipping image again after two RTL changes that came from the
out-of-context misses (link receive training, open pipe classifier).

## 13h: where router2's overuse lies

Router2 (alternate weights, estimate weight 0.6, `--router2-heatmap`) on the placement of
record (seed 3, seven-column regions, netlist of 2478e98) repeated 12r2 exactly: the same
placement file and 25,830 overused wires at iteration 14, where it was stopped. Its
congestion map by wire type at that iteration:

| Wire type | Overused wires | Share | Wires of the type in use |
|---|---|---|---|
| tile-local wires (type NONE) | 10,141 | 39 % | 508,986 |
| V02 | 5,234 | 20 % | 134,881 |
| H06 | 2,381 | 9 % | 53,773 |
| H01 | 2,177 | 8 % | 37,571 |
| H02 | 1,836 | 7 % | 130,645 |
| H00 | 1,758 | 7 % | 33,799 |
| V01 | 1,213 | 5 % | 30,857 |
| V06 | 780 | 3 % | 41,402 |
| V00 | 310 | 1 % | 28,555 |

(`h_congestion_by_wiretype_14.csv`, "bound=2" and above, and `h_utilisation_by_wiretype_14.csv`.)
Two of every five overused wires are not routing at all but wires of type NONE, the wires
between a tile's switch box and its slices (the LUT inputs A0 to D7, M, CE, LSR, DI and the
slices' outputs). Router2 reaches a LUT's inputs through the permutation pseudo-pips,
so two nets can claim the same physical input of one LUT, and on this design that claim does
not settle. To test it, 13hn ran router2 on the same placement (identical `placement_3.tsv`)
with `--disable-router-lutperm`:

| Iteration | 13h, permutation on | 13hn, permutation off |
|---|---|---|
| 5 | 40,738 | 55,475 |
| 6 | 37,948 | 54,696 |
| 7 | 35,000 (type NONE 14,614) | 54,683 (type NONE 0) |

Without permutation the overuse of type NONE is gone, so it was the LUT inputs, but the overuse of the spans
(V02 14,711 against 6,773, H02 10,131 against 1,842) rises threefold, because every net must
now reach one fixed pin. 13hn was stopped at iteration 7. The remaining overuse of 13h is
concentrated beside the banks: columns 0 to 17 and 108 to 125, the SCLK regions and the
core logic around them, hold 41 % of it at iteration 14 on 29 % of the columns
(`h_congestion_by_coordinate_14.csv`). Router2 is left for routing
until the pin claims can be settled; router1, which rips up a whole arc on any conflict,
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
| 13w9l | wire-length placement (`TIMING_DRIVEN=0`) | legalised to 850,771 and refined to 722,494, 5 % more wire than 13w9, because its refinement stopped sooner; routing no faster (101,282 arcs left after 2,607 s), stopped |
| 13w9p | `--parallel-refine` | the static placer does not take the option (same legalised HPWL and refinement as 13w9); stopped |
| 13w9s | annealing placer (`PLACER=sa`) | initial placement stopped at 101,500 of 134,091 cells with no line for over ten minutes; stopped |

Synthesis was checked for a smaller image: `-abc9` is already the default of Yosys 0.69
(63,236 LUT4 either way), `-widelut` gives 64,103 LUT4 and 2,955 PFUMX, and `-dff` 62,893
LUT4 and 58,744 flip-flops, 0.5 % fewer; none is near the 4 % by which the image is fuller
than the shipping one.

13w9 repeated 12w9's placement and routing arc for arc (94,705 arcs left at iteration
760,000 again, 76,372 at 935,000) and went on past where 12w9 was stopped: 53,405 arcs were left after 15,580 s (1,258,000
iterations), about two arcs a second at the end, and it was still routing when this record
was written. Router1 does not finish the window-128 image in a working day at this netlist.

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

a training flip-flop inside the host region, the same failure as run 9's HeAP run
(`u_line_link.u_train.shifted_TRELLIS_FF_Q_7`). The static legaliser logs nothing while it
searches, so its stalled cell is not known. The demand on the regions did not grow: the host
link's flip-flops, of both clock domains, fall into 168 groups of one clock, reset and enable
against 171 at 2478e98 (the training's into 52 against 55), and need at least 1,555 slices in
both netlists (`TRELLIS_FF` cells of `tse_top.json` grouped by their CLK, LSR and CE nets). Which seeds
legalise with seven columns changes with the netlist as much as with the seed.

Nine columns were placed on seeds 3, 1, 2 and 4 beside the release run (13n9), and all four
legalised.

### Verdict

The committed seed moved from 3 to 2 after the release run (Makefile `SEED`, `SEEDS` now 2,
1, 3 and 4: the same four seeds). `flow/check_seeds.py` on the release run's own results, with
seed 2 first:

```
| Seed | core | host receive SCLK | host transmit SCLK | line receive SCLK | line transmit SCLK | ref_clk | spi_sck | hold |
|---|---|---|---|---|---|---|---|---|
| 2 | 101.32 of 93.76 | 169.52 of 150.01 | 223.21 of 150.01 | 166.20 of 150.01 | 197.63 of 150.01 | 113.31 of 25.00 | 213.17 of 25.00 | 0.317 ns |
| 1 | did not finish |
| 3 | did not finish |
| 4 | 107.03 of 93.76 | 172.06 of 150.01 | 189.54 of 150.01 | 158.43 of 150.01 | 185.77 of 150.01 | 118.15 of 25.00 | 218.96 of 25.00 | 0.359 ns |

committed seed 2 met; 1 of 3 other seeds met
```

The release run itself, with seed 3 committed, reported "committed seed 3 not met; 2 of 3
other seeds met", and its bitstream step failed for want of seed 3's configuration; `make
pnr-seeds` with seed 2 committed has not been run end to end, but its placements and routes
would be these, because the runs repeat exactly (run 12). ecppack packs seed 2's
configuration (not committed). Seeds 5 and 6, placed and routed by hand beside the release run
from the same netlist and checked the same way, meet every clock as well:

| Seed | core | host receive SCLK | host transmit SCLK | line receive SCLK | line transmit SCLK | ref_clk | spi_sck | hold |
|---|---|---|---|---|---|---|---|---|
| 5 | 103.70 | 161.37 | 214.50 | 159.77 | 200.08 | 113.22 | 199.20 | 0.359 ns |
| 6 | 105.54 | 169.03 | 215.38 | 162.92 | 178.41 | 117.63 | 197.78 | 0.317 ns |

On seeds 2, 4, 5 and 6 the census has no failing endpoint and `make cdc` passes (worst gray
skew 2.158 ns against 6.666 on seed 2, the link FIFO read pointer). Router1 took 5,739, 5,005,
5,161 and 5,372 s.

### Before and after, per clock

Routed MHz over the seeds that legalised, committed seed in brackets.

| Clock | 12: 2478e98, seeds 3, 1, 2, 4 | 13n: abe304f, seeds 2, 4, 5, 6 | Constraint |
|---|---|---|---|
| core | 96.14 to 100.95 (seed 3: 97.15) | 101.32 to 107.03 (seed 2: 101.32) | 93.76 |
| host receive SCLK | 154.94 to 166.97 | 161.37 to 172.06 (169.52) | 150.01 |
| line receive SCLK | 147.54 to 171.41 | 158.43 to 166.20 (166.20) | 150.01 |
| host transmit SCLK | 190.55 to 227.89 | 189.54 to 223.21 (223.21) | 150.01 |
| line transmit SCLK | 193.80 to 204.92 | 178.41 to 200.08 (197.63) | 150.01 |
| ref_clk | 118.78 to 136.67 | 113.22 to 118.15 (113.31) | 25.00 |
| spi_sck | 208.07 to 214.00 | 197.78 to 218.96 (213.17) | 25.00 |

The receive SCLKs' smallest margin rose from -0.112 ns (seed 4 of run 12) and 0.21 ns on the
seeds that met to 0.35 ns, and the core's from 2.5 % to 8.1 %. On seed 2 the worst core path
runs in the seal classifier (ip_word0 to its parsed queue's room flag, 0.797 ns slack) and
the worst receive paths from a training ring record to its empty flag (0.649 ns line,
0.767 ns host), where before they ended in the ring enables.

```
setup core_clk      0.797  u_seal_classifier.ip_word0_TRELLIS_FF_Q_29 -> u_seal_classifier.u_parsed.g_slice[1].room_TRELLIS_FF_Q
setup host_rx_sclk  0.767  u_host_link.u_train.ring_TRELLIS_FF_Q_35 -> u_host_link.u_train.empty_TRELLIS_FF_Q
setup line_rx_sclk  0.649  u_line_link.u_train.ring_TRELLIS_FF_Q_39 -> u_line_link.u_train.empty_TRELLIS_FF_Q
```

`run13_placement.png` is seed 2's placement, coloured by unit as in run 7.

### Nine columns

The four nine-column runs were still routing when this record was written (2,202 to 15,929
arcs left after about 5,000 s); their figures are not in this record.

## Release run of abe304f

`make release` on a clean clone (`/var/cache/rowan-tse/rel/r6`): ci (2,972 passed), ooc (20
of 20 clocks, runs/signoff/ooc.txt), coverage (97.3 %), model, sta-selftest, gatesim,
fourstate, signoff-scenarios, rates (the same figures as before), fourstate-image, and census
and cdc of seeds 2 and 4 passed. pnr-w64, census and cdc of seeds 3 and 1 (no routed design)
and bitstream-w64 (seed 3) failed, as above. Its window-128 stream (nine columns, seed 7, the
netlist of abe304f) legalised and had 84,478 arcs left after 6,816 s of routing, so its steps
end when the three-hour limit stops it, and fail.
