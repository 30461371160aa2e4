Vardar-AZC interface
====================

Vardar-AZC forms quick-look SAR imagery from range-compressed lines. The
frame-memory controller replays the lines of a frame one range tile at a time,
and the block returns one tile line of pixels for each new line once 30 lines
of the tile are in. The block is specified here at its ports and registers,
completely enough to verify it from this note alone.

Ports
-----

All data links use valid/ready. A transfer takes place on a rising edge of
its clock at which both are high, and a source holds its payload while valid
is high and ready is low. The block keeps ``pixel_valid`` high until the
transfer, and ``line_valid`` may fall before one.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 100 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``line_valid``
     - in
     - 1
     - ``clk``
     - A range sample is offered
   * - ``line_ready``
     - out
     - 1
     - ``clk``
     - The block takes the sample
   * - ``line_data``
     - in
     - 32
     - ``clk``
     - Sample, I in [31:16], Q in [15:0], two's complement
   * - ``line_last``
     - in
     - 1
     - ``clk``
     - Last sample of a line
   * - ``pixel_valid``
     - out
     - 1
     - ``clk``
     - A pixel is offered
   * - ``pixel_ready``
     - in
     - 1
     - ``clk``
     - The sink takes the pixel
   * - ``pixel_data``
     - out
     - 32
     - ``clk``
     - Pixel, I in [31:16], Q in [15:0], two's complement
   * - ``pixel_last``
     - out
     - 1
     - ``clk``
     - Last pixel of a tile line
   * - ``pixel_exponent``
     - out
     - 4
     - ``clk``
     - Block exponent of the pixel's tile line
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 75 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, active low, asserted asynchronously and released on an
       ``hclk`` edge
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``,
       ``hprot``, ``hwdata``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs (``hburst`` and ``hprot`` are ignored)
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - Interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode: bypasses the reset synchronizers and opens the clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 11
     -
     - Scan chains

``scan_en`` and ``test_mode`` must be low in functional operation.

Tiles and lines
---------------

A tile is B range bins wide, where B is 1 to 448. The controller sends every
line of the frame for one tile, and each line carries B + V samples, where V
(1 to 16) is the migration overlap. Sample s of a line is range bin s of the
tile. A tile has LINES lines (30 to 65,535), numbered 0 to LINES - 1.

After line n of a tile is in, with n at least 29, the block computes output
line n from lines n - 29 to n. A tile therefore gives LINES - 29 output lines
of B pixels each. The first 29 lines of a tile only fill the window.

B, V, LINES and the exponent of the first output line come from the committed
configuration of the tile (see `Tile sequence`_).

The line ends at the sample that carries ``line_last``. A line whose length is
not B + V sets ``LINE_ERROR``. Samples past B + V are dropped. A short line
leaves old data in the bins that it did not send, and the pixels that read
those bins are not specified.

Line flow control
~~~~~~~~~~~~~~~~~

``line_ready`` is low while no tile is running. During a tile it stays high
from the first sample of a line to its ``line_last``, and a line is not
stalled once begun. Between lines it is high when the next line may enter:

- lines 0 to 29 of a tile enter freely,
- line m, for m at least 30, enters once output line m - 1 has started,
- after line LINES - 1 it stays low until the next tile starts.

``line_ready`` rises within three ``clk`` cycles after a tile starts. An
output line has started once its own line is in and every tap of the output
line before it has been read, even while back-pressure holds back its first
pixel.

The 32-line window then holds the line being written, the 30 lines being
read and one spare. A line therefore cannot overwrite one that a running
output line reads.

Pixel computation
-----------------

The output bins are shared among four engines in slices of 112. Engine e
computes bins 112e to 112e + 111, as far as they are below B. Bin b of output
line n is computed by engine e = b div 112 as local pixel k = b - 112e. The
window of engine e holds local bin j = sample 112e + j of each line, for j
from 0 to 127.

Trajectory table
~~~~~~~~~~~~~~~~

Each engine has a table of two pages of 128 entries. Entry 15z + p of a page
(z from 0 to 6, p from 0 to 14) describes tap pair p of range zone z, where
zone z holds local pixels 16z to 16z + 15. Entries 105 to 127 are unused.
An entry is 64 bits, and each 32-bit half describes one tap:

.. list-table::
   :header-rows: 1

   * - Bits of the half
     - Field
     - Meaning
   * - [3:0]
     - ``offset``
     - Integer bin offset o, 0 to 15
   * - [11:4]
     - ``fraction``
     - Interpolation fraction f, in units of 1/256
   * - [21:12]
     - ``phase``
     - Reference phase, in units of 2 pi / 1024
   * - [31:22]
     -
     - Ignored

The low half (bits [31:0]) is tap 2p and the high half (bits [63:32]) is tap
2p + 1. Software must keep o + 1 at most V, so that each bin that a tap reads
was sent in the line.

Taps
~~~~

Pixel k of output line n sums 30 taps t = 0 to 29. Tap t reads tile line
n - 29 + t and takes its fields from entry 15 (k div 16) + (t div 2), half
t mod 2, of the tile's page. With x0 and x1 the samples in local bins k + o and
k + o + 1 of that line, each of I and Q is interpolated as

    x = x0 + floor(((x1 - x0) * f) / 256)

which lies between x0 and x1. The result is rotated by the phase. The sine
table is S(i) = round(2047 sin(2 pi i / 1024)) for i = 0 to 256, and for a
10-bit phase with quadrant q = phase[9:8] and r = phase[7:0]

.. list-table::
   :header-rows: 1

   * - q
     - sin(phase)
   * - 0
     - S(r)
   * - 1
     - S(256 - r)
   * - 2
     - -S(r)
   * - 3
     - -S(256 - r)

with cos(phase) = sin((phase + 256) mod 1024). With c and s from the table,

    rI = floor((xI c - xQ s) / 2048)
    rQ = floor((xI s + xQ c) / 2048)

and the pixel's accumulators AI and AQ are the sums of rI and rQ over the 30
taps. They fit in 24 bits, and no sum wraps.

Block exponent and output format
--------------------------------

All pixels of an output line are scaled by the block exponent E of the line.
The first output line of a tile (n = 29) uses the committed first-line
exponent. Each later line takes E from the previous output line of the same
tile. With m the largest of abs(AI) and abs(AQ) over all pixels of that line,
E = max(0, bitlength(m) - 15), where bitlength(0) = 0.

Each of I and Q is then rounded and saturated:

    y = floor((A + h) / 2^E),  h = 2^(E-1) for E > 0, else 0

and y is clamped to -32,768 to 32,767. ``pixel_data`` carries yI and yQ, and
``pixel_exponent`` carries E.

Pixel order
~~~~~~~~~~~

Pixels of an output line leave in engine-interleaved order. For k from 0 to
min(B, 112) - 1, bin 112e + k is sent for each engine e in turn for which
112e + k is below B. ``pixel_last`` marks the last pixel in that order. For
B = 448 this is bin 447, for B = 120 it is bin 111, and for B = 64 it is
bin 63.

Timing
~~~~~~

Engine e runs e cycles behind engine 0, so its pixels reach the merge one
cycle apart. With ``pixel_ready`` high, each pixel reaches the port 10
``clk`` cycles after the window read of its last tap. The bound is 12 cycles.

A pixel takes 15 cycles in each engine, so four engines give four pixels
every 15 cycles. An output line of a 448-bin tile takes 1,680 cycles and one
of a 64-bin tile 960 cycles. A table write that is carried out delays all
four engines by one cycle, and one answered with ERROR does not.

``pixel_ready`` may be held low for any time. The engines then stop starting
pixels, and no pixel is lost or repeated.

Tile sequence
-------------

The block keeps two sets of tile settings: the next set, which software
writes (``NEXT_WIDTH``, ``NEXT_OVERLAP``, ``NEXT_LINES``, ``NEXT_EXPONENT``),
and the active set of the running tile. Writing ``COMMIT`` marks the next set
and the inactive table page as ready (``PENDING``).

A tile starts when no tile is running and a commit is pending. At the start
the next set becomes the active set, the active page flips, and ``PENDING``
clears. The tile runs until its last output line has left the pixel port,
including the handshake of its last pixel. ``TILE_DONE`` is then set, and the
next tile can start in the following cycle. Each pixel is therefore computed
with the settings and the page of the tile that it belongs to.

After reset the active page is 1, so the first tile runs on page 0.

Registers
---------

The slave decodes ``haddr[13:0]`` and ignores the upper bits, which the
fabric decodes into ``hsel``. Only 32-bit accesses are supported.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x415A4301
     - Block identification
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - [0] ``COMMIT``: write 1 to commit the next set, reads as ``PENDING``
   * - 0x008
     - ``STATUS``
     - RO
     - 0x00000004
     - [0] ``BUSY``, [1] ``PENDING``, [2] ``PAGE`` (active page),
       [31:16] ``OUTPUT_LINES`` (output lines whose last pixel has been
       taken, counted from 0 at the start of the current or last tile)
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] ``TILE_DONE``, [1] ``LINE_ERROR``
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [1:0] enables for ``IRQ_STATUS``
   * - 0x020
     - ``NEXT_WIDTH``
     - RW
     - 448
     - [8:0] B, 1 to 448
   * - 0x024
     - ``NEXT_OVERLAP``
     - RW
     - 16
     - [4:0] V, 1 to 16
   * - 0x028
     - ``NEXT_LINES``
     - RW
     - 30
     - [15:0] LINES, 30 to 65,535
   * - 0x02C
     - ``NEXT_EXPONENT``
     - RW
     - 0
     - [3:0] exponent of the first output line
   * - 0x1000 to 0x2FFF
     - ``TABLE``
     - WO
     -
     - Trajectory tables

A table word lies at 0x1000 + 0x800 e + 0x400 page + 8 entry + 4 half, for
engine e, page, entry 0 to 127, and half 0 (bits [31:0]) or 1 (bits [63:32]).

Reserved bits read as 0 and ignore writes. ``irq`` is high while any bit of
``IRQ_STATUS`` and its enable are both set. It follows the core's interrupt
flag by two to three ``hclk`` cycles.

Transfers and errors
~~~~~~~~~~~~~~~~~~~~

Transfers are not posted. Each read or write is carried out in the core
domain, and ``hreadyout`` stays low until the outcome is back: OKAY with read
data, or the two-cycle ERROR response. One transfer is in flight at a time,
so transfers complete in bus order, and a read after a write to the same
register returns the written value. IDLE and BUSY transfers get a zero-wait
OKAY.

A transfer is answered with ERROR and has no effect when:

- ``hsize`` is not a word, or ``haddr[1:0]`` is not zero,
- the offset is not in the map, or a read-only register is written,
- the table is read,
- a table write addresses the active page,
- ``NEXT_WIDTH`` is written with 0 or more than 448, ``NEXT_OVERLAP`` with 0
  or more than 16, or ``NEXT_LINES`` with less than 30,
- a ``NEXT_*`` register is written while ``PENDING`` is set,
- the core is in reset, or has not been seen ready since either reset (see
  `Resets`_).

The ``NEXT_*`` ranges are checked on the field alone, and bits above it are
ignored.

Concurrent requests
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Table write and tap reads on one table
     - The write takes the table port for one cycle. All engines hold their
       tap issue for one cycle, each in its slot. The pixels are unchanged
       and only delayed.
   * - Table write and a tile start
     - The page is checked when the core carries out the write. Before the
       start the write is to the inactive page and is OKAY. After the start
       the same page is active, and the write gets ERROR. The active page
       does not change while a tile uses it.
   * - ``NEXT_*`` write and a tile start
     - While ``PENDING`` is set the write gets ERROR. Once the tile has
       started it is OKAY and counts for the next commit only.
   * - ``COMMIT`` while ``PENDING``
     - OKAY, no effect.
   * - ``IRQ_STATUS`` clear and a new event on the same bit
     - The event wins, and the bit stays set.
   * - Window write and window read
     - They do not meet on one address, because a line is written only
       into a slot that no running output line reads.
   * - Read of ``STATUS`` and a tile event
     - ``STATUS`` shows the state in the core cycle in which the read is
       carried out.

Resets
------

``rst_n`` resets the core domain, which holds the engines' pipelines (not the
window or table contents), the distributor, the merge, the sequencer and the
configuration registers. ``hresetn`` resets the AHB slave. Each is asserted
asynchronously. ``rst_n`` is released through a two-stage synchronizer on
``clk``. The AHB address-phase and response registers are reset by
``hresetn`` directly, since AHB-Lite releases it on an ``hclk`` edge, and the
request side of the clock crossing is released through a two-stage
synchronizer on ``hclk``.

The crossing carries one request and one acknowledge level in a four-phase
handshake. Its address and data registers have no reset and are stable
whenever the other side samples them. A reset in any cycle of a transfer
therefore lets the core carry it out whole or not at all.

``rst_n`` alone
  ``line_ready`` and ``pixel_valid`` go low at once. The AHB slave sees the
  core-ready flag fall within three ``hclk`` cycles. A transfer that the core
  had finished before the reset completes with its outcome. Any other
  transfer in flight, and every new one, gets ERROR. Note that a table write
  answered with ERROR at this point may still have been written. After
  release the block is idle with reset configuration, and ``line_ready``
  stays low until a commit. The first access after the core-ready flag rises
  is carried out normally.

  The minimum length is 8 ``clk`` cycles (80 ns), because the slave must
  drop its request before the core's request synchronizer leaves reset. The
  core-ready flag and the slave take up to three ``hclk`` cycles (40 ns) for
  this, and one cycle of each clock is added for metastability and the
  jitter of the release.

``hresetn`` alone
  ``hreadyout`` is high and ``hresp`` OKAY during the reset, and ``irq`` is
  low. The core keeps running, and its tile and configuration are unchanged.
  A transfer that the core had taken is carried out and its response is lost.
  After release the slave accepts an address phase in the first ``hclk``
  cycle. Transfers are answered with ERROR until the core-ready flag has
  passed its synchronizer again, two ``hclk`` cycles after the slave's reset
  synchronizer has released. A transfer then waits with ``hreadyout`` low
  until the core has finished a transfer that it had taken before the reset.
  ``irq`` follows
  the flag again within five ``hclk`` cycles of the release.

  The minimum length is 2 ``hclk`` cycles (26.7 ns).

Both together
  Both domains are cleared, and after both are released the block behaves as
  after ``rst_n`` alone.

With ``test_mode`` high, both reset synchronizers are bypassed.
