# Run 21: the shipping image of release 1.3 (netlist of 2fe6c84)

Run 21 lays out the netlist of 2fe6c84, which differs from release 1.2 (c5ab0f9) in the seal store
and the seal pipe. The seal store holds a frame's first word while its queue of ended frames is
full; before, that queue was pushed without a full check, and one-word host frames held behind the
line's XOFF could overrun it, so that later frames left with another frame's length or link error.
The seal pipe takes a job only while fewer than 16 sealed frames wait for their tag, which bounds
its queue of link-error bits. Synthesis gives 60,584 LUT4 and 57,892 flip-flops (60,574 and 57,886
at c5ab0f9), and the synthesized JSON (sha256 2748d885…) is the same as CI's synthesis of a clean
clone of 1a22fee. Floorplan, LPF and flow are those of release 1.2.

The first release run of the mend (19d167b) was stopped after its synthesis failed: read_slang
does not accept `ended_full` used ahead of its declaration, which Verilator had accepted. Its
out-of-context step showed the seal pipe at 114.78 MHz against 125, because gating the job on the
error queue's full flag put the input beat on the path into that flag. 2fe6c84 declares the flag
first and bounds the error queue by a count of sealed frames instead.

## 21: release run of 2fe6c84, seeds 2, 1, 3 and 4

`make release-shipping` on a clean clone of 2fe6c84 placed and routed seeds 2, 1, 3 and 4 side by
side (static placer, router1, four threads each), beside CI and the sign-off simulations, and
beside a CI run and window-128 simulations of later commits. Every seed legalised and routed.
Router1 took 8,019, 10,933, 7,859 and 8,788 s on seeds 2, 1, 3 and 4.
`python3 flow/check_seeds.py` (from `pnr-w64.log`), each cell OpenSTA MHz with the clock
uncertainty, nextpnr's MHz without it in brackets:

| Seed | core | host receive SCLK | host transmit SCLK | line receive SCLK | line transmit SCLK | ref_clk | spi_sck | worst hold | ports, setup / hold | STA |
|---|---|---|---|---|---|---|---|---|---|---|
| 2 | 101.17 (103.80) of 93.76 | 194.14 (204.04) of 150.01 | 211.64 (223.46) of 150.01 | 193.05 (202.84) of 150.01 | 177.09 (185.29) of 150.01 | 132.82 (136.44) of 25.00 | 212.31 (221.73) of 25.00 | 0.059 ns | 3.021 / 14.062 ns | PASS |
| 1 | 94.82 (97.13) of 93.76 | 192.31 (202.02) of 150.01 | 207.77 (219.15) of 150.01 | 183.76 (192.60) of 150.01 | 179.95 (188.43) of 150.01 | 130.14 (133.62) of 25.00 | 202.76 (211.33) of 25.00 | 0.059 ns | 3.013 / 14.073 ns | PASS |
| 3 | 103.01 (105.73) of 93.76 | 183.05 (191.83) of 150.01 | 205.21 (216.31) of 150.01 | 186.85 (196.00) of 150.01 | 186.57 (195.69) of 150.01 | 136.54 (140.37) of 25.00 | 204.04 (212.72) of 25.00 | 0.017 ns | 3.032 / 14.067 ns | PASS |
| 4 | 99.53 (102.07) of 93.76 | 182.15 (190.84) of 150.01 | 214.87 (227.07) of 150.01 | 178.79 (187.16) of 150.01 | 182.98 (191.75) of 150.01 | 154.37 (159.29) of 25.00 | 214.13 (223.71) of 25.00 | 0.059 ns | 3.032 / 14.067 ns | PASS |

```
committed seed 2 met; 3 of 3 other seeds met
```

Every seed meets every clock, setup and hold. The committed seed 2 has 0.783 ns of core slack
(101.17 MHz), against 0.161 ns on the same seed at c5ab0f9. The worst core paths, from each seed's
`worst_setup.txt`:

| Seed | Slack | Endpoint |
|---|---|---|
| 2 | 0.783 ns | line link receive core, clock enable of `verdict_code` |
| 1 | 0.121 ns | host link receive core, clock enable of `verdict_code` |
| 3 | 0.959 ns | line link transmit core, reset of `a_bytes` |
| 4 | 0.620 ns | seal pipe `output_state`, from the packer's `tail_valid` through `direct_pop`, `pack_take` and `out_job_pop` |

The receive cores' `verdict_code` path is the one of README known issue 1, and seed 1 now has the
least margin of the four. Seed 4's path starts with a 3.30 ns route from `tail_valid` at (49,14)
to (104,33); it runs through the packer and the output job queue, not through the new sealed-frame
count. The placements of runs 20 and 21 were not compared.

Hold: 0.017 to 0.059 ns of slack over the 0.300 ns of assumed skew on every clock of every seed.

Device use (seed 2): 71,541 of 83,640 TRELLIS_COMB (85 %), 57,892 TRELLIS_FF (69 %), 969
TRELLIS_RAMW, 208 of 208 DP16KD.

`run21_placement.png` is seed 2 (`flow/placement_png.py placement_2.tsv`), one pixel a tile in
the unit colours of run 7.

## The steps after it

`fourstate-image` passed. `census-w64-*` found no failing endpoint on any seed. `cdc-w64-*` passed
on all four seeds: 17 crossings each, the structural check, and a worst gray skew of 1.511 ns
against 6.666 ns (seed 2) and 1.491 ns against 10.667 ns (seed 1). `spi-delays-w64-*` passed on
every seed. The SPI ports of seed 2:

```
Port      Check  Edges      Clock   Data   Lib  I/O delay  Slack  Register (site)
spi_miso  setup  fall>rise   0.25   1.37  0.00      15.16   3.02  u_spi.miso_q_TRELLIS_FF_Q (X81/Y3)
spi_miso  hold   fall>rise   0.25   1.11  0.00      -7.00  14.06  u_spi.miso_q_TRELLIS_FF_Q (X81/Y3)
spi_mosi  setup  fall>rise   0.25   2.96  0.00      10.00   7.09  spi_mosi_LUT4_C_Z_TRELLIS_FF_DI (X89/Y28)
spi_mosi  hold   fall>rise   0.25   2.23  0.23      -6.97  14.47  u_spi.held_address_TRELLIS_FF_Q_1 (X93/Y27)
spi_cs_n  setup  fall>rise   0.25   4.05  0.29      -1.00  16.71  (register at X92/Y31)

CS_n pad cell to the MISO enable (pad cell T): 2.56 ns, pads X76/Y0 and X78/Y0
```

The MISO register sat at X81/Y3 on all four seeds, with 3.01 to 3.03 ns of setup slack.

The bitstream packed from seed 2 (1,966,957 bytes). `identity-check-w64` failed against
`release/shipping-1.2` as it must, naming the netlist digest (d5ee24af… against 6be3cdda…) and
the bitstream digest; the 1,557-line census was equal, and `flow/identity.py pins` against
release 1.2 passes. The identity of seed 2 became `release/shipping-1.3` after the run (724d3bb).
