Protocol models
===============

Two protocols of the design carry ordering and replay rules as their main job, so we check them in
Murphi before and beside the RTL. The lookup order has a second model for the walks of locate. The
models are in ``formal/`` and run with ``make model``, which needs the Debian package ``rumur``.
The generated verifier is compiled with ``-O2 -mcx16`` and run with deadlock detection set to
stuck. Idle fields are undefined in every rule that frees them, so that states that differ only
in dead data are merged.

``make formal`` runs the committed models on three threads and passes only when each reports no
error within five minutes. ``make formal-negative`` turns off one protocol rule at a time in a copy
of its model, and passes only when the copy fails on the property that the rule protects. A copy
that fails on another property, stops on an unreached cover or runs out of time counts as a miss.
This shows that each rule is needed and that the properties can fail.

The copies run on one thread. A verifier with several threads stops on the first error that any
thread meets, and a copy often breaks more than one property. The copy without ABORT_ANSWER, for
example, also deadlocks and also misplaces a first flag, and on three threads it can stop on the
deadlock. On one thread the breadth-first order is fixed, so every run stops on the same shortest
counterexample, and that trace is the one a testbench replays. Each copy is a make target of its
own, so ``make -j4 formal-negative`` runs four at once. ``make -j2 model`` keeps to four cores,
because ``make formal`` itself runs three threads.

Runs of the committed models on three threads, on df5b77e with the walk model of the revision 5
lane:

========================== ============ =========================================
Model                      States       Result
========================== ============ =========================================
host link                  5,247,558    no error, 87 s
lookup order               2,249,006    no error, 93 s
walk order                 1,264,506    no error, 67 s
========================== ============ =========================================

``make -j2 model`` took 10 min 58 s on a machine shared with other jobs (load average 9 to 16 on
15 cores), with 3 models and 23 copies passing.

Host link
---------

``formal/host_link.m`` models the host, the device's link state and a lossy link. The host sends
five sequenced frames and acknowledges result frames. The frames are a batch, a mode write that
waits for the engine to drain, a SOFT_RESET write of a bank, a register read of a flag that the
read clears, and a second batch. The device has one batch buffer slot, a replay ring of one result
frame and two frames in flight in each direction. Any frame in flight can be lost, which stands for
a bad FCS, a drop, and a reset of rx or tx cutting a frame. One core reset can happen at any point.

The device keeps the last command it took and the response of the read, and answers a repeat of
the last command from it. The flag is set at every link start, standing for a refused write before
the read. Once in the run, while a batch is in the engine and before the SOFT_RESET write has acted,
the bank can stop answering, and only that soft reset lets the engine go on. The host repeats the
read, on a quiet link, when a status frame has shown it taken and no response has arrived.

The model checks:

* every sequenced frame is executed exactly once and in order within a link,
* the batch limit, the expected number and the result number never move back at the host,
* the batch buffer and the ring never overflow,
* the host never expects a result the device has not made,
* the response the host takes carries the value that the read's one execution found,
* from every reachable state the job can still complete (liveness), and no state is stuck.

Batches and the mode write must complete in sequence order. A command that does not wait acts when
it is taken, ahead of earlier batches still in the engine, and only the SOFT_RESET write may also
overtake the waiting mode write.

Each switch below is turned off in a copy by ``make formal-negative``, on one thread:

============================ ============ ===============================================
Copy without                 States       Fails on
============================ ============ ===============================================
STATUS_TIMER                 226,274      deadlock, 2 s
ACKS_WHILE_WAITING           2,530,744    liveness violated, 44 s
LINK_NUMBER_CHECK            4,511        acknowledgement beyond the next result
REPEAT_ANSWERED              3,693,563    liveness violated, 81 s
STORED_RESPONSE              95,538       response differs from the value the read took
RESET_WHILE_WAITING          2,536,514    liveness violated, 45 s
============================ ============ ===============================================

What the model decided, now in the interface document:

* The batch limit is an absolute count. With credits sent as increments, one lost status frame
  stops the link for good (the second review's case 3).
* Status frames repeat every millisecond. Without the timer the verifier finds a deadlock after a
  lost status frame.
* While a command waits, received frames are still read and acknowledgements acted on. Without
  this the verifier finds a state from which the job cannot complete (the second review's case 5).
* Frames carry a link number that changes at every core reset. Without it an acknowledgement sent
  before a core reset arrives after it and acknowledges a result the new link has not made. We
  also ran a copy that ignores such acknowledgements instead, and there the job could no longer
  complete, because stale sequenced frames are taken as frames of the new link.
* The device keeps its last command and answers a repeat of it. Without this (REPEAT_ANSWERED) a
  lost response can never be had again, because the repeat is dropped as old, and the job cannot
  complete.
* The repeat is answered from the kept response. A copy that runs the read again instead
  (STORED_RESPONSE) returns the flag already cleared by the first run, after that first response
  was lost.
* A SOFT_RESET write with the expected number is taken while a mode write waits, and may act
  before it. Without this (RESET_WHILE_WAITING) a bank that stops answering holds the mode write
  for ever, the soft reset behind it is dropped each time it is sent, and the job cannot complete.
  We chose to let the mode write keep waiting rather than cancel it, because the host asked for
  the mode and the reset only clears what stood in its way.

What the model leaves out: the content of frames, corruption that passes the FCS, more than one
core reset, sequence number wrap-around (the RTL compares 16-bit differences), and the timing of
the replay timeout, which the model fires only on a quiet link. It has one answered command, so
the host rule that no command follows an unanswered one is assumed, not checked. The first version
had a third batch and a refused write that could come at any point, and its liveness check had not
finished after five minutes (about 32 million states). Without the third batch it took 19,317,235
states and 234 s, with the refused write only before the read 13,466,163 states and 157 s, and
with the flag set at the link start it takes the figures above.
The bank hangs at most once. The core bit of SOFT_RESET and a SOFT_RESET beside a waiting flash
transfer are not modelled, and the second has a case in the host port testbench.

Lookup order
------------

``formal/lookup_order.m`` follows lookups from the lanes through the bank ports and back, at the
smallest size at which requests collide: two lanes of one context each, two banks, and records
of one or two words. Lane 0 runs two seeds in turn, so its context is reused, and lane 1 runs
one. A seed makes one step with a lookup for each bound, sent to any pair of banks, so two
lookups of one lane can wait at one bank and the two lanes can meet there.

A lookup passes through these stages, each with its own table in the model:

* the lane, which reserves the record's words in its return queue for the bank at issue and keeps
  the reserved lengths in issue order,
* the lane's lookup link buffer at the bank port (one entry),
* the bank port, which takes a lookup from either lane (any order, which covers the round
  robin), writes it into the lookup crossing and appends it to its outstanding list (two entries),
* the lookup crossing (one entry), the SRAM controller (one lookup) and its read pipeline (one
  read in flight), where a read is issued only against free space in the return crossing,
* the return crossing (one word, with separate write and read pointers),
* the distributor, which sends each word to the lane at the head of the list and sets first and
  last from the entry's length.

A lane takes a record once its last word is in its queue. It ends the seed as aborted on any
aborted word, and frees the context only when every record the context is owed has arrived.

Three kinds of event can happen once each, at any point:

* Bank 0's sram domain resets. In the same step the lookup crossing, the controller, its read in
  flight and both pointers of the return crossing are cleared, and the bank port answers its list
  in order: the rest of a started record as aborted words, and a one-word aborted record for every
  other entry. The port takes no lookup until the reset ends, so lookups in the link buffers wait.
* Core resets. The lanes, links, lists and both sides of every crossing are cleared, and through
  the crossing reset so are the controllers' lookups and reads in flight.
* A stray word reaches a distributor while nothing is outstanding there, and is dropped.

The rules are asynchronous, so every order of events between the two clock domains is explored,
which includes every cycle timing. Cover statements confirm that the bank reset is reached with a
lookup in a link buffer, in the crossing and in the controller, with a read in flight, with a word
in the return crossing and part way through a forwarded record, and that the core reset is reached
with a read in flight. An unreached cover fails the run.

The model checks:

* ownership: every normal word a lane takes was read for the lookup at the head of its issue
  order, for that context's current seed,
* data: a word's index matches its place in the record, and no entry of the return crossing is
  read twice,
* order: records reach each lane from each bank in issue order, with first and last in place and
  the length of their lookup, or one word when aborted,
* no word arrives at a lane without reserved space, and the return crossing never overflows,
* every seed can still end (liveness), and no state is stuck.

Each rule below is a switch, and ``make model`` runs a copy of the model with each switch turned
off, which must fail on the message given in ``LOOKUP_ORDER_CAUSES``. Every copy fails within two
seconds:

===================== ============ ==============================================
Copy without          States       Fails on
===================== ============ ==============================================
RESET_BOTH_SIDES      26,262       distributor reads a crossing entry already read
CLEAR_CONTROLLER      70,009       word of another lookup taken
ABORT_ANSWER          51,594       record out of issue order
COMPLETE_CUT_RECORD   12,028       first flag misplaced
HOLD_CONTEXT          6,214        record for a context that owes none
STRAY_DROP            9            return word without reserved space
RETURN_SPACE          12,043       return crossing overflow
===================== ============ ==============================================

The counterexamples were these:

===================== ============================================================================
Rule off              Counterexample found
===================== ============================================================================
RESET_BOTH_SIDES      Bank 0 resets after the distributor has forwarded word 0 of a two-word
                      record. The write pointer is cleared, the reader keeps its own until the bank
                      port sees the reset later, counts one entry and reads the slot it has
                      already read (the crossing reset seen late, in the design review's
                      transport round).
CLEAR_CONTROLLER      Lane 0's low-bound read is in flight at bank 0 when core resets. Lane 0 then
                      starts its second seed and sends its high-bound lookup to bank 0, and the old
                      word is forwarded as its record and taken as another lookup's word (the core
                      reset with reads in flight, same round).
ABORT_ANSWER          Lane 0's low-bound lookup is in the lookup crossing and its high-bound lookup
                      in the link buffer when bank 0 resets. The list is emptied without answers, the
                      high bound's record arrives first and is out of issue order.
COMPLETE_CUT_RECORD   The reset comes after word 0 of a two-word record, a one-word aborted record
                      follows, and the lane finds a first flag inside a record.
HOLD_CONTEXT          Both lookups of lane 0 wait at bank 0 when it resets. The context is freed
                      on the first aborted record, and the second arrives for a context that owes
                      none.
STRAY_DROP            The stray word goes to lane 0, which has no space reserved for it.
RETURN_SPACE          The controller issues a second read while the return crossing still holds
                      the first word, and the crossing overflows.
===================== ============================================================================

What the model decided, for the specification (Resets) and the microarchitecture (Bank ports):

* The reader of a crossing must learn of a reset in the same step as its writer. A reader that
  sees it through a register of its own reads freed entries.
* A core reset alone must clear the controller's lookups and reads in flight, because the sram
  domain stays out of reset.
* A record cut by a reset is completed to its own length. Answering it again as a one-word record
  breaks its framing.
* The stray drop works only for a word that arrives with the list empty. A word that arrives while
  a lookup is outstanding cannot be told from data.

What the model leaves out:

* more than one context per lane, the branching stack and the rank units (a seed is one step),
* the completion buffer and read order, which this model no longer carries,
* the two-word entries of the return crossing, Gray pointers and synchronizer delays (a pointer is
  seen at once),
* credits in flight on the links (a lane's count equals the room in the buffer), the lane's room
  flag and its margin of two picks,
* the time a record waits in its return queue (a lane takes it as soon as its last word arrives),
* resets of bank 1, a second reset of either kind, and load writes with their retired counts.

The reservation at issue never binds at this size, so it has no switch, and a copy without it
would find no error.

Walks
-----

``formal/walk_order.m`` follows the walks of one lane beside its searches. In the revision 5 lane
a context walks its own seed's occurrences one at a time, and every walk lookup (first step, later
step, mark, sample) is an ordinary lookup on the context's own entry of a bank's lookup queue,
with its own return space reserved at the pick. The model has two contexts (a scalarset), two
banks and three seeds. Seed 1 is searched with a lookup for each bound and has two occurrences,
seed 2 is searched in one row lookup and has one, and seed 3 reuses a context. A walk is a first
step, at most one later step, a mark lookup and a sample, and the step after the later step stands
for the 16th, so it ends the walk with an index error. Every lookup may go to either bank, and the
bank of a lookup is fixed when the record it follows comes back, because the row is in that
record's data.

The pick takes queue heads by round robin over the banks and needs the bank's room flag, which is
a register, so at most two picks follow one flag. Records of one bank return in issue order and
records of the two banks in any order. A bank reset, once, turns every record the bank still owes
into a one-word aborted record. Record words are scaled down (2 for a search record, 3 for a first
step, 2 for a later step or a mark lookup, 1 for a sample) in a return queue of 6 words whose room
flag needs 6 free. The bank ports' stages are one ordered list per bank, since the lookup order
model checks them.

The model checks that every record is taken by the context and seed that issued it, that a located
seed gets exactly its own positions at their ranks, that no lookup is passed over twice in its
queue and no bank twice by the pick, that no word arrives without reserved space, that the
reservations equal the records owed, and that every seed can end. Each rule below is a switch, and
``make model`` runs a copy of the model with each switch turned off, which must fail on the message
given in ``WALK_ORDER_CAUSES``. Counts and times are from ``make -j2 model`` on df5b77e (10 min 58 s
in all), one thread per copy:

========================== ============ ======== ============================================
Copy without               States       Time     Fails on
========================== ============ ======== ============================================
ROOM_FOR_TWO_FIRST_STEPS   3,945        < 1 s    return queue over-reserved
WALK_RECORD_LENGTH         3,208        < 1 s    return word without reserved space
FREE_RESERVED_LENGTH       198          < 1 s    reservations differ from the records owed
HOLD_UNTIL_OWED            2,422        < 1 s    record for a context that owes none
FINISH_AFTER_LAST_WALK     341          < 1 s    located header without every position
KEEP_LOW_BOUND             396,242      12 s     position of another occurrence
ABORT_ON_WALK_RECORD       36,154       2 s      located position from an aborted record
ROUND_ROBIN_PICK           52           < 1 s    bank passed over twice
QUEUE_HEADS_ONLY           5,501        1 s      lookup passed over twice in its queue
TWO_ENTRIES_A_CONTEXT      30,997       1 s      deadlock
========================== ============ ======== ============================================

The committed model reaches 1,264,506 states in 67 s on three threads, against 3,704,795 for the
revision 4 model with its walk slots, heads and loader. The rules it showed necessary are given in
the specification (Locate, Walk model). The counterexamples are written out as twelve directed
lane cases in the run record "Walk model for walks on the search path", ten from the copies above
and two from the revision 4 model's loader and pick copies (LOADER_CLEARS_DUE, a slot with two
lookups outstanding in 2,033 states, and ALTERNATE_PICK, a head passed over twice in 2,735
states), restated for a lane without slots.

What we had to decide in writing it:

* The next lookup's bank is fixed by the record it follows. Without this the intake of the copy
  without two entries a context chose a bank with a free entry and never deadlocked (271,074
  states, no error).
* The room flag may stay stale for any time, so long as at most two picks follow it. That allows
  more than the lane's one-cycle register.

What the model leaves out: link credits (the pick needs only room), the bank ports' stages, core
resets, stray words and a second bank reset, which the lookup order model checks, one-mismatch
variants, walks of more than one later step, the values of ranks and positions, and the lane's 16
contexts and four banks. A form with three contexts found no error in 24,412,132 states in 422 s,
but its liveness pass had not finished at 600 s, so the committed model keeps two.

Counterexamples and tests
-------------------------

Every counterexample of a removed rule is a case of the test plan in the verification notes: the
lost status frame and the waiting mode write in the host port testbench. The lookup-order
counterexamples that are bank port behaviour are cases of the bank port testbench
(``make bank-port-test``): a bank reset part way through a forwarded record (RESET_BOTH_SIDES,
ABORT_ANSWER, COMPLETE_CUT_RECORD), a core reset with reads in flight followed by new lookups
(CLEAR_CONTROLLER), a word planted at the return crossing's write port with nothing outstanding
(STRAY_DROP), and every lane sending full rows to one bank at full link depth (RETURN_SPACE).
HOLD_CONTEXT is a rule of the lane, and the bank port testbench has no case for it. The link
number is specified but not yet built in the RTL, so its case is listed as open in the README.

The walk model's counterexamples are runs of the lane testbench (``make search-test``), each
with every record compared with the model's. The twelve directed cases of the run record, ten
from the copies of the revision 5 model and two from the revision 4 model's loader and pick, are
each a run or a check in every run, and the verification notes give the run of each case and what
it showed:

* ROOM_FOR_TWO_FIRST_STEPS and WALK_RECORD_LENGTH: ``first_steps``, in which two first steps of 26
  words are picked at one bank in consecutive cycles with 52 words free, no reservation goes past
  128 words, and a copy of the lane with release 1.0's room of 50 words is rejected.
* FREE_RESERVED_LENGTH and HOLD_UNTIL_OWED: ``14_8_1_abort_row``, ``first_steps_abort`` and
  ``21_8_1_abort_both``, with every reservation freed at its own length and a context freed only
  once nothing is owed, which every run checks.
* FINISH_AFTER_LAST_WALK and ABORT_ON_WALK_RECORD: ``located_slow_bank`` and
  ``20_5_1_1_abort_walk_kinds``, which resets banks at a first step, a later step, a mark and a
  sample record.
* KEEP_LOW_BOUND: ``located``, with exact seeds of 2 to 8 occurrences whose headers carry their
  interval after the walks.
* ROUND_ROBIN_PICK, QUEUE_HEADS_ONLY and TWO_ENTRIES_A_CONTEXT: the queue and pick checks of every
  run, ``20_5_1_1_slow_bank`` (search and walk lookups in one queue) and ``20_5_1_1_crowded`` (all
  16 contexts in one bank's queue).
* LOADER_CLEARS_DUE and ALTERNATE_PICK, restated for a lane without slots: no context ever has a
  second walk lookup out, and in ``rate_locate_four_banks`` four walking contexts' lookups wait at
  the heads of all four queues and are the next four picks.

The three host link rules added with the kept response have these tests:

* REPEAT_ANSWERED and STORED_RESPONSE: the host port testbench loses the response of an ERRORS read,
  lets a bad frame change ERRORS, and checks that the repeat returns the first reading and that
  STATUS bit 4 was cleared once. It does the same with a STATUS read after an RXC loss, and repeats
  a PREFIX_HI write to check that it is stored once. The top-level scenario ``lost_response`` drops
  four responses, one of them a repeat's and one the ERRORS read's, and the results must equal the
  model.
* RESET_WHILE_WAITING: the host port testbench holds the engine busy during a mode write, checks
  that another register write is dropped while a SOFT_RESET of bank 2 is taken, and that the mode
  change completes once the engine drains. A SOFT_RESET of core taken the same way must act at
  once. No top-level scenario runs this case.
