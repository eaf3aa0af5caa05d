Floorplan
=========

The LFE5U-85F is a grid of 127 by 96 tile positions, with I/O on all four edges and the EBR in
horizontal rows across the fabric. The pin plan fixes where every interface meets the die. Each
SRAM bank is held beside its pins by a region, together with its own bank port and the receiving
ends of the links that its bank port pops. Every other unit is placed where its connections pull
it. The two PLLs are fixed by ``BEL`` attributes in ``clock_reset`` (PLL A upper left, PLL B lower
left), not by the floorplan.

================ =================================== =======================================
Interface        Pins (tile columns X, rows Y)       Logic beside it
================ =================================== =======================================
SRAM 0           left edge, Y 47 to 92               bank 0, region X 2 to 34, Y 44 to 93
SRAM 1           right edge, Y 47 to 92              bank 1, region X 92 to 124, Y 44 to 93
SRAM 2           top edge, X 4 to 74                 bank 2, region X 4 to 80, Y 2 to 24
SRAM 3           top edge X 94 to 121 (address and   bank 3, region X 86 to 124, Y 2 to 40
                 control), right edge Y 11 to 35
                 (data)
RGMII, MDIO      left edge, Y 32 to 44               host port MACs and frame FIFOs, free
Oscillator       left edge, Y 11                     PLL A (upper left corner)
Flash            bottom edge, X 11 to 15             flash controller in the host port, free
================ =================================== =======================================

Bank regions
------------

``constraints/floorplan.py`` sets the regions, and nextpnr runs it before placement
(``--pre-place``). The region of bank ``b`` holds:

* every cell under ``banks.bank_side[b]`` and ``banks.pads<b>`` apart from the I/O cells
  themselves, which is the bank port, both clock sides of the lookup, load and return crossings,
  the SRAM controller and the bank's two reset views,
* the receiving end of each of the four lookup links from the lanes to the bank
  (``lookup_links[b].from_lane[l]``) and of the bank's load link (``load_links[b]``), which is the
  link buffer in LUT RAM, its read and write pointers, its held count, the pop and the first
  register of the credit pipeline,
* every other cell of a packer cluster that has a held cell in the region.

The bank port pops its link buffers in the same cycle as it reads them, so each buffer stays with
the bank port. The first credit register takes the pop directly and is held for the same reason.
Between a lane and a bank only link registers remain, so a long route always runs from one
register to the next and never through a decision.

The script prints one line per bank with the cells it held. It fails when a bank has no held cell,
when the buffer, the pop or the first credit register of one of the bank's link receivers is
missing, or when one cluster holds cells of two banks. A renamed hierarchy or link therefore stops
the run instead of dropping part of the floorplan silently.

On the netlist of commit ccd461d, packed by nextpnr and given to the script without placement, it
printed

::

  floorplan: 1806 cells of SRAM bank 0, 694 of its link receivers and 76 more of their clusters constrained
  floorplan: 1732 cells of SRAM bank 1, 689 of its link receivers and 119 more of their clusters constrained
  floorplan: 1754 cells of SRAM bank 2, 688 of its link receivers and 74 more of their clusters constrained
  floorplan: 1795 cells of SRAM bank 3, 692 of its link receivers and 77 more of their clusters constrained
  floorplan: 1 cells moved to the bank of their neighbours

No placement or routing was run on that netlist for this note.

What is left free
-----------------

* The lanes, the cutter, the prefix table, the collector and the host port.
* The forward registers of every link, and the credit registers after the first.
* The return pipes from each bank port to the lanes, the retired-count pipes and the stray word
  stages, none of which carries a decision.
* The stage registers that carry register values and counter pulses, and the engine idle
  registers of the top level.
* The reset logic of ``clock_reset``, the bank soft reset logic included.

The placer spreads the forward and credit registers along the route between the lane and the
region.

Names of held cells
-------------------

Synthesis names every cell after one of the nets it touches, so a name does not always give the
cell's bank. A register that drives one bit of a bus out of the bank path can be named after
another bank (bank 2's idle register carried the name of bank 0). Two steps correct for this:

* A held cell whose neighbours all lie in one other bank is moved to that bank. Clock, reset and
  enable pins and nets of more than 20 users are not counted.
* A cell whose source attribute names a file outside ``rtl/bank`` and the reset synchronizers is
  not held, whatever its name.
* LUTs carry no source attribute. A LUT named after the bank path stays held only when a path of
  at most six such LUTs leads from it to a held cell that is the bank's by its source or is a link
  receiver. LUTs that only reach each other are released. In run 2 of the update image two LUTs
  of load link 0's send-side credit logic, named after a bank 3 port net, kept each other held in
  bank 3 and pulled the link's send register there, and three seeds missed core_clk on that loop.
* Every cell of a packer cluster (a LUT with the flip-flop on its DI, a carry chain, a LUT RAM)
  is held in the region of its held cells.

A cluster split between two regions, or half inside one, has no legal site. Without the two steps
the static placer stayed in strict legalisation for over 30 minutes on an early netlist of the
transport revision and was stopped. With them the same netlist was legalised and routed. Note that
the static placer's legaliser searches for a site around the position from global placement,
which does not see the regions, so a held cell that global placement pulled far away is slow to
place even when a legal site exists.

Why the whole bank
------------------

Before the transport revision the core side of the bank path was shared by the four banks. It
decided each pop from a crossing's full or empty state in the same cycle, so with the crossings at
the pins that decision crossed the die and came back (15.2 ns through the return memory of bank 0
in one run). The core side of every crossing had to be left free, and the arbiters and return
queues gathered in the upper right of the die. Each bank now has its own bank port, which reads and
writes only its own crossings and link buffers, so all of its one-cycle paths stay inside the
region. Only the links stretch across the die.

The SRAM side has been held by its pins since the first full runs. In the first run without
regions, the cells of the bank 0 controller had their centre at X 57, Y 42, over 50 tiles from
their pins, and ``sram_clk`` reached 126 MHz of 150 MHz. The bank's soft reset logic inside
``clock_reset`` is still left out of the regions, because adding it stopped the static placer in
strict legalisation for 17 minutes in an earlier run. It runs on ``sram_clk`` with its own base
reset, and its only paths to the bank are ``sram_reset_pending``, ``sram_reset_ready`` and the
bank reset itself.

The lanes are not held in regions. Regions of about 33 by 27 tiles were too small for the static
placer to legalise, and regions of about 43 by 37 tiles gave a lower ``core_clk`` and ``sram_clk``
than no lane regions on the same netlist and seed (79.1 against 86.4 MHz, 145.3 against
146.0 MHz). With the revision 4 lane the placer kept each lane in one group on every seed of the
declared list (run 2 of the run record "Place and route of the revision 4 update image"), so the
region per lane that seed 4 of release 1.1 called for was not added. With the revision 5 lane the
committed seed of the release 1.3 build keeps lanes 0, 1 and 3 in one group each and spreads lane 2
between the middle left and the upper right (run 3 of the run record "Place and route of the
revision 5 update image"). No lane path is among the worst of that seed's clocks and every seed
of the list meets, so no region was added.

Core reset
----------

Synthesis resets every core_clk register through one inverter LUT behind the core reset
synchronizer, so a single net reaches about 11,100 LSR pins. nextpnr promotes only clocks to the
global networks, and on fabric routing this net kept router1 from finishing on some seeds, because
every ripup of a wire near its root queued thousands of its arcs again. ``constraints/globals.py``
runs before packing (``--pre-pack``) and moves every reset net of more than 1,000 register pins
behind a ``DCCA``, so the core reset reaches its pins on a global network and router1 never routes
it. The script prints the pins it moved and fails when no reset net is that large, so a change in
how synthesis maps the reset stops the run. The runs that showed the cause are in the run record
"Core reset on a global network".

nextpnr times the path from the synchronizer to the LSR pins like any other core_clk path, so the
reset's release is still checked against the period. Note that the figure is optimistic, because
nextpnr gives a global network almost no delay (0.25 ns for a whole clock path), and the insertion
delay of the tree has not been measured. The clock and reset plan therefore bounds the release by
calculation, with the tree delay assumed (Core reset release), and ``make reset-route-check``
repeats it in the release.

Placement pictures
------------------

``flow/placement_picture.py`` draws every routed run, colouring each tile by the unit with most
cells in it. The run records in ``runs/`` keep the pictures and compare placements before and
after each change.
