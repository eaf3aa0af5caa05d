Verification
============

The top-level testbench checks the device only at its pins, against the interface document and
the C++ model. A host model written in C++ drives RGMII, loads the index, sends batches under the
link protocol and compares every result record with the model's expected records, in read order.
Four SRAM models and a flash model sit on the device's pins, and the ECP5 primitive models make
the core, tx and SRAM clocks from a 25 MHz ``clk25`` that the testbench drives.

Testbench
---------

``tb/top/seedacc_tb.sv`` instantiates ``seedacc_top`` and is built by Verilator with ``--timing``.
The host model is called through DPI once per receive clock cycle and once per transmit cycle.

* Receive. The receive clock runs at 125 MHz with an offset that sweeps between -100 and +100 ppm
  every 50 us, so the receive crossing sees the PHY both faster and slower than the local clocks.
  Data is launched a quarter period ahead of each edge, as a PHY in RGMII-ID mode centres it.
* Transmit. Data is sampled 2 ns after each edge of ``rgmii_txc``, as the PHY's internal delay
  does.
* SRAM. Each bank has a ``zbt_sram`` model, an assumed 2M x 36 pipelined ZBT part with a read
  latency of two clocks and assumed 200 MHz figures (clock to output 3.0 ns, setup 1.4 ns, hold
  0.4 ns). It checks setup, hold and reads of words never written. The pad and trace delays of
  the SRAM timing budget sit between the pins and each model (3.24 ns on the clock, 3.54 ns on
  address, control and write data, 1.60 ns on read data, all assumed), so the device's capture
  phase meets the data where the board would deliver it. The write data reaches the model only
  in its write data phase, because the pins do not show which end drives. The model's own
  contention check is off here, since the simulator resolves the shared data net a step late and
  reports contention that is not there. The bank testbench keeps that check.
* Flash. ``spi_flash`` is an assumed 16 MB SPI NOR part (identification EF 40 18, assumed) in SPI
  mode 0 with shortened busy times. Its clock is taken from the ``USRMCLK`` model inside the host
  port.
* Resets. The testbench reports every domain reset to the host model and times the first SRAM
  access after each bank reset. In a scenario with the line ``timed_release`` it also holds every
  reset after power-up and picks the moment of its release (see Timed resets below).

The host model (``tb/top/host.cpp``) keeps a window of six sequenced frames, copies the device's
link number into every frame and restarts its side of the link when the number changes, or when
a status frame carries the restart flag with an expected number other than its own. It goes
back to the oldest unconfirmed frame when a status frame shows it dropped, or after 60 us. It
sets the replay timeout to 20,000 core cycles so that a lost result frame is replayed within
200 us. The rate runs keep the reset value of 5 ms, above their 2 ms acknowledgement delay.

The host acknowledges a result frame only once the scenario's acknowledgement delay
(``ack_delay_us``, 0 unless set, 2 ms in the rate runs) has passed since the frame arrived in
order. In every step in which frames fall due it sends one acknowledgement that covers all of
them. Three other messages carry an acknowledgement, and they obey the same limit:

* the resend request sent when a result frame arrives ahead of the one expected,
* the resend request sent while a batch is taken and no result has come for 500 us,
* the acknowledgement that answers a duplicate frame.

The second request waits until the host owes no acknowledgement, and its 500 us count from the
last frame that fell due. While the host still holds frames to acknowledge, the device may be
waiting for room in its replay ring, and a request would replay the whole ring to no purpose.

Each carries the newest number whose delay is up, which never falls below a number already sent
on the link. A resend request therefore also asks again for frames the host holds but has not yet
acknowledged, and these come back as duplicates. While a scenario holds acknowledgements
(``hold_acks``) no frame falls due, so every message repeats the number reached before the hold.
A scenario can also acknowledge only every n-th new result frame (``ack_every``), or send one
acknowledgement of a given number at once (``acknowledge``), which overtakes those held.

At the end of every run the host prints the messages of each kind and how many of them covered a
frame before its delay was up. A message is judged as it leaves the host, against the arrival of
the newest frame that it acknowledges for the first time. For example::

    acknowledgements: delay 2000 us, ack 2079 sent 0 early, duplicate_ack 0 sent 0 early, gap_resend 0 sent 0 early, idle_resend 1 sent 0 early, 0 lowered

An acknowledgement below one already sent fails the run in every scenario. ``top-full`` and
``top-full-locate`` also fail when this line is missing or not in this form, gives a delay other
than 2,000 us, or counts an early or lowered acknowledgement.

The host keeps its own copy of the registers that its writes leave, with the refusal rules of the
register map. It therefore knows which writes the device refuses, a ``locate 1`` while ``B`` is
below 5 and a ``B`` below 5 while locate is set among them, and expects the refused field of
ERRORS to count exactly those since the last core reset. A script's ``mismatch`` and ``locate``
lines both become CONTROL writes that keep the mode and the other enable. When the host itself
changes ``B`` and locate for a batch, it raises ``B`` before it sets locate and clears locate
before it lowers ``B``, so it never causes a refusal of its own.

Index load
~~~~~~~~~~

Small cases load the whole index through commands: SRAM write commands for the row words and the
sample words of all four banks, prefix write commands for the 16,384 entries, one register write
command for C2 and C1, REPLAY_TIMEOUT, LOAD_COMPLETE and the mode write to search. The other cases
preload the bank images into the SRAM models (``+sramN_image``) and still load the prefix table
and the C arrays by command, since the device has no other path to them. Once every load command
is taken the testbench compares each row word and each sample word in the SRAM models with the
case image, which tells a load fault from a search fault.

Cases
~~~~~

Every case is generated by the model under ``build/verify/cases``. A case directory holds
``index/`` (bank images, prefix table, ``params.txt``), ``script.txt`` and ``expected.txt``.

============ ================================================================================
Case         Content
============ ================================================================================
small        4,000 bases per strand in two sequences, 24 reads of 150 bases in 4 batches
many         same reference, 144 reads in 12 batches
largest      same reference, 6 reads of 255 bases at ``L = 14``, stride 1, ``B = 8``
latching     three scripts in a row (``L`` = 20, 17 and 21, mismatch off in the second) with three
             refused writes between the first two
n64          one segment of 4,063 bases ending in 32 T, so ``n = 8,128 = 127 x 64``, with reads
             that end in the T run and so have intervals that end at ``n``
full         the reference of the full-size model run, 8,000,000 bases per strand in 24
             sequences, 10,000 reads of 150 bases at ``L = 20``, stride 10, mismatch on, 19 reads a
             batch
full_locate  the same index and reads at ``B = 5`` with locate set
locate_*     one small reference with planted features and a script for each locate scenario
             (see Locate cases below)
replay_one   the small reference at ``L = 14``, stride 1, ``B = 1``, mismatch off, which gives one
             record a seed: a batch of a 90-base read, 200 N and 120 N (371 records, three frames),
             then one of 200 N, 120 N and a 150-base read (431 records, three frames)
replay_write the same settings, one batch of four 150-base reads (548 records, four frames)
replay_zero  the same settings, one batch of a 60-base read, 255 N and 255 N (531 records, four
             frames)
============ ================================================================================

Locate cases
~~~~~~~~~~~~

``tb/top/locate_reference.py`` writes one reference and a script for each locate case from a
fixed seed (31). The reference has 4,205 bases per strand in three sequences and 8 segments, so
``n`` is 8,426. It is built so that the model's output must contain each case below.

* The first sequence starts with a segment of 400 bases at text position 0, followed by five
  short segments after runs of N. Their text positions (401, 463, 539, 630 and 678) are not
  multiples of 16.
* Three random 20-mers are placed 3, 8 and 9 times on the forward strand between fresh flanks.
  Their reverse complements are absent, so they occur exactly that often counting both strands.
* Four random 20-mers that the text does not hold get one-substitution variants placed in the
  text: eight variants of one occurrence each at seed positions 1, 4, 6, 9, 10, 13, 16 and 19,
  variants of 2 and 1 occurrences, variants of 3 and 3, and five variants of 2 occurrences each.
  Positions below 10 are found by case A and the others by case B.

The generator counts every 20-mer of both strands itself and stops if any planted count or
variant set differs from its plan. After the model has run, ``locate_reference.py check`` reads
the case's ``script.txt``, ``seeds.txt`` and ``expected.txt`` and fails unless the features of
the case are there, so an input that stops showing them fails the case build.

================== =================================================================================
Case               Features the model's output must show
================== =================================================================================
locate_exact       located exact seeds of 1, 3 and 8 occurrences with that many positions, and an
                   exact seed of 9 occurrences that is not located
locate_variants    at ``B = 5`` and at ``B = 8``, a located one-mismatch seed of eight one-occurrence
                   variants of both cases, and located one-mismatch seeds of two or more variants
                   with an odd (3) and an even (6) number of positions
locate_refused     a refused ``locate 1`` at ``B = 4`` and a refused ``budget 4`` with locate set, and
                   in every batch the latched settings, located seeds only with locate set and an
                   unlocated seed with ``B - 1`` variant records
locate_walks       a walk of 15 steps, a walk that ends at a sample ``p - k`` that is not a multiple
                   of 16 (a segment start), and an occurrence at text position 1
locate_bank_reset  at least 40 walks in each of its 8 batches
locate_switch      locate switched at least three times between batches, and located seeds exactly
                   in the batches with locate set
locate_index_error a seed that ends with an index error beside located seeds, and walk errors
                   both at the 15-step limit and before it, on an index whose sample marks are
                   cleared in every third row after it is built
locate_clear       no locate line and no located seed
================== =================================================================================

For ``locate_clear`` the output of release 1.0 is kept in
``tests/cases/top/locate_clear_release_1_0.txt``, so the case needs no history and builds in a
shallow clone. Its first line names the commit it was made from, and every line after it must be
byte for byte the current model's ``expected.txt``, or the case build fails. ``make
locate-clear-release`` rewrites the file. It checks out b42148a in a worktree under the build
folder, builds that commit's model with its own make rule, builds its own index of the same
reference and runs the same script. Only this target needs the commit in the clone.


Timed resets
~~~~~~~~~~~~

Each reset starts as a soft reset through SOFT_RESET, so the host model knows that it asked for
it. ``tb/top/reset_release.sv`` then holds the stage register of the domain's ``reset_sync`` at
zero, which keeps the reset asserted after the soft pulse has ended, and releases the register
when the condition below is met. The cell then releases the reset on its third edge, as after
any other source. Every design name that these checks probe is in ``tb/top/reset_probes.svh``,
so a restructured unit needs changes in that file only.

======== ===================================== =================================================
Reset    Held until                            Checked after the release
======== ===================================== =================================================
tx       the transmit crossing shows a         in the first tx cycle the frame is offered and
         committed frame to its tx side        the MAC leaves IDLE at its end, then the frame
                                               leaves whole with TX_EN high throughout
core     a frame starts on the receive pins    the frame's first byte is offered to the receive
         for which a release can be placed     crossing in the first rx cycle its rx side is
         (below)                               open, then the fate of the frame
sram b   a lookup is offered to bank b's       the lookup is taken in the first core cycle the
         lookup crossing, or for 5 us          crossing is open
======== ===================================== =================================================

The receive crossing's rx side opens on the third rx edge after ``core_rst_n`` rises, and
``core_rst_n`` rises on the third core edge after the stage register is released. The first byte
of a frame reaches the crossing a fixed number of rx edges after RX_DV rises (15 in the current
RTL, measured on the first frame of the run). At every frame start during the hold the
testbench looks for the core edge after which a release opens the crossing exactly in the cycle
of that byte, with 0.5 ns kept clear of every predicted edge. If no core edge fits, the frame is
let go and the next one is tried.

A frame that reaches the core after a core reset with the link number from before it must be
dropped, at the crossing or by the frame handler. A frame with the new number is left to the
sequence rules and the batch comparison. At the end of a timed scenario every held reset must
have had its first-cycle check, and at least one reset must have been held.

Reset assertion on the own clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A soft reset of rx or tx must assert ``rx_rst_n`` or ``tx_rst_n`` on a rising edge of
``rx_clk`` or ``tx_clk``, because the frame crossings step their committed and released counts on
that edge and an assertion between edges can split a count. Simulation cannot show the split,
since it needs the reset inside the setup and hold window of one edge, so ``tb/top/reset_edges.sv``
checks the cause instead. In every scenario, every fall of ``rx_rst_n`` while RXC runs (an edge
within the last 16 ns) with neither the board reset nor an RXC loss present must come in the same
time step as a rising edge of ``rx_clk``. Every fall of ``tx_rst_n`` while PLL B is locked and the
board reset is released must come with a rising edge of ``tx_clk``. The check counts the falls it
has checked and the soft resets of each side seen at ``clock_reset``, and a run that requested a
soft reset of a side and checked no fall there fails.

The ECP5 model gives ``core_clk`` and ``tx_clk`` edges that coincide every 40 ns, so a fall
that follows a ``core_clk`` register lands on a ``tx_clk`` edge once in four resets and passes.
The ``side_resets`` scenario therefore sends five resets of each side.

Checks
------

Each check counts once in the final line ``N passed, M failed``, and the run exits non-zero on any
failure.

* Every batch. Records are parsed seed by seed (header, then ``following`` records) and compared
  with the model's records bit for bit. Frames must follow the batch order, hold 160 records except
  the last of a batch, and a batch without records must give one empty frame.
* Record layout. Every seed's records are also checked from its header fields alone, whether or
  not they match the model. ``following`` must not exceed ``B - 1`` of the batch. A header with
  bits 71:70 at 1 must be exact with ``hi - lo`` of 1 to 8 and ``ceil((hi - lo) / 3)`` records, and
  one at 2 must be one-mismatch with ``hi`` positions (1 to 8, at least the variants found) in
  ``ceil(hi / 2)`` records. Positions must lie below ``n`` and be distinct for an exact seed, the
  keys of a one-mismatch seed's positions must follow key order and name exactly ``lo`` variants,
  and every field after the last position must be zero. Headers of other kinds must have bits
  71:70 clear, and with locate set an exact seed of at most 8 occurrences, or a one-mismatch seed
  whose variants all fit in its records with at most 8 occurrences, must be located. The check
  counts once for the whole run.
* Aborted seeds. Only where the scenario resets an SRAM bank, a seed may end as one aborted header
  (status 4, no following record, zero bounds). SEEDS_ABORTED must equal the aborted headers seen.
* Registers. ID (0x5EED0107), STATUS at reset (0x00000006), STATUS after LOAD_COMPLETE, and at the
  end READS_DONE, SEEDS_ABORTED, INDEX_ERRORS against the index-error headers received, and the
  FCS, malformed and refused fields of ERRORS against the host's own counts. Scenarios with
  ``check_registers`` also read ID, CONTROL, RECORD_BUDGET, SEED_LENGTH and STRIDE at the end,
  which must hold what the host's writes left, refused writes included.
* RXC loss. STATUS bit 5 may be set in a read only after the scenario has stopped RXC. In
  ``resets`` exactly one STATUS read must see it for the one stop, and a read after the traffic
  must see it clear. The first STATUS read after the stop is the host's own read after the load,
  because the stop acts at once while commands wait their turn behind the batches.
* Link. The first link number after power-up is 0, a new number appears only after a core reset,
  status frames are never more than 1.1 ms apart, the device never expects a sequence number that
  was not sent, and the batch limit never falls.
* Frames from the device. A bad FCS or TX_ER is allowed once per tx or core reset, the
  inter-frame gap is at least 12 bytes and every frame is at least 64 bytes.
* Assertions. No ``$error`` report from the design's own assertions or from the models.
  ``frame_fifo`` reports a transfer taken at a port while the side behind it is in reset, and ``tb/top/return_crossing_check.sv`` does the same for each bank's return
  crossing. A ``frame_fifo`` side keeps its committed frames through a reset of the other side
  alone, so that reset is not counted against it.
* Models. No SRAM protocol error and no flash error. The flash identification read through a
  flash transfer command must return the assumed identification.
* Reset assertion. Every rx and tx reset while its clock runs asserts on a rising edge of that
  clock (see Reset assertion on the own clock above).
* Replay timer. A scenario can time the device's time-out resends (``resend_after`` and
  ``resend_within``). The host marks the timer's restarts as it sees them: the first result frame
  sent while no other was unacknowledged, the end of a resend, an acknowledgement that moves the
  acknowledged number on, and a REPLAY_TIMEOUT write. The device ends a frame as its last byte
  enters the transmit crossing, which is about when the frame starts on the wire, so times are
  taken at the wire start of a frame. The first resend after the named mark must start the given
  time after it, no more than 2 us early, and no later than that time plus the copy of the first
  resent frame into the crossing (one byte a core cycle, up to 15.3 us) and 5 us for the host
  frame that set the mark. ``resend_within`` has no lower bound. The resend must run from the
  oldest unacknowledged frame through the newest frame sent, in order. ``expect_quiet`` fails
  when any result frame arrives in the given time, and ``check_resent`` requires at least one
  duplicate frame and a RESENT count no lower than the duplicates received.
* Time. A scenario that does not finish within its simulated time limit fails, naming the step it
  was in.

Scenarios
---------

Scenario files are in ``tests/cases/top``. A fault names the n-th frame of a kind sent by the host
or received from the device.

========================== ============ ================================================================
Scenario                   Case         What it does
========================== ============ ================================================================
basic                      small        load by commands, four batches, an MDIO read, counters at the
                                        end
largest_read               largest      242 seeds a read, up to 1,936 records, result frames cut at 160
register_between_batches   latching     register writes sent right behind buffered batches, odd ``L``
n_multiple_of_64           n64          load by commands, intervals ending at ``n``
link_faults                many         dropped batch, bad FCS on a batch and a command, RX_ER, a batch
                                        truncated to 20 bytes, a dropped acknowledgement, a dropped and
                                        a corrupted result frame, a dropped status frame,
                                        acknowledgements held over two batches, idle gaps
resets                     many         rx reset with a frame sent on the first edge after it ends,
                                        sram1 reset, tx reset, RXC stopped for 2 us, sram3 reset, all in
                                        mid-traffic, then STATUS bit 5 read once set and once clear
core_reset                 many         core reset in mid-traffic, link restart and resend of every
                                        batch not answered
mode_write_waits           largest      acknowledgements held until the replay ring is full, then a mode
                                        change to load and back, which must wait and show STATUS bit 3
                                        until the released acknowledgements let the engine drain
lost_status                many         every status frame ignored for 1.2 ms from the first batch
load_reset                 small        sram2 reset in the middle of the load: index incomplete must be
                                        set, a mode write to search refused, then a full reload
tx_reset_first_cycle       many         two tx resets in mid-traffic, each released with a committed
                                        frame waiting for the tx side
core_reset_first_cycle     many         core reset in mid-traffic, released so that a frame's first
                                        byte falls in the first open cycle of the receive crossing
bank_reset_first_cycle     many         resets of sram0 to sram3 in turn in mid-traffic, each held for a
                                        lookup waiting at the bank's lookup crossing
side_resets                many         five rx and five tx soft resets in turn in mid-traffic, one
                                        before each of batches 1 to 10
replay_timeout_one         replay_one   REPLAY_TIMEOUT = 1, a batch acknowledged at once, then a batch
                                        whose frames the host acknowledges only every third frame.
                                        The run ends only if new frames still leave between resends
replay_timeout_write       replay_write REPLAY_TIMEOUT = 30,000 and four result frames held
                                        unacknowledged. A write of 10,000 while the timer runs, the
                                        resend 300 us after the first frame and the next 100 us after
                                        its end, an acknowledgement of frame 0 and the resend 100 us
                                        after it. Then 20 us later a write of 0, 300 us without a
                                        frame, and a write of 10,000, after which frames 1 to 3 must
                                        be resent within 100 us
replay_timeout_zero        replay_zero  REPLAY_TIMEOUT = 10,000 and four result frames held
                                        unacknowledged. The resend 100 us after the first frame,
                                        then 10 us after its end a write of 0 and 10 us later one of
                                        30,000. No frame may arrive for 290 us once the second
                                        write is taken, which covers the old count's expiry about
                                        80 us after it, and every frame must then be resent 300 us
                                        after the write
full_rate                  full         rate run with acknowledgements 2 ms late
========================== ============ ================================================================

The locate scenarios each run on the case of the same name, with ``L = 20`` and stride 10, and end
by reading the counters and the settings registers.

==================== ===========================================================================
Scenario             What it does
==================== ===========================================================================
locate_exact         load by commands, samples included; two batches at ``B = 5`` and ``B = 8``
                     of exact seeds with 1, 3, 8 and 9 occurrences
locate_variants      two batches at ``B = 5`` and ``B = 8`` of one-mismatch seeds with 8, 3, 6 and
                     10 occurrences, and reads with one substitution
locate_refused       ``locate 1`` refused at ``B = 4``, then ``budget 5`` and ``locate 1``
                     accepted, then ``budget 4`` refused, with the same three reads in a batch
                     after each step; ERRORS must count two refused writes, and RECORD_BUDGET
                     and CONTROL must read 5 and 0x7 at the end
locate_walks         load by commands; a read from text position 1 (walks of 1 and 15 steps) and
                     20-base reads at the short segments' starts, one base after them and as far
                     after them as a walk can start and still end at the start
locate_bank_reset    8 batches of five 150-base reads and one seed of 8 occurrences, with sram1
                     reset before batch 2 and sram2 before batch 5 while walks run
locate_switch        the same five reads in five batches, locate clear, set, clear, set at
                     ``B = 8``, then clear at ``B = 4``
locate_index_error   three batches of 150-base reads and the reads of locate_walks on the damaged
                     index, 79 of 201 seeds end in an index error
locate_clear         three batches without locate at ``B = 4``, ``B = 8`` and with mismatch off,
                     whose expected output equals that of release 1.0
full_locate_rate     the full_locate case, rate run with acknowledgements 2 ms late
==================== ===========================================================================

``make gate-test`` runs one more scenario, ``tests/cases/gate/resets.scn``, on this testbench
and on the synthesized netlist. On a case of six batches of four reads it writes soft resets of
rx, tx, core and sram1 to SOFT_RESET, each behind a batch, and stops RXC for 2 us. It has no
timed release, so it runs in the netlist as well. The release notes describe it.

The review cases map onto these runs as follows.

===================================== ===========================================================
Review case                           Check that shows it
===================================== ===========================================================
largest read (plan P1, spec S3)       largest_read, every record equal and frames of 160
one-side resets (P2)                  resets and core_reset, every batch equal to the model
stale lookup after a bank reset (P3)  resets, aborted headers only, SEEDS_ABORTED equal
reset during load (P4)                load_reset, STATUS bits and the refused mode write
register write latching (P5)          register_between_batches, every batch equal
``n`` a multiple of 64 (P6)           n_multiple_of_64, seeds ending in the T run
odd seed length (P9)                  register_between_batches at ``L`` = 17 and 21
R1, abort with two banks outstanding  resets (two bank resets under load); the two-bank case
                                      cannot be forced from the pins
R2, receive commit count              resets and link_faults, each batch executed exactly once
R3, lost status frame                 lost_status, the run completes on the periodic status
R4, flash update guard                not checked at the top level, see below
R5, mode write waits                  mode_write_waits, STATUS bit 3 while waiting, both STATUS
                                      reads after it and every batch
DL-1, walk onto a segment start       locate_walks, walks through a code ``16 + c`` onto the
                                      segment starts at 401 to 678 and onto position 0
DL-2, unused position fields          locate_variants at ``B = 8`` (3 and 6 positions), and the
                                      record layout check of every seed
DL-3, ``B`` below 5 with locate       locate_refused, both refusals counted in ERRORS and
                                      RECORD_BUDGET read back; locate_variants, eight positions
                                      at ``B = 5``; full_locate_rate at ``B = 5``
===================================== ===========================================================

Host model without the RTL
--------------------------

``tb/top/link_device.cpp`` is a device written from the interface document: link protocol,
registers (STATUS bit 5, CONTROL bit 2 and the locate refusals included), load windows, a batch
buffer of 8, a 36 KB replay ring and a search by the C++ model, with locate, over whatever the
host loaded. Its replay timer runs while a sent frame waits for its acknowledgement. It restarts on
the first such frame, on an acknowledgement that moves on and at the end of a resend, and it is
loaded with REPLAY_TIMEOUT at each restart. A write of 0 stops it at once, and a write of any
other value starts a stopped timer. A new frame that waits goes ahead of a time-out resend, while
a resend that the host asks for goes first. ``make top-host-test`` runs the host model against it
in every scenario, and then against thirteen devices with a planted fault, each of which must fail:
a flipped record bit, two reads swapped, result frames cut at 100 records, an aborted seed
without a reset, register values applied at processing time instead of when the batch was taken,
a mode change that waits without showing it in STATUS, locate refusals left out of ERRORS, an
INDEX_ERRORS count one too high, a position in an unused field of a located seed's last record,
the golden image's ID with CONTROL bit 2 ignored, a REPLAY_TIMEOUT write that leaves a stopped
timer stopped, time-out resends that go ahead of new frames, and a timer that a write of 0 leaves
counting, so that it fires on its old count once a new value is written. The last seven must fail
on the check they are aimed at (the refused field, INDEX_ERRORS, the record layout, ID, the resend
within 100 us of the write in ``replay_timeout_write``, the time limit of ``replay_timeout_one``,
and the quiet time of ``replay_timeout_zero``). It then runs each locate case's feature check on a case
that lacks the features (``locate_clear``, and ``locate_exact`` for the check of
``locate_clear``), which must name what is missing. Last, it runs ``link_faults`` twice with the
2 ms acknowledgement delay of the rate runs. The host as it is must pass the acknowledgement check
of the rate runs. A host whose resend requests and duplicate answers acknowledge every frame it
holds (the scenario option ``resend_acknowledges_all``) must fail it on early acknowledgements.

Make targets
------------

==================== ==================================================================================
Target               Run
==================== ==================================================================================
top-host-test        host model against the link device, 26 scenarios, 13 planted faults, 8 feature
                     checks on cases that lack the features and the acknowledgement check on two hosts
top-release-bad      the comparison with release 1.0's output on the kept file, which must pass, and on
                     three damaged copies, which must each fail: one digit of a record changed, the
                     last record dropped, and a first line that names another commit
locate-clear-release rewrites ``tests/cases/top/locate_clear_release_1_0.txt`` from the model of
                     release 1.0, outside CI, and needs the commit b42148a in the clone
top-test             CI run of the RTL: basic, largest_read, register_between_batches,
                     n_multiple_of_64, link_faults, resets, lost_response, tx_reset_first_cycle,
                     core_reset_first_cycle, bank_reset_first_cycle, side_resets,
                     replay_timeout_one, replay_timeout_write, replay_timeout_zero
top-locate-test      CI run of the eight locate scenarios, from a Verilator build of its own so that it
                     runs beside top-test
top-all              every scenario but the two rate runs, outside CI
top-full             full_rate on the full case, prints the read rate in reads per simulated second and
                     checks the host's acknowledgement counts
top-full-locate      full_locate_rate on the full_locate case, with the same figures, checks and the
                     walk figures
top-coverage         the scenarios of top-test and top-locate-test with ``--coverage-line``, line
                     coverage of ``rtl/``, target 90%
top-xcheck           four-state runs in Icarus of the RTL and of its Yosys conversion, no unknown control
                     output for 20 us after the resets, and two planted faults
models-test          ECP5 primitive and flash model tests, with the flash model's bad-input run
sram-model-test      SRAM model test in six modes
host-test            the host port alone against an RGMII host model, a clause 22 PHY model and
                     stand-ins for the engine (below)
==================== ==================================================================================

The host port testbench decodes every device frame with a good FCS and requires it to be a well
formed result, status or response frame. Its PHY model checks MDC phases of at least 160 ns, 32
preamble ones ahead of every frame, no drive by the device while the PHY drives MDIO, and register
writes of values the host sent only. Its link fault cases are:

* a core reset taken from register write commands of three and four entries, SOFT_RESET at each
  position, and 0.2 to 11 us into a 160-record result frame on the wire. The frame must be sent
  whole or fail its FCS, and the new link's status frame must follow within 20 us,
* a core reset 14 to 25 us into a PHY_MDIO write or read, followed by a read on the new link,
* RX_ER on a preamble byte and on the SFD of a good register read, which must be dropped and
  counted. The byte with RX_ER keeps 0x55 or 0xD5 in two cases and carries another value in seven
  (0x04, 0x00, 0xFF, 0x54 and three drawn from a fixed seed), on the first, a middle or the last
  byte of preambles of one to seven bytes,
* RX_ER in the SFD's place, which must be dropped and counted once with nothing else in ERRORS:
  0xE8 behind seven, three and no preamble bytes, six values drawn from the fixed seed behind 0,
  1, 2, 4, 6 and 7 preamble bytes, 0x55 behind seven, and 0xD5 as the first byte,
* the length of a frame behind RX_ER, counted from where the frame begins: a 63-byte frame
  behind 0xE8 with RX_ER in the SFD's place is not counted, and a stray 0x33 without RX_ER behind a
  byte with RX_ER makes the frame 68, 64 or 63 bytes long, the first two counted,
* a preamble byte of 0x33 without RX_ER (first, fourth, last and in the SFD's place), which starts
  no frame and is not counted,
* false carrier (RX_ER without RX_DV, RXD 0x0E) of 1 to 20 byte times ahead of a good register
  read, with 12 idle byte times between or none, and carrier extension (RXD 0x0F) of 1 and 4 byte
  times behind its FCS, each answered with nothing counted,
* good register reads behind 8 and 15 preamble bytes, answered, and RX_ER on byte 12 of 15 and
  0xE8 under RX_ER in the SFD's place behind 15 bytes, dropped and counted,
* an rx reset shortly before and during a frame to another station that carries a complete
  register read inside it, which must not be answered,
* FCS error counts across rx resets with and without bad frames between them,
* reads and writes at the unaligned addresses of C2[0] and C1[1].

On the RTL of release 1.3 these cases gave 93 failed checks, every one of them in a fault that its
case targets. On the RTL of release 1.4 the seven RX_ER cases of another value gave 502 passed and 7
failed, each frame dropped without its count. On the receive MAC of release 1.5 the cases in the
SFD's place and behind a stray byte gave 572 passed and 12 failed. The ten cases with another value
than 0xD5 in the SFD's place, 0x55 included, and the two counted stray-byte frames were each dropped
without their count. The count checks of the cases that pass on both forms of the receive MAC were
seen to fail on planted copies of it, run once and not kept: counting a runt (the 63 and 61-byte
frames), keeping RX_ER without RX_DV (the false carrier cases), taking a preamble byte of another
value as the body or behind no error (the 0x33 cases), limiting the preamble to 7 or its error to 8
bytes (the long preambles) and joining RX_ER of the byte time where RX_DV falls to the frame (the
carrier extension cases). The count check of 0xD5 with RX_ER as the first byte was not seen to fail,
and of the new checks that a frame is not answered only those of 0x33 in the SFD's place and of
RX_ER on byte 12 of 15 were. The 37 and 41 byte time gaps of the rx reset case were chosen from a
sweep of 21 to 45 because the fault shows only where the reset ends inside the outer frame's junk.

Each check was seen to fail once:

* the reset assertion check, by ``side_resets`` (all five rx falls and three of the five tx falls)
  and ``resets`` on the RTL of release 1.3, which asserts the rx and tx soft resets from a
  ``core_clk`` register,
* the replay timer checks, by ``replay_timeout_one`` (time limit) and ``replay_timeout_write``
  (no resend within 100 us of the last write) on the RTL of release 1.3, by ``replay_timeout_zero``
  (four result frames in the quiet time, resent 81.5 us after the write of 30,000) on the RTL of
  release 1.4, and by the three planted devices of ``top-host-test``,
* host checks, by the thirteen planted devices of ``top-host-test``, and the record layout check also
  by the testbench's first version, which read a key's bits in record order (case, base,
  position) instead of key order and flagged 4 of 64 seeds in ``locate_variants``,
* the locate feature checks, by the cases that lack the features, in ``top-host-test``,
* the rate bound, by ``basic`` on the link device with a bound of 10,000,000 reads/s,
* the acknowledgement counts of the rate runs, by the host with ``resend_acknowledges_all`` in
  ``top-host-test`` (three early acknowledgements), and by copies of a rate run's log with the
  line removed, an early count of 3 and a delay of 500 us,
* the check on lowered acknowledgements, by the same host on ``full_locate_rate`` against the link
  device (2,017 lowered),
* the check that a bank reset comes in mid-walk, by the first ``locate_bank_reset``, which sent its
  resets without a wait and found no walk lookup outstanding to sram1 at the first one,
* the comparison with release 1.0, by a run in which the current model's output for the
  ``locate_clear`` script with ``budget 5`` and ``locate 1`` put in front replaced the case's
  ``expected.txt`` (``cmp`` reported a difference at byte 9 and the case build failed), and now
  by ``top-release-bad`` on three damaged copies of the kept output, and by a ``top-locate-test``
  run on a copy with one record changed, which stopped at the case build,
* the coverage report, by a run with a target of 99%,
* the ODDRX1F pairing check, on the earlier model that sent D1 half a cycle early,
* the flash model, by its ``+mode=bad`` run that programs without write enable,
* the SRAM model, by its bad-input modes,
* the top-level record, SRAM and link-number checks, by the first integration runs below (no
  board delays, and an early host port), and the four-state check by its first run and by its
  two planted faults,
* the timed reset checks, each by a copy of the RTL or testbench with a planted fault (listed
  under Timed resets in the results),
* the crossing assertions, each by a run in which it fired (same list).

Lane testbench
--------------

``tb/search/lane_dev/lane_dev_tb.sv`` runs one search lane on its own, with its lookup links and
return pipes, a bank model per bank and a prefix table model, and compares every header and every
record after it with the model's. ``make search-test`` runs the cases of ``mk/search.mk``, then
``search-bad`` and the rate bound. The results below are from the revision 5 lane (commit
7d3fb38), Verilator 5.046.

Beside the records, the testbench follows the lane's lookup path through the probes that the lane
keeps for it: the head and empty flag of each bank's lookup queue, each context's lookup plan, the
return queues' reservations and unreserved words, and the busy and aborted flags. In every run:

* Each bank's lookup queue is rebuilt from the step engine's pushes and must match the lane's head
  and empty flag in every cycle. The next reservation at a bank must be for its head's words, and
  the lookup sent in the cycle after must be the head's.
* While a bank can be picked (a lookup queued, room and a credit), some bank is picked, and no
  other bank is picked twice while it waits.
* The words free at a bank (unreserved, less the reservation being made) never go below zero, and
  every reservation is freed at its reserved length and in order, aborted records included.
* A context frees only when every record it is owed has been freed from the return queues. It
  writes no record but an aborted header while it is owed one, and it forms a walk lookup only
  when it is owed nothing, so it never has two walk lookups out.
* An aborted seed has no position record in its slots, and a context whose walk record was at a
  bank when the bank was reset must end its seed aborted before it frees.

Each of these checks was seen to fail on a copy of the lane with a planted fault, built once by
hand: a queue popped at the next bank (queue head), a pick with fixed priority (bank picked twice),
a pick that never takes bank 3 (no bank picked), return queues that free by the arrived length
(freed length) and a lane that does not abort a seed on its aborted walk record (walking context
never freed). The two owed-record rules were seen to fail by copies of the testbench without their
exemptions (aborted headers and search lookups), the position rule by one that takes every record
for a position record, and the room and release rules by the planted lanes below.

Runs with a condition of their own must show it, or they fail:

=========================== ========================================================= ==========================
Run                         Must show                                                 Seen at 7d3fb38
=========================== ========================================================= ==========================
``first_steps``             two 26-word first steps picked at bank 0 in consecutive   119 pairs, 54 with 52 words
                            cycles with at most 52 words free before the first, and   free; 6,810 cycles refused
                            a pick refused at 50 or 51 words free                     at 50 or 51
``located``                 located exact seeds of 2 to 8 occurrences and a located   10, 6, 5, 5, 5, 5, 5 seeds;
                            one-mismatch seed of two or more variants                 20 of 62
``20_5_1_1_abort_walk``     a walk record of a walking context at the reset bank      1 context, freed aborted
``21_8_1_1_abort_walks``    walk records of two contexts at the reset bank            2 contexts
``20_5_1_1_abort_walk_cut`` three resets, each cutting a walk record of 24 words or   3 contexts
                            more after its first word
``20_5_1_1_slow_bank``      search and walk lookups waiting in one queue, both sent,  111,685 cycles, 767 and
                            and walk lookups sent behind a search lookup              1,513 sent, 1,012 behind
``rate_locate_four_banks``  walk lookups of four contexts waiting at the heads of     1 cycle, 4 sent
                            all four queues, then the next four picks
=========================== ========================================================= ==========================

In ``first_steps`` every seed's only lookup at bank 0 is a walk's first step of 26 words (four
seeds in five) or 24 words, so three records of 26, 26 and 24 words leave 52 words free. The
seeds are picked from the model's trace of every 20-mer of an 80,000-base reference as a read of
its own. ``located`` runs a reference with the patterns planted in it. Both are written by
``tests/cases/lane/walk_cases.py``, which also checks in the model's output that one pattern of
two occurrences walks 7 steps and then none (the check fails when given another seed).
``rate_locate_four_banks`` holds the credits with ``+credit_hold``: a bank gets a credit only
while the lane holds none for it and its queue head is a search lookup, and after 100 cycles
without a pick the held bank with the longest queue gets one, because every context can come to
wait behind the held banks.

The walk model's directed cases are runs or checks in runs:

==== ================================================= ===============================================
Case Run or check                                      Seen at 7d3fb38
==== ================================================= ===============================================
1    ``first_steps``, picks refused at 50 words free   6,810 cycles, no reservation beyond 128
2    ``first_steps``, reservation equal to the lookup  54 pairs filling the queue to 128
3    ``14_8_1_abort_row``, ``first_steps_abort``       a queued 25-word search row and a 26-word first
                                                       step aborted, each freed at its length
4    ``21_8_1_abort_both``                             2 contexts with both bounds at bank 3, each freed
                                                       after both records to a waiting seed
5    every run, ``located_slow_bank``                  no record while owed; 990 records judged
6    ``located``                                       5 seeds walking 7 steps and then none
7    ``20_5_1_1_abort_walk_kinds``                     resets at a first step, later step, mark and
                                                       sample, each seed aborted with no position
8    every run, required with rare pops or a slow bank 1 to 164 picks judged while another waited
9    ``20_5_1_1_slow_bank``, four-bank run             1,012 and 12 walk lookups sent behind a search
10   ``20_5_1_1_crowded``                              all 16 contexts in bank 0's queue, a walk lookup
                                                       joining behind 15
11   ``first_steps``, four-bank run                    one walk lookup a context; the four held lookups
                                                       were the next four picks
12   every run, four-bank run                          no walk lookup formed while owed
==== ================================================= ===============================================

Case 4 of the walk model asks for the aborted header after the second aborted record. The
interface lets a lane write the header as soon as the first arrives, provided the context frees
only after both, so the testbench requires only the second. It counts the aborted headers written
while their context was still owed a record (none in ``21_8_1_abort_both``, three in
``20_5_1_1_abort_walk_cut``). In case 10 the model fills the queue with two lookups of each of 15
contexts. The lane cases never put both bounds of so many contexts at one bank, so the run fills
the queue with one lookup of each of the 16.

``search-bad`` must reject a header changed in one bit and each planted lane, a copy of
``rtl/search/search_lane.sv`` changed by one ``sed`` that must change the file.

=========== ========================================================= ======================== =============================
Lane        Fault                                                     Run                      Rejected by
=========== ========================================================= ======================== =============================
release     an aborted context frees while its record at another      ``20_4_1`` split reset   context freed while owed
            bank is outstanding
abort_free  an aborted context frees at once                          ``20_5_1_1`` walk cut    context freed while owed
steps       the position without the walk's steps                     ``20_5_1_1``             467 seeds with wrong records
late        a walked interval ends one occurrence late                ``located``              354 headers with hi one high
room        return room of 50 words, not 52                           ``first_steps``          reservation beyond the queue
mark        no mark test on a walk's later steps                      ``20_5_1_1``             465 headers with index errors
limit       the index error one step early                            ``20_5_1_1``             67 headers, the 15-step walks
=========== ========================================================= ======================== =============================

The return queue testbench (``tb/search/lane_returns_tb.sv``) reserves 76 words at bank 1 and then
two 26-word records on one room flag, which must fill the queue to 128 and no further. With
``ROOM_WORDS`` at 52 it passes. Built with ``-GROOM_WORDS=50`` it reserves two records on 50 free
words and reports 130 of 128 reserved, and ``lane-returns-test`` runs that build as its third run,
which passes only on that report.

``make search-test`` gave 38 passed, 0 failed, with every planted lane rejected and the rate bound
met (68,446 reads/s with locate clear and 22,104 with locate set, per lane at 100 MHz). From an
empty build folder, with the model, the cases and eight lanes to build, it took 3 min 30 s of wall
time with six jobs at a load of about 20. ``make lane-returns-test`` gave 3 passed, 0 failed.

Planted faults
--------------

``make mutation-check`` plants the faults of ``tests/mutation/mutants.tsv`` one at a time, each in
its own copy of the tracked files with a build folder of its own, and runs the row's check on the
copy. A row is caught when its check fails with a count line of at least one failed test. A check
that passes, stops without such a line or runs past 900 s leaves its fault uncaught, and the
mutation check then fails. Three copies are checked side by side.

``tests/mutation/draw.py`` draws the rows. It picks a line at random among the lines of a target
file that one of its operators applies to, and then one of those operators. The operators are
``==`` and ``!=`` swapped, ``&&`` and ``||`` swapped, ``1'b1`` and ``1'b0`` swapped, ``+ 1`` made
``- 1``, a binary ``+`` made ``-``, ``<`` made ``<=``, ``>=`` made ``>``, LVCMOS25 and LVCMOS33
swapped, and a ball moved to the next row. Lines that only Icarus reads are not drawn, since no
check compiles them, and neither are lines that occur twice in their file. Rows are only added,
every drawn table is committed before its first run, and a fault that is not caught stays in the
table as a miss.

==================================== =================================================== ====================
Target file                          Lines drawn from                                    Check
==================================== =================================================== ====================
``rtl/search/rank_unit.sv``          every line                                          ``rank-test``
``rtl/ingest/seed_cutter.sv``        every line                                          ``feed-test``
``rtl/collect/collector.sv``         every line                                          ``feed-test``
``constraints/seedacc.lpf``          LOCATE and IOBUF lines                              ``pin-check``
``rtl/search/search_lane.sv``        section WALK JUDGEMENT, and lines elsewhere whose   ``search-locate-test``
                                     code names an identifier containing walk, locate,
                                     ``position_``, interval or ``variants_done``
``rtl/host/host_registers.sv``       lines whose code names ``locate_enable``,           ``host-test``
                                     ``LOCATE_BUDGET``, ``index_error(s)``,
                                     ``INDEX_ERRORS``, ``DEVICE_ID`` or ``FROM_ID``
==================================== =================================================== ====================

``search-locate-test`` runs the locate runs of ``search-test`` and the rate bound of
``rate_locate``, 20 in all, without building the planted lanes of ``search-bad``: ``20_5_1_1`` and
``21_8_1_1`` with stalls, then the runs without stalls, with a slow bank, with rare link pops, with
bank resets at walk records of every kind, with a core reset, on the damaged index, with one bank's
credits held, ``located``, ``first_steps``, ``rate_locate`` and the four-bank run. It stops at the
first failed run, because a broken lane runs every case to its cycle limit. On the revision 5 lane
it gave 20 passed, 0 failed.

The register map's scope has four lines that an operator applies to: the two locate refusals
(CONTROL bit 2 with ``B`` below 5, and ``B`` below 5 with locate set), the reset value of
``locate_enable`` and the INDEX_ERRORS counter. The ID value and the CONTROL bit 2 latch have no
such line, so no fault can be drawn there. The ID check of ``host-test`` is seen to fail by
``host-test-bad``.

The first four rows came from the rank unit, the cutter, the collector and the LPF, so none of
them showed that a locate check fails on a fault in the design. Rows m05 to m09 were drawn with
``draw.py --count 3 rtl/search/search_lane.sv`` and then ``draw.py --count 2
rtl/host/host_registers.sv`` and entered the table before their first run. Rows m05 and m06 lie
outside the walk sections and were drawn through ``take_walk``, which keeps walk records out of
the rank feed and the contexts' abort handling.

The revision 5 lane removed the lines of rows m05, m06 and m07 (the walk records' target and
``engine_handoff``), so those rows left the table as its rules allow. Rows m10 to m12 were then
drawn with ``draw.py --count 3 rtl/search/search_lane.sv`` from the lane's walk judgement section
and its walk identifiers, and entered the table before their first run. ``draw.py`` no longer
reuses the number of a row that left.

``make mutation-check`` in the release 1.3 build (e9d3757), Verilator 5.046, caught every row
(9 passed, 0 failed) in 444 s of wall time.

===== ===================================== ======================== ==================== ================================
Row   Line                                  Operator                 Check                Result
===== ===================================== ======================== ==================== ================================
m01   ``constraints/seedacc.lpf:121``       site-to-next-row         pin-check            caught
m02   ``rtl/collect/collector.sv:128``      eq-to-ne                 feed-test            caught
m03   ``rtl/ingest/seed_cutter.sv:289``     less-to-less-equal       feed-test            caught
m04   ``rtl/search/rank_unit.sv:69``        and-to-or                rank-test            caught
m08   ``rtl/host/host_registers.sv:146``    and-to-or                host-test            caught
m09   ``rtl/host/host_registers.sv:398``    plus-to-minus            host-test            caught
m10   ``rtl/search/search_lane.sv:834``     eq-to-ne                 search-locate-test   caught, 77 s
m11   ``rtl/search/search_lane.sv:1071``    plus-to-minus            search-locate-test   caught, 176 s
m12   ``rtl/search/search_lane.sv:1124``    and-to-or                search-locate-test   caught, 121 s
===== ===================================== ======================== ==================== ================================

No row is known to be equivalent. Rows m10 to m12 change the walk's judgement of a marked step,
the end of its variants and its sample lookup's plan. Which run of ``search-locate-test`` stopped
each of them, and on what, was not recorded. Before revision 5, on the tree
of 1d8ca38, the same check caught the nine rows of that table, m05 to m07 among them, in 9 min 27 s.

Four-state run
--------------

``top-xcheck`` compiles the RTL as written in Icarus 13, with the ECP5 primitives from their
models, and runs ``xcheck_tb`` on it. The two packages are read before the other files, because
Icarus finds a package only once it has read it.

Icarus evaluates an ``if`` whose condition is unknown as false, so a register without reset that
only steers ``if`` statements leaves every output known in that run. We therefore run the same
testbench a second time on a Yosys conversion of the RTL (``read_slang``, ``proc`` and
``bwmuxmap``, hierarchy kept, the primitives left as blackboxes for their models). Its
multiplexers pass an unknown select on. The conversion drops the simulation checks between
``translate_off`` and ``translate_on``.

Two copies of the RTL with a planted fault must fail. Each drops one reset of the MDIO master.
Without the reset of ``mdc`` the RTL run reports ``phy_mdc`` unknown. Without the reset of
``busy`` the RTL run passes (tried once by hand), and the conversion run must report ``phy_mdc``
unknown.

The RTL keeps to what Verilator, Yosys and Icarus 13 all accept. Icarus rejects the constructs
below, and the RTL avoids them as listed.

======================================================== ==========================================
Rejected by Icarus 13                                    Written instead
======================================================== ==========================================
named assignment pattern (``'{total: ...}``)             one assignment per struct field
``inside``                                               equality compares joined by ``||``
``automatic`` variable in a loop of an always block      block variable assigned before it is read
``?:`` between two enum constants, into an enum          ``if`` and ``else``
variable outer index of a packed array, then an index    the whole row taken first, then indexed
``$sampled``                                             frame FIFO reset checks left out when
                                                         ``__ICARUS__`` is defined
======================================================== ==========================================

The rewrite into this subset was meant to leave the logic unchanged. Yosys proved each changed
unit below the top level equal to its earlier form (``equiv_make``, ``equiv_simple`` and
``equiv_induct`` on the flattened unit), and this check failed on two planted changes. On the top
level it also passed a planted change, so it proves nothing there, and the change to the lane idle
flags rests on the top-level testbench. Synthesis gave 25,654 LUT4 against 25,655 before, with the
same 36,751 flip-flops and 152 block RAMs.

Icarus still prints "sorry" notes that do not stop the build. It ignores ``unique`` and
``unique0`` on case statements, and makes an ``always_comb`` that reads part of a vector
sensitive to all of it.

Results
-------

The update image with locate was run at commit 2aad10d, whose RTL is that of 80c762d, with
Verilator 5.046. The run record of the top-level locate runs of 2aad10d has the details.

========================== ===================== ================================================
Target                     Result                Note
========================== ===================== ================================================
top-test                   10 passed, 0 failed   the CI scenarios, with the new register, layout
                                                 and INDEX_ERRORS checks
top-locate-test            8 passed, 0 failed    every batch of every locate scenario equal to
                                                 the model, walks in flight at both bank resets
top-all (the other four)   4 passed, 0 failed    core_reset, mode_write_waits, lost_status,
                                                 load_reset
top-full                   545 passed, 0 failed  locate clear, 157,418 reads/s
top-full-locate            545 passed, 0 failed  86,251 reads/s, see Locate rate below
top-host-test              40 passed, 0 failed   22 scenarios, 10 planted faults, 8 feature checks
top-coverage               97.7% of 3,057 lines  at c44e9b0 (RTL of 1776ea5), the 18 scenarios of
                                                 top-test and top-locate-test, all passed
========================== ===================== ================================================

The locate scenarios located between 22 and 627 positions each, and every walk ended within
3,000 core cycles. In ``locate_bank_reset`` each of the two resets came with 4 walk lookups
outstanding to its bank, 4 walks ended on an aborted record and 7 seeds ended aborted. In
``locate_index_error`` 79 seeds ended with an index error, with walk errors after 0, 1, 4, 14 and
15 steps, and INDEX_ERRORS read 79.

The first RTL that carried locate to the top level (70a44d0) returned every batch of every locate scenario equal to the
model, but each scenario with walks failed on the return queue's assertion that no record exceeds
25 words, since a first walk step at offset 63 returns 26. 3ca0e70 fixed the limit.

The design on links (four bank ports, credit links between units) was run at commit 29cca60,
whose RTL is that of cb97712, with Verilator 5.046 and Icarus 13.

========================== ===================== ================================================
Target                     Result                Note
========================== ===================== ================================================
top-test                   10 passed, 0 failed   the CI scenarios, with the three timed resets
top-all                    14 passed, 0 failed   ``bank_reset_first_cycle`` passed in a run of its
                                                 own after its probes moved to the bank port
top-full                   541 passed, 0 failed  see Read rate below
bank-test, bank-port-test  5,547 and 5,800       0 failed each; bank-port-test at 1799176, with
                           passed                the outstanding list of bank 1 held full
lane-test, search-test     16,038 and 17         0 failed each
                           passed
common-link-test,          111 and 2 passed      0 failed each
lane-returns-test
feed-test                  all three units       cutter, prefix table and collector
                           pass
host-test, top-host-test   216 and 20 passed     0 failed each; host-test at 47a06e9, with the
                                                 rx and tx resets behind a committed frame
========================== ===================== ================================================

The release build of b42148a (same RTL) ran the release steps in a fresh clone. Its results that
belong to this document are below, and the whole record is in the release record.

========================== ===================== ================================================
Target                     Result                Note
========================== ===================== ================================================
top-full                   541 passed, 0 failed  527 batches equal to the model, 157,491 reads/s
top-coverage               97.4% of 2,693 lines  target 90%, from the ten CI scenarios
gate-test                  3 passed, 0 failed    smoke run, 13,306 transmit cycles equal to the
                                                 RTL run, corrupted record caught
top-xcheck                 4 passed, 0 failed    31 of 31 outputs known in the RTL and netlist
                                                 runs, both planted unknowns caught
========================== ===================== ================================================

The earlier tables below are from the design on the shared bank core.

The RTL runs used the units as they stood in the working tree at the first integration (RTL
commits up to 349932c with the units' uncommitted changes of that hour), with Verilator 5.046,
Icarus 13 and Yosys 0.69.

=============== ========================== ==========================================================
Target          Result                     Note
=============== ========================== ==========================================================
models-test     3 passed, 0 failed         the flash model's bad-input run is one of the three
sram-model-test 6 passed, 0 failed
top-host-test   16 passed, 0 failed        10 scenarios pass, 6 planted faults caught
top-xcheck      4 passed, 0 failed         rerun on the RTL as written: 31 of 31 outputs known in
                                           both runs, both planted faults caught
top-test        0 passed, 4 failed         every batch equals the model; each run fails only on
                                           the top level's idle assertion
top-all         0 passed, 10 failed        see the table below
top-coverage    98.5% of 2,431 lines       target 90%, from the four CI runs
top-full        224 passed, 1 failed       all 211 batches (4,000 reads, 56,000 seeds) equal the
                                           model, 166,433 reads/s over 24.03 ms simulated
=============== ========================== ==========================================================

A CI run of ``top-test`` took 416 s of wall time with the two timed reset scenarios, on the
build machine while other jobs ran, of which 374 s were the eight runs one after another. The
full model runs about 100 us of simulated time per second of wall time once the lanes are busy.

========================== ============== ==============
Scenario                   Passed, failed Batches equal
========================== ============== ==============
basic                      19, 1          4 of 4
largest_read               17, 1          3 of 3
register_between_batches   23, 1          9 of 9
n_multiple_of_64           18, 1          4 of 4
link_faults                26, 1          12 of 12
resets                     26, 1          12 of 12
core_reset                 26, 1          12 of 12
mode_write_waits           20, 1          3 of 3
lost_status                26, 1          12 of 12
load_reset                 20, 1          4 of 4
========================== ============== ==============

The assertion is the top level's own check that ``engine_idle`` is never high while the cutter, a
lane or the bank path is busy. It fires 2.65 us into every run, once after each core reset, and
is the only failed check in these runs. In ``resets`` 9 seeds ended as aborted after the two bank
resets, matching SEEDS_ABORTED, the first frame after the rx reset started 102 ns after its
release, and the first SRAM access after each bank reset came 110 ns and 117 ns after it ended.

Timed resets
~~~~~~~~~~~~

``make top-all`` on the RTL with the timed reset checks, with Verilator 5.046, took 873 s of wall
time. Every other scenario passed with no failed check. ``make top-coverage`` over the eight CI
scenarios covered 2,591 of 2,641 lines of ``rtl/`` (98.1%).

========================== ============== ==================================================
Scenario                   Passed, failed Timed resets
========================== ============== ==================================================
tx_reset_first_cycle       32, 0          held 115 and 131 ns, a committed frame waiting
                                          both times (the first one cut on the wire), taken
                                          at the first edge and sent whole (72 and 1,478 tx
                                          cycles)
core_reset_first_cycle     30, 0          held 6.85 us, released on the first frame start,
                                          first byte offered in the first open rx cycle
                                          (15 rx edges after RX_DV) and refused there
bank_reset_first_cycle     28, 4          held 5.2 to 5.3 us each, no lookup waited, first
                                          lookups taken 24, 8, 7 and 24 core cycles after
                                          the crossing opened
========================== ============== ==================================================

All 12 batches of each of the three equal the model, and 12 seeds ended as aborted in the bank
scenario, matching SEEDS_ABORTED. We draw three conclusions from these runs.

* No lookup can wait at a closed bank's crossing. A lookup is eligible for a bank at the
  earliest two core cycles after the bank's side of the crossings has left reset, and the input
  stages take no lookup while any bank is closed, so the first one reaches the crossing several
  cycles after it opens. The four failed checks stand as a known issue, and the scenario stays
  out of CI.
* The receive crossing refuses the byte offered in its first open cycle after a core reset,
  because ``room`` is a register that its side's reset clears and the next edge sets. A frame
  that starts there is marked lost and is never stored. Only frames of the old link can arrive
  at that moment, and the specification drops those, so the outcome is the specified one. A copy
  in which ``room`` leaves reset high stored the same frame, and the frame handler dropped it for
  its link number.
* A tx reset keeps the frame that it cut committed in the transmit crossing, and the second reset
  found a frame committed but not yet started, so neither hold had to wait for a frame.

The checks were seen to fail on these planted faults, each removed afterwards:

* tx, first cycle: the transmit crossing's registered valid cleared by its tx-side reset, so no
  frame is offered in the first cycle (both checks failed),
* tx, whole frame: the MAC dropping TX_EN in byte 21 of its first frame after a reset,
* core, first cycle: the release aimed one rx edge late,
* core, frame dropped at the crossing: the check given a link number one lower,
* core, frame dropped by the handler: ``room`` leaving reset high and the handler not flagging a
  frame of another link,
* end of run: a timed scenario without a reset ("0 held").

Each crossing assertion fired once on a planted fault:

* both ports of the return crossing checker: valid and ready of the port forced high for one cycle while sram0, sram1, sram2 or sram3 was held in reset,
* ``frame_fifo`` byte taken and frame committed: a copy whose write side ignores the clear, in
  ``core_reset_first_cycle``,
* ``frame_fifo`` read: ``frame_valid`` and ``release_frame`` of the transmit crossing forced high
  for one cycle during a tx reset.

Read rate
~~~~~~~~~

The full-length run of the design on links (``make top-full`` at commit cb97712, the RTL that
was placed and routed) uses the full-size index of the model run, 8,000,000 bases per strand,
preloaded into the SRAM models, with ``L = 20``, stride 10, mismatch on, 150-base reads with 1%
substitutions, 19 reads a batch, acknowledgements 2 ms late and the replay timeout at its reset
value of 5 ms. All 527 batches (10,000 reads) equal the model, 541 checks passed and none failed.
The run answered 10,000 reads in 63.50 ms of simulated time, measured from the first batch sent
to the last batch answered, which is 157,491 reads/s against the required 50,000. The transport
monitor (``tb/top/transport_monitor.sv``) reported:

====================================== ================================================
Figure                                 Value
====================================== ================================================
Lookup round trip, lane to lane queue  25 core cycles mean, 180 at most, 1,722,178 lookups
Return queue, reserved words at peak   86 of 128
Lookup link buffer at peak             4 of 8
Seed link buffer at peak               8 of 8
Prefix request and record link buffers 1 of 8 at peak
Completion buffer at peak              2,016 of 2,048 records
====================================== ================================================

The completion buffer is nearly full at its peak because acknowledgements arrive 2 ms late and
the replay ring fills first, so the head read waits. The seed links fill because the lanes take
a seed only when a context is free. The run on the shared bank core before the links (4,000 reads
on a 1,000,000-base reference) gave 166,433 reads/s. The host of this run acknowledged most frames
about 500 us after they arrived, not 2 ms (see Locate rate). With a host that keeps the 2 ms the
same run gives 121,690 reads/s.

Locate rate
~~~~~~~~~~~

``make top-full-locate`` runs the reads of the full-length run again at ``B = 5`` with locate set,
on the same index, with acknowledgements 2 ms late. With the revision 5 lane (the release 1.3 build
of e9d3757) all 527 batches equal the model, with 110,168 exact and 22,159 one-mismatch seeds
located and 206,217 positions (20.6 a read). The run answered 10,000 reads in 149.62 ms of
simulated time, 66,835 reads/s against the required 50,000 and the aim of 60,000. The locate
clear run (``make top-full``) gave 121,693 reads/s. Both rate runs fail below 50,000 reads/s
(``min_read_rate`` in the scenario) and on any early acknowledgement. The revision 4 lane gave
66,937 and 121,690 with the same host (commit 6bc4def).

====================================== ============================= ============================
Figure                                 Locate set                    Locate clear (top-full)
====================================== ============================= ============================
Reads per simulated second             66,835 (revision 4: 66,937)   121,693 (121,690)
Lookup round trip, lane to lane queue  33 mean, 337 at most          25 mean, 131 at most
                                       (revision 4: 62, 448)
Lookups                                3,872,763                     1,722,178
Walk latency, start to position        2,010 mean, 4,182 at most     no walks
                                       (206,217 walks)
Walking contexts at peak               16 of 16 in one lane          0
Return queue, reserved words at peak   107 of 128                    81 of 128
Completion buffer at peak              2,030 of 2,048 records        2,016 of 2,048 records
Replay ring at peak                    4,078 of 4,096 records,       4,060 of 4,096 records,
                                       30 of 64 frames               29 of 64 frames
Acknowledging messages                 2,078 on the delay, 1 resend  1,066 on the delay, 1 resend
                                       request, none early           request, none early
====================================== ============================= ============================

Latencies are in core cycles. A walk's latency runs from the step engine's start of an occurrence
to its position, while its context also waits in the step engine's queue between records, so it
does not compare with revision 4's slot latency (1,241 cycles with this host).

Both runs are bound by the replay ring against the host's turnaround. A read leaves 29.2 records
with locate and 16.2 without, so the ring's 4,096 records hold 140 and 252 reads, which at the
measured rates last 2.10 and 2.07 ms. The ring and the completion buffer are full at their peaks.
Release 1.1 gave 66,955 reads/s with a host that acknowledged each frame 2 ms after it arrived,
and 106,643 with a ring of 8,192 records (``runs/locate_rate_bound.md``).

The earlier figures of both runs (157,473 and 85,987 reads/s on release 1.2) came from a host that
acknowledged from its delay queue only when no newer frame had arrived, and whose resend request
after 500 us without results acknowledged every frame it held. They model a turnaround of about
500 us. A host that limited every acknowledgement to due frames but still sent that request after
500 us of silence gave 103,061 and 57,508 reads/s, because each request replayed the whole ring to
a host that already held it. The record ``runs/rate_true_2ms.md`` has these runs.

Board delays
~~~~~~~~~~~~

The first integration runs had no pad or trace delay between the pins and the SRAM models. Every
batch then differed from the model, and lookups after the first step of a seed drifted away from
the model's trace, some far outside the index. A probe of the return stream showed each returned
word one slot ahead of its index, with the first word of every record lost. The capture phase of
31 steps is chosen for the board's delays, so without them it caught the next word. With the
budget's delays in the testbench every batch of every scenario equals the model.

Found and fixed in the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The SRAM models sat directly on the pins, as described above.
* The ODDRX1F model sent D1 of a sample half a cycle ahead of its D0, so every transmitted byte
  had its nibbles from two different bytes and every device frame failed its FCS. The model now
  takes both halves from one sample, and the primitive test tells them apart.
* The first four-state run showed ``phy_reset_n`` and ``rgmii_txd`` unknown, because a board
  reset that is low from time zero gives no edge to the asynchronous resets. The board reset now
  starts unknown and falls after 1 ns.
* The host model sent a core soft reset again after the restart it caused when the status frame
  confirming the command was lost in the reset, so the device reset over and over. A core soft
  reset is now never resent.
* An early host port sent its first status frame with link number 15, which the host model
  reported as a link restart without a core reset. The host port has since fixed it.
* The host self-test gave the host model the reset notes of the link device after the transmit
  cycle, so a frame that a tx reset cut in the cycle of the register write reached the host
  before the reset did, and was counted as a bad frame without a reset. The notes now come
  first.

Not yet run or not covered
--------------------------

* R4 is not checked at the top level. The interface document does not give the boundary of the
  flash update region, so the guard below it cannot be exercised from the pins. The flash model
  has a ``GUARD_BELOW`` parameter for it.
* The first access after a reset ends is exact for rx, tx and core. For the SRAM banks no lookup
  can wait at a closed bank's crossing, so ``bank_reset_first_cycle`` fails (see Timed resets in
  the results). Its check was seen to pass only for sram0, in a run that forced a lookup offer
  onto the closed crossing. That run then hung on the forced lookup, and no copy of the bank
  core that offers a real lookup to a closed bank was built.
* The timed holds lengthen soft resets only. A release after the loss of a PLL lock or of RXC is
  not timed, and neither is an rx reset beyond the existing frame on its first edge.
* The host port testbench resets rx while a register write waits committed and unread behind
  a long command in the receive crossing, and tx while a result frame waits behind the one on the
  wire, and checks that each kept frame is taken once, in order, after the reset. The top-level
  scenarios reset rx and tx without checking that a committed frame was waiting.
* The R1 case (an abort while the same context waits on a second bank) cannot be forced from the
  pins. It is left to the lane unit test and the lookup-order protocol model.
* The board model passes whatever is on the pins to the SRAM in its write data phase, so a write
  the device does not drive is not flagged at the top level. The load check compares the SRAM
  contents with the image instead, and the bank testbench checks the drive itself.
* The SRAM models' contention check is off at the top level (see Testbench).
* The four-state runs stay optimistic at a ``case`` with an unknown select and wherever ``proc``
  keeps an unknown condition from a multiplexer. The frame FIFO's reset checks do not run in
  Icarus.
* The gate-level smoke test reuses this testbench on the synthesized netlist and is described in
  the release notes.
* ``make top-all`` passed all 26 scenarios on the RTL of 973cb4f, and the rate runs are those of
  the release 1.6 build.
