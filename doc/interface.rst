Gloucester-BDET interface
=========================

The detector takes samples on an AXI4-Stream slave on the west edge and gives reports on an
AXI4-Stream master on the east edge. An AXI4-Lite slave, also on the east edge, holds the
configuration and the event counters. The SRAMs' test ports, the scan ports, the clocks and
the resets are on the south edge. This note specifies what is seen at every port and
register. The processing itself, the report fields and the decision timing are in the
specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 12 44

   * - port
     - dir
     - bits
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 137.5 MHz
   * - ``axil_clk``
     - in
     - 1
     -
     - register clock, ``clk`` divided by two, rising edges on every other ``clk`` rising edge
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the ``clk`` domain, active low
   * - ``axil_rst_n``
     - in
     - 1
     - async
     - reset of the ``axil_clk`` domain, active low
   * - ``s_axis_tdata``
     - in
     - 32
     - ``clk``
     - sample
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     -
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - from a register
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - report, from a register
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - from a register
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     -
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 8
     - ``axil_clk``
     - byte address, decoded in full
   * - ``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_arvalid``
     - in
     - 1
     - ``axil_clk``
     -
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``
     - out
     - 1
     - ``axil_clk``
     - from registers, ``wready`` equals ``awready``
   * - ``s_axil_wdata``
     - in
     - 32
     - ``axil_clk``
     -
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``axil_clk``
     - ignored, every write is a whole word
   * - ``s_axil_awprot``, ``s_axil_arprot``
     - in
     - 3
     - ``axil_clk``
     - ignored
   * - ``s_axil_bvalid``, ``s_axil_rvalid``
     - out
     - 1
     - ``axil_clk``
     -
   * - ``s_axil_bready``, ``s_axil_rready``
     - in
     - 1
     - ``axil_clk``
     -
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - out
     - 2
     - ``axil_clk``
     - always OKAY (00)
   * - ``s_axil_rdata``
     - out
     - 32
     - ``axil_clk``
     - from a register
   * - ``bist_en``
     - in
     - 1
     - ``clk``
     - SRAM test mode
   * - ``bist_men``
     - in
     - 8
     - ``clk``
     - memory enable, one bit per SRAM
   * - ``bist_wen``, ``bist_ren``
     - in
     - 1
     - ``clk``
     - write and read enable
   * - ``bist_addr``
     - in
     - 8
     - ``clk``
     - the 64x64 takes ``[5:0]``
   * - ``bist_din``, ``bist_bm``
     - in
     - 64
     - ``clk``
     - write data and bit mask, narrower SRAMs take the low bits
   * - ``bist_sel``
     - in
     - 3
     - ``clk``
     - SRAM shown on ``bist_dout``
   * - ``bist_dout``
     - out
     - 64
     - ``clk``
     - read data, from a register
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - both high in shift mode, both low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - scan chains, ``[7]`` on ``axil_clk`` and the others on ``clk``

.. list-table:: SRAM numbering (``bist_men`` bit and ``bist_sel`` value)
   :header-rows: 1
   :widths: 12 44 20

   * - number
     - SRAM
     - size
   * - 0
     - channelizer history
     - 256x32
   * - 1
     - correlator history
     - 256x64
   * - 2
     - correlator state
     - 64x64
   * - 3 to 6
     - partial magnitudes 0 to 3
     - 256x48
   * - 7
     - CFAR rows
     - 256x64

Samples
-------

.. list-table:: Sample word (``s_axis_tdata``)
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - ``[11:0]``
     - I, two's complement
   * - ``[27:16]``
     - Q, two's complement
   * - others
     - ignored

A sample is accepted at a ``clk`` edge at which ``s_axis_tvalid`` and ``s_axis_tready`` are both
high. ``s_axis_tready`` is high only in phase 0 of the four-cycle slot, and only while the
datapath is running, so at most one sample is accepted in four cycles. The source may
present ``tvalid`` at any time and keep it, and any gap between samples is allowed. Each
accepted sample is counted in SAMPLES, and TIME_STEPS counts frames as the register table
gives.

Reports
-------

``m_axis`` follows AXI4-Stream rules. A report is transferred at a ``clk`` edge at which
``m_axis_tvalid`` and ``m_axis_tready`` are both high. Once ``tvalid`` is high, ``tvalid`` and
``tdata`` hold until that edge. The report layout is in the specification, section Report
format, and every bit not listed there is 0.

Reports go through a four-entry FIFO into the output register, so up to five reports can
wait for ``m_axis_tready``. A report is written when the FIFO has a free entry at the start
of the cycle in which clustering offers it, and is then counted in REPORTS. Otherwise it is
dropped and counted in DROPPED, even if the output register hands a report on in the same
cycle. The pipeline never waits for ``m_axis_tready``. Reports leave in the order in which
they were written.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 9 15 8 14 54

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ID
     - RO
     - 0x42444554
     - "BDET"
   * - 0x04
     - CONTROL
     - RW
     - 0x3
     - ``[0]`` detect_enable, ``[1]`` report_enable
   * - 0x08
     - CFAR_SCALE
     - RW
     - 0x20
     - ``[7:0]`` CFAR scale, unsigned with four fractional bits (0x20 is 2.0)
   * - 0x0C
     - MIN_METRIC
     - RW
     - 0x010
     - ``[9:0]`` smallest metric that can be a hit, in the units of the report's metric
   * - 0x10
     - CLEAR
     - WO
     -
     - writing 1 to ``[0]`` clears all six counters once, reads 0
   * - 0x14
     - LANES
     - RO
     - 0x186
     - ``[3:0]`` lanes, ``[9:4]`` tracks (0x186 for 6 lanes and 24 tracks)
   * - 0x20
     - SAMPLES
     - RO
     - 0
     - accepted samples
   * - 0x24
     - TIME_STEPS
     - RO
     - 0
     - accepted samples at position 63 of a frame, positions counted from each restart (a
       sample accepted at ``B0`` included)
   * - 0x28
     - HITS
     - RO
     - 0
     - CFAR hits, counted when decided
   * - 0x2C
     - REPORTS
     - RO
     - 0
     - reports written into the FIFO
   * - 0x30
     - DROPPED
     - RO
     - 0
     - reports dropped at a full FIFO
   * - 0x34
     - LOST_HITS
     - RO
     - 0
     - hits lost at a full cluster table

* Bits not listed read 0 and are ignored on write. Unmapped addresses read 0. Writes to
  read-only or unmapped addresses are ignored. Every response is OKAY.
* The RW registers and CLEAR are in the ``axil_clk`` domain and reset by ``axil_rst_n``.
  The counters are 32 bits, wrap, run on ``clk`` and are reset by ``rst_n`` only. A read
  returns the counter as it stands at the read handshake edge. Each event reaches its
  counter within two ``clk`` edges.
* A report closed while report_enable is 0 is neither written nor dropped and is not
  counted. HITS counts every hit, whatever report_enable is.

**Write channel.** The slave raises ``awready`` and ``wready`` together, for one cycle, in
the cycle after an edge at which it saw ``awvalid`` and ``wvalid`` both high and
``awready`` low, with no write response waiting (``bvalid`` high and ``bready`` low). The
next edge is the handshake, at which the register takes the new value. ``bvalid`` is high
from the handshake edge until an edge at which ``bready`` is high.

**Read channel.** The slave raises ``arready`` for one cycle in the cycle after an edge at
which it saw ``arvalid`` high and ``arready`` low, with no read response waiting. At the
handshake edge ``rdata`` takes the register's value as it stood before that edge.
``rvalid`` is high from the handshake edge until an edge at which ``rready`` is high.

**Configuration.** CONTROL, CFAR_SCALE and MIN_METRIC reach the ``clk`` domain through
shadow registers. These load the register values at the edge that accepts the first
sample of each frame, and at every edge while the datapath is not running (reset, sweep
and BIST). The decisions of row ``c`` use the values loaded with the first sample of input
frame ``c + 10``. A write whose handshake edge comes before that edge takes effect for that
frame, and one whose handshake falls on that edge takes effect one frame later.

**Clear.** A write of 1 to CLEAR flips a toggle at the handshake edge. The ``clk`` side sees
the change at the next ``clk`` edge and clears all six counters at the edge after that,
which is the next ``axil_clk`` edge. A read whose handshake is at that edge still returns
the old value, and a read from the following ``axil_clk`` edge on returns the count since
the clear. A counter event whose increment falls on the clearing edge is lost, so the
counter is 0 after it.

Memory test port
----------------

``bist_en`` passes four register stages on ``clk``. While any stage is high the datapath is
held in restart, with ``s_axis_tready``, the functional SRAM enables and the sweep off. The
second stage drives every SRAM's ``A_BIST_EN``. The other test inputs (``bist_men``,
``bist_wen``, ``bist_ren``, ``bist_addr``, ``bist_din`` and ``bist_bm``) are registered once
in the BIST unit and broadcast to every SRAM, each SRAM taking its own ``bist_men`` bit.
``bist_sel`` is registered there too and selects the SRAM shown on ``bist_dout``. The test
clock of every SRAM is ``clk``.

The registers of the test inputs load only around a session, since the SRAMs use them
only while ``A_BIST_EN`` is high. The read-back path keeps sampling in every cycle, so
``bist_dout`` follows ``bist_sel`` and the read data as before, inside and outside a
session.

.. list-table:: Test port registers
   :header-rows: 1
   :widths: 26 38 36

   * - register
     - loads
     - between sessions
   * - select (``bist_sel``)
     - at every edge
     - follows ``bist_sel``
   * - ``bist_dout``
     - at every edge, from the read-data register that the select picks
     - follows the select and that register
   * - SRAM test inputs (``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr``,
       ``bist_din``, ``bist_bm``)
     - at every edge that samples ``bist_en`` high and at the three edges after it,
       counting from ``clk`` edge 3 after the release of ``rst_n`` (numbered as in First
       access after a reset)
     - hold the last values loaded, with every ``bist_men`` bit 0, or 0 after ``rst_n``

.. list-table:: Access latency (inputs sampled at edge ``e``)
   :header-rows: 1
   :widths: 30 70

   * - access
     - timing
   * - write
     - the SRAM writes at edge ``e + 1``
   * - read
     - the SRAM reads at ``e + 1``, its read-data register loads at ``e + 2`` and ``bist_dout``
       at ``e + 3``, so the controller samples the data at ``e + 4``
   * - read-back select
     - the ``bist_sel`` value sampled at ``e + 2`` picks the SRAM loaded into ``bist_dout`` at
       ``e + 3``

``bist_dout`` is the selected SRAM's read-data register, zero-extended to 64 bits. It holds
the last word read from that SRAM, through the test port or by the datapath. From release 1.4 the magnitude store chooses among its
four SRAMs (``bist_sel`` 3 to 6) by the same registered select, beside their pins, and the
BIST unit takes that one 48-bit bus; the value on ``bist_dout`` is unchanged. A cycle with ``bist_wen`` and ``bist_ren`` both set is
passed on as it is, and its read data is whatever the macro returns.

Below, ``B0`` is the first ``clk`` edge that samples the new value of ``bist_en``.

.. list-table:: Cycles around a rising ``bist_en``
   :header-rows: 1
   :widths: 22 78

   * - edge
     - event
   * - ``B0 - 2`` to ``B0 + 2``
     - every ``bist_men`` bit must be sampled low
   * - ``B0``
     - datapath held and ``s_axis_tready`` low from the next cycle. A sample accepted at
       ``B0`` is counted and discarded. The SRAM test input registers load from this edge
       on.
   * - ``B0 + 1``
     - ``A_BIST_EN`` rises. Clustering offers no report after this edge.
   * - ``B0 + 3``
     - first edge that may sample a ``bist_men`` bit high

.. list-table:: Cycles around a falling ``bist_en``
   :header-rows: 1
   :widths: 22 78

   * - edge
     - event
   * - ``B0 - 2`` to ``B0 + 2``
     - every ``bist_men`` bit must be sampled low
   * - ``B0 + 1``
     - ``A_BIST_EN`` falls. The SRAMs take their last test inputs, those sampled at ``B0``.
   * - ``B0 + 2``
     - last edge at which the SRAM test input registers load. They hold from ``B0 + 3``
       unless ``bist_en`` is sampled high again.
   * - ``B0 + 3``
     - restart ends and the sweep starts, its first write clocked at ``B0 + 4``
   * - ``B0 + 259``
     - sweep done, datapath running
   * - ``B0 + 259`` to ``B0 + 262``
     - ``s_axis_tready`` rises at the first of these edges that starts a phase 0 cycle

**What bist_dout carries.** At every edge ``bist_dout`` takes the read-data register of
the SRAM that ``bist_sel`` selected at the edge before, zero-extended. A read-data register
is cleared by ``rst_n`` and loads only at the second edge after a read of its SRAM is
requested, through the test port or by the datapath, which reads as the SRAM access
schedule of the specification gives. The test port's requests are taken only while
``A_BIST_EN`` is high, so a ``bist_men`` bit sampled at any other time loads no register.

A session lasts while any of the four ``bist_en`` stages is high, from the edge ``R`` that
first samples ``bist_en`` high to edge ``F + 3``, where ``F`` first samples it low. The chip
may rely on one value only. Inside a session, after a test read of SRAM ``x`` sampled at
edge ``e`` with ``bist_wen`` low, the read-data register of ``x`` holds the word read from
``e + 2`` until the next read of ``x`` loads it, and ``bist_dout`` shows that word at every
edge ``k + 1`` at which the ``bist_sel`` value sampled at ``k`` is ``x``, up to edge ``F + 3``.

Every other value of ``bist_dout`` is defined as above but not guaranteed. Outside a
session, and inside one before its first test read of ``x``, the register of ``x`` holds
zero after ``rst_n`` or the word of the last functional read. The last functional read
before a session is requested before ``R`` and loads its register at ``R + 1``. Functional
reads change with the access schedule. Release 1.5 reads the CFAR rows (``bist_sel`` 7)
twice per group of four subbands instead of 15 times, so with that select these values
differ from release 1.4. With every other select they are the same.

During a session the report FIFO and the ``m_axis`` register keep their reports and drain
under ``m_axis_tready``. The counters and the configuration keep their values. After the
session the sweep, the warm-up of 84 time steps and new sample numbering follow, as
after ``rst_n``.

Resets
------

Both resets assert asynchronously and are released through a two-flop synchronizer in
each domain that they clear. In ``test_mode`` the synchronizers are bypassed.

.. list-table::
   :header-rows: 1
   :widths: 16 14 40 30

   * - reset
     - minimum
     - clears
     - keeps
   * - ``rst_n`` alone
     - 4 ``clk`` cycles
     - the whole ``clk`` domain: datapath, cluster table, report FIFO and ``m_axis``
       register, counters, shadows and test port registers. The SRAMs are swept after release.
     - the registers and the AXI4-Lite port, which keeps serving, with counters reading 0
   * - ``axil_rst_n`` alone
     - 2 ``axil_clk`` cycles
     - the registers, the clear toggle, the AXI4-Lite handshakes (pending responses are
       dropped)
     - the ``clk`` domain, which runs on. The counters keep counting and are not cleared,
       and the shadows take the reset values at the next frame start.
   * - both
     - each its own
     - everything
     - the order of release is free

**Why these lengths suffice.** Every flop has an asynchronous reset from its domain's
synchronizer, and the assertion reaches every flop within 5 ns, which is less than one
``clk`` cycle. Any assertion therefore clears all state of its domain, including every
valid bit, pipeline stage and port handshake. The lengths add margin where a reset must
act across a clock:

* ``rst_n``: four cycles give each SRAM at least three clock edges with every enable and
  ``A_BIST_EN`` low. With the two synchronizer edges and the restart cycle, the first sweep
  write comes at least six edges after ``A_BIST_EN`` fell, which covers a session cut short
  by the reset. The ``clk`` side's copy of the clear toggle is reset to 0 and may take one
  clear from the toggle after release. That clear finds the counters at 0 and comes long
  before the first event that can be counted, so it is not visible.
* ``axil_rst_n``: the ``clk`` side sees this reset through its own synchronizer, which
  asserts at once and releases two ``clk`` edges after ``axil_rst_n`` rises. While it is
  asserted the copy of the clear toggle follows the toggle and no clear is requested. Two
  ``axil_clk`` cycles give at least four ``clk`` edges, one of which is enough for the copy to
  take the reset value of the toggle, so no difference is left at release.

**First access after a reset.** Counting the first edge that samples the reset high as
edge 1:

* AXI4-Lite: the synchronizer releases after edge 2, a ready can rise at edge 3 and the
  first handshake is at edge 4 of ``axil_clk``. A request raised in the first cycle after the
  release waits and is served then.
* Samples: the sweep ends at ``clk`` edge 259, and ``s_axis_tready`` rises at edge 262, which
  starts the next phase 0 cycle. The first sample is accepted at edge 263, with ``bist_en``
  low.
* Test port: the select samples ``bist_sel`` from ``clk`` edge 3 on. The SRAM test input
  registers load from the first edge that samples ``bist_en`` high, edge 3 at the earliest.
  If ``bist_en`` is high through the reset, edge 3 is the ``B0`` of a new session, with
  every ``bist_men`` bit low at edges 1 to 5 and the first access at edge 6.

No port accepts a transfer while the logic behind it is in reset, clearing its SRAMs or in
BIST:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - port
     - ``rst_n`` asserted
     - sweep after reset or BIST
     - BIST session
   * - ``s_axis``
     - ``tready`` low
     - ``tready`` low
     - ``tready`` low
   * - ``m_axis``
     - ``tvalid`` low, and a waiting report is withdrawn
     - drains reports kept through BIST
     - drains, no new reports
   * - AXI4-Lite
     - serves, with counters reading 0
     - serves
     - serves
   * - test port
     - ignored, ``bist_dout`` is 0
     - usable only with ``bist_en`` rules
     - usable from ``B0 + 3``

``axil_rst_n`` holds every AXI4-Lite ready low. The other ports do not depend on it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - read and write of one register at the same handshake edge
     - the read returns the old value
   * - read of a counter at the first ``axil_clk`` edge after a clear handshake
     - the old value, and from the next edge on the count since the clear
   * - clear and a counter increment at the same ``clk`` edge
     - the counter is 0
   * - clear write, then ``axil_rst_n`` asserted before the second ``clk`` edge after its
       handshake
     - the clear is lost. Asserted later, the clear has acted.
   * - counter read within one ``clk`` cycle of the assertion of ``rst_n``
     - each bit returns its old value or 0
   * - frame start within one ``clk`` cycle of the assertion of ``axil_rst_n``
     - each shadow bit takes its old or its reset value, and the next frame start loads
       the reset values
   * - configuration write at the edge that accepts a frame's first sample
     - taken one frame later (see Configuration)
   * - configuration write while the ``clk`` domain is in reset, sweep or BIST
     - accepted, and the shadows follow it until the datapath runs
   * - report offered while the four FIFO entries are full
     - dropped and counted, even if the output register hands one on in that cycle
   * - several clusters closed at one row end
     - offered in table index order in consecutive cycles (specification, section Decision
       timing)
   * - hit that needs a new cluster entry while all eight are open
     - lost and counted in LOST_HITS
   * - ``bist_en`` rises while reports wait in the FIFO or output register
     - they are kept and delivered. Reports that clustering has not offered by ``B0 + 1``
       are discarded uncounted.
   * - ``bist_en`` rises at the edge that accepts a sample
     - the sample is counted in SAMPLES and discarded
   * - ``rst_n`` asserted during a BIST session
     - the session ends and the word being accessed may be lost, which the sweep covers.
       The controller must repeat the session.
   * - ``bist_en`` held high through an ``rst_n`` pulse
     - edge 3 after the release is the ``B0`` of a new session with the rules of a rising
       ``bist_en``: every ``bist_men`` bit low at edges 1 to 5 and no access before edge
       6. The controller repeats the session from its first access.
   * - events of several counters in one cycle
     - each counter counts its own
   * - counter at 0xFFFFFFFF and an event
     - wraps to 0

Integration notes
-----------------

**Clocks.** ``axil_clk`` must come from the chip's synchronous divide-by-two of the source of
``clk``, with its rising edges on every other rising edge of ``clk``. The block times the two
clocks as one pair and has no synchronizer on data that crosses between them, so the skew
between the two clock pins must stay within 0.1 ns, which the block's constraints allow
for. The divider must not change the phase of ``axil_clk`` while either domain is out of
reset.

**Resets.** ``rst_n`` and ``axil_rst_n`` may be asserted and released at any time and in any
order, for at least their minimum lengths. The chip's AXI4-Lite master should share
``axil_rst_n``, because the block drops pending responses. The report receiver must accept
that ``rst_n`` withdraws ``m_axis_tvalid``.

**Memory-test controller.**

* It runs on ``clk`` and meets the 3.6 ns port budget.
* It keeps every ``bist_men`` bit low from two edges before to two edges after each edge that
  samples a change of ``bist_en``, and issues no access before ``B0 + 3``. If it keeps
  ``bist_en`` high through an ``rst_n`` pulse, edge 3 after the release counts as such an
  edge, so every ``bist_men`` bit stays low from the assertion of ``rst_n`` to edge 5.
* It samples read data four edges after the read is sampled and keeps ``bist_sel`` steady
  from the read until then.
* It keeps ``bist_en`` low in functional use. Each session ends with a sweep and the
  warm-up, about 84 time steps (156 us) before hits are reported again.

**Scan.** Shift mode holds ``scan_en`` and ``test_mode`` high and runs both clocks at 50 MHz.
``test_mode`` bypasses the reset synchronizers, so the tester drives ``rst_n`` and
``axil_rst_n`` directly. There are eight chains, ``scan_in[7]`` to ``scan_out[7]`` on
``axil_clk`` and the other seven on ``clk``. Clock gates pass the clock while ``scan_en`` is
high. ``scan_out`` is tied low in the RTL and the chains are stitched in the layout, so only
the netlist shifts. In functional mode both controls must be low.

**Port budgets.** The block's constraints assume an ``sg13g2_buf_4`` driving every input
and a 20 fF load on every output.

.. list-table::
   :header-rows: 1
   :widths: 26 18 20 36

   * - ports
     - edge
     - clock
     - input and output delay
   * - ``s_axis_*``
     - west
     - ``clk``
     - 2.9 ns
   * - ``m_axis_*``
     - east
     - ``clk``
     - 3.3 ns
   * - ``s_axil_*``
     - east
     - ``axil_clk``
     - 7.3 ns
   * - ``bist_*``
     - south
     - ``clk``
     - 3.6 ns
   * - clocks, resets, ``scan_*``, ``test_mode``
     - south
     -
     - resets asynchronous, scan in shift mode only
