# Run 18: the MISO register's region, the legaliser, and a route cut short

Run 18 was the first layout of the shipping image after the open side's length check, the
registered crossing inputs and the SPI port timing. The MISO flip-flop got a small region beside
its pin (75,1 to 81,3 in `flow/floorplan_w64.py`) so that its route to the pad is short and the
same on every seed.

## 18a: release run of df2f692

`make release-shipping` on a clean clone of df2f692 placed seeds 3, 1, 2 and 4 with the default
`STALL_LIMIT` of 2,700 s. Seeds 1, 2 and 4 went silent in the strict legaliser, and pnr.sh
stopped each of them:

```
pnr.sh: seed 1 stopped, its log unchanged for 2700 s after: Info: Strict legalising 93660 cells...
```

Seed 3 legalised and routed, so `make pnr-seeds` and every layout step after it failed on the
other three. The MISO region was a region of its own, and the core's flip-flops were still free to
be placed in it. Our reading, not confirmed in the placer's source, is that core flip-flops
filled the region's slices and the legaliser then searched without end for a place for the MISO
register, like the stalls of run 11. cd4b706 puts `PIN_REGISTERS` among the regions whose tiles
the core's flip-flops are kept out of, and every seed of run 18 then legalised.

The run's other steps passed: CI, the timing self-test, out of context (20 of 20, in
runs/signoff/ooc.txt), gate-level smoke, four-state, the long scenarios and the rates. Coverage
failed only on the listed miss of that commit, and the message model failed because rumur was
not installed on that machine. A later `make model` of cd4b706 passed (8,931,301 states, no
error, 143 s).

## 18: eight seeds with the region kept clear

A clean checkout of cd4b706 placed the release run's netlist on seeds 3, 1, 2, 4, 5, 6, 7 and 8,
two placer threads each and a `STALL_LIMIT` of 1,200 s, all eight side by side. Every seed
legalised, and the MISO register sat at X75/Y3 on seed 3.

Router1 was slower than in the release 1.0 run, with eight routes and a CI run sharing the
machine. After about 5,200 s of routing the arcs left were:

| Seed | 3 | 1 | 2 | 4 | 5 | 6 | 7 | 8 |
|---|---|---|---|---|---|---|---|---|
| Arcs left | 34,379 | 27,770 | 28,202 | 17,277 | 18,258 | 16,897 | 25,143 | 28,125 |

The session ended there, and with it every run, so no seed of run 18 finished routing and none
was timed. The netlist changed again after it (the held clear frames of c335a6f), so run 18 was
not repeated. Run 19 lays out that netlist.
