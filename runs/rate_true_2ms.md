# Rate runs with a host that waits 2 ms

Both full-length runs of the release 1.2 lane (revision 4, ID 0x5EED0103), with the testbench host
of commit 6bc4def. The RTL is that of 536d8f3 apart from the Icarus-only form of 0eac9cf, which
Verilator does not read. `make top-full` runs 10,000 reads of 150 bases at L = 20, stride 10,
mismatch on, B = 4 and locate clear, and `make top-full-locate` runs the same reads at B = 5 with
locate set, both on the full-size index with 19 reads a batch. Verilator 5.046, on the build
machine beside other jobs, the two runs side by side.

## Cause

The scenarios of both runs ask for acknowledgements 2 ms after each result frame, but the host
did not keep to that. It sent an acknowledgement from its delay queue only when no newer frame had
arrived, so under steady traffic it sent none. Its resend request after 500 us without results,
and its answer to a duplicate frame, acknowledged every frame it held. The runs therefore
modelled a turnaround of about 500 us, and the release 1.2 figures (157,473 and 85,987 reads/s)
rest on it.

## Fix

* 2e327ce. Every message that carries an acknowledgement carries the newest number whose 2 ms are
  up. This covers the plain acknowledgement, the resend request after a gap, the resend request
  after 500 us without results and the answer to a duplicate. An acknowledgement below one
  already sent fails the run. The host counts each kind of message and those that covered a frame
  early, judged as the message leaves the host, and prints them in one line.
* e21ba0a. `top-full` and `top-full-locate` fail unless that line is there, gives a delay of
  2,000 us and counts no early or lowered acknowledgement. a76bdd4 makes the release summary
  fail a rate step without a passed count.
* 6bc4def. The resend request after 500 us without results now waits until the host owes no
  acknowledgement. With only the numbers limited (a76bdd4), the locate run sent it 174 times.
  At the ring bound a 2 ms host is silent by design, and each request made the device replay the
  whole ring to a host that already held it (4,267 duplicate frames). That cost 14% of the rate.
  A frame lost at the end of a run is still asked for, 500 us after its predecessors fall due.

## Runs

| Host | Locate clear (reads/s) | Locate set (reads/s) | Resend requests after 500 us | Duplicate frames | Wall time (clear, set) |
|---|---|---|---|---|---|
| release 1.2 (536d8f3 release build) | 157,473 | 85,987 | not counted | not counted | 2,028 s, 3,523 s |
| numbers limited, request kept (a76bdd4) | 103,061 | 57,508 | 103, 174 | 2,218, 4,267 | 2,743 s, 4,705 s |
| numbers limited, request after the last due frame (6bc4def) | 121,690 | 66,937 | 1, 1 | 0, 0 | 2,340 s, 4,161 s |

Every run matched the model on all 527 batches with 545 checks passed and none failed. The
locate runs located 110,168 exact and 22,159 one-mismatch seeds with 206,217 positions, and no walk
ended aborted. Each run resent batch frames 71 times (go-back resends), as in the earlier runs.

Counts lines:

    6bc4def top-full:        acknowledgements: delay 2000 us, ack 1067 sent 0 early, duplicate_ack 0 sent 0 early, gap_resend 0 sent 0 early, idle_resend 1 sent 0 early, 0 lowered
    6bc4def top-full-locate: acknowledgements: delay 2000 us, ack 2079 sent 0 early, duplicate_ack 0 sent 0 early, gap_resend 0 sent 0 early, idle_resend 1 sent 0 early, 0 lowered
    a76bdd4 top-full:        acknowledgements: delay 2000 us, ack 1073 sent 0 early, duplicate_ack 2218 sent 0 early, gap_resend 0 sent 0 early, idle_resend 103 sent 0 early, 0 lowered
    a76bdd4 top-full-locate: acknowledgements: delay 2000 us, ack 2078 sent 0 early, duplicate_ack 4267 sent 0 early, gap_resend 0 sent 0 early, idle_resend 174 sent 0 early, 0 lowered

The delay timer sends fewer acknowledgements than there are frames (1,092 and 2,107). Frames
that fall due in the same step share one, and the run ends as soon as the last batch is answered,
before the last frames fall due.

Transport monitor at 6bc4def:

| Figure | Locate set | Locate clear |
|---|---|---|
| Lookup round trip (core cycles) | 62 mean, 448 at most, 3,872,763 lookups | 25 mean, 134 at most, 1,722,178 lookups |
| Walk latency (core cycles) | 1,241 mean, 3,635 at most, 206,217 walks | no walks |
| Walk slots at peak | 8 of 8 in one lane | 0 |
| Return queue at peak | 116 of 128 words | 80 of 128 words |
| Link buffers at peak | lookup 8, seed 8, prefix 1, record 1 | lookup 4, seed 8, prefix 1, record 1 |
| Completion buffer at peak | 2,030 of 2,048 records | 2,016 of 2,048 records |
| Replay ring at peak | 4,078 of 4,096 records, 30 of 64 frames | 4,060 of 4,096 records, 29 of 64 frames |

```
transport: peak completion buffer 2030 of 2048 records
transport: peak replay ring 4078 of 4096 records, 30 of 64 frames
read rate 66937 reads/s over 149.393 ms simulated (10000 reads)
acknowledgement counts: passed
```

## What bounds the rate

Both runs are bound by the replay ring against the host's turnaround. A read leaves 29.2 records
with locate (291,775 in the run) and 16.2 without (162,351). The ring's 4,096 records therefore
hold 140 reads with locate and 252 without. At the measured rates that is 2.10 ms and 2.07 ms of
results, which is the 2 ms delay plus the time a frame takes to reach the host and its
acknowledgement to return. Records fill the ring before frames do (30 and 29 of 64). The ring and
the completion buffer are full at their peaks in both runs, so the lanes wait on the result
path.

The locate figure equals, within 0.03%, the 66,955 reads/s that release 1.1 gave with a host that
acknowledged each frame 2 ms after it arrived (run f5 of `runs/locate_rate_bound.md`). That run
also showed the lanes idle in 37% of their cycles and the framer waiting for ring room in 88%.
The committed testbench does not carry those wait counters, so here the bound rests on the
arithmetic above and the peaks, not on a stall count.

The locate run meets the required 50,000 reads/s and the aim of 60,000, with 11.6% above the aim.
A lane revision that keeps the ring of 4,096 records and 29.2 records a read cannot pass about
67,000 reads/s with this host, however fast its walks.

## The revision 5 lane on the same host

Both runs were repeated with this host on the revision 5 lane (commit 05ebe2d, the lane of
4d1f76e with release 1.2's host port), side by side in a clone of their own:

| Figure | Locate set | Locate clear |
|---|---|---|
| Reads per simulated second | 66,835 | 121,693 |
| Batches equal to the model | 527 (545 passed, 0 failed) | 527 (545 passed, 0 failed) |
| Wall time | 4,815 s | 3,094 s |
| Replay ring | 4,078/4,096 records, 30/64 frames | 4,060/4,096 records, 29/64 frames |
| Completion buffer | 2,030/2,048 | 2,016/2,048 |
| Return queue | 107/128 words | 81/128 words |
| Lookup round trip | 33 mean, 337 max | 25 mean, 131 max |
| Walks | 206,217, 2,010 cycles mean, 4,182 max | none |
| Walking contexts | 16 of 16 in one lane at the peak | none |

    full_locate_rate: acknowledgements: delay 2000 us, ack 2078 sent 0 early, duplicate_ack 0 sent 0 early, gap_resend 0 sent 0 early, idle_resend 1 sent 0 early, 0 lowered
    full_rate:        acknowledgements: delay 2000 us, ack 1066 sent 0 early, duplicate_ack 0 sent 0 early, gap_resend 0 sent 0 early, idle_resend 1 sent 0 early, 0 lowered

The two lanes give the same rate within 0.2% with locate (66,835 against 66,937) and the same
without (121,693 against 121,690), because the replay ring bounds both. A walk here runs from the
step engine's start of an occurrence to its position, one occurrence at a time in each context,
so its 2,010 cycles are not comparable with revision 4's slot latency (1,267 in release 1.2's
run). The revision 5 lane halves the lookup round trip with locate (33 cycles against 62), since
walk lookups no longer wait behind walk heads, and its peak shows every context of a lane walking
at once while the ring is full. Whether the contexts would bound the rate with a larger ring was
not measured.

## The counts check seen to fail

* `make top-host-test` runs `link_faults` on the link device with the 2 ms delay twice. The host
  as committed passes. With `resend_acknowledges_all` (resend requests and duplicate answers carry
  every frame held) the check fails:
  `acknowledgements: delay 2000 us, ack 0 sent 0 early, duplicate_ack 2 sent 2 early, gap_resend 2 sent 1 early, idle_resend 1 sent 0 early, 0 lowered`.
* The host self-test on `full_locate_rate` with that option sent 66 resend requests after 500 us,
  65 of them early, and 2,017 acknowledgements below one already sent. The host failed on the
  first three of these (`541 passed, 3 failed`). On the link device this host gave 181,364 reads/s,
  the committed host 75,340 (70,561 before 6bc4def).
* The make check of the full-length targets, run on copies of the a76bdd4 locate log, failed on
  each damaged copy with exit status 2: the line removed (`no single acknowledgement line`), one
  early count set to 3 (`acknowledgements early or lowered`) and the delay set to 500 us
  (`delay is not 2000 us`). The log itself passed.

## Failed or not checked

* No full-length Verilator run was made with a bad host, so the failure of `top-full` itself on
  early acknowledgements was shown through its make check on edited logs and on the host
  self-test, not end to end.
* `top-test` (10 passed), `top-locate-test` (8 passed), `top-all` (22 passed) and
  `top-host-test` (42 passed) were run with the host of 6bc4def, and `top-all` also with that of
  a76bdd4 (22 passed). `gate-test` and `top-coverage`, which also build the host, were not run.
* The release target was not run. Its rate steps call the same two targets.
* Every run used the same reads (seed 28) on the same index. The wall times come from a machine
  shared with other jobs and are not compared.
