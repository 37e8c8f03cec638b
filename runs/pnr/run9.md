# Run 9: timing-driven rip-up, a region per link that keeps the core out, and router2's heat map

Run 8 left the core clock at 68.90 to 85.77 MHz (8d, netlist of 4acc7ba) and the receive
SCLKs failing because the placer legalised some of their cells far from the banks; regions
around the 150 MHz logic (8e) stalled the static placer. Run 9 is the third attempt of the
timing-closure plan, placement and timing-driven routing, on the netlists of bea28d8 and
0210b2d (the same RTL), and then on the fan-out changes of run 10.

## 9a: router1's timing-driven rip-up (release run of 0210b2d)

Router1 is not blind to timing: it routes arcs in order of criticality and scales the cost of
ripping up another net by one minus the arc's criticality (nextpnr 0.11's router1 source).
With `--tmg-ripup` it also times the routed design each time its queue empties and reroutes
the arcs at or below a slack threshold, up to 50 times. `make release` of 0210b2d placed and
routed seeds 7, 1, 2 and 6 this way (static placer, block RAMs pinned, no regions). After the
first full route the worst slack was -5.74, -3.25, -4.67 and -5.62 ns. The first rip-up round
of seed 1 rerouted 774 arcs, and its queue grew to about 16,000 arcs as those displaced others;
18 minutes later it still held 9,943. Fifty such rounds would take many hours, so the runs
were stopped and `--tmg-ripup` is off by default again (`TMG_RIPUP=1` turns it on).

```
seed 1: Info:     774 arcs ripped up due to negative slack WNS=-3.25ns TNS=-751.48ns.
        Info:     276000 |   426666     739373 |  430   570 |      9943|       5.55    4854.88|
```

Their placements gave the receive SCLKs 76 to 109 MHz in the placer's estimate (seed 1:
81.91 line, 104.20 host), the same failure as 8d before routing.

## 9h: HeAP with the regions of 8e, and why the static placer stalled

HeAP with 8e's regions (seeds 7 and 1, netlist of bea28d8) stopped after four minutes:

```
ERROR: Unable to find legal placement for cell 'u_line_link.u_train.shifted_TRELLIS_FF_Q_7' of
       type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.
```

A region in nextpnr keeps its own cells in but not other cells out. At 83 % of the logic cells
the core's flip-flops, legalised first, took the slices inside the two rectangles, and a slice
holds flip-flops of one clock and one reset only. The receive SCLK logic has 130 clock and
reset groups, 118 of them of eight flip-flops or fewer (mostly the training register's
per-lane resets), so the region's own flip-flops found no slice that would take them. The
static placer's strict legaliser searches around each cell with no limit on its attempts
(nextpnr's common/place/placer_static.cc, legalise_placement_strict), which is why 8e ran on
without a message; its log shows nothing per cell.

## 9x and 9y: the regions made exclusive

The floorplan now also confines every other flip-flop and LUT RAM cell to the rest of the die
(a region built bel by bel), while core LUTs may still use the spare LUTs inside the
rectangles. Both placers then legalise (netlist of bea28d8):

| Run | Placer | Seed | Placed wire | core est. | host rx est. | line rx est. | host tx est. | line tx est. |
|---|---|---|---|---|---|---|---|---|
| 9a (no regions) | static | 1 | 631,732 | 48.51 | 104.20 | 81.91 | 207.56 | 161.11 |
| 9a (no regions) | static | 7 | 637,713 | 42.30 | 104.61 | 76.44 | 194.36 | 173.22 |
| 9x | static | 1 | 650,919 | 66.56 | 152.32 | 152.18 | 198.77 | 175.04 |
| 9x | static | 7 | 653,762 | 65.45 | 158.45 | 141.50 | 212.27 | 175.04 |
| 9y | HeAP | 1 | 713,316 | 60.98 | 168.21 | 168.21 | 193.84 | 186.88 |

The estimates are the placer's (MHz, before routing); in 8d they ran 1.3 to 1.5 times below the
routed figures. With the regions every SCLK meets 150 MHz before routing on seed 1, and the
core's estimate rises too, for 3 % more placed wire with the static placer and 13 % more with
HeAP. Routing was slower: router1 (with `--tmg-ripup`) still had 55,231, 77,667 and 72,133 arcs
to route after 4,720, 3,499 and 4,135 s, where the runs without regions had finished their first
pass, so 9x and 9y were stopped before a routed figure to leave the machine to run 10.

## 9r: router2's congestion on the bea28d8 placement

Router2 (alternate weights, estimate weight 0.6) on the static placement of seed 1 without
regions stood at 28,879 overused wires at iteration 6, 21,124 at 10 and 17,507 at 14, and was
stopped there; it does not converge on this design. Its congestion map, shared out over the
units by the cells in each tile (`flow/congestion_by_unit.py`), answers review row T3:

| Unit | Overuse at iteration 14 | Cells | Per cell |
|---|---|---|---|
| open rounds | 5,135 | 17,468 | 0.29 |
| open GHASH | 3,799 | 8,802 | 0.43 |
| seal rounds | 3,284 | 17,474 | 0.19 |
| open pipe | 2,614 | 7,718 | 0.34 |
| seal GHASH | 2,523 | 8,802 | 0.29 |
| key store | 1,488 | 3,114 | 0.48 |

The two GHASH units hold 13.9 % of the placed cells and 18.0 % of the overuse (17.7 % at
iteration 6): more congested than the average cell, but not the cause of router2's failure,
which is spread over every unit of the open side.

## 10: the fan-out copies, with the regions (netlist of ee92e3f)

The census of 8d named high-fan-out enables behind a far ready, valid or reset in every
failing core path, and the receive SCLKs' turning and reset nets of 300 loads. ee92e3f drives
them from registered copies: the link receive core's stage flags a cycle ahead and in copies of
at most 60 loads, the training's turning and load decode in nine and eleven copies and its
reset in five; the open pipe's queue pushes and captures registered and written in slices, a
reset copy per sub-unit and an output skid; gcm_core's words and tags through a two-entry
buffer so that the consumer's ready moves only a pointer, its feed and work registers loaded
from flag copies, and the FIFOs' pushes moving only a pointer. Synthesis: 60,054 LUT4 and
57,842 flip-flops (59,304 and 55,427 at 4f72851); packed 70,967 logic cells (84 %), 208 of
208 blocks. Seeds 7, 1, 2 and 6 were placed with the exclusive regions and routed by router1
without the timing-driven rip-up, side by side.

The same netlist without regions (seeds 7 and 1) did not get through the static placer's
strict legaliser in 40 minutes ("Strict legalising 93551 cells..." and no further line) and
was stopped. The flag copies add many small clock-enable groups, which may give the
legaliser the trouble that 8e's regions gave it; that was not confirmed.

Placement (static placer, 25 to 30 minutes on the loaded machine) gave every SCLK 140 MHz or
more in the placer's estimate, and the core the highest estimates of any run so far (8d seed
1: 59.30, routed 85.77 MHz):

| Seed | Placed wire | core est. | host rx est. | line rx est. | host tx est. | line tx est. |
|---|---|---|---|---|---|---|
| 7 | 696,498 | 73.15 | 161.63 | 171.97 | 209.78 | 183.52 |
| 1 | 692,691 | 71.30 | 140.51 | 163.11 | 218.58 | 183.52 |
| 2 | 684,113 | 65.41 | 183.08 | 168.21 | 185.22 | 194.06 |
| 6 | 687,088 | 76.72 | 158.60 | 177.46 | 198.77 | 194.59 |

Router1 did not finish. When the runs were stopped, after about 9,000 s of routing, it still
had 14,915, 19,878, 14,760 and 15,025 arcs to route on seeds 7, 1, 2 and 6. In its last 24
minutes the queue had shrunk by 1,800 to 2,400 arcs on seeds 7, 2 and 6 and by 7,100 on seed 1,
where the runs of 9a without regions finished their first pass in about 3,800 s:

```
seed 2: Info:    1167000 |   446498     718863 |  629   371 |     26816|      11.12    5799.91|
seed 2: Info:    1436000 |   588126     846220 |  500   500 |     14760|      10.67    9061.75|
```

So run 10 gives no routed figure, and the rest of the attempt (hold, crossings, census and
`make pnr-seeds`) was not run on it. The regions cost routing effort, on 9x as on 10: every core
flip-flop that used to sit in the 11 columns beside each bank is now outside them, and core
LUTs inside the regions reach their flip-flops across the boundary. That was not measured.

The window-128 image of e63cecc (63,259 LUT4, 58,957 flip-flops; 74,190 logic cells or 88 %,
208 of 208 blocks) was placed with the same floorplan on seed 7 (run 10w): core estimate 64.00
MHz, SCLKs 130.50 (host receive) to 214.82 MHz. Router1 had 62,130 arcs left after 7,618 s
when it was stopped.

The placement picture of this record (`run9_placement.png`, replaced by run 11's since) showed the placement of run 10 on seed 1, one 4-pixel block per tile, coloured
by unit as in runs 7 and 8 (seal pipe red, open pipe blue, host link green, line link teal,
seal store orange, hold buffer purple, seal classifier yellow, key store brown, replay tracker
magenta, register bus grey, send counters dark green, statistics olive, and light grey the
register stages of the top level). The host and line links' 150 MHz logic fills the lower
left and right edges, rows 40 to 93 in nextpnr's numbering.
