# Place and route of the update image

The update image, which adds locate, is closed on committed seed 1, and seeds 2, 3 and 4 are the
three others that `make pnr-seeds` runs and reports. This list was fixed in `flow/pnr_seed` and
`mk/flow.mk` before any whole-design run of the update image, so no result of that image had been
seen when it was chosen, and it is not changed afterwards. Results are added below as the runs
are made.

## Runs

| Commit | Seed | rx_clk | tx_clk | sram_clk | core_clk | Result |
|---|---|---|---|---|---|---|
| bbd9ec8, locate ports only | 1 | 179.9 | 185.2 | 158.9 | 97.5 | core missed, routed in 403 s |

The run of bbd9ec8 is `make pnr` with the core reset on a global network, before any walk slot
was written. Its worst core_clk path runs from the batch link's pop to the result link's send
(10.26 ns), and no hold time was violated. The CI packing run uses the same seed, so it fails on
this commit.
