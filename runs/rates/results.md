# Full-rate runs

Written by `make rates` on 2027-01-01 09:50 UTC from the logs in `../build/rates/logs`, commit 2fe6c84, replay window 64.

## Runs

| Scenario | Verdict | Simulated | Wall time (s) | Speed | Command |
|---|---|---|---|---|---|
| rate_256 | PASS rate_256 | 865us | 66.2 | 13.063 us/s | `../build/rates/obj/Vtb_top +scenario=rate_256 +limit_us=20000` |
| rate_4k | PASS rate_4k | 7ms | 812.4 | 9.033 us/s | `../build/rates/obj/Vtb_top +scenario=rate_4k +limit_us=20000` |
| rate_mix | PASS rate_mix | 4ms | 449.0 | 9.227 us/s | `../build/rates/obj/Vtb_top +scenario=rate_mix +limit_us=20000` |
| rate_reorder | PASS rate_reorder | 875us | 74.2 | 11.798 us/s | `../build/rates/obj/Vtb_top +scenario=rate_reorder +limit_us=20000` |
| rate_replay | PASS rate_replay | 1ms | 90.1 | 11.710 us/s | `../build/rates/obj/Vtb_top +scenario=rate_replay +limit_us=20000` |
| rate_roll | PASS rate_roll | 865us | 71.4 | 12.116 us/s | `../build/rates/obj/Vtb_top +scenario=rate_roll +limit_us=20000` |
| rate_latency | PASS rate_latency | 630us | 29.5 | 21.356 us/s | `../build/rates/obj/Vtb_top +scenario=rate_latency +limit_us=20000` |

## Line rate

The window runs from the 20th frame delivered each way to the last frame handed to either partner. Gap words are IDLE words on the line output beyond the one after each CRC word. The line output is checked for fullness in the runs marked yes.

| Scenario | Line out Gb/s | Words per frame | Full rate | Gap words | Occupancy % | Output checked | Line in Gb/s | Line in XOFF words | Host in Gb/s | Host XOFF % | Host out Gb/s | Frames out, in |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| rate_256 | 4.651 | 66.04 | 66 | 0 | 100.00 | yes | 4.656 | 0 | 4.007 | 13.4 | 3.929 | 948, 949 |
| rate_4k | 4.790 | 1,036.17 | 1,036 | 0 | 100.00 | yes | 4.790 | 0 | 4.758 | 0.7 | 4.744 | 973, 973 |
| rate_mix | 4.779 | 546.11 | varies | 0 | 100.00 | yes | 4.781 | 0 | 4.714 | 1.4 | 4.691 | 963, 944 |
| rate_reorder | 4.651 | 66.04 | 66 | 0 | 100.00 | no | 4.656 | 0 | 4.007 | 13.4 | 3.929 | 948, 949 |
| rate_replay | 4.651 | 66.04 | 66 | 0 | 100.00 | no | 4.656 | 0 | 4.007 | 13.4 | 2.819 | 948, 949 |
| rate_roll | 4.651 | 66.04 | 66 | 0 | 100.00 | no | 4.656 | 0 | 4.007 | 13.4 | 3.929 | 948, 949 |

## Replay at full rate

| Drop | Sent | Counted |
|---|---|---|
| duplicate | 234 | 234 |
| behind the window | 184 | 184 |

## Latency on an idle output

From the last bit of a frame in to its first bit out, the worst of three frames of each size (run rate_latency). Sizes are the clear frames; the sealed ones are 40 bytes longer.

| Frame bytes | Seal (ns) | Open (ns) | Limit (ns) |
|---|---|---|---|
| 60 | 780.3 | 1,505.1 | 2,000 |
| 256 | 711.4 | 1,473.6 | 2,000 |
| 1,500 | 742.1 | 1,028.7 | 2,000 |
| 4,096 | 710.6 | 873.3 | 2,000 |
