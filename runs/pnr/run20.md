# Run 20: the shipping image of release 1.2 (netlist of c5ab0f9)

Run 20 lays out the netlist of c5ab0f9, which differs from release 1.1 (8f3177d) only in the open
classifier's IPv4 checksum: the next frame's first beat now travels down the three checksum stages
as a mark, and the total restarts where the mark reaches it. Before, the total was cleared as the
first beat entered the stages, and the last halfwords of a short frame whose parse had ended early
could still be in them, so a good IPv4 frame straight after it could be dropped as IPv4 checksum.
Synthesis gives 60,574 LUT4 and 57,886 flip-flops (60,422 and 57,884 at 8f3177d), and the
synthesized JSON (sha256 8b0b7038…) is the same as CI's synthesis of 1ddbc88. Floorplan, LPF and
flow are those of release 1.1.

## 20: release run of c5ab0f9, seeds 2, 1, 3 and 4

`make release-shipping` on a clean clone of c5ab0f9 placed and routed seeds 2, 1, 3 and 4 side by
side (static placer, router1, four threads each), beside CI and the sign-off simulations, and
beside a CI run and window-128 simulations of the working checkout. Every seed legalised and
routed. Router1 took 8,040, 9,131, 10,805 and 9,065 s on seeds 2, 1, 3 and 4.
`python3 flow/check_seeds.py` (from `pnr-w64.log`), each cell OpenSTA MHz with the clock
uncertainty, nextpnr's MHz without it in brackets:

| Seed | core | host receive SCLK | host transmit SCLK | line receive SCLK | line transmit SCLK | ref_clk | spi_sck | worst hold | ports, setup / hold | STA |
|---|---|---|---|---|---|---|---|---|---|---|
| 2 | 95.18 (97.50) of 93.76 | 178.13 (186.43) of 150.01 | 199.20 (209.64) of 150.01 | 203.58 (214.50) of 150.01 | 182.88 (191.64) of 150.01 | 131.84 (135.41) of 25.00 | 170.50 (176.52) of 25.00 | 0.059 ns | 3.032 / 14.067 ns | PASS |
| 1 | 103.41 (106.16) of 93.76 | 182.48 (191.20) of 150.01 | 183.65 (192.49) of 150.01 | 190.84 (200.40) of 150.01 | 192.75 (202.51) of 150.01 | 146.50 (150.92) of 25.00 | 209.69 (218.87) of 25.00 | 0.029 ns | 3.021 / 14.062 ns | PASS |
| 3 | 99.60 (102.15) of 93.76 | 183.25 (192.05) of 150.01 | 219.68 (232.45) of 150.01 | 192.16 (201.86) of 150.01 | 173.40 (181.26) of 150.01 | 128.24 (131.61) of 25.00 | 198.53 (206.74) of 25.00 | 0.059 ns | 3.021 / 14.062 ns | PASS |
| 4 | 102.55 (105.25) of 93.76 | 175.25 (183.28) of 150.01 | 205.17 (216.26) of 150.01 | 186.74 (195.89) of 150.01 | 188.89 (198.26) of 150.01 | 144.76 (149.08) of 25.00 | 204.79 (213.54) of 25.00 | 0.017 ns | 3.082 / 13.986 ns | PASS |

```
committed seed 2 met; 3 of 3 other seeds met
```

Every seed meets every clock, setup and hold, where release 1.1's netlist met on seeds 2 and 1
and missed the core clock on seeds 3 and 4 (run 19). The committed seed 2 now has the least core
margin of the four, 0.161 ns (1.5 %), against 102.05 MHz on the same seed at 8f3177d. Its worst
core path, and seed 3's (0.627 ns), is the host link receive core's `v_word` to the clock enable
of `verdict_code`, the path that missed on seeds 3 and 4 of run 19 (README, known issue 1). Seed
1's worst core path is in the open classifier (`l4_word[0]` to `second_row[1]`, 0.997 ns) and seed
4's in the open pipe (`u_front.tag_reached` to `u_verdicts`, 0.916 ns). The checksum change adds
no logic on the receive-core path, so we take its move on seed 2 to come from a different
placement; the placements of runs 19 and 20 were not compared.

Hold: 0.017 to 0.059 ns of slack over the 0.300 ns of assumed skew on every clock of every seed.

Device use (seed 2): 71,511 of 83,640 TRELLIS_COMB (85 %), 57,886 TRELLIS_FF (69 %), 969
TRELLIS_RAMW, 208 of 208 DP16KD.

`run20_placement.png` is seed 2 (`flow/placement_png.py placement_2.tsv`), one pixel a tile in
the unit colours of run 7.

## The steps after it

`fourstate-image` passed. `census-w64-*` found no failing endpoint on any seed. `cdc-w64-*` passed
on all four seeds: 17 crossings each, the structural check (every synchronizer input straight
from a flip-flop of its source domain), and a worst gray skew of 1.195 ns against 10.667 ns and
1.200 ns against 6.666 ns (seeds 1 and 4). `spi-delays-w64-*` passed on seeds 2, 1 and 3 and
failed on seed 4, where the worst path to `spi_miso` is the CS_n to MISO enable path (3.082 ns,
met in the STA step) and the script, which asked for one path per endpoint, did not get the
register path. With ten paths per endpoint (0e82316), run by hand on the run's STA folders, it
prints the same lines on seeds 2, 1 and 3 and on seed 4 the register path, 3.09 ns of setup
slack. The SPI ports of seed 2:

```
Port      Check  Edges      Clock   Data   Lib  I/O delay  Slack  Register (site)
spi_miso  setup  fall>rise   0.25   1.36  0.00      15.16   3.03  u_spi.miso_q_TRELLIS_FF_Q (X81/Y3)
spi_miso  hold   fall>rise   0.25   1.12  0.00      -7.00  14.07  u_spi.miso_q_TRELLIS_FF_Q (X81/Y3)
spi_mosi  setup  fall>rise   0.25   2.97  0.00      10.00   7.08  spi_mosi_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_Z_1_C_LUT4_Z_A_TRELLIS_FF_Q (X87/Y28)
spi_mosi  hold   fall>rise   0.25   2.13  0.23      -6.97  14.38  u_spi.held_data_TRELLIS_FF_Q_1 (X85/Y24)
spi_cs_n  setup  fall>rise   0.25   3.20  0.29      -1.00  17.56  u_spi.busy_sync_LUT4_C_Z_LUT4_Z_16_A_TRELLIS_FF_Q (X86/Y30)

CS_n pad cell to the MISO enable (pad cell T): 2.04 ns, pads X76/Y0 and X78/Y0
```

The MISO register sat at X81/Y3 on all four seeds, with 3.02 to 3.09 ns of setup slack.

The bitstream packed from seed 2 (1,965,217 bytes). `identity-check-w64` failed against
`release/shipping-1.1` as it must, naming the netlist digest (6be3cdda… against 7fd110bf…) and
the bitstream digest; the 1,557-line census was equal. The identity of seed 2 became
`release/shipping-1.2` after the run (0e82316).
