Release build
=============

A release is every full-size result rebuilt from one commit. We build it in a fresh clone with
``make full``. It first builds the inputs that several steps share (synthesis, the model, the
top-level testbench and the full-size cases), and then runs four lanes side by side, each lane
one step after another, every step through its own make call with ``-k`` and four jobs
(``RELEASE_JOBS``), so the four seeds and the out-of-context units run side by side within their
step. A step's output goes to ``build/release/<step>.log``, and once every lane has run ``make
release-summary`` collects the figures into ``build/release/summary.txt``. A failing step does
not stop the ones after it, so one failure hides no other figure. The target fails when any step
failed.

============ ===========================================================================
Lane         Steps in order
============ ===========================================================================
place and    ``pnr-seeds``, ``pack``, ``golden-bit``, ``rgmii-delay-check``, ``reset-route-check``,
route        ``flash-check``
model        ``model-full``, ``model``, ``ooc``
locate       ``top-full-locate``, ``gate-test``
top level    ``top-full``, ``top-coverage``, ``top-xcheck``, ``mutation-check``
============ ===========================================================================

================= ======================================================================
Step              Runs
================= ======================================================================
release-inputs    the shared inputs above
model-full        model at 8,000,000 bases per strand against the direct scan, at
                  ``L`` = 20 and 21, with locate clear and set
model             Murphi models of the link protocol, the lookup order and the walks,
                  and the copies that must fail
top-full          full-length rate run of the top-level testbench in Verilator
top-full-locate   the same with locate set at ``B`` = 5
pnr-seeds         place and route on the committed seed and three others
pack              bitstream of the committed seed, with its timing report
golden-bit        release 1.0's bitstream rebuilt from its commit in a worktree of its
                  own, accepted only on its routed checksum and bitstream digest
rgmii-delay-check ``DELAYG`` setting of every RGMII receive pin in the routed design of the
                  committed seed, against ``RX_DELAY_TAPS`` of ``rgmii_io``
reset-route-check release of the core reset in the routed design of the committed seed,
                  with the assumed tree delay of the clock and reset plan, against the
                  core period
flash-check       golden image from release 1.0 and update image from the committed seed,
                  read back and checked
ooc               out-of-context runs of the units
top-coverage      line coverage of ``rtl/`` in the top-level scenarios, target 90%
gate-test         gate-level smoke and reset runs, below
top-xcheck        four-state runs in Icarus, of the RTL and of its Yosys conversion
mutation-check    planted faults that the checks must catch
================= ======================================================================

CI stops after packing the design (``ci-pack``), so ``pnr-seeds`` and ``pack`` are the only
steps that place, route and time the whole design, and ``pack`` the only one that writes its
bitstream.

A step passes when make exits with 0 and none of its ``N passed, M failed`` lines has ``M`` above
zero. A step without a status file did not finish and fails. The summary also requires a ``read
rate`` line of at least 50,000 reads/s in the logs of ``top-full`` and ``top-full-locate``. The
summary starts with the commit, any tracked file that differs from it and the tool versions, and
then gives each step's verdict, time and figure lines (count lines, read rate, coverage, clock
tables of each run, failures). A lane can be run alone, for example ``make release-lane-model``.

The summary rules were checked on planted logs. A step with ``3 passed, 1 failed``, a step
without a status file, a rate run at 40,000 reads/s and a rate run without a rate line each
failed, and the same logs without those faults gave ``10 passed, 0 failed``.

Flash image
-----------

``make flash-image`` assembles the flash image from the packed bitstream with ``ecpmulti`` into
``build/flash/seedacc_flash.img``, and ``make flash-check`` reads it back with
``flow/check_flash_image.py``. The golden and the update image are both the bitstream of the
committed seed until locate is built as an update, and ``FLASH_GOLDEN_BIT`` and ``FLASH_UPDATE_BIT``
name other bitstreams on the command line. The flash is the assumed 16 MB part of the interface
specification.

=============== =========== ===========================================================
Region          Offset      Contents
=============== =========== ===========================================================
golden          0x000000    256 bytes of 0xFF, then the golden bitstream, boot address
                            0x400000
erased          to 0x3FFFFF 0xFF
update          0x400000    256 bytes of 0xFF, then the update bitstream, boot address 0
=============== =========== ===========================================================

``ecpmulti`` does not copy a bitstream. It unpacks it, sets the boot address word (``BOOTADDR``,
address bits 23 to 16) of the next image and packs it again uncompressed with multiboot enabled, so
an image never equals its input byte for byte. The check therefore compares each bitstream in two
ways:

* the image bytes at the offset equal the input bitstream unpacked with ``ecpunpack`` and packed
  again by ``ecppack`` with the expected boot address and the input's USERCODE,
* the bytes read from the image, unpacked on their own, give the input's configuration line for
  line apart from ``BOOTADDR``, and ``BOOTADDR`` holds the expected address.

It also checks the 256-byte pads, that the golden bitstream ends below the update offset and that
everything between them is erased, that nothing follows the update, that the image fits the flash,
and that the update offset equals ``GOLDEN_END`` of the flash guard in ``command_unit``, below which
a flash transfer may not program or erase. ``ecpmulti`` can also write a jump command at the end of
the flash with ``--golden``, but it then places the golden image above the first one, which does not
fit the layout of the interface specification, so the image carries no jump command.

``make flash-check-bad`` runs in CI and needs no place and route. It packs the two small
configurations of ``tests/cases/flash`` as golden and update, and the check must pass on their image
and fail on five damaged copies, each on the item named:

========== ============================================================ ======================
Copy       Fault                                                        Must fail on
========== ============================================================ ======================
swapped    update at 0 and golden at 0x400000                           golden bytes
low        update at 0x300000                                           update bytes
flipped    one bit of the update bitstream changed                      update bytes
truncated  last 4 KB of the image cut off                               update bytes
pointer    golden bitstream packed with boot address 0x500000           golden boot address
========== ============================================================ ======================

It took 3 min 38 s and ended in ``flash image check: 6 passed, 0 failed``. With the check's exit
status forced to zero, the same target reported every copy as not caught and failed.

Before the links, ``make pack`` stopped while core_clk missed its clock, so the first image was
built from a place and route of commit cc48c40 with missed clocks allowed (core_clk 92.92 MHz),
whose 1,253,626-byte bitstream gave a 6,418,989-byte image with each image 2,224,429 bytes
uncompressed, about 1.9 MB below the golden region's end. At cb97712 the committed seed 11 meets
every clock, and ``make flash-check`` packs it and checks the image itself: ``flash image: 12
passed, 0 failed``, with each image 2,280,061 bytes.

The image shows that the golden image points at the update. It does not show what the device does
with it, whether it loads the update at power-up or only on a later reconfiguration, or that it
returns to the golden image when the update fails its check. The device's configuration logic has
no model here and the image was not tried on a device, so the fallback after an interrupted update
remains open.

Gate-level smoke test
---------------------

``make gate-test`` runs the top-level testbench on the synthesized netlist. It takes the JSON that
place and route reads from the flow's synthesis stage and writes it back as Verilog with
``write_verilog -noattr`` under ``build/gate/<synthesis key>/``, so a new synthesis gives a new
netlist and simulator.

The testbench is ``tb/top/seedacc_tb.sv`` as it is, and ``tb/gate/gate_defines.svh`` points the
flash model at the escaped instance name of the ``USRMCLK`` cell. We simulate in Verilator,
because the host model is C++ called through DPI, which Icarus does not offer. The C++ of the
netlist is compiled at ``-O1``.

The testbench's reset probes read ``rx_rst_n``, ``tx_rst_n``, ``core_rst_n`` and ``sram_rst_n``.
The synthesis result keeps these names, but on bits that no cell drives, while the last stage
flip-flop of each reset synchronizer drives a net named after other logic (645 public names of
the JSON are left on such bits). Written out as they are, the probes never see a reset, so the
host model never learns that a domain was reset. ``tb/gate/reset_nets.py`` therefore joins every
dangling last stage of a ``reset_sync`` to the flip-flop on the same clock whose input is the
stage before, and stops the build if a probed name is still undriven. No cell or connection of a
cell is changed. Without it the script reports all four names as not driven.

Cell models
~~~~~~~~~~~

Every cell type of the netlist gets exactly one model. ``tb/gate/primitives.py`` reads the cell
types from the netlist, looks them up in the libraries in the order of the table, takes the first
definition and writes only the chosen modules into ``primitives.sv``. Neither ``cells_sim.v`` nor
the testbench primitives can be compiled whole, because both define ``BB``, ``IB``, ``OB``,
``OBZ`` and the I/O registers. A cell type without a model stops the build, and so does a model
without a body.

=============================================== ==================================================
Cells                                           Model
=============================================== ==================================================
``DP16KD``                                      ``tb/gate/dp16kd.sv``
``TRELLIS_IO``                                  ``tb/gate/trellis_io.sv``
``EHXPLLL``, ``IDDRX1F``, ``ODDRX1F``,          ``tb/models/ecp5_prims.sv``, as in the RTL
``DELAYG``, ``USRMCLK``                         testbench
``LUT4``, ``LUT2``, ``CCU2C``, ``TRELLIS_FF``,  yosys ``ecp5/cells_sim.v``
``TRELLIS_DPR16X4``
``$_TBUF_`` (the MDIO driver)                   yosys ``simcells.v``
=============================================== ==================================================

The yosys library declares ``DP16KD`` with its ports and parameters only, so every block RAM of
the netlist would read as zero. ``tb/gate/dp16kd.sv`` models it in the settings that synthesis
uses here:

* equal port widths of 1, 4, 9 and 18 bits in true dual port mode, with byte enables on
  ``ADx[1:0]`` at 18 bits,
* 36 bits, with port A writing under byte enables on ``ADA[3:0]`` and port B reading
  ``DOB:DOA``,
* synchronous reads, and the old word on a writing port in ``READBEFOREWRITE`` mode.

Other widths, mixed widths, a chip select decode other than ``0b000`` and nonzero initial
contents stop the simulation. The bit order inside the block is not modelled, which matters only
for mixed widths and initial contents. We checked the model on the host port alone. Its
synthesized netlist with these models passes all 81 checks of the host port testbench, which
covers the receive, transmit, batch and command block RAMs. With the body-less yosys cell the
same run ended in ``4 passed, 34 failed``, starting with the status frame after reset, whose
destination address came out of the transmit FIFO as all zeros.

The yosys ``TRELLIS_IO`` compares ``T`` with ``z`` to treat an unconnected ``T`` as low.
Verilator takes that comparison for a tristate on ``T`` and refuses it at every SRAM data pin, so
``tb/gate/trellis_io.sv`` is the same cell without the comparison, and ``primitives.py`` fails if
any ``TRELLIS_IO`` of the netlist leaves ``T`` unconnected.

Case and checks
~~~~~~~~~~~~~~~

The smoke case is generated by the model under ``build/gate/cases``.

* Reference of 4,000 bases in two sequences, 8 reads of 150 bases in two batches of four.
* ``L`` = 20, stride 10, ``B`` = 4, mismatch search on, so 112 seeds and 126 records, of which
  14 seeds end with a one-substitution variant. The rule fails if the model finds no such seed.
* Scenario ``tests/cases/gate/smoke.scn``: SRAM images preloaded, prefix table and C arrays by command,
  flash identification, counters at the end, 5 ms simulated time limit.

The resets case uses the smoke index with 24 other reads in six batches of four at the same
settings (336 seeds, 381 records, 45 seeds with a variant). Its scenario
``tests/cases/gate/resets.scn`` takes every reset through SOFT_RESET, because the timed holds of
the RTL testbench probe names that the netlist does not keep. Each write follows a batch on the
link, so it acts while earlier batches are still arriving, in search or on the wire.

============ ===================== ==============================================================
Reset        Written behind        Effect seen in both runs
============ ===================== ==============================================================
rx           batch 0               the frames in transit are lost and sent again from the first rx
                                   edge after the reset ends
tx           batch 1               the frame on the wire is cut after one byte
core         batch 2               the link restarts, and batches 0 to 4 are sent again
sram1        batch 4               two seeds end aborted
RXC, 2 us    (at once)             the STATUS read after the load is cut and sent again
============ ===================== ==============================================================

The RXC stop acts as soon as the host has queued its batches, before the first one leaves, so
exactly one STATUS read (the one after the load) must see bit 5 and a read after the traffic must
see it clear. READS_DONE, SEEDS_ABORTED and ERRORS are read at the end. Aborted seeds are accepted
anywhere in this scenario, as in the RTL ``resets`` scenario, and SEEDS_ABORTED must equal the
aborted headers seen.

``gate-test`` counts six checks in its last line.

=================== ===============================================================================
Check               Passes when
=================== ===============================================================================
smoke               the netlist run exits with 0 and ends in ``N passed, 0 failed``, so every record
                    equals the model's
against RTL         the RTL testbench of the verification area runs the same case, and every transmit
                    cycle (time, rising and falling nibble) of the two runs is equal
corrupted           a copy of the case with one bit flipped in the tenth record of the second batch
                    fails with a mismatch in that batch; judged only after a passing smoke run
resets              the netlist run of the resets scenario exits with 0 and ends in
                    ``N passed, 0 failed``
resets on the RTL   the RTL testbench passes the same scenario, with the return crossing checkers
                    that only the RTL build has
resets against RTL  every transmit cycle of the two resets runs is equal
=================== ===============================================================================

The comparison with the RTL holds whether or not the records are right, so it shows that
synthesis kept the behaviour at the pins even while the search itself still has faults.

The test is a zero-delay simulation of a 2-state netlist. Timing is left to nextpnr, unknown
values to ``top-xcheck``, and link faults and the timed reset releases to the RTL scenarios.

Runs
----

Every run below was made in a fresh clone with Yosys 0.69 and Verilator 5.046, on three jobs
unless the table says otherwise.

========================================= ======== ================================================
Run                                       Commit   Result
========================================= ======== ================================================
``make -n full``                          c0d13b1  every step resolves, no missing target
``make gate-test``                        c0d13b1  ``1 passed, 2 failed``: smoke 15 passed, 2 failed
                                                   (every seed came back with status none, as in
                                                   the RTL run of that commit), 13,324 transmit
                                                   cycles equal to the RTL, corrupted not judged
``make full`` on four steps               77160f2  ``4 passed, 0 failed`` in 22 min
``make full``, release 1.0, six jobs      b42148a  ``10 passed, 2 failed`` in 1 h 40 min; seed 1
                                                   misses core_clk, and the lane and one host
                                                   port seed miss their out-of-context target
``make full``, release 1.1, four lanes    2049fa7  ``12 passed, 3 failed`` in 1 h 20 min; seed 4
                                                   misses core_clk, the lane and two host port
                                                   seeds miss 133 MHz, Icarus cannot elaborate
                                                   the lane's walk logic
``make full``, release 1.2, four lanes    536d8f3  ``14 passed, 2 failed`` in 1 h 52 min; seed 2
                                                   misses core_clk, Icarus rejects one line of
                                                   the lane (passes from 0eac9cf on)
``make full``, release 1.3, four lanes    e9d3757  ``16 passed, 0 failed`` in 1 h 45 min; every
                                                   seed meets every clock and crossing bound, both
                                                   rate runs with the 2 ms host
``make full``, release 1.4, four lanes    4e7a4ff  ``15 passed, 1 failed`` in 35 min on a faster
                                                   machine, reusing the synthesis and place and
                                                   route of 1caa874; seed 2 misses core_clk, the
                                                   committed seed and seeds 3 and 4 meet every
                                                   clock and bound
``make full``, release 1.5, four lanes    9e8dd12  ``16 passed, 0 failed`` in 37 min in a fresh
                                                   clone; every seed meets every clock, hold and
                                                   crossing bound
``make full``, release 1.6, four lanes    973cb4f  ``15 passed, 1 failed`` in 36 min in a fresh
                                                   clone; seed 4 misses sram_clk, the committed
                                                   seed and seeds 2 and 3 meet every clock and
                                                   bound
========================================= ======== ================================================

The release 1.0, 1.1, 1.2, 1.3, 1.4, 1.5 and 1.6 builds have their own records with the step
table and the figures of each step. Release 1.0's ``gate-test`` predates the reset scenario below
and counted three checks, all passed.

The last run was ``make full RELEASE_STEPS="model-full model gate-test top-xcheck"``. In it
``gate-test`` took 1,210 s, most of it synthesis (about 3 min) and the two
Verilator builds (the netlist alone 411 s on three threads, 35 MB of Verilog). Its summary lines:

::

  gate smoke: 17 passed, 0 failed, 261 s
  gate against RTL: 13594 transmit cycles equal
  gate corrupted record: caught, MISMATCH batch 1 read 0 seed 8
  3 passed, 0 failed

The smoke run covers about 3.2 ms of simulated time, about 80 s of wall time per simulated
millisecond against 11 s for the RTL. The same release run gave ``model-full`` (1,405,122 and
650,250 direct-scan comparisons, no failure), ``model`` (2 and 5 passed) and ``top-xcheck`` (31
passed).

Reset scenario
~~~~~~~~~~~~~~

The resets scenario was added and run in a working tree of this branch, on the synthesis of the
RTL of cb97712 (key ``b3b7e9779ba7d53f``), with Yosys 0.69 and Verilator 5.046. The netlist
simulator took 580 s to build on three threads from 43 MB of Verilog.

In the first run both resets runs passed, but their transmit traces parted at cycle 11,665
(3.2574 ms), and the netlist log had none of the testbench's reset notes, not even the first SRAM
access after power-up. The probed reset names were on undriven bits, as described above. The host
model therefore never saw the rx reset end and sent its frames again only after its timeout, and
the tx reset came when no frame was on the wire. After ``reset_nets.py`` joined the names, the
netlist run printed the same notes as the RTL run and every transmit cycle was equal.

========================== ================================= =================================
Figure                     Probed names undriven             Probed names joined
========================== ================================= =================================
gate resets                24 passed, 0 failed, 2 aborted,   24 passed, 0 failed, 2 aborted,
                           no reset note                     the notes of the RTL run
bad frames from the device 0                                 1 (tx reset, cut after one byte)
resets against RTL         traces differ from cycle 11,665   17,850 transmit cycles equal
``make gate-test``         ``5 passed, 1 failed``            ``6 passed, 0 failed``
========================== ================================= =================================

The summary lines of ``make gate-test`` with the joined names (995 s, the simulator already
built):

::

  gate smoke: 17 passed, 0 failed, 300 s
  gate against RTL: 13306 transmit cycles equal
  gate corrupted record: caught, MISMATCH batch 1 read 0 seed 8
  gate resets: 24 passed, 0 failed, batches matched 6, failed 0, not answered 0, seeds aborted 2, 302 s
  gate resets on the RTL: 24 passed, 0 failed, batches matched 6, failed 0, not answered 0, seeds aborted 2, 48 s
  gate resets against RTL: 17850 transmit cycles equal
  6 passed, 0 failed

A second run on commit bb63116 gave the same counts in 1,091 s, with 298 s for the smoke run and
356 s for the resets run on the netlist, while other jobs shared the machine.

The resets run ends at about 3.40 ms of simulated time, of which the load takes 3.23 ms, so the
netlist runs it in about 5 minutes, as long as the smoke run. The first arrangement of the
scenario wrote the sram1 reset behind batch 1, before the core reset. It aborted no seed, and
neither did sram0, sram2 or sram3 in that place, so the bank reset now follows the core reset,
where it aborts two.

To see the resets checks fail, we ran the target on a copy of the resets case whose tenth record
of batch 5 (after the core reset) differs in one bit, named on the command line with
``GATE_RESETS`` and ``GATE_RUN``. Both resets runs failed with ``MISMATCH batch 5 read 0 seed 9``,
the trace comparison still passed, and the target ended in ``4 passed, 2 failed`` with exit
status 2.

Each check was seen to fail once:

* smoke, on the netlist with the body-less ``DP16KD``, where the device took no frame in 5 ms
  (``4 passed, 6 failed``), and on the search faults of c0d13b1,
* against RTL, with one falling nibble of the saved RTL trace changed,
* corrupted record, in the release run above,
* resets and resets on the RTL, on the copy of the resets case with one record changed, and
  resets against RTL, while the probed reset names were undriven (Reset scenario above),
* ``reset_nets.py``, with its join left out (all four probed names reported as not driven) and
  with a probe name that does not exist,
* ``primitives.py``, with ``simcells.v`` left out (``$_TBUF_: no model``), with the yosys
  ``DP16KD`` (no body) and with a ``TRELLIS_IO`` whose ``T`` is unconnected,
* the case rule, on the same reads with mismatch search off (no variant seed),
* the summary, on the planted logs described under the release build.

Not run
~~~~~~~

``make full`` was not run end to end. Four place-and-route runs of about 11 minutes each, the
out-of-context runs, the coverage and rate runs and the mutation check (allowed 40 minutes in CI)
add up to well over 90 minutes on three jobs. ``pnr-seeds``, ``pack``, ``ooc``, ``top-full``,
``top-coverage`` and ``mutation-check`` were therefore only dry-run from this target.

Open items
~~~~~~~~~~

* ``pnr-seeds`` fails when any of the four seeds fails, which is stricter than the release rule
  (the committed seed and at least one other), so the summary reports such a release as failed.
* ``flash-check`` fails with ``pack`` while core_clk misses on the committed seed, and the boot
  fallback of the flash image is not simulated.
* The gate-level test runs no link fault, no timed reset release and no RXC stop in mid-traffic.
