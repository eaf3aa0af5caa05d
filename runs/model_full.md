# Full-size model run

Command `make model-full` on commit 85276ef, 20 December 2026, one core. The reference has
8,000,000 bases per strand in 24 sequences cut into 2,027 segments, and the script holds 100,000
random reads of 150 bases plus 330 reads at segment starts and ends, at L = 20, stride 10, B = 4
with mismatch search on.

The direct scan agreed with the model on the exact interval of every one of the 1,404,620 seeds
and 224,881 variants, and on all 502 batches of `expected.txt`. A second script of 50,000 reads at L = 21, stride 10,
B = 8 on the same index also agreed, on 650,000 seeds and 109,103 variants.

```
n 16004054
rows 250064
samples 1004039
bank0 row_words 1625416 sample_words 251010 used 1876426
direct scan: 1404620 seeds, 224881 variants, 16115577 patterns looked up in 16004054 sorted windows per length
direct scan agrees with the model
index_wall_seconds 4.67 max_rss_kb 160768
search_wall_seconds 10.71 max_rss_kb 85676
scan_wall_seconds 22.43 max_rss_kb 659892
direct scan: 650000 seeds, 109103 variants, 8182395 patterns looked up in 16004054 sorted windows per length
direct scan agrees with the model
```

## Seeds and reads

| Figure | Value |
|---|---|
| Reads seeded (at least one exact or one-mismatch seed) | 99,866 of 100,330 (99.54%) |
| Seeds exact | 1,111,468 (79.1%) |
| Seeds one-mismatch | 223,199 (15.9%) |
| Seeds none | 22,770 (1.6%) |
| Seeds ambiguous | 47,183 (3.4%) |
| Variants found, sent within B = 4 | 224,881, 224,533 |
| Prefix table lookups per read | 18.4 |

## Lookups and words per read

| Step kind | Lookups | Words | Bank 0 words | Bank 1 words | Bank 2 words | Bank 3 words |
|---|---|---|---|---|---|---|
| exact pair | 138.84 | 837.03 | 209.72 | 209.87 | 209.25 | 208.19 |
| exact single | 20.91 | 189.24 | 47.35 | 47.29 | 47.20 | 47.40 |
| branching pair | 12.82 | 157.64 | 39.34 | 39.50 | 39.49 | 39.31 |
| branching single | 0 | 0 | 0 | 0 | 0 | 0 |
| all | 172.58 | 1,183.91 | 296.40 | 296.66 | 295.94 | 294.90 |

Lookups per bank and read are 43.23, 43.32, 43.07 and 42.96. A branching single step occurs only
when a half has odd length, so it never occurs at L = 20.

| Search | Searches | Lookups each | Words each |
|---|---|---|---|
| exact | 1,357,437 | 8.55 | 54.1 |
| case A | 245,969 | 11.61 | 92.0 |
| case B | 245,969 | 11.62 | 92.1 |

At L = 21 a read has 13 seeds. Case A then ends its exact part with a single step and case B
branches over 11 bases, so the searches are less alike.

| L = 21 | Lookups per read | Words per read |
|---|---|---|
| exact pair | 138.97 | 837.65 |
| exact single | 5.68 | 51.47 |
| branching pair | 11.59 | 141.49 |
| branching single | 0.105 | 2.21 |
| all | 156.34 | 1,032.81 |
| per search: exact, case A, case B | 8.54, 8.29, 12.21 | 51.5, 62.6, 98.3 |

The reads seeded were 99.54% at L = 21 as well (49,772 of 50,000).

## Against the plan's estimate

| Figure | Plan estimate | Measured |
|---|---|---|
| Seeds going to one-mismatch search | 18% | 18.1% (245,969 of 1,357,437 searched) |
| Exact seed | 10 lookups, about 70 words | 8.55 lookups, 54.1 words |
| One-mismatch seed, both cases | 40 lookups, about 360 words | 23.2 lookups, 184.1 words |
| Words per read | about 2,000 | 1,184 |
| Words per second at 50,000 reads | 100M | 59.2M (14.8M per bank) |
| Lookups per second at 50,000 reads | not given | 8.63M (2.16M per bank) |

Against four banks at 150 MHz and 70% efficiency (420M words a second) the search uses 14% of the
SRAM bandwidth, and 15% of the lanes' intake of 400M words a second.

## Runs that failed

The first attempt used `--tail 40` on the full reference, which appends a T run. The reference
then held 8,000,052 bases per strand and the builder refused it against the limit of 8,000,000.
The full-size run now omits the tail, so `n` is not a multiple of 64 here. That case is covered
by the CI case `panel` instead.

The earlier runs on commits 29aa6aa and d90bd7a compared counts (`hi - lo`) only, from a hash table
of the seeds and variants counted over both strands. They agreed as well. A count cannot show a
fault that moves both bounds alike, so the scan now sorts the windows of all text positions and
compares the bounds themselves. On the CI case `panel`, a model copy that adds one to both bounds
of every exact interval passed the count comparison (13,627 passed, 0 failed) and fails the new
one (4,533 passed, 9,094 failed).

| Direct scan | Compares | Wall time at full size | Memory |
|---|---|---|---|
| hash table of patterns | `hi - lo` | 17.1 s | 0.90 GB |
| sorted windows | `lo` and `hi` | 22.4 s | 0.66 GB |

## Locate

Command `make model-full` on commit 7f2852f, one core, 2 min 27 s in all. The two scripts above
ran again with locate set: the L = 20 reads (same seed, so the same 100,330 reads) at B = 5, and
the L = 21 reads at B = 8. The direct scan agreed on every seed of both, which includes the
positions, their order, the walk steps, the variant keys and the records of every located seed,
and that no other seed was located. No walk ended in an index error and the longest took 15
steps.

```
direct scan: 1404620 seeds, 224881 variants, 16115577 patterns looked up in 16004054 sorted windows per length
direct scan: 1104872 seeds located exact, 222239 one-mismatch, 2098640 positions, 175965 case B positions found as the variant on the other strand
direct scan agrees with the model
1405122 passed, 0 failed
locate_scan_wall_seconds 28.77 max_rss_kb 781900
locate_search_wall_seconds 19.51 max_rss_kb 89376
direct scan: 650000 seeds, 109103 variants, 8182395 patterns looked up in 16004054 sorted windows per length
direct scan: 505060 seeds located exact, 107944 one-mismatch, 965208 positions, 89190 case B positions found as the variant on the other strand
direct scan agrees with the model
650250 passed, 0 failed
walk_steps_max 15
```

| Figure | L = 20, B = 5 | L = 21, B = 8 |
|---|---|---|
| Exact seeds located | 1,104,872 of 1,111,468 (78.7% of all seeds) | 505,060 of 507,707 (77.7%) |
| One-mismatch seeds located | 222,239 of 223,199 (15.8%) | 107,944 of 108,389 (16.6%) |
| Located occurrences a read | 20.92 | 19.30 |
| Walk steps, mean and largest | 7.49, 15 | 7.49, 15 |
| Lookups and words a walk | 10.43, 102.4 | 10.42, 102.4 |
| Records a read | 29.24 | 27.11 |

The walk steps are spread evenly over 0 to 15 (130,502 to 131,657 walks each at L = 20), as
positions modulo 16 are, and segment starts shorten very few walks at 2,027 segments.

| Walk lookups a read, L = 20 | Lookups | Words |
|---|---|---|
| first | 20.92 | 440.89 |
| step | 156.65 | 1,539.59 |
| mark | 19.61 | 140.90 |
| sample | 20.92 | 20.92 |
| all walks | 218.09 | 2,142.29 |
| search (unchanged) | 172.58 | 1,183.91 |
| search and walks | 390.66 | 3,326.20 |

Words a read per bank with walks are 832.96, 831.92, 830.86 and 830.46. The search figures of the
locate run equal those of the run without locate line for line, apart from the variants and
records sent, which B and locate change.

| Figure | Plan estimate | Measured |
|---|---|---|
| Located occurrences a read | 18 | 20.9 |
| Visited positions a walk | 8.5 | 8.49 (7.49 steps) |
| Words a walk | about 110 | 102.4 |
| Words a read for locate | 2,000 | 2,142 |
| Words a read in all | 3,200 | 3,326 |
| Share of four banks at 70% and 50,000 reads | 38% | 39.6% (166M words a second) |
| Records a read added by locate | about 11 | 13.0 (16.24 without locate at B = 4, 29.24 with) |

### Outputs without locate

The scripts without a locate line were run again with the model of commit 5c1658f, from before
locate. At full size `expected.txt`, `seeds.txt`, `frames.txt` and `stats.txt` of both scripts
are byte-identical. On the CI cases `panel` and `fragments` (before their locate scripts were
added) the same holds for `trace.txt` and the messages on refused writes.

### Checks seen to fail

Each locate check was run once against a model copy with one planted fault.

| Planted fault | Caught by |
|---|---|
| code tested before the mark | `locate_generated`, `locate_fragments`, `locate_tail_runs` |
| walk bound 14 steps | `locate_fifteen_steps`, `locate_damaged_mark_16`, the three naive comparisons |
| no mark lookup after a separator step | `locate_segment_start_not_16`, `locate_text_position_1`, naive comparisons |
| mark bit at the offset counted in the sample number | every walk test, the naive comparisons |
| located up to 9 occurrences | `locate_exact_nine`, `locate_mismatch_nine`, `repeats_scan` |
| located up to 7 occurrences | `locate_exact_eight`, `locate_mismatch_eight`, `repeats_scan` |
| `locate 1` taken at B = 4 | `script_locate_refused_writes`, `panel_scan` (222 seeds) |
| B = 4 taken while locate is set | `script_locate_refused_writes`, `repeats_scan` (`panel_scan` passed, so the repeats case was added) |
| index error ignored | the three `locate_damaged_*` tests |
| mark word left out of a later step's lookup | model stops with "walk word 11 not fetched" |
| walks in reverse suffix array order | `panel_scan` (5,199 seeds) |
| first and second position of an exact record swapped | `record_exact_positions` |
| case bit of a position record cleared | `panel_scan` (records) |
| one record too many after an exact located header | `panel_scan` (records) |
| one-mismatch header without its position count | `record_mismatch_positions`, `locate_mismatch_eight` |

The CI checks `damaged_sample_caught` and `swapped_positions_caught` plant their faults on every
run. Before the scan put the reverse strand's segments in the specification's order (last forward
segment first), it agreed on every interval and failed on the positions of a panel locate script,
so the check of positions was seen to fail on a wrong text as well.

## Not checked here

The aborted status, which needs a bank reset, is not modelled, during walks either. The
index-error status is reached only by the damaged indexes of the unit tests. The full-size trace
with locate clear was not compared with the earlier model, since it is several gigabytes. The
link's result bandwidth with locate (29.2 records a read) is not checked by the model.
