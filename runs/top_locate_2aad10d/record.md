# Top-level locate runs of 2aad10d

`make top-full`, `make top-full-locate`, `make top-test`, `make top-locate-test`, `make
top-host-test` and `make top-all` for the four scenarios that neither CI check runs, on an export
of commit 2aad10d (`git archive`), with Verilator 5.046 and one core per simulation. Its RTL is
that of 80c762d, the first commit that has the lane's walk slots, the sample reads of the bank path
and return queues for 26-word records together.

## Rate runs

Both runs use the full-size index (8,000,000 bases per strand in 24 sequences), preloaded into the
SRAM models, and the same 10,000 reads of 150 bases at L = 20, stride 10, mismatch on, 19 reads a
batch, with acknowledgements 2 ms late. The locate run adds `budget 5` and `locate 1`.

| Figure | top-full (locate clear) | top-full-locate | Release 1.0 top-full |
|---|---|---|---|
| Checks | 545 passed, 0 failed | 545 passed, 0 failed | 541 passed, 0 failed |
| Batches equal to the model | 527 of 527 | 527 of 527 | 527 of 527 |
| Reads per simulated second | 157,418 | 86,251 | 157,491 |
| Simulated time, first batch to last answer | 63.525 ms | 115.940 ms | 63.496 ms |
| Lookup round trip, mean and largest (core cycles) | 25, 137 | 66, 470 | 25, 180 |
| Lookups | 1,722,178 | 3,872,763 | 1,722,178 |
| Walk latency, mean and largest (core cycles) | no walks | 1,260, 3,748 | |
| Walks | 0 | 206,217 | |
| Walk slots at peak, one lane | 0 of 8 | 8 of 8 | |
| Return queue at peak, reserved words | 75 of 128 | 127 of 128 | 86 of 128 |
| Completion buffer at peak | 2,016 of 2,048 | 2,030 of 2,048 | 2,016 of 2,048 |
| Replay ring at peak | 4,057 of 4,096 records, 28 of 64 frames | 4,063 of 4,096 records, 30 of 64 frames | not reported |
| Wall time | 1,100 s | 2,132 s | 1,082 s |

The locate run located 110,168 exact and 22,159 one-mismatch seeds, 206,217 positions (20.6 a
read), with no index error and no aborted seed, and sent 2,107 result frames against 1,092. Both
runs meet the required 50,000 reads/s, which each now checks (`min_read_rate`).

```
top full_rate: 545 passed, 0 failed, 1100 s
read rate 157418 reads/s over 63.525 ms simulated (10000 reads)
transport: lookup round trip mean 25, max 137 core cycles over 1722178 lookups
top full_locate_rate: 545 passed, 0 failed, 2132 s
read rate 86251 reads/s over 115.940 ms simulated (10000 reads)
transport: lookup round trip mean 66, max 470 core cycles over 3872763 lookups
transport: peak return queue 127 of 128 words reserved
transport: peak completion buffer 2030 of 2048 records
transport: peak replay ring 4063 of 4096 records, 30 of 64 frames
transport: walk latency mean 1260, max 3748 core cycles over 206217 walks, 0 ended aborted
transport: peak walk slots 8 of 8 in one lane
```

With locate the read rate falls to 55% of the search-only rate. The model gives 3,294 words a read
with walks against 1,181 without, and the round trip grows from 25 to 66 cycles. At least one
lane had all eight walk slots busy at its peak, and one bank's return queue reached 127 of its 128
words.
The completion buffer and the replay ring were near full in both runs, as in release 1.0, because
the acknowledgements come 2 ms late. Which of these bounds the locate rate was not measured. A
first run of the same RTL at 80c762d, before the rate check existed, gave the same figures with
544 checks passed.

## Scenarios

| Target | Result | Wall time |
|---|---|---|
| top-test | 10 passed, 0 failed | 570 s |
| top-locate-test | 8 passed, 0 failed | 476 s with its build |
| top-all, the other four scenarios | 4 passed, 0 failed | 247 s |
| top-host-test | 40 passed, 0 failed | 30 s |

| Locate scenario | Checks | Located seeds, positions | Walk latency mean, largest |
|---|---|---|---|
| locate_exact | 25, 0 failed | 60 exact, 3 one-mismatch, 83 | 842, 1,693 |
| locate_variants | 25, 0 failed | 49 exact, 13 one-mismatch, 91 | 843, 1,623 |
| locate_refused | 26, 0 failed | 2 exact, 2 one-mismatch, 22 | 779, 1,291 |
| locate_walks | 24, 0 failed | 27 exact, 27 | 641, 1,547 |
| locate_bank_reset | 32, 0 failed | 489 exact, 71 one-mismatch, 627; 7 seeds aborted | 1,201, 2,996 |
| locate_switch | 28, 0 failed | 28 exact, 8 one-mismatch, 72 | 847, 1,762 |
| locate_index_error | 27, 0 failed | 104 exact, 18 one-mismatch, 124; 79 index errors | 1,421, 2,934 |
| locate_clear | 26, 0 failed | none | no walks |

In `locate_bank_reset` the sram1 and sram2 resets each came with 4 walk lookups outstanding to
the reset bank, and 4 walks ended on an aborted record. `locate_index_error` is the version with
the reads of `locate_walks` as a fourth batch (run at 2aad10d with that script), whose walk errors
come after 0, 1, 4, 14 and 15 steps. Its three-batch version passed before it, 26 checks with 66
index errors, all at 15 steps.

## Earlier runs that failed

At 70a44d0 and 920e94e every locate scenario that walked failed only on the return queue's
assertion that no record is longer than 25 words, which a first walk step at offset 63 (26 words)
exceeded. Every batch equalled the model. `top-full-locate` at 920e94e stopped after 100 such
reports. 3ca0e70 raised the limit to 26 words, and 80c762d is the first RTL on which the runs
above pass.

The first `locate_bank_reset` sent its resets with no wait and found no walk lookup outstanding to
sram1 at the first reset (0 and 4). The scenario now waits 40 us before each reset.

## Not run

`top-coverage`, `gate-test` and the whole CI runner were not run on this commit. The CI cost of
`top-locate-test` was measured on its own (a 49 s Verilator build on three threads, then 429 s of
one core at 80c762d), not inside a CI run.
