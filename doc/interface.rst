Eppingen-JTR interface
======================

This is what integration and verification see of ``jtr_top``: its ports, its
clocks and resets, its registers, and the outcome wherever two requests can
meet on one register or resource. Formats and timing of the data are in the
specification (``doc/specification.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk_sym``
     - in
     - 1
     -
     - west
     - symbol clock, 1.1 GHz
   * - ``rst_sym_n``
     - in
     - 1
     - async
     - west
     - symbol-side reset, active low
   * - ``sym_in_data``
     - in
     - 1024
     - ``clk_sym``
     - west
     - 32 dual-polarization symbols
   * - ``sym_in_valid``
     - in
     - 1
     - ``clk_sym``
     - west
     - the row is valid
   * - ``sym_in_strobe``
     - in
     - 1
     - ``clk_sym``
     - west
     - the row is a pilot row
   * - ``sym_out_data``
     - out
     - 1024
     - ``clk_sym``
     - east
     - resampled symbols
   * - ``sym_out_valid``
     - out
     - 1
     - ``clk_sym``
     - east
     - the row is valid
   * - ``sym_out_strobe``
     - out
     - 1
     - ``clk_sym``
     - east
     - the row is the result of an accepted pilot row
   * - ``clk_fab``
     - in
     - 1
     -
     - north
     - fabric clock, 500 MHz, asynchronous to ``clk_sym``
   * - ``rst_fab_n``
     - in
     - 1
     - ``clk_fab``
     - north
     - fabric reset (the bus's HRESETn), active low, asserted asynchronously
       and released synchronously to ``clk_fab``
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hmastlock``, ``ahb_hready``, ``ahb_hwdata[31:0]``
     - in
     -
     - ``clk_fab``
     - north
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - ``clk_fab``
     - north
     - AHB-Lite slave outputs
   * - ``scan_in[7:0]``, ``scan_en``, ``test_mode``
     - in
     -
     - both
     - south
     - scan chain inputs, shift enable, test mode
   * - ``scan_out[7:0]``
     - out
     -
     - both
     - south
     - scan chain outputs

``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are accepted and not
used. NONSEQ and SEQ transfers are treated alike, and so are IDLE and BUSY,
so only ``ahb_htrans[1]`` is read; synthesis leaves ``ahb_htrans[0]``
unconnected. ``test_mode`` and ``scan_en`` are low in functional operation.

Register map
------------

Every register is 32 bits wide at a word address. Registers marked "symbol"
live on the ``clk_sym`` side. The register port keeps a copy of each of them,
and reads return that copy.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - side
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - fabric
     - RO
     - 0x4A545201
     - block identifier and version
   * - 0x004
     - ``CTRL``
     - symbol
     - RW
     - 0
     - [0] ``ENABLE``: the datapath runs and framing starts
   * - 0x008
     - ``GAIN``
     - symbol
     - RW
     - 0
     - [15:0] signed detector gain G
   * - 0x00C
     - ``BIST``
     - symbol
     - WO
     - 0
     - [0] ``START``: write 1 to run the memory test; reads 0
   * - 0x010
     - ``PILOT_X0``
     - symbol
     - RW
     - 0
     - X pilots 0 to 15, two bits each (bit 2n: I negative, bit 2n+1: Q negative)
   * - 0x014
     - ``PILOT_X1``
     - symbol
     - RW
     - 0
     - X pilots 16 to 31
   * - 0x018
     - ``PILOT_Y0``
     - symbol
     - RW
     - 0
     - Y pilots 0 to 15
   * - 0x01C
     - ``PILOT_Y1``
     - symbol
     - RW
     - 0
     - Y pilots 16 to 31
   * - 0x020
     - ``STATUS``
     - symbol
     - RO, W1C
     - 0
     - [0] ``RESTART``, [1] ``MISSING``, [2] ``INVALID_PILOT``, [3] ``CLAMP``
       (sticky, write 1 to clear); [8] ``ENABLED``, [9] ``BIST_BUSY``,
       [10] ``FRAMED`` (read only)
   * - 0x024
     - ``RESTART_COUNT``
     - symbol
     - RO, write clears
     - 0
     - [15:0] framing restarts, saturating
   * - 0x028
     - ``MISSING_COUNT``
     - symbol
     - RO, write clears
     - 0
     - [15:0] valid pilot-phase rows without a strobe, saturating
   * - 0x02C
     - ``INVALID_PILOT_COUNT``
     - symbol
     - RO, write clears
     - 0
     - [15:0] pilot-phase rows without valid, saturating
   * - 0x030
     - ``BIST_RESULT``
     - symbol
     - RO
     - 0
     - [7:0] done per slice; [23:8] fail per SRAM (bit 8+2s: slice s, X;
       bit 9+2s: slice s, Y)
   * - 0x040
     - ``RESET_CAUSE``
     - fabric
     - RO, W1C
     - 0x3
     - [0] ``SYM_RESET``: the symbol side was reset; [1] ``FAB_RESET``: the
       fabric side was reset. The reset value holds after power-on;
       ``rst_fab_n`` alone sets ``FAB_RESET`` and leaves ``SYM_RESET`` as it
       was. A read whose address phase is taken 6 ns (three ``clk_fab``
       periods) or more after ``rst_sym_n`` falls returns ``SYM_RESET`` = 1.
       A write of 1 clears it once the fabric side has seen the symbol side
       leave reset

Any other address, any size but a word (``ahb_hsize`` = 2) and any write to
``ID`` or ``BIST_RESULT`` end with an ERROR response and change nothing.
``htrans`` IDLE and BUSY, and a transfer with ``ahb_hsel`` low, get a
zero-wait OKAY and change nothing. Bits not listed read 0 and ignore writes.

Transfers
---------

Reads of every register complete with no wait state. A write to a fabric
register completes with no wait state. A write to a symbol register is held,
crosses to ``clk_sym`` by a four-phase request and acknowledge handshake, and
completes only when the symbol side acknowledges it: ``ahb_hreadyout`` stays
low for its wait states (five to eight ``clk_fab`` cycles at the rated
clocks). The symbol side applies the write in one ``clk_sym`` cycle, or
refuses it, and the acknowledge carries the outcome: OKAY when applied,
ERROR when refused.

The status fields (``STATUS``, counters, ``BIST_RESULT``) cross from
``clk_sym`` to the fabric copy by a second four-phase handshake that runs
continuously, so a read sees the symbol side's state of at most 40
``clk_fab`` cycles before while symbol writes leave two or more idle
``clk_fab`` cycles between them. Each completed symbol write drops a
snapshot that was requested before it, so a stream of symbol writes closer
than that can hold off the refresh for as long as it lasts. After ``rst_fab_n`` rises, the status fields read
0, apart from the effect of a symbol write made since, until the copy is
first refreshed. With no symbol write in that time, the refresh comes within
twelve ``clk_fab`` cycles of the rise.

ERROR is the AHB-Lite two-cycle response: ``ahb_hresp`` high with
``ahb_hreadyout`` low, then both high. An ERROR that the address phase
decides (address, size, read-only register, symbol side in reset) has no
wait state before it, apart from the hold of a transfer taken just after
``rst_fab_n`` rises (below).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a transfer arrives while a symbol write is in its wait states
     - its address phase waits (``ahb_hreadyout`` low), so transfers are served
       in bus order and a read after a write returns the written value
   * - write ``CTRL.ENABLE`` = 1 while the memory test runs
     - ERROR, nothing changes
   * - write ``BIST.START`` = 1 while ``ENABLE`` is 1
     - ERROR, nothing changes
   * - write ``BIST.START`` = 1 while the test runs
     - ERROR, the running test goes on
   * - write ``CTRL.ENABLE`` = 0 in mid-traffic
     - ``sym_out_valid`` is low from the second rising edge of ``clk_sym``
       after the write completes; no stale valid leaves later
   * - write ``CTRL.ENABLE`` = 1 after a disable
     - framing waits for the next counted strobe; no output from before the
       disable leaves; no estimate from before it enters a knot
   * - write ``CTRL.ENABLE`` = 1 while ``ENABLE`` is 1
     - OKAY, nothing changes
   * - write ``GAIN`` or ``PILOT_*`` while enabled
     - takes effect from the next pilot row that the estimator starts on;
       order against a pilot row in flight is free (a pilot row is in
       flight from its cycle on ``sym_in_data`` until its coefficients reach
       the slices 30 cycles later), and that row is estimated wholly with
       the values from before the write or wholly with those after it
   * - write 1 to a sticky bit of ``STATUS`` in the cycle it is set again
     - the bit stays set (setting wins)
   * - write to a counter in the cycle it counts
     - the counter reads 0 afterwards (clearing wins)
   * - read of ``STATUS`` or a counter right after a write that clears it
     - returns the cleared value, unless an event has set it again since;
       an event sets its sticky bit and counts at the same ``clk_sym`` edge,
       which for the row on ``sym_in_data`` in cycle t is the edge that ends
       cycle t + 2 for ``RESTART``, ``MISSING`` and ``INVALID_PILOT``, and
       the edge that ends cycle t + 105 for ``CLAMP``
   * - any transfer to a symbol register whose address phase is taken 6 ns
       (three ``clk_fab`` periods) or more after ``rst_sym_n`` falls, until
       the fabric side has seen the symbol side leave reset (at most 8 ns,
       four ``clk_fab`` periods, after ``rst_sym_n`` rises)
     - ERROR, nothing changes; a read taken earlier may return the copy's old
       value
   * - ``rst_sym_n`` asserted during a symbol write's wait states
     - the write's own outcome if the symbol side had served it before the
       reset reached it (OKAY when applied, ERROR when refused), ERROR if
       not; either way the reset leaves the register at its reset value and
       the write is never applied after the reset
   * - ``rst_fab_n`` asserted during a write's wait states
     - the transfer is abandoned by the bus; the symbol side drops or has
       applied it whole, and either reset clears the configuration anyway
   * - a transfer whose address phase is sampled at the first ``clk_fab``
       edge after ``rst_fab_n`` rises
     - it is accepted and served like any other; ``ahb_hreadyout`` holds its
       data phase until the register port has left reset
   * - SRAM read and write on one address
     - never in one cycle: the read address trails the write address by
       ``BUFFER_DELAY`` - 1 modulo 128

Resets
------

Both resets are asserted asynchronously. ``rst_sym_n`` is released through
a synchronizer on ``clk_sym``. ``rst_fab_n`` is released synchronously to
``clk_fab``, as AHB-Lite's HRESETn, within its 360 ps input budget. The
register port's bus state takes it as a synchronous reset, and the register
copies and the symbol side take it through a synchronizer on their own
clock. Each side also sees the other side's reset through a synchronizer.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_sym_n``
     - 8 ``clk_sym`` cycles
     - the symbol side: configuration (``CTRL``, ``GAIN``, ``PILOT_*``),
       status, framing, estimator, delay line, the slices and the memory test;
       the fabric copy of the symbol registers; sets ``RESET_CAUSE.SYM_RESET``
   * - ``rst_fab_n``
     - 4 ``clk_fab`` cycles
     - the register port and its copies; through its synchronizer also the
       symbol side's configuration, which disables the datapath; sets
       ``RESET_CAUSE.FAB_RESET``

While the symbol side is in reset, ``sym_in_valid`` is ignored,
``sym_out_valid`` is low (from the second rising edge of ``clk_sym`` after
``rst_sym_n`` falls, and from the fifth after ``rst_fab_n`` falls), and
transfers to a symbol register end with ERROR as the table above says. While ``rst_fab_n`` is low, ``ahb_hreadyout`` is high and
``ahb_hresp`` low. After either reset software programs the registers again
and sets ``ENABLE``.

Each half of each handshake starts after its own reset in a state that waits
for the far side to read idle, so a transfer cut by either reset in any of
its four phases is dropped whole, never applied twice or in part.

Memory test
-----------

``BIST.START`` runs one March C- test in every slice on both SRAMs at once,
while the datapath is disabled. ``STATUS.BIST_BUSY`` is high until every
slice is done. ``BIST_RESULT`` then gives done for each slice and fail for
each SRAM, and keeps them until the next start or reset. The test leaves the
SRAM contents undefined, and a later enable starts framing afresh.

Scan
----

In test mode (``test_mode`` high) the clock gates pass the clock and the
resets come straight from their ports. Chain k runs from ``scan_in[k]``
through the top's own segment and then through slices 0 to 7 to
``scan_out[k]``. Leaving shift requires both resets.
