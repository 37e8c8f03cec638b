# Full-device run 5: fewer logic cells, router2's alternate weights

Run 3 left the shipping image at 93 % of the logic cells, and neither
router converged. For run 5 the state S-boxes of rounds 1 to 7 of both
ciphers moved into block RAM (9e3736a), which took the image to 82 %. Every
run used the real LPF, every clock constrained and no allow-fail or
allow-unconstrained option. Each row names the netlist's commit and the
floorplan.

Packing of the 9e3736a netlist (window 64, `flow/synth.sh`: 59,818 LUT4,
1,694 CCU2C, 807 DPR16X4, 200 DP16KD and 8 PDPW16KD, 52,024 flip-flops):

    Info:     Total LUT4s:     68048/83640    81%
    Info:              DP16KD:     208/    208   100%
    Info:          TRELLIS_FF:   52024/  83640    62%
    Info:        TRELLIS_COMB:   69315/  83640    82%

against 77,901 logic cells (93 %) and 152 blocks at f35c718. The window-128
image of 9e3736a (five block-RAM rounds a cipher) packs to 71,451 LUT4
(85 %) and 72,722 logic cells (86 %), again 208 of 208 blocks. The e4657d5
netlist has 59,864 LUT4 and 51,927 flip-flops.

## Runs

| Run | Netlist | Placement | Router | Outcome |
|---|---|---|---|---|
| 5a | 9e3736a | static, seed 1, floorplan with the S-box blocks free | router2, 4 threads | overuse 146,686, 85,354, 59,369, 46,590, 41,490, 39,508, 38,859, 39,844 at iterations 1 to 8, rising again, stopped |
| 5b | 9e3736a | as 5a | router1 | 59,563 of 328,371 arcs left after 8,098 s, stopped |
| 5c | 9e3736a | static, seed 1, no floorplan | router2, 4 threads | overuse 154,631 at iteration 1, 49,298 at 6, 49,728 at 7, stopped |
| 5d | 9e3736a | static, seed 2, as 5a | router1 | 87,463 of 328,369 arcs left after 4,277 s, stopped |
| 5e | 9e3736a | as 5a (identical placement list) | router2 with congestion maps | maps of iterations 1 to 6, stopped |
| 5f | 9e3736a | as 5a, written out and routed alone | router2, alternate weights | overuse 81,170 at iteration 1, 37,793 at 10, 32,339 at 20, 30,863 at 36, stopped |
| 5g | 9e3736a | static, seed 1, S-box blocks in their cipher's band (07f4187) | router1; router2; router2, alternate weights | router1 145,824 arcs left after 3,073 s; router2 41,876 at iteration 7, rising; alternate weights 32,410 at iteration 27; all stopped |
| 5h | 07f4187 | static, seed 1, as 5g | | the annealing refinement printed nothing for over 20 minutes after its iteration 5, stopped |
| 5i | e4657d5 | static, seed 1, as 5g | router2, alternate weights (`make pnr`) | overuse 82,236 at iteration 1, 35,851 at 10, 29,999 at 19, 29,668 at 20, 29,831 at 21, stopped after 71 minutes of routing |
| 5j | e4657d5 | static, seed 3, as 5g | | refinement stalled after iteration 5, stopped |
| 5k | e4657d5 | static, seed 1, as 5g and the pipelines' own logic in their bands, register bus, statistics and SPI port at X30-96, Y2-24 | router2, alternate weights | overuse 86,905, 74,085, 65,615, 60,890 at iterations 1 to 4, against 82,236, 65,882, 56,434, 50,358 for 5i, stopped |
| 5l | e4657d5 | static, seed 4, as 5k | | refinement stalled after iteration 1, stopped |

Placement of 5a took 18 minutes (annealing refinement 609 s). Router2's
iterations took about 2 minutes each on 4 threads at the end.

## Estimates after placement

| Clock | Target MHz | 5a | 5c, no floorplan | 5g | 5i (e4657d5) | 5k |
|---|---|---|---|---|---|---|
| core | 93.76 | 40.92 | 38.75 | 34.68 | 47.84 | 48.06 |
| host receive SCLK | 150.01 | 164.04 | 93.62 | 139.30 | 146.07 | 202.63 |
| line receive SCLK | 150.01 | 133.21 | 138.22 | 113.90 | 111.17 | 154.97 |
| host transmit SCLK | 150.01 | 146.52 | 100.19 | 122.12 | 182.02 | 128.40 |
| line transmit SCLK | 150.01 | 149.23 | 203.46 | 133.58 | 157.95 | 135.56 |
| spi_sck | 25.00 | 240.44 | 190.01 | 140.57 | 233.81 | 199.40 |
| ref_clk | 25.00 | 85.38 | 93.28 | 89.16 | 96.64 | 100.87 |

With 11 % fewer logic cells the core estimate stayed at 40.9 MHz (40.8 in
run 3). The reset tree and the other changes of e4657d5 raised it to
47.8 MHz on the same floorplan as 5g.

## Congestion

Router2's congestion map of 5e at iteration 6, shared out over the units by
the cells placed in each tile (`flow/congestion_by_unit.py`), against the
same map of run 3h at iteration 3:

| Unit | Run 3h overuse | Run 5e overuse | Cells | Per cell |
|---|---|---|---|---|
| open GHASH | 12,404 | 10,941 | 7,938 | 1.38 |
| key_epoch | 7,263 | 8,019 | 3,984 | 2.01 |
| open rounds | 20,903 | 7,791 | 21,966 | 0.35 |
| seal rounds | 21,325 | 7,373 | 21,937 | 0.34 |
| seal GHASH | 12,686 | 7,212 | 7,947 | 0.91 |
| reg_bus | 6,418 | 6,269 | 4,272 | 1.47 |

The block-RAM rounds took most of the overuse out of the rounds, but the
router is still left with 30,000 to 40,000 overused wires. What remains is
the GHASH multipliers, the key store at the centre of the die, the register
bus, and a set of high-fanout nets. In 5g's map at iteration 13 the most
overused nets were the core reset (210), then the enables of the cipher's
command and GHASH parameter registers (issue_fire 137, feed_ready 103,
next_valid 87, pend_move 58 to 71), key_epoch's command capture (135) and
response enables (82 to 127), the first rounds' load enables (62 to 95),
and 128 GHASH digit nets at 55 to 77 each. The overuse is spread over some
3,000 tiles, and the densest part is the centre of the die (columns 50 to
74, rows 36 to 59), about a fifth of the total.

With the S-box blocks placed freely (5a) the seal cipher's 28 blocks fell
in rows 22, 46 and 70, so seal rounds reached across the open band. The
floorplan of 07f4187 keeps them in their cipher's band (5g and 5i: all 28
in row 22, the open cipher's in rows 70 and 82). This gave a worse core
estimate with the 9e3736a netlist, and router2 fell about as fast.

## Changes between the runs

Three changes aimed at the overused nets went into the netlist of 5i: the
core reset tree (95e97fc), one key response register for both sides of
key_epoch (7d6d66f), and the GHASH digit in four copies (e4657d5). Router2
then fell somewhat faster than in 5f (35,851 against 37,793 at iteration
10). Moving the register bus and the pipelines' own logic out of the centre
(5k) made it slower, so that floorplan was not kept.

The static placer's annealing refinement stalled on three of the twelve
placements (5h, 5j, 5l), each time with no further output, so every
placement runs best with a second seed beside it.

The placement picture of 5i was replaced by that of run 6 (runs/pnr/run6.md).

## What this shows

The cut from 93 % to 82 % of the logic cells did not make the design
routable in the time we ran. Router2 with its alternate weights is the only
router whose overuse kept falling, by a few hundred wires an iteration
until it levelled at about 29,700 in 5i, and router1 is slower than on run
3's fuller placement. The
congestion that remains is local. GHASH tiles hold 6.8 logic cells of 8 on
average and the rounds 6.6 (5g), so the placer does not pack the multiplier
denser than the rest. Its LUTs simply need more wire each. Not run: other
seeds of 5i, the window-128 image, and hold analysis (nextpnr-ecp5 0.11 has
none).
