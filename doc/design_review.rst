Design review
=============

The plan was reviewed twice before the design work, and its transport between units once more
when whole-design runs left the core clock short, each time by reading it against the
requirements and working concrete cases through it. Writing the specification turned up more
cases. Every case below could be shown with a concrete failing example, and every one changed the
design or the documents. The last column names the test or run that covers it, or says that none
exists yet.

Severity is serious where a wrong result, a hang or a lost index can reach the customer, and
moderate where the rate, the resources or a rare corner suffers.

Plan review
-----------

==== ====================================== ======== ====================================== ==============================
Case Failing case                           Severity Fix                                    Covered by
==== ====================================== ======== ====================================== ==============================
P1   A 255-base read at ``L = 14``, stride  serious  A completion buffer of 2,048 records   collector unit test with the
     1 and a cap of 16 reserved 4,114                holds only reads in flight, ``seeds x  1,936-record read
     records in a 4,096-record ring, so it           B`` with ``B <= 8`` (1,936 at worst),  (``feed-test``); top-level
     never entered and the engine stopped.           and finished reads move packed into a  ``largest_read`` (CI)
                                                     separate replay ring.
P2   A reset of one side cut a frame or a   serious  Frame crossings commit whole frames;   host unit tests of rx and tx
     record in half, so reads ran twice or           record words carry first and last      resets in mid-frame
     a lane took the next record's words.            flags and the bank epoch.              (``host-test``); bank unit
                                                                                            resets (``bank-test``);
                                                                                            top-level ``resets`` (CI)
P3   A lookup queued for context 4 before a serious  The core side flushes the bank's       lookup-order protocol model;
     bank reset was answered after the               queues, aborts their owners and flips  lane abort cases
     context was reused.                             a per-bank epoch carried in every      (``lane-test``,
                                                     lookup and record.                     ``search-test``); bank unit
                                                                                            resets; top-level ``resets``
                                                                                            (CI)
P4   A bulk write was acknowledged with     serious  Acknowledge only after the bank has    host unit test of SRAM write
     words still queued, and an sram reset           written the last word; a soft reset    completion (``host-test``);
     then lost them silently.                        waits for the data phase; any reset    top-level ``load_reset``
                                                     during load sets index incomplete.     (``top-all``, outside CI)
P5   A register write took effect at a      serious  ``L``, stride, ``B`` and mismatch      top-level
     timing-dependent read of buffered               enable are latched per batch when it   ``register_between_batches``
     batches.                                        is taken.                              (CI); model script latching
                                                                                            tests (``model-test``)
P6   With ``ceil(n / 64)`` rows there was   serious  ``floor(n / 64) + 1`` rows.            model ``panel`` case with its
     no checkpoint for the bound ``n`` when                                                 row-n check (``model-test``);
     64 divides ``n``.                                                                      top-level ``n_multiple_of_64``
                                                                                            (CI)
P7   Records left each bank in issue order, moderate Two-word return crossing and one       lane rate check
     so a record for an idle lane waited             return queue per lane per bank, space  (``search-rate``); full-length
     behind one for a busy lane.                     reserved before issue.                 run (``top-full``); queue
                                                                                            occupancy not yet reported
P8   The triple capacity arithmetic was     moderate Corrected in the specification (pairs  the arithmetic in the
     wrong.                                          against triples), and the choice rests specification
                                                     on bandwidth.
P9   At ``L = 21`` case B split on its own  moderate Case B uses the seed's split, exact on model ``panel`` case at L =
     coordinates and never branched on base          ``rc`` of the left half, branching on  15, 21, 31 (``model-test``);
     10.                                             ``rc`` of the right half.              top-level L = 17 and 21 in
                                                                                            ``register_between_batches``
P10  A locate walk from a segment start     serious  Every segment start is sampled.        model image tests of marks,
     could not step over the separator and           (locate)                               ranks and samples
     never reached a sample.                                                                (``model-test``); locate tests
                                                                                            later
P11  The suffix at text position 1 was      moderate Read the text cyclically, code ``16 +  model ``panel`` reads at the
     coded 20, which broke single-base               T[0]``.                                first segment's start
     counts.                                                                                (``model-test``)
==== ====================================== ======== ====================================== ==============================

Second review
-------------

==== ====================================== ======== ====================================== ==============================
Case Failing case                           Severity Fix                                    Covered by
==== ====================================== ======== ====================================== ==============================
R1   Context 5 waits on bank 0 and bank 1;  serious  An aborted context stays allocated     lookup-order model, shown to
     bank 0 resets, the seed is aborted and          until its lookups in other banks have  fail without the rule; lane
     the context reused, and bank 1's old            returned and been discarded.           abort cases with a context on
     record, whose epoch never changed, is                                                  two banks (``lane-test``,
     taken by the new seed.                                                                 ``search-test``)
R2   A receive FIFO that publishes its      serious  Cross a count of committed frames that host frame FIFOs cross a
     write pointer after the FCS check               steps by one, with each frame's length committed-frame count that
     jumps by a whole frame, and a                   stored in the FIFO.                    steps by one; rx and tx resets
     multi-bit Gray change can be sampled                                                   in mid-frame (``host-test``);
     as a value never written.                                                              argued, not model-checked
R3   The status frame that returned the     serious  The batch limit is absolute and        host link model, shown to fail
     last credit is lost; neither side ever          cumulative, and the status frame is    without the timer; lost status
     sends again.                                    repeated every millisecond.            frame (``host-test``); top-
                                                                                            level ``lost_status``
                                                                                            (``top-all``)
R4   An update cut off after a CRC-checked  serious  The host erases the preamble sector    flash guard in ``host-test``;
     block but before the final command              first and programs the preamble page   the boot behaviour of the
     leaves a preamble and good CRCs, so             last; the flash controller refuses     configuration logic cannot be
     neither fallback condition occurs.              program and erase below the update     simulated here (open)
                                                     region.
R5   A mode write waits for the engine to   serious  While a command waits, the device      host link model, shown to fail
     drain while the acknowledgements that           keeps reading received frames, acts on without the rule; waiting mode
     would let it drain queue behind it.             acknowledgements and drops sequenced   change (``host-test``); top-
                                                     frames.                                level ``mode_write_waits``
                                                                                            (``top-all``)
==== ====================================== ======== ====================================== ==============================

Found while specifying and building
-----------------------------------

==== ====================================== ======== ====================================== ==============================
Case Failing case                           Severity Fix                                    Covered by
==== ====================================== ======== ====================================== ==============================
S1   After one side of a dual-clock FIFO    serious  Either side's reset resets both sides  async FIFO unit test
     reset, the other side still held the            at once, and each side leaves reset on (``common-test``), seen to
     old copy of its pointer, so the reader          its own clock with both pointers at    fail on a FIFO that resets one
     saw entries that were never written.            zero.                                  side alone
S2   A batch whose reads all have fewer     moderate A batch with no records gives one      collector unit test of empty
     bases than ``L`` produced no record,            empty result frame, and a batch with   batches (``feed-test``)
     so no result frame told the host it             no reads sends a marker reservation.
     was done.
S3   The records of one read (up to 1,936)  moderate Result frames are cut every 160        collector unit test at 160 and
     do not fit in one Ethernet frame.               records within a batch, independent of 161 records (``feed-test``);
                                                     read boundaries.                       top-level ``largest_read``
                                                                                            (CI)
S4   A seed can have up to 96 variants,     moderate The header's low bound field carries   model test
     which a header field sized by the               the count of variants found.           ``record_header_count``
     record budget cannot count.                                                            (``model-test``)
S5   Line-rate command bursts arrive at 125 moderate The receive FIFO drops a frame that    host unit test of a receive
     MB/s against a 100 MB/s core-side               does not fit whole; the host resends   FIFO overflow (``host-test``)
     reader.                                         it after its timeout.
S6   A frame in flight across a core reset  serious  Every frame carries a link number that host link model, shown to fail
     (an acknowledgement or a retransmitted          grows at each core reset; the device   without the check; link number
     batch) is taken as a frame of the new           drops frames of another link.          across a core reset
     link, which then acknowledges results                                                  (``host-test``); top-level
     never made or runs a batch twice.                                                      ``core_reset`` (``top-all``)
S7   Each SRAM data pin had its output      serious  Capture on sram_clk one period after   ``bank-pack`` places bank 0's
     registers on sram_clk and its input             launch, inside the budgeted window, in pads and packs them;
     register on the capture clock in one            the pin's own input register.          whole-design place and route
     I/O logic block, which has one clock,
     so the design could not be packed.
S8   The RGMII receive registers need 0.197 serious  None yet. A PLL in zero-delay mode on  RGMII timing note (open)
     ns of hold at the pins plus the                 RXC, or a measured fixed input delay,
     unknown insertion delay of the RXC              would remove the insertion delay. The
     clock tree, so the budget closes only           clock-centred DELAYG mode is written
     if that delay stays below about 0.9             as a zero delay by this flow.
     ns.
==== ====================================== ======== ====================================== ==============================

Transport revision
------------------

Whole-design runs left core_clk at 81 to 97 MHz, with every worst path a one-cycle decision
across the die. The revision replaced the shared core side of the bank path with four bank ports
and put credit links between units. Its review found these cases.

==== ====================================== ======== ====================================== ==============================
Case Failing case                           Severity Fix                                    Covered by
==== ====================================== ======== ====================================== ==============================
T1   Bank 1's return crossing holds write   serious  A reset of either side resets both     ``bank-port-test`` bank reset
     pointer 40 and read pointer 37 with 3           sides of the crossings at once, and    part way through a forwarded
     of a record's 9 words forwarded when            the bank port sees the reset through   record; lookup-order model
     bank 1 resets. A reader that learns of          the crossing's core-side synchronizer  with a reset in that state
     the reset a cycle late forwards old             and completes the record with aborted
     words as the rest of the record.                words.
T2   Core resets while bank 3's controller  serious  The reset also clears the controller's ``bank-port-test`` core reset
     has three reads in flight. The reads            queue and read pipeline, and a word    with reads in flight and a
     return after the reset and the                  with no lookup outstanding is dropped  planted stray word; top-level
     distributor hands them to a later               and counted.                           ``resets``
     lookup.
T3   Bank 2 is held in soft reset while a   none     A soft reset of a bank is a pulse of   top-level ``resets``, every
     mode change waits, so its held                  8 sram cycles, and every longer source batch equal to the model
     lookups never finish.                           also resets core.
T4   The placer pulls bank port 1 60 tiles  moderate Each bank port is held in a region     whole-design place and route
     from its crossing, so the crossing's            beside its bank's SRAM side with the   on four seeds
     empty test and pop cross that distance          receiving ends of its links; only the
     in one cycle.                                   links stretch.
T5   The last words of a bulk write are     serious  Load writes and retire counts travel   ``bank-port-test`` with a
     still in link registers when a                  in links, and a bulk write is complete load link of six stages;
     registered load-idle reads idle, so a           when the words sent equal the words    every top-level scenario
     mode change passes early.                       the banks report retired.              writes LOAD_COMPLETE right
                                                                                            after its last bulk write
                                                                                            and compares every SRAM
                                                                                            word with the image
T6   128 lookups of 26 words queued at one  moderate The controller reads only against      ``bank-port-test`` with every
     bank fill at 150M words a second while          space reserved in its return crossing, lane aimed at one bank;
     the distributor forwards 100M.                  so the bank slows and never overflows. peak occupancies of the
                                                                                            full-length run
==== ====================================== ======== ====================================== ==============================

Locate revision
---------------

The locate revision was read against the requirements and the whole plan across ordinary
operation, limits, mode changes and budgets. Its rate figures (about 107 words a walk, 38% of the
banks, about 790 of 2,000 lane cycles a read, 108 Mb/s of results, 2.5 ms of replay turnaround)
were recomputed without a fault. These cases changed the plan.

==== ====================================== ======== ====================================== ==============================
Case Failing case                           Severity Fix                                    Covered by
==== ====================================== ======== ====================================== ==============================
DL-1 Segment 2 starts at text position      serious  The mark is tested before the code. A  top-level ``locate_walks``
     1,000 and a seed occurs at 1,001                code ``16 + c`` at an unmarked         (a walk that ends at a
     (unmarked). Its code is ``16 + c``,             position is a legal step that lands    segment start that is not a
     and the step lands on 1,000, code 20,           on a marked segment start, and the     multiple of 16, an occurrence
     marked. A walk that ended on every              next lookup reads only the mark and    at text position 1); model
     separator code reported about one               ``R`` words. The error is an unmarked  against the direct scan at
     position in eight as an index error at          code 20 to 31, an unmarked position    full size
     the largest segment count, and a model          reached through ``16 + c``, or a
     written from the same rule agreed.              sixteenth step.
DL-2 ``B = 8``. Seed X has two variants of  serious  The header of a located seed carries   top-level ``locate_variants``
     3 occurrences (6 positions, 3 full              its number of positions (``hi - lo``   (odd and even position
     records), seed Y two of 2 and 1 (3              exact, ``hi`` one-mismatch) and        counts); the testbench host
     positions, the last half unused). An            unused fields are zero.                splits and checks every
     all-zero half reads as position 0 with                                                 seed's records from its
     key (A, 0, A), a legal entry.                                                          header fields alone
DL-3 ``B = 4``. A seed without an exact     serious  Locate needs ``B >= 5``, and a write   top-level ``locate_refused``;
     hit finds (A, 2, C) with 4 occurrences          that would leave locate set with ``B`` a seed with eight
     and (B, 15, G) with 3. Seven positions          below 5 is refused and counted. A      one-occurrence variants in
     at two a record need 5 records, so the          context keeps eight variant            ``locate_variants``; the
     seed was not located. At ``B = 3``              intervals. The rated locate run uses   full-length locate run at
     exact seeds of 7 or 8 were not                  ``B = 5``.                             ``B = 5``
     located either, and a context kept
     only seven variant intervals.
==== ====================================== ======== ====================================== ==============================

Lane size revision
------------------

The lane size revision was read against the requirements and the whole plan across ordinary
operation, limits, mode changes and budgets. Its walk figures (about 107 words a walk, 3,184 a
read, 38% of the banks), the pick's share between walks and searches (about 6% of a lane's cycles
at 60,000 reads a second), the busy slots (about 1.4 on average), the largest walk record against
the return queues, and resets, aborts and locate switched between batches were recomputed without
a fault. These cases changed the plan.

==== ====================================== ======== ====================================== ==============================
Case Failing case                           Severity Fix                                    Covered by
==== ====================================== ======== ====================================== ==============================
LS-1 The structure cannot reach its         serious  Every part of the release 1.1 lane is  the per-part table and the new
     allowance of about 509 LUT4 by itself.          measured in nextpnr LUT4 before new    form's out-of-context run
     Rebuilding the walk slots and plan              RTL, every part of the new form has a  against 5,608 in the growth
     (650) and the doubled queues (400)              budget, and savings are taken beyond   record
     keeps the take side, located finish             the slot store (each context's count
     and walking flags (335), a per-bank             of live walks with its own state, the
     choice (135) and a slot store (76),             located seeds in a queue of their own)
     which already pass it.
LS-2 The lane's allowance borrowed the      moderate The lane's own logic is held to 5,608  the growth table's rows for the
     rank units' tenth: a lane body of               and each rank unit to 900, and every   lane's own logic and each rank
     5,700 passes 7,410 in total yet grew            out-of-context run reports the lane,   unit
     11.8%.                                          both rank units and the lane without
                                                     them.
LS-3 Bank 0 picks a walk with slot 5 the    moderate Each bank has a registered walk head   the lane alone at 133 MHz;
     lowest flagged slot. In one cycle the           (slot and record length) loaded from   ``search-test`` case
     flags pass an encoder, a LUT RAM read           the slot store by a loader that serves ``rate_locate_four_banks``, in
     of the record length, the room                  the banks in turn, so the pick         which walks are due at all
     compare, the choice and the                     compares registers only; within a bank four banks in one cycle and
     reservation count, and two banks                it alternates between the queue head   each is sent with its
     picking walks need two reads of a               and the walk head.                     reservation
     single-port LUT RAM.
LS-4 A unit updated to the new image and    moderate ID keeps bit 8 (locate) and raises     every top-level locate
     rebooted answers ID 0x5EED0102 like             bits 7:0 to 3 (0x5EED0103), the only   scenario reads ID at its end
     one still running release 1.1.                  output that changes.                   and checks bit 8 and the
                                                                                            revision
LS-5 Sixteen contexts each with both        moderate ``room`` also needs at most 29         the return queues' assertion
     bounds at bank 2 and eight walk slots           reservations held for the bank a       on a reservation past 32; the
     with sample lookups there hold 40               cycle earlier, so the reservation of   lane testbench's count of held
     one-word reservations, but a return             that cycle and the two picks that can  reservations
     queue keeps the lengths of 32, so the           follow one flag still fit.
     33rd overwrites the oldest.
==== ====================================== ======== ====================================== ==============================

Walks on the search path
------------------------

The revision that moves the walks onto the contexts was read against the requirements and the
whole plan across ordinary operation, limits, mode changes and budgets. The reservations (at most
two lookups a context, 32 a bank, equal to the length queue), deadlock and starvation between
searching and walking contexts, aborts and bank resets in mid-walk, an abort before an index error,
the output order of serial walks written at their rank, 8 and 9 occurrences, eight one-occurrence
variants at ``B = 5``, locate switched between batches, the rank unit, collector and block RAM
figures and the rejected shared engine were recomputed without a fault. The plan's walk time was
corrected (1,275 cycles measured, so serial walks hold a context about a fifth longer and the
contexts saturate near 90,000 reads a second). These cases changed the plan.

==== ====================================== ======== ====================================== ==============================
Case Failing case                           Severity Fix                                    Covered by
==== ====================================== ======== ====================================== ==============================
WS-1 Removing the slot machine does not     serious  The shared walk path is built and      the parts of the new form in
     reach the allowance: of 1,526 LUT4              measured before the rest, every part   the growth record; the new
     that locate adds to the lane's own              of the new form gets a figure, and the form's out-of-context run
     logic, the removed parts measure                estimates must name where the          against 5,608
     about 644, the kept parts 435, so the           remaining LUT4 come from. A form that
     walk results and addresses (447)                misses 509 is kept when it is smaller
     would have to fit in 74 on the search           than revision 4 and meets 133 MHz and
     stages.                                         the rate, and the limit stays listed.
WS-2 Bank 1's return queue has 78 of 128    serious  The return queues stay as in release   ``lane_returns_tb``'s two
     words reserved, so 50 are free and              1.2 less the held counts: room for two 26-word reservations on one
     room is high. Context 3 picks a first           records of 26 words, the registered    room flag; the lane testbench's
     walk step at offset 63 (26 words) and           block RAM output and the registered    first walk steps at offset 63
     context 11 picks another on the same            per-bank reserved words.               picked on one bank in
     flag: 130 words in 128, and two words                                                  consecutive cycles; the lane
     of a record are overwritten with no                                                    alone at 133 MHz on three seeds
     error.
WS-3 A host that acknowledges each frame    moderate No host message that acknowledges      both full-length runs, which
     2 ms after it arrives but keeps its             frames, a resend request included,     print the acknowledgements each
     resend request after 500 us without             covers a frame before its 2 ms are up, kind of host message carried and
     results acknowledges every frame                and no acknowledgement goes below one  fail on an early one
     about every 1.6 ms, so the rated run            already sent.
     gives 86,188 reads a second where a
     true 2 ms host gives 66,955.
WS-4 An exact seed with lo 5,000 and hi     moderate ``lo`` is kept and ``j`` takes the     top-level located exact seeds
     5,002 writes ``j`` into the interval            high bound's field, and ``hi`` is      with 2 to 8 occurrences and
     fields. After the first walk of seven           rebuilt from ``lo`` and the occurrence one-mismatch seeds with several
     steps the fields hold LF applied seven          count (the lane swaps the two fields,  variants, equal to the model; a
     times to 5,000, and neither the next            as the microarchitecture says, and     lane case whose headers carry
     occurrence (5,001) nor the header's             keeps each interval in the variant     the interval after the walks
     interval can be formed.                         store).
==== ====================================== ======== ====================================== ==============================
