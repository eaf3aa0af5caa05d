SRAM interface timing
=====================

Each bank is driven from its own I/O cells. Address, CE#, WE# and write data leave from output
registers in the I/O cells, clocked by ``sram_clk`` (150 MHz, period 6.667 ns). The SRAM clock is
forwarded through an ``ODDRX1F`` with ``D0 = 0`` and ``D1 = 1``, so it is ``sram_clk`` inverted and
the SRAM samples half a period after the I/O cells launch. Read data is taken by input registers
in the same I/O cells, also on the rising edge of ``sram_clk``, and moved into the fabric on the
next rising edge. ADV/LD# and OE# are held low, and every other SRAM control is tied on the board.

An ECP5 I/O logic block has one clock for its input, output and tristate registers, so a data pin
cannot capture on a clock of its own phase. ``bank_path`` therefore has no capture clock input.

The place-and-route timer cannot see any of these paths, so they are budgeted here by hand. Every
figure that is not taken from the Trellis timing database for speed grade 8 is assumed.

Figures
-------

The I/O figures come from the Trellis cell timing of speed grade 8 (LVCMOS25), which gives one
corner only. We take the listed value as the maximum and 70% of it as the minimum (assumed).

============================================ ========= ========= ========================================
Path                                         Min (ns)  Max (ns)  Source
============================================ ========= ========= ========================================
forwarded clock to pad, ``t_ck``             1.76      2.51      ODDRX1F 0.74 + PIO output 1.77
address, control, data to pad, ``t_a``       1.95      2.79      output register 1.02 + PIO output 1.77
tristate to pad, ``t_en``                    1.89      2.70      tristate register 0.76 + PIO 1.94
pad to input register, ``t_in``              0.62      0.88      PIO input 0.88
input register setup and hold                0.32      0.26      IREG, setup in the first column
``sram_clk`` skew between I/O cells          -0.20     0.20      assumed, one primary clock net
board trace, every net, ``f``                0.50      1.00      assumed
clock to its address or data trace           -0.10     0.10      assumed, length-matched routing
============================================ ========= ========= ========================================

The SRAM is an assumed 2M x 36 pipelined ZBT part of a 200 MHz grade at 2.5 V, run at 150 MHz.
These are the figures the testbench model uses.

===================== ========= ==================================================
SRAM figure           Value     Meaning
===================== ========= ==================================================
``tCO``               3.0 ns    clock to data valid (assumed)
``tDOH``              1.3 ns    data hold after the next clock (assumed)
``tCHZ``              3.0 ns    clock to high impedance (assumed)
``tCLZ``              1.3 ns    clock to low impedance (assumed)
``tS`` / ``tH``       1.4 / 0.4 address, control and data setup and hold (assumed)
===================== ========= ==================================================

Times below are counted from the ``sram_clk`` edge ``L`` at which the I/O cells launch an access.
The SRAM samples it at ``E = L + P/2 + t_ck + f``.

Address, control and write data
-------------------------------

The address is stable at the SRAM from ``L + t_a + f`` to ``L + P + t_a + f``, and the sampling
edge sits half a period in. The forwarded clock and the address registers sit in different I/O
cells, so the 0.20 ns ``sram_clk`` skew between them is taken off both margins.

* Setup: ``P/2 + t_ck,min - t_a,max - 0.10 - tS - 0.20 = 3.33 + 1.76 - 2.79 - 0.10 - 1.40 - 0.20
  = 0.60 ns``.
* Hold: ``P/2 + t_a,min - t_ck,max - 0.10 - tH - 0.20 = 3.33 + 1.95 - 2.51 - 0.10 - 0.40 - 0.20
  = 2.07 ns``.

Write data leaves its output registers two cycles after its address and is sampled at the second
SRAM edge after the address, through the same kind of path, so it has the same 0.60 ns and 2.07 ns.

Read capture
------------

The data of a read launched at ``L`` is valid at the FPGA pins from
``L + 1.5P + tCO + t_ck + 2f`` to ``L + 2.5P + tDOH + t_ck + 2f``, that is from
``L + 17.51`` ns (maximum delays) to ``L + 20.73`` ns (minimum delays). The capture edge is at
``L + 2P + phi``. Referred to the pins, the input register needs 1.20 ns of setup
(0.32 + 0.88) and -0.36 ns of hold (0.26 - 0.62), and we add the 0.20 ns clock skew to both.

* Setup: ``phi >= 17.51 + 1.20 + 0.20 - 13.33 = 5.58 ns``.
* Hold: ``phi <= 20.73 + 0.36 - 0.20 - 13.33 = 7.56 ns``.

The window for ``phi`` is 5.58 ns to 7.56 ns, centred on 6.57 ns. One period of ``sram_clk``,
``phi = 6.667`` ns, lies inside it with 1.09 ns of setup and 0.89 ns of hold margin, so the input
register captures on the third rising edge of ``sram_clk`` after the launch. A separate capture
phase would gain at most 0.1 ns and cannot share the I/O logic block with the output registers.

The captured word is already in the ``sram_clk`` domain and moves into the fabric on the next
rising edge, a single-cycle path that the timer checks. The read data reaches the controller five
``sram_clk`` cycles after its access register, and the controller's tag pipeline has the same
length.

Bus turnaround
--------------

The controller leaves one idle cycle between a read and a write in either order. Without it the
budget fails both ways:

============ =============================================== ======================================
Order        Without the idle cycle                          With it
============ =============================================== ======================================
read, write  SRAM drives until ``L + 23.18``, FPGA from       FPGA drives from ``L + 28.56``, over
             ``L + 22.39``, 0.8 ns of overlap                 5 ns later
write, read  FPGA drives until ``L + 23.70``, SRAM from       SRAM drives from ``L + 26.89``, 3.2 ns
             ``L + 20.23``, 3.5 ns of overlap                 later
============ =============================================== ======================================

In search mode the banks only read and in load mode they only write, so the idle cycle costs no
bandwidth in either mode.

Simulation
----------

The bank testbench puts transport delays between the pads and each SRAM model: 3.24 ns on the
clock, 3.54 ns on address, control and write data, and 1.60 ns on read data (the maximum pad
figures above with 0.75 ns of trace). The model's setup and hold checks then see the real
relation of clock and address. Note that the model replaces its output data at the clock edge
instead of holding it for ``tDOH``, so in simulation the window closes 1.3 ns earlier than on the
assumed part. The capture edge then sits 2.16 ns after the window opens and 1.51 ns before it
closes. A plusarg adds delay to the read data lines of the board model. The testbench passes with
the read data 1.0 ns earlier and 1.0 ns later, and with 2.5 ns later it captures outside the window
and fails on almost every word (``make bank-negative``).

The lanes of the bank testbench send their lookups through credit links and take the returns
through pipes, two stages each, as the top level connects them. Every record is checked per lane
and bank against the lookup and the image, including the aborted records after each reset, and
each crossing write is checked against the crossing's own full flag.

``make bank-pack`` places the pads of bank 0 alone on their pins of the pin plan and fails unless
all 60 registered pins pack into their I/O logic. With a second clock on the input registers it
stops with the packing error of the first place and route of the whole design.

Bank ports
----------

The core side of each bank is its own ``bank_port``, held with the bank's crossings, controller
and pads in the bank's region, so no ``core_clk`` decision is shared between banks and only the
links stretch across the die. A bank port holds no lane queue. The lanes reserve room for every
record in their own return queues, so the bank port sends a word into the return pipe of its
lane in the cycle it leaves the pipeline, and the return pipes have no ready.

The round robin pops one lane's lookup link into a pick register. The lookup is written into the
lookup crossing from there, with its word count, once the crossing has room, the bank is seen open
and the outstanding list has room. The room test uses a register that holds the crossing's free
count of the last cycle less a write of the last cycle, so no full flag is read in the cycle of
the write. The outstanding list keeps ``{lane, context, target, words}`` of 32 lookups in LUT RAM.
The controller carries no tag, and it pairs any two words that follow each other, since the
bank port routes every word on its own. A crossing entry is ``{paired, second, first}``, each
word ``{last, first, index, data}`` (43 bits).

The distributor takes one entry of the return crossing into a register, then passes one word a
cycle through two more registers to the output register. Every word goes to the lane at the head
of the list, with the context and target kept there, and the word that carries ``last`` pops the
list. A word that arrives with the list empty is dropped and pulses ``stray_word``.

Resets
------

Each bank has one ``reset_sync`` per clock on ``core_rst_n & sram_rst_n[b]``. They reset both
sides of all three crossings and the controller, including its lookup register and read tag
pipeline, so a reset of either domain leaves no read of the old side that could reach a reopened
crossing. The core-side view is also the bank port's view of its bank.

That view falls at any point of a core cycle, together with the crossings' core sides, while the
bank port's own registers stay on ``core_rst_n``. A register that sampled the crossing in that
cycle could take a half-cleared pointer or a word of the wrong entry, and two registers that
sample one decision could disagree. We therefore made the following choices:

* The bank port reads the view only through two registers (``open``), and every decision that
  more than one register takes is made from registers of the core domain.
* A word read from the return crossing waits three cycles in the pipeline before it is sent, and
  is dropped if ``open`` has fallen by then. A word read in the cycle of the reset is never sent.
* A lookup or load word written in the two cycles before ``open`` falls goes into a crossing in
  reset and is lost. It is in the list or in the count of words taken, so it is answered or
  counted like any other.

Once ``open`` falls, the bank port stops reading its buffers and answers the list in order, one
word a cycle. A record it has started is completed with aborted words up to its length, and every
other lookup gets a one-word aborted record. A lookup that waits in the pick register is put at
the end of the list without a read, so every lookup popped from a link before the bank is seen
closed is answered in that pass. Lookups still in the link buffers wait and are sent after the
bank reopens. The ``load_retired`` count adds every word taken that the controller had not
retired at the reset, and it ignores the controller's Gray count while the bank is seen closed,
because that count is cleared by the same reset.

SRAM controller
---------------

The controller issues a read word only while the words in flight plus two fit into the free
entries of its return crossing, so each word has an entry reserved before it is read. The count
is kept word by word, so a record of 25 words may wait part way, which the bank port allows. A
bank fills at up to 150M words a second and its port drains 100M, so the crossing does fill in a
burst. The testbench checks every write of the three crossings against the crossing's own full
flag, and in the phase with all lanes on one bank the writer's view of the return crossing
reached all 16 entries without an overflow.

Each half of the controller, the issue side and the read side, takes its reset from a register of
its own that asserts asynchronously and releases one cycle after the bank's view, so the
controller leaves reset a cycle after the crossings.

Out-of-context runs
-------------------

We ran ``make bank-ooc`` (static placer, speed grade 8) on one bank port and one controller. The
core side is aimed at 133 MHz and the SRAM side at 200 MHz.

======================= ======== ====== ================= ==========
Unit                    LUT4     DFF    RAM               Fmax (MHz)
======================= ======== ====== ================= ==========
``bank_core`` (before)  4,653    n/a    8 EBR             154.97
``bank_port``           484      360    8 LUT-RAM cells   175.35
``sram_controller``     274      402    none              258.40
======================= ======== ====== ================= ==========

The ``bank_core`` row is the shared core side of all four banks that the bank ports replace. The
worst bank port path (5.70 ns, 3.93 ns of it routing) runs from the pick register through the word
count into the write data of the list memory.

We also placed the whole ``bank_path`` out of context once, in a local copy with the pads
replaced by fabric registers, because the pads need pins, and with both clocks constrained at
133 MHz. It took 4,468 LUT4, 3,904 DFF and 220 LUT-RAM cells for the four banks, and reached
159.03 MHz on ``core_clk`` and 199.12 MHz on ``sram_clk`` (130.86 MHz and 175.99 MHz with the
shared core side). The ports of such a run are
unplaced, so these figures only bound the paths inside a bank. The whole design has not been
placed with the bank ports, so the core clock of the full device with this revision is not known.

What is not covered: the minimum delays are not simulated, and the figures must be replaced by
the part's data sheet and the board's trace lengths once they are fixed. The pads of the other
three banks have not been packed on their own. The reset hazard above is handled by construction
and cannot be shown in simulation, where a reset never falls inside a setup window. The list of 32
entries never filled in the bank testbench (its peak was 12), because the lookup crossing of four
entries and the controller hold fewer lookups than that, so the stall on a full list is not
exercised there.
