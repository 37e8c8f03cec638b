# Run 19: the shipping image of release 1.1 (netlist of 8f3177d)

Run 19 lays out the netlist of 8f3177d: the open side's length check and held clear frames, the
registered crossing inputs, the exclusive patch selects, and the MISO register in its region
beside its pin, kept clear of core flip-flops (floorplan of cd4b706). The synthesized JSON
(sha256 2685e363…) is the same in every part of the run, and the same as CI's synthesis of
3d8cea8.

## 19: release run of 8f3177d, seeds 3, 1, 2 and 4

`make release-shipping` on a clean clone of 8f3177d placed and routed seeds 3, 1, 2 and 4 side by
side (static placer, router1, four threads each), beside CI and the sign-off simulations. Every
seed legalised and routed. Router1 took 7,230, 9,187, 8,146 and 7,990 s on seeds 3, 1, 2 and 4.
`python3 flow/check_seeds.py` (from `pnr-w64.log`), each cell OpenSTA MHz with the clock
uncertainty, nextpnr's MHz without it in brackets:

| Seed | core | host receive SCLK | host transmit SCLK | line receive SCLK | line transmit SCLK | ref_clk | spi_sck | worst hold | ports, setup / hold | STA |
|---|---|---|---|---|---|---|---|---|---|---|
| 3 | 84.00 (85.80) of 93.76 FAIL | 173.67 (181.55) of 150.01 | 200.80 (211.42) of 150.01 | 160.28 (166.97) of 150.01 | 190.91 (200.48) of 150.01 | 150.11 (154.75) of 25.00 | 194.78 (202.68) of 25.00 | 0.059 ns | 3.087 / 13.986 ns | FAIL |
| 1 | 100.55 (103.15) of 93.76 | 177.84 (186.12) of 150.01 | 200.92 (211.55) of 150.01 | 184.54 (194.78) of 150.01 | 179.57 (188.01) of 150.01 | 129.60 (133.05) of 25.00 | 194.82 (202.72) of 25.00 | 0.059 ns | 2.860 / 14.082 ns | PASS |
| 2 | 102.05 (104.72) of 93.76 | 171.03 (178.67) of 150.01 | 212.63 (224.57) of 150.01 | 177.71 (185.98) of 150.01 | 182.98 (191.75) of 150.01 | 159.67 (164.93) of 25.00 | 207.99 (217.01) of 25.00 | 0.017 ns | 3.032 / 14.059 ns | PASS |
| 4 | 92.61 (94.80) of 93.76 FAIL | 159.06 (165.65) of 150.01 | 184.09 (192.98) of 150.01 | 190.29 (199.80) of 150.01 | 201.05 (211.69) of 150.01 | 123.18 (126.29) of 25.00 | 194.86 (202.76) of 25.00 | 0.017 ns | 3.021 / 13.998 ns | FAIL |

```
committed seed 3 not met; 2 of 3 other seeds met
```

Seed 3, the committed seed until then, misses the core clock by 1.238 ns and seed 4 by 0.131 ns,
each on one endpoint, and on the same path: `u_host_link.u_rx_core.v_word` through the
`v_aborted` chain, `h_error`, `v_dropping` and `v_reason` (seven LUTs) to the clock enable of
`u_host_link.u_rx_core.verdict_code[1]`. The census puts each under no kind (no block RAM, ECC,
bus, fanout or detour). The LUTs sit in columns 2 to 25, rows 32 to 59, on all three seeds
looked at, while the `verdict_code` flip-flop was placed at X53/Y86 on seed 3, X12/Y17 on seed 4
and X51/Y75 on seed 2 (`placement_*.tsv`); the last hop, `v_reason` to the enable, is 3.384 ns on
seed 3 and 1.889 ns on seed 4. Seed 1's worst core path is the same path in the line link
(0.722 ns of slack). This path is the engine's least-margin core path on three seeds of four.
No change was made for it: its RTL is outside this layout's repairs (README, known issues).

Hold: 0.017 to 0.059 ns of slack over the 0.300 ns of assumed skew on every clock of every seed.

The steps after it passed on all four seeds: `census-w64-*`, `cdc-w64-*` (17 crossings each,
worst gray skew 1.649 ns against 6.666 ns on seed 2, and the structural check: every
synchronizer input straight from a flip-flop of its source domain) and `spi-delays-w64-*`.
`fourstate-image` passed. The bitstream packed from seed 3, and `identity-check-w64` failed
against `release/shipping-1.0` as it must, since the netlist changed (digest 7fd110bf… against
378988d0…).

Device use (seed 2): 71,369 of 83,640 TRELLIS_COMB (85 %), 57,884 TRELLIS_FF (69 %), 969
TRELLIS_RAMW, 208 of 208 DP16KD, 47 I/O, 38 IOLOGIC, 7 DCCA, 3 PLLs.

## 19h: seeds 5, 6 and 7 of the same netlist

Beside the release run, the working checkout (floorplan, LPF and `flow/pnr.sh` as at cd4b706,
unchanged since) placed and routed the same synthesized JSON (the same sha256) on seeds 5, 6 and
7, two threads each and a `STALL_LIMIT` of 1,200 s, then ran `make sta census cdc spi-delays` on
each. Seeds 1 to 4 were started there too and stopped, since the release run had them. All three
met every clock:

| Seed | core | host receive SCLK | host transmit SCLK | line receive SCLK | line transmit SCLK | ref_clk | spi_sck | worst hold | ports, setup / hold | STA |
|---|---|---|---|---|---|---|---|---|---|---|
| 5 | 99.47 (102.01) of 93.76 | 192.57 (202.31) of 150.01 | 198.77 (209.16) of 150.01 | 180.41 (188.93) of 150.01 | 190.99 (200.56) of 150.01 | 139.61 (143.62) of 25.00 | 197.20 (205.30) of 25.00 | 0.017 ns | 3.087 / 13.986 ns | PASS |
| 6 | 101.08 (103.70) of 93.76 | 180.21 (188.71) of 150.01 | 196.81 (207.00) of 150.01 | 189.29 (198.69) of 150.01 | 185.08 (194.06) of 150.01 | 137.01 (140.86) of 25.00 | 217.30 (227.17) of 25.00 | 0.017 ns | 3.087 / 13.953 ns | PASS |
| 7 | 97.43 (99.86) of 93.76 | 189.57 (199.00) of 150.01 | 199.76 (210.26) of 150.01 | 181.55 (190.19) of 150.01 | 188.61 (197.94) of 150.01 | 141.08 (145.18) of 25.00 | 199.20 (207.47) of 25.00 | 0.017 ns | 3.087 / 13.986 ns | PASS |

Router1 took 8,194, 7,007 and 8,038 s. The census, crossing and SPI steps passed on each. Their
worst core paths are in the open pipe (`u_front.tag_reached` to `u_verdicts` on seeds 5 and 7)
and the line link's flush (seed 6).

Of seven seeds, five meet every clock. Seed 2, the fastest core, became the committed seed, with
seeds 1, 3 and 4 as the three others (475d3cb). Its identity was written from this run's seed 2
(`flow/identity.py write`, bitstream packed from `tse_top_2.config`) into
`release/shipping-1.1`. The pin and clock census of that image differs from
`release/shipping-1.0` in one line, the `hdlname` attribute of the `rst_n` pad, which now feeds
`u_clocks.u_ref_reset` (`make identity-pins REFERENCE=release/shipping-1.0`, which fails on that
line).

## 19r: release run of 6509bba, seeds 2, 1, 3 and 4

`make release-shipping` on a clean clone of 6509bba (the sources, constraints and flow of 475d3cb,
with seed 2 committed) synthesized the same netlist (canonical digest 7fd110bf…) and placed and
routed seeds 2, 1, 3 and 4 side by side on a different machine from run 19. Router1 took 9,827,
10,856, 8,761 and 9,513 s on seeds 2, 1, 3 and 4. `flow/check_seeds.py` gave the same figures in
every cell of the table above, seed for seed, and printed:

```
committed seed 2 met; 1 of 3 other seeds met
```

Census, crossings and SPI delays passed on all four seeds, with the same SPI figures on seed 2 as
below. The bitstream packed from seed 2 and `identity-check-w64` printed "identity check passed:
… matches release/shipping-1.1" (netlist, bitstream and census). All 27 steps of the run passed
(runs/signoff/release.txt).

## The SPI ports of the release 1.1 image (seed 2, `make spi-delays`)

```
Port      Check  Edges      Clock   Data   Lib  I/O delay  Slack  Register (site)
spi_miso  setup  fall>rise   0.25   1.36  0.00      15.16   3.03  u_spi.miso_q_TRELLIS_FF_Q (X81/Y3)
spi_miso  hold   fall>rise   0.25   1.12  0.00      -7.00  14.07  u_spi.miso_q_TRELLIS_FF_Q (X81/Y3)
spi_mosi  setup  fall>rise   0.25   2.77  0.00      10.00   7.28  spi_mosi_LUT4_C_Z_TRELLIS_FF_DI (X84/Y25)
spi_mosi  hold   fall>rise   0.25   1.81  0.23      -6.97  14.06  spi_mosi_LUT4_C_D_LUT4_D_Z_TRELLIS_FF_DI (X82/Y25)
spi_cs_n  setup  fall>rise   0.25   3.14  0.29      -1.00  17.63  u_spi.shift_TRELLIS_FF_Q_19 (X90/Y24)

CS_n pad cell to the MISO enable (pad cell T): 2.04 ns, pads X76/Y0 and X78/Y0
```

On seeds 1, 3 and 4 the MISO register sat at X81/Y3 as well, with 1.30 to 1.53 ns to its pad
cell and 2.86 to 3.09 ns of setup slack. The I/O timing budgets (Management SPI) take these
figures.

`run19_placement.png` is seed 2 (`flow/placement_png.py placement_2.tsv`), one pixel a tile in
the unit colours of run 7.
