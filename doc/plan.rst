Gloucester-BDET specification
=============================

Gloucester-BDET is the multicarrier burst detector of the gateway's receive SoC. It takes
12-bit complex samples at 34.375 MS/s, splits them into 64 subbands with a polyphase
filter bank, correlates every subband against the unmodulated-carrier preamble, sums the
eight segment correlations along drifting tracks and reports the bursts that pass a
two-dimensional CFAR test. We harden it as one flat block, ``bdet``, in IHP SG13G2 at
137.5 MHz with eight single-port SRAMs.

This note is the specification from which the RTL, the reference model and the testbench
are written. What is seen at the ports and registers, the resets and the integration
rules are in the interface specification. The design review lists every change that its
findings made to this note.

Notation
--------

All arithmetic is exact integer arithmetic unless a rounding is named. Every
requantization rounds half up and then saturates:

* ``rhu(x, s)`` is ``(x + 2^(s-1)) >>> s``, an arithmetic shift.
* ``sat_sN(x)`` clamps to ``-2^(N-1) .. 2^(N-1)-1`` and ``sat_uN(x)`` to ``0 .. 2^N-1``.

The parameter ``LANES`` (legal 6 to 10) sets the number of drift tracks, ``T = 4 * LANES``.
It is 6 (24 tracks), the value nearest the estimated 31,000 cells after the first synthesis
(40,319 cells at 6 lanes, 41,193 at 8 and 42,824 at 10, run synth-lanes6 to synth-lanes10).
Figures below are for ``LANES = 6`` unless stated.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 18 42 22 9 9

   * - unit
     - function
     - memory
     - cells (est.)
     - flops (est.)
   * - sample input
     - AXI4-Stream slave, slot phase
     -
     - 400
     - 60
   * - polyphase filter
     - 256-tap prototype, four taps a sample
     - channelizer history 256x32
     - 4,000
     - 200
   * - transform
     - 64-point radix-2\ :sup:`2` single-path delay feedback
     - flops on a gated clock
     - 7,000
     - 2,300
   * - correlator
     - differential product, segment sums, magnitude
     - correlator history 256x64, correlator state 64x64
     - 2,500
     - 450
   * - combiner
     - 6 lanes, 24 drift tracks, maximum
     - partial magnitudes, four 256x48
     - 8,500
     - 1,750
   * - CFAR
     - two-dimensional cell averaging, scale multiply
     - CFAR rows 256x64
     - 2,500
     - 550
   * - clustering and reports
     - cluster table, four-entry report FIFO
     -
     - 2,000
     - 550
   * - registers
     - AXI4-Lite slave, configuration, counters
     -
     - 2,500
     - 450
   * - memory test
     - BIST registers and read multiplexer
     -
     - 1,600
     - 300

The cell and flop counts are the first estimates (31,000 cells and 6,600 flops in
total). The sizes measured at RTL freeze replace them in the outline below.

Slots and items
---------------

A free-running 2-bit phase counter runs on ``clk``. ``s_axis_tready`` is a register that is
high only in phase 0 cycles while the datapath is running, so a sample is accepted only in
phase 0 and every spacing between accepted samples is a multiple of four cycles. The cycle
of an accepted sample starts its slot.

Every unit is item-driven. It takes an item on a one-cycle valid pulse and produces its
result at a fixed number of cycles after it. Each SRAM access of a unit is at a fixed
cycle offset from the unit's item pulse, and the offsets used on one macro are distinct
modulo 4. No result depends on the spacing of items, which can be any multiple of four
cycles from four upward. At the full rate one subband is processed every four cycles.

Sample ``n`` (counted from 0 at each restart) belongs to input frame ``f = n div 64`` at
position ``q = n mod 64``. The time step of transform frame ``f`` is ``f``.

.. list-table:: Widths
   :header-rows: 1
   :widths: 40 12 48

   * - quantity
     - bits
     - format
   * - sample ``x[n]``, per component
     - 12
     - signed, I from ``s_axis_tdata[11:0]``, Q from ``[27:16]``
   * - prototype coefficient ``c[i]``
     - 16
     - signed, peak 32767
   * - branch accumulator
     - 30
     - signed, exact
   * - branch output ``w``, per component
     - 14
     - signed
   * - twiddle, per component
     - 16
     - signed, 16384 is 1.0
   * - transform value ``X(f, k)``, per component
     - 14
     - signed
   * - product ``d``, per component
     - 15
     - signed
   * - segment sum ``S``, per component
     - 18
     - signed, exact
   * - partial magnitude ``m``
     - 12
     - unsigned
   * - drift sum and metric ``M``
     - 15
     - unsigned, exact sum of eight
   * - track index
     - 6
     - unsigned, 0 to ``T-1``
   * - CFAR entry metric ``m10``
     - 10
     - unsigned
   * - CFAR scale
     - 8
     - unsigned, four fractional bits
   * - row number
     - 32
     - counted from the restart

Polyphase filter
----------------

The coefficients ``c[0..255]`` are a Blackman-windowed sinc with its first zeros at 64
samples from the centre, scaled to a peak of 32767 and rounded half up::

    c[i]    = floor(32767 h(i) / max|h| + 0.5)                       i = 0 .. 255
    h(i)    = sinc((i - 127.5) / 64) (0.42 - 0.5 cos(2 pi (i + 0.5) / 256)
                                          + 0.08 cos(4 pi (i + 0.5) / 256))
    sinc(x) = sin(pi x) / (pi x)

A committed script generates the coefficient ROM, the twiddle ROM and the track table.

For sample ``n`` at position ``q`` the branch output is, per component::

    acc = sum over m = 0..3 of c[64m + 63 - q] * x[n - 64m]
    w   = sat_s14(rhu(acc, 14))

The filter bank is then ``y_k[f] = sum_i c[i] x[64f + 63 - i] W^(k(63 - i))`` with
``W = exp(-j 2 pi / 64)``, so a tone at ``+k/64`` of the sample rate lands in subband ``k``.
Samples before the restart read as zero.

The history word at address ``n mod 256`` holds ``{Q, I}`` in bits ``[23:0]``. Each slot
writes ``x[n]`` and reads ``x[n-64]``, ``x[n-128]`` and ``x[n-192]``.

Transform
---------

The transform works on the 64 branch outputs of frame ``f`` in natural order ``q`` and is
defined bit-exactly as follows, with ``h(v) = (v + 1) >>> 1`` per component::

    for t in 0, 1, 2:
        N = 64 >> 2t;  Q = N / 4
        for each block base = 0, N, 2N, ... and each n in 0 .. Q-1:
            a_j = x[base + n + j*Q]                     j = 0..3
            b0 = h(a0 + a2);  b1 = h(a1 + a3)
            b2 = h(a0 - a2);  b3 = h(a1 - a3)
            c0 = h(b0 + b1);  c1 = h(b0 - b1)
            c2 = (h(b2.re + b3.im), h(b2.im - b3.re))
            c3 = (h(b2.re - b3.im), h(b2.im + b3.re))
            if t < 2:
                c1 = tw(c1, 2n * 64/N);  c2 = tw(c2, n * 64/N);  c3 = tw(c3, 3n * 64/N)
            x[base+n] = c0;  x[base+n+Q] = c1;  x[base+n+2Q] = c2;  x[base+n+3Q] = c3

    output position p holds subband k = bitrev6(p)

``tw(a, m)`` multiplies by the ROM entry ``W64^m``, whose components ``wr = 16384 cos(2 pi m/64)``
and ``wi = -16384 sin(2 pi m/64)`` are rounded half up to integers::

    re = sat_s14(rhu(a.re * wr - a.im * wi, 14))
    im = sat_s14(rhu(a.re * wi + a.im * wr, 14))

Every value is 14 bits signed. The halving butterflies cannot overflow, and only the
twiddle products saturate. The six halvings scale the transform by 1/64.

The pipeline takes one item per slot and emits one item per item taken. Output item ``p``
of frame ``f`` is emitted in the slot of input sample ``64(f + 1) + p - 1 + D``. Its output
stream starts with frame 0, and items that fall in the fill of frame 0 are not emitted.
The delay lines are flops on a clock gated by the item pulse.

Correlator
----------

For every ``y = X(f, k)``, in the order the transform emits them:

* ``raw.re = y.re * prev.re + y.im * prev.im`` and
  ``raw.im = y.im * prev.re - y.re * prev.im``, with ``prev = X(f - 1, k)``.
* ``d(f) = (sat_s15(rhu(raw.re, 6)), sat_s15(rhu(raw.im, 6)))``.
* ``S' = S + d(f) - d(f - 8)`` per component, exact in 18 bits.
* ``a = |S'.re|``, ``b = |S'.im|``, ``mag = sat_u12((2 max(a, b) + min(a, b) + 8) >> 4)``.

The output item ``(mag, k, f)`` leaves in the same bit-reversed order.

.. list-table:: Correlator storage
   :header-rows: 1
   :widths: 24 30 46

   * - SRAM
     - address
     - contents
   * - state 64x64
     - ``k``
     - ``[13:0]`` prev.re, ``[27:14]`` prev.im, ``[45:28]`` S.re, ``[63:46]`` S.im
   * - history 256x64
     - ``4k + p div 2``, ``p = f mod 8``
     - ``d`` of subband ``k`` for ``p``, in ``[29:0]`` for even ``p`` and ``[61:32]`` for
       odd ``p``, each half ``{im[14:0], re[14:0]}``

In each slot the correlator reads the history word, which yields ``d(f - 8)``, and then
writes ``d(f)`` into the same half with a masked write. The state word is read once and
written once.

Partial-magnitude store
-----------------------

The four 256x48 SRAMs hold the magnitudes ``m(s, t)`` of the last 64 time steps. With
``r = t mod 8``, ``q = (t div 8) mod 8`` and the diagonal ``D = (s + t div 8) mod 64``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - field
     - value
   * - macro
     - ``r[0] + 2 q[2]`` (macros 0 and 1 in the upper row, 2 and 3 in the lower)
   * - address
     - ``64 (r div 2) + D``
   * - entry
     - ``q[1:0]``, bits ``[12 q[1:0] +: 12]``

A word therefore holds the four entries of one diagonal, one residue ``r`` and one half of
the segment index ``q``. Each correlator item is one masked write. The eight window
entries that the combiner needs for one subband are two words, one in each row of the
quad.

Combiner
--------

The correlator item at position ``j`` of frame ``f`` starts the combiner for subband
``k = j`` of time step ``n = f - 1``. The combiner thus runs a frame behind and in natural
subband order, which undoes the bit reversal. Time steps start at ``-1`` with zero data,
and their results go to the CFAR as normal rows.

**Window.** For lag ``L`` (0 newest to 7 oldest) the window holds subbands ``k - L`` to
``k + L`` of time step ``n - 8L``, which is 64 entries of 12 bits. Entries whose subband lies
outside 0 to 63 count as zero, selected by position.

**Reads.** For subband ``k`` the combiner reads the two words of macros ``n[0]`` and
``n[0] + 2`` at address ``64 (r(n) div 2) + (k + n div 8) mod 64``. The entry of lag ``L`` is
at ``q = (q(n) - L) mod 8``. In slots ``k = 57`` to 63 it also reads the next time step's
diagonal, from macros ``(n+1)[0]`` and ``(n+1)[0] + 2`` at
``64 (r(n+1) div 2) + (k + (n+1) div 8) mod 64``, lag ``L`` at ``q = (q(n+1) - L) mod 8``.
These entries sit beyond subband 63, are masked in the current pass and become subbands
0 to ``L - 1`` of the next pass. The correlator's write for time step ``n + 1`` goes to the
macros of parity ``(n+1)[0]``, so one macro sees at most two accesses in a slot.

**Tracks.** Track ``t`` (0 to ``T - 1``) has the rate ``r(t) = -1 + 2t/(T - 1)`` subbands per
segment and takes lag ``L`` from subband ``k + off(t, L)``::

    off(t, L) = floor((2L (T - 1 - 2t) + (T - 1)) / (2 (T - 1)))

which is ``-r(t) L`` rounded half up. The drift sum of a track is the exact 15-bit sum of
its eight entries.

.. list-table:: Track offsets for T = 24 (lags 0 to 7)
   :header-rows: 1
   :widths: 16 84

   * - tracks
     - ``off(t, 0..7)``
   * - 0
     - 0 1 2 3 4 5 6 7
   * - 1
     - 0 1 2 3 4 5 5 6
   * - 2
     - 0 1 2 2 3 4 5 6
   * - 3
     - 0 1 1 2 3 4 4 5
   * - 4
     - 0 1 1 2 3 3 4 5
   * - 5
     - 0 1 1 2 2 3 3 4
   * - 6
     - 0 0 1 1 2 2 3 3
   * - 7
     - 0 0 1 1 2 2 2 3
   * - 8
     - 0 0 1 1 1 2 2 2
   * - 9
     - 0 0 0 1 1 1 1 2
   * - 10
     - 0 0 0 0 1 1 1 1
   * - 11, 12
     - 0 0 0 0 0 0 0 0
   * - 13 to 23
     - the negated offsets of tracks 10 down to 0

Tracks 11 and 12 have the same offsets. Because ties go to the lower track, track 12 is
never reported at ``T = 24``. (At ``T = 32`` the same happens to tracks 1, 9, 16, 23 and 31.)

**Lanes.** Lane ``l`` computes tracks ``4l`` to ``4l + 3``, one in each cycle of the slot, and
keeps the largest. The lanes are then compared. The metric ``M(k, n)`` is the largest sum,
and its track is the lowest track index that reaches it.

**Bound.** The maximum of every subband is registered no more than 12 cycles after the
first partial-magnitude read request for that subband. The RTL plans 11 and checks the
bound with an assertion on every subband.

CFAR
----

Each combiner result becomes the 16-bit entry ``e(s, n) = {m10, track}`` with
``m10 = sat_u10((M + 16) >> 5)``. The shift maps the whole 15-bit range of ``M`` onto ten
bits, so ``m10`` saturates only from ``M = 32,752``, where all eight partial magnitudes are
at or near full scale. The price is a step of 32 in ``M`` for weak metrics, and
``min_metric`` is compared in the same units.

.. list-table:: CFAR rows storage (256x64)
   :header-rows: 1
   :widths: 30 70

   * - field
     - value
   * - address
     - ``16 (n mod 16) + g``, with the group ``g = s div 4``
   * - entry of subband ``s``
     - bits ``[16 (s mod 4) +: 16]``, ``[15:6]`` m10 and ``[5:0]`` track

A word holds four subbands of one time step. The column sum ``C(s)`` is the sum of ``m10``
over rows ``n - 15`` to ``n`` of subband ``s``. Rows before the restart are zero.

We keep ``C(s)`` of every subband in registers and update it once per row as the new entry
arrives and the entry of row ``n - 16`` leaves:

.. code-block:: text

    C'(s) = C(s) + m10(s, n) - m10(s, n - 16)

The macro is then read only for the row that leaves the sum and for the row of the cell
under test. Group ``g`` of row ``n`` is accessed in the slots of the items of subbands
``4g + 4`` to ``4g + 7``, counted on across rows, so that group 15 is accessed in the
slots of subbands 0 to 3 of row ``n + 1``. Every address below is in group ``g``'s own row
``n``. The four slots hold 16 access steps, four in each (cycles 1 to 4 after the item
pulse), numbered 0 to 15. In a running group three steps are used:

.. list-table:: CFAR rows accesses of a running group ``g`` in row ``n``
   :header-rows: 1
   :widths: 12 48 40

   * - step
     - access
     - address
   * - 0
     - read of row ``n - 16``
     - ``{n mod 16, g}``
   * - 1
     - full-word write of the new word
     - ``{n mod 16, g}``
   * - 15
     - read of row ``n - 8``, the row of the cell under test
     - ``{(n - 8) mod 16, g}``

Step 0 reads exactly the word that step 1 replaces. The write must come after that read
and before step 12, because the group word takes group ``g + 1`` at the pulse of the item of
subband ``4g + 7``, one cycle before step 12. The read of row ``n - 8`` stays in step 15, the
last step, so that the cell line gets its entries in the cycles of release 1.4.

When the read of step 0 returns (two cycles later), the four sums of group ``g`` are
updated by the formula above, with ``m10(s, n)`` from the group word and ``m10(s, n - 16)``
from the read data. After the update ``C(s)`` is the sum of ``m10`` over the 16 words at
``{r, g}`` for ``r = 0`` to 15, which hold rows ``n - 15`` to ``n``. The sweep writes zero into
every word and clears every sum (see Restart and sweep), so this holds from the restart on.

**Rebuilt group.** A running sum keeps any error that enters it, from an upset of the
macro between a word's write and its read 16 rows later, or of a store register. With no
correction a flipped bit 15 of one word would add up to 512 to a sum, wrap it near full
scale and raise the threshold of 16 cells until the next ``rst_n`` or memory-test session.
Group ``n mod 16`` of every row is therefore rebuilt from the macro, so every group is
rebuilt once in 16 rows and an error lasts at most 32 rows. The rebuilt group makes all 16
steps:

.. list-table:: CFAR rows accesses of the rebuilt group ``g = n mod 16``
   :header-rows: 1
   :widths: 20 40 40

   * - step
     - access
     - address
   * - 0
     - read of row ``n - 1``
     - ``{(n - 1) mod 16, g}``
   * - 1
     - full-word write of the new word
     - ``{n mod 16, g}``
   * - 2 to 14, except 8
     - read of row ``n - step``
     - ``{(n - step) mod 16, g}``
   * - 8
     - read of row ``n - 15``
     - ``{(n - 15) mod 16, g}``
   * - 15
     - read of row ``n - 8``
     - ``{(n - 8) mod 16, g}``

Four 14-bit accumulators take the group word's entries plus the data of step 0 when it
returns, and add the data of steps 2 to 14. At the return of step 15 stage 0 of the store
(below) takes the accumulators plus the data of step 15, the sum of rows ``n - 15`` to
``n``. The running update of stage 0 at the return of step 0 used row ``n - 1`` in place of
row ``n - 16`` and is overwritten, one cycle before the window first reads stage 0. The
accumulators are a gated bank. With no error the rebuilt sums equal the running ones, so
the rebuild changes no result. The 16 steps cannot also read row ``n - 16``, so the RTL
cannot compare the two sums at a rebuild.

**Widths.** A sum of 16 entries is at most 16 x 1,023 = 16,368, below 2\ :sup:`14`, so
each sum is a 14-bit unsigned register. The update is computed modulo 2\ :sup:`14`. Its
true result always lies in 0 to 16,368, so the modulo result equals it and no saturation
is needed, even at full scale, although ``C + m10(n)`` alone may wrap.

**Column store.** The 64 sums are kept in a store of 16 stages of four 14-bit sums (896
registers), which moves once per group, when the read of step 0 returns. The move writes
the updated sums of group ``g`` into stage 0, computed from stage 15 (the sums of group
``g`` from the previous row), and every other stage takes the one before it. Every item
after the first complete group makes its accesses, and a hold comes only with a restart,
so groups are updated in order without a gap across rows and stage 15 always holds the
group being updated. The items of subbands 0 to 3 of the first row after a restart make
no access. Stages 1 to 15 are one bank behind one clock gate, whose enable is the return
of step 0 or ``sweep``. Stage 0 has a gate of its own, which also opens at the return of
step 15 of the rebuilt group.

The sliding window takes column ``s - 7`` at the end of cycle 7 after the pulse of the item
of subband ``s`` (subbands counted on across rows). It reads the column from the store
directly, so there are no column-sum registers:

* Group ``g`` is accessed in the slots of the items of subbands ``4g + 4`` to ``4g + 7``,
  with pulses ``t0`` to ``t3``, and group ``g + 1`` in those of the next four, with pulses
  ``t0'`` to ``t3'``. Since ``t0' >= t3 + 4``, the store moves for group ``g`` at the end of
  cycle ``t0 + 3`` and for group ``g + 1`` at the end of cycle ``t0' + 3 >= t3 + 7``.
* Column ``4g`` is taken at the end of cycle ``t3 + 7``, at the move for ``g + 1`` or before
  it, so it comes from stage 0 as it was before that move.
* Columns ``4g + 1`` to ``4g + 3`` are taken at the end of cycles ``t0' + 7`` to ``t2' + 7``,
  after the move for ``g + 1`` and before the move for ``g + 2`` (no earlier than the end
  of cycle ``t3' + 7``), so they come from stage 1.

The window therefore sees the same sums in the same cycles as release 1.4, which loaded
them into column-sum registers at the return of step 15. The read of step 15 loads the
64-bit cell group register at its return, and the cell line takes its entries from it. The
decision timing does not change (``LAMBDA = 19``). The first items after a restart take
zero sums where release 1.4 took stale ones, and only cells of the warm-up use them.

The macro's energy per row at the typical corner falls from 16 groups of 807.9 pJ (15
reads of 49.63 pJ and a write of 63.44 pJ, Liberty values) to 15 running groups of
162.7 pJ (two reads and the write) and one rebuilt group of 807.9 pJ. At one row every 256
cycles that is 6.94 mW before and 1.75 mW after, an estimate from the Liberty's access
energies alone. The store moves 896 registers once per group, against the 56
accumulators of release 1.4 that were clocked in every cycle, and its clock and data
power is measured by the workload run.

The cell under test is ``(c, k)`` with ``c = n - 8``. Its metric is ``m = m10(k, c)``.

**Reference.** The reference columns are the subbands ``s`` with ``5 <= |s - k| <= 12`` and
``0 <= s <= 63``. This leaves a guard of four subbands on each side and excludes the cell's
own column. ``R`` is the sum of ``C(s)`` over the reference columns and ``N`` is 16 times
their number, which is 128 at ``k = 0`` and 63 and 256 for ``k = 12`` to 51.

**Threshold.** With the scale ``a`` (unsigned, four fractional bits)::

    hit = detect_enable and (16 * m * N >= a * R) and (m >= min_metric) and (n >= 84)

Both products are exact (22 and 26 bits). Decisions are made in subband order for each
row, one per item, as one stream across rows. Each decision passes the cell
``(c, k, hit, m, track)`` to clustering, and each hit is counted.

Clustering
----------

Connected hits are merged into one cluster and each cluster gives one report. The table
has eight entries.

.. list-table:: Cluster entry
   :header-rows: 1
   :widths: 22 78

   * - field
     - meaning
   * - ``open``
     - the entry holds a cluster
   * - ``prev[63:0]``
     - hit subbands of the cluster in the previous row
   * - ``cur[63:0]``
     - hit subbands of the cluster in the current row so far
   * - ``best``
     - metric, row, subband and track of the best hit
   * - ``start_row``
     - first row of the cluster

For each cell of row ``c``, in order ``s = 0`` to 63, when it is a hit:

1. ``Tset`` is the set of open entries with ``prev[s-1] | prev[s] | prev[s+1] | cur[s-1]``
   (bits outside 0 to 63 are 0).
2. If ``Tset`` is empty, the lowest free entry is opened with ``prev = 0``, ``cur = {s}``,
   ``best`` the hit and ``start_row = c``. With no free entry the hit is lost and the
   lost-hit counter is incremented.
3. Otherwise ``i = min(Tset)``. Every other entry ``j`` of ``Tset`` is merged into ``i``
   (``prev`` and ``cur`` ORed, the better ``best`` kept, the lower ``start_row`` kept) and
   freed. Then ``cur_i[s]`` is set and ``best_i`` becomes the better of ``best_i`` and the hit.

A hit is better when its metric is larger, on equal metric when its row is earlier, and
then when its subband is lower.

At the end of row ``c``, entries ``i = 0`` to 7 are visited in order. An open entry with
``cur = 0`` or ``c - start_row + 1 >= 256`` is closed: a report of ``best_i`` is offered to the
FIFO if ``report_enable`` of row ``c``'s configuration is set, and the entry is freed.
Every other open entry takes ``prev = cur`` and ``cur = 0``. Entries closed at the end of row
``c`` are free for row ``c + 1``. Closed reports are offered in index order in consecutive
cycles, and an entry that is not closed takes no cycle. Decision timing gives the cycle of
each offer.

**Report of a burst.** The filter output of frame ``f`` is centred on sample
``64f - 64.5``, and the correlator's sum of eight products at time step ``n`` on sample
``64(n - 5) - 0.5``. The last segment of a burst that starts at the first sample of row
``S`` is centred on sample ``64(S + 60) - 0.5``, so the whole preamble is in the
combiner's window at row ``P = S + 65``.

A report gives the best hit of one cluster of neighbouring hits, not of one burst. A burst
can therefore give several reports or none, and no bound is given on a report's row,
subband or track against the burst. The hits of a weak burst can break into clusters a
segment apart. A strong burst can leave a second, weak cluster around ``P + 56``, where
only its last segment is in the window at lag 7. Where the partial magnitudes saturate,
from an amplitude of about 300 (of 2,047) at a subband centre, ``M`` is flat at 32,760
over several rows around ``P``, and clustering keeps the first of those equal metrics.

Reports
-------

A report offered to a full FIFO is dropped and counted. Otherwise it is written and
counted. The FIFO has four entries and feeds the ``m_axis`` output register, so the
pipeline never waits for ``m_axis_tready``.

.. list-table:: Report format (``m_axis_tdata``)
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - ``[63:32]``
     - row ``c`` of the best hit
   * - ``[29:24]``
     - subband of the best hit
   * - ``[21:16]``
     - track of the best hit
   * - ``[9:0]``
     - metric ``m10`` of the best hit
   * - others
     - 0

Decision timing
---------------

Because every unit has a fixed latency, each event happens at a fixed number of cycles
after one particular accepted sample. Two integers fix this:

* ``D``, the transform's output delay in items (0 or 1, see Transform).
* ``E``, the CFAR decision lag (0 to 63), with ``E = D - 1 + LAMBDA``. ``LAMBDA`` is the
  CFAR's lag in its own input items: it decides ``(n - 8, k)`` on the input item that
  follows item ``(n, k)`` by ``LAMBDA``, counting on across rows.

In the RTL ``D = 0`` and ``LAMBDA = 19``, so ``E = 18``. The reference model takes ``E`` as
its decision lag.

The decision of cell ``(c, k)`` is started by sample ``64(c + 10) + k + E`` and is made at
a fixed number of cycles after that sample is accepted (the sum of the unit latencies,
about 72 cycles). It never waits for a later sample. It follows that

* The CFAR captures row ``c``'s configuration at the decision started by sample
  ``64(c + 10) + E``. Even at the full sample rate that is before the first sample of frame
  ``c + 11``, because 72 cycles are fewer than the ``4 (64 - E)`` cycles left in the frame.
* The end-of-row processing of row ``c`` (clusters closed and reports offered, at most
  eight cycles) follows the decision of ``(c, 63)``, started by sample
  ``64(c + 10) + 63 + E``, which is ``64(c + 11) + 17`` in the RTL. The ``i``-th closed report
  of row ``c`` (``i`` counted from 0 in index order) is offered in the cycle that ends at the
  ``(78 + i)``-th ``clk`` edge after the edge that accepts that sample.
* A report closed at the end of row ``r`` is in the FIFO, or dropped, before input frame
  ``r + 12`` starts.

The configuration registers reach the ``clk`` domain through shadow registers, loaded when
the first sample of a frame is accepted and in every cycle while the datapath is not
running. The decisions of row ``c`` use what the shadows held after the first sample of
frame ``c + 10`` was accepted. Because the capture falls inside that frame, the RTL checks
it by construction or with an assertion.

SRAM access schedule
--------------------

Offsets are counted in cycles from the item pulse of the unit that owns the access.

.. list-table::
   :header-rows: 1
   :widths: 22 14 34 30

   * - SRAM
     - unit
     - accesses in one slot
     - offsets (modulo 4)
   * - channelizer history
     - polyphase
     - write ``x[n]``, three reads
     - write 0, reads 1, 2, 3 (full)
   * - correlator history
     - correlator
     - one read, one masked write of the same word
     - read 0, write 10 (0, 2)
   * - correlator state
     - correlator
     - one read, one full write
     - read 0, write 11 (0, 3)
   * - partial magnitudes
     - combiner, store
     - two reads of time step ``n`` on the macros of parity ``n[0]``, two more reads of
       time step ``n + 1`` in slots 57 to 63, and one masked write of time step ``n + 1``
     - reads 2, extra reads 3, write 4 (2, 3, 0), at most two on one macro
   * - CFAR rows
     - CFAR
     - for group ``g`` of row ``n``, in the slot of subband ``4g + 4`` a read and a full write
       of the word at ``{n mod 16, g}``, and in the slot of subband ``4g + 7`` a read, at
       addresses of row ``n`` also for group 15. The rebuilt group ``n mod 16`` makes 15
       reads and the write (section CFAR).
     - read 1 and write 2 of subband ``4g + 4``, read 4 of subband ``4g + 7`` (1, 2, 0), and
       for the rebuilt group reads 1, 3, 4 and write 2 of its first item and 1 to 4 of the
       others (full)

Every SRAM wrapper asserts that its macro never gets two requests in one cycle. A read
requested in cycle ``c`` is clocked by the macro at the end of cycle ``c`` and its data is in
the wrapper's register after the following edge. Read data is used only from that
register.

Restart and sweep
-----------------

The datapath restarts after ``rst_n`` is released and after every BIST session. A
synchronous ``restart`` clears the control state (valid bits, counters, state machines and
the cluster table). Data registers are not cleared, because their stale contents are
flushed long before the warm-up ends. The CFAR's column store is the exception, because
its sums are carried from row to row and never flushed.

A sweep then writes zeros into every word of the eight SRAMs, one address per cycle on all
macros at once, which takes 256 cycles. The 64x64 takes addresses 0 to 63 and ignores the
rest. In every sweep cycle the CFAR's column store moves with zeros as its input, so all 16
stages are zero after the first 16 of the 256 cycles, as the sums of the zeroed rows must
be. A restart never comes without its sweep, and ``rst_n`` also clears the store
asynchronously. ``running`` rises at the end of the sweep and ``s_axis_tready`` at the next
phase 0. Sample, frame and row numbers start again at 0.

Warm-up
-------

Hits are forced to 0 for every cell whose newest row ``n`` is below 84, which are the cells
of rows ``c = 0`` to 75 (and of the rows before 0). The figure comes from the pipeline:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - stage
     - frames spanned before row ``n``
   * - transform frame ``f`` uses input frames ``f - 3`` to ``f``
     - 3
   * - ``d(f)`` uses ``X(f - 1)``
     - 1
   * - ``S(f)`` sums ``d(f - 7)`` to ``d(f)``
     - 7
   * - metric of time step ``n`` uses magnitudes ``n - 56`` to ``n``
     - 56
   * - CFAR column spans rows ``n - 15`` to ``n``
     - 15

The first decision that rests only on samples after the restart has newest row
``3 + 1 + 7 + 56 + 15 = 82``. Clustering joins a hit with the rows on both sides of it, so
we add two rows and suppress hits below ``n = 84``.

Special cases
-------------

* **BIST.** ``bist_en`` passes four register stages. The second drives every macro's
  ``A_BIST_EN`` and any stage high holds the datapath in restart, with the functional SRAM
  enables, the sweep and ``s_axis_tready`` off. When the last stage falls, ``A_BIST_EN`` has
  been low for two full cycles and the restart runs with its sweep and warm-up. The report
  FIFO, the ``m_axis`` register, the counters and the configuration keep their state. The
  interface specification gives the cycles around each ``bist_en`` edge.
* **Full cluster table.** A hit that needs a new entry when all eight are open is lost and
  counted.
* **Full FIFO.** A report offered when the four FIFO entries are occupied is dropped and
  counted.
* **Long clusters.** A cluster is closed after 256 rows even while it still has hits, so a
  continuous carrier gives one report every 256 time steps. The limit is not 64 because a
  preamble of 64 time steps keeps the metric high for about 120 rows (64 plus the combiner's
  span of 56), and a shorter limit would split every clean burst into two reports.
* **Rows before 0.** Time steps from ``-1`` pass through the CFAR as ordinary rows with zero
  data. Their cells are never hits because of the warm-up.

SRAM dependencies
-----------------

The design relies on these properties of the kit's SRAMs (``RM_IHPSG13_1P_*_c2_bm_bist``):

* A masked write changes only the bits whose ``A_BM`` bit is 1. The correlator history and
  the partial-magnitude store depend on it.
* Read data is valid at ``A_DOUT`` by the next clock edge (5.26 ns after the clock at the
  slow corner for the 256x48). No write-through data is used anywhere.
* No access is made in the cycle before, the cycle of, or the cycle after an ``A_BIST_EN``
  change. ``A_BIST_EN`` has no timing arc in the Liberty files, so its nets carry a
  ``set_max_delay`` of 5 ns with that reason.
* Contents are undefined after power-up and after a BIST session, which the sweep covers.
* ``A_DLY`` is tied high, and ``A_BIST_CLK`` is on the functional clock net.
* While ``A_BIST_EN`` is low a macro takes its functional pins and ignores every test pin,
  and the kit asks for ``A_MEN`` and ``A_BIST_MEN`` low in the cycle before and after each
  ``A_BIST_EN`` change (the kit's description of ``RM_IHPSG13_1P_256x48_c2_bm_bist``,
  section Operation Tables, and its simulation model). The memory-test registers hold
  between sessions on the strength of the first, and keep ``A_BIST_MEN`` at 0 there.

SRAM power
----------

The workload power goal (at most 65.0 mW at typical) judges sign-off's figure with the SRAMs
counted as they are accessed. Sign-off's timer evaluates the ``when`` conditions of each
SRAM clock pin (``A_MEN & !A_WEN & A_REN`` and the rest) from the separate duty of each
enable, as if ``A_MEN``, ``A_WEN`` and ``A_REN`` were independent. Our wrappers raise
``A_MEN`` exactly with one request, so the timer's SRAM figure is low by the share of the
cycles in which the enables coincide.

We therefore count the accesses. ``tb/sram_count.sv`` is bound to every SRAM macro while the
bench's workload runs on the final netlist, the run that gives sign-off its activity (same
netlist, stimulus and cycles). It counts every rising clock edge by the state of
(``A_MEN``, ``A_WEN``, ``A_REN``), and every transition of the address, data, mask and
enable pins by the state of ``A_MEN`` after it (``A_BIST_MEN`` for the test pins).
``flow/sram_power.py`` multiplies the counts by the typical Liberty's energies, holds the
counted pin transitions to sign-off's activity (they must agree within 0.5%), and sets the
result beside sign-off's figure for each instance.

.. list-table:: Energies of the typical Liberty (pJ per rising clock edge)
   :header-rows: 1
   :widths: 24 19 19 38

   * - macro
     - read
     - write
     - data or mask pin, rise and fall with ``A_MEN``
   * - 256x32
     - 26.01
     - 33.45
     - 0.118, 0.049
   * - 256x48
     - 37.82
     - 48.44
     - 0.176, 0.074
   * - 256x64
     - 49.63
     - 63.44
     - 0.235, 0.099
   * - 64x64
     - 39.05
     - 50.50
     - 0.239, 0.097

A read is ``A_MEN & !A_WEN & A_REN`` and a write ``A_MEN & A_WEN & !A_REN``. An edge with
``A_MEN`` low costs nothing when ``A_WEN`` and ``A_REN`` are low too, and the wrappers never
raise them without ``A_MEN``.

The difference between the count and sign-off's figure of each instance is added to
sign-off's power through the key ``[power] macro_mw``, which adds one figure to every
instance of a macro. Where two instances share a macro (the CFAR rows and the correlator
history, both 256x64, and the four partial-magnitude SRAMs, 256x48), the addition is the
mean of their differences, so the total is exact and each instance carries the mean. The
static IR drop takes every instance's power with its addition. ``make sram-power-toml``
writes the additions into ``signoff/macro_power.toml``, which ``signoff/bdet.toml``
includes, and ``make sram-power-check`` recounts them on the final layout and fails where
a committed addition differs from the recount by more than 0.1 mW.

.. list-table:: Counted accesses and power of release 1.4 (workload, 59,396 cycles, typical, run power-02)
   :header-rows: 1
   :widths: 28 12 12 16 16 16

   * - SRAM
     - reads
     - writes
     - sign-off (mW)
     - counted (mW)
     - difference (mW)
   * - channelizer history (256x32)
     - 44,160
     - 14,976
     - 3.281
     - 3.855
     - +0.574
   * - correlator history (256x64)
     - 14,657
     - 14,913
     - 1.960
     - 4.059
     - +2.099
   * - correlator state (64x64)
     - 14,657
     - 14,721
     - 1.617
     - 3.273
     - +1.656
   * - partial magnitudes 0 to 3 (256x48)
     - 32,520
     - 15,681
     - 1.119
     - 4.784
     - +3.665
   * - CFAR rows (256x64)
     - 54,948
     - 3,920
     - 6.523
     - 6.921
     - +0.398
   * - total
     - 160,942
     - 64,211
     - 14.500
     - 22.892
     - +8.392

The writes include the sweep's. The figures are internal power, and the SRAMs' leakage and
output switching stay sign-off's. The count lies 0.66 mW above run power-01's estimate,
which took one request a cycle from the wrapper's assertion and left out the pin
transitions.

Area and outline
----------------

Utilization is the area of standard cells and SRAMs over the core area, measured on the
synthesized and scan-inserted netlist.

.. list-table:: SRAM area from the kit's LEF sizes
   :header-rows: 1
   :widths: 34 24 12 14 16

   * - SRAM
     - size (um)
     - count
     - area (um\ :sup:`2`)
     - total (um\ :sup:`2`)
   * - channelizer history 256x32
     - 416.64 x 118.78
     - 1
     - 49,489
     - 49,489
   * - correlator history 256x64
     - 784.48 x 118.78
     - 1
     - 93,181
     - 93,181
   * - correlator state 64x64
     - 784.48 x 64.36
     - 1
     - 50,489
     - 50,489
   * - partial magnitudes 256x48
     - 596.48 x 118.78
     - 4
     - 70,850
     - 283,400
   * - CFAR rows 256x64
     - 784.48 x 118.78
     - 1
     - 93,181
     - 93,181
   * - total
     -
     - 8
     -
     - 569,738

The standard cells are estimated at 0.675 mm\ :sup:`2` (6,600 scan flops at 63.5
um\ :sup:`2` and 24,400 other cells at about 10.5 um\ :sup:`2`). With the SRAMs that makes
1.245 mm\ :sup:`2`, and at 48% the core is 2.594 mm\ :sup:`2`. At 1.5:1 it is about 1,972 um
wide and 1,315 um high, which we round to 1,973 x 1,315 um (4,111 sites and 348 rows).
Outside the SRAMs the average standard-cell density is then about 33%.

These figures were estimates. The outline was fixed at RTL freeze from the measured area:
core area = (measured cell area + 569,738 um\ :sup:`2`) / 0.48, at 1.5:1. ``LANES`` is set
after the first synthesis to come nearest the estimated 31,000 cells.

RTL freeze
~~~~~~~~~~

The RTL is frozen at 6 lanes. Later RTL changes need a reason from a report, a review or a
failing test. One change has been made since. The cluster table's open and joined flags
were single-bit arrays (``reg entry_open [0:7]``), whose bits the sign-off's RTL check
appears to pair with the netlist's in the other order (run rtl-01), so that the 40 registers that read them
(open, joined, free, touched and closed flags) seemed to differ from the RTL. They are now
8-bit vectors. The function is the same, and synthesis writes the same netlist byte for
byte. The check then passes with no register taken out of its proof. Release 1.4's clock
gating and release 1.5's running column sums changed the RTL later for power, with the
reasons given below. The outline below is measured on the synthesized netlist with every flop
counted at its scan size (run place-05, ``make floorplan``).

.. list-table:: Outline at RTL freeze
   :header-rows: 1
   :widths: 50 50

   * - quantity
     - value
   * - synthesized cells (40,424 of which 8,601 registers)
     - 839,189 um\ :sup:`2` at scan size
   * - SRAMs (8)
     - 569,738 um\ :sup:`2`
   * - core at 48.0%, 1.5:1
     - 2,098.08 x 1,398.60 um (2,934,375 um\ :sup:`2`, 370 rows of 4,371 sites)
   * - die (core plus 10.08 um west and east, 11.34 um south and north)
     - 2,118.24 x 1,421.28 um (3,010,612 um\ :sup:`2`)

The core is 7% wider and 6% taller than the estimate above, because the measured cell area
is 24% over the estimate of 0.675 mm\ :sup:`2`.

Since RTL freeze the core and the die are fixed figures of the floorplan settings, and
the floorplan no longer sizes them. It reports the utilization that it measures on the
scan netlist, and ``make check-floorplan`` holds that figure to 48% within 0.5 points.
The tolerance is derived from what a resized core would do. At 48% a change of 0.5
points is 1.04% of the core's area (about 14,700 um\ :sup:`2`, 230 scan flops or 0.9% of
the cell area). A core sized afresh for it would differ by 0.52% on each side, 7.3 um in
height and 10.9 um in width, which is two rows and 23 sites. A netlist within the
tolerance therefore would have given nearly the same die, and one outside it no longer
fits the outline that the die price was set on, so the outline must be reviewed before
layout goes on. The check rejects a copy of the floorplan in which every cell of drive 1
takes its drive-2 twin (50.3%).

Release 1.4 gates the register banks that load once per slot and drops their hold
multiplexers, so its scan netlist is smaller. The chip has integrated the abstract of
release 1.3, so the outline stays as it is. The check now holds the utilization from above
only: a smaller netlist leaves more room in the same outline, while a larger one would
still call for a review of the outline. At 46.03% (run gating-01) the drive-2 copy no
longer reaches the bound, so the bad input now gives every cell of drive 1 its drive-4
twin, or its drive-2 twin where there is no drive 4, and the check rejects it at 48.57%.
Release 1.4 as released measures 46.05% (run gating-02).

Release 1.5 replaces the CFAR's 15 reads per group by running column sums (section CFAR).
The reason is the sign-off configuration's goal for the workload power, 65.0 mW at
typical. Sign-off measured 58.13 mW on release 1.4 (run signoff-12), but it treats an
SRAM's enables as independent, and counting the accesses as the wrappers make them (one
request a cycle, run power-01) puts release 1.4 at about 66.5 mW, an estimate, and the count
of section SRAM power at 66.52 mW (run power-02). The CFAR rows SRAM is the largest item,
and the change takes about 5.1 mW from it. With both changes of release 1.5 the block
draws 58.95 mW on the counted figure (run signoff-17, savings in run power-03).
The column store adds 896 registers and the 56 column-sum registers go, while the 56
accumulators stay for the rebuilt group. The net 840 scan flops at 63.5 um\ :sup:`2` are
53,340 um\ :sup:`2`, 1.82 points of the core, and we estimated about 47.9% from release
1.4's 46.05% (run gating-02). Synthesis gives 34,971 cells, 9,444 of them registers
(33,787 and 8,602 in release 1.4), and the floorplan measures the scan netlist at 48.01%
(1,408,829 um\ :sup:`2`, run cfar-01), within the bound of 48.5% by 0.49 point, about 225
scan flops.

After release 1.4 the 146 memory-test registers that feed the SRAMs' test pins were put
behind a gate as well (section Clocking, Memory-test registers), because they sampled
static ports in every cycle. Unlike the other banks they hold between sessions instead of
following their ports. No port shows the difference, and ``make revision-compare`` holds
every port to release 1.4's RTL in every cycle. Synthesis gives 33,808 cells (33,787 in
release 1.4), and the scan netlist fills 46.07% of the outline (run bist-01).

Floorplan
---------

The data flows west to east. Every SRAM has its pins along one long edge and blocks
Metal1 to Metal4, which leaves only horizontal Metal5 over it. Each SRAM faces its pins
toward the logic that uses it and stays R0 or MX, because its supply stripes are vertical
Metal4 and only then do the horizontal Metal5 straps cross them.

.. list-table:: SRAM placement
   :header-rows: 1
   :widths: 40 36 24

   * - SRAM
     - place
     - orientation
   * - channelizer history
     - south edge, west end
     - MX, pins north
   * - correlator history, correlator state
     - north edge, side by side
     - R0, pins south
   * - partial magnitudes 0 and 1
     - centre, upper row
     - R0, pins south
   * - partial magnitudes 2 and 3
     - centre, lower row
     - MX, pins north
   * - CFAR rows
     - south edge, east end
     - MX, pins north

The core's height is divided into bands from north to south. The SRAM rows take the
macros' 118.78 um, the combiner band is sized from the combiner's area, and the two
logic bands share what is left.

.. list-table:: Bands (north to south)
   :header-rows: 1
   :widths: 40 16 44

   * - band
     - height (um)
     - contents
   * - north SRAMs
     - 119
     - correlator history and state
   * - correlator band
     - 230
     - correlator, transform output side
   * - quad upper row
     - 119
     - partial magnitudes 0 and 1
   * - combiner band
     - 380
     - combiner lanes and window registers
   * - quad lower row
     - 119
     - partial magnitudes 2 and 3
   * - CFAR and test band
     - 230
     - CFAR, clustering, FIFO, registers, BIST registers
   * - south SRAMs
     - 119
     - channelizer history (west), CFAR rows (east)
   * - total
     - 1,315
     -

* The channelizer (polyphase filter and transform) fills the west third, about 655 um
  wide, above its history SRAM. The quad starts east of it. Its two macros per row take
  1,193 um, which leaves about 125 um east of the quad.
* The combiner band is about 1,250 um by 380 um. The combiner's estimate of 182,000
  um\ :sup:`2` (1,750 flops at 63.5 um\ :sup:`2` and 6,750 other cells at 10.5 um\ :sup:`2`)
  fills 38% of it, and about 45% once the keep-outs along the quad's pin edges are taken
  off. A placement region holds the combiner there, and its box is the combiner region in
  which global routing must show no overflow. The window registers run along x in offset
  order with each lane under its slice.
* The CFAR, clustering, report FIFO and registers sit in the east, above the CFAR rows
  SRAM and next to the east-edge pins.

As built at RTL freeze (run place-07), the floorplan script places these from the measured
core of 2,098.08 x 1,398.60 um:

* The channelizer takes the west 30% of the core (629 um) and the quad starts at
  x = 639 um. Each quad row leaves a 120 um channel between its two SRAMs under a placement
  blockage, so the buses that cross the rows keep that channel's vertical tracks.
* The combiner region is the box (639.36, 540.54) to (1,952.32, 884.52) um, 1,313 um by
  344 um. It holds every combiner cell (7,662 cells, 168,000 um\ :sup:`2`), spread over
  the band by padding computed from the band's density, and cells that repair adds inside
  the box join its group.
* SRAM halos are 12 um. Metal5 straps cross the SRAMs at a 38 um pitch, one for each
  supply zone of every macro.
* From release 1.4 the band keeps its 91 rows and every pin keeps its place, layer and
  size in release 1.3's abstract, however large the netlist, so that the abstract stays
  as the chip integrated it. The placement check holds each SRAM and each pin to those
  places.
* From release 1.4 the BIST unit has a region of its own west of the band, the box
  (400, 560) to (627, 870) um, which its cells must keep to and other cells may share.
  The unit drives and reads all eight SRAMs at once. Left free, it sat by its pins in the
  south, and its buses to the two north SRAMs crossed both quad rows through the 120 um
  channels, with the store's read data and the reset tree on top. On the gated netlist
  that left 2,943 tracks of global-route overflow at placement, 219 of them in the
  combiner region; with the region, 25 and 0 (run gating-02). From the region the ways
  north, south and into the band's west end pass no SRAM row.
* From release 1.4 placement builds the reset tree itself, from the test-mode
  multiplexer behind the reset synchronizer to the 8,540 reset pins of ``clk`` (release
  1.4; release 1.5 adds 842 registers, all cleared by ``rst_n``, run cfar-01). The tree
  that timing-driven placement leaves was shaped while the cells still lay in a heap. On
  the gated netlist its branches crossed both quad rows many times, and the routing and
  ECO repairs grew it to 59 levels, with recovery at slow 2 ns short. The new tree splits
  the loads by zone (band, north, south, west, east) and then at the median of the longer
  side into groups of at most eight, with a buffer at each group's centre. Each zone ends
  in one buffer, a root buffer sits by the multiplexer, and the tree's buffers are kept
  from being sized down (run gating-02).
* The placer swells cells until global routes use 80% of the capacity, because the
  placement's overflow measure applies the layer adjustments and the placer does not
  (run gating-02).

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 16 60 24

   * - edge
     - ports
     - count
   * - west
     - ``s_axis_*``
     - 34
   * - east
     - ``m_axis_*``, ``s_axil_*``
     - 170
   * - south
     - clocks, resets, ``scan_*``, ``test_mode``, ``bist_*``
     - 236

The south pins sit between the channelizer history and the CFAR rows SRAM, which leaves
772 um of edge for 236 pins. Pins are placed by script on their edges.

**Power grid.** Metal1 rails, horizontal Metal5 straps and vertical TopMetal1 straps, with
the block's supply pins on TopMetal1. Over the rows, a 1.0 um Metal5 strap of each net
runs every 20 rows (75.6 um) in the middle of a row, between two rails, and joins the
TopMetal1 straps only (run pdn-02). A strap over a rail of its own net would take that
rail's via stacks away (run pdn-01), and Metal1 to Metal5 vias along the rails cost the
quad channels their vertical tracks (run pdn-03). The rows draw about 66 mA, so the
straps are sized by the TopMetal1 via landing, not by current. Metal5 straps also cross
every SRAM to reach its Metal4 supply stripes. TopMetal2 is left to the chip. The static
IR drop limit is 2% per rail, which is the block's own share, since the drop in the
chip's grid adds to it.

**Fill.** The block is delivered filled, and the kit's density rules pass over its
outline on every layer but TopMetal2, which is the chip's. The fill is drawn on the
filler datatype of each layer in the top cell of the GDS, after the ECO stage. It is made
of squares on a fixed grid, cut back to the room that the block's own shapes leave and
opened to the minimum width, so a square keeps the largest size that fits. Metal4 fill is
cut from its room instead, because a fixed grid wastes the narrow gaps between its
vertical wires. The room is cut into rows 5 um high at the fill spacing, each row piece
wider than 5 um is split into equal columns on the kit's 5 nm grid, and a piece with a
notch under the spacing is trimmed at the notch rather than dropped. Rows stop short of every 100 um tile edge,
so each piece lies in one tile. Front-end fill
stays outside every placed cell, and Metal1 to Metal4 fill stays off the SRAMs, whose
layout owns those layers. Every fill layer also keeps its spacing to other shapes from the
die edge, because the chip's wiring may run up to the outline.

=============== ======== ======== ============ ============ =================================
Layer           Square   Minimum  Fill to fill Fill to      Rules
                (um)     width    (um)         shapes (um)
=============== ======== ======== ============ ============ =================================
Metal1 to 5     5.0      1.0      0.6          0.42         MFil.a2, M1Fil.a1, MFil.b, MFil.c
TopMetal1       10.0     5.0      3.0          3.0          TM1Fil.a, a1, b, c
Activ           5.0      1.0      1.0          1.1 to cells AFil.a, a1, b, c, d
GatPoly         5.0      0.7      0.8          1.1 to cells GFil.a, b, c, d, e
=============== ======== ======== ============ ============ =================================

Where the kit's decks and its rule table give different values (MFil.b 0.42 or 0.6 um,
AFil.b 0.42 or 1.0 um), the larger one is used. A cell outline contains every front-end
shape of the cell, so front-end fill keeps the largest of its spacings (1.1 um to Cont and
GatPoly, 1.0 um to NWell) from the outline. GatPoly fill keeps 1.1 um from Activ fill too,
and Activ takes the room first because its density is the one that is short. Activ and
GatPoly fill lie below Metal1 and fill all the room they have.

The metal fill is designed for its cost to the block's nets, since every fill shape adds
capacitance to the wires beside, above and below it. We measured that cost on the layout
itself (run fill-04, ``make fill-cost``). Trial fills on one layer at a time, as grounded
metal, were extracted as sign-off extracts and compared with the unfilled extraction. The
cost per um of wire edge that sees the fill is, in fF per um:

========= ======= ======= ======= ======= ======= ========== ==========
Wire      Beside  Beside  Beside  Beside  Beside  Fill above Fill below
layer     0.42 um 0.8 um  1.2 um  2.0 um  3.0 um  the wire   the wire
========= ======= ======= ======= ======= ======= ========== ==========
Metal1    0.057   0.042   0.012   0.006   0.005   0.029
Metal2    0.024   0.014   0.009   0.008   0.011   0.028      0.018
Metal3    0.034   0.016   0.009   0.004   0.002   0.028      0.020
Metal4    0.037   0.024   0.018   0.013   0.014   0.032      0.022
Metal5    0.052   0.033   0.030   0.032   0.036   0.022      0.036
========= ======= ======= ======= ======= ======= ========== ==========

A signal wire carries 0.128 fF per um on average (569 pF over 4,447 mm), so fill at
0.42 um on both sides of a Metal3 wire adds half of that, and fill over or under it a
sixth to a quarter per side. Beside the wire the cost falls three to four times from 0.42
to 1.2 um and little beyond 2.0 um. On Metal4 and Metal5 it falls more slowly, because
fill there also reaches down to the wires of the layer below. The fill is therefore made
as follows:

* Fill keeps the kit's 0.42 um from the supply rails and straps, which cost no timing.
* From signal wires it keeps the widest of 2.0, 1.2, 0.8 and 0.42 um at which a 100 um
  tile still reaches the layer's target, so the gap is wide wherever the room allows.
* Clock nets (every net of the clock trees, 1,551 nets marked USE CLOCK) and the
  memory-test nets (3,319 nets: the SRAMs' BIST pins, the bist ports and the memory-test
  unit's data pins, with the buffers between them) keep the gaps of the table below.
  Clock nets cost the most per um of wire, because they switch every cycle. The
  memory-test nets are long and driven by small cells and SRAM outputs, so they lost the
  most setup. Their wires are 1,328 mm, nearly a third of the block's, so they keep off
  fill above and below only where the room allows it.
* Fill on Metal4 and Metal5 also keeps 1.5 um off the clock wires of every layer below
  it, and TopMetal1 fill 0.5 um. From release 1.4 TopMetal1 fill keeps only that gap from
  the wires below, because the gated clock trees and the BIST unit's longer buses left it
  room for 24.8% at the gaps of release 1.3, under the 25% minimum, and 28.1% with these
  gaps (run signoff-12). Extracting the fill one layer at a time showed that each of Metal3 to
  TopMetal1 still added 0.5 to 0.8% to the clock nets through wires two and more layers
  down, and only the upper layers have the room to give (run fill-04).
* Each tile takes only the fill that its target needs, and the cheapest pieces first:
  fill area over or under a signal wire costs four times the area within 1 um beyond the
  gap beside one, which is the ratio of the two costs per um of area. Tiles short of room
  stay under the target, and the other tiles are filled above it until the layer as a
  whole reaches it.

=========== =========== =========== =========== =========== =========== ========
Fill layer  Signal      Clock       Clock wires Memory-test Memory-test Density
            wires (um)  wires (um)  above and   wires (um)  wires above target
                                    below (um)              and below
=========== =========== =========== =========== =========== =========== ========
Metal1      2.0 to 0.42 2.0         1.5         1.2         none        36%
Metal2      2.0 to 0.42 1.2         1.5         0.8         none        36%
Metal3      2.0 to 0.42 1.2         1.0         0.8         none        36%
Metal4      2.0 to 0.42 2.0         1.5         0.8         none        36%
Metal5      2.0 to 0.42 2.0         1.5         0.8         0.5         36%
TopMetal1   3.0         3.0         0.5         3.0         none        27%
=========== =========== =========== =========== =========== =========== ========

The targets stand 1 point over the kit's global minimum of 35% on Metal1 to Metal5 (as
below) and 2 points over TopMetal1's 25%, and 11 points over its window minimum of 25%,
which fill that meets every tile's target keeps by itself where a window has the room.
Metal3 sets the margin: with the gaps above, all the fill that its room takes brings it to
38.3%, so the margin cannot be wider there, and its clock gaps are the narrowest. Keeping
Metal3 fill off the footprint of the memory-test wires on Metal2 and Metal4 would take
another 3.6 points of its fill (run fill-04), which its room does not have. Metal4 pays
for the clock nets' limit instead, with its keep-offs from the clock wires of every lower
layer. In release 1.4 the gated clock trees and the BIST unit's buses broke its room into
strips between its vertical wires, and with the fixed grid and the memory-test keep-offs
of release 1.3 it reached only 32.5% (run signoff-12). Metal4 fill is therefore cut in
rows, keeps 0.8 um beside the memory-test wires and none above and below them, and has a
target of 36%, since at 37% the total capacitance rose 8.04% (run fill-05). It comes to
36.0%, with its lowest window at 29.1%. In release 1.5 the CFAR's column store takes more
of the rows, and with 1.2 um beside the memory-test wires Metal2 reached only 34.5% and
Metal3 35.0% (run signoff-16), so Metal2 and Metal3 keep 0.8 um from those wires too,
which gives 35.4% and 36.0%. The memory-test wires carry static values in the workload,
since their registers now hold outside a session. The fill then raised the total
capacitance 8.09% (run signoff-16), so Metal1 and Metal5, the two layers whose fill met
its target of 37% with room to spare, aim at 36%. At 36% the Metal5 window at (400, 0) um
came to 24.9%, because its room is short, so a window that the fill's level would leave
under 26% takes all the room of its tiles, and that window reaches 25.2% (trial of the
Metal5 job, run signoff-17). Keeping 0.8 um from the memory-test wires on Metal5 as well
gave it 26.6%, but raised the total capacitance to 8.08%. TopMetal1, which has no window
rule, aims at 27%, 2 points over its minimum. In release 1.6 the spare flops' clock
branches took Metal2's room at the clock gap of 2.0 um, and all of it came to 34.8% (run
spares-01), so Metal2 keeps 1.2 um from the clock wires, as Metal3 does, which gave 36.2%
in a trial of the Metal2 job on the same layout. On release 1.7's layout, whose wires are
5% shorter, Metal2 and Metal3 met their earlier target of 37% and the total capacitance
rose 8.10% (run signoff-21), so they aim at 36% as the other layers do.

The fill also took 207 ps of setup at slow from the port paths of ``s_axis_tvalid`` into
the counters, against the limit of 150 ps (run signoff-16), because their weak drivers load
long nets. The ECO stage therefore repairs functional setup up to 1.0 ns of slack, and the
nets of the functional paths that stay under 1.0 ns at slow (199 nets on 29 endpoints)
keep the clock nets' gaps from the fill. The loss is then 65 ps (run signoff-17).

The density rules are a global minimum of 35% on Activ and on Metal1 to Metal5 (maximum
55% and 60%), 25% on TopMetal1 (maximum 70%), 15% on GatPoly, and 25% to 75% on Metal1 to
Metal5 (25% to 65% on Activ) in every 800 x 800 um window at a 400 um step. The block's
own shapes give Activ 32.1%, Metal1 26.2%, Metal2 13.2%, Metal3 18.3%, Metal4 14.4%,
Metal5 9.4% and TopMetal1 5.7%. With the fill they reach 36.4%, 37.0%, 35.6%, 35.7%,
36.0%, 37.0% and 28.1%, and the lowest windows are 29.1% on Metal4, 31.3% on Metal2,
30.5% on Metal3 and 20.2% on TopMetal1, which has no window rule (run signoff-14, ``make
drc-density`` with TM2.c as its only marker). Metal2 and Metal3 stay under their target
because their room runs out. Activ's fill fits only in the channels, the halos and the
die margin, so Activ keeps 1.4 points of margin.

Timed as grounded metal against the unfilled layout, the fill may raise the total net
capacitance by at most 8% and the clock nets' by at most 3%, and take at most 150 ps from
the worst setup at slow in each mode (``make fill-timing``). With this fill on release
1.4's layout the total rises 7.95%, the clock nets' 2.29% and the memory-test nets' 5.64%,
against 13.6% and 20.2% for the fill that took all the room on release 1.2's (runs fill-02
and signoff-14). The worst setup at slow loses 52 ps in func mode and 68 ps in shift
mode, and with the fill bounded from both sides every slack holds (setup +0.784 ns func
and +1.012 ns shift at slow, hold +0.093 ns at fast, run signoff-14).

**Fill in timing.** The fill floats, and sign-off's extractor does not see floating shapes,
so sign-off times the layout as if it had no fill. A floating shape adds to each net between
nothing and the capacitance that it would add if grounded. We bound it from both sides:
early paths are timed without fill and late paths with the fill drawn as grounded metal,
so that a fast launch can meet a capture clock that the fill slows. Every setup and hold
slack of both modes at slow and fast must hold on that pair (``make fill-timing``). The
hand-off views are built on the same pair at every corner:

* Each timing model is written with the unfilled parasitics for early and the grounded
  ones for late paths. Its late clock-to-output arcs and maximum clock tree path come from
  the grounded side, its early arcs and minimum clock tree path from the unfilled side, and
  its setup and hold checks from late data against the early clock and early data against
  the late clock. Each check is therefore at least as strict as with either extraction
  alone.
* The SPEF is delivered as the pair, the unfilled file for early and the grounded-fill file
  for late paths.
* The stand-alone constraints count the port delays from the early clock arrival without
  fill and the late arrival with grounded fill.

The workload power is given on both extractions, and the grounded one is the upper bound.

Clocking
--------

``clk`` (137.5 MHz, 7.2727 ns) and ``axil_clk`` (68.75 MHz, 14.5454 ns) are a synchronous
pair from one source, with the rising edges of ``axil_clk`` on every other rising edge of
``clk``. They are timed together, with 0.1 ns of pin-to-pin skew added to the uncertainty of
the paths that cross. Each tree starts at its south pin. In shift mode both clocks run at
50 MHz. There are eight scan chains, stitched by location after global placement, chain 7
on ``axil_clk`` and the others on ``clk``.

**Clock gating.** Most of the datapath takes a new value once per four-cycle slot or less,
so a register bank that is clocked in every cycle spends three clock edges in four holding
its value, and its hold multiplexer switches with it. Such banks run on a gated branch of
``clk`` instead. The rules are these:

* Every gate is the clock gate wrapper (``bdet_clock_gate``) around the kit's
  ``sg13g2_slgcp_1``. Its test enable is ``scan_en``, so in shift mode every gate is open and
  every register stays on its chain.
* A bank is the set of registers of one unit that load under one condition. Its enable is
  exactly the condition under which any of its registers may change, so the gated bank
  takes the same value as the ungated one at every edge, and its always block loses the
  branch that held the value. The memory-test registers are the one exception (see
  Memory-test registers below).
* The enable is the bank's original load condition, a register output or a decode of
  registers of the cycle before the edge (stage bits, item valids, pointers). It is low
  from the moment ``rst_n`` falls, because those registers reset asynchronously to 0.
* A register whose parts load under different decodes (the CFAR's group assembly writes one
  part per item) is a bank for each part.
* ``restart`` resets to 1, so it cannot enable a gate. A bank that ``restart`` clears takes
  ``clear_enable`` instead, a register of the control unit that equals ``restart`` in every
  cycle except during reset and in the first cycle after it. The bank then holds its reset
  value, which must equal the value that ``restart`` would clear it to, and every item
  valid is still low in that cycle. Every counter and position that ``restart`` clears has
  ``clear_enable`` in its enable, so that it starts again after a BIST session.
* The CFAR's column store is cleared by the sweep rather than by ``restart``. Its enable
  includes ``sweep``, a register of the control unit that resets to 0, and its input is
  zero while ``sweep`` is high.
* A gate is worth its cost from eight registers on an enable that is high in one cycle of
  four or less. Below that the gate cell and its leaf buffer take about as much power as
  the edges saved, and the register keeps its multiplexer. The figures behind this are in
  run power-01.

These banks stay on the free-running clock:

* item and stage valid shift registers, the slot phase, and every one-bit flag, because
  they change in most cycles or are too small;
* multiplier operand, product and sum pipelines that take a new value in each cycle of the
  slot (polyphase filter, twiddle multipliers, correlator, combiner lanes), the polyphase
  branch accumulator (four loads in four cycles);
* the read data register of the channelizer history, whose macro reads in three cycles of
  four;
* the memory-test select and ``bist_dout``, which follow ``bist_sel`` and the selected
  read data register outside a session too. With ``bist_sel`` at 0, as in the workload,
  ``bist_dout`` follows the channelizer history, whose register loads in three cycles of
  four, so its gate would be open most of the time;
* the combiner's result subband (six registers, loaded at stage 3 of the lane), which is
  below the bank of eight that makes a gate worth its cost;
* the reset synchronizers and the ``bist_en`` stages;
* the 59 registers on ``axil_clk``, which run at half the rate and load only on register
  accesses, so that gating them would save well under 0.1 mW (run power-01).

.. list-table:: Gated register banks
   :header-rows: 1
   :widths: 18 44 38

   * - unit
     - banks
     - enable
   * - transform
     - delay lines and outputs of the six butterflies
     - item pulse of each stage
   * - combiner
     - window body and offset flags
     - ``entry_shift``
   * - combiner
     - window heads
     - ``entry_shift``, or the prefetch beyond subband 63
   * - combiner
     - result subband, metric and track
     - their stage valid
   * - magnitude store
     - item, address and segment rotation registers
     - ``mag_valid`` and the item stages
   * - CFAR
     - sliding window and cell line
     - ``stage[7]``
   * - CFAR
     - group assembly, item context, cell group, reference sums, threshold and decision
       registers, row configuration
     - ``metric_valid``, the return tag or the stage that loads each
   * - CFAR
     - column store, stages 1 to 15
     - return of step 0, or ``sweep``
   * - CFAR
     - column store, stage 0
     - return of step 0, return of step 15 of the rebuilt group, or ``sweep``
   * - CFAR
     - accumulators of the rebuilt group
     - return of its reads of steps 0 to 14
   * - clustering
     - hit registers, touch and pair registers, the table lines, each entry's best hit and
       ages, the closed buffer, the report word
     - the cell stage that loads each, ``target`` per entry, the row end
   * - report FIFO
     - each entry and the output register
     - push to that entry, pop
   * - counters
     - each 32-bit counter, the configuration shadows
     - its pulse or a clear, ``shadow_load``
   * - correlator
     - item, state and final registers
     - ``bin_valid`` and the stage that loads each
   * - polyphase filter
     - sample and address registers, coefficient index, branch outputs
     - ``sample_valid`` and the stages that load each
   * - transform
     - twiddle value and weight registers, output registers, positions
     - ``in_valid``, ``step[7]``, the item pulses
   * - SRAM wrappers
     - read data register of the correlator, partial-magnitude and CFAR rows macros
     - ``read_pending``, the functional or BIST read of the cycle before
   * - memory test
     - SRAM test inputs: memory, write and read enables, address, data and mask
     - ``bist_en`` or a ``bist_en`` stage, out of reset (see below)

The RTL keeps these banks of the table on ``clk``:

* the CFAR's row number and the store's frame registers, whose reset values are not
  zero. The testbench holds ``rst_n`` low from time zero, so in simulation a register
  behind a closed gate never sees its reset take effect, and the CFAR's row number then
  came out wrong. Silicon resets them asynchronously either way;
* the transform's stage positions and output position, six registers each, and the
  polyphase coefficient index and branch sums, whose enables are high in every cycle at
  the full rate;
* the counters' configuration shadows, whose enable ``shadow_load`` is high in reset;
* the cluster table's open and joined flags, one bit each.

The twiddle units' real and imaginary sums are gated as well, since they load once per
slot. The sample input's register and the report FIFO's output register take enables that
decode ``s_axis_tvalid`` and ``m_axis_tready``, each within its port's budget.

**Memory-test registers.** The BIST unit registers the test inputs once and broadcasts
them to the test pins of every SRAM. Of its 149 input registers, the 146 that feed those
pins (``memory_enable``, ``write_enable``, ``read_enable``, ``address``, ``data`` and
``mask``) matter only in a session, because a macro ignores its test pins while
``A_BIST_EN`` is low (section SRAM dependencies), and every other user in the design is
qualified by ``A_BIST_EN``: the wrapper's ``read_pending`` takes ``bist_men`` and ``bist_ren``
only then, and its assertion on test accesses checks ``bist_men`` only in the cycle after
an ``A_BIST_EN`` change. Outside a session they would sample static ports in every cycle,
so this bank holds instead and its gate is open only around a session. Edges are
numbered as in the interface specification (section Memory test port), ``B0`` being the
first edge that samples a new value of ``bist_en``.

* The enable is ``(bist_en | q1 | q2 | q3) & clk_reset_n``, which is the control unit's
  ``bist_hold_next`` ANDed with the ``clk`` reset. The bank loads at every edge that
  samples ``bist_en`` high and at the three edges after it, so from the ``B0`` of a rise to
  ``B0 + 2`` of the following fall.
* It therefore holds what ungated registers would hold from the rise's ``B0`` until
  ``B0 + 3`` of the fall. The SRAMs first use it at ``B0 + 2`` of the rise, with the values
  of ``B0 + 1``. At the fall they take their last test access at ``B0 + 1`` with the values
  of ``B0``, when ``read_pending`` also loads, and each wrapper's assertion checks
  ``bist_men`` at ``B0 + 2`` with the values of ``B0 + 1``.
* The last load samples the port at ``B0 + 2`` of the fall, where the controller keeps
  every ``bist_men`` bit low, and the reset value is 0. So every ``A_BIST_MEN`` is 0
  whenever ``A_BIST_EN`` is low, as the kit asks around each ``A_BIST_EN`` change, and each
  wrapper asserts it. Address, data, mask and the read and write enables hold whatever
  the last load sampled, which the macros ignore.
* ``clk_reset_n`` is the output of the ``clk`` reset synchronizer, a register in functional
  mode and ``rst_n`` itself in ``test_mode``. The port term would otherwise open the gate
  whenever ``bist_en`` is high in reset. The registers behind it are held in reset then and
  would not change, but the rule that every enable is low from the moment ``rst_n`` falls
  holds for this gate too, and the clock gate testbench checks it on each gate.
* The bank resets to 0, so it starts right in a two-state simulation. In a four-state
  one its reset takes effect when the synchronizer's output first falls from unknown to
  0, by the first ``clk`` edge of the testbench's reset, though the gate is closed.
* The select and ``bist_dout`` stay on ``clk``, so every port behaves as before.

The enable takes the ``bist_en`` pin through one AND-OR cell, like the port enables
above, so that the bank also equals the ungated registers in the cycle after the rise's
``B0``. Nothing uses that load, so a late latch there would only leave the bank at its
held values, with every memory enable 0. The budget is counted, as for every port, from
the mean ``clk`` arrival at the registers, less the 3.6 ns input delay, the 0.22 ns setup
uncertainty, the gate's setup time and the lead of the gate's clock pin over the
registers. The pin is on the south edge at x = 913 um, and the BIST region's nearest
corner is about 850 um away (Manhattan). In run bist-01 the gate's clock pin leads the
registers' mean by 0.82 ns at slow, and the routed path from the pin (an input buffer, a
hold delay cell, the stages' OR and the AND) takes 1.74 ns, for +0.57 ns. That is the
block's worst setup slack in functional mode at slow, where release 1.4's was +0.846 ns
(run signoff-14). The other inputs come from registers: the stages with the 5.9 ns of any
register-driven enable, and ``clk_reset_n``, whose path in shift mode starts at ``rst_n``
under the reset bound of the constraints while ``scan_en`` holds the gate open. The 146
registers keep their port budget, since their gated branch arrives within 0.04 ns of the
mean of ``clk`` (run bist-01).

**Gates in the tree.** A gate is placed by the placer among the registers that it drives,
and the tree builder hangs it on the ``clk`` tree like a register and builds a subtree of
eight-register leaves below it. The register clock pins behind a gate must arrive with the
rest of ``clk``: the builder balances the gate's own insertion delay and that of its
subtree against the free branches, and the tree stage reports the mean arrival of every
gated branch against the free registers at slow and fast. We aim at 0.05 ns, because a
free register that launches into a gated one needs hold repair at fast once the gated
branch is 0.02 to 0.03 ns late. The enable reaches the gate's latch, which
closes at the rising edge of the gate's own clock pin. That pin is earlier than the
registers' clock by the delay of the subtree below the gate (about 0.5 ns at slow), so the
enable path has the period less that delay, less the setup uncertainty, the 5% derates
and the gate's setup time, about 5.9 ns from a register at slow. The enables are one or
two cells from a register, so the budget leaves several nanoseconds. The CFAR's column
store's stages 1 to 15 are the largest bank behind one gate (840 registers, 105 leaves). Its subtree has
more levels than the others, and the extra delay comes off the same budget. Sign-off
times it as the clock gating check at every corner.

**Scan.** In shift mode ``scan_en`` opens every gate through its test enable, which the
latch samples while the clock is low, so the first shift edge after ``scan_en`` rises
already reaches every register. In capture (``scan_en`` low, ``test_mode`` high) each gate
follows its functional enable, whose registers are on the chains, so the captured values
are those of the gated design. The memory-test gate also takes ``bist_en`` and, through
the synchronizer bypass, ``rst_n``, both of which the tester drives. ``scan_en`` is timed
in shift mode to the test enable of every gate as to any register.

**SRAM hold.** The hold constraints of the SRAM inputs, read from the kit's Liberty files
at a clock and data transition of 0.107 ns (the larger of rise and fall), are:

.. list-table:: SRAM input hold (ns)
   :header-rows: 1
   :widths: 14 12 18 16 18 22

   * - SRAM
     - corner
     - data, mask
     - address
     - MEN, WEN, REN
     - data, mask, worst entry
   * - 256x32
     - slow
     - 0.850
     - 0.849
     - 0.407
     - 1.076
   * - 256x32
     - fast
     - 0.316
     - 0.337
     - 0.185
     - 0.427
   * - 256x48
     - slow
     - 1.020
     - 0.849
     - 0.407
     - 1.246
   * - 256x48
     - fast
     - 0.379
     - 0.337
     - 0.185
     - 0.490
   * - 256x64
     - slow
     - 0.992
     - 0.849
     - 0.407
     - 1.218
   * - 256x64
     - fast
     - 0.369
     - 0.337
     - 0.185
     - 0.479
   * - 64x64
     - slow
     - 0.992
     - 0.849
     - 0.407
     - 1.219
   * - 64x64
     - fast
     - 0.370
     - 0.337
     - 0.185
     - 0.479

Slow is ``slow_1p08V_125C`` and fast is ``fast_1p32V_m55C``. The BIST inputs have the same
values as the functional ones. The last column is the largest entry of the table, at the
sharpest data and slowest clock transition.

**Clock advance.** We take the SRAM clock pins early from the tree, by at least
``A = hold + 0.05 - tcq`` ns, where 0.05 ns is the hold uncertainty and ``tcq`` the fastest
clock-to-output of the launching scan flop (``sg13g2_sdfrbpq_1``, 0.27 ns slow and 0.12 ns
fast at the lightest load, less 5% early derate). The data and mask values set it, as the
address and control values are lower. The advance is counted from the mean arrival of the
``clk`` registers to the SRAM's ``A_CLK``.

.. list-table:: Clock advance of the SRAM clock pins (ns)
   :header-rows: 1
   :widths: 40 30 30

   * - SRAM
     - needed slow
     - needed fast
   * - 256x48
     - 0.81
     - 0.32
   * - 256x64, 64x64
     - 0.78
     - 0.31
   * - 256x32
     - 0.64
     - 0.26

Each SRAM gets a clock buffer of its own (``sg13g2_buf_16``), which climbs the ``clk`` tree
from the SRAM's leaf one net at a time until the advance is met at slow and at fast. It
sits beside the driver of the net it hangs on, and the wire from there to the SRAM gets a
repeater every 400 um. Both corners must be checked, because a long branch is
wire-dominated and its delay shrinks less from slow to fast than the registers' tree.
Without repeaters the correlator state got 0.27 ns at fast in a trial, against 0.31 needed. The tree
stage works on placement estimates, which read the advance up to 0.11 ns higher than the
extracted layout (run cts-01), so it asks for 0.10 ns on top of the table. The advance
also adds to the time left for the read path, which is about 1.3 ns after the macro's
clock-to-output. The write paths lose it but keep a wide margin, because the SRAM setup
values are negative. The clock tree run reports the hold slack at both corners on every
SRAM data, mask and BIST pin, on the tree alone and after hold repair.

**Leaves.** The sign-off limit on clock-pin slew is 150 ps at typical, and we size a leaf
for 120 ps. A register clock pin is 2.94 fF, and the routed leaves of route-01 carried
1.5 fF of wire per register (11.7 fF for eight). The Liberty tables at typical, with an
80 ps input edge, give:

.. list-table:: Leaf buffers at typical
   :header-rows: 1
   :widths: 22 26 26 26

   * - buffer
     - slew at 36 fF (8 registers)
     - load for 120 ps
     - registers for 120 ps
   * - ``sg13g2_buf_1``
     - 155 ps
     - 27 fF
     - 6
   * - ``sg13g2_buf_2``
     - 84 ps
     - 55 fF
     - 12
   * - ``sg13g2_buf_4``
     - 54 ps
     - 106 fF
     - 24

The slew alone would let ``sg13g2_buf_2`` drive 12 registers, but the Liberty fanout limit
of 8, which sign-off also holds on clock nets, binds first. A leaf is therefore eight
registers on ``sg13g2_buf_2``, the smallest buffer that meets the slew. At eight registers
it has 31 fF, about 210 um of wire, left for a spread-out leaf, so a leaf spans at most
100 um. The levels above keep the tree builder's own slew aim, because a looser aim made
the tree about 0.3 ns slower in the trials of run cts-01. In run cts-02 the routed
eight-register leaves carry 12.2 fF of wire on average and 22 fF at most, and the worst
clock-pin slew is 101 ps at typical.

**Insertion delay.** The tree builder places no buffer inside a placement region. With the
combiner region in place (route-01), the builder left the combiner's leaf buffers outside
it, up to 300 um from their registers, and 638 leaves there drove a single register. That
tree had 12 levels and 631 mm of wire, and ``clk`` reached its registers at 2.13 ns at slow. The region is now lifted while the tree is built and put back
with the same box and members. The tree then has 10 levels and 177 mm of wire. The SRAM
advance sets the floor. The correlator SRAMs on the north edge lie 1,300 um from the ``clk``
pin, and their branches start at the input net itself. In run cts-02 the correlator state
gets 0.81 ns at slow and 0.33 ns at fast against 0.78 and 0.31 needed, so a register tree
faster by more than 0.02 ns would leave it short.

.. list-table:: Mean clock arrival at the registers (ns), runs route-01 and cts-02
   :header-rows: 1
   :widths: 28 24 24 24

   * - clock, run
     - slow
     - typical
     - fast
   * - ``clk``, route-01
     - 2.13
     - 1.36
     - 0.91
   * - ``clk``, cts-02
     - 1.67
     - 1.07
     - 0.73
   * - ``axil_clk``, route-01
     - 0.60
     - 0.38
     - 0.25
   * - ``axil_clk``, cts-02
     - 1.76
     - 1.09
     - 0.73

**AXI4-Lite clock.** The chip delivers ``clk`` and ``axil_clk`` within 0.1 ns of each other,
and the block keeps the two register means within 0.2 ns at every corner. ``axil_clk`` has
59 registers behind a three-level tree, so the flow puts ``sg13g2_buf_4`` stages ahead of its
root and adds them while one more brings the worse of slow and fast nearer. A chain of
lightly loaded buffers scales from slow to fast a little less than the ``clk`` tree, which
is why both corners are weighed. Run cts-02 took nine stages, and ``axil_clk`` arrives
0.09 ns after ``clk`` at slow, 0.02 ns at typical and 0.00 ns at fast.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 16 18 44

   * - ports
     - clock
     - external delay
     - notes
   * - ``s_axis_*``
     - ``clk``
     - 2.9 ns
     - converter block next door
   * - ``m_axis_*``
     - ``clk``
     - 3.3 ns
     - demodulator cluster across the die
   * - ``s_axil_*``
     - ``axil_clk``
     - 7.3 ns
     - in and out, so no path from a valid to a ready
   * - ``bist_*``
     - ``clk``
     - 3.6 ns
     - memory-test controller
   * - ``scan_*``
     - ``clk``, ``axil_clk``
     -
     - shift mode only

Outputs come from registers and inputs go into registers. ``s_axis_tvalid``,
``m_axis_tready`` and ``bist_en`` also reach clock gate enables through one or two cells,
with the budgets given in section Clocking. The setup uncertainty is 0.22 ns and the hold
uncertainty 50 ps, with 5% on-chip variation.

Spare cells
-----------

A change of function after first silicon should cost new metal masks, not a new base. The
base layers therefore carry clusters of spare cells, and a metal ECO stage brings them into
use by changing Metal1 to Metal5 and their vias alone (section Metal-only ECO below). It is
apart from the layout's own ECO stage, which repairs timing with new cells before the fill.
The spares are cells of the layout, not of the function: the RTL does not change.

Cluster
~~~~~~~

The mix follows what small changes need. A register bit with an enable and an asynchronous
reset takes a flop and a hold multiplexer. A select into a read path takes a multiplexer
and some decode. A compare or an increment bit takes an exclusive-or and a gate. Polarity
takes an inverter pair, a long ECO wire a buffer and sometimes a diode, and a short path
into a spare flop a delay cell.

.. list-table:: Spare cluster
   :header-rows: 1
   :widths: 30 8 62

   * - cell
     - count
     - use
   * - ``sg13g2_sdfrbp_1``
     - 2
     - register bit with asynchronous reset and scan input. The scan netlist uses
       ``sg13g2_sdfrbpq_1``, which has no Q_N; this master serves the spares alone, so that
       a reset value of 1 or an inverted output needs no gate
   * - ``sg13g2_mux2_1``
     - 2
     - hold multiplexer for an enable, or a select into a read path
   * - ``sg13g2_xor2_1``
     - 1
     - increment or compare bit
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - set and clear terms, general logic
   * - ``sg13g2_nand3_1``, ``sg13g2_nor4_1``
     - 1 each
     - address decode (an 8-bit address takes both, a NOR2 and an inverter), wide compare
   * - ``sg13g2_a21oi_1``
     - 1
     - set-or-hold term of a sticky bit, general logic
   * - ``sg13g2_inv_1``
     - 2
     - inverter pair, polarity
   * - ``sg13g2_buf_4``
     - 1
     - repair buffer for a long ECO wire
   * - ``sg13g2_dlygate4sd3_1``
     - 2
     - hold delay on a short path into each spare flop at fast
   * - ``sg13g2_antennanp``
     - 2
     - diodes for long ECO wires, left open in the base
   * - ``sg13g2_tiehi``
     - 1
     - a constant 1 for a patch, left open in the base
   * - ``sg13g2_tielo``
     - 5
     - ties for the spares' inputs, at most 8 inputs each (the kit's fanout limit)

The gates are of drive 1: an ECO gate drives one or two inputs nearby, and drive 1 has the
least area and input load. At slow a drive-1 gate has about 4.4 kohm of output resistance
against 1.1 kohm for ``sg13g2_buf_4``, so a wire longer than 150 um gets the buffer
(below). A cluster holds 20 spares and 5 ties, 359.25 um\ :sup:`2`.

Reach and pitch
~~~~~~~~~~~~~~~

An ECO adds two wires to a path, from the logic to the spare and back, and the spare
gates between them. At slow an unbuffered wire on Metal2 to Metal5 has up to 0.19 fF/um
and 0.45 ohm/um, so behind a drive-1 gate it adds 0.84 ps/um, and its own RC (3.8 ps at
300 um) is small beside that. The fill's grounded metal would add up to 0.12 fF/um, so the
nets of an ECO keep the clock nets' gaps from the fill, which cost the clock nets about 2%
of their capacitance (run signoff-17). We allow two spare gates of 0.22 ns each
(``sg13g2_nand2_1`` at 23 fF), keep the fill's 150 ps for the rest of the path and 100 ps
of margin, and give the remainder of a unit's worst internal setup slack, timed without
fill as sign-off times it, to the two wires:

  d_max = (slack - 0.25 ns - 2 x 0.22 ns) / (2 x 0.84 ps/um), rounded down

.. list-table:: Reach by unit (slack: make unit-paths on release 1.5's layout, run signoff-17)
   :header-rows: 1
   :widths: 30 20 16 16 18

   * - unit
     - worst setup slack
     - d_max
     - d_max, three gates
     - clock
   * - combiner
     - 0.958 ns
     - 159 um
     - 28 um
     - ``clk``
   * - polyphase filter
     - 0.978 ns
     - 171 um
     - 40 um
     - ``clk``
   * - correlator
     - 0.991 ns
     - 179 um
     - 48 um
     - ``clk``
   * - clustering
     - 0.999 ns
     - 183 um
     - 52 um
     - ``clk``
   * - transform
     - 1.052 ns
     - 215 um
     - 84 um
     - ``clk``
   * - counters
     - 1.063 ns
     - 222 um
     - 91 um
     - ``clk``
   * - CFAR
     - 1.098 ns
     - 242 um
     - 111 um
     - ``clk``
   * - input
     - 1.854 ns
     - 692 um
     - 561 um
     - ``clk``
   * - report FIFO
     - 2.308 ns
     - 963 um
     - 832 um
     - ``clk``
   * - memory-test unit
     - 2.396 ns
     - 1,015 um
     - 884 um
     - ``clk``
   * - control
     - 2.577 ns
     - 1,123 um
     - 992 um
     - ``clk``
   * - register block
     - 4.370 ns
     - 2,190 um
     - 2,059 um
     - ``axil_clk``

A change that puts a hold multiplexer and two gates into one of the tightest units' worst
paths has the reach of the three-gate column, so it must use the nearest cluster, and only
where that path's own slack allows. The load that an ECO hangs on an existing net counts
against that net's own slack. Both are judged by sign-off's timing of the changed layout,
and the metal ECO stage lists every spare that it uses with its distance.

The combiner sets the pitch. On a square grid of pitch P the farthest point lies P from
its nearest cluster (Manhattan), so P is at most 159 um. The core takes a grid of 14
columns and 9 rows, 149.86 x 155.40 um, which leaves at most 153 um. A grid point whose
cluster would lie over an SRAM, within 6 um of its halo, in a channel blockage between the
quad SRAMs or across the edge of a region moves to the nearest valid point within 80 um,
or gets no cluster. The combiner band takes three rows of its own, spread between the
halos of the quad rows, because the grid's rows there would lie along the SRAMs' pin edges
where their buses leave; its clusters join the combiner's region group. The five clusters
nearest the mean place of the ``axil_clk`` registers take that clock for their flops, so
that a 10-bit field of the register block finds ten flops of its clock, with ``clk``
clusters beside them for its shadows.

``make spare-reach`` measures every unit's distance from each of its cells to the nearest
complete cluster and fails where the farthest lies beyond the unit's d_max. CI runs it on
the placement. On release 1.7's layout (run signoff-21):

.. include:: spare_reach.rst

Base
~~~~

The placement stage inserts the spares after global placement, with their count, mix and
places set in the flow's settings. The chains are stitched next, so the spare flops join
them by location like every other flop (those of ``axil_clk`` on chain 7), then the reset
tree is built, and the spares are legalized with the rest. The layout holds 126 clusters,
5 of them on ``axil_clk``: 2,520 spares and 630 ties, 3,150 cells and 45,266
um\ :sup:`2`, 1.54% of the core. The floorplan check still holds the scan netlist, without
spares, to its bound.

* Gate inputs sit on the ties' nets and gate outputs are open. Gates, ties, diodes and the
  ties' nets are ``dont_touch``, so that no repair removes, resizes or buffers them.
* A spare flop's clock pin is on the free-running clock of its cluster's domain, and the
  tree builder takes it in as a sink. Its reset pin is on the domain's synchronized reset
  (``rst_n`` or ``axil_rst_n`` through its synchronizer), in the reset tree. Its scan
  enable is on ``scan_en``, and its scan input and output are in a chain. Its data input
  is tied low, so it holds 0. The flops are ``dont_touch`` too, but for the tree builder's
  run, since it stops on a ``dont_touch`` sink.
* Every spare flop therefore holds a known value in reset and shifts with its chain: the
  four-state reset check and the scan flush take it like any other flop. Its clock pin
  counts in the power figure, and ``make power-units`` gives the spares' share as a group
  of its own.
* The spare flops are a bank on the free-running clock that the gating plan (section
  Clocking) does not cover. Their power is their clock pins' and their leaves', in the
  spares' share.
* The spare list (``build/eco/spares.txt``) gives each spare's place, cluster and clock,
  and the released GDS is held to a committed digest of its base layers
  (``views/base_digest.txt``), which the metal ECO stage checks before it starts.

Using a spare
~~~~~~~~~~~~~

* A used spare flop has only its data input reconnected. Its clock is free-running, so a
  register that the RTL puts behind a clock gate takes the gate's enable through a spare
  multiplexer as a hold path, which sign-off's equivalence checks prove as an enable. A
  register with a reset value of 1 takes Q_N, with its data input through a spare
  inverter. A new ``axil_clk`` register uses a flop of the five ``axil_clk`` clusters.
  Nobody moves a spare flop to the other clock, since that adds a sink to a leaf of the
  other tree.
* A used spare keeps its instance name.
* A short path into a spare flop that misses hold at fast goes through the cluster's delay
  cell, then a neighbouring cluster's, then the inverter pair or the buffer.
* A wire longer than 150 um, which adds about 126 ps behind a drive-1 gate, goes through
  the cluster's ``sg13g2_buf_4``. A wire over an SRAM row has only Metal5 or a channel,
  so its length is taken as routed.
* No input is ever left open. An ECO moves a register's or a port's input from its old net
  to the patch's net, and the old logic keeps driving its own net, now with fewer loads.
  An input of a spare that the patch does not use stays on its tie.

Metal-only ECO
~~~~~~~~~~~~~~

A metal-only ECO may change Metal1 to Metal5, Via1 to Via4 and the fill on those layers,
and nothing else:

* nothing on Activ, GatPoly, Cont or any other layer below Metal1: no cell is added,
  removed, resized or moved, fillers and taps included;
* the grid on Metal5 and TopMetal1, TopMetal1's fill, every pin shape and the pin order
  stay as they are;
* the metal fill of Metal1 to Metal5 is drawn again around the new wires, and the block's
  fill on Activ, GatPoly and TopMetal1 is taken from the released GDS shape for shape.

No antenna diode can be added. A long ECO wire is repaired by the router's layer changes,
with a jumper at the receiving pin, and else by a cluster's diode at that pin. The router
may move untouched wires on Metal1 to Metal5 beside an ECO wire; sign-off's ``frozen`` check
counts every net that it routed again.

The metal ECO stage takes the released layout and a changed RTL (a change that a chip team
asks for stands as a patch in ``eco/``; the trial's stays in ``tests/trial/``). It checks
the released GDS against its digest, synthesizes the changed RTL with the release's
settings, and derives the patch: the changed registers, outputs and macro inputs are found
by simulating both netlists on the same random values at every register, port and SRAM
output, and the patch is the fan-in cone of each changed point down to nets of the
released netlist with the same function. It maps the patch onto the spare cell types,
puts each patch cell on the free spare of its type nearest the logic that it joins,
checks the patched netlist against the changed one on new random values, reconnects,
routes only the touched nets, draws the metal fill again and writes the GDS.

Sign-off judges such a layout in a configuration of its own. Its ``frozen`` section starts
at the released layout and keeps the ports, pins, pin order, outline and base layers, and
names TopVia1 and TopMetal1 as layers whose wires may not change, so that only Metal1 to
Metal5 and their vias can. The stage itself fails when a cell or a shape of the supply
grid changed. ``equiv`` compares the new
layout with the resynthesized netlist and ``rtl`` with the changed RTL. The design's bench
checks the release's function, so ``bench``, ``coverage`` and ``mutants`` stay out, and a
test of the change's own stands in for them. Because ``frozen`` reads the DEF, which does
not hold the block's own fill, a comparison of every GDS layer but Metal1 to Metal5 and
their vias between the released and the changed GDS stands beside it. The combiner
region's overflow is a figure of placement, which the ECO does not run, so it stays the
released one.
