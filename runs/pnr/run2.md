# Full-device run 2: commit 30c76be, shipping image

Sources: a clean clone of commit 30c76be (window 64), the first commit with
the smaller cipher core. It differs from the landed design only in
`rtl/link/link_rx_train.sv` (the nine lanes train together again in 7faf30e)
and in tests and documents. `flow/synth.sh` and then `flow/pnr.sh` seed 1 with
the real LPF, `--placer static`, every clock constrained (ref_clk and
spi_sck at 25 MHz, both forwarded receive clocks at 300 MHz; nextpnr derives
the PLL and CLKDIVF outputs), and no allow-fail or allow-unconstrained
option.

Packing:

    Info:     Total LUT4s:     75746/83640    90%
    Info:         logic LUTs:  67854/83640    81%
    Info:         carry LUTs:   3050/83640     3%
    Info:           RAM LUTs:   3228/10455    30%
    Info:              DP16KD:     152/    208    73%
    Info:          TRELLIS_FF:   51020/  83640    60%
    Info:        TRELLIS_COMB:   76901/  83640    91%
    Info:        TRELLIS_RAMW:     807/  10455     7%

Against the requirements' estimates (LUT4 from the synthesized netlist;
carry cells and distributed RAM come on top):

| Unit | Estimate LUTs | LUT4 | Estimate blocks | Blocks |
|---|---|---|---|---|
| AES-GCM pipelines with seal store and pipelines | 48,000 | 51,302 | 12 | 14 |
| Link ports (two, each both directions) | 4,000 | 5,706 | 4 | 8 |
| Parsers and classifiers | 4,000 | 3,648 | 8 | 8 |
| Key store and epoch control | 1,500 | 1,637 | 48 | 50 |
| Replay tracker (window 64) | 3,500 | 1,646 | 32 | 44 |
| Send counters | 600 | 407 | 4 | 4 |
| Hold buffer | 1,500 | 1,020 | 16 | 16 |
| Register bus, statistics, SPI | 2,000 | 2,400 | 8 | 8 |
| Total | 65,100 | 67,766 | 132 | 152 |

The replay tracker holds the sender identifier in each entry (review finding
S3), 44 blocks where the estimate's entry had none; the key store keeps two
copies of the epoch state (2 blocks); each cipher core keeps its delay line
and keystream buffer in 4 blocks.

The static placer took about 20 minutes. Estimated after placement:

| Clock | Target MHz | After placement MHz |
|---|---|---|
| core | 93.76 | 42.99 |
| host receive SCLK | 150.01 | 96.85 |
| line receive SCLK | 150.01 | 132.71 |
| host transmit SCLK | 150.01 | 106.38 |
| line transmit SCLK | 150.01 | 151.95 |
| spi_sck | 25.00 | 116.13 |
| ref_clk | 25.00 | 111.31 |

The placement picture of this run (no longer kept, replaced by run 3's) showed one pixel block per tile, coloured by
unit: seal pipeline and its cipher red, open pipeline and its cipher blue,
host link green, line link teal, seal store orange, hold buffer purple, seal
classifier yellow, key store brown, replay tracker magenta, register bus
grey, send counters dark green, statistics olive. It comes from a
placement-only run (`--no-route`) of the same netlist with the same seed and
options, because the routing run writes its netlist only when it ends. The
seal pipeline fills the top of the die and the open pipeline the middle,
while both link ports sit at the bottom by their banks, so every frame
crosses the die twice; the key store spreads between the two pipelines. A
floorplan by block-RAM row groups, as the plan has it, is the first fix.

Routing did not finish: the run was stopped with the router's last
progress line

    632000 |   164945     466274 |  486   514 |     91268|       8.84    2183.08|

(iterations, routed and ripped-up arcs, remaining arcs, router seconds).
The remaining count was falling by about 36 arcs a second. The clock
figures below are the estimates after placement.

| Clock | Target MHz | Achieved MHz | Result |
|---|---|---|---|
| clk | 93.76 | 42.99 | FAIL |
| ref_clk$TRELLIS_IO_IN | 25.00 | 111.31 | PASS |
| spi_sck$TRELLIS_IO_IN | 25.00 | 116.13 | PASS |
| u_host_link.rx_sclk | 150.01 | 96.85 | FAIL |
| u_host_link.tx_sclk | 150.01 | 106.38 | FAIL |
| u_line_link.rx_sclk | 150.01 | 132.71 | FAIL |
| u_line_link.tx_sclk | 150.01 | 151.95 | PASS |

routing did not finish, 4 of 7 clocks failing

