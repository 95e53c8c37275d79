===========================
Arboga-WRP interface
===========================

This document gives what is seen at the ports of ``wrp_top`` and of its
partition ``wrp_lane``: every port, every handshake with its cycle timing, the
register map, what each reset does at the ports, and the outcome wherever two
requests meet on one address or resource. The pixel values themselves are
defined by the reference model (model/wrp_model.py), and the design behind the
ports by doc/specification.rst.

R is the number of texel rows per gather request (``ROWS`` in rtl/wrp_pkg.sv,
1 or 2), ``W = 3R`` is the number of words per request (``WORDS``) and Q is the
gather queue depth (``QUEUE_DEPTH``). A cycle is one period of the port's
clock. Edge ``n`` is the rising clock edge that starts cycle ``n``.

wrp_top ports
=============

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 10 57

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 7.81 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``mcu_clk``
     - in
     - 1
     -
     - MCU clock, 20.83 ns, asynchronous to ``clk``
   * - ``mcu_rst_n``
     - in
     - 1
     - async
     - MCU reset, active low
   * - ``vin_valid``
     - in
     - 1
     - ``clk``
     - a pixel is on ``vin_data``
   * - ``vin_sof``
     - in
     - 1
     - ``clk``
     - first pixel of a frame (with ``vin_valid``)
   * - ``vin_eol``
     - in
     - 1
     - ``clk``
     - last pixel of a line (with ``vin_valid``)
   * - ``vin_data``
     - in
     - 16
     - ``clk``
     - RGB565 pixel ``{R[15:11], G[10:5], B[4:0]}``
   * - ``vout_valid``
     - out
     - 1
     - ``clk``
     - a pixel is on ``vout_data``
   * - ``vout_ready``
     - in
     - 1
     - ``clk``
     - the panel controller takes the pixel
   * - ``vout_sof``
     - out
     - 1
     - ``clk``
     - first pixel of a frame (line 0, column 0)
   * - ``vout_eol``
     - out
     - 1
     - ``clk``
     - last pixel of a line (column 1599)
   * - ``vout_data``
     - out
     - 24
     - ``clk``
     - RGB888 pixel ``{R[23:16], G[15:8], B[7:0]}``
   * - ``reg_req``
     - in
     - 1
     - ``mcu_clk``
     - access request, four-phase
   * - ``reg_write``
     - in
     - 1
     - ``mcu_clk``
     - 1 for a write, 0 for a read, held with ``reg_req``
   * - ``reg_addr``
     - in
     - 12
     - ``mcu_clk``
     - word address, held with ``reg_req``
   * - ``reg_wdata``
     - in
     - 32
     - ``mcu_clk``
     - write data, held with ``reg_req``
   * - ``reg_ack``
     - out
     - 1
     - ``mcu_clk``
     - access done, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - ``mcu_clk``
     - read data, valid while ``reg_ack`` is 1 after a read
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable (also the clock gates' test enable)
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, bypasses the reset synchronizers; 0 in functional use
   * - ``scan_in``
     - in
     - 16
     - shift clock
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift clock
     - scan chain outputs

In functional use ``scan_en`` and ``scan_mode`` are 0, and ``scan_in`` is
ignored.

wrp_lane ports
==============

Every lane port is registered on both sides: outputs come straight from
flip-flops in the lane, and inputs go straight into flip-flops. All ports are
on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 9 65

   * - name
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - the top's synchronized core reset, active low
   * - ``lane_id``
     - in
     - 2
     - tied at the top: 0 to 3 for ``u_lane0`` to ``u_lane3``. Bit 1 selects
       the plane (near), bit 0 the column parity. Registered like the other
       inputs, so the lane reads 0 until the first edge after its reset.
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - test mode
   * - ``scan_in``
     - in
     - 2
     - the lane's two scan chains
   * - ``scan_out``
     - out
     - 2
     - the lane's two scan chains
   * - ``cfg_valid``
     - in
     - 1
     - mesh access request, held until ``cfg_done``
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write, held with ``cfg_valid``
   * - ``cfg_node``
     - in
     - 10
     - node index ``n``, held with ``cfg_valid``
   * - ``cfg_wdata``
     - in
     - 32
     - node ``{v[15:0], u[15:0]}``, held with ``cfg_valid``
   * - ``cfg_done``
     - out
     - 1
     - one-cycle pulse: the access is done
   * - ``cfg_rdata``
     - out
     - 32
     - read node, valid in the ``cfg_done`` cycle of a read
   * - ``cfg_enable``
     - in
     - 1
     - level, CTRL.ENABLE. The lane starts a line only while it is 1.
   * - ``ln_start``
     - in
     - 1
     - one-cycle pulse: start a line
   * - ``ln_line``
     - in
     - 10
     - output line ``y`` (0 to 599), valid with ``ln_start``
   * - ``ln_frame``
     - in
     - 1
     - frame toggle of the line's source frame, valid with ``ln_start``
   * - ``ln_done``
     - out
     - 1
     - one-cycle pulse in the cycle after the line's last pixel transferred
   * - ``ln_overrun``
     - out
     - 1
     - one-cycle pulse two cycles after a request's ``gr_last``: a row of
       that request was overwritten or never written when the banks read it
   * - ``ln_hold``
     - out
     - 1
     - 1 in each cycle in which the lane holds its staged gather request
       only because the writer has not completed the request's rows or frame
       (not for want of a credit or a return place)
   * - ``ln_wr_frame``
     - in
     - 1
     - level, the line's tag until a ``vin_sof`` comes after the line's
       frame, then the other value
   * - ``ln_wr_rows``
     - in
     - 10
     - level, rows completed in the writer's current frame (0 to 600); once
       a ``vin_sof`` has come after the line's frame, the slots that later
       frames may have written (rows begun, 0 to 600)
   * - ``ln_wr_last_rows``
     - in
     - 10
     - level, rows completed in the line's frame once it has ended (0 to 600)
   * - ``ln_wr_open``
     - in
     - 4
     - level, rows begun past the completed ones (0 to 10), in the writer's
       current frame until a ``vin_sof`` comes after the line's frame, then
       in the line's frame
   * - ``gq_valid``
     - out
     - 1
     - one-cycle pulse: a gather request
   * - ``gq_row_valid``
     - out
     - R
     - row ``j`` of the request is used
   * - ``gq_bank``
     - out
     - 4W
     - bank of word ``3j+k`` in bits ``[4*(3j+k) +: 4]``
   * - ``gq_addr``
     - out
     - 9W
     - address of word ``3j+k`` in bits ``[9*(3j+k) +: 9]``
   * - ``gq_credit``
     - in
     - 1
     - one-cycle pulse: one request has left the lane's gather queue
   * - ``gr_valid``
     - in
     - W
     - word ``3j+k`` of the current request arrives in this cycle
   * - ``gr_last``
     - in
     - 1
     - the last words of the current request arrive in this cycle
   * - ``gr_data``
     - in
     - 32W
     - word ``3j+k`` in bits ``[32*(3j+k) +: 32]``
   * - ``px_valid``
     - out
     - 1
     - a pixel is on ``px_data``
   * - ``px_data``
     - out
     - 24
     - RGB888 pixel
   * - ``px_ready``
     - in
     - 1
     - the top has room for a pixel (see `Pixels`_)

Video input
===========

The writer samples ``vin_*`` at each rising edge of ``clk``. A pixel is taken
in each cycle in which ``vin_valid`` is 1. ``vin_sof`` and ``vin_eol`` count
only with ``vin_valid``, and both may be 1 on one pixel. There is no
backpressure, and a pixel may come in every cycle. Gaps of any length are
allowed between pixels, lines and frames.

A frame is 600 lines of 1600 pixels, in raster order. The first pixel of a
frame carries ``vin_sof`` and the last pixel of every line ``vin_eol``. The
pixel after a ``vin_eol`` starts the next line. A ``vin_sof`` always starts a
new frame at line 0, column 0, and flips the writer's frame toggle (WRITER bit
16). A pixel that comes before the first ``vin_sof`` after a core reset is
dropped.

.. list-table:: Malformed input
   :header-rows: 1
   :widths: 30 70

   * - input
     - outcome
   * - more than 1600 pixels in a line
     - pixels after the 1600th are dropped until ``vin_eol``. STATUS.LONG_LINE
       is set.
   * - ``vin_eol`` on pixel ``k < 1599`` of a line
     - the row is completed by repeating its last word up to word 799. In a
       line of odd length the upper half of the last word repeats the last
       pixel. STATUS.SHORT_LINE is set. The padding uses the port-A cycles
       that carry no pixel word, so it runs on into the next line. If that
       line also ends short, or a ``vin_sof`` comes, before the padding is
       done, the padding stops and its row never counts as completed: the
       WRITER row count then stays below that row until the next
       ``vin_sof``. The rows written after it still take their ring slots,
       and a line that reads a row whose slot they rewrote sets
       STATUS.OVERRUN.
   * - a pixel after 600 completed rows, before the next ``vin_sof``
     - dropped, STATUS.LONG_FRAME is set. Every such pixel is dropped until
       the next ``vin_sof``. A pixel after row 599's ``vin_eol`` is dropped
       and sets LONG_FRAME even while row 599 is still being padded, and the
       padding completes the row.
   * - ``vin_sof`` before 600 rows are complete
     - the old frame ends with the rows completed so far, and a row in
       progress is not counted. Lines of the old frame that still need missing
       rows set STATUS.OVERRUN. A line that the ``vin_sof`` cuts before its
       1600th pixel also sets STATUS.SHORT_LINE.

A row is complete when all its 800 words are written. The WRITER register
shows the rows completed in the current frame.

Video output
============

``vout_valid``, ``vout_sof``, ``vout_eol`` and ``vout_data`` come from
registers. A pixel transfers at each rising edge of ``clk`` at which
``vout_valid`` and ``vout_ready`` are both 1. While ``vout_valid`` is 1 and
``vout_ready`` is 0, the pixel and its markers hold. ``vout_valid`` does not
depend on ``vout_ready`` in the same cycle, and may fall between pixels.

Each output frame is 600 lines of 1600 pixels in raster order. ``vout_sof`` is
1 on line 0, column 0, and ``vout_eol`` on column 1599 of every line. Columns
0 to 1199 are the far plane and 1200 to 1599 the near plane. The pixel values
are those of the reference model for the source frame that the output frame
reads and the meshes loaded.

An output frame starts only after CTRL.ENABLE is 1 and a ``vin_sof`` has been
taken after ENABLE rose. It reads the source frame of that ``vin_sof``. The
next output frame starts once the previous output frame's last line is done
and a later ``vin_sof`` has been taken. It reads the input frame of the latest
``vin_sof``, so an input frame that begins and ends within one output frame is
not read. With ``vout_ready`` held at 1 and both planes on a
legal mesh, each output line takes at most 3387 cycles, except the first lines
of a frame, which wait until the writer can put their rows into slots that the
previous frame's last lines have released.

A ``vin_sof`` taken while ENABLE is 0 starts no output frame, so the first
output frame after ENABLE rises is the input frame of the next ``vin_sof``.
This holds also while the lines started before ENABLE fell are still being
sent.
Clearing ENABLE stops new lines from starting. It is meant for use between
frames, after the last ``vout_eol`` of a frame. If it is cleared during a
frame, the lines that the far lanes have already started are sent in full, a
near line computed ahead of them is dropped, and the rest of that output frame
is not sent. Setting ENABLE again starts with the next ``vin_sof``.

Register port
=============

The register port is a four-phase handshake on ``mcu_clk``:

#. The MCU raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable. They stay stable until ``reg_ack`` rises.
#. The subsystem does the access in the core domain and raises ``reg_ack``.
   On a read, ``reg_rdata`` is valid from the cycle in which ``reg_ack`` rises
   until ``reg_ack`` falls.
#. The MCU lowers ``reg_req``.
#. The subsystem lowers ``reg_ack``. The MCU may raise the next request in the
   cycle after it sees ``reg_ack`` low.

The request crosses to ``clk`` through a two-flop synchronizer and the
acknowledge back through another, so an access takes a number of cycles of
both clocks. With both clocks at their nominal periods and no reset, ``reg_ack``
rises within 64 ``mcu_clk`` cycles of ``reg_req`` rising, and falls within 16
``mcu_clk`` cycles of ``reg_req`` falling. The order of accesses is the order
of requests, and an access is done in the core before its acknowledge rises.
``mcu_clk`` may stop between accesses, while ``reg_req`` and ``reg_ack`` are
both 0.

Register map
============

Addresses are 32-bit word addresses. An address not listed reads 0, and a
write to it is ignored. Every access is acknowledged.

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 12 52

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - bit 0 ENABLE: lines may start. Other bits read 0.
   * - 0x001
     - STATUS
     - W1C
     - 0
     - sticky: bit 0 LONG_LINE, bit 1 SHORT_LINE, bit 2 LONG_FRAME,
       bit 3 OVERRUN. Writing 1 to a bit clears it. Other bits read 0.
   * - 0x002
     - WRITER
     - RO
     - 0
     - bits 9:0 rows completed in the writer's current frame (0 to 600),
       bit 16 the writer's frame toggle. Other bits read 0.
   * - 0x003
     - ID
     - RO
     - 
     - ``0x5752_5000 | R``: 0x5752_5001 at R=1, 0x5752_5002 at R=2
   * - 0x010
     - PERF_CTRL
     - RW
     - 0
     - bits 3:0 LINES (RW): window length in output lines. Bit 8 START (W):
       writing 1 clears every pixel, cycle and wait counter and opens a new
       window in every lane, and the bit reads 0. Bits 19:16 COUNTING (RO):
       bit ``l`` is 1 while lane ``l`` is inside its window. Bits 23:20 DONE
       (RO): bit ``l`` is 1 once lane ``l`` has counted LINES lines. Other
       bits read 0.
   * - 0x014 + l
     - PERF_PIXELS l
     - RO
     - 0
     - bits 15:0 pixels transferred by lane ``l`` inside its window. Other
       bits read 0.
   * - 0x018 + l
     - PERF_CYCLES l
     - RO
     - 0
     - bits 15:0 counted cycles of lane ``l`` inside its window. Other bits
       read 0.
   * - 0x01C + l
     - PERF_WAIT l
     - RO
     - 0
     - bits 11:0 longest gather wait of lane ``l`` since START or ``rst_n``.
       Other bits read 0.
   * - 0x400 + n
     - far mesh node n
     - RW
     - none
     - ``{v[15:0], u[15:0]}`` of node ``n`` (0 to 1023), written to lanes 0
       and 1, read from lane 0. Nodes 0 to 779 are used.
   * - 0x800 + n
     - near mesh node n
     - RW
     - none
     - ``{v[15:0], u[15:0]}`` of node ``n`` (0 to 1023), written to lanes 2
       and 3, read from lane 2. Nodes 0 to 279 are used.

Node ``n = j*NX + i`` is mesh node ``(i, j)``, with ``NX = 39`` for the far
mesh and 14 for the near mesh. A coordinate is stored as
``(value + 256.0) * 32``, unsigned, so 0x2000 is 0.0 and 0x0000 is -256.0. A
node that was written reads back unchanged. Nodes 780 to 1023 of the far mesh
and 280 to 1023 of the near mesh are stored but never used.

The reset column applies to ``rst_n``. ``mcu_rst_n`` changes no register. The
mesh contents are undefined after a core reset and must be reloaded before
ENABLE is set. A STATUS bit that the hardware sets in the same cycle as a
write of 1 clears it stays set. WRITER shows the two fields of one core cycle.

Performance counters
====================

The performance counters measure each lane's pixel rate over a window of
output lines, and the longest gather wait of each lane. They run on ``clk``
and look at the lane ports as seen at the lane's pins.

A window is set up by writing LINES and START together to PERF_CTRL. Lane
``l``'s window opens with the first ``ln_start`` to lane ``l`` after the START
write, takes the value of LINES at that moment, and closes with the LINES-th
``ln_done`` of the lane after that. COUNTING then falls and DONE rises. While
LINES is 0 no window opens, so COUNTING and DONE stay 0. A write of LINES
without START changes only LINES, and a window that is already open keeps
its own line count. For example, to measure requirement 6 over four lines
once the source ring has filled, we write 0x104 to PERF_CTRL, wait until DONE
reads 0xF and then read PERF_PIXELS and PERF_CYCLES of each lane.

Inside its window the lane's PERF_PIXELS counts every pixel transfer (see
`Pixels`_), and PERF_CYCLES counts every cycle in which all of the following
hold:

* the lane is on a line, which here means from the cycle after ``ln_start``
  up to and including the cycle of ``ln_done``
* the lane does not hold a finished pixel for want of ``px_ready`` while it
  sends no request, that is, not ``px_valid`` at 1 with ``px_ready`` at 0 in
  the cycle before and ``gq_valid`` at 0
* ``ln_hold`` is 0

The lane rate in percent is ``400 * PERF_PIXELS / PERF_CYCLES``, the pixels
over the counted cycles as a percentage of one pixel per 4 cycles. A lane
sends one request for each R of a pixel's distinct footprint rows, four at R=1
away from the top and bottom edges, and each request goes out in a counted
cycle. The rate can therefore read over 100% at R=2 and on rows whose
footprints clamp at an edge. A far lane
that sends its 2400 pixels of four lines in 10240 counted cycles runs at
93.75%. Both counters stop at 0xFFFF. A window of the longest 15 lines holds
at most 9,000 pixels and 50,805 counted cycles of a line each 3,387 cycles, so
the stop is reached only when a line runs far longer than the panel allows.

The gather wait of a request is the number of cycles from its entry into the
gather queue to its last grant. It is the edge of the last grant minus the
edge of the entry, so a request that meets no contention waits 1 cycle.
PERF_WAIT keeps the longest wait of the lane's requests whose last grant
came after START or ``rst_n``, whether or not the lane is in its window. The
entry is stamped with a 12-bit cycle count, so a wait of 4096
cycles or more is not measured exactly: it reads as its value modulo 4096.

A read returns the live value of the core cycle in which the access is
executed, and the counters go on counting. The registers of one lane are
read in separate accesses, so they come from different cycles. A rate is
therefore read after DONE, when PERF_PIXELS and PERF_CYCLES have stopped.

START clears PERF_PIXELS, PERF_CYCLES, PERF_WAIT and DONE in every lane,
closes any open window and arms every lane for its next ``ln_start``. A lane
that is on a line when START is written starts counting with its next line.
When START is written in the same cycle as a pixel transfer, a counted cycle
or a gather wait, START wins and that cycle's count or wait is lost. A
``ln_start`` in that cycle does not open the window, which then opens with the
lane's next ``ln_start``.

``rst_n`` clears every counter, LINES, COUNTING and DONE, and no window opens
until the next START. ``mcu_rst_n`` changes none of them, and a window keeps
counting through it.

Lane handshakes
===============

Gather request and credit
-------------------------

The lane drives ``gq_valid`` for one cycle per request, with
``gq_row_valid``, ``gq_bank`` and ``gq_addr`` valid in that cycle. At most one
request is sent per cycle. At least one bit of ``gq_row_valid`` is set. The
words of a used row are three consecutive words of one source row, so their
banks differ. The words of an unused row are ignored and never return.

The lane holds no credits after reset. Each request spends one, and each
``gq_credit`` pulse returns one. The lane sends a request only while it holds a
credit and has a free place in its return buffer for all the request's words.
After a core reset the top pulses ``gq_credit`` Q times (``QUEUE_DEPTH``, 6),
once a cycle from the first cycle after the reset ends, and then once for each
request that leaves the lane's gather queue, at most once per cycle. The lane
counts up to 15 credits.

Without contention, with ``gq_valid`` high in cycle 0, the request enters the
gather queue at edge 1, all its words are granted at edge 2, ``gq_credit`` is
high in cycle 2 and the returned words are on ``gr_*`` in cycle 4. The lane
registers them at edge 5. The lane can then send one request per cycle as
long as Q is at least 4.

Gather return
-------------

``gr_valid[3j+k]`` is 1 in the cycle in which word ``3j+k`` of the lane's
oldest outstanding request is on ``gr_data[32*(3j+k) +: 32]``. A word granted
at edge ``G`` is on the port in cycle ``G+2``. Words of one request can arrive
over several cycles, each exactly once. ``gr_last`` is 1 in the cycle in which
the last words of a request arrive, those words included. A cycle never holds
words of more than one request, and requests return in the order they were
sent. There is no backpressure on the return.

Mesh access
-----------

The top raises ``cfg_valid`` with ``cfg_write``, ``cfg_node`` and
``cfg_wdata`` and holds them until the lane pulses ``cfg_done`` for one cycle.
On a read, ``cfg_rdata`` is valid in that cycle. A write changes only the
32-bit half ``cfg_node[0]`` of SRAM word ``cfg_node >> 1``. The top lowers
``cfg_valid`` after it has seen ``cfg_done``, which at the lane's pins can be
up to two cycles after the pulse because of the registers on both sides. The
lane starts a new access only after it has seen ``cfg_valid`` low since its
last ``cfg_done``.

The lane's own mesh reads have priority. An access takes the next cycle in
which the lane does not read the mesh itself.

Line start and status
---------------------

``ln_start`` is a one-cycle pulse with ``ln_line`` and ``ln_frame`` valid in
that cycle. The lane starts the line only if ``cfg_enable`` is 1 in the same
cycle and it is not on a line. A lane is on a line from the cycle after an
accepted ``ln_start`` until the cycle before its ``ln_done``. A ``ln_start``
while ``cfg_enable`` is 0 or while the lane is on a line is ignored and gives
no ``ln_done``. The top sends neither, and a line that has started always runs
to its end.

``ln_done`` is a one-cycle pulse in the cycle after the line's last pixel
transfers (see `Pixels`_). A ``ln_start`` in the same cycle as ``ln_done`` is
accepted. For example, if the last pixel transfers in cycle ``m``,
``ln_done`` is 1 in cycle ``m+1``, and a ``ln_start`` in cycle ``m`` is
ignored while one in cycle ``m+1`` starts the next line.

``ln_wr_frame``, ``ln_wr_rows``, ``ln_wr_last_rows`` and ``ln_wr_open``
are levels registered at the top, one set for each lane pair. They may change in any cycle, and the lane uses them as given in
the specification's release rule. The lane releases a request when all its
rows are released. It checks the overrun condition on the request's rows when
the request's ``gr_last`` comes, against the levels that were on its pins two
cycles before that ``gr_last``. The top registers these levels one cycle after
the writer state they describe, and the banks read a request's last words
three cycles before its ``gr_last``, so the check describes the cycle of the
read however long the request waited for its banks. ``ln_overrun`` is then a
one-cycle pulse two cycles after the ``gr_last``, once per request however
many of its rows meet the condition. The top sets STATUS.OVERRUN on any
pulse.

Pixels
------

``px_valid`` and ``px_data`` come from lane registers. ``px_ready`` comes from
a top register and goes into a lane register, so the lane acts on the value of
the cycle before. A pixel transfers in cycle ``m`` when ``px_valid`` is 1 in
cycle ``m`` and ``px_ready`` was 1 in cycle ``m-1``. Until then ``px_valid``
and ``px_data`` hold. The top keeps ``px_ready`` at 1 only while its buffer has
room for every pixel that can still transfer before the lane sees the ready
fall. A lane's pixels come in order of ``n``, 600 a line in a far lane and 200
in a near lane.

Resets at the ports
===================

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. A domain's registers leave reset just after
the second edge of its clock after its reset pin rises, or the third when the
pin rises within a setup time of an edge. Inputs sampled at that edge or
earlier are ignored, so the first input taken is the one sampled at the next
edge. Each reset, alone or together with the other, must last at least the
minimum length derived in the specification (Clocks and resets, Minimum reset
length).

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - port
     - ``rst_n``
     - ``mcu_rst_n``
   * - ``vin_*``
     - dropped during reset. After it, the writer starts at the next
       ``vin_sof`` taken.
     - no effect
   * - ``vout_*``
     - ``vout_valid`` falls at once and stays 0 until the next output frame,
       which needs ENABLE set again. ``vout_ready`` is ignored.
     - no effect
   * - ``reg_ack``, ``reg_rdata``
     - an access that the core completed just before the reset can still be
       acknowledged: ``reg_ack`` may rise at the first or second ``mcu_clk``
       edge after ``rst_n`` falls, with ``reg_rdata`` of that access, because
       the acknowledge synchronizer already holds it. At the third edge (the
       fourth if ``rst_n`` falls within a setup time of an edge) ``reg_ack``
       falls, whether it rose in this window or was high before, and it stays
       0 until the core has left reset. No other access is acknowledged
       during reset.
     - ``reg_ack`` falls at once
   * - ``reg_req``
     - a request that is high when the core leaves reset is executed in full
       and acknowledged, even if it had been done before the reset
     - ignored during reset. A request high after it is served normally.
   * - registers
     - CTRL, STATUS, WRITER and the performance counter registers reset to
       0, mesh contents undefined
     - unchanged
   * - an access in progress
     - abandoned. A mesh write may be left in one lane only, and the meshes
       are reloaded anyway.
     - finishes in the core in every addressed lane. Only its acknowledge is
       dropped. The next request waits until it is done.

A register access in the first cycle after a reset ends is served like any
other. After ``mcu_rst_n`` a ``reg_req`` raised in the first ``mcu_clk``
cycle, before the MCU side has left reset, is seen when it does, because the
request is a level. After ``rst_n`` the request waits until the core has left
reset. In both cases it is executed exactly once (except for the repeat
described above) and acknowledged.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - mesh write by the register port while a lane reads the mesh
     - the lane's read goes first and sees the old node. The access waits for
       the next cycle in which the lane does not read. Every output frame whose
       ``vin_sof`` is taken after the write's ``reg_ack`` rises uses the new
       node. A frame in progress may use the old or the new node for any
       pixel.
   * - mesh read by the register port while a lane reads the mesh
     - as for a write. The read returns the node as last written.
   * - far mesh write, lanes 0 and 1
     - written in both lanes, each at its own next free cycle. The
       acknowledge waits for both.
   * - source write (port A) and gather read (port B) on one bank address in
       one cycle
     - happens only in an overrun, which sets STATUS.OVERRUN. The read data is
       undefined, and so are the pixels computed from it. The output frame
       keeps its size and markers.
   * - two lanes on one bank and one address in one cycle
     - merged into one read, whose data goes to both lanes. Neither waits.
   * - two lanes on one bank and different addresses in one cycle
     - far first in the frozen design: the lower lane number is granted, and
       the other word waits for a later cycle. Other words of the waiting
       request that name free banks are granted meanwhile. With the late
       change, a head that has waited four cycles (aged) wins its bank over
       every head that is not aged, the oldest aged head first and heads
       that entered at the same edge in lane order, so lane 0 can wait
       behind an aged near head (specification, The late change).
   * - two near lanes with a pixel for the line buffer in one cycle
     - lane 2 writes first, and lane 3's pixel waits a cycle.
   * - near line buffer written and read in one cycle
     - never the same buffer. The near lanes fill one buffer while the merge
       reads the other, and a buffer is written again only after the merge has
       read all 400 pixels of it.
   * - STATUS write of 1 and a hardware set of the same bit in one cycle
     - the bit stays set.
   * - PERF_CTRL.START and a count or a ``ln_start`` in one cycle
     - START wins (see `Performance counters`_).
   * - register access in the first cycle after a reset ends
     - served once and acknowledged (see `Resets at the ports`_).
   * - ``vin_sof`` in the first cycle after ``rst_n`` ends
     - dropped while the core is still in reset, and the writer waits for the
       next ``vin_sof``.
   * - ``vin_sof`` before the last lines of the previous frame are gathered
     - the remaining lines of the previous frame read all rows at once and
       flag rows overwritten or never written as OVERRUN, however many
       ``vin_sof`` come before they are gathered. A row that the
       ``vin_sof`` cut has rewritten the slot of the row ten above it. The previous output
       frame then completes with its markers.
