Clock and reset plan
====================

The design runs in four clocks. Two PLLs make three of them from the 25 MHz board oscillator (an
assumed part) on ``ULC_GPLL0T_IN``, and the PHY supplies the fourth on ``PCLKT7_0``. PLL A is fixed
in the upper left corner, whose dedicated input is that ball, so the SRAM and core clocks take
their reference without fabric routing. PLL B is fixed in the lower left corner and takes the
same reference through the routing, so any jitter that the route adds reaches only tx_clk. We
treat every pair of clocks as asynchronous.

================ ========= ============================ =========================================
Clock            Frequency Source                       Used by
================ ========= ============================ =========================================
``rx_clk``       125 MHz   ``rgmii_rxc`` (PHY RXC)      receive DDR registers, receive MAC, write
                                                        side of the receive FIFO, RXC watchdog
                                                        divider
``tx_clk``       125 MHz   PLL B ``CLKOP``              transmit MAC, read side of the transmit
                                                        FIFO, transmit DDR registers and
                                                        ``rgmii_txc``
``sram_clk``     150 MHz   PLL A ``CLKOP``              SRAM controllers, SRAM sides of the bank
                                                        crossings, SRAM pin registers with the
                                                        read capture, forwarded SRAM clocks, bank
                                                        soft reset timing
``core_clk``     100 MHz   PLL A ``CLKOS2``             host port with the register map, MDC and
                                                        flash clock, cutter, prefix table, lanes,
                                                        collector, bank ports, links, core sides
                                                        of every crossing
================ ========= ============================ =========================================

The LPF gives every clock its frequency, on the ports ``clk25`` (25 MHz) and ``rgmii_rxc`` and on
the nets ``tx_clk``, ``sram_clk`` and ``core_clk``. nextpnr also derives the three PLL clocks from
``clk25``, and ``flow/report.py`` fails a run in which a clock is not constrained to its target.

Three clocks leave the device without a clock net of their own. Each SRAM clock is ``sram_clk``
inverted through an ``ODDRX1F`` beside its pin, so the SRAM samples half a cycle after the I/O
registers launch. MDC is a core register that toggles every 21 cycles (420 ns period), and the
flash clock a core register that toggles every 4 cycles (80 ns period), which leaves through
``USRMCLK``.

PLL settings
------------

Both PLLs feed back from ``CLKOP`` and divide the input by one, so the phase detector runs at
25 MHz.

===== ========== =========== ========= ========================= =============================
PLL   CLKFB_DIV  VCO         Output    Divider, CPHASE, FPHASE   Result
===== ========== =========== ========= ========================= =============================
A     6          600 MHz     CLKOP     4, 3, 0                   150 MHz, reference phase
A                            CLKOS2    6, 5, 0                   100 MHz
B     5          625 MHz     CLKOP     5, 4, 0                   125 MHz
===== ========== =========== ========= ========================= =============================

The feedback output sets the VCO. For PLL A, 25 MHz x 6 = 150 MHz at ``CLKOP`` and
150 MHz x 4 = 600 MHz at the VCO. For PLL B, 25 MHz x 5 x 5 = 625 MHz. Both lie inside the
400 to 800 MHz range of the ECP5 VCO. A ``CPHASE`` equal to the divider less one is zero phase, and
each further ``CPHASE`` step delays an output by one VCO period (1.667 ns for PLL A), each
``FPHASE`` step by an eighth of one (208 ps).

``CLKOS`` and ``CLKOS3`` of PLL A and every secondary output of PLL B are disabled or left open.
Read data is captured on ``sram_clk`` itself, because the input register of a data pin shares its
I/O logic block, and so its clock, with the output and tristate registers of that pin. The
``clock_reset`` testbench measures the three PLL output periods.

The charge pump and loop filter attributes (``ICP_CURRENT``, ``LPF_RESISTOR``) are the values that
the Trellis ``ecppll`` tool gives for these frequencies.

Resets
------

Every reset is active low, asserted asynchronously and released on the third edge of its own clock
by a ``reset_sync`` cell. The base resets follow only the board reset and PLL A. The domain resets
add the soft resets, and the bank views combine the core reset with a bank's reset. The rx and tx
soft resets are the exception to the asynchronous assertion (Soft resets below).

==================== ============================ =========== ====================================
Reset                Asserted by                  Released on Resets
==================== ============================ =========== ====================================
core base            board reset, PLL A unlocked  core_clk    soft reset stretchers, RXC watchdog,
                                                              PHY reset counter, core side of each
                                                              bank soft reset request, STATUS bank
                                                              synchronizers, MDIO master
sram base, per bank  board reset, PLL A unlocked  sram_clk    that bank's soft reset request, wait
                                                              and hold counters
``rx_rst_n``         board reset, RXC lost, rx    rx_clk      receive MAC, the frame being written
                     soft reset                               into the receive FIFO
``tx_rst_n``         board reset, PLL B unlocked, tx_clk      transmit MAC, the frame being read
                     tx soft reset                            from the transmit FIFO
``core_rst_n``       board reset, PLL A unlocked, core_clk    every core_clk unit outside
                     core soft reset                          ``clock_reset`` but the MDIO master,
                                                              both FIFOs through their clear, the
                                                              transmit MAC and the source of the
                                                              FCS error pulses through a
                                                              ``reset_sync`` on their clock, and
                                                              every bank view
``sram_rst_n[b]``    board reset, PLL A unlocked, sram_clk    bank ``b``'s two views only, and
                     soft reset of bank ``b``                 STATUS bits 11:8
bank ``b`` core view ``core_rst_n``,              core_clk    core sides of bank ``b``'s lookup,
                     ``sram_rst_n[b]``                        load and return crossings
bank ``b`` sram view ``core_rst_n``,              sram_clk    sram sides of the same three
                     ``sram_rst_n[b]``                        crossings, bank ``b``'s controller
``phy_reset_n``      board reset, PLL A unlocked  core_clk    the PHY, released 10 ms (1,000,000
                                                              core cycles) after the core base
                                                              reset
==================== ============================ =========== ====================================

``core_rst_n`` reaches 11,625 register reset pins. Place and route puts it behind a ``DCCA`` onto
a global network before packing (``constraints/globals.py``), because on fabric routing its ripups
kept router1 from finishing on some seeds. Its release is still a synchronous release on
``core_clk``, and it is bounded by calculation below (Core reset release).

A core reset keeps the link number, the SRAM contents and the prefix table, as the interface
describes.

Soft resets
~~~~~~~~~~~

The SOFT_RESET register sends single core-cycle pulses. A soft reset of rx, tx or core is held for
8 core cycles (80 ns), which covers at least four cycles of every target clock, as the interface
requires. The counters that stretch it run on the core base reset, so a core soft reset cannot cut
its own pulse short.

A soft reset of rx or tx crosses to its clock on a ``sync_bit`` and clears the stages of a
``soft_reset_sync`` on an edge, so ``rx_rst_n`` and ``tx_rst_n`` fall from a register as they rise.
A frame crossing keeps its committed and released counts through a reset of one side, and the
side reset also enters their step enables as a plain input. That path is timed, whereas the
asynchronous clear of the registers that drive the step is not. A stopped RXC and an unlocked
PLL B still assert the reset at once, when no edge of the clock can race it.

A bank soft reset crosses to ``sram_clk`` as a toggle (``pulse_sync``) and then waits in the sram
domain. While it waits, ``sram_reset_pending`` stops the controller from issuing another read or
write, and the controller raises ``sram_reset_ready`` once no write is left in its issue or data
phase. The wait ends there, or after 64 sram cycles so that a stalled bank cannot hold it off, and
the bank reset is then asserted for 8 sram cycles.

Bank views
~~~~~~~~~~

Each bank has two views of its reset in ``bank_path``, one ``reset_sync`` on each clock, both
asserted by a core reset or by that bank's reset. Both sides of the bank's lookup, load and return
crossings are therefore cleared together, so no pointer of the old side is seen by the new one.
The views take the core reset from a core_clk register of their own bank, which is cleared by
``core_rst_n`` and set a core cycle after it releases. The core reset's synchronizer lies near the
host port, and its route across the die into bank 1's sram view (7.12 ns) was the longest core to
sram path on seed 1 of the revision 5 image, which hid the crossings' own delays. The register
moves that route into core_clk, where it has the 10 ns period, and each bank keeps its copy. The
sram view resets the controller through two local registers, one for the issue side and one for
the read pipeline, pairing and credit, which release one sram cycle after the view. The queue, the
write data phase, the read tags and the retired count of the controller are all cleared, so no
read issued before the reset returns after it.

The bank port is reset by ``core_rst_n`` only. It reads the core view as data, through two
registers, and answers every lookup on its outstanding list with an aborted record. A lookup it
takes in the two cycles before it sees the view low is answered the same way. While the view
is low it pops nothing from its link buffers, so lookups and load words still in the links wait
and go to the SRAM after the bank reopens. Load words it had passed to the crossing and that were
not yet retired are counted as retired at once, so ``load_idle`` does not wait for them. They are
lost.

RXC watchdog
~~~~~~~~~~~~

RXC is lost when ``rx_clk`` divided by four has not toggled for 32 core cycles (320 ns). The
divided clock toggles every 16 ns at 125 MHz and every 80 ns at 25 MHz, so a link at 100 Mb/s is
not taken as lost, while a stopped clock is found within 0.4 us. The flag starts set, so the rx
domain is held in reset until RXC runs, and when RXC returns the rx reset is released by the clock
it was waiting for. The divider is reset by the board reset alone, because only its changes are
used.

The PHY reset follows only the board reset and PLL A. The 10 ms hold is an assumed PHY figure.
Loss of the oscillator is expected to drop both PLL locks, which holds every domain, rx included
through the watchdog's reset value.

Core reset release
~~~~~~~~~~~~~~~~~~

The release of ``core_rst_n`` leaves the last stage of ``core_sync`` on a ``core_clk`` edge, passes
the inverter LUT that synthesis puts on that stage, runs over fabric routing to the ``DCCA`` and
then over the global tree to every reset pin, and must arrive within one core period. nextpnr
models the global net with no delay to any of its sinks, so its timing report says nothing useful
about this path, and we bound it here.

``flow/reset_route.py`` reads the fabric routes from a routed design and adds the cell figures of
the Trellis database (speed grade 8, the largest of its three figures) and the assumed tree delay
and skew. The figures below come from the release 1.3 build on the committed seed 1 (commit
e9d3757, run 3 of the run record "Place and route of the revision 5 update image"). The
synchronizer was placed at X12/Y7 and the ``DCCA`` at X67/Y0, in the middle of the top edge.

=============================================== ========== ======================
Item                                            Delay (ns) Source
=============================================== ========== ======================
clock to Q, ``core_sync`` stage 2               0.395      Trellis
route to the inverter LUT at X12/Y6             0.578      routed design
inverter LUT                                    0.180      Trellis
route to the ``DCCA`` at X67/Y0                 3.391      routed design
global net, as nextpnr models it                0.000      routed design
``DCCA``, centre multiplexers, spine and branch 2.200      assumed
recovery (LSR setup) at the reset pin           0.287      Trellis
``core_clk`` skew, synchronizer to reset pin    0.200      assumed
Total                                           7.231
Core period                                     10.000
Margin                                          2.769
=============================================== ========== ======================

The release 1.2 design (a752ff9, committed seed 1) gave 6.985 ns by the same calculation, with its
synchronizer at X25/Y18, and the release 1.1 design (b1fd0be) 7.078 ns, with its synchronizer at
X22/Y13. The release 1.6 design (973cb4f, committed seed 1) gives 6.866 ns.

The tree delay is the upper end of the 1.0 to 2.2 ns that the RGMII timing note assumes for the
primary tree beyond its modelled route, and the skew is the one the SRAM timing note assumes within
one primary clock net. The launching and capturing edges come from the same ``core_clk`` tree, so
their insertion delays cancel apart from that skew, while the reset tree's whole delay counts
against the period. The largest term is the 3.4 ns fabric route to the top edge. The path would
still fit with a tree of 4.9 ns.

Removal holds easily. The earliest release arrives at least the smallest clock to Q (0.329 ns) and
the 1.0 ns lower end of the tree after the edge, against an LSR hold of zero and 0.2 ns of skew.

``make reset-route-check`` repeats the calculation in the release on the routed design of the
committed seed and fails when the total exceeds the period. It first runs with a period of 3 ns
and must fail there. The tree delay and skew stay assumed until a board measures them.

Crossings
---------

Every signal that leaves its clock domain goes through one of the cells below. Multi-bit values
cross only as Gray-coded pointers or counts that change by one per step, each into two flip-flops
marked ``async_reg`` on the receiving side. Data held in a crossing's memory is written before the
pointer that publishes it.

========================== =============== ================================ ==============
Crossing                   From, to        Cell and synchronizer            Bound class
========================== =============== ================================ ==============
received frames            rx to core      ``frame_fifo``, Gray count of    rx to core
                                           committed frames (5 bits)
received frames released   core to rx      ``frame_fifo``, Gray count of    core to rx
                                           released frames
frames to send             core to tx      ``frame_fifo``, committed count  core to tx
frames sent and released   tx to core      ``frame_fifo``, released count   tx to core
FCS error pulses           rx to core      ``pulse_sync``                   rx to core
lookups, per bank          core to sram    ``bank_crossing``, 4 entries of  core to sram
                                           41 bits, Gray pointers both ways
load writes, per bank      core to sram    ``bank_crossing``, 4 entries of  core to sram
                                           57 bits
returned words, per bank   sram to core    ``bank_crossing``, 16 entries of sram to core
                                           87 bits (two words each)
load words retired         sram to core    8-bit Gray count of each         sram to core
                                           controller into two flip-flops
                                           of its ``bank_port``
bank views, per bank       core and sram   one ``reset_sync`` on each       release only
                           to both         clock
FIFO clears                core to rx, tx  ``reset_sync`` of each FIFO side release only
domain resets              core to rx, tx  ``sync_bit`` and                 release only
                                           ``soft_reset_sync`` on the
                                           target clock
bank soft reset request    core to sram    ``pulse_sync``                   core to sram
bank in reset (STATUS)     sram to core    ``sync_bit``                     sram to core
RXC watchdog               rx to core      ``sync_bit`` on rx_clk / 4       rx to core
MDIO input                 pad to core     ``sync_bit``                     pin, none
========================== =============== ================================ ==============

The dual-clock FIFO cell ``async_fifo`` in rtl/common holds 2^DEPTH_LOG2 entries. No crossing of
the design uses it, and ``common-test`` tests it alone.

MDC and the flash clock are made from core_clk registers, and their data is launched and sampled
in core_clk, so neither is a crossing. ``flash_miso`` is sampled by the SPI master in core_clk at
a point its own clock sets, which the configuration flash timing note budgets. ``c2``, ``c1`` and
the other register values are used only in core_clk.

Routed delays
-------------

nextpnr times each clock on its own and reports, for every pair of clock domains, the longest
routed path between them. ``flow/report.py`` reads those lines from every place-and-route run,
prints them as crossing classes (core to sram, sram to core, core to rx, rx to core, core to tx,
tx to core, and the pin classes), and fails the run when a path between two different clocks is
longer than the period of the faster of them.

=============================== =========
Class                           Bound
=============================== =========
core to sram, sram to core      6.67 ns
core to rx, rx to core          8.00 ns
core to tx, tx to core          8.00 ns
=============================== =========

Within that bound a Gray count is never sampled two steps apart, and a memory entry has settled
before the pointer that publishes it arrives. Every crossing of the table above falls into one of
these classes except the resets and the MDIO input. The run records in ``runs/`` keep the figures,
and the latest of them were taken on netlists from before the bank ports and links.

Paths from or to a pin (class ``async``) are printed and not bounded. The SRAM, RGMII, MDIO and
flash pin timing is budgeted by calculation in the interface timing notes. The asynchronous
assertion of a reset is not bounded either. Its release is retimed by the ``reset_sync`` of the
target clock, so the length of its route only moves the cycle in which a domain enters reset. The
release of ``core_rst_n`` inside its own domain is bounded under Core reset release.

Units alone
-----------

Every unit is also placed and routed by itself (``make ooc``), out of context, with about a third
of margin on its clocks: 133 MHz for core_clk, 167 MHz for rx_clk and tx_clk and 200 MHz for
sram_clk. In the whole design a unit's paths grow longer among the other units, so a unit that
only just meets its clock alone would not meet it there.

The host port and the search lane each run seeds 1, 2 and 3 side by side, one core each, and
every seed must meet every clock. Each rule prints one line per seed with its figures and verdict
and a count of seeds passed and failed. A seed that misses fails the rule, and with it the
release's ``ooc`` step. The rank unit, the bank port and the SRAM controller run nextpnr's default
seed, which places differently from seed 1, and the cutter, prefix table and collector run seed 1.

Both rules were seen to fail on a period they cannot meet, the lane's at 135 MHz (seeds 2 and 3
missed, seed 1 met) and the host port's with core_clk at 146 MHz (seed 2 missed). The run record
"Host refusal path and the lane on three seeds" has the figures.
