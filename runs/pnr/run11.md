# Run 11: narrower SCLK regions, and the first routed run that meets every clock

Run 10 placed the fan-out netlist (ee92e3f) with a region of eleven columns per link, and
router1 had not finished any of its four seeds after about 9,000 s. The placements showed why
the regions cost routing effort. Each region held 594 tiles for 1,753 SCLK flip-flops and about
1,090 LUTs, so it used 3.5 of its 8 flip-flop sites a tile while the rest of the die, which had
lost those sites, rose to 5.8. The three columns beside each region were the fullest part of
the die, with 7.8 of 8 LUTs a tile (`flow/region_density.py`, run 10 seed 2):

| Placement | Region columns | Host region FF/tile | Line region FF/tile | Beside LUT/tile | Rest FF/tile | Rest LUT/tile |
|---|---|---|---|---|---|---|
| 10, seed 2 | 11 | 3.50 | 3.45 | 7.82 | 5.79 | 6.88 |
| 11a, seed 3 | 7 | 5.01 | 5.01 | 7.49 | 5.58 | 6.78 |

Run 11 placed the netlist of 986b070 (the RTL of 1ec934e: 60,086 LUT4 and 57,842 flip-flops,
synthesized again) with regions seven columns wide (76776d8), on seed 3 by hand and on seeds 7,
1, 2 and 6 in the release run of 76776d8 (static placer, timing-driven, router1, no
`--tmg-ripup`). Every run shared the machine with four to eight other place-and-route runs and
the release run's simulations.

## 11a: seed 3 routes and meets every clock

Router1 finished seed 3 in 6,182 s (1,076,201 iterations). It is the first routed run in which
every clock meets its constraint in nextpnr and in OpenSTA on nextpnr's SDF (`make sta`), with
hold met too:

| Clock | Constraint MHz | Placer estimate | Routed MHz | Setup slack ns | Hold slack ns |
|---|---|---|---|---|---|
| core | 93.76 | 73.14 | 97.15 | 0.374 | 0.317 |
| host receive SCLK | 150.01 | 161.32 | 155.93 | 0.253 | 0.359 |
| line receive SCLK | 150.01 | 153.21 | 165.56 | 0.626 | 0.359 |
| host transmit SCLK | 150.01 | 203.62 | 210.93 | 1.925 | 0.359 |
| line transmit SCLK | 150.01 | 175.10 | 197.04 | 1.591 | 0.359 |
| ref_clk | 25.00 | 88.18 | 136.67 | 32.683 | 0.359 |
| spi_sck | 25.00 | 199.76 | 214.00 | 18.318 | 0.359 |

```
Info: Max frequency for clock                   '$glbnet$clk': 97.15 MHz (PASS at 93.76 MHz)
Info: Max frequency for clock   '$glbnet$u_host_link.rx_sclk': 155.93 MHz (PASS at 150.01 MHz)
STA PASS
CDC PASS
```

The census (`make census`) has no failing endpoint. The core's worst path runs from the seal
classifier's TPID register to the reset of a skid buffer's spare flag in the host receive
stage, 2.30 ns of logic and 7.99 ns of routing, with a last net of 2.80 ns across 34 columns.
Both receive SCLKs' worst paths end at the training sequence's turning and loading copies, which
also limit the link receive logic out of context (178.64 MHz on seed 1, README known issue 7).
The margins are small: 3.5 % on the core and 1.7 % on the host receive SCLK.

`make cdc` first failed on this run: the receive domain reset of 6e5df7f (link_reset_copies,
a two-flop chain and five copies) had new cell names that the documented entry did not match,
so 14 reset pins were reported as undocumented crossings. With the entry updated (01df318) the
check passes: 17 kinds, worst gray skew 1.77 ns against 6.67 ns (host transmit FIFO write
pointer), the SPI request's held bus 2.07 ns against 11.60 ns.

The wrapper flow/pnr.sh of this run was edited while it ran, so bash stopped with an error after
nextpnr had finished normally ("Program finished normally"); the routed netlist, report and
configuration are complete, and `make sta` read them.

## 11r1 and 11r2: seeds 1 and 2 of the release run meet too

The release run of 76776d8 routed seeds 1 and 2 in 6,941 and 7,400 s (1,115,999 and 1,091,885
iterations), and both meet every clock in nextpnr and in OpenSTA, hold included. `make pnr-seeds`
of that run failed only because seeds 7 and 6 did not place (below):

| Run | Seed | core | host rx SCLK | line rx SCLK | host tx SCLK | line tx SCLK | ref_clk | spi_sck | Core setup slack | Worst hold |
|---|---|---|---|---|---|---|---|---|---|---|
| 11a | 3 | 97.15 | 155.93 | 165.56 | 210.93 | 197.04 | 136.67 | 214.00 | 0.374 ns | 0.317 ns |
| 11r1 | 1 | 96.70 | 163.77 | 171.41 | 190.55 | 204.92 | 134.79 | 208.07 | 0.326 ns | 0.317 ns |
| 11r2 | 2 | 96.14 | 154.94 | 165.86 | 193.84 | 193.80 | 118.78 | 210.08 | 0.266 ns | 0.359 ns |

Figures in MHz against 93.76 (core), 150.01 (SCLKs) and 25.00 (ref_clk, spi_sck). On 11r1 the
core's worst path ends in the open classifier's result register, on 11r2 in the host link's
receive core; both receive SCLKs end at the training sequence's turning and loading copies on
all three runs. The census has no failing endpoint on any of them, and `make cdc` (with the
entry of 01df318, run by hand on the release run's outputs) passes on both, worst gray skew
1.64 and 1.62 ns against 10.67 ns. The release run's own crossing steps failed on the old entry.

## The seven-column regions do not legalise on every seed

On seeds 7 and 6 the static placer's strict legaliser did not finish. Seed 7 stopped by itself
after about an hour with

```
ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.
```

and seed 6 was stopped after 73 minutes with no further line in its log. Seeds 4 and 5, placed
by hand with the same floorplan, legalised; they were stopped early in routing to give the
machine to the runs below, so seven columns legalised on five seeds of seven. The legaliser takes one
cell at a time and searches random sites near its solver position, ripping up a single cell
where it must (nextpnr's common/place/placer_static.cc). A flip-flop is legal only in a slice
whose other flip-flop shares its clock, reset and enable, and the SCLK logic has 130 such
groups, most of them of eight flip-flops or fewer; at 5.0 flip-flops a tile, some seeds leave
cells that fit nowhere in the region without moving two others. The run of 10 seeds and 9x with
eleven columns (3.5 a tile) legalised every time.

Three further variants stalled the same way, and were stopped after 38 to 50 minutes in the
legaliser: `SCLK_REGION_LUTS=0`, which keeps the core's LUTs out of the regions (seed 1 of the
window-64 image, seed 7 of the window-128 image), and keeping the core's carry chains and PFUMX
pairs out (seeds 7 and 6, and window 128; then all five placements of the release run of
8ae384d with nine columns, stopped after 27 minutes). Nothing in those changes is kept.

The floorplan now makes each region nine columns wide (20653f0, about 3.9 flip-flops a tile),
between the widths that always legalised and the one that routed. `flow/pnr.sh` stops nextpnr
when its log stays still for `STALL_LIMIT` seconds (2,700 by default), so that `make pnr-seeds`
ends and reports a stalled seed instead of waiting for ever; with `STALL_LIMIT=30` it stopped a
run at the first silent stretch and exited 1:

```
pnr.sh: seed 1 stopped, its log unchanged for 30 s after: Info: TRELLIS_RAMW: 969/ 10455 9%
```

## 11n: nine columns, `make pnr-seeds` at 20653f0

`make pnr-seeds` on a clean clone of 20653f0, with `make pnr WINDOW=128` beside it, placed all
four seeds and the window-128 image with the nine-column regions, each within 25 minutes (about 4.1 flip-flops a region tile), and
routed the shipping image in 6,091 to about 7,400 s. Seed 2 meets every clock; seeds 7, 6 and 1
miss the core clock by 2.4, 3.0 and 9.5 %:

| Seed | core | host rx SCLK | line rx SCLK | host tx SCLK | line tx SCLK | ref_clk | spi_sck |
|---|---|---|---|---|---|---|---|
| 7 | 91.51 | 155.57 | 171.26 | 204.25 | 213.49 | 132.01 | 223.31 |
| 1 | 84.81 | 165.86 | 174.46 | 193.80 | 211.15 | 131.34 | 206.14 |
| 2 | 96.43 | 175.75 | 151.86 | 225.84 | 194.29 | 130.57 | 218.58 |
| 6 | 90.93 | 189.90 | 169.20 | 213.72 | 189.14 | 135.32 | 212.40 |

On seed 2 OpenSTA agrees (core setup slack 0.297 ns, line receive SCLK 0.081 ns) and hold is met
(worst 0.359 ns); the census has no failing endpoint and `make cdc` passes. Hold is met on all
four seeds (worst 0.317 ns). The target's verdict:

```
committed seed 7 not met; 1 of 3 other seeds met
make: *** [Makefile:63: pnr-seeds] Error 1
```

The census of the three failing seeds counts few endpoints: one on seed 7 (-0.261 ns, host link,
from a block RAM), three on seed 1 (-1.124 ns, two in the line link and one in the host link)
and one on seed 6 (-0.330 ns, open pipe). Four of the five lie in the links' core-side logic. The release run of a499fbf, which synthesized
the same RTL in its own clone, routed seed 2 in exactly the same 1,192,957 iterations to the same
figures, so these runs repeat from the committed files.

The misses have one cause that the wider regions made worse. The link FIFOs' block RAMs stand
inside the regions (row 70 for the host, row 82 for the line, columns 4 to 10 and 114 to 120),
while their core-side readers are core flip-flops and must sit outside. On seed 7 the worst core
path runs from the host receive FIFO's block RAM at (6,70) through the receive core's abort and
valid logic, out to (16,45) and back, into the load copies of its hand-off stage: 2.00 ns of
logic and 8.93 ns of routing. On seed 6 it is the open classifier beside the line region, 8.23
ns of routing. Two more columns of region put those readers two columns further from their
blocks. Moving the link FIFO blocks to the first sites outside the regions, or letting the
receive core's flip-flops into them, is the next change; neither was run.

The window-128 image of 20653f0 (74,165 logic cells, 88 %) placed with a core estimate of 69.53
MHz and SCLK estimates of 152.46 MHz or more, and router1 still had 81,972 arcs to route after
6,633 s, when this record was written.

## Placement estimates with seven columns

| Run | Seed | Placed wire | core est. | host rx est. | line rx est. | host tx est. | line tx est. |
|---|---|---|---|---|---|---|---|
| 11a | 3 | 644,088 | 73.14 | 161.32 | 153.21 | 203.62 | 175.10 |
| release 76776d8 | 1 | 653,764 | 75.09 | 139.06 | 145.58 | 173.46 | 161.11 |
| release 76776d8 | 2 | 639,954 | 73.05 | 142.88 | 145.58 | 177.46 | 153.44 |
| release 76776d8, window 128 | 7 | 689,997 | 68.35 | 125.23 | 142.63 | 198.61 | 154.77 |

Routing went faster than with eleven columns. At 500,000 iterations router1 had 82,143 arcs left
on 11a against 99,621 on run 10 seed 2, and 55,783 on 8d seed 1 (the netlist of 4acc7ba
without regions).

`run11_placement.png` is the placement of 11a, coloured by unit as in runs 7 to 10.
