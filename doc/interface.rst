Seeding accelerator interface
=============================

The host and the device talk over a point-to-point gigabit link in Ethernet II frames of the IEEE
local experimental EtherType ``0x88B5``. The host loads the index with commands, sends read
batches and acknowledges result frames. The device returns result frames, status frames and
command responses. This document gives everything that is seen at the device's ports and
registers.

Top-level ports
---------------

Pins and I/O standards are in the pin and bank plan.

=================== ===== ====== ===========================================================
Port                Dir   Width  Use
=================== ===== ====== ===========================================================
``clk25``           in    1      25 MHz oscillator (assumed board part), bank 7 PLL input
``board_reset_n``   in    1      board reset, active low
``rgmii_rxc``       in    1      receive clock from the PHY, 125 MHz, on PCLKT7_0
``rgmii_rx_ctl``    in    1      RX_DV on the rising edge, RX_DV xor RX_ER on the falling edge
``rgmii_rxd``       in    4      receive data, low nibble on the rising edge
``rgmii_txc``       out   1      transmit clock, 125 MHz, forwarded through an ODDR
``rgmii_tx_ctl``    out   1      TX_EN on the rising edge, TX_EN xor TX_ER on the falling edge
``rgmii_txd``       out   4      transmit data, low nibble on the rising edge
``phy_mdc``         out   1      management clock, 420 ns period (2.38 MHz)
``phy_mdio``        inout 1      management data
``phy_reset_n``     out   1      PHY reset, active low
``flash_cs_n``      out   1      configuration flash chip select
``flash_mosi``      out   1      configuration flash data in
``flash_miso``      in    1      configuration flash data out
``sramN_clk``       out   1      forwarded 150 MHz clock of bank N (N = 0 to 3)
``sramN_addr``      out   21     word address
``sramN_dq``        inout 36     data
``sramN_ce_n``      out   1      chip enable
``sramN_we_n``      out   1      write enable
``sramN_adv_ld_n``  out   1      burst advance or load, held low (every access loads)
``sramN_oe_n``      out   1      output enable, held low (the SRAM times its own output)
=================== ===== ====== ===========================================================

The flash clock leaves through ``USRMCLK``. The PHY is assumed to run in RGMII-ID mode, adding the
clock delays on both directions itself, so ``rgmii_rxc`` is centred in the data eye and
``rgmii_txc`` is launched edge-aligned with the data.

Each SRAM is an assumed 2M x 36 pipelined ZBT part with a read latency of two clocks: the address
is sampled at edge ``t`` and the data is valid to be captured at edge ``t + 2``, and write data is
driven two edges after the write address. Byte writes, clock enable, ZZ, MODE and the second and
third chip enables are tied on the board. The read capture assumes the board delays of the SRAM
interface timing note (clock, address and data out, data back), so a testbench of the top level
must model them.

Frames
------

Every frame addressed to the device's MAC address ``02:53:45:45:44:01`` or to broadcast with the
EtherType ``0x88B5`` and a good FCS is taken. The device sends from its own address to the source
address of the last frame that passed the address, EtherType and FCS checks and was stored in the
receive buffer, whatever its type, sequence number or link number. After power-up and after a core
reset it sends to broadcast until such a frame arrives. The payload starts with an 8-byte header.
Every multi-byte field is little-endian.

========= ====== ==========================================================================
Bytes     Field  Content
========= ====== ==========================================================================
0         type   1 command, 2 batch, 3 result, 4 host acknowledgement, 5 device status,
                 6 command response
1         flags  bits 7:4 link number, bits 3:0 zero except in device status
2 to 3    length payload bytes from the start of this header, without Ethernet padding
4 to 5    seq    sequence number (see below)
6 to 7    aux    depends on the type
========= ====== ==========================================================================

A frame is dropped and counted as malformed when its length field is below 8 or beyond the
payload, its type is unknown or is one the device sends (3, 5, 6), a command's operation is
unknown or its body length does not match its counts, a batch's reads run past its length, or a
batch has more than 255 reads. A frame with a bad FCS or with RX_ER asserted anywhere from its
preamble to its last byte is dropped and counted as an FCS error. A frame shorter than 64 bytes
is dropped without a count, whatever its FCS.

Any number of preamble bytes before the SFD is accepted, none included, and a byte of another
value there starts no frame. RX_ER changes this, because RXD carries no data under it. A byte
with RX_ER ahead of the frame is taken as a preamble byte whatever its value, 0xD5 included.
Behind it the frame begins after the next SFD or at the first byte without RX_ER that is neither
0x55 nor 0xD5, whichever comes first, and the frame's length is counted from there. A frame
starts only where RX_DV rises, so after an rx reset or a loss of RXC the rest of a frame in
progress is ignored. RX_ER without RX_DV (false carrier, carrier extension) is no frame and
counts nothing. Flags bits 3:0 of a host frame, fields named zero and bytes after a batch's last
read are ignored.

Batch
~~~~~

``seq`` is the host sequence number and ``aux`` the number of reads, at most 255. Each read is one
byte of length ``len`` followed by ``ceil(len / 2)`` bytes of 4-bit base codes, the low nibble
first: 0 A, 1 C, 2 G, 3 T and any other value N. A batch whose reads run past its length is
malformed.

Command
~~~~~~~

``seq`` is the host sequence number and ``aux`` the operation.

=== ==================== ======================================================================
Op  Name                 Body
=== ==================== ======================================================================
1   register write       ``k`` entries of address (2 bytes), zero (2 bytes), data (4 bytes),
                         executed in order
2   register read        address (2 bytes), zero (2 bytes); answered by a command response
3   SRAM write           bank (1 byte), zero (1 byte), count (2 bytes), start address (4
                         bytes), then ``count`` words of 5 bytes, bits 35:0 of each word
4   prefix write         first entry (2 bytes), count (2 bytes), then ``count`` entries of
                         ``lo`` (3 bytes) and ``hi`` (3 bytes)
5   flash transfer       write count (2 bytes), read count (2 bytes, at most 1,492, one frame;
                         more is malformed), write bytes; chip select is held for the whole
                         transfer and the read bytes follow the written ones. Answered by a
                         command response carrying the read bytes
=== ==================== ======================================================================

SRAM and prefix writes are carried out through the SRAM and prefix windows of the register map and
have exactly their effect:

* an SRAM write writes SRAM_ADDR with bank bits 1:0 and start bits 20:0, then SRAM_DATA_HI and
  SRAM_DATA_LO for each word,
* a prefix write writes PREFIX_ADDR with the first entry's bits 13:0, then PREFIX_LO and PREFIX_HI
  for each entry.

An SRAM or prefix write of no words or entries is well formed and writes only the address
register. A register write of no entries does nothing, and a flash transfer of no bytes lowers
chip select for two core cycles without a clock edge and is answered by a response without read
bytes.

A command completes when its last effect has taken place, and for an SRAM write that is when the
bank has written its last word. A prefix write completes when its last entry leaves the register
map, and the entry reaches the table ``PREFIX_STAGES`` + 1 cycles later, which no later frame can
observe.

The flash holds the golden image and the boot header in its first 4 MB (an assumed 16 MB part) and
the update image above address 0x400000. A flash transfer whose opcode programs or erases (0x02,
0x12, 0x32, 0x34, 0x38, 0x20, 0x21, 0x52, 0x5C, 0xD8, 0xDC, 0x60, 0xC7) at an address below
0x400000, or erases the whole chip, is refused. It is answered by a response without read bytes and
counted as a refused write. The opcodes 0x12, 0x21, 0x34, 0x5C and 0xDC carry a four-byte address
and the others, chip erase apart, a three-byte one. The guard judges the address modulo 16 MB (its
low 24 bits), with address bytes missing from a short transfer taken as zero. Status register writes
are not guarded. To keep an interrupted update bootable, the host erases the sector that holds the
update's preamble first and programs the page with the preamble last, after the rest of the image
has been written and read back.

Result
~~~~~~

``seq`` is the result sequence number and ``aux`` the number of records ``m`` (0 to 160). The body
is the batch's host sequence number (2 bytes), zero (2 bytes) and ``m`` records of 9 bytes,
bits 71:0 of each record. Record formats are in the specification.

A host parses a seed's records from its header alone. ``following`` gives the number of records
that belong to the seed. Header bits 71:70 tell what they hold: variant records when zero, three
positions a record when 1 (an exact seed, ``hi - lo`` positions), and two positions with their
variant keys a record when 2 (a one-mismatch seed, ``hi`` positions). Fields past the last
position are zero and are skipped by count, never by value, since 0 is a legal position.

The records of one batch, in read order, are cut into frames of 160. The last frame of a batch
holds the remainder, from 1 to 160 records, and a batch with no records gives one frame with no
records. Frame boundaries therefore depend only on content, and a resent frame is identical to the
first copy.

Host acknowledgement
~~~~~~~~~~~~~~~~~~~~

``seq`` is the next result sequence number the host expects, so every earlier result frame is
acknowledged. Bit 0 of ``aux`` asks for every frame from ``seq`` on to be sent again. An
acknowledgement is not sequenced and is acted on as soon as it is received, even while a command
waits. An acknowledgement whose ``seq`` lies outside the range from the oldest unacknowledged result
to the next result to be sent is ignored and counted as malformed.

Device status
~~~~~~~~~~~~~

``seq`` is the next host sequence number the device expects and ``aux`` the batch limit. The body
is the next result sequence number to be sent (2 bytes), the oldest unacknowledged result sequence
number (2 bytes), the status register (4 bytes) and the error counter register (4 bytes). Flag
bit 0 is set from a core reset until the first sequenced frame is taken.

Command response
~~~~~~~~~~~~~~~~

``seq`` is the sequence number of the command and ``aux`` its operation. For a register read the
body is the address (2 bytes), zero (2 bytes) and the data (4 bytes). For a flash transfer it is the
read bytes.

Link protocol
-------------

Every frame carries a 4-bit link number in bits 7:4 of its flags. The device's link number is 0
at power-up, grows by one (modulo 16) at every core reset and is kept across core resets. The device
sends its own number in every frame. The host copies the number of the last status frame it took
into every frame it sends, and when the number changes it restarts its side of the link at sequence
0. The host also restarts when a status frame has the restart flag set and expects a number other
than the host's own next one, which covers a device that was reconfigured or power-cycled and came
back with the same link number. A host frame whose link number differs from the device's is dropped without effect and counted
as out of sequence, and a sequenced one is answered by a status frame. This keeps a frame that was
in flight across a core reset from being taken as a frame of the new link.

Commands and batches share one host sequence space, which starts at 0 after a core reset. A
sequenced frame is taken when its ``seq`` equals the expected number, it is not malformed, no
command is waiting, and for a batch when the device is in search mode and the batch limit allows
it. A batch in load mode is dropped and counted in ERRORS bits 15:8, malformed or not, so a batch
can never be left buffered in front of a mode change that waits for the engine to drain. A frame
dropped because the receive buffer has no room for it whole is not counted. Taking it advances the
expected number by one, exactly once. Apart from the repeats and the SOFT_RESET write described
below, any other sequenced frame is dropped without effect and counted. Sequence numbers are
compared as 16-bit differences.

The device keeps the sequence number and operation of the last command it took, and the last
command response it sent. A command frame whose ``seq`` and operation equal those of the last
command is a repeat. A repeat is never executed again and is not counted. It is answered by a
status frame and, when the last command has a response and has completed, by the kept response,
byte for byte as it was first sent. A register read that clears a flag (ERRORS clears STATUS
bit 4, STATUS clears bit 5) therefore loses nothing when its response is lost. A repeat that
arrives while the last command still runs is held like any sequenced frame, and one that arrives
while the command waits is answered by a status frame only. The kept response is lost when the
next command is copied into the command buffer, even a malformed one, and a core reset clears it.

Only the last command can be repeated, so we use these host rules:

* a command whose response has not arrived is sent again with its own ``seq`` once a status frame
  shows that it was taken,
* no further command is sent until the response of an answered command has arrived, while
  batches may follow it,
* a register write, SRAM write or prefix write has no response, and the status frame that shows
  it taken is its answer.

The batch limit is a cumulative count: the host may send batch number ``b`` (counting from 0 after
a core reset) while ``b`` is below the limit, both compared as 16-bit differences like sequence
numbers. The limit starts at the number of batch buffer slots
(8) and grows by one whenever a slot is freed. Because it is absolute, a lost status frame loses
nothing, and the next status frame carries the same or a larger limit.

A device status frame is sent after every sequenced frame received, whether taken or dropped,
whenever the batch limit grows, and every millisecond in any case. A lost status frame is therefore
repaired within a millisecond, and neither side can wait forever on the other.

A command that cannot complete at once waits. A mode change waits for the engine to drain. A
sequenced frame that arrives while a short command runs is held until that command completes.
While a mode change, a flash transfer or a requested core reset waits, the device keeps reading
received frames: acknowledgements are acted on, and every sequenced frame is dropped, so the host
sends it again after the command completes. The engine drains because result acknowledgements
still free the replay ring.

One command is taken while another waits. A command frame with the expected ``seq`` that holds
exactly one register write (length 16) to SOFT_RESET is taken, advances the expected number and
acts at once, ahead of the waiting command. Every other frame, a single write to another register
included, is still dropped and counted. The waiting command keeps waiting, so a mode change held
up by a bank that stopped answering completes once the bank's soft reset has ended its lookups
and the engine has drained. A core bit in such a write resets core at once, without waiting for
the command, and the waiting command ends with the rest of the core state. The SOFT_RESET write
becomes the last command, so a repeat of it gets a status frame only, and the response of the
command it overtook can no longer be repeated.

Result frames are numbered from 0 after a core reset and kept in the replay ring until
acknowledged. The device resends every unacknowledged frame, oldest first, on a request from the
host or when the oldest has waited for the replay timeout (5 ms at reset) without the
acknowledged number advancing. A request is served before new frames. A time-out resend
waits until no new frame is waiting, so new frames still leave between resends. The timeout
counts from the end of the last resend, and REPLAY_TIMEOUT = 0 turns it off.

The ring holds 4,096 records in at most 64 frames. Finished reads enter it in read order, and a
read enters only when the ring has room for ``B`` records of each of its seeds and at least 16
frames are free, because the largest read (1,936 records) can close 14 frames. Until then the read
waits, which slows the engine and cannot deadlock it. With one record a frame the engine therefore
waits with 49 frames unacknowledged, and with large frames at about 4,000 records (more than 4,040
for reads of 14 seeds at ``B`` = 4).

At the rated point (14 seeds a read) the records fill first when 48 frames hold more than
4,096 - 14 x ``B`` records, about 84 records a frame. At ``B`` = 4, with 16.2 records a read in
the full-size model run, batches must therefore average at least six reads (5 x 16.2 = 81). With
locate on at ``B`` = 5 and 29.2 records a read, three reads a batch are enough (3 x 29.2 = 88).

Seed length, stride, record budget, mismatch enable and locate enable are latched into a batch when
it is taken.
A register write therefore applies exactly from the next batch in sequence order.

Where requests meet
~~~~~~~~~~~~~~~~~~~

The tables below give the outcome wherever two requests can meet on one address or resource at the
ports and registers. Where the design leaves the order open, the row says so and why that is safe.
The outcomes were read from the RTL. Not every row has a testbench case of its own.

Search
^^^^^^

========================================= ==========================================================
Requests                                  Outcome
========================================= ==========================================================
two lanes' lookups to one bank            The bank port takes one lookup a cycle from its four
                                          lookup link buffers, round robin from the lane after the
                                          last one taken. The order is free, because every record
                                          returns to the lane and context that asked for it and
                                          the collector puts results in read order.
lookups of one lane to one bank           Taken and answered in the order the lane sent them.
lookups of one lane to several banks      Answered in any order. The order is free, because the
                                          lane matches each record to its context.
two lanes' prefix requests                Round robin in the prefix table, one a cycle. The order
                                          is free, because each response carries its lane and
                                          request number.
a lookup and a reset of its bank          A lookup that the bank port has taken (pick register,
                                          crossing, SRAM pipeline or outstanding list) gets an
                                          aborted record, and a record already started is
                                          completed with aborted words. The seed ends aborted and
                                          is counted in SEEDS_ABORTED, and its read still
                                          finishes in read order. Lookups still in the link
                                          buffers wait and get normal records after the bank
                                          reopens. In search mode the SRAM contents are kept and
                                          index incomplete is not set.
a lookup and a core reset                 Every read in flight is lost with the rest of the core
                                          state, and the link restarts as described above.
a record word with no lookup outstanding  The bank port drops the word and counts it in
                                          STRAY_WORDS.
a row lookup of no words                  The bank port refuses it. It is taken like any other
                                          lookup, waits in the pick register until every lookup
                                          taken before it has been answered, and is then
                                          answered without a read by a one-word aborted record
                                          (first, last and aborted high, index 0, word 0, its own
                                          context and target). Lookups behind it wait, so records
                                          keep the order of their lookups. The seed ends aborted
                                          and is counted in SEEDS_ABORTED. A lane that sends one
                                          must reserve one word for its record. The lanes never
                                          send one, since every step reads at least one count
                                          word.
walks of one located seed                 Run one at a time, in the order of the positions in the
                                          seed's records. Each position is placed by its rank in
                                          suffix array (and variant key) order, and the seed's
                                          records are sent only after its last walk has ended.
a walk lookup and a reset of its bank     Answered like a search lookup with an aborted record.
                                          The seed ends aborted and is counted in SEEDS_ABORTED.
                                          A walking context has one lookup outstanding, so no
                                          record of the seed is owed once that record is in, and
                                          the context is then reused.
walks and searches of one lane            Share the lane's lookup queues, links and return
                                          queues, one lookup a cycle. The order is free, because
                                          every record names its context.
========================================= ==========================================================

Loading
^^^^^^^

========================================= ==========================================================
Requests                                  Outcome
========================================= ==========================================================
two writes to one SRAM address            The SRAM window is the only writer, and commands run one
                                          at a time, so words reach a bank in sequence order and,
                                          within a command, in word order. The bank's load link,
                                          crossing and controller keep that order, so the later
                                          write in sequence order wins. Writes to different banks
                                          complete in any order, which is free because they never
                                          share an address.
SRAM_DATA_LO write while a word is queued The write waits until the queued word has entered its
                                          bank's load link. Each word keeps the bank and address
                                          of its own write, so a later SRAM_ADDR write does not
                                          move it.
a load write and a bank reset             A soft reset of the bank waits for a write in its data
                                          phase, at most 64 sram cycles. Words that the bank port
                                          had passed on and the SRAM had not yet written are lost,
                                          and counted as retired, so an SRAM write command still
                                          completes. Words still in the load link are written
                                          after the bank reopens. In load mode the reset sets index
                                          incomplete.
a load write and a core reset             Every word not yet written is lost, and index incomplete
                                          is set.
LOAD_COMPLETE and outstanding load writes The write waits until ``load_idle`` shows every word
                                          retired and no word has been queued for four cycles.
LOAD_COMPLETE and a bank reset            Index incomplete is set in every cycle in which a bank
                                          is seen in reset in load mode, ahead of a LOAD_COMPLETE
                                          write in the same cycle. Only a LOAD_COMPLETE that takes
                                          effect after the reset has ended clears it.
two prefix writes to one entry            The later in sequence order wins.
a prefix write and a lookup               They never meet. Prefix writes are refused in search
                                          mode, lookups run only in search mode, and a mode change
                                          waits for the engine to drain. A prefix write reaches the
                                          table ``PREFIX_STAGES`` + 1 cycles after its PREFIX_HI
                                          write, which is after its command has completed and long
                                          before the mode write of a later command can take effect.
========================================= ==========================================================

Registers and commands
^^^^^^^^^^^^^^^^^^^^^^

========================================= ==========================================================
Requests                                  Outcome
========================================= ==========================================================
a register write and a batch              Sequence order decides. ``L``, stride, ``B``, mismatch
                                          and locate enable are latched into a batch when it is
                                          taken, so locate switches exactly between two batches,
                                          and
                                          the C arrays and the prefix and SRAM windows are refused
                                          in search mode.
REPLAY_TIMEOUT write and waiting results  The new value reaches the collector ``RESULT_STAGES``
                                          cycles after the register changes. A running replay
                                          timer counts on from the value it was loaded with and
                                          takes the new one at its next restart. A timer that a
                                          value of 0 had stopped starts at once with the new
                                          value. A value of 0 stops it at once.
PHY_MDIO write while a frame runs         The write waits until the management frame ends, and
                                          then starts its own.
a core reset during a management frame    The frame is finished on the wire, because it cannot be
                                          cut. PHY_MDIO reads busy until it ends, with the data
                                          of that frame after a read, and a PHY_MDIO write on the
                                          new link waits for it.
a mode write and buffered batches         The write waits until the engine is idle, the batch
                                          buffer is empty and the load writes have settled.
index incomplete and a waiting mode write The flag is checked in every cycle while a mode write to
                                          search waits, and the write is refused and counted as
                                          soon as the flag is set.
a repeat of the last command              Answered by a status frame and, once the command has
                                          completed and has a response, by the kept response. It
                                          is never executed again and not counted. A repeat that
                                          arrives while the command runs is held until it
                                          completes, and one that arrives while it waits gets a
                                          status frame only.
a repeat and a new command                Once the new command has been taken it is the last one.
                                          A repeat of the old command is then dropped as out of
                                          sequence and counted, and the kept response is lost
                                          when the new command is copied into the command buffer.
                                          A frame with the last ``seq`` and another operation is
                                          not a repeat.
an older command or batch sent again      Dropped as old and counted, and a status frame repeats
                                          the expected number.
a clearing register read and its repeat   The repeat returns the kept response, and the flag is
                                          cleared once.
SOFT_RESET write and a waiting command    The single SOFT_RESET write is taken and its rx, tx and
                                          bank bits act at once. The waiting command keeps
                                          waiting, and a mode change completes once the engine has
                                          drained. A core bit resets core at once, and the waiting
                                          command ends with the rest of the core state. The
                                          overtaken command can no longer be repeated.
flash transfer and a waiting mode change  Dropped and counted like any other sequenced frame, and
                                          sent again by the host once the mode change has
                                          completed. A mode write that arrives while a flash
                                          transfer runs is dropped the same way.
SOFT_RESET core bit and a flash transfer  Core is reset at once, chip select rises and no response
                                          is sent. The transfer has passed the golden image guard
                                          before its first byte, so a program or erase cut this way
                                          can only touch the update image, which the update order
                                          keeps bootable.
core bit of SOFT_RESET in a command       Core is reset after the command completes. Other bits of
                                          the same write act at once.
CONTROL and RECORD_BUDGET writes in one   Executed in order, each checked against the value that
command, with locate                      the earlier entries left. To set locate with ``B`` = 5
                                          from the reset values, ``B`` is written first. Writing
                                          CONTROL first is refused and counted, and the later
                                          ``B`` write then stands alone.
an ERRORS read and a refused write        STATUS bit 4 stays set when the refusal falls in the
                                          cycle of the read.
an RXC loss and a STATUS read             The read clears the flag in the cycle it samples it, and
                                          a loss seen in that cycle stays set.
a counter read while it counts            The read returns the counter as it stands one cycle after
                                          the read starts. Events still in the stage registers
                                          between their unit and the host port, a few cycles long,
                                          appear in the next read. The order is free, because no
                                          counter is cleared by a read or steps back, and every
                                          event is counted exactly once.
an acknowledgement and a resend request   Frames are handled in arrival order. An acknowledgement
                                          moves the acknowledged number first, and its resend bit,
                                          or a later request, restarts sending from that number
                                          once the frame on the wire has ended. A resend request
                                          and a replay timeout together start one resend. An
                                          acknowledgement that arrives during a resend skips the
                                          frames it acknowledges, apart from the one being sent.
an acknowledgement behind a held frame    A sequenced frame held while a short command runs holds
                                          the frames behind it, acknowledgements included, until
                                          that command completes.
========================================= ==========================================================

Register map
------------

Registers are 32 bits wide on the core clock. Addresses are byte addresses.

======= ==================== ==== ============ ===============================================
Address Name                 Type Reset        Content
======= ==================== ==== ============ ===============================================
0x000   ID                   RO   0x5EED0107   bits 31:16 0x5EED, bit 8 locate built in, bits
                                               7:0 image revision (1 release 1.0, 2 release
                                               1.1, 3 release 1.2, 4 release 1.3, 5 release
                                               1.4, 6 release 1.5, 7 release 1.6)
0x004   CONTROL              RW   0x00000002   bit 0 mode (0 load, 1 search), bit 1 mismatch
                                               search enable, bit 2 locate enable
0x008   STATUS               RO   see below    bit 0 mode, bit 1 index incomplete, bit 2
                                               engine idle, bit 3 mode change waiting, bit 4
                                               refused write since last read of ERRORS, bit 5
                                               RXC lost since last read of STATUS, bits 11:8
                                               sram bank in reset
0x00C   SEED_LENGTH          RW   20           ``L``, 14 to 32
0x010   STRIDE               RW   10           1 to 255
0x014   RECORD_BUDGET        RW   4            ``B``, 1 to 8, at least 5 while locate is set
0x018   SOFT_RESET           WO   0            write 1 to pulse: bit 0 rx, bit 1 tx, bit 2
                                               core, bits 7:4 sram banks 0 to 3
0x01C   LOAD_COMPLETE        WO   0            write 1 in load mode to clear index incomplete
0x020   REPLAY_TIMEOUT       RW   500000       core cycles before the replay starts
0x024   PHY_MDIO             RW   0            write: bit 30 read, bits 25:21 PHY, bits 20:16
                                               register, bits 15:0 data, starts a frame; read:
                                               bit 31 busy, bits 15:0 last data read, kept
                                               across a core reset
0x040+  C2[k]                RW   0            ``C2[k]`` at ``0x040 + 4k``, bits 23:0
0x080+  C1[c]                RW   0            ``C1[c]`` at ``0x080 + 4c``, bits 23:0
0x100   PREFIX_ADDR          RW   0            next prefix entry, bits 13:0
0x104   PREFIX_LO            RW   0            bits 23:0
0x108   PREFIX_HI            WO   0            bits 23:0; the write stores the entry and
                                               increments PREFIX_ADDR
0x110   SRAM_ADDR            RW   0            bits 22:21 bank, bits 20:0 address
0x114   SRAM_DATA_HI         RW   0            bits 3:0 are data bits 35:32
0x118   SRAM_DATA_LO         WO   0            bits 31:0; the write queues the word and
                                               increments the address within the bank
0x200   READS_DONE           RO   0            reads finished, reads without seeds included,
                                               wraps
0x204   SEEDS_DONE           RO   0            seeds searched, ambiguous seeds not included,
                                               wraps
0x208   SEEDS_ABORTED        RO   0            seeds aborted by a bank reset or by a
                                               refused row lookup of no words
0x20C   ERRORS               RO   0            bits 7:0 FCS errors, 15:8 frames dropped out of
                                               sequence or over the limit, 23:16 malformed
                                               frames, 31:24 refused register writes; each
                                               field saturates
0x210   RESENT               RO   0            result frames that the replay ring sends
                                               again. A frame that the transmit crossing
                                               sends again after a tx reset is not counted
0x214   STRAY_WORDS          RO   0            record words that a bank port dropped because
                                               no lookup was outstanding, all banks, wraps
0x218   INDEX_ERRORS         RO   0            seeds ended with status index error, wraps
======= ==================== ==== ============ ===============================================

Bits outside a register's fields read 0 and are ignored on write, while ``L``, stride and ``B``
are checked on the whole 32-bit value. WO registers read 0. Writes to RO registers, and
LOAD_COMPLETE written in search mode or with bit 0 clear, are ignored and not counted.

The golden image answers ID with 0x5EED0001 and the update image with 0x5EED0107. The update
images of releases 1.1 to 1.5 answered 0x5EED0102 to 0x5EED0106, so a host can tell which of them
a unit runs. A host reads ID after every configuration and sets locate only when bit 8 is set.
The golden image ignores CONTROL bit 2, reads it back as zero and never sends a header with bits
71:70 set.

STATUS resets to 0x00000006 (load mode, index incomplete, idle). A core reset returns every
register, the C arrays included, to its reset value, except the data kept in PHY_MDIO, and sets
index incomplete, while SRAM and prefix table contents are kept. The host then writes C2 and C1
again, writes LOAD_COMPLETE and selects search mode. Writes to the prefix, SRAM and
C array registers in search mode, a write of ``L``, stride or ``B`` out of range, a write that
would leave locate set with ``B`` below 5 (to CONTROL or to RECORD_BUDGET), and a mode
write to search while index incomplete is set are refused: the register keeps its value and the
refused count in ERRORS grows. Reads of undefined addresses return 0 and writes to them are
ignored. A write to CONTROL that changes the mode waits as described under link protocol.

Soft resets of rx, tx and sram banks are pulses of at least four cycles of the target clock. A soft
reset of core is taken after the command frame that requested it completes, so the host sees its
status frame reporting the new link start. A SOFT_RESET write taken while another command waits
acts at once, core included, as described under link protocol.

STATUS bit 5 is set when the RXC watchdog reports a loss after RXC has run, so the start-up before
the PHY clock runs does not set it. It is cleared by a register read of STATUS and by a core reset.
The rx domain is held in reset for as long as RXC is lost. STATUS in a device status frame is not
a read and clears nothing.
