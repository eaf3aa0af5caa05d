Seeding accelerator specification
=================================

The accelerator takes batches of DNA reads from a host over gigabit Ethernet, cuts every read into
seeds, finds each seed in an FM-index of a reference and returns, in read order, a suffix array
interval for every seed. Seeds without an exact hit are searched again with one substitution
allowed. The index is held in four external 2M x 36 ZBT SRAMs. The device is an LFE5U-85F, speed
grade 8, in the CABGA756 package. The update image adds locate, which turns small intervals into
text positions from a sampled suffix array that every image loads.

The search follows the backward search of the FM-index as described in the reference paper on
FM-index filter pipelines for short read alignment (its background section on the FM-index and
backward search). We index pairs of bases, so one rank lookup advances two bases, and derive a
single-base secondary index from the same rows for odd leftovers.

The one-mismatch search splits each seed into two halves, one of which must match exactly, as the
one-mismatch filter of the same paper does (its method overview, on specialised filters). That
design searches in both directions over a bidirectional index. We search backward only and cover
its second case with the reverse complement of the seed, which the index holds because both strands
are in the text.

This document fixes the index format, the search and the results. Ports, frames and registers are
in the interface document, and unit boundaries in the microarchitecture notes.

Text
----

The reference is a set of sequences over A, C, G, T and N (any other letter is read as N). Every
sequence is split at runs of N into segments, and empty segments are dropped. The text is

* every forward segment in input order, each followed by a separator ``$``,
* then the reverse complement of the whole forward set in the same form: the segments of the last
  sequence first, each reverse-complemented and followed by ``$``.

The reverse strand of a segment is therefore itself a segment. The text length ``n`` is twice the
number of bases plus twice the number of segments. Symbols are ranked ``$ < A < C < G < T``.

Suffixes are sorted as plain strings: separators compare equal, the comparison continues with the
following symbols, and a suffix that is a proper prefix of another sorts first. Because the text
ends in ``$`` every suffix is distinct. ``SA[j]`` is the text position of the ``j``-th smallest
suffix.

For the symbols that precede a suffix the text is read cyclically, so position 0 is preceded by
``T[n-1]``, which is a separator.

Limits
~~~~~~

=========================== ======================= ============================================
Quantity                    Limit                   Outside the limit
=========================== ======================= ============================================
Bases per strand            8,000,000               the model refuses to build the index
Segments per strand         131,071                 the model refuses to build the index
Text length ``n``           16,262,144 (< 2^24)     follows from the two limits above
Seed length ``L``           14 to 32                register write ignored, error bit set
Stride                      1 to 255                register write ignored, error bit set
Read length                 0 to 255 bases          a read shorter than ``L`` has no seeds
Record budget ``B``         1 to 8, and at least 5  register write ignored, error bit set
                            while locate is set
Reads per batch             255                     the batch is dropped as malformed
=========================== ======================= ============================================

Symbol codes
------------

The pair BWT gives every suffix a 5-bit code for the two symbols before it, ``T[i-2]`` and
``T[i-1]`` with ``i = SA[j]`` read cyclically.

============ ============================================================================
Code         Meaning
============ ============================================================================
0 to 15      pair ``(a, b)`` of bases, code ``4a + b`` with A=0, C=1, G=2, T=3
16 to 19     separator followed by base ``c``, code ``16 + c``
20           the preceding symbol is a separator
31           padding beyond ``n`` and in unused slots of a row
============ ============================================================================

Code 20 marks the first suffix of every segment and the suffix at text position 0. The suffix at
position 1 is preceded by ``T[n-1] = $`` and ``T[0]``, so its code is ``16 + T[0]``. A pair that
touches a separator is never counted as a pair.

The last base of a code (``b`` for 0 to 15, ``c`` for 16 to 19, none for 20) is the single-base BWT.

Counts
~~~~~~

``Occ2(x, i)`` is the number of positions ``j < i`` with pair code ``x`` (0 to 15). ``Occ1(c, i)``
is the number of positions ``j < i`` whose last base is ``c``, so

``Occ1(c, i) = sum over f of Occ2(4f + c, i) + X(c, i)``

where ``X(c, i)`` counts code ``16 + c`` before ``i``.

``C1[c]`` is the number of suffixes that start with a separator or with a base below ``c``.
``C2[4a + b]`` is the number of suffixes whose first two symbols sort below ``(a, b)``. That
includes every suffix starting with ``a$``, which sorts below ``aA``.

A backward step that prepends the pair ``x`` to a pattern whose interval is ``[lo, hi)`` gives
``[C2[x] + Occ2(x, lo), C2[x] + Occ2(x, hi))``. A single-base step with base ``c`` gives
``[C1[c] + Occ1(c, lo), C1[c] + Occ1(c, hi))``. An interval is empty when ``lo >= hi``.

Rows
----

The BWT is cut into rows of 64 positions, ``floor(n / 64) + 1`` rows, so that the bound ``n``
has its own checkpoint even when 64 divides ``n``. Row ``r`` covers positions ``64r`` to
``64r + 63``. A row is 26 words of 36 bits.

========== =================================================================================
Word       Content
========== =================================================================================
0 to 15    count word ``k``: ``Occ2(k, 64r)`` in bits 23:0, auxiliary bits in 35:24
16 to 25   symbol words: code ``t`` of the row is word ``16 + t div 7``, bits
           ``5(t mod 7) + 4`` to ``5(t mod 7)``. Bit 35 is zero
========== =================================================================================

Codes 64 to 69 of the symbol words and every position at or beyond ``n`` hold code 31.

Auxiliary fields
~~~~~~~~~~~~~~~~

Each count word carries 12 auxiliary bits, ``aux(k)`` = word ``k`` bits 35:24. ``X(c)`` is the
separator correction ``X(c, 64r)`` (18 bits), ``R`` the sample rank and ``M`` the sample mark
vector of the row (below).

========================= ===================================================================
Count words               Auxiliary bits
========================= ===================================================================
``k = c`` (0 to 3)        ``X(c)`` bits 11:0
``k = 4 + c``             bits 5:0 hold ``X(c)`` bits 17:12, bits 11:6 hold ``R`` bits
                          ``6c + 5`` to ``6c``
``k = 8 + m`` (m = 0..4)  ``M`` bits ``12m + 11`` to ``12m``
``k = 13``                bits 3:0 hold ``M`` bits 63:60, bits 11:4 are zero
``k = 14, 15``            zero
========================= ===================================================================

``X(c)`` sits in count words 0 to 7 that end in base ``c``, so a single-base step, which reads the
four count words ending in ``c``, gets it without an extra word.

``M`` bit ``t`` is set when ``SA[64r + t]`` is a sampled text position. ``R`` is the number of
sampled positions among ``SA[0]`` to ``SA[64r - 1]``. Only locate reads them, but every image
loads them and the model checks them.

SRAM map
--------

Row ``r`` lives in bank ``r mod 4``, word ``w`` at address ``(r div 4) x 26 + w``.

The sample region starts at address ``0x194000`` in every bank. Sample ``s`` (in order of
increasing rank ``R + popcount``) is in bank ``s mod 4`` at ``0x194000 + s div 4``, bits 23:0
holding the text position and bits 35:24 zero. A text position is sampled when it is a multiple of
16 or the first position of a segment, so a walk back by single-base steps always reaches a sample
within 15 steps and never has to step across a separator.

Words that hold neither rows nor samples are not read and their content is undefined.

Capacity
~~~~~~~~

At the largest ``n`` the rows take ``(floor(16,262,144 / 64) + 1) x 26 = 6,606,522`` words, at most
``63,525 x 26 = 1,651,650`` per bank, below ``0x194000 = 1,654,784``. The samples number at most
``ceil(16,262,144 / 16) + 262,142 = 1,278,526``, at most 319,632 per bank, which ends below
``0x194000 + 319,632 = 1,974,416`` of 2,097,152. In total 7,885,048 of 8,388,608 words (94.0%)
are used. Two banks hold 4.19M words, so the index needs all four.

Pairs against triples
~~~~~~~~~~~~~~~~~~~~~

A triple index needs 85 codes (64 triples and 21 that touch a separator), so 7-bit codes, five to a
36-bit word. With 64-position rows a triple row has 64 count words and 13 symbol words, and the
index needs 19.6M words against 8.39M. With 256-position rows (64 + 52 = 116 words) the rows take
``(16,262,144 / 256 + 1) x 116 = 7,368,900`` words, and with 1,278,526 samples the total is
8,647,426, which does not fit. Without segment-start samples it would fit (8,385,284), but then a
locate walk from a segment start cannot reach a sample.

Bandwidth decides it as well. An exact triple step reads one count word and on average about 26
symbol words to advance three bases, about 9 words a base. An exact pair step reads one count word
and on average 4.5 symbol words per bound to advance two bases. The full-size model run measured
1.32 lookups and 7.97 words per exact pair step, about 4.0 words a base, and 1,184 words a read
(59M words a second at the rated 50,000 reads, 14% of the four banks at 70% efficiency). A
branching triple step also has ten candidates against seven. We use pairs.

Prefix table and C arrays
-------------------------

A 7-mer prefix table gives the starting interval of every search. Entry ``e`` holds the interval
``[lo, hi)`` of suffixes that start with the 7-mer ``P`` where
``e = sum over i of P[i] x 4^(6 - i)``, the first base most significant. A 7-mer absent from the
text has ``lo = hi``. The table has 16,384 entries of two 24-bit bounds. ``C2`` (16 entries) and
``C1`` (4 entries) are registers. The host loads all three.

Search
------

Seeds
~~~~~

Seeds start at 0, stride, 2 x stride and so on, while the seed fits in the read, so a read of
length ``len`` has ``floor((len - L) / stride) + 1`` seeds when ``len >= L`` and none otherwise. At
``L = 20``, stride 10 a 150-base read gives 14 seeds, and the largest legal read (255 bases,
``L = 14``, stride 1) gives 242. A seed that contains N is not searched and gets the status
ambiguous.

Step plans
~~~~~~~~~~

Every search runs over a pattern ``Q`` of length ``L`` from right to left. It starts with the
prefix table entry of ``Q[L-7..L-1]`` and then consumes regions. A region ``[s, e]`` is consumed
by pair steps on ``(Q[e-1], Q[e])``, ``(Q[e-3], Q[e-2])`` and so on, pair code
``4 Q[j-1] + Q[j]``, and, when its length ``e - s + 1`` is odd, one final single-base step on
``Q[s]``. A pair step never straddles two regions.

Let ``h = floor(L / 2)``, so for odd ``L`` the left half is the shorter one.

============ ================= ==================== ==================
Search       Pattern ``Q``     Exact region         Branching region
============ ================= ==================== ==================
exact        seed              ``[0, L-8]``         none
case A       seed              ``[h, L-8]``         ``[0, h-1]``
case B       ``rc(seed)``      ``[L-h, L-8]``       ``[0, L-h-1]``
============ ================= ==================== ==================

``rc(seed)[i]`` is the complement of ``seed[L-1-i]``. An exact region may be empty (``L = 14``
gives ``[7, 6]`` for case A). Both cases start from a table lookup of 7 exact bases, which is why
``L >= 14``. Case A finds substitutions at seed positions 0 to ``h - 1`` and case B at ``h`` to
``L - 1``, so every one-substitution variant is found exactly once.

The exact search stops as soon as the interval is empty. A seed whose exact interval is not empty
has status exact. A seed whose exact interval is empty has status none when mismatch search is off
or neither case finds a variant. Every exact region, including those of cases A and B, stops as
soon as its interval is empty, and that case then yields no variant.

In the branching region the unchanged path (the true path) continues with branching steps while
its interval is not empty. A branching pair step computes seven candidates from one row fetch: the
true pair, the three pairs with ``Q[j-1]`` changed and the three with ``Q[j]`` changed. A branching
single-base step computes four. Every substituted candidate with a non-empty interval becomes a
child, which finishes the rest of the branching region with exact steps on the same step
boundaries and stops when empty. A child that reaches ``Q[0]`` with a non-empty interval is a
variant. The true path of both cases is the unchanged seed or its reverse complement, whose
interval is already known to be empty, so it never yields a variant.

A variant is reported in the seed's coordinates. For case B, ``Q`` position ``j`` is seed position
``L - 1 - j``, and ``Q`` base ``b`` is seed base ``3 - b``. Its interval is that of the searched
pattern, so a case B interval belongs to the reverse complement of the variant, which has the same
number of occurrences because both strands are indexed.

Lookups
~~~~~~~

A step reads the row of each bound, ``lo div 64`` and ``hi div 64``. When both are in one row a
single lookup serves both bounds. A lookup reads only the words it needs, count words first in
ascending word order, then symbol words 16 upward.

===================== ==================================== ======================================
Step                  Count words                          Symbol words
===================== ==================================== ======================================
exact pair            ``x``                                ``ceil(o / 7)`` words, where ``o`` is
exact single          ``c``, ``4+c``, ``8+c``, ``12+c``    the largest offset (``bound mod 64``)
branching pair        the seven candidates                 of the bounds the lookup serves
branching single      all sixteen
===================== ==================================== ======================================

A rank computation for offset ``o`` adds the count words to the number of matching codes at row
positions ``0`` to ``o - 1``. For a pair candidate ``x`` a code matches when it equals ``x``. For a
single base ``c`` the count words are the four that end in ``c`` plus ``X(c)``, and a code matches
when it is ``4f + c`` or ``16 + c``.

Results
-------

A seed's result is one header record followed by at most ``B - 1`` variant records. Records are
72 bits.

Header record
~~~~~~~~~~~~~

========== ============= =========================================================================
Bits       Field         Content
========== ============= =========================================================================
23:0       lo            interval low bound (exact), number of variants found (one-mismatch),
                         otherwise 0
47:24      hi            interval high bound, exclusive (exact), otherwise 0
55:48      seed          seed index in the read
63:56      read          read index in the batch
66:64      status        0 exact, 1 one-mismatch, 2 none, 3 ambiguous, 4 aborted, 5 index error
69:67      following     number of records that follow for this seed, 0 to ``B - 1``
71:70      located       0 not located, 1 exact positions follow, 2 one-mismatch positions follow
========== ============= =========================================================================

A located one-mismatch header carries its number of positions in the ``hi`` field, and a located
exact header carries it as ``hi - lo``. Headers of any other kind have bits 71:70 zero.

Variant record
~~~~~~~~~~~~~~

========== ============= =========================================================================
Bits       Field         Content
========== ============= =========================================================================
23:0       lo            interval low bound of the searched pattern
47:24      hi            interval high bound, exclusive
52:48      position      seed position of the substitution
54:53      base          substituted base in the seed's orientation
55         case          0 for case A, 1 for case B
71:56      reserved      zero
========== ============= =========================================================================

The variants sent are those with the smallest key ``(case, position, base)``, in increasing key
order, so the output does not depend on the order in which they were found. The number found can
reach ``3L = 96`` and is reported in full in the header even when fewer are sent. With ``B = 1``
only the header is sent.


A read produces the records of its seeds in seed order, and reads leave in batch order. A read
with no seeds produces no record.

Locate
------

With locate enabled, a seed with at most eight occurrences returns the text positions of its
occurrences instead of its interval alone. Locate is bit 2 of CONTROL and is latched into each
batch with the other settings, and with it clear every output equals that of release 1.0.

Located seeds
~~~~~~~~~~~~~

An exact seed is located when ``hi - lo`` is 1 to 8. A one-mismatch seed is located when the
variants found, all of them and not only those that fit in the budget, have at most 8 occurrences
together, counting ``hi - lo`` of each. Every variant has at least one occurrence, so such a seed
has at most eight variants. Seeds with any other status are never located.

Eight positions of a one-mismatch seed need a header and four records, so locate needs a record
budget of at least 5. A register write that would leave locate set with ``B`` below 5 is refused
and counted as a refused write, whether it sets locate or lowers ``B``. Every seed with at most
eight occurrences is therefore located.

Walk
~~~~

The position of an occurrence is found by walking its suffix array index ``j`` back with
single-base steps ``j' = C1[c] + Occ1(c, j)`` until ``SA[j]`` is a sampled position, and then
reading the sample. At index ``j`` the row is ``j div 64`` and the offset ``o = j mod 64``. Every
test below is made on the row's words.

1. When ``M`` bit ``o`` is set, the position is marked. Its sample number is
   ``s = R + popcount(M bits o-1 to 0)``, and the walk ends with the position
   ``sample[s] + steps``, modulo 2^24, where ``steps`` is the number of steps taken.
2. Otherwise, when the walk reached ``j`` by a step on a code ``16 + c``, the walk ends with an
   index error.
3. Otherwise the code ``x`` at offset ``o`` decides the step. On the first step its last base is
   the step's base ``c``. On every later step ``c`` is the first base of the code met on the step
   before, and the last base of ``x`` is not checked. A code 0 to 15 is a pair, and the next step
   will take its first base. A code ``16 + c`` is a separator followed by ``c``. The step is legal
   and lands on a segment start, which must be marked. A code 20 to 31 ends the walk with an index
   error.
4. A walk that has taken 15 steps and is still unmarked ends with an index error, so no walk takes
   a sixteenth step.

The mark is tested before the code because a segment start has code 20 and is marked. Text
positions that are multiples of 16 and every segment start are sampled, so a walk over the index
that was loaded ends within 15 steps and never steps across a separator.

Walk lookups
~~~~~~~~~~~~

A walk reads one row at a time, with the same lookups and record rules as a search.

=================== =============================================== ===========================
Lookup              Count words                                     Symbol words
=================== =============================================== ===========================
first step          all sixteen                                     ``floor(o / 7) + 1``
later step          ``c``, ``4 + c``, ``8 + c``, ``12 + c`` and the ``floor(o / 7) + 1``
                    mark word ``8 + o div 12``
mark                ``4`` to ``7`` and ``8`` to ``8 + o div 12``    none
sample              one word at ``0x194000 + s div 4`` in bank
                    ``s mod 4``, returned as count word 0
=================== =============================================== ===========================

Symbol words run through the code at the offset. A sample number beyond the loaded samples can
only come from a damaged index, and what that lookup returns is undefined.

The first step reads every count word, so it has ``R`` and the whole mark vector and goes to the
sample straight away when its position is marked. A later step that finds its position marked
reads the mark lookup of the same row before the sample. After a step on a code ``16 + c`` the
next lookup is the mark lookup, since the walk needs no code there. A marked first position costs
two lookups. A walk of ``k`` steps costs ``k + 3``, or ``k + 2`` when its last step was on a code
``16 + c``.

Results of a located seed
~~~~~~~~~~~~~~~~~~~~~~~~~

A located seed returns a header and its position records, whose number is in ``following``. The
header keeps the status, ``lo`` and ``hi`` of the seed as above, except that a located
one-mismatch header carries the number of positions in ``hi``. Bits 71:70 give the record format.

An exact seed's record holds three positions, in bits 23:0, 47:24 and 71:48, so ``following`` is
``ceil((hi - lo) / 3)``. A one-mismatch seed's record holds two positions, each with the key of
its variant, so ``following`` is ``ceil(positions / 2)``.

========== ============= =========================================================================
Bits       Field         Content of a one-mismatch position record
========== ============= =========================================================================
23:0       position      first position
28:24      position      seed position of its variant's substitution
30:29      base          substituted base, in the seed's orientation
31         case          0 for case A, 1 for case B
63:32      second        second position with its key, laid out as bits 31:0
71:64      reserved      zero
========== ============= =========================================================================

Fields of the last record that hold no position are zero. A zero field is not a position, which
the host tells from the number of positions in the header.

Positions of an exact seed follow suffix array order, from ``SA[lo]`` to ``SA[hi - 1]``. Those of
a one-mismatch seed follow the variants in key order ``(case, position, base)``, and within a
variant suffix array order. The output therefore does not depend on which walk ends first.

A position is the text position of the first base of the searched pattern. For an exact seed and
a case A variant the pattern is the seed or the variant itself. For case B it is the reverse
complement of the variant, which starts at ``p``. Because the reverse half of the text is the
reverse complement of the forward half moved by one separator, the variant itself starts at
``n - 1 - p - L`` on the other strand. The host maps a text position to its sequence and strand
with the segment table it built with the index.

A walk that ends with an index error ends its seed, and the seed's later walks do not run. The
header then has status index error, zero ``lo``, ``hi``, ``following`` and bits 71:70, and the seed
is counted in INDEX_ERRORS. A seed that received any aborted record during its search or its walks
ends as aborted instead.

Rate with locate
~~~~~~~~~~~~~~~~

The figures below were measured by the full-size model run at the rated point (``L = 20``,
stride 10, ``B = 5``, mismatch search and locate on, 100,330 reads), as kept in the full-size
model run record.

==================================== ==============================================
Figure                               Measured
==================================== ==============================================
located seeds                        78.7% of seeds exact, 15.8% one-mismatch
located occurrences a read           20.9
walk steps                           7.49 on average, 15 at most
lookups and words a walk             10.4 and 102.4
words a read for walks               2,142
words a read in all                  3,326
records a read                       29.2
==================================== ==============================================

At 50,000 reads a second the banks carry 166M words a second, 39.6% of the four banks at 70%
efficiency, and each lane takes about 830 words a read against the 2,000 core cycles it has.

Walk model
~~~~~~~~~~

In the revision 5 lane a context walks its own seed's occurrences one at a time, each walk lookup
an ordinary lookup on the context's own queue entry and return space. We checked this in Murphi
(``formal/walk_order.m``, run by ``make model``) before the RTL, with two contexts, two banks,
three seeds and one bank reset. A walk there is a first step, at most one later step, a mark
lookup and a sample, and the step after the later step stands for the 16th, so it ends the walk
with an index error. The model checks that every record is taken by the context and seed that
issued it, that a located seed gets exactly its own positions at their ranks, that no lookup is
passed over twice, that no word arrives without reserved space, and that every seed can end.

Each rule below was shown necessary by a copy of the model without it, which fails. The lane
must keep every one:

* Each bank's lookup queue holds two entries for every context (32), so a lookup formed at the
  intake always finds its entry. With one entry a context, the intake waits on a full queue
  whose head waits for return room that the waiting record holds, and the lane deadlocks.
* The pick takes queue heads only and serves the banks by round robin, so a lookup is never
  overtaken in its own queue and a ready bank waits for at most one pick of each other bank.
  Searches and walks therefore never starve each other.
* A lookup reserves the words of its own record at the pick, and a first step at offset 63 has
  26, one more than any search record. ``ROOM_WORDS`` is 52, two first steps, because two picks
  can follow one registered room flag.
* A record frees its whole reservation when it leaves, also as a one-word aborted record.
* An aborted record of any kind marks its seed aborted and is never judged as ranks, and the
  context is freed only when it is owed no record.
* The located finish starts after the last walk's last record has been judged.
* The walk index ``j`` is held apart from ``lo``, because the next occurrence is ``lo + rank``.

The model leaves out the bank ports' inner stages, link credits, core resets and stray words,
which the lookup order model checks, as well as one-mismatch variants and the values of ranks and
positions. With three contexts it did not finish within ten minutes. Every counterexample is a
directed case for the lane testbench, listed in the walk model run record.

Modes
-----

In load mode the lanes are idle and the bank controllers accept writes from the host. In search
mode batches are searched and SRAM, prefix table and C array writes are refused. A mode change
takes effect only when the engine is drained (no batch buffered, no read in flight) and every
load write has retired. Search mode is refused while the sticky status index incomplete is set.

Index incomplete is set at power-up, by every core reset (which also returns the registers and
the C arrays to their reset values, except the last data read in PHY_MDIO) and by any reset of an sram domain during load mode. It is cleared by writing the load complete register in load mode, and the write waits until every load write has retired.

Resets
------

Every clock domain (rx, tx, core, and one per SRAM bank) has its own reset, asserted
asynchronously and released synchronously. A soft reset of rx or tx is the exception. It asserts
on an edge of its own clock, so a frame crossing's committed and released counts step whole or
not at all. Its sources are the board reset, the lock of the PLL
that drives it, the loss of RXC for rx, and its soft reset bit. A crossing refuses transfers on
both sides while either side is in reset, and empties itself. The two frame crossings of the host
port are the exception. Only a core reset empties them, and a reset of their rx or tx side alone
ends the frame that side is working on and keeps every committed frame.

============ ==================================================================================
Reset        Effect
============ ==================================================================================
rx           The frame being received is lost, and no FCS error is counted for it. The
             receiver takes the next frame only where RX_DV rises. Frames already committed to
             the receive crossing are kept and read after the reset. The host resends what was
             lost after its timeout.
tx           The frame on the wire is cut and fails its FCS at the host. Committed frames in
             the transmit crossing are kept, and the frame that was cut is sent again whole
             after the reset.
core         Lanes, buffers, links, the replay ring, the registers and the link state are
             cleared, except the last data read in PHY_MDIO. Every bank's crossings and
             controller queue are reset with core, so no record read before the reset returns
             after it. A frame on the wire is cut and fails its FCS at the host, and the new
             link's status frame follows as soon as the reset is released. A management frame
             in progress is finished. The host must restart the link at sequence 0. The link
             number grows by one, so frames in flight across the reset are dropped. SRAM
             contents and the prefix table are kept, and index incomplete is set.
sram bank    Lookups in flight to that bank end. Both sides of the bank's crossings and the
             controller's queue and read pipeline are reset together, so no read of the old
             side returns. The bank port answers every lookup it had taken with an aborted
             record, in order, completing a record it had started with aborted words. Every
             seed that gets an aborted record ends as aborted, and its context stays allocated
             until every record it is owed has arrived, the records of every walk it started
             included. Lookups still in the bank port's
             buffers go to the SRAM after the bank reopens and return normal data. In load
             mode a soft reset waits for the write data phase in progress, and index
             incomplete is set.
============ ==================================================================================

Results stay in read order across every reset except core.
