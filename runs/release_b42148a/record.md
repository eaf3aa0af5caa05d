# Release 1.0 build of b42148a

`make full` in a fresh clone of commit b42148a, with an empty HOME and `build/` linked to an empty
cache folder, on the build machine (15 cores), with six jobs per step. Two test runs of other
checkouts ran beside it for part of the time. It started at 01:34 and its summary was written at
03:14 UTC, 1 h 40 min in all. The tools were Yosys 0.69+post, nextpnr-0.11.1 and Verilator 5.046.
The summary ended with `10 passed, 2 failed`.

| Step | Verdict | Time (s) | Figures |
|---|---|---|---|
| model-full | passed | 56 | direct scan agrees with the model, 1,405,122 and 650,250 checks at L 20 and 21 |
| model | passed | 288 | both Murphi models without error, 13 copies without a rule fail as they must |
| top-full | passed | 1,082 | 527 batches equal to the model, 157,491 reads/s over 63.50 ms |
| pnr-seeds | failed (seed 1) | 1,790 | seeds 11, 3 and 5 meet every clock, seed 1 misses core_clk at 82.6 MHz |
| pack | passed | 4 | bitstream of seed 11, every clock and hold met |
| rgmii-delay-check | passed | 49 | `DELAYG` of 74 taps on all five receive pins of the routed design |
| flash-check | passed | 41 | 12 checks of the golden and update image |
| ooc | failed | 103 | lane 132.0 MHz and host port seed 3 core_clk 129.6 MHz, against 133 |
| top-coverage | passed | 608 | 10 scenarios, 2,622 of 2,693 lines of `rtl/`, 97.4% |
| gate-test | passed | 1,112 | smoke run 17 passed, 13,306 transmit cycles equal to the RTL, corrupted record caught |
| top-xcheck | passed | 57 | RTL and netlist runs 31 passed each, both planted unknowns caught |
| mutation-check | passed | 109 | 4 planted faults, each caught |

Lines of `build/release/summary.txt`, with the count lines of passing unit runs left out:

    commit b42148a00f72871fff47a690741afcc60c4b4501
    model-full: passed (56 s)
      direct scan agrees with the model
    model: passed (288 s)
    top-full: passed (1082 s)
      read rate 157491 reads/s over 63.496 ms simulated (10000 reads)
    pnr-seeds: FAILED, a count line reports failures (1790 s)
      ERROR: Max frequency for clock                '$glbnet$core_clk': 82.58 MHz (FAIL at 100.00 MHz)
      3 passed, 1 failed
    pack: passed (4 s)
    rgmii-delay-check: passed (49 s)
    flash-check: passed (41 s)
      flash image: 12 passed, 0 failed
    ooc: FAILED, exit 2 (103 s)
      ERROR: Max frequency for clock 'core_clk': 129.63 MHz (FAIL at 133.01 MHz)
    top-coverage: passed (608 s)
      line coverage of rtl/: 2622 of 2693 lines, 97.4%, target 90%
    gate-test: passed (1112 s)
      gate smoke: 17 passed, 0 failed, 304 s
      gate against RTL: 13306 transmit cycles equal
      gate corrupted record: caught, MISMATCH batch 1 read 0 seed 8
    top-xcheck: passed (57 s)
      rtl run: 31 passed, 0 failed
      netlist run: 31 passed, 0 failed
    mutation-check: passed (109 s)
    10 passed, 2 failed

The summary shows the host port's miss but not the lane's, because the lane's target printed the
last lines of its log instead of the frequency; that target now prints the frequency.

## Place and route

The four seeds reproduced the run of cb97712 (`runs/pnr_05_links`) exactly, since the RTL,
constraints and flow are the same. Seed 11's routed checksum (0xd5c3fcd3) equals that run's, so
its placement picture there stands for this build too.

    run                                rx_clk       tx_clk     sram_clk     core_clk   LUTs    FFs  EBR  verdict
    a4d26ac5929d6253-seed11             177.8        157.3        168.9        105.8  46507  36239  152  met
    c784d04b712b1f9c-seed1              175.3        190.4        155.7         82.6  46507  36239  152  FAILED
    0df53c6d8a5e32e2-seed3              184.7        187.6        150.7        106.2  46507  36239  152  met
    ccdebba6115d329b-seed5              186.7        187.9        150.1        101.8  46507  36239  152  met

The sign-off rule is every clock met on the committed seed and on at least one of three others,
with all four reported, and it is met. The summary still marks the step failed, because its rule
fails a step on any count line with a failure, and seed 1's miss is one. Seed 1 fails on the
seed cutter's shift enable, placed 56 tiles from the rest of the cutter. Placement took 6.5 to
8 minutes on each seed and routing 9 to 11 minutes, 15.6 minutes on seed 1.

## Out of context

Both misses are the output of a block RAM used without its output register, whose 4.1 to 4.3 ns
clock-to-output leaves too little of the 7.5 ns period at 133 MHz.

    search_lane   ERROR: Max frequency for clock 'clk': 132.01 MHz (FAIL at 133.00 MHz)
                  returns.queues[2].memory DOA8 -> merge -> returns.take_data, 7.57 ns
    host_port 3   ERROR: Max frequency for clock 'core_clk': 129.63 MHz (FAIL at 133.01 MHz)
                  receive_fifo.data DOB2 -> fill_data[6] -> commands.buffer DIA6, 7.71 ns

Host port seeds 1 and 2 met core_clk at 152.7 and 153.9 MHz, and the host port now uses 4,162 LUT4
against 3,200 budgeted. The lane miss was known (132.1 MHz at efc032b). The host port miss is new
to this build, since the host port had not been run alone since the host link fixes. Neither path
limits the whole design, where seed 11's worst core_clk path is the collector's reservation
intake (9.45 ns). The other units met their targets (rank unit 160.5, bank port 171.8,
controller 258.4, cutter 179.9, prefix table 189.8 and collector 142.0 MHz).

## What was not checked

The build ran the release steps only. The CI checks ran on the same RTL in the CI run of the
landed commit before it. Boot from the flash image was not simulated, since the configuration
logic has no model. Later commits change testbenches, documents and run records, and the failure
report of two out-of-context targets, not the RTL, constraints or flow settings.
