# Replay tracker with split decision copies

At window 128 the replay tracker builds its new mark and bitmap in groups of 32 bits, each with
its own copies of the step-6 enable and of the decision flags (`SPLIT_FANOUT = 1`). The copies
must not change anything that can be seen from outside, so we check the split variant against
the single one in two ways: in simulation, side by side on one random stream, and formally, as a
miter of the two.

## Side-by-side bench

`replay_compare_tb.sv` holds both variants at one window and drives them with the same inputs
for 2,000,000 compared cycles. `tests/unit/run.sh` runs it at window 64 (`replay_compare`) and
at window 128 (`replay_compare_128`), each in a few seconds after its build.

Most requests go to eight entries in both banks (0, 1, 2, 2047, 2048, 2049, 4094 and 4095), so
that checks and host commands meet on one entry. A check takes the sender and group stored in
its entry, but one in ten gets a sender or group with a bit changed, or a random pair. Its
sequence number is the stored mark moved by an offset drawn from these classes:

| Offset class | Share |
|---|---|
| zero (the mark itself) | 1/12 |
| 1 to W-1 behind | 2/12 |
| W-1 to W+1 behind (window edge) | 1/12 |
| far behind, or random | 1/12 |
| 1 to W-1 ahead | 2/12 |
| W-1 to W+1 ahead (window edge) | 1/12 |
| far ahead | 1/12 |
| a multiple of 8 ahead | 1/12 |
| half the number range away | 1/12 |
| random | 1/12 |

Host commands are INIT (30 %), INVALIDATE (10 %), READ (50 %) and a random code (10 %), with
marks near zero, near the top of the 48-bit range (so that checks wrap), near the window and near
the stored mark. About once in 1,000 cycles one, two or three stored bits of an entry are flipped
in both instances alike through `flip_bits`, and about once in 3,000 cycles the reset is pulsed
for one to four cycles.

Every cycle after the first reset, the bench compares `chk_ready`, `host_ready`, `rsp_valid`,
`host_done` and `ecc_corrected`, the write enable of each bank, and the written index and code
while a write is enabled. The unreset outputs are compared from the answer that first loads
them: `rsp_verdict` from the first `rsp_valid` or `host_done`, and the `host_rd_*` fields from
the first READ that completes. Both instances start from their own random register contents
(`+verilator+rand+reset+2`), and the two tables are compared word by word at the end.

The run fails if any class of event comes up too rarely. At 2,000,000 cycles each of these must
be seen at least the given number of times:

| Event | At least |
|---|---|
| accept inside the window, ahead, far ahead | 5,000 each |
| mismatch, behind, duplicate | 5,000 each |
| check ahead or behind by W-1, W or W+1 | 1,000 each |
| check that wraps past the top of the range | 100 |
| uncorrectable check, corrected ECC event | 500 each |
| uncorrectable READ | 50 |
| INIT, READ | 2,000 each |
| INVALIDATE | 1,000 |
| other host code | 100 |
| reset pulse | 166 |
| reset with the operation at each step 0 to 8 | 5 each |

## Equivalence proof

`replay_miter.sv` holds both variants with shared inputs. `ram_free.sv` stands in for `ram_sdp`
and stores nothing. Its read data is free in every cycle, and the miter assumes that each bank of
one instance returns the same word as the same bank of the other. That is sound only while both
issue the same reads and writes, so the miter asserts equal read enables and addresses and equal
write enables, and equal write addresses and data while a write is enabled. The read data may
take any value, including codes that the RAM could never hold. The reset is assumed in the first
cycle only, and the miter asserts equal outputs from the second cycle on, with the same rule for
the unreset outputs as the bench. Pairing invariants tie each register of one instance to its
partner from the step that loads it, and each split copy to its master. They are proved with
the rest and help the solvers.

The sources are read with `SYNTHESIS` defined, as for synthesis, so the simulation checks inside
the tracker are not part of the proof. Registers are kept from being merged between the two
instances, because a merge would give both the same start value.

The proof is not part of CI. It runs with

    tests/unit/replay/prove.sh build/formal [TASK...]

where the tasks are `bmc64` and `bmc128` (smtbmc with z3, depth 20) and `pdr64` and `pdr128`
(abc pdr). In every task the registers without reset start from their own free values in each
instance. `RTL=DIR` takes `replay_tracker.sv` and `secded_decode_split.sv` from another folder.

## Results

The proof was run on the tracker of this tree at both windows. Both pdr tasks pass. The bounded
checks are slow on z3, because each step's query grows with the depth (about 10 minutes a step
beyond step 16 on a loaded machine), and the window-128 run was stopped before its depth.

| Task | Result | Time |
|---|---|---|
| `pdr64` | proved | 348 s |
| `pdr128` | proved | 757 s |
| `bmc64` | steps 0 to 20 passed (run with depth 24, stopped in step 21) | 101 min to step 21 |
| `bmc128` | steps 0 to 15 passed, stopped in step 16 | 78 min to step 16 |

Each task fails on a tracker in which one group loads its far-ahead copy at step 4 (pdr in 15 s
and 27 s, bmc at step 8). With the pairing invariants removed, the write-data assertion alone
catches that fault and two others at step 10 of `pdr64`.
