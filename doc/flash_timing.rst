Configuration flash timing
==========================

The configuration flash sits on the SPI pins of bank 8 at 3.3 V, ``flash_cs_n`` on ``CSSPIN``,
``flash_mosi`` on ``MOSI`` and ``flash_miso`` on ``MISO``. Its clock leaves on the dedicated
configuration clock pin through ``USRMCLK``, which takes the pin over from the configuration logic
once the device is running. The device boots from the same flash with its own master clock. After
that, ``flash_spi`` drives it in SPI mode 0 for the flash transfers of the command unit.

``flash_spi`` makes the flash clock from a core_clk register that changes every four cycles within a
byte, so the clock runs at 12.5 MHz with a half period ``H`` = 40 ns. Between two bytes of a
transfer the low phase before the first bit lasts 60 to 70 ns, because the command unit hands over
the next byte two or three cycles after the last falling edge and the clock rises four cycles after
that. MOSI changes in the same core cycle as the falling clock edge, and the flash samples it at the
rising edge. The first bit of a byte is driven as the byte is handed over, so it too leads its
rising edge by 40 ns. The flash drives MISO after the falling edge, and ``flash_spi`` shifts it in
at the core edge that raises the clock. None of these pins uses an I/O register, and MISO is not
synchronized, so its path from the pad into ``byte_in`` is the one the budget below must cover.

Neither the place-and-route timer nor any constraint covers these pins, so the budget is kept here
by calculation. Times are counted from the core edge at which the clock register rises.

Figures
-------

The requirements do not name the flash part. Its figures are those of an assumed 16 MB 3.3 V SPI NOR
flash of the common 104 MHz class, read with the plain read command (0x03).

=================================== ============== ==============================
Figure                              Value          Source
=================================== ============== ==============================
Clock for the read command, maximum 50 MHz         assumed flash part
Data in setup before clock rise     2 ns           assumed flash part (``tDVCH``)
Data in hold after clock rise       5 ns           assumed flash part (``tCHDX``)
Clock fall to data out valid        8 ns maximum   assumed flash part (``tCLQV``)
Data out hold after clock fall      0 ns minimum   assumed flash part (``tCLQX``)
Chip select setup before clock rise 5 ns           assumed flash part (``tSLCH``)
Chip select hold after clock rise   5 ns           assumed flash part (``tCHSH``)
Fabric to pad, ``USRMCLK`` included 0 to 10 ns     assumed bound
Pad to fabric                       0 to 10 ns     assumed bound
Board trace                         0 to 1 ns      assumed
=================================== ============== ==============================

The Trellis database gives no figure for the path through ``USRMCLK`` to the configuration clock
pin, and nextpnr reports only the fabric route into it, so the 10 ns bound on every fabric path is
assumed. ``flow/port_routes.py`` reads the routed nets of the committed seed for comparison:

=============================================== ==========
Net                                             Routed
=============================================== ==========
clock register to ``USRMCLK``                   3.46 ns
``flash_cs_n`` register to pad                  3.01 ns
``flash_mosi`` register to pad                  3.33 ns
``flash_miso`` pad to ``byte_in`` register      3.20 ns
=============================================== ==========

With 0.40 ns from clock to register output and the LVCMOS33 buffers (0.92 to 0.97 ns in, 1.82 to
2.19 ns out in the Trellis cell timing), every path except the one inside ``USRMCLK`` stays below
6 ns.

Budget
------

* MOSI setup. MOSI changes at ``-H`` and is at the flash by ``-H + 11`` ns, while the clock rises
  there no earlier than 0. This leaves 29 ns against ``tDVCH`` = 2 ns, a margin of 27 ns.
* MOSI hold. MOSI changes again at ``+H`` at the earliest, and the clock rises at the flash by
  ``11`` ns. This leaves 29 ns against ``tCHDX`` = 5 ns, a margin of 24 ns.
* MISO setup. The clock falls at the flash by ``-H + 11``, MISO is valid at the flash 8 ns later
  and reaches the register by ``-H + 11 + 8 + 1 + 10 = -10`` ns. The register takes it at 0, which
  leaves 10 ns against the 0.3 ns setup of a fabric register (9.7 ns of margin).
* MISO hold. The flash changes MISO after the next falling edge, no earlier than ``+H``, while the
  register has taken it at 0. This leaves 40 ns.
* Chip select. ``flash_cs_n`` falls at least one core cycle before a byte is taken, and the first
  rising clock edge follows four cycles after that, so chip select leads the clock by at least
  50 ns less 11 ns of path difference. After the last rising edge the clock register falls four
  cycles later and chip select can rise one cycle after that, so it holds for at least 39 ns. Both
  are against 5 ns.
* Clock rate. 12.5 MHz is a quarter of the assumed limit of the read command.

==================== ============== ================ ===========
Path                 Available      Needed           Margin
==================== ============== ================ ===========
MOSI setup           29 ns          2 ns             27 ns
MOSI hold            29 ns          5 ns             24 ns
MISO setup           10 ns          0.3 ns           9.7 ns
MISO hold            40 ns          0 ns             40 ns
Chip select setup    39 ns          5 ns             34 ns
Chip select hold     39 ns          5 ns             34 ns
==================== ============== ================ ===========

At boot the device reads the flash with its own master clock. ``ecppack`` is run without a
configuration clock setting, so the device keeps its default rate, which is not budgeted here.

What was checked
----------------

The host port and top-level testbenches run ``flash_spi`` against the SPI flash model through the
``USRMCLK`` model, which checks the command sequences and the flash guard but no timing. The figures
above come from the RTL's own cycle counts and the assumed bounds.

Not checked:

* every flash figure, which belongs to an assumed part,
* the delay through ``USRMCLK`` to the configuration clock pin,
* the chip select high time between two transfers, which the command unit sets,
* the boot read at the device's default master clock.
