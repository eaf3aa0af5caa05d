Microarchitecture
=================

The design is split into units that meet at the streams below. Inside a unit a stream is
valid/ready: a transfer happens on a rising edge where both are high, and once valid is high the
payload holds until the transfer. Between units that can be placed apart every stream is a link
(next section), so no ready, full, empty or grant signal is used in the cycle in which it crosses
from one unit to another. Signals are on the core clock unless the table says otherwise. Shared
widths and field positions are in ``rtl/common/seed_pkg.sv``.

========================= ============================ ========================================
Unit                      Module and folder            Clock
========================= ============================ ========================================
Host port                 ``host_port``, rtl/host      rx, tx, core
Seed cutter               ``seed_cutter``, rtl/ingest  core
Prefix table              ``prefix_table``, rtl/ingest core
Search lane (x4)          ``search_lane``, rtl/search  core
Rank unit (x2 per lane)   ``rank_unit``, rtl/search    core
Bank path (x4 banks)      ``bank_path``, rtl/bank      core, sram
Bank port (x4)            ``bank_port``, rtl/bank      core
SRAM controller (x4)      ``sram_controller``          sram
Lane return queues (x4)   ``lane_returns``, rtl/search core
Links                     ``credit_link``,             core
                          ``link_pipe``, rtl/common
Result collector          ``collector``, rtl/collect   core
Clocks and resets         ``clock_reset``, rtl/top     all
Top level                 ``seedacc_top``, rtl/top     all
========================= ============================ ========================================

Links
-----

A link carries one stream from a sender to a receiver through ``STAGES`` registers (at least
two). A credit link (``credit_link``) ends in a buffer of ``DEPTH`` entries beside the receiver.
The sender holds a count of free entries, which starts at ``DEPTH``, falls with every transfer
and rises with every credit. The receiver's pop sends a credit back through ``STAGES`` registers
of its own. The round trip is ``2 x STAGES + 2`` cycles, so ``DEPTH = 2 x STAGES + 4`` keeps a
link at one transfer a cycle. A pipe (``link_pipe``) has no buffer and no credits and is used only
where the receiver always takes what arrives. Each stream's ``STAGES`` is a parameter of
``seedacc_top``. A link whose ends are placed more than about 40 tiles apart gets one more
register each way.

=================== ===== =============================================================
Signal              Width Content
=================== ===== =============================================================
``send_valid``      1     a transfer, allowed only while a credit is held
``send_ready``      1     register: the link's own count holds a credit
``send_data``       W
``credit_return``   1     a credit arrived in this cycle, for senders that keep their own
                          count
``idle``            1     register: every credit is back, nothing is in flight
``recv_valid``      1     register: the buffer holds an entry
``recv_ready``      1     pop
``recv_data``       W     head of the buffer
=================== ===== =============================================================

A unit written for a valid/ready stream needs no change at either end: the sender sees
``send_ready`` as its ready, and the receiver pops the buffer as it would take a transfer. The
lanes keep their own credit counts for the lookup links, because their pick is two registers
ahead of the send.

================== ===================== ======== ===== ========= ====================
Stream             From, to              Kind     Width Count     Parameter
================== ===================== ======== ===== ========= ====================
batch              host port, cutter     credit   29    1         ``BATCH_STAGES``
reservation        cutter, collector     credit   38    1         ``GRANT_STAGES``
grant              collector, cutter     pipe     17    1         ``GRANT_STAGES``
seed               cutter, lane          credit   173   4         ``SEED_STAGES``
prefix request     lane, prefix table    credit   19    4         ``PREFIX_STAGES``
prefix response    prefix table, lane    pipe     53    4         ``PREFIX_STAGES``
lookup             lane, bank port       credit   43    16        ``LOOKUP_STAGES``
return             bank port, lane       pipe     50    16        ``RETURN_STAGES``
record             lane or cutter,       credit   90    5         ``RECORD_STAGES``
                   collector
result             collector, host port  credit   9     1         ``RESULT_STAGES``
acknowledgement    host port, collector  pipe     17    1         ``RESULT_STAGES``
load               host port, bank port  credit   57    4         ``LOAD_STAGES``
retired count      bank port, host port  pipe     16    4         ``LOAD_STAGES``
================== ===================== ======== ===== ========= ====================

Register values that change only while the engine is idle (``c2`` and ``c1``, one copy per lane,
and ``replay_timeout``), the host's prefix table writes, and the counter pulses to the host port
(``seed_done``, ``seed_aborted``, ``read_done``, ``result_resent``, ``stray_word``) pass through
``STAGES`` plain registers as well (``stage_registers``), and so do ``result_next`` and
``result_oldest``.

Batch stream
------------

From the host port to the seed cutter, through the batch link. Each taken batch is sent as its
payload bytes, starting with the 8-byte header. The values latched when the batch was taken are
held for the whole batch. The batch buffer slot is freed when the last byte enters the link.

=================== ===== ====== ==============================================================
Signal              Width Bits   Content
=================== ===== ====== ==============================================================
``batch_data``      8     7:0    payload byte
``batch_last``      1     8      last payload byte of the batch
``batch_length``    6     14:9   ``L``
``batch_stride``    8     22:15
``batch_budget``    4     26:23  ``B``
``batch_mismatch``  1     27     mismatch search enable
``batch_locate``    1     28     locate enable
=================== ===== ====== ==============================================================

Reservation
-----------

From the seed cutter to the collector, once per read in batch order, before any seed of the read
is sent to a lane, through the reservation link. The collector pops a reservation only when
``seeds x B`` records are free in the completion buffer and a read tag is free, and answers it
through the grant pipe with the slot of the read's first record and its tag. The cutter sends the
next reservation only after the grant of the last has arrived. A batch with no reads sends one
entry with ``rsv_marker`` set, which carries no read and closes the batch's result frames, and its
grant is sent like any other.

=================== ===== ====== ==============================================================
Signal              Width Bits   Content
=================== ===== ====== ==============================================================
``rsv_seeds``       8     7:0    number of seeds, 0 to 242
``rsv_budget``      4     11:8   ``B``
``rsv_batch_seq``   16    27:12  host sequence number of the batch
``rsv_read``        8     35:28  read index in the batch
``rsv_last``        1     36     last read of the batch
``rsv_marker``      1     37     batch end without a read
``grant_base``      11    10:0   grant: slot of the read's first record
``grant_tag``       6     16:11  grant: read tag
=================== ===== ====== ==============================================================

The collector keeps its valid/ready reservation port, whose ``rsv_base`` and ``rsv_tag`` are valid
with ``rsv_ready``. The top level sends them into the grant pipe in the cycle of the pop.
Seed ``i`` of the read owns slots ``grant_base + i x B`` to ``grant_base + i x B + B - 1``,
modulo 2,048. Its header goes in the first.

Seed dispatch
-------------

From the seed cutter to each lane, through that lane's seed link. A seed goes to the
lowest-numbered lane whose link holds a credit. The lane's buffer is the link's, and the lane's
own hold register pops it. Bases are 2-bit codes, base ``i`` in bits ``2i + 1`` to ``2i``, and bits
beyond ``2L`` are zero. Packing order in the link, from bit 0: ``seed_forward``,
``seed_reverse``, ``seed_length``, ``seed_budget``, ``seed_mismatch``, ``seed_slot``, ``seed_tag``,
``seed_index``, ``seed_read``, ``seed_locate``.

=================== ===== =====================================================================
Signal              Width Content
=================== ===== =====================================================================
``seed_forward``    64    seed bases, ``seed[0]`` in bits 1:0
``seed_reverse``    64    ``rc(seed)``
``seed_length``     6     ``L``
``seed_budget``     4     ``B``
``seed_mismatch``   1
``seed_slot``       11    header slot
``seed_tag``        6     read tag
``seed_index``      8     seed index in the read
``seed_read``       8     read index in the batch
``seed_locate``     1     locate enable of the seed's batch
=================== ===== =====================================================================

Ambiguous seeds are not dispatched. The cutter writes their header itself.

Record writes
-------------

From every lane and from the cutter to the collector, one record link each. A seed writes its
variant records first and its header last with ``rec_done`` set, which completes the seed. Packing
order from bit 0: ``rec_data``, ``rec_slot``, ``rec_tag``, ``rec_done``.

=================== ===== =====================================================================
Signal              Width Content
=================== ===== =====================================================================
``rec_data``        72    record
``rec_slot``        11    completion buffer slot
``rec_tag``         6     read tag
``rec_done``        1     header, the seed's last record
=================== ===== =====================================================================

The collector pops at most one record a cycle from all five buffers together.

Prefix lookups
--------------

Each lane sends 7-mer lookups to the prefix table through its prefix request link, packed
``{prefix_id, prefix_index}``. The table arbitrates among the four buffers and answers each
request three cycles after its pop, in the pipe of the lane that sent it, packed
``{prefix_rid, prefix_hi, prefix_lo}``. The lane always takes a response.

=================== ===== =====================================================================
Signal              Width Content
=================== ===== =====================================================================
``prefix_index``    14    7-mer, first base most significant
``prefix_id``       5     the lane's own tag, returned unchanged
``prefix_rid``      5
``prefix_lo``       24
``prefix_hi``       24
=================== ===== =====================================================================

The host writes entries through ``prefix_wvalid``, ``prefix_windex``, ``prefix_wlo`` and
``prefix_whi`` in load mode only.

Lookups
-------

Each lane has a lookup link to each bank port, sixteen in all, and keeps its own credit count for
each. A lane issues a lookup to bank ``b`` only while it holds a credit for that link and its return
queue for that bank has room for the record (Lane return queues below), and it reserves the
record's words at issue, so a returning record never waits for space. The context pick is a
registered stage, and the lookup it produces enters the link through a register. The lane's
lookup port carries one lookup a cycle, and ``lookup_valid[b]`` sends it on bank ``b``'s link.

=================== ===== ====== ==============================================================
Signal              Width Bits   Content
=================== ===== ====== ==============================================================
``lookup_valid``    4            one per bank
``lookup_data``     43    15:0   row group, the row number without its bank bits 1:0
                          31:16  count word mask, bit ``k`` reads count word ``k``
                          35:32  symbol words to read, 0 to 9, starting at word 16
                          39:36  context
                          41:40  target, bit 0 low bound, bit 1 high bound
                          42     sample lookup, with ``s div 4`` in bits 18:0
``lookup_credit``   4            one per bank, the ``credit_return`` of that link
=================== ===== ====== ==============================================================

A record has ``popcount(counts) + symbols`` words, at most 25. A row lookup of no words is
refused by the bank port (Bank ports below), and the lane must reserve one word for it.

Returns
-------

Every lookup that a bank port takes is answered with exactly one record. A bank port sends
record words to a lane through its return pipe, one word a cycle, and each bank returns the records
of one lane in the order the lane's lookups were taken. Records of different banks can arrive in
any order. A lane's four return pipes write its four return queues.

=================== ===== ====== ==============================================================
Signal              Width Bits   Content
=================== ===== ====== ==============================================================
``return_valid``    4            at the lane, one per bank
``return_data``     50    35:0   word
                          37:36  target
                          41:38  context
                          46:42  word index in the row, 0 to 25
                          47     first word of the record
                          48     last word of the record
                          49     aborted
=================== ===== ====== ==============================================================

A normal record has the words of its lookup with ``aborted`` low. A lookup that the bank could not
serve, because its sram domain was reset after the bank port took it, is answered by a one-word
record with ``first``, ``last`` and ``aborted`` high, index 0 and word 0, and so is a row lookup of
no words. A record cut by a reset after some of its words were sent is completed to its full length
with words marked aborted. A lane ends a seed as aborted when a record for it carries an aborted
word, and frees the context only when every record the context is owed has arrived.

Lane return queues
------------------

``lane_returns`` holds a lane's four return queues, one per bank, each ``QUEUE_WORDS`` (128)
words in block RAM, and merges them into the lane's intake.

=================== ===== =====================================================================
Signal              Width Content
=================== ===== =====================================================================
``return_valid``    4     in: one per bank, written into that bank's queue
``return_data``     4x50  in
``reserve_valid``   1     in: a lookup was issued
``reserve_bank``    2     in
``reserve_words``   5     in: its record length, 1 to 25
``reserve_space``   4x5   in: ``reserve_words`` at ``reserve_bank``, zero at the other banks, from a
                          register of its own
``room``            4     out, register: queue ``b`` has at least ``ROOM_WORDS`` (50) words
                          not reserved
``take_valid``      1     out: a word for the lane's intake, always taken
``take_data``       50    out, return word format
``take_bank``       2     out
``idle``            1     out, register: nothing reserved and nothing queued
=================== ===== =====================================================================

A lane reserves at most one record a cycle and at most one cycle after the pick that saw
``room``, so two picks can rely on one ``room`` flag and ``ROOM_WORDS`` covers two records of 25.
A record is merged only once its last word is in its queue, and then its words follow one a
cycle without gaps. The queues take turns by round robin. A record's reservation is freed when its
last word leaves, by the reserved length kept in issue order per bank, whatever the length of
the record that arrived (a one-word aborted record frees its whole reservation).

Each queue's block RAM output is registered beside the queue before the merge, because the block
RAM's clock-to-output delay left too little of the cycle for the merge into ``take_data``. A
record's first word is therefore on ``take_data`` five cycles after the cycle in which its last
word was on ``return_data``, or later when another record is being merged. The freed words reach
``room`` no earlier than the cycle in which the record's last word is on ``take_data``, and
``idle`` is never high while a word is on ``take_data``.

Bank ports
----------

The core side of each bank is its own bank port, placed with the bank's SRAM side and crossings.
No core_clk logic is shared between banks.

* The four lookup buffers are the buffers of the bank's lookup links. A round robin pops at
  most one lookup a cycle into the bank port's pick register, from which it is written into the
  lookup crossing when the crossing has room, the bank is open and the list of outstanding
  lookups has room. A popped lookup counts as taken: if the bank resets while it waits in the
  pick register, it is answered with an aborted record like the lookups in the crossing, and no
  lookup is popped while the bank is closed.
* The bank port keeps the lane, context, target and length of every lookup it has written into
  the crossing and whose record has not wholly come back (32 entries).
* A row lookup of no words is never written into the crossing, because the controller would read
  nothing for it and the outstanding list would wait for its record. It stays in the pick register
  until the list is empty and is then answered by the bank port with a one-word aborted record.
  Waiting for the empty list keeps the records in lookup order and means that no word from the
  return crossing can arrive in the same cycle. Nothing is counted at the bank port, and the lane
  counts the seed in SEEDS_ABORTED.
* The distributor reads the return crossing, two words an entry, and sends each word to the
  return pipe of the lane at the head of the outstanding list, one word a cycle. A word that
  arrives with no lookup outstanding is dropped and pulses ``stray_word``.
* A reset of either side of the bank (core or the bank's sram domain) resets both sides of its
  three crossings at once, through one ``reset_sync`` for each clock, and the bank port sees the
  bank's reset through the core-side one. The same reset clears the SRAM controller's lookup
  queue and read pipeline, so when the crossings reopen no read of the old side can still
  return. When the bank's reset asserts, the bank port answers each outstanding lookup in order,
  completing a record it has started with aborted words and sending a one-word aborted record
  for each of the others, and then empties its list. Lookups still in its buffers are sent after
  the bank reopens and return normal data, since SRAM contents survive a reset in search mode.
* The SRAM controller issues a read only against space reserved in its return crossing, so a
  burst that the distributor drains more slowly than the bank fills slows the bank and never
  overflows.
* Load words come through the bank's load link, packed ``{load_data, load_address}``. The bank
  port counts every word it takes from the link once it has been written, or discarded by a
  reset of the bank, and sends the count back as ``load_retired``.

=================== ======= ===================================================================
Signal              Width   Content
=================== ======= ===================================================================
``lookup_valid``    4x4     in, ``[bank][lane]``, receiver ends of the lookup links
``lookup_ready``    4x4     out, pops
``lookup_data``     4x4x43  in
``return_valid``    4x4     out, ``[bank][lane]``, into the return pipes
``return_data``     4x50    out, one word a bank a cycle
``load_valid``      4       in, receiver ends of the load links
``load_ready``      4       out
``load_data``       4x57    in, ``{data, address}``
``load_retired``    4x16    out, words taken and written or discarded, modulo 65,536
``stray_word``      4       out, pulse per dropped word
``idle``            4       out, register: list empty, crossings empty, every load word retired
=================== ======= ===================================================================

Load writes
-----------

The host port's single load stream is split by ``load_bank`` into the four load links, and its
ready is the ``send_ready`` of the link of the bank it names. The top level counts the words sent
into each link. ``load_idle`` is a register, high when every bank's ``load_retired`` equals the
words sent to it, so a word still in a link register is never taken for written.

=================== ===== =====================================================================
Signal              Width Content
=================== ===== =====================================================================
``load_valid``      1
``load_ready``      1
``load_bank``       2
``load_address``    21
``load_data``       36
``load_idle``       1     out: every load write sent has been written or discarded
=================== ===== =====================================================================

``load_idle`` falls within three core cycles of every load handshake, and the host port trusts it
only from the fourth cycle after the last handshake.

Result frames and acknowledgements
----------------------------------

From the collector to the host port, whole result frame payloads from the 8-byte header on,
through the result link packed ``{result_last, result_data}``. Acknowledgements go back through a
pipe packed ``{ack_resend, ack_seq}``. The host port adds the Ethernet header and FCS and never
interleaves two frames.

=================== ===== =====================================================================
Signal              Width Content
=================== ===== =====================================================================
``result_valid``    1
``result_ready``    1
``result_data``     8
``result_last``     1
``ack_valid``       1     in: a host acknowledgement arrived
``ack_seq``         16    in: next result number expected by the host
``ack_resend``      1     in: resend from ``ack_seq``
``result_next``     16    out: next result number to be sent for the first time
``result_oldest``   16    out: oldest unacknowledged result number
``replay_timeout``  32    in: register value
=================== ===== =====================================================================

Host port receive path
----------------------

Received frames cross from rx_clk to core_clk in the receive FIFO (``frame_fifo``, 4 KB and 16
frames), and the frame handler reads them one byte at a time. It reads the 16 bytes from the
source address to the end of the link header, decides what to do with the frame, seeks back to
the link header at offset 8 and copies the header and payload into the batch buffer or the
command buffer. Both buffers are block RAMs written from ``fill_data``, which is ``byte_data``.

=================== ===== =====================================================================
Signal              Width Content
=================== ===== =====================================================================
``frame_valid``     1     out, register: a committed frame is at the head
``frame_length``    12    out, register: its length from the source address on, FCS removed
``byte_valid``      1     out, register
``byte_data``       8     out, register
``byte_ready``      1     in: the byte is taken when ``byte_valid`` is also high
``seek``            1     in: restart the byte stream at ``seek_offset``
``seek_offset``     12    in
``release_frame``   1     in: the head frame is done, and its space goes back to the rx side
=================== ===== =====================================================================

The FIFO's block RAM has no output register, and its clock-to-output delay (4.26 ns in the
nextpnr model) left too little of a 133 MHz cycle for the route into the command buffer's write
port. The out-of-context run of release 1.1 reached 126.8 MHz on that path (seed 1). We therefore
take the RAM output into a fabric register, ``byte_data``, before it leaves the FIFO. The RAM
output and ``byte_data`` hold a byte each. A byte moves into ``byte_data`` when it is empty or its
byte is being taken, and the RAM is read when its output is empty or moving on, so the port still
gives a byte every cycle. A seek or a release empties both.

The register adds one cycle of latency. ``byte_valid`` rises in the fourth cycle after the one in
which ``seek`` is high, and in the fifth after a release when the next frame is already committed,
each one cycle later than with the RAM output taken directly, so every frame takes the handler two
more core cycles. The handler takes a byte only when ``byte_valid`` is high and never counts
cycles after a seek, so its handshake is unchanged. The transmit FIFO is the same module. Its first
byte is in ``byte_data`` in the third tx cycle after ``frame_valid`` rises, and the transmit MAC
takes it only after the seven preamble bytes, so the frames on the wire keep their timing.

Register bus
------------

The command unit puts each register write on the register map's bus and holds address and data
until ``write_ready``, then drops the valid for a cycle. The register map decodes the write in
its first cycle into registered selects and a registered refusal, and takes it at the earliest in
its second, raising ``write_ready`` in the same cycle. A write that waits (a mode change, an SRAM
word behind a queued one, LOAD_COMPLETE, a PHY_MDIO write during a management frame) holds
``write_ready`` low until its condition holds, and a mode change shows ``mode_waiting`` meanwhile.

``write_ready``, ``mode_waiting`` and ``load_done`` leave the register map as registers. Each is
loaded with its expression on the next values of its terms, the MDIO master's busy flag included
through its ``finishing`` output, so it equals the expression on the present values in every
cycle and the bus keeps its timing. A simulation check in the register map compares the two in
every cycle. Built from the present values, the refusal and the wait terms ran into the command
unit's next state and, through ``mode_waiting``, into the frame handler's decision within one
core cycle.

The command unit keeps the zero test of its flash write count in a register (``write_left``) for
the same reason, because the 16-bit compare led a path through the SPI handshake into the fetch
enable of the command buffer. A simulation check compares it with the count in every cycle.

Engine state
------------

``engine_idle`` is built in two register stages. The first holds one quiet flag per lane, one per
bank and one for the cutter, collector and host-side links, each the AND of the unit's idle output
and the ``idle`` of every link and pipe that ends at it. The second is the AND of those flags, held
low for two cycles after any transfer into the engine (a batch or load word sent into its link, an
acknowledgement sent into its pipe), because the flags lag a transfer by two cycles. Because a
credit link is idle only when every credit is back, no seed, record, lookup or load word can be in
a link while ``engine_idle`` is high. The host port registers it
once more at its boundary, clears that copy for the cycle after a transfer into the engine, and
adds its own empty batch buffer. The collector is idle when no read is in the completion buffer,
the framer waits and every closed frame has been sent once, so frames waiting for an
acknowledgement do not hold off a mode change. The collector pulses ``read_done``, and every lane
pulses ``seed_done`` (every header a lane writes, aborted ones included) and ``seed_aborted``,
for the counters.

The rank unit takes one return word per cycle, records back to back, and pulses ``rank_valid`` for
one cycle per record, four cycles after the transfer of the record's last word. The lane takes the
ranks on that pulse.

A read's completion buffer slots are freed when the framer has copied its records into the replay
ring, independent of whether the frame that holds them has been closed.

Locate
------

Locate adds a walk to each context of every lane, three outputs to the lane's low rank unit, one
block RAM of positions to each lane and a sample read to each bank. The streams keep their links
and stages. The new bits are these.

==================== ========================================================================
Stream               Change
==================== ========================================================================
batch                ``batch_locate`` in bit 28, 29 bits
seed                 ``seed_locate`` after ``seed_read``, in bit 172, 173 bits
lookup               bit 42 ``sample``, 43 bits. A walk lookup is a low-bound lookup (target
                     ``01``) of its own context
return               unchanged
lookup crossing      ``request_data`` gains ``sample`` in bit 41, 42 bits
lane counters        ``seed_index_error`` pulses beside ``seed_aborted``, for INDEX_ERRORS
==================== ========================================================================

A sample lookup has ``sample`` set, ``s div 4`` in bits 18:0 and bits 35:19 zero. The bank port
counts it as one word, and the SRAM controller reads address ``0x194000 + bits 18:0`` and returns
one word with index 0. The largest walk record is a first step at offset 63, 16 count words and 10
symbol words, so ``ROOM_WORDS`` is 52, two records of 26.

Walks on the search path
~~~~~~~~~~~~~~~~~~~~~~~~

A context whose seed is to be located walks the seed's occurrences itself, one at a time, in the
order of the positions in its records. There are no walk slots. A walk lookup is an ordinary
lookup of the context on its low bound: it is planned by the step engine's issue and plan states,
waits in its bank's lookup queue as the context's entry, is picked by the pick of the search, has
its return space reserved at the pick and comes back as a low-bound record through the low rank
unit. A walk needs one lookup at a time, so a walking context never has more outstanding than a
searching one.

============== =================================================================================
Kind           Lookup
============== =================================================================================
first          first step: all 16 count words and the symbol words up to the offset
step           later step: the base's four count words, the offset's mark word and symbols
mark           the mark words up to the offset's, and the four ``R`` words
sample         one word of the sampled suffix array
============== =================================================================================

The walk lives in the context's search store entry, in fields the finished search no longer needs,
so it is read once for a record and written back like a search step. The phase field takes a value
of its own, ``PHASE_WALK``.

=================== ================================================================================
Field               During a walk
=================== ================================================================================
``lo``              suffix array index ``j``, the sample number before a sample lookup, then the
                    position
``hi``              low bound of the interval being walked
``kind``            kind of the lookup outstanding
``children``        steps taken
``sub_base``        base of the next step
``sub_position``    occurrence within the interval
``popped``          rank of the position within the seed (0 to 7)
``position``        variant being walked (entry ``56 + position`` of the variant store)
``found``,          as the search left them, for the header and the position count
``occurrences``
=================== ================================================================================

The plan put ``j`` in the high bound's field and kept the low bound in its own. We swap the two,
because a walk lookup then takes exactly the low bound's path: the row, offset and symbol count
of its lookup, the rank plan's offset and the bound update's result are those of ``lo``, with no
choice in front of them. The kept bound is read only by the occurrence cursor and the located
header.

Every walk reads its interval from the variant store. A one-mismatch seed keeps its variants in
entries 56 to 63 of its child store, as the search already does, and a located exact seed writes
its interval there as entry 56 when it starts its walks. At the start of each interval ``hi``
takes the entry's low bound and the occurrence count clears. Each occurrence then starts at
``j = hi + sub_position``, formed by one adder. When the count reaches the interval's span the
walk moves to the next variant, or, after the last, ``lo`` holds ``hi + span``, the exact seed's
high bound, and the located finish begins.

Judging a walk record
~~~~~~~~~~~~~~~~~~~~~

A walk record's ranks are stored in the context's low rank store like any record's. A walk record
counts one base only, so candidate 6 is free and takes ``R``, and the top six bits of candidate 5,
which counts at most 30 mark bits, take the mark and code at the offset. The rank result carries
a walk bit from the intake, set from the context's rank plan, and the store's write data chooses
these fields by it.

When the step engine loads a walking context for its record, it judges the record from the stored
mark and code and the walk's kind, steps and base, and then runs the search's bound update once
(one candidate through the select, offset and sum stages) or not at all.

=========================== ================= ======================== ===============================
Record                      Rank taken        Added to it              Next
=========================== ================= ======================== ===============================
first or step, unmarked     base ``b``        ``C1[b]``                step, or mark after a separator
first, marked               ``R`` (slot 6)    marks below the offset   sample at ``s``
step, marked                none                                       mark at the same ``j``
mark, marked                ``R`` (slot 6)    marks below the offset   sample at ``s``
sample                      sample (slot 0)   steps                    position, next occurrence
=========================== ================= ======================== ===============================

The base of a first step is the low base of the code at the offset, and of a later step the base
kept from the previous code. The marks below the offset are the sum of candidates 4 and 5, a
seven-bit add in front of the stage register. A mark record that is unmarked, an unmarked step
with a code 20 to 31 that is not ``16 + c``, and a 16th step are index errors, which end the seed
with its index error header at once, since no other walk of the seed is outstanding.

The issue state forms a walk lookup from ``lo`` with a walk mask: the row is ``j div 64``, or for
a sample ``s`` itself, with ``s mod 4`` as the bank and ``s div 4`` across the group and the low
count mask bits; the count mask and count words follow the kind, and the symbol words run through
the offset. The offset's code slot, mark group and mark slot come from a 64-entry table and travel
in the rank plan's candidate field, which single-base steps leave unused.

Positions and the located finish
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sample record's sum is the position. The step engine writes it, with the variant's key read from
the variant store, into the lane's position store (16 contexts x 8 positions, one block RAM) at the
position's rank. After the last occurrence it reads the positions back in rank order, writes the
position records and then the located header. Each position has its own rank, so the records do not
depend on the order in which banks answer.

A walk record with an aborted word is dropped at the intake like any record, and marks its context
aborted. The context writes its aborted header and is freed once every record it is owed has
arrived, which for a walking context is at most the one walk record outstanding. No rule of the
walk is needed for aborts.

Return queues and the pick
~~~~~~~~~~~~~~~~~~~~~~~~~~

A context has at most two lookups outstanding, so a bank's reservations can never outnumber the 32
entries of its length queue, and ``room`` depends on the free words alone. Room needs space for two
records of 26 words, because two picks can follow one registered ``room`` flag (design review case
WS-2). The return queues keep the registered block RAM output before the merge, and the lane gives
them each bank's reserved words from a register of its own (``reserve_space``), so the room adder
has no bank decode in front of it.

The pick is that of the search: round robin over the banks whose queue is not empty, with credits
and room. Searching and walking contexts share the queues in the order their lookups were planned.

Rank unit
~~~~~~~~~

The low rank unit is built with ``WALK`` set and gains walk results from the same record. The
lane gives it the offset's code slot (``o mod 7``), mark word (``o div 12``) and the mask of mark
bits below the offset with the first word. The high rank unit is built without them.

=================== ============================================================================
Result              Content
=================== ============================================================================
``sample_rank``     ``R``, from words 4 to 7, valid for a first-step and a mark record
``rank[4]``,        the mark bits below the offset, counted in the popcounts of candidates 4
``rank[5]``         (bits 6:0 of each mark word) and 5 (bits 11:7), which single-base steps leave
                    unused. The lane adds both for the sample number
``offset_code``     ``{mark bit, code}`` at the offset, from the record's last symbol word and the
                    mark word that holds the offset
``rank[0]``         of a sample record, the sample, as count word 0 with zero auxiliary bits
=================== ============================================================================

A first form put ``R`` and the code into the candidate accumulators as well, and measured 1,032
LUT4 against 887 for this one.

Earlier forms
~~~~~~~~~~~~~

Release 1.1 walked occurrences in eight walk slots held in registers beside the contexts, with
lookup queues of 64 entries, and release 1.2 (revision 4) kept the slots in LUT RAM with a walk head
for each bank, a loader and a pick alternating between the heads. Both kept the slots as a second
machine beside the contexts, with their own store, issue path, counts of live walks and a limit on
the reservations held at a bank. Their figures stand beside this form's in the growth record.
