Bit-exact model
===============

The model is a C++17 program, ``seedmodel``, that builds the index as the specification lays it
out, runs the search with the specification's step plans, walks the occurrences of located seeds
and writes the records that the RTL must return. Every testbench that compares results reads its
case directories. A second program, ``directscan``, checks the model against the reference text
without using any of its index or search code.

Building the index
------------------

``seedmodel index`` reads a FASTA reference, splits every sequence at runs of N and builds the text
of both strands with a separator after every segment. The suffix array comes from induced sorting
(SA-IS) with a sentinel appended below the separator, so a suffix that is a proper prefix of
another sorts first. A full-size text of 16M symbols sorts in about 5 s.

From the suffix array the builder writes the pair codes, the count words with their auxiliary
fields (``X(c)``, ``R`` and ``M``), ``floor(n / 64) + 1`` rows, the sample region, the 7-mer prefix
table and ``C2`` and ``C1``. It refuses a reference beyond 8,000,000 bases or 131,071 segments per
strand.

Case directory
~~~~~~~~~~~~~~

================================ ===================================================================
File                             Content
================================ ===================================================================
``index/bank0.bin`` to ``3``     bank image, one little-endian ``uint64`` per 36-bit word from
                                 address 0, rows first and samples from ``0x194000``; the gap
                                 between them is left sparse and reads as zero
``index/prefix.bin``             16,384 entries of ``uint32`` lo and ``uint32`` hi, little-endian
``index/params.txt``             exactly 22 lines: ``n``, ``rows``, ``C2 k value`` and ``C1 c value``
``expected.txt``                 per batch a line ``batch i count`` and then ``count`` records of 18
                                 hex digits (bits 71:0)
``frames.txt``                   per batch ``batch i frames f`` and the record count of each of its
                                 ``f`` result frames
``seeds.txt``                    per seed ``seed batch read index status lo hi found``, followed by
                                 ``variant case position base lo hi`` for every variant found and,
                                 when the seed was walked, ``position rank p steps`` for every walk
                                 (``position rank error steps`` for one that ended in an index
                                 error)
``stats.txt``                    one figure per line (name, qualifiers, value)
``trace.txt``                    with ``--trace``, one line per lookup: batch, read, seed, search,
                                 step kind, row, bank, count word mask, symbol words, target; walk
                                 lookups add the walk's rank (below)
================================ ===================================================================

Search scripts
~~~~~~~~~~~~~~

``seedmodel search`` runs a script against a case directory. A script is a sequence of lines.

=================== ==========================================================================
Line                Effect
=================== ==========================================================================
``length L``        register write, refused outside 14 to 32
``stride S``        register write, refused outside 1 to 255
``budget B``        register write, refused outside 1 to 8, and below 5 while locate is set
``mismatch 0|1``    register write, refused for any other value
``locate 0|1``      register write of CONTROL bit 2, refused for any other value, and
                    ``locate 1`` is refused while ``B`` is below 5
``batch``           opens a batch and latches the five registers into it
``read BASES``      one read of A, C, G, T and N, 0 to 255 bases, at most 255 in a batch
``end``             closes the batch, whose records are then written
``# text``          comment
=================== ==========================================================================

A refused write leaves the register as it was, as the device does. A register line between
``batch`` and ``end`` is a script error. The host sends the batch frame at ``end``, so a write
there would reach the device before a batch that the model has already latched.

Search
------

Each seed gets the exact search, then case A and case B when the exact interval is empty and
mismatch search is on, each as the table of step plans in the specification gives it. A step
fetches the words of the Lookups table for each bound row, one lookup when both bounds fall in one
row, and computes the ranks from those words alone. A word that the lookup did not fetch is never
read, so a plan that fetches too little stops the model with an error. Variants are sorted by
``(case, position, base)`` before records are written.

``stats.txt`` gives the share of reads seeded (a read is seeded when at least one of its seeds is
exact or one-mismatch), lookups and words per read for each step kind and each bank, and lookups
and words per search. These figures replace the plan's rate estimates.

Locate
------

In a batch with locate set, a seed that the specification's rules locate (an exact seed with 1 to
8 occurrences, or a one-mismatch seed whose variants have at most 8 together) gets one walk per
occurrence, in suffix array order and, for variants, in key order. Each walk follows the rules of
the specification's walk and fetches exactly the words of its Walk lookups table. The mark, ``R``,
the code at the offset, the count of the step and the sample are all computed from the fetched
words, so a walk that needs a word its lookup did not fetch stops the model with an error, as a
search step does. Samples are read from the bank images at ``0x194000 + s div 4`` in bank
``s mod 4``. A row or sample beyond the images reads as zero and is counted in ``stats.txt``.

A located seed is written as its header and its position records. A seed with a walk that ended in
an index error gets status 5 and a header with zero ``lo``, ``hi``, ``following`` and bits 71:70.
Its other walks still run and appear in ``seeds.txt``. With locate clear every output file is
byte-identical to that of the model before locate.

Walk lookups appear in ``trace.txt`` with ``walk`` in the search field, the kind ``first``,
``step``, ``mark`` or ``sample``, and ``rank r`` at the end. A sample lookup shows its SRAM
address (``address`` instead of ``row``), its bank ``s mod 4`` and count word mask ``0001``,
because the bank returns the sample as one word with index 0.

=========================================== =================================================
``stats.txt`` line                          Content
=========================================== =================================================
``located_exact``, ``located_mismatch``     seeds located
``share_located_exact``, ``_mismatch``      their shares of the seeds in batches with locate
``index_error_seeds``                       seeds with status 5
``located_positions_per_read``              positions returned a read
``walk_steps k``                            walks of ``k`` steps, 0 to 15
``walk_steps_mean``, ``walk_steps_max``     over the walks that ended with a position
``lookups_per_read walk_*``                 lookups a read of each walk lookup kind, also
                                            per bank, and likewise ``words_per_read``
``lookups_per_walk``, ``words_per_walk``    over every walk
``lookups_per_read with_walks``             search and walks together, in all and per bank,
                                            and likewise ``words_per_read``
=========================================== =================================================

Figures a read count every read of the script. The locate lines are written only when a batch had
locate set.

Reads and references
--------------------

``seedmodel reference`` writes a synthetic reference with repeat families of several unit lengths
and divergences, tandem repeats, homopolymers and runs of N. With ``--tail T`` it appends a final T
run of at least ``T`` bases as a segment of its own, sized so that 64 divides ``n``.

``seedmodel reads`` samples reads from both strands with substitutions at a given rate (one per
hundred bases by default) and N at one per thousand. The script starts with the register lines,
``locate`` only when ``--locate`` is given. ``--segment-starts K`` adds error-free reads
that start at the first three positions of each of the first ``K`` segments, with reverse
complemented reads that end at its last three positions. ``--segment-ends K`` adds reads that end
at the last three positions of each of the last ``K`` segments, with reverse complemented reads
that start at its first three. Every random choice comes from SplitMix64, so a seed gives the same
files on every compiler.

Checks
------

Unit tests
~~~~~~~~~~

``model/tests/model_tests.cpp`` holds the unit tests. The reference results come from naive code in
the test itself: a suffix array by plain string sorting, images built position by position, and
intervals found by binary search over the naive suffix array.

=============================== ==================================================================
Test                            What is compared
=============================== ==================================================================
``suffix_array_random``         SA-IS against plain sorting on 2,000 random and periodic texts
``images_*``, ``load_*``        every bank word, prefix entry and ``params.txt`` line against a
                                naive build, and the files read back
``record_*``                    header and variant record fields at their widest values
``limit_*``                     the base and segment limits at and one beyond the limit
``search_*``                    status, interval and every variant against a naive search
``lookups_*``                   every lookup in the trace against a plan predicted from the
                                Lookups table with naive intervals
``script_*``                    latching per batch, refused writes, empty batches, ``B = 1`` and
                                mismatch off, a write inside a batch, the refused locate writes
``locate_*`` against naive      positions, steps and every walk lookup in order against a plan
                                predicted from the Walk lookups table with the naive suffix array,
                                on a generated reference, short fragments and T runs
``locate_*`` walks              a code 16 + c step onto the segment start at 38, text position 1,
                                a 15-step walk from 63 to 48, a marked first position
``locate_damaged_*``            a cleared mark at 48, an unmarked code 20 at the segment start 38
                                and an unmarked segment start reached by a separator step must
                                each end in an index error
``locate_*_eight``, ``_nine``   exact and one-mismatch seeds of 8 occurrences are located, of 9
                                are not
``record_*_positions``          position record fields at their widest values, unused fields zero
``reference_tail_*``            ``n`` a multiple of 64 after ``--tail``, on eight references
``frame_sizes``                 records per result frame for 0, 1, 160, 161, 320 and 1,936 records
=============================== ==================================================================

Direct scan
~~~~~~~~~~~

``model/direct_scan.cpp`` shares only the FASTA reader with the model. It splits the reference
into segments of both strands itself and, in one pass, takes the first ``L`` symbols of the
suffix at every text position, separator positions included, with the text position in the low
24 bits of each key. Symbols after a separator are set to zero, because the separator alone
already orders that suffix below any seed. Sorted, these windows give the interval of any seed by
binary search: ``lo`` is the number of windows below the seed and ``hi - lo`` the number equal to
it. The scan cuts the seeds of the script itself and
requires, for every seed, the model's status and exact interval, and for every seed without an
exact hit, every one-substitution variant with its case, position, base and interval (that of the
reverse complement for case B). It also rebuilds every record of ``expected.txt`` from
``seeds.txt`` and the budget.

For locate the scan applies the register rules itself and works out which seeds must be located.
Their positions come from the keys of the matching windows and are put in suffix array order by
comparing the suffixes of the text directly, never through the model's suffix array. The scan
requires, for every seed, exactly the model's positions in that order, the steps to the nearest
multiple of 16 or segment start, and no position lines for any other seed. A case B position is
that of the reverse complement of the variant, and the scan also finds the variant itself at
``n - 1 - p - L``.

Variants are looked up only for seeds that the text does not hold, and a model that calls such a
seed exact fails on the seed's own interval, so nothing is hidden by this.

CI cases
~~~~~~~~

``make model-test`` runs the unit tests and then the cases below. It prints ``N passed, M failed``
and fails on any failure. It takes about 10 s once the programs are built.

=========================== =======================================================================
Case                        Content
=========================== =======================================================================
panel                       30,000 bases in three sequences and a final T run, ``n`` a multiple of
                            64; reads at ``L`` = 15, 20, 21, 31 with strides 7, 10, 5, 3 and
                            budgets 8, 4, 2, 1, reads at segment starts and ends, a batch with
                            mismatch off, and the hand-written edge script (``L`` = 14 and 32,
                            stride 1 and 255, refused writes, empty batch, empty read, T and A
                            runs, a 255-base read), then locate at ``L`` = 20, ``B`` = 5, the
                            locate edge script (refused ``B`` = 4 and ``locate 2`` with locate set,
                            ``locate 1`` refused at ``B`` = 4), reads without locate and locate at
                            ``L`` = 21, ``B`` = 8
fragments                   6,000 bases cut by 300 runs of N into short segments, reads of 60
                            bases at ``L`` = 15 and 21 from every segment start, then both again
                            with locate set
repeats                     written by the unit tests: 20-mers planted 8 and 9 times and a seed
                            whose five variants occur once each, located and then with locate
                            cleared after a refused ``B`` = 4, where its variant records show
                            ``B``
panel_row_n                 the bound ``n`` was looked up in its own row
damaged_index_caught        one count word of the panel index is raised by one, in the row read
                            by the last step of an exact seed for one bound alone; the model is
                            rerun and the direct scan must report a difference
damaged_sample_caught       the sample read by the first walk of the panel is raised by one; the
                            scan must report a moved position
swapped_positions_caught    the first two positions of a located seed swap places in
                            ``seeds.txt``, ranks kept; the scan must report the order
=========================== =======================================================================

Full size
~~~~~~~~~

``make model-full`` builds an index of 8,000,000 bases per strand, samples 100,000 random reads and
330 reads at segment starts and ends at ``L = 20``, stride 10, ``B = 4`` with mismatch search on,
runs the search and requires the direct scan to agree on every seed and variant. A second script
of 50,000 reads at ``L = 21`` on the same index adds branching single steps. Both scripts then run
with locate set, the first on the same reads at ``B = 5`` and the second at ``B = 8``, and the scan
must agree on every located seed. The longest walk must be at most 15 steps. The target takes
about 2.5 minutes on one core and 0.8 GB. Its figures are kept in the full-size model run record.

Not modelled
------------

The aborted status, which only a bank reset causes, is left to the testbenches, also for walks.
The index error status is reached only from damaged indexes in the unit tests, since every index
the builder writes walks without one.
