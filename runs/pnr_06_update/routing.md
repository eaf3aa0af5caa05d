# Core reset on a global network

Seeds 23 and 37 of release 1.0 did not finish routing within an hour, and seed 2 was stopped
after 30 minutes. We ran them again on the RTL of b42148a with the options of `make pnr`, one
core each, up to five side by side, to find out why. The router1 column that the earlier record
read as overused wires is the count of arcs left in router1's queue.

## Cause

Synthesis resets every core_clk register through one inverter LUT behind the core reset
synchronizer (`clocks.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D_Z`, LUT4 INIT 0x00FF). That net has
11,107 LSR pins, against 100 for the next largest reset, and nextpnr puts only the four clocks on
global networks. Router1 rips up a wire by queuing again every arc of the net that passes through
it, so a ripup near the root of the reset tree queues thousands of reset arcs, and routing them
again rips up other nets. On the seeds that stopped, the queue stalled near 140,000 arcs:

    seed 37  Info:     120000 |    14592     105349 |  117   881 |    149593|       0.87     264.46|
             Info:     195000 |    42156     152662 |  401   599 |    143593|      21.92    2670.72|

We counted the arcs that router1 routed and the ripups it made (`--debug-router`) on seed 11,
which routed, and on seed 37, which we stopped after 160,267 arcs. The reset's 11,107 arcs are
4.8% of the 229,900 in the design.

| Seed | Arcs routed | Of them reset arcs | Ripups | Made while routing reset arcs |
|---|---|---|---|---|
| 11 (routed) | 345,207 | 29,294 (8%) | 65,763 | 9,015 (14%) |
| 37 (stopped) | 160,267 | 60,384 (38%) | 28,730 | 20,755 (72%) |

Seed 2 stalled the same way for 16 minutes, with batches of 1,000 arcs taking up to 285 s, and
then recovered and finished after 41 minutes. Every clock was met (core_clk 106.3 MHz), but its
core_clk to sram_clk crossing took 6.73 ns against the bound of 6.67 ns, so the report fails it.

The placements did not explain it. An estimate of routing demand from the net bounding boxes put
the highest peak on seed 11 (224 against 150 to 155 on seeds 2, 23 and 37), the bank regions were
40 to 59% full on every seed with about 2,550 held cells each, the kept link registers drive 1 to
1.5 pins on average and 13 at most (in the prefix response pipes), and no tile had more than
102 connected pins on any seed.

## Fix

`constraints/globals.py` runs before packing and moves every reset net of more than 1,000
register pins behind a `DCCA`, so the core reset is routed on a global network and router1 never
sees it. `PNR_OPTIONS` in `mk/flow.mk` passes it to every whole-design run, CI's included.

    globals: 11107 LSR pins of clocks.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D_Z moved behind a DCCA
    Info: Promoting globals...
    Info:     promoting clock net clocks.core_sync.stage_TRELLIS_FF_DI_Q_LUT4_D_Z$reset_global to global network

On the rank unit, which has no reset net that large, the script stops the run:

    RuntimeError: globals: no reset net has more than 1000 register pins (largest 21)

## Before and after

Release 1.0 RTL, router1 time and core_clk. Every other clock was met and no hold time was
violated on every finished run. The times before are those of the release build and of this
record's runs of seeds 2, 23 and 37.

| Seed | Before: router1 | Before: core_clk (MHz) | After: router1 | After: core_clk (MHz) | After: verdict |
|---|---|---|---|---|---|
| 11 | 679 s | 105.8 | 539 s | 96.3 | core missed |
| 3 | 639 s | 106.2 | 295 s | 105.8 | met |
| 5 | 523 s | 101.8 | 857 s | 102.8 | met |
| 1 | 934 s | 82.6 | 364 s | 110.1 | met |
| 2 | 2,450 s | 106.3, crossing over its bound | 335 s | 98.4 | core missed |
| 23 | not done in 60 min | | 471 s | 100.4 | met |
| 37 | not done in 60 min | | 330 s | 106.8 | met |
| 4 | not run | | 323 s | 93.8 | core missed |

Every seed now finishes routing in under 15 minutes. `make pnr-seeds` with the update image's
list (committed seed 1, then 2, 3 and 4) on the release 1.0 RTL ended as below, which passes its
rule of the committed seed and one other:

    ae4643fa835b53be-seed1              191.5        179.7        153.7        110.1  46507  36239  152  met
    a2681cd56d75de1f-seed2              176.1        154.0        168.5         98.4  46507  36239  152  FAILED
    d1a57b7f09022651-seed3              178.2        193.7        164.5        105.8  46507  36239  152  met
    1c4155a902aa0c49-seed4              192.5        188.6        150.5         93.8  46507  36239  152  FAILED

## What failed or was not checked

* The change moves every placement, so the seeds that met core_clk are not the same. Seed 11
  misses on a return queue's block RAM output into `take_data` (10.39 ns), which the current RTL
  registers beside the queue. Seeds 2 and 4 miss on the seed cutter's record link send into the
  clock enable of its base registers (10.16 and 10.66 ns), the path of the first known issue.
* Seed 5 routed more slowly than before (857 against 523 s). Router times were taken with other
  jobs on the machine and vary by about a fifth between two runs of the same placement (seed 3,
  295 and 358 s).
* The global network's delay to the LSR pins is not modelled by nextpnr, so the reset's release
  is timed without the insertion delay of the tree.
* Seeds 23 and 37 were not run past an hour without the change, so whether they would have
  finished later, as seed 2 did, is not known. None of this was run on the update image's RTL.
