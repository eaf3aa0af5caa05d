# Walk model for walks on the search path

Runs of `make -j2 model` on df5b77e, with Rumur v2025.02.02-1 and gcc 12.4.0 (`-O2 -mcx16`), on
15 cores shared with other jobs (load average 8.8 at the start, 15.5 at the end).

## Model

`formal/walk_order.m` is rewritten for the revision 5 lane. Walk slots, walk heads, the loader
and the alternating pick are gone. Each context searches, then walks its seed's occurrences one
at a time, and every walk lookup (first step, later step, mark, sample) is an ordinary lookup on
the context's own entry of a bank's lookup queue, with its own return space reserved at the pick.
The pick takes queue heads by round robin over the banks and needs the bank's room flag, which is
a register, so at most two picks follow one flag. Records of one bank return in issue order and
records of the two banks in any order. A bank reset turns every record the bank still owes into a
one-word aborted record.

The size is two contexts (a scalarset), two banks and three seeds. Seed 1 is searched with a
lookup for each bound and has two occurrences, seed 2 is searched in one row lookup and has one,
and seed 3 reuses a context. Every lookup may go to either bank. Record words are scaled down:
2 for a search record, 3 for a first step, 2 for a later step or a mark lookup, 1 for a sample, in
a return queue of 6 words whose room flag needs 6 free. The bank of a lookup is fixed when the
record it follows comes back, because the row is in that record's data. Without this the intake
of the copy without two entries a context chose the bank with a free entry and never deadlocked
(271,074 states, no error).

The bank ports' stages are taken as one ordered list per bank, since the lookup order model checks
them. Idle fields (a free context, a search lookup's walk index, a record's next bank before it
returns) are undefined.

## Results

| Model | States | Time | Result |
|---|---|---|---|
| host link, three threads | 5,247,558 | 87 s | no error |
| lookup order, three threads | 2,249,006 | 93 s | no error |
| walk order, three threads | 1,264,506 | 67 s | no error, every cover hit |
| whole `make -j2 model` | | 10 min 58 s | 23 copies passed, 3 models passed |

Each walk order copy runs on one thread with one switch turned off:

| Copy without | States | Time | Fails on |
|---|---|---|---|
| ROOM_FOR_TWO_FIRST_STEPS | 3,945 | < 1 s | return queue over-reserved |
| WALK_RECORD_LENGTH | 3,208 | < 1 s | return word without reserved space |
| FREE_RESERVED_LENGTH | 198 | < 1 s | reservations differ from the records owed |
| HOLD_UNTIL_OWED | 2,422 | < 1 s | record for a context that owes none |
| FINISH_AFTER_LAST_WALK | 341 | < 1 s | located header without every position |
| KEEP_LOW_BOUND | 396,242 | 12 s | position of another occurrence |
| ABORT_ON_WALK_RECORD | 36,154 | 2 s | located position from an aborted record |
| ROUND_ROBIN_PICK | 52 | < 1 s | bank passed over twice |
| QUEUE_HEADS_ONLY | 5,501 | 1 s | lookup passed over twice in its queue |
| TWO_ENTRIES_A_CONTEXT | 30,997 | 1 s | deadlock |

```
PASS walk_order without KEEP_LOW_BOUND: fails on "position of another occurrence", 396242 states, 1298158 rules fired in 12s.
PASS walk_order without TWO_ENTRIES_A_CONTEXT: fails on "deadlock", 30997 states, 90077 rules fired in 1s.
23 passed, 0 failed
walk_order: no error,   1264506 states, 4741039 rules fired in 67s.
3 passed, 0 failed
```

Before the rewrite, the revision 4 copies were run on 12b569f for their traces:

```
PASS walk_order without LOADER_CLEARS_DUE: fails on "slot with two lookups outstanding", 2033 states, 4110 rules fired in 0s.
PASS walk_order without ALTERNATE_PICK: fails on "head passed over twice", 2735 states, 5774 rules fired in 0s.
```

| | Revision 4 model | Revision 5 model |
|---|---|---|
| Lane | 2 contexts, 2 walk slots, walk heads, loader | 2 contexts walking on their own lookups |
| Banks | bank ports, crossings and controllers | one ordered list of records per bank |
| Walk | first step and sample | first step, later step, mark and sample |
| States | 3,704,795 | 1,264,506 |
| Time on three threads | 122 s and 132 s, as recorded with it | 67 s |
| Rules shown necessary | 7 | 10 |

A form with three contexts was also run. Its search found no error in 24,412,132 states in 422 s
on three threads, and its liveness pass had not finished when it was stopped at 600 s, so the
committed model keeps two.

## Directed cases

Each case is written for the lane testbench with the revision 5 lane. Where the model's scaled
sizes matter, the lane's are given (a 25-word search record of a full row, a 26-word first step at
offset 63, return queues of 128 words with ROOM_WORDS 52). Contexts are named A and B in the order
in which they start. Cases 1 to 10 are the counterexamples of the revision 5 copies, and cases 11
and 12 those of the revision 4 copies, restated for the lane without slots.

1. ROOM_FOR_TWO_FIRST_STEPS. Seed 1 starts in A with both bound lookups at bank 0, and seed 2 in
   B with one row lookup at bank 1. The pick sends A's low bound at bank 0, then B's row at
   bank 1. Bank 0's room flag is registered with A's low bound reserved. The pick sends A's high
   bound at bank 0 on that flag. Bank 1 returns B's record, whose one occurrence has its row at
   bank 0, and B's first step is picked at bank 0 on the same flag. In the lane, bank 0 holds 78
   of 128 words reserved (three first steps held back by a slow bank 0), then A's 25-word high
   bound and B's 26-word first step come up at bank 0 in consecutive cycles. The lane must not
   pick at bank 0 with 50 words free, the reserved words must never exceed 128, and every record
   must reach its context.
2. WALK_RECORD_LENGTH. Seed 1 starts in A with both bounds at bank 1, and seed 2 in B with a row
   lookup at bank 0. B's row returns with one occurrence at offset 63 of a row at bank 0, and its
   first step is picked there. In the lane, bank 0 holds 76 words reserved, so that this first
   step and another context's 26-word first step, picked on the same room flag, fill the queue
   exactly. The testbench checks that the pick reserves exactly the words of each walk lookup's
   record (26 here) and that the record that returns has that length.
3. FREE_RESERVED_LENGTH. Seed 1 starts in A with both bounds at bank 0. A's low bound (a full row,
   25 words) is picked, and bank 0's sram domain is reset while it is outstanding. The one-word
   aborted record is taken. Bank 0's reserved words must return to zero and its idle flag must
   rise once both of A's records have left. The case is repeated with a first step of 26 words as
   the outstanding lookup.
4. HOLD_UNTIL_OWED. Seed 1 starts in A with both bounds at bank 0, and both are picked. Bank 0 is
   reset with both outstanding, and two aborted records return. Another seed waits for a context
   throughout. The seed must get one aborted header, written after its second aborted record, and
   A must take no new seed before then.
5. FINISH_AFTER_LAST_WALK. Seed 1 starts in A with both bounds at bank 1, and seed 2 in B with a
   row lookup at bank 0. B's record returns with one occurrence, and its first step is queued at
   bank 0. Bank 0 answers after 600 cycles. No record of seed 2 may reach the collector while any
   of its walk records is owed, and its position record must precede its header. The case is
   repeated with a seed of two occurrences, whose header must follow the second walk's sample.
6. KEEP_LOW_BOUND. Seed 1 starts in A with two occurrences and both bounds at bank 0. Its first
   walk is unmarked at the first step and takes steps (later steps, then a mark lookup and the
   sample, all at bank 0). The second walk starts at its first step at bank 1, marked, and reads
   its sample at bank 1. The positions must be those of `lo` and `lo + 1` in that order, and the
   header must carry the searched `lo` and `hi`. In the lane the first walk takes 7 steps.
7. ABORT_ON_WALK_RECORD. Seed 1 starts in A with both bounds at bank 0, and seed 2 in B with a
   row lookup at bank 1. B's one occurrence is marked at its first step at bank 1, and its sample
   lookup is picked at bank 1. Bank 1 is reset while the sample is outstanding. Seed 2 must end
   aborted with no position record, and be counted in SEEDS_ABORTED. The case is repeated with the
   reset during the first step, a later step and the mark lookup.
8. ROUND_ROBIN_PICK. Seed 1 starts in A with both bounds at bank 0, and seed 2 in B with a row
   lookup at bank 1, with credits and room at both banks. Bank 0 may not be picked twice while
   B's row waits at bank 1's head. With four banks, a waiting head sees at most one pick of each
   other bank.
9. QUEUE_HEADS_ONLY. Seed 1 starts in A with both bounds at bank 1, whose link credits are held so
   that both wait. Seed 2 starts in B with a row lookup at bank 0. B's record returns, and its
   first step and then its later step go to bank 1 behind A's lookups. Bank 1 must send A's low
   and high bounds before B's walk lookups, so a searching and a walking context on one bank queue
   leave in queue order.
10. TWO_ENTRIES_A_CONTEXT. Seed 1 starts in A with both bounds at bank 0, and seed 2 in B with a
    row lookup at bank 1. All three are picked. Bank 0's room falls, both bank 0 records return,
    and bank 1 is reset, so seed 2 ends aborted and B frees. Seed 3 starts in B with both bounds at
    bank 0. A's high-bound record then ends its search with a first step at bank 0. In the lane,
    15 contexts hold both bound lookups in bank 0's queue (30 entries), and bank 0 holds more than
    76 reserved words, A's two records among them. A's first step must enter bank 0's queue when
    its record is judged, the intake must never wait, and every seed must finish.
11. LOADER_CLEARS_DUE (revision 4). The trace searched seed 1 at bank 0 and handed its first
    occurrence to a slot due at bank 0. The loader filled bank 0's walk head, the pick sent it, the
    slot was still due, and the head was filled and sent again while the first lookup was
    outstanding. In revision 5 the walk lookup sits in the context's own entry of bank 0's queue
    and leaves it at the pick. The same order becomes a located seed whose first step is picked at
    bank 0 while bank 0 holds its record back for 600 cycles, with bank 0's link free for more
    lookups. Exactly one lookup of that context may leave on bank 0 until its record has arrived,
    and no context may ever have more than one walk lookup or two lookups outstanding. The second
    part puts four walking contexts' lookups at the heads of the four bank queues in one cycle.
    The round robin must send each exactly once within four picks, each with its own record length
    reserved at its own bank.
12. ALTERNATE_PICK (revision 4). The trace searched seed 1 in A at bank 0 while seed 2's search
    in B waited in bank 1's search head. Seed 1's two occurrences went to two slots, both due at
    bank 1, and the pick sent both walk lookups ahead of the waiting search. In revision 5, A walks
    its two occurrences one after the other. B's search lookup is queued at bank 1 with bank 1's
    credits held, and A's first step joins bank 1's queue behind it. When the credits return, B's
    search must leave before A's first step, and A's second occurrence's first step must not be
    formed before its first walk's sample record. This is the searching and walking context on
    one bank queue, so the check is the queue order, not a count of passes.

## Not run or not checked

None of the cases above has been built or run. The lane testbench is not changed, and the
revision 5 lane is not yet written. The cases of the revision 4 lane (`search-bad` copies of the
loader and the pick) stay as they were.

The model leaves out link credits (the pick needs only room), the bank ports' stages, core resets,
stray words, a second bank reset, one-mismatch variants, walks of more than one later step, and
the values of ranks and positions. The room flag may stay stale for any time in the model, so
long as at most two picks follow it, which allows more than the lane's one-cycle register. The
lane's 16 contexts and four banks are not checked, and three contexts did not finish.

The protocol models notes and the README still describe the revision 4 walk model and its times.
