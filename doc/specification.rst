Eppingen-JTR specification
==========================

Eppingen-JTR is the pilot-aided timing-jitter tracker of one subcarrier of a
1.6T coherent DSP. It takes 32 dual-polarization symbols per cycle on
``clk_sym`` (35.2 GBd / 32 = 1.1 GHz, period 909 ps), estimates the sampling
time error of each 1,024-symbol block from its pilots, and resamples every
symbol by its own fractional delay. It is built in ASAP7 as eight hardened
slices (``jtr_slice``) and a top (``jtr_top``).

The ports and registers are given in the interface description
(``doc/interface.rst``). This document gives the function, the number
formats, the pipeline and the physical plan. The Python model in ``model/``
implements every formula below bit for bit.

Data format
-----------

Symbol k of a cycle (k = 0 is the earliest) occupies
``sym_in_data[32k+31:32k]`` as X I, X Q, Y I, Y Q, each an 8-bit two's
complement sample, with X I in the low byte. The output uses the same
packing. Slice s handles symbols 4s to 4s+3, its lanes 0 to 3.

The stream is indexed continuously: symbol n = 32r + k is symbol k of row r,
where a row is the 32 symbols of one cycle.

Framing
-------

A block is 32 rows (1,024 symbols per polarization). Its first row, the pilot
row, holds 32 QPSK pilots per polarization and is marked by
``sym_in_strobe``. The clock is locked to the symbol rate, so positions are
counted in cycles, not in valid cycles.

* A strobe counts only when ``sym_in_valid`` is high in the same cycle.
* While the datapath is disabled, nothing is framed and no output is valid.
* After enable, the first counted strobe starts block 0. This is the
  framing start. A strobe counts from the fourth ``clk_sym`` cycle after
  ``ENABLE`` is applied, once every slice gate is open for the row ahead of
  the pilot row.
* While framed, a phase counter runs from 0 to 31 and wraps. Phase 0 is the
  expected pilot row.
* A counted strobe at any phase other than 0 restarts framing: it becomes
  the pilot row of a new block 0, the restart counter and sticky bit are
  set, and all work in flight from before it is discarded (see below).
* At phase 0 with ``sym_in_valid`` high and no strobe, the block's pilots are
  missing. The phase counter keeps running, the block repeats the previous
  block's knot, and the missing-strobe counter and sticky bit are set.
* At phase 0 with ``sym_in_valid`` low, the row carries no usable pilot,
  whether or not the strobe is high. The block repeats the previous knot,
  and the invalid-pilot counter and sticky bit are set.

Every row enters the payload buffer whether or not ``sym_in_valid`` is
high, and serves as the neighbour taps of the rows beside it.

Output timing
~~~~~~~~~~~~~

The latency is L = 111 cycles: the result for input row r leaves on
``sym_out_data`` exactly L cycles after the row was on ``sym_in_data``.

``sym_out_valid`` in cycle t + L equals ``sym_in_valid`` in cycle t when
input cycle t lies at or after the latest framing start up to cycle
t + L - 2, and the datapath stayed enabled and out of reset from that
framing start through cycle t + L.
Otherwise it is low. ``sym_out_strobe`` is high, with ``sym_out_valid``, on
the output of each counted strobe that framing accepts (the framing start
and each later strobe at phase 0).

A restart discards the valid flags of all earlier rows still in the delay
line, so no output from before the restart leaves after it. The output of
row t is discarded when a framing start falls in the cycles t + 1 to
t + L - 2, and it leaves when the framing start falls in t + L - 1 or
t + L. Disabling the datapath, or a reset of either domain, clears the delay
line within two cycles of ``clk_sym``. Data on ``sym_out_data`` is specified
only in cycles with ``sym_out_valid`` high.

Estimator
---------

Pilot symbols
~~~~~~~~~~~~~

Pilot n (0 to 31) of polarization p is a[n] = (1 - 2 b0) + j (1 - 2 b1),
where b0 and b1 are bits 2(n mod 16) and 2(n mod 16)+1 of register
``PILOT_p0`` (n < 16) or ``PILOT_p1`` (n >= 16). The estimator takes the
four words when it starts a pilot row and derotates the whole row with that
copy. The received pilot row gives x[n] = xi + j xq for symbol n of the row.

For a pilot a, the product x a* = (xi ai + xq aq) + j (xq ai - xi aq) needs
only sign changes, since ai and aq are +1 or -1.

Detector
~~~~~~~~

The Mueller-Muller timing term of each pair of neighbouring pilots is taken
in complex form, because the carrier phase is removed only after this block:

* z[n] = x[n] a*[n-1] - x[n-1] a*[n], for n = 1 to 31, with each part in
  [-512, 512].
* The phase reference is the pilot correlation c = sum over n = 0 to 31 of
  x[n] a*[n], each part in [-8192, 8192].
* S0 = sum of z[n] and S1 = sum of (2n - 32) z[n], over n = 1 to 31. The
  weight 2n - 32 is twice the distance of the pair's centre n - 1/2 from the
  mean pair position 15.5.

Multiplying by c* removes the carrier phase (and weights by the pilot
amplitude), and the real part then carries the timing error:

* R0 = sum over X and Y of (Re S0 Re c + Im S0 Im c), in 31 bits.
* R1 = sum over X and Y of (Re S1 Re c + Im S1 Im c), in 34 bits.

A carrier phase theta turns z, S0, S1 and c by the same angle, so R0 and R1
do not depend on theta. Each polarization is derotated by its own c before
the sum, so polarizations with different phases add and never cancel.

Least-squares fit and knot
~~~~~~~~~~~~~~~~~~~~~~~~~~

The fit of e[n] = alpha + beta (n - 1/2 - 15.5) over the 31 pairs gives
alpha = R0 / 31 and beta = 2 R1 / 9920, since the weights' squares sum to
9,920. The knot is the fitted line at the block's first symbol (position 0),
alpha - 15.5 beta = R0 / 31 - R1 / 320. Scaled by 9,920 this is an integer:

* V = 320 R0 - 31 R1, in 40 bits.
* W = V >>> 16 (arithmetic shift, rounding towards minus infinity), in 24
  bits.
* K = sat14((W G + 2^15) >>> 16), where G is the signed 16-bit detector gain
  in register ``GAIN`` and sat14 saturates to [-8192, 8191].

K is the block's knot: the timing offset tau at the block's first symbol, in
units of 2^-12 symbol. The gain absorbs the pilot amplitude and the
detector's slope, and its sign sets the direction of correction. With the
reset value G = 0 every knot is 0 and the block passes symbols unchanged.

Gain calibration
~~~~~~~~~~~~~~~~

For pilots of amplitude A sampled at n + delta, V grows as A^2 S delta,
where S is the slope dV/d(delta) of a unit-amplitude pilot row, which depends
on the pulse shape and on the programmed pilot pattern. Since K = V G / 2^32
in units of 2^-12 symbol, the gain that corrects the offset (K = -4096 delta)
is G = -2^44 / (A^2 S). Software computes S once for each pilot pattern. For
QPSK with a raised-cosine roll-off of 0.2 at A = 48, G lay between 1,222 and
2,177 over 20 random pilot patterns, so the gain must follow the pattern as
well as the amplitude.

Two limits of the detector remain. Its response and the magnitude of c both fall off for
large offsets, so an offset of 0.4 symbol reads about 0.27 with the
small-offset gain. The knot error on the model's tracking case is 0.027
symbol RMS.

Knot history
~~~~~~~~~~~~

Segment m covers block m and is the Catmull-Rom cubic through knots m-1, m,
m+1 and m+2. Knot m comes from block m's pilot row, or is a copy of knot m-1
when that row's pilots are missing or invalid. Knot -1, which does not exist
after a framing start, is a copy of knot 0.

Spline
------

Coefficients
~~~~~~~~~~~~

With P0 to P3 the knots m-1 to m+2, the top computes twice the cubic's
coefficients, each a signed 20-bit word in units of 2^-12 symbol:

* A0 = 2 P1
* A1 = P2 - P0
* A2 = 2 P0 - 5 P1 + 4 P2 - P3
* A3 = -P0 + 3 P1 - 3 P2 + P3

Below four evaluations per slice the top also sends the step
B = P2 - P1 (signed, 15 bits).

Evaluation
~~~~~~~~~~

Symbol k of row c of block m (c = 0 to 31) sits at t = 32c + k, so
u = t / 1024. The slice evaluates, with >>> an arithmetic shift:

* g3 = A3
* g2 = A2 + ((g3 t + 512) >>> 10)
* g1 = A1 + ((g2 t + 512) >>> 10)
* g0 = A0 + ((g1 t + 512) >>> 10)

so g0 is 2 tau in units of 2^-12 symbol. The magnitudes of A0 to A3 add to
at most 24 times 8,192, so every g fits 20 bits.

The fractional delay is mu = (g0 + 4096 + 16) >>> 5, in units of 2^-8
symbol, clamped to [0, 255]. A clamped value sets the clamp sticky bit. The
slices evaluate every lane of every row. ``CLAMP`` is set by every clamped
evaluation of a row from the framing start on, valid or not. For a row whose
output a restart, disable or reset discards, it may be set or not.
The Farrow filter takes v = mu - 128, a signed 8-bit value, so v / 256 is
tau rounded to 2^-8 symbol and limited to [-1/2, 127/256].

Evaluations per slice
~~~~~~~~~~~~~~~~~~~~~

The sizing parameter ``SPLINE_EVALS`` (E, 1 to 4) sets how many lanes of a
slice are evaluated in each cycle. Lane floor(4j / E), for j = 0 to E-1, is
evaluated as above. Every other lane l takes the evaluated lane l0 below it
and steps along the segment's chord:

* g0(l) = g0(l0) + (((l - l0) 2 B + 512) >>> 10)

The chord slope differs from the spline's own slope by at most the spread of
the four knots, so the step error over at most three symbols is below
3 / 1024 of that spread, far below the 2^-8 resolution of mu for knots within
one symbol of each other.

Farrow interpolator
-------------------

Every real stream (X I, X Q, Y I, Y Q of each lane, 16 per slice) has a cubic
Lagrange interpolator on the taps a = x[n-2], b = x[n-1], c = x[n] and
d = x[n+1]. The sub-filters are derived on the nodes mu = -3/2, -1/2, 1/2 and
3/2, which put tap n at mu = 1/2. The polynomial is evaluated in v = mu - 1/2,
in which the nodes are -2, -1, 0 and 1, so that v = 0 (tau = 0) returns tap
n exactly and the output sits at n + tau. Coefficients are in units of 2^-4
of a sample:

* C0 = 16 c
* C3 = ((d - a + 3 (b - c)) 10923 + 2048) >>> 12, which is 16/6 of the
  bracket rounded
* C1 = 8 (d - b) - C3
* C2 = 8 (d + b) - 16 c

Horner's form in v then gives, with v the signed 8-bit value above:

* H2 = C2 + ((C3 v + 128) >>> 8)
* H1 = C1 + ((H2 v + 128) >>> 8)
* Y = C0 + ((H1 v + 128) >>> 8)
* out = sat8((Y + 8) >>> 4), saturated to [-128, 127]

C3 lies within 2,720 and C1, C2, H2, H1 and Y within 8,191 in magnitude, so
15-bit signed words never overflow.

Symbols n-2 and n-1 of lanes 0 and 1 come from the previous lanes in the
stream: from the left neighbour slice, and for slice 0 from row r-1 of slice
7. Symbol n+1 of lane 3 comes from the right neighbour, and for slice 7 from
row r+1 of slice 0.

Interpolation error
~~~~~~~~~~~~~~~~~~~

The cubic Lagrange error grows with the magnitude of v and is larger for positive v, where
the point lies in the window's last interval. The model's tests measure it
against exact resampling for QPSK with a raised-cosine roll-off of 0.2 at a
pilot amplitude of 48, one sample per symbol:

.. list-table::
   :header-rows: 1

   * - v (units of 2^-8 symbol)
     - -128
     - -64
     - -32
     - 0
     - 32
     - 64
     - 96
     - 127
   * - RMS error (LSB)
     - 12.7
     - 9.4
     - 5.4
     - 0
     - 6.3
     - 13.2
     - 19.5
     - 23.8
   * - largest error (LSB)
     - 38.3
     - 27.4
     - 15.3
     - 0
     - 17.3
     - 35.6
     - 51.6
     - 61.5

The fixed-point rounding adds at most 0.57 LSB to the floating-point filter.
At one sample per symbol the cubic interpolator itself limits the result: on
the tracking case of the model's tests the error against the ideal samples
falls from 13.3 LSB RMS before tracking to 9.1 LSB after it, against 8.8 LSB
for the same interpolator given the true delay.

Pipeline
--------

All cycle numbers below count from the cycle P in which a row is at the
slice's ``in_data`` pins. The row was on ``sym_in_data`` in cycle P - 1.

.. list-table:: Data path
   :header-rows: 1

   * - stage
     - cycle of the row
   * - west port register (top)
     - P
   * - slice input register
     - P + 1
   * - SRAM write register, at the SRAM's write pins
     - P + 2
   * - SRAM read data (D = 96 cycles after the write pins)
     - P + 2 + D
   * - read register (also drives ``nbr_*_out``)
     - P + 3 + D
   * - exchange register (``nbr_*_in`` pins, own data alongside)
     - P + 4 + D
   * - alignment register
     - P + 5 + D
   * - Farrow sub-filter register
     - P + 6 + D
   * - Horner, three steps of two stages
     - P + 7 + D to P + 12 + D
   * - round, saturate, slice output register (``out_data``)
     - P + 13 + D
   * - east port register (``sym_out_data``)
     - P + 14 + D

So L = D + 15 = 111 cycles from ``sym_in_data`` to ``sym_out_data``, within
the limit of 112.

The mu of a row must reach the first Horner multiply in cycle P + 6 + D. The
spline evaluator needs seven cycles (three Horner steps of two stages, then
the clamp), so it starts row c = 0 of segment m in cycle P + D - 1.

Coefficient timing at the slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``coef_load`` is high at the slice pins, with segment m's words on
``coef_data``, in cycle P_m + 93 (``COEF_LOAD_OFFSET`` = D - 3), where P_m
is the cycle in which block m's pilot row is on the slice's ``in_data``
pins. The slice registers the words at its pins, takes c = 0 for the row
that starts its evaluation in the next cycle, counts c up to 31 and holds
the segment until the next ``coef_load``.

Coefficient path budget
~~~~~~~~~~~~~~~~~~~~~~~

Segment m needs knot m+2, whose pilot row is on ``sym_in_data`` in cycle
P_m - 1 + 64. Its coefficients must be at the slice pins in cycle P_m + 93,
so the top has 30 cycles from that pilot row at its port to ``coef_load``
at the slices. The top's pipeline uses 29 of them, and one cycle of slack
holds the knot history:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - P
     - west registers, ``in_pilot``, framing decision
   * - P+1
     - slice input register
   * - P+2 to P+5
     - tap beats 0 to 3, each captured at the end of its cycle
   * - P+6 to P+9
     - derotation by the pilots, one pass a cycle (X and Y, two half rows each)
   * - P+10 to P+13
     - pair terms, group and half-row sums, correlation
   * - P+14 to P+16
     - S0, S1 and c of each polarization, then U = 320 S0 - 31 S1
   * - P+17 to P+20
     - Re(U c*) in partial products, V over X and Y, W
   * - P+21 to P+24
     - gain products, sums, rounding, saturation: the knot K
   * - P+25, P+26
     - knot pushed into the history, one cycle of slack
   * - P+27, P+28
     - Catmull-Rom differences, words into the broadcast register
   * - P+29
     - ``coef_load`` at the slice pins (P + 29 after the pilot row's own
       P, which is P_m + 93 of the segment two blocks earlier)

One estimator pipeline serves both polarizations, over four consecutive
cycles. It forms V as the sum over X and Y of Re(U c*) with
U = 320 S0 - 31 S1, which equals 320 R0 - 31 R1 exactly, so R0 and R1 are
never formed apart. The pair terms are taken from the samples already
multiplied by their pilots' conjugates, which is the same integer algebra.
The top's bench checks the load time through the outputs only, since it
does not look inside the design.

Rows after row 31, until the next ``coef_load``, are evaluated with c = 31
and report no clamp. ``ctl_clamp`` is high in cycle P + 7 + D when any lane
of row P was clamped.

C3 is computed over two stages, with no effect at the pins. In the exchange
stage lanes 0 to 2 form d - a + 3 (b - c), and lane 3 forms the partial
product without d, because slice 7 receives x[n+1] of lane 3 only in the
alignment stage. C1 is formed one stage after C3.

Pilot tap-off
~~~~~~~~~~~~~

A slice sends its lanes of a pilot row to the top in four beats: lane b of
the row, as a 32-bit symbol, is on ``tap_data`` with ``tap_valid`` high in
cycle P + 2 + b, where ``in_pilot`` was high in cycle P. An ``in_pilot``
during the beats restarts them with the new row.

Neighbour exchange
~~~~~~~~~~~~~~~~~~

All slices read the same buffer row in the same cycle. Slice s drives its
read register's lanes 2 and 3 on ``nbr_right_out`` and lane 0 on
``nbr_left_out``. The top wires ``nbr_right_out`` of slice s to
``nbr_left_in`` of slice s+1, and ``nbr_left_out`` of slice s+1 to
``nbr_right_in`` of slice s. Two links differ at the ring's wrap:

* Slice 7 to slice 0 passes one top register, so slice 0's left symbols are
  those of row r-1.
* Slice 7 (``ctl_slice_index`` = 7) bypasses its alignment register on
  ``nbr_right_in``, so its right symbol is that of row r+1.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Every slice port meets a register a few microns inside the slice, and every
top net into a slice leaves a top register, so each boundary path is
register to register within one period. Of the 909 ps, the top keeps 500 ps
for its register's clock-to-output and the wire across up to a channel and a
half, and the slice keeps the remaining 409 ps less uncertainty for its pin
to its port register. The slice's constraints therefore set 500 ps of input
and output delay on every port (``-min`` 0), from the mean clock arrival at
its registers, which is harder than the top's own 360 and 410 ps port
figures. In ``shift`` every port gets 3 ns at 10 ns.

Slew budget and timing views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top times each slice through the slice's Liberty view, and chip
integration times the top through the top's. A view must never be more
optimistic than its level's own netlist timing (final netlist and
parasitics, 5% derate, the loads above) at any data port, for setup or
hold, at SS and FF, by more than 1 ps.

``write_timing_model`` leaves the derate out of its input checks, and its
clock-to-output arcs hold the late path only. Each view is therefore moved
to the netlist: its raw model is timed in a wrapper, port by port and edge
by edge, against the netlist with an ideal clock at the clock port and no
external delay, and every input check and output arc is shifted by the
difference. A second pass removes what the derate of the shifted arcs
leaves. Each corner gets a late view, which keeps late clock-to-output
arcs, and an early view with early ones. The top reads the slice's late
view for max paths and its early view for min paths. Sign-off takes one
view per corner and reads the late one.

The views are scalar in the input transition, so both levels share a slew
budget. The top brings at most 100 ps to a slice's data pins and 60 ps to
its clock pin, at every corner. Each check is read where the budget makes it
worst: input setup and output hold with 100 ps on the data pins and a sharp
clock, input hold and output setup with a sharp data edge and 60 ps on the
clock. The views carry the budget as the ``max_transition`` of each clock
and data pin, which the top's repair and sign-off hold. The test controls
(``scan_en``, ``test_mode``) are constant in every mode and have no port
slack, so they carry the kit's 320 ps ``default_max_transition``, the range
of the cell tables behind them. The tenth top brought 25 to 85 ps
to the slice clock pins at SS and a median of 99 ps to the data pins, the
broadcast coefficients and symbol buses up to 645 ps, so the budget asks the
top for buffers on about half of the slice data pins.

Workloads and power
-------------------

The power-virus run drives a full-scale random payload, a timing trajectory
that swings mu across its range in every block, and keeps both SRAMs of every
slice reading and writing in every cycle, which the buffer does whenever the
datapath is enabled. The idle run holds the datapath disabled with
``clk_sym`` running and the register port live.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty (setup, hold)
     - drives
   * - ``clk_sym``
     - 909 ps (1.1 GHz)
     - 27 ps, 8 ps
     - the symbol datapath, framing, the slices, the symbol side of the
       crossings
   * - ``clk_fab``
     - 2,000 ps (500 MHz)
     - 60 ps, 60 ps
     - the register port and the fabric side of the crossings
   * - both, in ``shift``
     - 10 ns (100 MHz)
     - as above
     - scan shift

The two clocks are asynchronous. Timing is signed off at SS (0.63 V,
100 C) for setup and at SS and FF for hold, with 5% on-chip variation on
cells and nets, early and late, and 10% on the SRAM, which has a typical
view only.

Clock gating
~~~~~~~~~~~~

Each slice has one integrated clock gate at its clock root. Its enable is
``ctl_enable`` or reset active or BIST busy, so a reset reaches every flop
behind it and the memory test has a clock with the datapath disabled. The
registers that make this enable (the ``ctl_`` pin registers, the reset
register and the BIST busy state) form a small ungated group at the slice
clock root. The ``in_pilot`` and ``coef_load`` pin registers, the tap-off
beat control, the spline's block counter and row flags, ``ctl_clamp`` and
the BIST result also run on the root clock and clear while ``ctl_enable`` is
low, so ``tap_valid`` and ``ctl_clamp`` are low while the datapath is
disabled or under test, and no beat or segment from before a disable goes on
after the next enable.

The top's symbol datapath (data port registers, capture, estimator,
coefficients and the ring register) sits behind one more gate, enabled by
the datapath enable or reset active. The valid and strobe path, framing
control, the enable, reset and BIST control and the crossings are ungated.
In test mode every gate's test enable passes the clock.

Crossings
~~~~~~~~~

Configuration crosses from ``clk_fab`` to ``clk_sym`` by a four-phase
request and acknowledge handshake on held data, and status crosses back by a
second handshake of the same kind that runs continuously. Each request and
acknowledge passes a two-stage synchronizer. The held data is stable from
before its request rises until the acknowledge has been seen, so the data
paths are bounded by one ``clk_sym`` period with ``set_max_delay
-ignore_clock_latency`` and have no hold check. No clock groups are used.

On the symbol side a reset disarms both responders. Nothing is served while
it lasts, and a request is served only after it has read low once after the
reset. The request synchronizers and the acknowledges have no reset, and an
acknowledge follows its request alone, in reset too. The data held for the
way back (the refused flag of the last served write and the status
snapshot) has no reset either and changes only when a request is served. The
outcome of a served request therefore stays readable until the fabric side
takes it or drops the request. The fabric side answers a served write by
its outcome, even in the cycle in which it first sees the symbol side in
reset, and answers a write not yet served with ERROR once it sees the
reset.

Resets
------

Both resets are active low and asserted asynchronously. ``rst_sym_n`` is
released through a two-stage synchronizer on ``clk_sym``. ``rst_fab_n`` is
released synchronously to ``clk_fab``, as AHB-Lite's HRESETn, within its
360 ps input budget. The register port's bus state takes it as a synchronous
reset, and the register copies and the symbol side take it through a
two-stage synchronizer on their own clock. Each side also sees the other's
reset through a synchronizer.

* ``rst_sym_n`` alone clears the symbol side and the slices, and through
  its synchronizer on the fabric side also the fabric copy of the symbol
  registers. The crossings' request synchronizers, acknowledges and held
  data are not cleared (see Crossings). ``RESET_CAUSE.SYM_RESET`` records
  it.
* ``rst_fab_n`` alone clears the register port. Through its synchronizer on
  the symbol side it also clears the symbol configuration, so the datapath
  is disabled and the two copies agree. ``RESET_CAUSE.FAB_RESET`` records
  it.

While the symbol side is in reset, ``sym_in_valid`` is ignored,
``sym_out_valid`` is low and a transfer to a symbol register ends with
ERROR. After either reset software programs the registers again and sets
``ENABLE``.

Minimum lengths
~~~~~~~~~~~~~~~

* ``rst_sym_n``: the synchronizer asserts at once and releases two edges
  after the rise, and the slice chain (top register, slice reset register,
  clock-gate latch) gives every gated flop a reset edge for any length. The
  binding term is the fabric side, which must sample the symbol side's ready
  flop low: (N + 1) 0.909 ns must exceed about 2.2 ns, so N = 2 cycles
  suffices. The interface states 8 cycles, which leaves margin for the
  crossing.
* ``rst_fab_n``: the register port uses it as a synchronous reset, and the
  first edge after an asynchronous fall may go either way, so 2 ``clk_fab``
  cycles are needed. The symbol side sees it through an asynchronously
  asserting synchronizer, so any length reaches it. The interface states 4
  cycles.

Test
----

Scan flops are ASAP7 SDFH cells, swapped in after synthesis by the project's
own script, since the flow's scan replacement fails on this kit. Datapath
flops have no asynchronous reset, because no ASAP7 scan flop has one. Reset
synchronizers and clock-domain synchronizers stay out of the chains, and no
chain ends on a synchronizer's first stage.

Each slice has eight chains. The top has eight chains of its own: chain k
runs through the top segment, grouped by clock with a lock-up latch at the
change from ``clk_fab`` to ``clk_sym``, and then through slices 0 to 7 in
ring order, with a lock-up latch at each slice entry, to ``scan_out[k]``.

In shift, ``test_mode`` and ``scan_en`` are high, both resets are held
released, and ``clk_sym`` and ``clk_fab`` run in phase at 100 MHz. Every
stage is an SDFH flop, which has only an inverting output, so a chain of n
flops returns its input n cycles later, inverted when n is odd. The lock-up
latches are transparent while their clock is low and add no cycle. Every
scan flop lies on exactly one chain, and every change of clock along a chain
passes a lock-up latch on the launching clock.

The memory test is one March C- controller per slice that tests both SRAMs
at once, with seven data backgrounds (solid, then stripes of 1, 2, 4, 8, 16
and 32 bits), each run true and inverted. Every slice's done rises 5,422
``clk_sym`` edges after the edge that applies the START write, and the
symbol side's ``BIST_BUSY`` falls two edges later, so it is high for 5,424
cycles. Step i reads word i and writes word i - 1, so the two SRAM ports
never address the same word. It runs on the final netlist as one bench run.

Floorplan
---------

The top outline is a 2:1 rectangle. The slices stand in two rows of four as
a ring: the north row holds slices 0 to 3 west to east at R0, the south row
slices 7, 6, 5 and 4 west to east at R180, so that every pair of neighbours
in lane order, 7 and 0 included, is adjacent. Symbols enter on the west edge
and leave on the east edge, the register port sits on the north edge and the
scan ports on the south edge.

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
     - reason
   * - slice die
     - 147.912 x 127.752
     - 53% utilization with the cell area of the second routed slice, see
       below; 153.336 x 132.312 in the first two passes
   * - data channel, north and south
     - 24.96
     - about 513 bus wires at the worst cut
   * - spine between the rows
     - 30.0
     - estimator, coefficients, register port; 20.016 in the first pass, see
       below
   * - plain channel between slice columns
     - 11.976
     - the requirements' limit of 12 um
   * - side margin
     - 21.648
     - port registers and the wrap-around links 3-4 and 7-0; 9.936 in the
       first pass and 19.92 in the second, see below
   * - top die
     - 670.872 x 335.424
     - four slices, three channels and two margins across; two slices, two
       data channels and the spine up

Every slice corner lies on the 48 nm pitch of M4 and M5, so the slices'
pins meet the top's tracks.

The slices take M1 to M6, so over a slice the top has only M7, which runs
north to south. A top cell in a column channel beside a slice could reach
cells to its east or west only by way of the spine or a data channel. The
two outer column channels therefore hold no cells beside the slices, and
the neighbour links cross them as plain wires. The middle channel stays
open, because it carries the buffers between the register port and the
spine.

The first global route of the top, with a 20.016 um spine and 9.936 um
margins, ended with 14,636 overflow after five rounds of overflow
iterations, nearly all of it horizontal and on gcells over the slices, where
the top has no horizontal layer. By its nets, about a quarter lay inside the
spine, a fifth ran from the data channels down the side margins to the port
registers, a fifth from buffers left in the outer column channels to those
registers, and a sixth from the middle channel into the spine. The spine
therefore grew to 30 um and the margins to 19.92 um, which keeps the outline
at 2:1, and cells that repair leaves in the outer channels move to the
channel's end before the clock tree. The next global route had no overflow
after 16 iterations (``runs/pass02_top_channels.rst``).

Slice size
~~~~~~~~~~

The first synthesis with one spline evaluation gave 8,234 um2 of standard
cells and 550 um2 of SRAM. With the scan flops, taps and placement repair
the placed slice fills 47.7% of its 151.1 x 130.1 um core (cells, taps and
macros, as sign-off counts). The clock tree, hold buffers and timing repair
typically add 5 to 10 points on this kit, which brings the final layout to
the 53% target. The final figure is measured on the routed slice.

The first routed slice fills 49.2% of its core: 9,038 um2 of cells, 69 um2
of taps and 562 um2 of register files. The second (commit 5edb682) fills
49.3%: 9,058 um2 of cells, 69 um2 of taps and 562 um2 of register files,
9,689 um2 in all. At 53% the core would be 18,281 um2, about 145.7 x
125.5 um with the same aspect ratio, and the slice die, on the odd
half-pitch grid, 147.912 x 127.752 um. With the data channels, column
channels and spine of the table above, the top die is 670.872 x 335.424 um,
with side margins of 21.648 um to keep the outline at 2:1 and the slice
corners on the 48 nm grid. The third pass builds both levels at these sizes:
the slice's core is 145.746 x 125.55 um, in whole sites and rows.

In each slice the two SRAMs stand at the north corners with their pins
facing inward, towards the Farrow array, which holds most of the cells. The
``in_`` and ``out_`` pins are interleaved bit by bit along the outer (north)
edge, the ``tap_``, ``coef_``, ``ctl_`` and scan pins and the clock and reset
stand on the inner (south) edge, and the ``nbr_`` pins stand on the west and
east edges near the spine.

Channel tracks
~~~~~~~~~~~~~~

A data channel carries the input buses of the slices further east and the
output buses of the slices further west. At the worst cut, and at mid-slice
because the pins are interleaved, that is about 513 wires. A 24.96 um
channel holds 520 tracks on M4 (48 nm pitch) and 390 on M6 (64 nm), 910
horizontal tracks in all before the straps, so the buses need about 56% of
them and leave M2 to local wiring.

Power grid and IR drop
----------------------

The limit is 3% static drop per rail at 1.25 times the power-virus power.
Static drop scales with current, so at the measured power the limit is
3 / 1.25 = 2.4%. Because the drops of the two levels add, it is shared as
1.9% for the top (bumps to slice pins) and 0.5% for a slice (its pins to its
cells).

* Slice: M1 and M2 followpins, M5 and M6 straps, the SRAMs joined by M5
  straps across their M4 supply pins, supply pins on M6.
* Top: followpins and M5 and M6 straps in the channels, M7 straps over the
  whole die reaching the slices' M6 pins, and an M8 and M9 mesh fed from
  bumps. VDD and VSS bumps alternate on a 50 um array, and each bump feeds
  the grid at the points of the M9 straps under its 16 um pad.
* Each SRAM counts 1.5 mW. Sign-off adds this to the macro's own Liberty
  power, so power analysis reads a copy of the SRAM view without its
  internal power.
* In the top's IR run every slice instance draws the slice's own
  power-virus power, so the top's grid carries the current of all eight
  slices and their SRAMs. The run's total current must equal the sum of the
  levels. The solver ties a slice's current to one node on each of its M6
  pins, on the slice's vertical centre line, so the M7 straps beside that
  line carry most of it and the drop read at a slice's centre is higher than
  the grid would give with the current spread along the pins
  (``runs/ir_repair.rst``).

The base grids are set at floorplan and never thinned. Hot spots are
repaired with local straps and vias only, in a stage of each level's layout:
``flow/jtr_slice/ir_repair.tcl`` between the slice's detailed route and its
ECO, which repairs the timing of the rerouted wires, and
``flow/jtr_top/ir_repair.tcl`` after the top's threshold swaps.

Hot spots
~~~~~~~~~

A hot spot is a region whose drop at the power-virus power, times 1.25, is
above three quarters of its level's share. The last quarter is kept for what
the analysis cannot see: the SRAM power is an estimate from an abstract
model, and the activity is one workload's average over its window. The
thresholds at the power-virus power itself, on a 0.7 V supply, are:

.. list-table::
   :header-rows: 1

   * - level
     - share at 1.25 x
     - hot above (at 1 x)
     - region
   * - slice
     - 0.5%
     - 0.75 x 0.5% / 1.25 = 0.30%, 2.10 mV
     - a 5.4 um square, one M5 and M6 strap pitch
   * - top
     - 1.9%
     - 0.75 x 1.9% / 1.25 = 1.14%, 7.98 mV
     - a 6.4 um square, one M8 and M9 strap pitch

A region's drop is the worst drop of the cells in it. Cells inside a
register file's outline are fed by that file's own grid and do not count.

Repair
~~~~~~

In the slice, every hot region gets one M5 strap pair of the core's shape
(VSS west of VDD, each 0.12 um wide, 0.072 um apart). It stands midway
between the M5 straps on either side of the region's worst cell, or between
the last strap and the core's edge, and reaches one strap pitch beyond the
region at both ends, so that it crosses an M6 strap of each net there. It
takes the core grid's via stacks down to every M2 rail of its net that it
crosses and a V5 via up to every M6 strap of its net, and it stops 2 um
short of a register file. Pairs in the same gap merge. A pair takes 0.312 um
of M5, about seven of the 112 M5 tracks (48 nm pitch) of its gap, along its
length, and at every rail a V2 to V4 stack, which blocks M3 and M4 for about
0.1 um. Nothing is added over a register file, where the buses and the SRAM
pins need M4 to M6.

At the top, M8 and M9 carry supply only, so a repair there takes no
signal track. A hot region gets local M8 straps of 0.6 um in the 1.6 um gaps
of the mesh (0.5 um from the mesh's straps, the kit's spacing for metal
wider than 0.5 um), each with V8 up to the M9 straps of its net at a cut
pitch of 0.114 um and V7 down to the M7 straps of its net that it crosses.
New M7 straps would take the top's only signal layer over the slices, so
M7 is added nowhere, and the top's repair needs no reroute.

In the slice, the new straps block signal wires, so no cell moves and the
slice is routed again as in its ECO stage, from a fresh global route with
every signal wire removed. Routing only the nets that meet a new strap left
the detailed router with close to a million violations. The stage reads the
power-virus IR again with the same instance powers and reports setup at SS
and hold at FF before and after the reroute. The ECO stage that follows
repairs what the reroute moved, so that every timing target is kept.

The stage's own instance powers come from the workload's register activity
(the RTL run of the bench) at the typical corner, propagated by OpenSTA
through the logic. OpenSTA adds the toggle densities of an XOR's inputs, so
along the Farrow and spline adder trees the propagated density exceeds what
a run without delays can show. The stage therefore cuts every propagated
density to 2 min(p, 1 - p) toggles a cycle, where p is the net's share of
time at 1. This bound still reads more power than sign-off's gate-level
activity (46.1 mW for the slice against 33.0 mW), so the stage's worst drop
lies above sign-off's on the same database (2.30 mV against 1.79 mV VDD).
