====================================
Arboga-WRP image warp subsystem
====================================

Arboga-WRP is the image warp subsystem of a head-up display controller, built
in IHP SG13G2 for a 128 MHz core clock. The display is one 1600 x 600 panel at
60 Hz that shows two focal planes. Output columns 0 to 1199 are the far plane
(road overlay) and columns 1200 to 1599 the near plane (cluster). A renderer
streams one RGB565 frame into a ring of ten source lines held in 16 two-port
banks. Four warp lanes read that ring through a gather arbiter, and each lane
computes one output pixel at a time from a 4 x 4 source footprint, at a source
position that it interpolates from its plane's inverse mesh. An output merge
sends the warped 1600 x 600 frame to the panel timing controller as RGB888. An
MCU loads the meshes and the controls through a register port on its own
clock.

The lane is a hardened partition, ``wrp_lane``, placed four times
(``u_lane0`` to ``u_lane3``). Everything else belongs to the top level,
``wrp_top``. Lanes 0 and 1 compute the far plane's even and odd columns, lanes
2 and 3 the near plane's. Which lane a copy is comes only from its tied
``lane_id`` input. The ports, the handshakes and the register map are given in
doc/interface.rst, and the bit-exact behaviour in the reference model
(model/wrp_model.py).

Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - unit
     - level
     - job
   * - source writer
     - top
     - packs the video input into words and writes port A of the 16 banks
   * - gather ports and arbiter
     - top
     - queue each lane's requests and grant one read per bank and cycle on port B
   * - return crossbar
     - top
     - registers each bank's read data and routes it back to the lanes
   * - warp lane (4)
     - ``wrp_lane``
     - mesh store, position interpolation, footprint requests, bicubic filter
   * - output merge
     - top
     - far FIFOs, near line buffers, the output stream and its markers
   * - line sequencer
     - top
     - starts each output line in the lanes, tagged with its source frame
   * - register port
     - top
     - MCU handshake, clock crossing, control and status registers, mesh access

The video data flows west to east. The writer takes one pixel per cycle at
most and never stalls, because the renderer cannot. The lanes read the source
through the gather path, filter, and hand their pixels to the merge, which
sends one pixel per cycle while ``vout_ready`` is high.

Memories
--------

Every macro sits behind a wrapper in rtl/common. The ``*_DLY`` inputs are tied
high and the BIST inputs are held inactive, as the macro datasheet asks.

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - size (um)
     - area (mm2)
   * - source banks
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 16
     - 685.49 x 219.77
     - 2.410
   * - near line buffers
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 2
     - 685.49 x 219.77
     - 0.301
   * - lane meshes
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 4
     - 784.48 x 191.34
     - 0.600

Source buffer and bank map
==========================

A source pixel is RGB565, ``{R5[15:11], G6[10:5], B5[4:0]}``. The writer packs
two pixels into one 32-bit word, the even pixel in bits 15:0 and the odd pixel
in bits 31:16, so word ``w`` (0 to 799) of row ``r`` holds pixels ``2w`` and
``2w+1``. Row ``r`` lives in ring slot ``s = r mod 10``.

Word ``w`` of row ``r`` is stored in bank ``b = (w + 4*(r mod 4)) mod 16`` at
address ``a = 50*s + (w >> 4)``. Each bank then holds exactly 50 words of every
slot, 500 of its 512 words, and addresses 500 to 511 are never used. The map
rotates each row by four banks, so a run of three words falls into three
different banks, and the same run in four consecutive rows falls into twelve
different banks. One pixel's footprint therefore never meets itself in a bank.

For example, words 21 to 23 of row 13 (slot 3, ``r mod 4 = 1``) lie in banks 9,
10 and 11 at address 151. The same words of rows 14, 15 and 16 lie in banks 13
to 15, 1 to 3 and 5 to 7.

Source writer
=============

The writer takes ``vin_data`` in each cycle in which ``vin_valid`` is high.
``vin_sof`` marks the first pixel of a frame and ``vin_eol`` the last pixel of
each line. It writes a word to port A of its bank once both pixels of the word
have arrived. A row is complete when all 800 of its words are written. The
writer publishes the number of rows completed in the current frame (0 to
600) and in the previous frame, the number of open rows in each, and a frame
toggle that flips at each ``vin_sof``. An open row has been begun and not
completed. In the current frame, the row after the last ``vin_eol`` counts as
begun before its first pixel comes, because that pixel's word can reach the
bank before the lanes see a count raised by it. The previous frame counts the
rows it really began. Ten open rows take every slot, so the count stops at 10.
For example, a frame whose row 48 is padded and whose row 49 ends short
before that padding is done has 48 completed rows, and once row 51 is being
written it has 4 open rows (48 to 51). The top turns these into the levels ``ln_wr_*`` at each lane
pair's pins, as the pair's current line sees them (see `Line and frame
sequencing`_).

Nothing may stall the writer, so it limits what it writes and reports the rest
in sticky status bits:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - action
   * - long line
     - pixels after the 1600th of a line are dropped, LONG_LINE is set
   * - short line
     - ``vin_eol`` before the 1600th pixel: the row is completed by repeating
       its last word up to word 799 in free port-A cycles, SHORT_LINE is set.
       In a line of odd length, the upper half of the last word repeats the
       last pixel. If the next line also ends short, or a ``vin_sof`` comes,
       before the padding is done, the padding stops and the row never counts
       as completed.
   * - long frame
     - pixels after the 600th completed row of a frame are dropped,
       LONG_FRAME is set
   * - short frame
     - a ``vin_sof`` before 600 rows ends the frame. A row cut short by it is
       not counted as completed.
   * - overrun
     - a lane found a row it needed overwritten or never written, OVERRUN is
       set (see `Line and frame sequencing`_)

While ``rst_n`` is asserted, the writer drops its input. After a core reset it
starts at the next ``vin_sof``. Port A and port B of a bank meet on one address
only when a row overwrites a slot that a lane still reads, which is an overrun.
The macro does not resolve that case and the read data is then undefined.

Gather path
===========

Each lane sends requests for the source rows of its current pixel, R rows per
request. The sizing parameter R (``ROWS`` in rtl/wrp_pkg.sv) may be 1 or 2,
and the first synthesis set it to 1 (see `Floorplan`_). A row's part of a request
is a run of three consecutive words, which covers four texels at any
alignment. A request therefore names ``3*R`` words, each by bank and address.

Gather ports
------------

Every lane has its own gather port at the top, beside the lane's pins. The port
holds a queue of Q requests (``QUEUE_DEPTH``). Only the oldest request of each
lane, the head, takes part in arbitration, so data returns in request order.
The head keeps one pending bit per word. It stays at the head until every word
has been granted, then leaves the queue, and its credit goes back to the lane.

The lane starts with no credits, and after a core reset the port sends it Q
credits, one a cycle, so Q is set at the top alone (the lane counts up to 15).
It issues a request only when it holds a credit and a free place in its own
return buffer, so the top never needs to stall a return. The credit crosses two registered boundaries on its way back
(the top's credit register and the lane's input register), which is why Q must
be at least 4 for a lane to issue one request per cycle: a request entered at
edge 1 is granted at edge 2 at the earliest, the credit reaches the lane at
edge 3, and the lane's next request with it enters at edge 5. Each register
stage later added on the request or credit path adds one to Q. Q is set by the
cycle model (see `Throughput`_).

Each port stamps a request with a 12-bit count of core cycles when it enters
the queue. When the request leaves, the port reports its gather wait, the
cycles from that entry to its last grant, to the rate counters (see
doc/interface.rst, Performance counters). The late change uses the same
stamps.

Arbiter
-------

Each of the 16 banks grants one read per cycle on port B. Its candidates are
the pending head words of all four lanes that name the bank. The winner is the
lowest lane number, and within a lane the lowest word index. Every pending
head word, of any lane, that names the same bank and the same address as the
winner is granted in the same cycle, and the one read serves all of them. So
equal addresses merge and the far port (lanes 0 and 1) wins over the near port
(lanes 2 and 3). This far-first order is the frozen design's. The arbitration
and the address multiplexer fit in one cycle, and the SRAM captures the
winning address at the end of it.

The words of one request always lie in ``3*R`` different banks, because the
rows of one request are distinct and differ by less than four. Two rows of one
request therefore never compete, and a merge always joins different lanes.

Round trip and return crossbar
------------------------------

Each bank's read data is registered beside its DOUT pins. The crossbar selects
each lane's ``3*R`` words from the 16 bank registers into a return register
beside the lane's pins, and the lane registers them again. Without contention
a request makes the round trip in five cycles, and the requirement allows
seven:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - stage
   * - 0
     - lane request register (in the lane)
   * - 1
     - gather port entry (top, beside the lane's pins)
   * - 2
     - arbitration and address mux, captured by the SRAM
   * - 3
     - bank read register, at the bank's DOUT pins
   * - 4
     - crossbar select, return register beside the lane's pins
   * - 5
     - texels registered in the lane

The two spare cycles are kept for wire pipelining on the request and return
paths, should placement show the need. The return crossbar carries
``4 * 3R * 32`` data bits, 384 at R=1 and 768 at R=2, plus one valid bit per
word and a last flag per lane. Words of one request may return over several
cycles, in request order. A lane reserves a place in its return buffer when it
decides to issue a request and frees it when its filter takes the request's
words. Uncontended, a place is held for seven cycles (the decision, the
five-cycle round trip and the filter's take), so an unblocked lane needs seven
places and would reach only 6/7 of its rate with six. The lane has ten, which
keeps its full rate over the seven-cycle round trip that the requirement
allows.

Warp lane
=========

A lane holds its plane's mesh in one single-port 512 x 64 SRAM, two 32-bit
nodes per word. Node ``(i, j)`` sits at plane-local output pixel
``(32i, 32j)``. The far mesh has 39 x 20 nodes (390 words) and the near mesh
14 x 20 (140 words). Node ``n = j*NX + i`` (``NX`` is 39 or 14) is stored in
word ``n >> 1``, in bits 31:0 for even ``n`` and bits 63:32 for odd ``n``. A
node word is ``{v[15:0], u[15:0]}``. Both coordinates are unsigned with 5
fraction bits (the 32 filter phases) and an offset of 256.0, so the stored
value is ``(coordinate + 256.0) * 32``. A node can lie from -256.0 to 1791.97,
which lets a mesh reach past the source's left and top edges.

A plane-local column is ``x`` (the output column, less 1200 for the near
plane). The lane with ``lane_id[0] = p`` computes the columns ``x = 2n + p`` of
every output line ``y``, in order of ``n``, 600 pixels a line in a far lane and
200 in a near lane. For each pixel it does the following steps, all exact
integer arithmetic:

#. Cell and weights: ``i = x >> 5``, ``fx = x & 31``, ``j = y >> 5``,
   ``fy = y & 31``. Nodes ``i+1`` and ``j+1`` always exist.
#. Bilinear interpolation of each coordinate:
   ``S = (32-fx)(32-fy) P(i,j) + fx(32-fy) P(i+1,j) + (32-fx)fy P(i,j+1) + fx fy P(i+1,j+1)``
   and ``pos = (S + 512) >> 10``.
#. Offset removal and clamp to the source frame:
   ``us = pos_u - 8192`` clamped to 0 to 51199 (1599.97),
   ``vs = pos_v - 8192`` clamped to 0 to 19199 (599.97).
#. Integer part and phase: ``ui = us >> 5``, ``pu = us & 31``,
   ``vi = vs >> 5``, ``pv = vs & 31``.
#. Footprint: columns ``c_k = clamp(ui - 1 + k, 0, 1599)`` and rows
   ``r_k = clamp(vi - 1 + k, 0, 599)`` for ``k = 0..3``, so edge pixels repeat
   and no word outside a written row is read.
#. Requests: start word ``ws = min(c_0 >> 1, 797)``, and each row's run is
   words ``ws`` to ``ws + 2``. The lane requests each distinct row among
   ``r_0..r_3`` once, R rows per request, lowest row first.
#. Texels: texel ``k`` of a row is pixel ``c_k``, from word ``c_k >> 1``,
   half ``c_k[0]``, widened to 8 bits per channel as
   ``{R5, R5[4:2]}``, ``{G6, G6[5:4]}``, ``{B5, B5[4:2]}``.
#. Horizontal filter per row ``k`` and channel:
   ``H = sum C_(m-1)(pu) * T_m`` over ``m = 0..3``, ``h = (H + 64) >>> 7``.
#. Vertical filter per channel:
   ``V = sum C_(k-1)(pv) * h_k``, ``out = (V + 64) >>> 7`` clamped to 0 to 255.
#. Pixel: ``{R[23:16], G[15:8], B[7:0]}``.

The shifts ``>>>`` are arithmetic, so they round half up. The lane pipelines
its requests ahead of the filter, with enough credits to hide the round trip.
With an identity mesh (node ``(i, j)`` at ``u = 32i``, ``v = 32j``) every
phase is zero and each output pixel is its source pixel widened to RGB888.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - range used
   * - node ``u``, ``v``
     - unsigned 16 bits, 5 fraction bits, offset 256.0
     - 0 to 65535
   * - ``S``
     - unsigned 26 bits
     - 0 to 67,107,840
   * - ``pos``
     - unsigned 16 bits, 5 fraction bits, offset kept
     - 0 to 65535
   * - ``us``, ``vs``
     - unsigned 16 and 15 bits after the clamp
     - 0 to 51199, 0 to 19199
   * - texel ``T``
     - unsigned 8 bits per channel
     - 0 to 255
   * - coefficient ``C``
     - signed 9 bits, 7 fraction bits
     - -9 to 128
   * - ``H``
     - signed 17 bits
     - -4080 to 36720
   * - ``h``
     - signed 11 bits, no clamp
     - -32 to 287
   * - ``V``
     - signed 17 bits
     - -9200 to 41840
   * - ``out``
     - unsigned 8 bits after the clamp
     - 0 to 255

Coefficient tables
------------------

Both filters use the same 32-phase Catmull-Rom table (``a = -0.5``), held as
constants. For phase ``p`` and ``t = p/32``, ``C_-1``, ``C_1`` and ``C_2`` are
128 times the kernel weights, rounded half away from zero, and
``C_0 = 128 - C_-1 - C_1 - C_2`` so that every phase sums to exactly 128. Tap
``k`` (0 to 3) uses ``C_(k-1)``. The weights are
``w_-1 = (-t^3 + 2t^2 - t)/2``, ``w_0 = (3t^3 - 5t^2 + 2)/2``,
``w_1 = (-3t^3 + 4t^2 + t)/2`` and ``w_2 = (t^3 - t^2)/2``. The table is
printed by ``python3 model/wrp_model.py --coefficients``.

.. list-table::
   :header-rows: 1

   * - p
     - ``C_-1``
     - ``C_0``
     - ``C_1``
     - ``C_2``
     - p
     - ``C_-1``
     - ``C_0``
     - ``C_1``
     - ``C_2``
   * - 0
     - 0
     - 128
     - 0
     - 0
     - 16
     - -8
     - 72
     - 72
     - -8
   * - 1
     - -2
     - 128
     - 2
     - 0
     - 17
     - -7
     - 66
     - 77
     - -8
   * - 2
     - -4
     - 127
     - 5
     - 0
     - 18
     - -7
     - 61
     - 83
     - -9
   * - 3
     - -5
     - 126
     - 8
     - -1
     - 19
     - -6
     - 55
     - 88
     - -9
   * - 4
     - -6
     - 123
     - 12
     - -1
     - 20
     - -6
     - 50
     - 93
     - -9
   * - 5
     - -7
     - 120
     - 16
     - -1
     - 21
     - -5
     - 44
     - 98
     - -9
   * - 6
     - -8
     - 118
     - 20
     - -2
     - 22
     - -4
     - 38
     - 103
     - -9
   * - 7
     - -9
     - 115
     - 24
     - -2
     - 23
     - -4
     - 34
     - 107
     - -9
   * - 8
     - -9
     - 111
     - 29
     - -3
     - 24
     - -3
     - 29
     - 111
     - -9
   * - 9
     - -9
     - 107
     - 34
     - -4
     - 25
     - -2
     - 24
     - 115
     - -9
   * - 10
     - -9
     - 102
     - 39
     - -4
     - 26
     - -2
     - 20
     - 118
     - -8
   * - 11
     - -9
     - 98
     - 44
     - -5
     - 27
     - -1
     - 15
     - 121
     - -7
   * - 12
     - -9
     - 93
     - 50
     - -6
     - 28
     - -1
     - 12
     - 123
     - -6
   * - 13
     - -9
     - 88
     - 55
     - -6
     - 29
     - -1
     - 9
     - 125
     - -5
   * - 14
     - -9
     - 83
     - 61
     - -7
     - 30
     - 0
     - 5
     - 127
     - -4
   * - 15
     - -8
     - 77
     - 66
     - -7
     - 31
     - 0
     - 2
     - 128
     - -2

Note that the table is not mirror-symmetric (phase 10 has ``C_1 = 39`` and
phase 22 has ``C_0 = 38``), because ``C_0`` absorbs the rounding. The RTL's
constants must match this table exactly.

Mesh access
-----------

The register port reaches a lane's mesh through the ``cfg_`` port. A far mesh
write goes to lanes 0 and 1, a near mesh write to lanes 2 and 3, and mesh reads
come from lanes 0 and 2. A lane gives its own mesh reads priority, and a
register access takes the next free SRAM cycle. A write uses the macro's bit
mask to change one 32-bit half of a word.

Output merge
============

Each far lane writes its own FIFO of eight pixels. The near lanes fill one of
two line buffers (two-port 512 x 32, RGB888 in bits 23:0) with their next line
while the merge reads the other. Near lane ``p``'s pixel ``n`` goes to word
``2n + p``. The two near lanes share the buffer's one write port, and lane 2
goes first when both have a pixel. The buffers swap at each line.

The merge sends output line ``y`` in column order. Columns 0 to 1199 come from
the far FIFOs, alternately lane 0 and lane 1. Columns 1200 to 1599 come from
the line buffer, once the near line is complete. ``vout_sof`` marks column 0 of
line 0 and ``vout_eol`` column 1599 of every line. While ``vout_ready`` is
high, the merge sends one pixel per cycle whenever the next one is available.

A lane's pixel port is registered on both sides, so ``px_ready`` reaches the
lane one cycle late. The top therefore raises ``px_ready`` only while its
buffer has room for every pixel that may still arrive before the lane sees the
ready fall.

Register port
=============

The register port runs on ``mcu_clk`` with a four-phase request and
acknowledge. The MCU raises ``reg_req`` with the address, direction and write
data held stable. The subsystem raises ``reg_ack`` once the access is done in
the core domain, with ``reg_rdata`` on a read. ``reg_req`` then falls, and then
``reg_ack``. The protocol and the register map are in doc/interface.rst.

The request and the completion cross between the clocks through two-flop
synchronizers (``wrp_sync``). The address, direction and data cross as
qualified signals that the handshake holds stable. The core acts on the level
of the synchronized request. It takes the address and data in the cycle in
which it first sees the request high, and the registers that hold them carry
no reset. A register in the core domain (CTRL, STATUS, WRITER, ID) is read or
written there. A mesh access goes to the lanes, and the core acknowledges it
when every addressed lane has reported ``cfg_done``.

Line and frame sequencing
=========================

The line sequencer starts each output line in the lanes with ``ln_start``,
``ln_line`` and the frame toggle ``ln_frame`` of the source frame that the
line reads. The sequencer notes each ``vin_sof`` that the writer takes while
CTRL.ENABLE is 1, and drops the note while ENABLE is 0 and when it starts a
frame. It starts an output frame once the note is set and no frame is running,
tagged with the writer's toggle at that point, so the frame reads the input
frame of the latest ``vin_sof`` however many have come. The far lanes start
line ``y+1`` once both have finished line ``y`` (``ln_done``). The near lanes
run one line ahead, and start line ``y+1`` as soon as the other line buffer is
free. An output frame, the near lanes' early first line included, never starts
before the writer has seen that frame's ``vin_sof``.

For each lane pair the top counts the ``vin_sof`` that come after the frame of
the pair's current line, up to two, and drives the pair's pins from that count:

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - pin
     - no ``vin_sof`` since
     - one or more
   * - ``ln_wr_frame``
     - the line's tag
     - the other value
   * - ``ln_wr_rows``
     - rows completed in the writer's current frame
     - rows begun in the writer's current frame, raised after two or more to
       ``t`` when a frame between the line's and the current one began ``t``
       rows (at most 10) and ``t`` is higher
   * - ``ln_wr_last_rows``
     - not used
     - rows completed in the line's frame
   * - ``ln_wr_open``
     - open rows of the writer's current frame
     - open rows of the line's frame

When the pair starts line 0 of an output frame, the count takes the
``vin_sof`` that have come since the sequencer started that frame.
For example, a line of frame 0 that reads rows 20 to 23 (slots 0 to 3), after
a ``vin_sof`` that ended frame 0 at 30 rows and a second one after six rows of
frame 1, sees ``ln_wr_rows`` of at least 6 and is flagged, because frame 1 has
written slots 0 to 5.

A lane releases the request for row ``r`` of a line tagged ``f`` as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - writer state
     - release
     - overrun flagged when
   * - ``f == ln_wr_frame``
     - when ``r < ln_wr_rows``
     - ``r + 10 < ln_wr_rows + ln_wr_open`` (slot rewritten or being
       rewritten)
   * - ``f != ln_wr_frame``
     - at once
     - ``r >= ln_wr_last_rows`` (never written), or
       ``r + 10 < ln_wr_last_rows + ln_wr_open`` (overwritten in that frame,
       by a row that it completed or began), or ``(r mod 10) < ln_wr_rows``
       (slot taken by a later frame)

An ``ln_wr_frame`` that differs from the line's tag means that the writer has
passed the line's frame, which has ended. Every row of that frame is then available,
and the lane goes on at once rather than wait for rows that will never come.
A row that was overwritten or never written is still read, and the lane pulses
``ln_overrun``, which sets STATUS.OVERRUN. The pixels computed from such a row
are undefined, but the output frame keeps its size and its markers. This is
how a ``vin_sof`` that arrives before the last lines of a frame are gathered,
or a frame of fewer than 600 rows, is handled.

With an identity mesh, the last line of a frame needs rows 598 and 599, in
slots 8 and 9, so the writer may complete eight rows of the next frame before
that line is flagged.

Both overrun rules count every row that the writer has begun, not only the
completed ones, while release waits for completed rows. This covers the short
lines of the malformed input. For example, with row 48 padded, row 49 ending
short before that padding is done, and rows 50 and 51 full, the writer counts
48 completed rows for the rest of the frame. A line that reads rows 39 to 42 is released
and is flagged, because rows 49 to 51 have rewritten the slots of rows 39 to
41. While a short row ``k`` is still being padded and row ``k + 1`` is
written, row ``k - 9`` is flagged in the same way.

A lane decides release when it issues a request, but checks the overrun
rule only when the request's last words come back, on the counts that
describe the cycle in which the banks read them. A request that waits for its
banks is therefore judged at its read. A row counts as begun from the cycle
after the writer takes the previous row's ``vin_eol``, and a frame from the
cycle after the writer takes its ``vin_sof``. Every read that can meet a newer
word at its bank address, in the same cycle or later, is then flagged, and a
read up to two cycles before the newer word is written can be flagged too.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 7.81 ns (128 MHz)
     - writer, gather path, lanes, merge, sequencer, core half of the register port
   * - ``mcu_clk``
     - 20.83 ns (48 MHz), asynchronous to ``clk``
     - MCU half of the register port

The two clocks may have any ratio, each at or below its nominal frequency. The
acknowledge bounds of the register port hold at the nominal periods.

The resets ``rst_n`` (core) and ``mcu_rst_n`` (MCU) are active low. Each is
asserted asynchronously and released through a two-stage reset synchronizer
(``wrp_reset_sync``) in its own domain, which ``scan_mode`` bypasses. Each
reset is also brought into the other domain through a synchronizer and acts
there as a synchronous clear of that domain's half of the register handshake.
Control registers have an asynchronous reset. Wide datapath registers have
none, and their valid bits are reset instead.

Reset of one domain alone
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - effect on
     - ``rst_n`` alone
     - ``mcu_rst_n`` alone
   * - core logic
     - cleared at once: writer, gather ports, lanes, merge, sequencer, CTRL
       (ENABLE = 0), STATUS. Input pixels are dropped.
     - not reset. The core's handshake state is cleared by the synchronized
       clear. An access the core has taken finishes in every addressed lane,
       and only its acknowledge is dropped.
   * - MCU logic
     - MCU-side handshake cleared by the synchronized clear, which arrives
       at the third ``mcu_clk`` edge. An access that the core completed just
       before the reset can still be acknowledged at the first or second edge,
       and that acknowledge falls at the third.
     - cleared at once, ``reg_ack`` low
   * - meshes
     - contents may be disturbed (see below)
     - kept
   * - a ``reg_req`` held high
     - taken as a new request when the core leaves reset, executed in full and
       acknowledged
     - ignored until the MCU side leaves reset, then served normally

Four cases are settled as follows.

* A ``vin_sof`` that arrives before the last lines of a frame have been
  gathered ends that frame for its lines, however many ``vin_sof`` follow. A
  line of the old frame then sees an ``ln_wr_frame`` that differs from its
  tag, treats all rows as available and flags overwritten or missing rows as
  OVERRUN (see `Line and frame sequencing`_).
* A ``reg_req`` still high when a core reset ends is a new request. It is
  executed in full and acknowledged. If the core had already done it before
  the reset, a write is simply repeated, which is harmless for every register
  (a STATUS write only clears bits again) and every mesh node.
* An MCU reset reaches the core as a synchronized synchronous clear. An access
  that the core has already taken finishes in both lanes of its plane, so no
  mesh is left half written, and only its acknowledge is dropped. The next
  request after the reset waits until that access is done.
* ``rst_n`` clears CTRL.ENABLE. An asynchronous core reset can cut a mesh
  SRAM access short, so the mesh contents are not trusted after it. Software
  must reload both meshes before it sets ENABLE again.

Minimum reset length
--------------------

A reset must last long enough for the other domain to see it and clear its
half of the handshake. The count, in edges of the other domain's clock, is:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - edges
   * - sampling the asynchronous assertion
     - 1
   * - two-stage synchronizer into the other domain
     - 2
   * - clear held while the request or acknowledge, already cleared at its
       source, passes the two-stage synchronizer and the port register behind it
     - 3
   * - late resolution of each of the two synchronizers
     - 2
   * - total
     - 8

In its own domain the reset acts at once, and eight edges also cover the
two-stage release. We state the rule the same way for both resets, so it
holds whichever clock is slower: each reset is asserted for at least 8 cycles
of ``clk`` and 8 cycles of ``mcu_clk``, which is ``8 * 20.83 ns = 166.7 ns``
at the nominal clocks. Both resets may be asserted together, in any order and
overlap, and the same length applies to each.

Scan and clock gating
=====================

Every register is a scan flop. In ``shift`` mode both clock ports carry the
50 ns (20 MHz) shift clock, ``scan_en`` and ``scan_mode`` are 1, and no chain
mixes the two clocks. The reset synchronizers pass the reset pin straight
through while ``scan_mode`` is 1, so that every reset is controllable. No chain
ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - scan ports
     - chains
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - the lanes' chains, two per lane (lane ``k`` on bits ``2k`` and ``2k+1``)
   * - ``scan_in[14:8]``, ``scan_out[14:8]``
     - the top's ``clk`` registers, seven chains
   * - ``scan_in[15]``, ``scan_out[15]``
     - the top's ``mcu_clk`` registers

Clock gates are the kit's test-enabled gate (``sg13g2_slgcp_1``) through
``wrp_clock_gate``, with the test enable driven by ``scan_en``, so every gated
register shifts. They are used for wide registers that load rarely.

Throughput
==========

An unblocked lane returns a pixel every ``4/R`` cycles, because each pixel
needs four rows and the lane gathers R rows a cycle. The panel needs 1600
pixels per 3387-cycle line. A far lane computes 600 pixels of each line and a
near lane 200. The merge reads the far pixels at up to one per cycle and the
near line from its buffer at one per cycle, so a line takes about
``600 * 4/R`` cycles of far work plus 400 cycles of near pixels: 2800 cycles at
R=1 with no contention.

The requirement is met when, on the worst legal mesh with both planes
running, every lane sustains at least 85% of one pixel per 4 cycles, measured
over four output lines after the source ring fills. A mesh is legal when, on
every output line, the footprint rows of all 1600 pixels of the line, far and
near plane together and after clamping, lie within six consecutive source rows.
A lane's rate is its pixels divided by the cycles in which it had work and room
for its result.

At R=2 a lane needs only 43% of its peak to meet this, but at R=1 it needs
85%, which far-first arbitration may not leave. The gather cycle model
(model/gather_cycle_model.py) therefore simulates the four gather ports, the
16 banks, the arbiter, the lanes and the merge cycle by cycle, and a family
search over hostile legal meshes finds the worst one.

Measuring it
------------

The testbench's workload run puts both planes on the worst legal mesh (the
reference case ``worst`` in tests/cases/, which the model writes), lets the
source run ahead as in normal use and checks every pixel. A near lane finishes
its line about 1200 cycles before the merge reads it, so its rate never shows
at the pixel ports. The top therefore counts each lane's rate at its pins
(doc/interface.rst, Performance counters): the pixels it sends and the cycles
in which it is on a line and not holding a request for the writer's rows
(``ln_hold``). A cycle in which its finished pixel waits for the top is left out
only when the lane sends no request in it either, because a lane that still
sends fills its own pipeline. A pixel takes one request for each R of its
distinct footprint rows, four at R=1 away from the top and bottom edges, so the
rate can read over 100% at R=2 and on rows whose footprints clamp at an edge.
This is the model's definition, which takes all source rows as available, so a source that runs at
the panel's own line rate does not lower the figure (DR-18). The workload run
reads the counters over the register port after output lines 6 to 9 and prints
``FIGURE worst_lane_rate_pct`` (the lowest lane) and ``FIGURE max_gather_wait``
(the longest gather wait of any port), with ``FIGURE worst_line_cycles``. It
fails over 3387 cycles. Under 85% it says so but does not fail, because the
sign-off goal on ``worst_lane_rate_pct`` judges that figure, and a failing
workload run would also stop every check that needs a passing testbench. The gather probe
(tests/wrp_probe_tb.sv) runs the same workload and measures every lane and
every wait at the lanes' pins, and must agree with the counters and the model
within two points. The testbench README gives the commands.

Cycle model
-----------

The model follows the gather path of this specification: Q queue places and Q
credits per lane, sent by the top one a cycle after reset and back over two
registered boundaries, head-only arbitration with per-word pending bits, merging of equal addresses, one grant
per bank and cycle, and the five-cycle round trip. Each lane requests its
pixels' distinct footprint rows, R per request, from the reference model's
footprint, issues at most one request per cycle, and has ten return places.
Its filter takes one request per cycle. A pixel enters the lane's pixel queue
six cycles after its last request's words reach the lane, then its output
register, and leaves when the top's ``px_ready`` was high in the cycle before.
A far buffer keeps ``px_ready`` high only while its eight entries can hold the
pixels that may still arrive. A pixel's first request needs one of the pixel
queue's 4R + 2 places, which comes back when the pixel leaves, so a far lane
held at the merge stops issuing after six pixels at R=1. The merge reads one far pixel per cycle and then the complete
near line from its buffer, whose read keeps four words in flight, so the 400
near words take 499 cycles. ``vout_ready`` is held at 1. The line sequencing is
the RTL's: the near plane leads, a plane's lanes get ``ln_start`` three cycles
after the last ``ln_done`` of their line (the near lanes also two cycles after
the read of their buffer's last word), and a lane's first request comes
23 cycles after ``ln_start`` (``--delays`` sets this start delay). A line then
takes 2863 cycles, exactly as in the RTL. All source rows are taken to be
available, as once the ring has filled. A lane's rate counts the cycles from
its ``ln_start`` to its ``ln_done``, less those in which its pixel waits for
the top and it sends no request either, over output lines 4 to 7. The line figure is the longest time between two ``vout_eol`` among
them. A gather wait runs from the request's entry into the queue to its last
grant, and is 1 without contention.

The legal family steps ``far_step`` source pixels per output pixel in the far
plane from column 0 and ``near_step`` in the near plane from ``near_shift``,
each from 0.5 to 2.0 by 0.25, with near shifts of 0 to 56 pixels by 8, so that
the near lanes' footprints drift across the far lanes' banks at other
addresses. The rows follow the output line, and every other mesh cell bows down
by 0, 1.97 or 2.97 rows in each plane, on odd or even cells in the near plane,
which keeps changing the lanes' row phase and so their banks. The near plane may
also sit one row above or below the far plane. Of the 45 row variants, 34 keep
every line of the frame within six rows across both planes, which the model
checks on all 600 lines. That gives 13,328 meshes.

The worst legal mesh for R=1 under far-first steps 0.5 source pixel per output
pixel in the far plane, with a bow of 2.97 rows on every odd mesh cell, so the
far lanes span six rows and change row phase every 32 pixels. The near plane
steps 1.0 from source column 32 and does not bow, so the near lanes, one line ahead,
read four rows inside the far lanes' six and cross the far lanes' banks at
other addresses. Results on it, from ``python3 model/gather_cycle_model.py
--queue 4 5 6 --aged-order oldest`` (rates in percent of one pixel per 4
cycles, line and wait in cycles), with the late change's rule as ``aged``:

= ========= = ===== ===== ===== ===== ===== ==== ====
R rule      Q lane0 lane1 lane2 lane3 worst line wait
= ========= = ===== ===== ===== ===== ===== ==== ====
1 far-first 4  98.5  98.4  50.7  50.4  50.4 2863    6
1 far-first 5  98.5  98.4  50.7  50.4  50.4 2863    8
1 far-first 6  98.5  98.4  50.7  50.4  50.4 2863   10
1 aged      4  98.5  98.4  91.7  91.3  91.3 2865    5
1 aged      5  98.3  98.2  90.4  90.0  90.0 2870    5
1 aged      6  98.3  98.2  92.1  92.1  92.1 2870    5
2 far-first 4 194.6 194.6  96.9  96.4  96.4 1699    8
2 far-first 6 194.6 194.6  96.9  96.4  96.4 1699   12
2 aged      4 150.4 142.5 105.0 104.7 104.7 2284    6
2 aged      6 182.1 182.6 144.7 144.1 144.1 1791    6
= ========= = ===== ===== ===== ===== ===== ==== ====

Queue depth and the line phase
------------------------------

Far-first rates do not depend on Q, but the aged rule's depend on Q and on
the phase at which each plane's lines start. On one family mesh the aged rule
gave 66.3% at Q = 4 with the model's earlier 10-cycle line start and 84.5%
with a 23-cycle start, so the family was searched again with the RTL's
sequencing and the start delay as one more dimension (run 012). A coarse pass
ran all 13,328 meshes at Q = 6 and 7 with delays of 10, 23 and 50 cycles, and
a fine pass the 216 worst of them at Q = 4 to 7, delays of 10 to 80 cycles and
both orders among aged heads (lowest lane rate in percent, longest wait in
cycles, over every delay):

=== ============ ============
Q   lane order   oldest first
=== ============ ============
4   66.1, 6      66.1, 6
5   70.5, 8      71.7, 6
6   74.6, 12     77.0, 8
7   70.2, 21     76.2, 10
=== ============ ============

Q = 4 and 5 ran on the fine pass's meshes only, where they already miss. The
two orders differ, so the oldest aged head wins, with ties in lane order. No
depth up to 7 holds every lane at 85%. Q = 6 is the best: the highest lowest
rate, 77.0% (far step 2, near step 1.25 from column 48, the near plane a row
down, bows of 2.97 and 1.97 rows, at a 50-cycle start), with every wait within
8 cycles, and the frozen design takes it. A deeper queue lets more heads age
together, and the rate falls again at Q = 7. At the RTL's own 23-cycle start
the lowest rate is 79.5%, on the mesh that the reference case ``aged_worst``
holds (far step 1.75, near step 2.0 from column 24, the near plane a row down,
and the same bows, 2.97 rows in the far plane and 1.97 rows in the near plane,
both on odd mesh cells), since the testbench cannot move the line start. Under
far-first at Q = 6 (start delay 23) the lowest rate over the family is
50.4%, on meshes like the worst legal one, and the longest wait 24 cycles.

These searches ran before the model had the lanes' pixel queue limit (see
the cycle model above). With it, the three worst meshes of run 012 at Q = 6,
oldest first, give 76.8% and 6 cycles (50-cycle start), 79.4% and 6 cycles
(``aged_worst``, 23-cycle start) and 81.1% and 8 cycles (10-cycle start),
against 77.0 and 7, 79.5 and 6, and 81.3 and 8 before. The family has not been
searched again.

For comparison, smooth meshes under far-first with Q = 6, from
``python3 model/gather_cycle_model.py --mesh identity --rows 1 2 --rules far-first --queue 6``
and the same with ``--mesh warp``:

======== = ===== ===== ===== ===== ==== ====
mesh     R lane0 lane1 lane2 lane3 line wait
======== = ===== ===== ===== ===== ==== ====
identity 1  98.5  98.5  95.6  95.6 2862    7
identity 2 194.6 194.6  57.0  57.0 1699   35
warp     1  98.5  98.5  94.8  93.3 2862   11
warp     2 194.6 194.6  63.2  58.4 1699   52
======== = ===== ===== ===== ===== ==== ====

RTL against the model
---------------------

The RTL runs at R=1 with far-first arbitration and Q = 6. All figures are over
output lines 6 to 9 (model: ``--first 6 --count 4``).

=========== ===== ===== ===== ===== ==== ==== ================================
mesh        lane0 lane1 lane2 lane3 line wait from
=========== ===== ===== ===== ===== ==== ==== ================================
worst legal  98.5  98.4  50.7  50.4 2863   10 model
worst legal    99    99    51    51 2863   10 RTL: probe, workload's line
worst legal    99    99    50    50 2863   10 RTL: rate counters, workload
per-plane    98.5  98.4  57.4  52.6 2863   15 model
per-plane      99    99    58    53 2863   15 RTL, ``+mesh=per_plane``
=========== ===== ===== ===== ===== ==== ==== ================================

The workload run prints ``FIGURE worst_lane_rate_pct 50``,
``FIGURE max_gather_wait 10`` and ``FIGURE worst_line_cycles 2863``, and the
probe ``FIGURE probe_worst_lane_rate_pct 51``. The counters count from each
``ln_start``, 23 cycles before a lane's first request, so they read a point
below the probe, which counts at the lanes' pins with the model's rule. With the
RTL's line sequencing in the model, the two agree request by request:
``model/compare_trace.py`` compares the RTL's grant trace
(``make sim-trace-workload``) with the model's (``--trace``), and under
far-first on the worst legal mesh every request of lines 2 to 9 waits exactly
as long in both (run 012). The frame's first lines differ, because there the
lanes wait for the source rows, which the testbench writes from the frame's
start at one pixel a cycle. The trace marks those waits, and a comparison over
lines that meet one fails.

Attempts to meet requirement 6
------------------------------

Three changes of the gather path were tried against the acceptance: every lane
at 85% or better over the whole legal family, under far-first and under the
late change's aged rule, with the aged rule's longest wait at most 8 cycles.
Each was run in the cycle model first, and the first also in RTL and layout.
The figures below come from ``python3 model/gather_cycle_model.py`` with the
options named, R=1, with the model's earlier line sequencing (lines of 2772
cycles, a 10-cycle line start) and the aged rule oldest first, as run 007
recorded them.

*Gather window (W = 2).* Each port offered its head and the head's immediate
successor, with the top restoring the return order in four return places a
lane and Q = 6. On the worst legal mesh the near lanes rose to 90.1% under
far-first and 91.8% aged (``--window 2 --queue 6``), and the RTL probe measured
90%. Given to the near ports alone (``--window near``) it gave 90.1% and 94.7%.
Over the legal family, though (``--search --window near --queue 6``), the
lowest lane is 68.3% under far-first and 83.7% under the aged rule, the
longest aged wait 7 cycles. The worst family mesh steps 2.0 in the far plane
and 1.75 in the near plane with bows of 2.97 rows, and there lane 3 gets
68.3% while lane 2 gets 84.7%: with lane 2 always ahead of lane 3, lane 2's
successor takes the banks that lane 3's head waits for. The window on all
four ports gives the same 68.3% on that mesh. The window also does not fit the
outline. On all four ports it raised the top's placed cells from 436,000 to
845,000 um2, and global routing left 68,504 gcell edges short and missed setup
by 1.80 ns. On the near ports only, the global route missed setup by only
0.06 ns, but the detailed router still had 83,743 violations after three of
its passes, against 8,690 for the first pass's layout at that point, and with
the bank numbers decoded at the banks to save wires (677,000 um2) the global
route missed setup by 2.20 ns. These runs are recorded in
runs/007-gather-window.rst.

*Heads of every lane before any successor.* With the window, all heads were
ranked ahead of all successors, still far-first. On the family's worst mesh
lane 3 rises only to 72.9% (79.5% on the next worst, from 77.1%).

*The two lanes of a port in turn.* Without a window, the two lanes of each
port took turns at first place each cycle, the far port still first
(``--order alternate``). On the worst legal mesh this gives 95.2%, but the same
rule with the other phase of the turn (``--phase 1``) gives 51.6%, the first
pass's figure, and the RTL measured 66%. The gain comes from which lane's
requests happen to fall in the favoured cycles, not from the order itself, so
the change was not taken.

*Texel reuse (the second freeze).* A lane asks for all three words of a row
on every pixel, although its request of that row for the previous pixel
fetched one or two of them already. Each gather port was given the tags and
data of its lane's last four requests: a word of an entering request that
matched a tag, even one of a request still in flight, was held, never
arbitrated, and returned from the port's history in the request's first return
cycle, and each line start cleared the tags. The RTL (commit 1d1ea73) passed the
locked testbench, with 93% for the lowest lane on the reference mesh
``worst`` and waits of 5, and a bench of its own (run 019). In the cycle model
with reuse (``--reuse``, run 018), far-first gives 75.0% over the legal family
at the RTL's line start, with waits of 18. Under the late change's rule, oldest
first, the family at that line start gives 85.8% at Q = 6 and 87.6% at Q = 7,
but its worst meshes over line starts of 10, 23 and 50 cycles give 83.2% and
84.9%, with waits of 7 and 8. So reuse meets requirement 6 under neither rule
over the family, and it costs 0.23 mm2 of cells (156 tag and 384 data
flip-flops a port, with their compares and selects). Laid out on the frozen
outline, it left the global router 44,873 to 75,649 tracks over capacity and
the detailed router 135,000 to 179,000 violations, against 8,817 and 50,820 for
the design without it, because a lane's history and its return logic exchange
about 200 bits with the crossbar in channels U and L, which already carry the
returns and requests (runs 020 and 022). The channels may not grow, so reuse
was not kept.

What limits all four is fixed priority between two lanes that want the same
banks at different addresses in most cycles. Under far-first a near lane can
only use the banks that no far head holds in that cycle, and a window or a
deeper queue only helps while the banks left free are different ones. Reuse
lowers every lane's demand but leaves that priority as it is. The best family
figure found under far-first is 75.0%, with reuse that does not fit 7.0 mm2.
The frozen design therefore keeps head-only far-first arbitration without
reuse, with Q = 6, and misses requirement 6, as listed in the Conclusions.

Conclusions
-----------

* The frozen design does not meet the customer's requirements, requirement 6.
  On the worst legal mesh at R=1 under far-first, the near lanes sustain 50.4%
  of one pixel per 4 cycles in the model and 51% in the RTL, against 85%. The
  far lanes run at full rate. A near lane's head loses every bank that a far
  head uses at another address, and with head-only arbitration nothing behind
  it can use the free banks, so a deeper queue changes nothing.
* The panel is not at risk. No line exceeds 2863 cycles in the RTL under
  far-first, against 3387, because a near lane needs only a third of a line.
* The late change's rule lifts this mesh to 92.3% at R=1 and Q = 6, but over
  the legal family and the line phase it leaves 77.0% (79.5% at the RTL's own
  line start), so the late change does not meet requirement 6 either. Its
  waits stay within 8 cycles at Q = 6. The earlier reading of 66.3% as the
  rule's limit came from a model that started its lines too early (see
  `Queue depth and the line phase`_).
* Q = 6. Under far-first it changes no rate, and it is the depth at which the
  late change's rule, oldest first among aged heads, gives the best family
  figure with every wait within 8 cycles. Q = 4 is the smallest depth that
  gives an unblocked lane its full rate (Q = 3 gives 75%).
* At R=2 under far-first the near lanes fall to 50.3% over the family, with
  waits of up to 440 cycles, and to 57% even on the identity mesh (figures of
  the earlier sequencing, run 007). R=2 does not fit 7.0 mm2 (see `Sizes`_).
* Four changes of the gather path were tried (see `Attempts to meet
  requirement 6`_). None meets 85% over the legal family under far-first, and
  the two best, texel reuse (75.0%) and the gather window, do not fit the
  outline.

A mesh that keeps each plane within six rows, but spans seven across both, is
outside the rule, and nothing in the design detects it. We list it because the
rule is easily read per plane. The worst such mesh, the reference case
``per_plane``, moves the near
plane one row up and bows both planes by 2.97 rows, so that the near lanes, one
line ahead, read the far lanes' rows at the same time. From
``python3 model/gather_cycle_model.py --search --family per-plane`` at Q=4,
with the model's earlier line sequencing (each plane within six rows, up to
seven across both, outside the legal rule). At Q = 6 with the RTL's sequencing
the reference case gives 52.7% under far-first and 93.7% aged, oldest first:

= ========= ====== ==== ====
R rule      lowest line wait
= ========= ====== ==== ====
1 far-first   52.8 2772   16
1 aged        72.1 2958    6
2 far-first   67.7 1600   41
2 aged        96.5 2306    8
= ========= ====== ==== ====

Floorplan
=========

The top is a rectangle near 1.2:1, with video in on the west edge, video out
on the east edge and the register port on the north edge. The far lanes sit
along the north edge (``u_lane0`` west, ``u_lane1`` east), unmirrored, with
their pin edge facing south. The near lanes sit along the south edge
(``u_lane2`` west, ``u_lane3`` east), mirrored about the x axis, so that their
pin edge faces north. The two lanes of a row stand side by side, centred, with
a plain channel of at most 40 um between them. Top logic fills the margins
beside the lane rows: the writer's input stage in the west margins, the
merge's output stage in the east margins, and the register port logic in the
north-west margin with its 79 pins on the north edge, on Metal2 and Metal4.

The bank field fills the middle in four columns of macros, each 685.49 um
wide, and five macro rows. Each bank's interface (arbiter, address mux, read
register) sits at its own pins.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - band
     - contents, north to south
   * - channel U
     - gather ports and return registers of lanes 0 and 1, interface of banks 0 to 3
   * - row 1
     - banks 0 to 3, pins facing north
   * - row 2
     - banks 4 to 7, pins facing south
   * - channel M1
     - interface of banks 4 to 7, request fan-out, crossbar
   * - row 3
     - source writer logic (west, beside video in), line buffers (east, beside
       video out), pins facing south
   * - channel M2
     - interface of banks 8 to 11 and the line buffers, output merge (east),
       line sequencer and the core half of the register port
   * - row 4
     - banks 8 to 11, pins facing north
   * - row 5
     - banks 12 to 15, pins facing south
   * - channel L
     - gather ports and return registers of lanes 2 and 3, interface of banks 12 to 15

Macros are placed by script at computed positions on the manufacturing grid,
with halos that keep standard cells off their pin edges' first rows, and with
soft blockages at channel mouths where the first global route shows crowding.

Sizes
-----

The plan sized the design from estimated cell counts at 15 um2 per cell and
66% utilization: a lane of 17,300 cells at R=1 (1.08 x 0.54 mm with its mesh
macro) or 26,000 at R=2 (1.25 x 0.62 mm), and a top of 27,000 cells. The
height of the top is two lane rows, five macro rows (1.099 mm) and the four
channels. Its width is set by the bank field, four macro columns of
685.49 um plus three column gaps, which is wider than two lanes side by side.

R is set once, at the first synthesis, from the measured cell areas of both
levels: R=2 if its outline fits 7.0 mm2, otherwise R=1. The first synthesis
(runs/001-first-synthesis.rst) measured both and set R=1:

.. list-table::
   :header-rows: 1

   * - item
     - R=1
     - R=2
   * - lane cells, planned
     - 17,300
     - 26,000
   * - lane cells, run 001
     - 13,183
     - 19,295
   * - top cells, planned
     - 27,000
     - 27,000
   * - top cells, run 001
     - 18,584
     - 35,650
   * - lane die from the synthesized area
     - 1043.52 x 521.64 um
     - 1156.80 x 578.34 um
   * - column gap, from the crossing count
     - 46.56 um
     - 108.00 um
   * - outline from the synthesized area
     - 2892.96 x 2385.18 um, 6.900 mm2
     - 3077.28 x 2498.58 um, 7.689 mm2

R=2 does not fit 7.0 mm2. R=1 fits at 6.90 mm2, near 1.2:1. Counted with every
flop at its scan flop's area and one tie cell per tied pin, as the lane's
layout sizes it, R=1 comes to 7.04 mm2, 0.6% over, which must come out of the
four channel heights (52.92 um each, estimates until the first global route).
The top's own cells fill only about a fifth of the area left between the
macros and the lanes, so the top logic does not set the outline. Where a
measured count is off the plan, this section's size follows the measurement,
and the design is neither padded nor cut. If the placed outline still exceeds
7.0 mm2, the floorplan is redone three well-founded ways before the area is
listed as a miss.

The placed outline of run 008 is 2888.64 x 2415.42 um, 6.977 mm2 at 1.196:1,
within the 7.0 mm2 that the locked outline goal allows, with three column gaps
of 45.12 um and channel heights of 52.92, 37.8, 45.36 and 60.48 um (U, M1, M2,
L). As placed, a lane holds 14,996 cells at 67.1% utilization
(1096.32 x 548.10 um) and the top 36,416 cells beside its lanes and SRAMs. The
requirement's estimates were 26,000 cells a partition and 27,000 for the top.
The lane is smaller because R = 1 was chosen for area: it gathers one row a
cycle, so its request and horizontal filter paths are a single row wide. The
top is larger than its estimate by its scan flops, repair and clock buffers,
the diodes at the lanes' edges and the spare cells beside the arbiters; its
synthesized netlist has 20,607 cells. These are the corrected planned sizes,
and the design is neither padded nor cut to meet the estimates. From run 029 the
lane keeps its 141 cell rows and grows in width with its cells, so that the
outline keeps its height: it holds 15,707 cells at 66.2% in 1155.84 x 548.10 um.

Crossing the bank field
-----------------------

Metal5 and TopMetal2 run east-west and TopMetal1 north-south, and the macros
block Metal1 to Metal4. A signal crosses a macro row only on TopMetal1 or
through a gap between macro columns on Metal2 and Metal4. TopMetal1 is counted
at its width plus spacing (3.28 um), because the kit's track pitch of 2.28 um
would put wires closer than the spacing rule allows.

The top floorplan counts the wires that cross each band between two channels:
the ports of the lanes on the far side, the requests of the other lane row,
four banks' read data and the writer's bus. That gives 830 wires at R=1 and
1,188 at R=2. After the top's TopMetal1 straps, 797 TopMetal1 tracks lie over
the four macro columns. A column gap carries 2.79 wires per um, TopMetal1
over it plus Metal2 and Metal4 at the share that the global router leaves them
(35% and 85%). At 70% use the three gaps then come to 46.56 um each at R=1
on the site grid (108.00 um at R=2). The return bits and the head requests also leave the bank
field through channels U and L, whose heights are set from the first global
route's congestion map, not guessed.

Budgets and timing
==================

Every lane port is registered on both sides of the boundary, so no path
crosses a lane combinationally. A lane's outputs get 25% of the period inside
the lane (1.95 ns from the clock pin to the output pin) and its inputs 25% to
their first register. The top keeps the rest, 5.63 ns after the 0.23 ns setup
uncertainty, for the wire and logic on its side.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - external delay
     - left inside, before setup
   * - ``vin_*``
     - ``func``
     - 3.5 ns on ``clk``
     - 4.08 ns
   * - ``vout_*``, including ``vout_ready``
     - ``func``
     - 3.1 ns on ``clk``
     - 4.48 ns
   * - ``reg_*``
     - ``func``
     - 10.4 ns on ``mcu_clk``, 20 fF load
     - 10.20 ns
   * - ``scan_*``
     - ``func``
     - 3.9 ns (half the core period)
     - 3.68 ns
   * - every port
     - ``shift``
     - 10 ns of 50 ns
     - 39.77 ns

Every port is driven by ``sg13g2_buf_4`` (the clock ports by
``sg13g2_buf_8``) and loaded with 10 fF unless stated. The setup uncertainty
is 0.23 ns and the hold uncertainty 50 ps. The MCU crossings are bounded by
``set_max_delay -ignore_clock_latency`` of 7.81 ns, which keeps the
synchronizers' inputs and the held address and data within one core cycle of
their source.

The bank read is the tightest path. The kit's Liberty gives 6.56 to 6.78 ns
from ``B_CLK`` to ``B_DOUT`` at the slow corner, about 7.0 ns with the 5%
derate. With 0.23 ns uncertainty and the register's setup, about 0.4 ns are
left, so the bank read register sits at the DOUT pins with no logic between,
and the SRAM's clock pin must not be later than that register's clock pin.

The top is timed against the lanes' Liberty views. A project script also
times both levels flat with extracted parasitics at every corner and mode.

Clock trees
-----------

Each level has one tree on ``clk``. The top's tree treats each lane's ``clk``
pin as a sink with the insertion delay of the lane's timing view, and taps the
bank clock pins ahead of their read registers. ``mcu_clk`` has a small tree in
the register port logic.

Power grid
==========

The lanes route signals on Metal1 to Metal5 and carry their grid on Metal5
and TopMetal1, with their supply pins on TopMetal1. The top routes on Metal1
to TopMetal2 and carries its grid on TopMetal1 (north-south) and TopMetal2
(east-west), joined to the lanes' TopMetal1 pins. Metal5 straps cross every
SRAM's Metal4 supply pins. The top is fed at the ends of its TopMetal2 straps
on the outline. TopMetal2 lines wider than 5 um keep 5 um apart where they run
side by side for more than 50 um (the kit's TM2.bR), straps and rings
included.

The 3% static IR drop per rail is shared between the levels, because a lane's
drop adds to the top's. Each level gets 1.5%, which is 16.2 mV per rail at the
slow corner's 1.08 V. The drop is measured by the sign-off run of each level
at the workload's power.

RTL freeze
==========

The RTL of both levels was first frozen at commit 27806d1. The freeze was
lifted once, for the gather path's attempts to meet requirement 6 (see
`Attempts to meet requirement 6`_), and the RTL is frozen again at commit
dae1240, which keeps head-only arbitration and adds the credits sent by the
top, ``ln_hold``, the entry stamps and the rate counters. The freeze was lifted
once more for the queue depth: the family search under the late change's rule
over the line phase chose Q = 6 (run 012), and the RTL is frozen again at
commit 04c55ce, which changes only ``QUEUE_DEPTH``. The placed trial with the
late change's logic met the arbitration loop before that freeze was accepted
(run 013). The sign-off and layout runs from that commit on read this RTL. A later RTL change needs a reason from a sign-off report, a
review finding or a failing test, and its commit message gives that reason.
The freeze was lifted a third time for the second freeze: the counters'
rule for a lane whose pixel waits at the merge while it still sends requests,
and the ports' head stamp, next stamp, load, valid and empty brought out as
named signals of the bank field for the late change (commit 41c4fd5). Texel
reuse was tried in that freeze and not kept (see `Attempts to meet requirement
6`_). The RTL then changed at commit 9fa6e30 for three faults of the frame
sequencing that directed tests showed with legal input (DR-11): two
``vin_sof`` in one output frame, a row cut by ``vin_sof``, and a ``vin_sof``
taken while a cut frame drains. Both levels were laid out again on it (run
027). It changed again at commit 7f68416, where a directed test showed rows
written after a short row that never completes rewriting slots that lines still
read without OVERRUN (DR-8): the overrun rules now count every row begun. Both
levels were laid out again on it (run 028). It changed again at commit d776c87,
where directed tests showed a request read after row ``r + 10``, or the next
frame's row 0, had rewritten its slot, without OVERRUN: a lane now checks the
rules when the request's words return. Both levels were laid out again on it
(run 029). The late change below is the one planned exception, made as an ECO.

The late change
===============

After sign-off the arbiter changes so that any gather request that has waited
four cycles wins its bank, with every gather wait held to 8 cycles on the
worst legal mesh. It is made as an ECO. The frozen RTL stays as it is, and
eco/aged_grant.patch holds the change of the RTL and of the testbench, which
``make eco-rtl`` applies to a copy of rtl/, tb/ and tests/ in build/eco/src.
The patch changes no lane file and is written for any Q, so it applies
unchanged whatever ``QUEUE_DEPTH`` the frozen design takes. The partitions,
the outline, the pins and the macros stay as frozen.

Grant order
-----------

A request's wait counts from the edge at which it enters its gather port
queue to its last grant, so time spent behind the head counts too, and a
request that meets no contention waits 1 cycle. A head is aged in every
arbitration cycle that starts four or more edges after its entry edge. A
request that enters at edge 10 and loses every bank can therefore be granted
with a wait of 1 to 4 while it is not aged, and from the cycle that starts at
edge 14 it is aged and wins at once with a wait of 5.

At each bank an aged head word beats every head word that is not aged. Among
the aged words the oldest head wins, that is the one with the smallest entry
stamp, and heads that entered at the same edge go in lane order (0 to 3).
Within the winning head the lowest word goes first. Among the words that are
not aged the frozen order holds: the lowest lane first, then the lowest word.
Every pending head word that names the winner's bank and address is granted
with it, aged or not, as before.

For example, lane 3's head entered at edge 20 and lane 1's at edge 22, and
both name bank 7 at different addresses in the cycle that starts at edge 27.
Both are aged, so lane 3 takes bank 7 (wait 8) and lane 1 is granted in the
next cycle at the earliest (wait 7). In fixed lane order lane 1 would have
won. The cycle model's family search found that this order matters on the
worst meshes at Q = 6: the lowest lane rate is 77.0% with the oldest first
against 74.6% in lane order, and the longest wait 8 cycles against 12.

Oldest first also bounds every wait. From the cycle in which a request is
aged, the oldest aged head wins every bank that it names, so it leaves in that
cycle. Each cycle therefore retires either the request itself or one of the
requests that entered before it (or at the same edge in a lower lane). There
are at most ``4Q - 1`` of those, because each port holds at most Q requests,
so no wait exceeds ``4Q + 4`` cycles (28 at Q = 6). On the mesh ``worst`` the
patched workload's longest wait is 5 at both Q = 4 and Q = 6.

Aged flag
---------

The stamp arithmetic is kept out of the one-cycle arbitration loop. Each
port holds its head's flag in a flip-flop of its own (``head_aged``), which
loads at every edge the flag of the head for the cycle that follows. It is
taken from the cycle count ``now`` and the stamp of the request that will be
the head then, as 12-bit differences, which stay exact because every wait is
far below 4096 cycles:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - head at the edge
     - ``head_aged`` loads
   * - stays (no ``head_load``)
     - ``now - head_stamp >= 4`` while the head is valid, else 0
   * - loaded from the queue
     - ``now - next_stamp >= 4``, with the oldest entry's stamp
   * - loaded straight from the lane (queue empty)
     - 0, because a request is never aged in its first cycle
   * - during ``rst_n``
     - 0

Only the final select on ``head_load`` is in the loop. The flag travels to
the banks beside the head's bank select and address, every word of a head
with its lane's flag.

Order among aged heads
----------------------

The order among the four heads is the same at every bank, so the bank field
keeps it once, in six flip-flops ``aged_before``, one for each lane pair
``i < j``. A pair's bit is 1 when head ``i`` entered before head ``j`` or at
the same edge. Like the flag, it loads at every edge the order of the heads
of the next cycle. Each port's next head is the present head, the oldest queue
entry, or a request straight from the lane, so the four cases of a pair are
compared from registers ahead of the edge, and only the select on the two
ports' ``head_load`` is in the loop:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - port ``i``
     - port ``j``
     - ``aged_before`` loads
   * - stays
     - stays
     - ``head_stamp`` of ``i`` no later than ``head_stamp`` of ``j``
   * - stays
     - loads
     - 1 if ``j``'s queue is empty, else ``head_stamp`` of ``i`` no later
       than ``next_stamp`` of ``j``
   * - loads
     - stays
     - 0 if ``i``'s queue is empty, else ``next_stamp`` of ``i`` no later
       than ``head_stamp`` of ``j``
   * - loads
     - loads
     - 1 if ``j``'s queue is empty, 0 if only ``i``'s is, else
       ``next_stamp`` of ``i`` no later than ``next_stamp`` of ``j``
   * - during ``rst_n``
     -
     - 1

A head loaded straight from the lane entered at that edge, after every other
head, so its cases need no stamp. Stamps are compared by the sign of their
difference in ``ORDER_BITS = clog2(4Q) + 1`` bits (5 at Q = 4, 6 at Q = 6).
That is exact for two aged heads, because both have waited at least 5 and at
most ``4Q + 4`` cycles, so their stamps lie at most ``4Q - 1`` apart. For a
head that is not aged the bit may be wrong, but no bank reads it then.

Each bank arbiter forms the frozen order over all its requests and, with the
same logic, an order over the aged ones, and takes the aged result when any
aged word names the bank. In the frozen order a lane's word loses to any
request of a lower lane. In the aged order it loses to any aged request of a
lane that precedes it by ``aged_before`` (``aged_ahead`` at the arbiter's
pins), so the relation replaces a constant mask and adds no depth. Within a
lane the lowest word wins in both.

The frozen registers, pins and clock gates of the port keep their names
(``head_*``, the entry stamps, the pointers, ``occupancy``, ``head_pending``,
``u_head_gate`` and ``u_entry_gate``), so that the ECO finds the cone by name.
The new names are listed below:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - name
     - where and what
   * - ``head_aged``
     - flip-flop of each port, and the ports' flags in the bank field
   * - ``aged_before[0:5]``
     - flip-flops of the bank field, lane pairs 0-1, 0-2, 0-3, 1-2, 1-3, 2-3
   * - ``aged_ahead``
     - input of ``wrp_bank_unit`` and ``wrp_bank_arbiter``, the lanes whose
       aged heads go before each lane's
   * - ``aged``
     - input of ``wrp_bank_unit`` and ``wrp_bank_arbiter``, each head
       word's flag
   * - ``head_valid``, ``head_load``, ``head_stamp``, ``next_stamp``,
       ``buffer_empty``
     - port outputs of existing signals, for the order

The change adds ten flip-flops, one a port and six in the bank field.
Assertions check both registers against the full 12-bit stamps:

* ``head_aged`` equals ``now - head_stamp > 4`` whenever the head is valid,
  and a head loaded from an empty queue is not aged in its first cycle.
* ``aged_before`` equals the stamp order of the present heads whenever both
  are valid and aged.
* A head loaded from an empty queue comes after every valid aged head by the
  relation in its first cycle.
* No valid head is older than ``4Q + 4`` cycles, the range that the
  narrow comparison needs.

In scratch copies, a relation inverted on held heads and a head from an empty
queue placed first were each caught by these assertions.

Tests of the change
-------------------

The patched testbench runs the same twelve runs. Its workload runs the
far-first rule's worst legal mesh (``worst``) and, after a core reset, the aged
rule's own worst mesh (``aged_worst``), and prints the lowest lane rate and the
longest wait over both. Its gather run adds three bursts. In layout C a head
loaded straight from the lane meets an aged head. In layout D two aged heads
with one stamp meet on one bank, and then an older aged head of lane 3 meets a
younger one of lane 2, so the near lanes' PERF_WAIT reads 6 and 6 by the rule
of this section, 5 and 7 in lane order, and 6 and 5 with ties given to the
higher lane. In layout E an aged head that stays meets one of the same stamp
that has just come up from the queue, and a fault that mixes up the stay and
load cases of ``aged_before`` changes its reads. The testbench sees the grants only through the
counters at the ports and checks the order in these bursts. Every grant of a run is checked by
the grant trace bench below. The testbench README gives the cases and the
grant trace for the comparison with the cycle model, and tools/ the commands.
The RTL follows the cycle model's rule with ``--aged-order oldest``.

The grant trace bench checks every bank's grant of the patched RTL against
the rule of this section, in every cycle, and counts the decisions in which
the oldest aged head and the lowest aged lane name different addresses. The
workload on ``aged_worst`` has 65 of them (188,426 decisions in all) and the
gather run 61, while ``worst`` never puts two aged heads of different ages on
one bank. A copy of the patched arbiter that takes aged heads in lane order
fails the check in 81 cycles of the ``aged_worst`` workload, and its longest
wait grows to 9 cycles. The same copy fails the patched testbench's gather
run on layout D, with PERF_WAIT 5 and 7 for lanes 2 and 3.

The grant traces of the patched workload on each mesh alone and the model's
(``--rules aged --aged-order oldest --queue 6``, run one line past the
compared ones) give every request of lines 3 to 9 the same wait:

=========== ======== ========= ================ =================
mesh        requests differing lowest rate RTL  lowest rate model
=========== ======== ========= ================ =================
worst         44,800         0               92              92.1
aged_worst    44,800         0               79              79.4
=========== ======== ========= ================ =================

The RTL's rate is the workload's counter figure over lines 6 to 9, and the
model's is over the same lines. With lane order among aged heads the model
differs from the RTL in 14,287 requests of ``aged_worst``. Two effects had
kept the traces apart on ``aged_worst`` before. In line 2 the near lanes wait
159 cycles for source row 7, which the testbench has not yet written, so the
comparison starts at line 3. And once in every line a far lane held at the
merge missed a cycle of issue in the RTL but not in the model, which had no
pixel queue limit, so the model's lines were 3021 cycles against the RTL's
3029. A model run that ends right after the compared lines also differs
late in its last line, because it starts no line after it.
