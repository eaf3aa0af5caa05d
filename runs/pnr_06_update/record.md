# Place and route of the update image

The update image, which adds locate, is closed on committed seed 1, and seeds 2, 3 and 4 are the
three others that `make pnr-seeds` runs and reports. This list was fixed in `flow/pnr_seed` and
`mk/flow.mk` before any whole-design run of the update image, so no result of that image had been
seen when it was chosen, and it is not changed afterwards. Results are added below as the runs
are made.
