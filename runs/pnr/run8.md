# Run 8: cause census of the routed shipping image, hold and crossings, and the link FIFOs beside their banks

Run 7 routed the window-64 image of 49f4d52 on three timing-driven placements (7t seed 7,
7t6 seed 6, 7t1 seed 1) far from the core clock. Before changing the netlist we counted why.
nextpnr-ecp5 prints only the worst path of each clock, so every routed run is now loaded
again into nextpnr, which writes an SDF, and timed in OpenSTA (`make sta`, `make census`,
`make cdc`, flow/sta.sh). The OpenSTA figures equal nextpnr's on every SCLK, ref_clk and
spi_sck of the three runs and on the core clock of 7t6 (58.60 MHz); on 7t and 7t1 the core
differs by 0.12 and 0.13 MHz, the sum output of one CCU2C, whose delay nextpnr's own report
gives as 0.29 ns and its SDF as 0.328 ns.

## Census of runs 7t, 7t6 and 7t1

Failing setup endpoints by clock (`make census`; a path counts under every kind it has):

| Run | Clock | Failing | Worst ns | block RAM | SECDED | bus between units | fan-out over 32 | detour |
|---|---|---|---|---|---|---|---|---|
| 7t | core | 1,147 | -6.361 | 71 | 73 | 935 | 919 | 0 |
| 7t6 | core | 1,048 | -6.397 | 71 | 89 | 815 | 885 | 0 |
| 7t1 | core | 1,244 | -5.738 | 71 | 103 | 1,029 | 1,090 | 0 |
| 7t | host receive SCLK | 9 | -2.131 | | | | | |
| 7t | line receive SCLK | 1 | -0.166 | | | | | |
| 7t | line transmit SCLK | 3 | -0.239 | | | | | |

Every failing SCLK endpoint lies inside its own link port, and 7t's receive paths are twelve
LUT levels of the frame decoder. On the core, the largest source and destination pairs of 7t
are the line link to the seal pipe (556 endpoints, -3.37 ns: the line transmit FIFO's full
flag through the seal pipe's valid chain into the pops of gcm_core's J0 FIFO, 151 loads, and
delay line, 89 loads), the seal store within itself (206, -5.69 ns: 69 from its block RAM
through SECDED, 137 through the descriptor push with 137 loads), a core reset copy into the
open pipe (165, -2.86 ns, one register with 1,098 loads) and the SPI port into the register
bus (96, -0.96 ns). On 7t1 the register bus into the open pipe leads (420). No net on a
failing path has a routed delay above twice the median for its distance, so the failing paths
are long and heavily loaded rather than detoured. Most of the fixes of the timing-closure plan
name these causes: registered unit boundaries (bus), replicated enables and resets (fan-out)
and block-RAM output registers with SECDED in its own cycle (block RAM, SECDED).

## Hold and crossings

Hold is met on every clock of the three runs, worst 0.359 ns. That figure is the flip-flop's
own margin: nextpnr's delay model gives the global clock networks no skew, so it covers no real
clock skew, and the SDF has no check inside the IOLOGIC, so the ECLK-to-SCLK transfer of the
gearing is not timed (the fabric paths into and out of the IOLOGIC are, worst hold 0.453 ns on
7t). `make sta-selftest` routes a small probe whose capture clock passes four LUTs, and its hold
check fails on the direct path (-1.742 ns) and passes through twelve LUTs.

Every crossing found in the netlist is one of the 17 documented kinds (443 crossing pins on 7t),
and each gray pointer and held bus is within its bound on all three runs. On 7t the worst gray
skew is 1.02 ns against 6.67 ns (the line receive FIFO's read pointer), the SPI request's held
address and data settle 2.11 ns after their request toggle against 11.62 ns. The LPF lost its
`BLOCK RESETPATHS` and `BLOCK ASYNCPATHS`, which nextpnr-ecp5 0.11 reads and does not apply.

## 8a: link FIFOs beside their banks

The transmit SCLK paths of run 7 started at the transmit FIFO's block RAM or its output flag,
and the floorplan had put the host link FIFOs at columns 40 to 46 of row 70 and the line link
FIFOs near column 100 of row 82, up to 46 columns from their pins. Run 8a moved them to the
ends of the rows (host columns 4 to 10 of row 70, line columns 114 to 120 of row 82) and placed
and routed the same netlist with the same settings as 7t (seed 7, timing-driven static
placement, router1).

| Clock (MHz, target) | 7t | 8a |
|---|---|---|
| core (93.76) | 58.85 | 62.52 |
| host receive SCLK (150.01) | 113.68 | 127.37 |
| line receive SCLK (150.01) | 146.37 | 131.35 |
| host transmit SCLK (150.01) | 154.99 | 139.98 |
| line transmit SCLK (150.01) | 144.82 | 139.86 |
| failing core endpoints | 1,147 | 1,167 |

8a placed in 21 minutes and routed in 2,044 s (router1), on a loaded machine. The transmit SCLKs got worse: their worst paths now run from
the serializer beside the pins to the FIFO's count of frames taken (`rd_count`), which the
placer pulls toward the core side, where its gray copy is synchronized (2.3 and 3.3 ns nets).
So the transmit frame count must be fed from a register, which the link port's pipelining
does, and the FIFO placement is kept. The receive and core changes are within the spread that
run 7 showed between seeds.

```
8a: ERROR: Max frequency for clock '$glbnet$u_line_link.tx_sclk': 139.86 MHz (FAIL at 150.01 MHz)
    Net u_line_link.txf_rd_frame_LUT4_Z_D[2] (120,83) -> (98,59)  2.30 ns
    Net u_line_link.txf_rd_frame (98,59) -> (97,32)  1.84 ns  -> u_line_link.u_tx_fifo.rd_count_TRELLIS_FF_Q_11.CE
```

## 8b and 8c: memories through their output registers, then the cipher and link changes

Both runs use the settings of 7t and the floorplan of 8a with the block names of the tiled
memories. 8b is the netlist of 4cfa03d (every core memory read through the DP16KD output
register, SECDED in its own cycle, the state units' stall rule): 56,692 LUT4 and 45,378
flip-flops in synthesis, 66,383 logic cells (79 %) and 208 of 208 blocks packed. 8c adds the
block-RAM S-boxes through their output register, GHASH in two accumulators and the pipelined
link logic (41de46a): 56,884 LUT4, 46,416 flip-flops, 66,575 logic cells (79 %). Both routed
with router1 (8b 1,491 s; 8c 1,712 s on seed 7 and 1,666 s on seed 1).

| Clock (MHz, target) | 8a | 8b | 8c seed 7 | 8c seed 1 |
|---|---|---|---|---|
| core (93.76) | 62.52 | 70.12 | 76.30 | 76.11 |
| host receive SCLK (150.01) | 127.37 | 153.80 | 168.52 | 174.25 |
| line receive SCLK (150.01) | 131.35 | 131.87 | 181.82 | 163.88 |
| host transmit SCLK (150.01) | 139.98 | 160.80 | 221.83 | 201.21 |
| line transmit SCLK (150.01) | 139.86 | 125.75 | 170.21 | 190.84 |
| failing core endpoints | 1,167 | 1,307 | 509 | 450 |
| of them block RAM / SECDED | 71 / 79 | 0 / 2 | 0 / 0 | 0 / 0 |
| worst hold slack, ns | 0.359 | 0.359 | 0.359 | 0.317 |

The output registers removed the block-RAM and SECDED part of the census in 8b, and the core
rose by 8 MHz, but the failing count stayed because the bus and fan-out paths behind them
became critical: the line link into the seal pipe (607 endpoints) and the register bus into
the open pipe (508). The link pipelining of 8c met every SCLK with 12 to 48 % to spare on
both seeds. In 8c what fails on the core is only bus and fan-out: the line transmit FIFO's
ready into the seal pipe's frame and FIFO enables (389 endpoints on seed 7, the J0 FIFO's pop
with 150 loads, the sum FIFO's push with 128), and the hold buffer into the open pipe (68).
Every crossing stays within its bound (worst gray skew 0.85 ns against 6.67 ns on seed 7).

```
8c seed 7: core_clk 10.667 -2.439 509 0.359 0 76.30 76.30
  core_clk 211 paths u_seal_pipe.u_gcm.j0_fifo.pop_LUT4_Z/F loads 150
  core_clk 128 paths u_seal_pipe.u_gcm.sum_fifo.push_LUT4_D/F loads 128
```

## 8d: registered unit boundaries, on the committed seed and three others

8d is the netlist of 4acc7ba: every bus between two units registered where it leaves and
where it arrives, with a middle stage where its ends are 60 or more columns apart, events
counted beside their source, configuration and scrub levels copied per unit. The stages cost
2,464 LUT4 and 8,866 flip-flops: 59,348 LUT4 and 55,282 flip-flops in synthesis, 69,509
logic cells (83 %) packed, 208 of 208 blocks. Placed wire length rose from about 540,000 to
about 639,000. Seeds 7, 1, 2 and 6 were placed and routed side by side with the settings of
7t (router1 in 2,902 to 3,616 s). Hold is met on all four (worst 0.317 ns on seed 1), and
every crossing is within its bound.

| Clock (MHz, target) | 8c seed 7 | 8d seed 7 | 8d seed 1 | 8d seed 2 | 8d seed 6 |
|---|---|---|---|---|---|
| core (93.76) | 76.30 | 74.66 | 85.77 | 80.66 | 68.90 |
| host receive SCLK (150.01) | 168.52 | 143.08 | 129.37 | 149.50 | 110.61 |
| line receive SCLK (150.01) | 181.82 | 119.90 | 140.59 | 129.77 | 120.69 |
| host transmit SCLK (150.01) | 221.83 | 213.90 | 204.00 | 209.34 | 191.46 |
| line transmit SCLK (150.01) | 170.21 | 218.10 | 180.28 | 181.03 | 206.74 |
| failing core endpoints | 509 | 200 | 138 | 319 | 462 |
| of them a bus between units | 509 | 88 | 8 | 63 | 106 |

The stages did what the census asked of them: the bus part of the failing core endpoints fell
from 509 (8c) to 8 to 106, and seed 1 reached 85.77 MHz with 138 failing endpoints, all within
the seal pipe and of high fan-out (the seal pipe's delayed reset, 70 loads, gcm_core's
delay-line pop, 95, J0 FIFO pop, 151, sum FIFO push, 128). But the receive SCLKs, which met
with 12 to 21 % to spare in 8c, failed on every seed. At 83 % of the logic cells the placer
legalised some receive SCLK cells far from their bank: on seed 6 a host training flip-flop at
(95,6), 6.96 ns of routing from its LUT at (8,81), and a line decoder flip-flop at (32,5). So
the next attempt keeps each link's 150 MHz cells in a region beside its bank (8e).

```
8d seed 1: core_clk 10.667 -0.992 138 0.329 0 85.77 85.77
8d seed 6: Net u_host_link.u_train.lane_out_LUT4_Z_17_A[2] (95,6) -> (8,81)  6.96 ns
  core_clk 121 paths u_seal_pipe.rst_delayed_LUT4_D_Z_LUT4_Z/F loads 70
```

## 8r: router2 on the 8d placement

Router2 with its alternate weights and an estimate weight of 0.6 (the settings of run 7) on
the placement of 8d seed 7 stood at 11,657 overused wires after 107 iterations (17,307 at
iteration 15, 11,889 at 40), well above the 3,000 where it levelled off on the run-7
placements, and it was stopped. Routing therefore stays with router1, which is not
timing-driven.

The placement of 8d on seed 1 was committed as `run8_placement.png`, which run 9 replaced with
its own (`run9_placement.png`, same colours). In 8d the light grey register stages of the top
level were spread across the die.

## 8e: a region per link around its 150 MHz logic (stalled)

8e placed the netlist of 8d with `SCLK_REGIONS=1`: the flip-flops on each link's receive and
transmit SCLK and the LUTs that feed only them (2,656 host and 2,666 line cells) constrained
to columns 2 to 12 and 114 to 124, rows 40 to 93, beside banks 6 and 3, on seeds 1, 2 and 7.
The analytic placement converged more slowly than in 8d (overlap 38.6 % at iteration 451
against 10 % by iteration 560) but did converge, and then the strict legaliser ran for more
than 30 minutes on 91,102 cells without a line of output on all three seeds, where the whole
placement of 8d took 415 to 625 s. The runs were stopped, so 8e gives no routed figure. This is the stall that
region constraints caused in runs 5 and 6. HeAP with the same regions, which the placer's log
would need to compare, was not tried.

## 8w: the window-128 image

The field-upgrade image of 4acc7ba (62,366 LUT4 and 56,397 flip-flops, 72,535 logic cells or
86 %, 208 of 208 blocks) was placed with the settings of 7t on seed 7 (898 s) and routed by
router1 in 6,451 s, the first routed window-128 image. Core 75.87 MHz, host and line receive
SCLKs 140.81 and 116.17 MHz (fail), host and line transmit SCLKs 198.26 and 188.18 MHz,
ref_clk and spi_sck met. Its hold, crossings and census were not run.
