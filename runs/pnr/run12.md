# Run 12: seven-column regions on the committed seed 3, `make pnr-seeds` passes

Run 11 showed that the seven-column SCLK regions met every clock on each seed that they
legalised (3, 1 and 2), while the nine-column regions legalised everywhere but met the core
clock on one seed of four (11n). 2478e98 returns the regions to seven columns
(`SCLK_REGION_COLUMNS`, flow/floorplan.py) and makes seed 3 the committed seed, with seeds 1,
2 and 4 as the others (`SEED` and `SEEDS` in the Makefile). Seed 7, committed until then, does
not legalise with seven columns. The netlist is unchanged: the RTL has not changed since
986b070, and the release run's synthesis gave the same `tse_top.json` byte for byte as runs 11a
and 11n (MD5 bade22d1…).

The run of record is the release run of 2478e98 (`make release` on a clean clone, section
"Release run" below), whose `make pnr-seeds` placed and routed the four seeds side by side with
the window-128 image, the out-of-context runs and the sign-off simulations.

```
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json …/synth/w64/tse_top.json --lpf constraints/tse.lpf
  --seed 3 --placer static --report …/report_3.json --log …/pnr_3.log --router router1 --threads 4
  --pre-route flow/dump_placement.py --pre-place flow/floorplan.py (settings: none)
```

## Verdict

```
| Seed | core | host receive SCLK | host transmit SCLK | line receive SCLK | line transmit SCLK | ref_clk | spi_sck | hold |
|---|---|---|---|---|---|---|---|---|
| 3 | 97.15 of 93.76 | 155.93 of 150.01 | 210.93 of 150.01 | 165.56 of 150.01 | 197.04 of 150.01 | 136.67 of 25.00 | 214.00 of 25.00 | 0.317 ns |
| 1 | 96.70 of 93.76 | 163.77 of 150.01 | 190.55 of 150.01 | 171.41 of 150.01 | 204.92 of 150.01 | 134.79 of 25.00 | 208.07 of 25.00 | 0.317 ns |
| 2 | 96.14 of 93.76 | 154.94 of 150.01 | 193.84 of 150.01 | 165.86 of 150.01 | 193.80 of 150.01 | 118.78 of 25.00 | 210.08 of 25.00 | 0.359 ns |
| 4 | 100.95 of 93.76 | 166.97 of 150.01 | 227.89 of 150.01 | 147.54 of 150.01 FAIL | 198.65 of 150.01 | 134.46 of 25.00 | 210.79 of 25.00 | 0.359 ns |

committed seed 3 met; 2 of 3 other seeds met
```

(`flow/check_seeds.py`, MHz from nextpnr's log, hold from OpenSTA on nextpnr's SDF.) The
committed seed and seeds 1 and 2 meet every clock, setup and hold; seed 4 misses the line
receive SCLK by 0.112 ns on three endpoints. OpenSTA's setup slacks agree with nextpnr's figures
on every clock.

The runs repeat earlier ones exactly. Seeds 3, 1 and 2 placed to the same placement files as
11a and the release run of 76776d8 (MD5 of `placement_3.tsv`, `placement_1.tsv` and `placement_2.tsv` equal; seed 4's equals
the placement of seed 4 placed by hand in run 11 and stopped early in routing), and
router1 routed them in the same 1,076,201, 1,115,999 and 1,091,885 iterations to the same
figures, so the record of run 11 (worst paths, crossings) holds for them, and `run11_placement.png`
(11a) is the placement of record. Their routing took
5,324, 6,145 and 6,880 s; seed 4 took 5,322 s (1,083,161 iterations).

## Before and after, per clock

Routed MHz, the range over the four seeds, and in brackets the committed seed.

| Clock | 11n: nine columns, seeds 7, 1, 2, 6 (20653f0) | 12: seven columns, seeds 3, 1, 2, 4 (2478e98) | Constraint |
|---|---|---|---|
| core | 84.81 to 96.43 (seed 7: 91.51, FAIL) | 96.14 to 100.95 (seed 3: 97.15) | 93.76 |
| host receive SCLK | 155.57 to 189.90 | 154.94 to 166.97 (155.93) | 150.01 |
| line receive SCLK | 151.86 to 174.46 | 147.54 to 171.41 (165.56) | 150.01 |
| host transmit SCLK | 193.80 to 225.84 | 190.55 to 227.89 (210.93) | 150.01 |
| line transmit SCLK | 189.14 to 213.49 | 193.80 to 204.92 (197.04) | 150.01 |
| ref_clk | 130.57 to 135.32 | 118.78 to 136.67 (136.67) | 25.00 |
| spi_sck | 206.14 to 223.31 | 208.07 to 214.00 (214.00) | 25.00 |
| worst hold | 0.317 ns | 0.317 ns | 0 |

Placer estimates of the core clock were 72.78 to 75.09 MHz on the four placements (73.14 on
seed 3), far below the routed figures. Its receive SCLK estimates (138.10 to 161.32 MHz) were
below the routed figures except for seed 3's host receive SCLK (161.32 estimated, 155.93
routed, as in 11a).

## Census

The census of each seed (`make census`, in the release run) is empty on seeds 3, 1 and 2, as on
11a, 11r1 and 11r2. Seed 4's three failing endpoints are all on the line receive SCLK, in the
training sequence:

```
Clock           Ends    Worst   bram secded    bus fanout detour   none
line_rx_sclk       3   -0.112      0      0      0      0      0      3

Clock         From                 To                     Ends    Worst   bram secded    bus fanout detour
line_rx_sclk  u_line_link          u_line_link               3   -0.112      0      0      0      0      0
```

OpenSTA names them: loading copies 0 and 1 of the nine ring-enable copies (-0.112 and -0.109
ns) and
`loading_next`'s own register (-0.060 ns).

Its worst path runs from the training's `seen_m` register at (120,43) through six LUT levels
(two on `seen_m`, then `settled`, `aligned`, `empty` and `loading_next`) into a loading copy at
(120,73): 1.48 ns of
logic and 5.30 ns of routing, 2.14 ns of it the first net, which crosses 33 rows of the region.
The region is seven columns wide and 54 rows tall, so the training logic of one link can spread
over most of its height. The same loading and turning logic limits the link receive harness
out of context (178.64 MHz against 200, five LUT levels there, README known issue 7). On the
other seeds the worst receive paths end in the same logic, at a ring-enable copy, at
`loading_next`'s own register (line, seed 2) or at an `aligned` register (host, seed 4), after
four to seven LUT levels.

## Crossings

`make cdc` passes on all four seeds (17 kinds each). Worst gray-pointer skew and the SPI
request's held bus against their bounds, in ns:

| Seed | FIFO write pointer | FIFO read pointer | frames written | frames taken | drop and cut counts | SPI held bus |
|---|---|---|---|---|---|---|
| 3 | 1.773 of 6.666 | 1.391 of 6.666 | 1.472 of 10.667 | 1.119 of 10.667 | 1.276 of 10.667 | 2.074 of 11.599 |
| 1 | 0.790 | 1.443 | 1.279 | 1.075 | 1.152 | 1.750 of 11.597 |
| 2 | 1.058 | 1.471 | 1.151 | 0.997 | 1.352 | 1.758 of 11.543 |
| 4 | 0.816 | 1.561 | 1.063 | 0.845 | 1.082 | 1.910 of 11.791 |

## Router2 on the placement of record (12r2)

Router2 (alternate weights, estimate weight 0.6, `ROUTER=router2`) on the seed-3 placement with
the seven-column regions, which is the placement of record (its `placement_3.tsv` has the same
MD5), run by hand beside the release run and stopped after 77 iterations:

| Iteration | 4 | 14 | 24 | 34 | 44 | 54 | 64 | 77 |
|---|---|---|---|---|---|---|---|---|
| Overused wires | 46,057 | 25,830 | 20,815 | 19,858 | 19,222 | 19,087 | 18,668 | 18,401 |

Before the regions, on the bea28d8 placement of seed 1 without them (9r), router2 stood at
17,507 at iteration 14, and on 8d seed 7 (8r) at 11,657 after 107 iterations. The regions and
the fan-out copies together appear to raise router2's overuse at iteration 14 by about half,
and it levels off near 18,400 instead of converging. The two placements differ in seed and netlist as
well as floorplan (the static legaliser stalled on the fan-out netlist without the regions, run
9), so the share of each is not separated. Routing stays with router1.

## The window-128 image

The release run placed the window-128 image (63,236 LUT4, 58,957 flip-flops, 74,165 logic cells
or 88 %) without the regions, the floorplan with which router1 had routed it at 4acc7ba (8w).
At this netlist the static placer's strict legaliser went silent on 97,021 cells and
`flow/pnr.sh` stopped it after 2,700 s without a log line:

```
pnr.sh: seed 3 stopped, its log unchanged for 2700 s after: Info: Strict legalising 97021 cells...
```

so the release run's window-128 steps (pnr, sta, cdc, bitstream) failed. Runs by hand on the same
netlist, beside the release run:

| Run | Placer | Regions | Seed | Outcome |
|---|---|---|---|---|
| 12w7n | static | none | 7 | legaliser silent, stopped after 2,700 s |
| 12w3r | static | seven columns | 3 | legaliser silent, stopped after 2,700 s |
| 12wh | HeAP | none | 3 | 14 spreading iterations in about two hours (the 14th 2,324 s), stopped |
| 12whr | HeAP | seven columns | 3 | silent after its second iteration, stopped after 2,700 s |
| 12w9 | static | nine columns | 7 | legalised to the placement of the window-128 run of 11n, whose routing it repeats arc for arc (94,705 arcs left at iteration 760,000 in both); 76,372 arcs left after 6,624 s (935,000 iterations), stopped |
| release 76776d8 | static | seven columns | 7 | legalised (core estimate 68.35 MHz); 109,777 arcs left after 4,764 s, stopped |

Of the five static placements, three went silent in the strict legaliser (none with seven
columns on seed 7 or nine on seed 7), and both HeAP runs were stopped, 12wh after logging 14
slow iterations and 12whr while silent. The static legaliser (nextpnr's
common/place/placer_static.cc, read in its published source) places one cell at a time at
random sites around its solver position within a growing radius, and where no free legal site
is found it rips up a placed cell, which goes back into its queue. The whole queue gives up
after about eight tries per cell of the design, but the search for one cell has no limit of its
own, so a silent log may be one cell that fits nowhere as well as a queue that does not drain;
which of the two happened here was not found out. Both static runs without regions went silent,
so the SCLK logic's small clock, reset and enable groups are not the whole cause at 88 % of the
logic cells. Nine columns on seed 7 legalise (as in 11n), so `flow/release.sh` now places the
window-128 image that way, with a time limit of three hours (`TIME_LIMIT`, new in
`flow/pnr.sh`), because router1 left 66,574 arcs after 8,982 s in 11n and 76,372 after 6,624
s in 12w9, so the release run ends with that step failed rather than running for most of a
day. Those changes came after this release run and have not been run by it.

The runs by hand were made from a checkout of 4264709, whose RTL and flow are those of 2478e98
except the floorplan's default width (nine columns there). The width of each was set in the
environment (`SCLK_REGION_COLUMNS=7` for 12r2, 12w3r and 12whr, `SCLK_REGION_COLUMNS=9` for
12w9, `SCLK_REGIONS=0` for 12w7n and 12wh) and is not written to nextpnr's log; 12r2 and 12w9
placed to the same placements as the release run's seed 3 and 11n's window-128 run. From
this run on, `flow/pnr.sh` writes the floorplan settings into `command_SEED.txt`.

## Release run

`make release` on a clean clone of 2478e98 (`flow/release.sh`, five streams side by side, 2 h
36 min, 14:33 to 17:09 UTC):

```
release of 2478e985b70295a8e6bc48f5bd50152d871fbcc7: 19 passed, 5 failed
```

Passed: ci (2,972 passed, 0 failed), model, sta-selftest, coverage (97.6 % of 3,652 lines),
gatesim, fourstate, fourstate-image (293 signals each), signoff-scenarios (5), rates (7, the
figures of the release run of 76776d8), pnr-w64, census and cdc on seeds 3, 1, 2 and 4, and the
shipping bitstream of seed 3. Failed: ooc (the two known misses, link receive 178.64 MHz at 200
and open pipe 110.13 at 125, and the seal pipe not run, below) and pnr-w128, sta-w128, cdc-w128
and bitstream-w128 (the legaliser, above).

The out-of-context step failed on the two known misses and, in this run, on a Yosys
segmentation fault while synthesizing the seal pipe (in `opt_clean` inside `synth_ecp5`, exit
139, reported as NOT RUN). The seal pipe run alone on the same files afterwards passed at
128.88 MHz, the figure of the release run of 76776d8, so the fault did not repeat; its cause was
not found.
