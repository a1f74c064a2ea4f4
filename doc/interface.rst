========================
Gaultheria-HRC interface
========================

The block has a pixel port in the core clock and a record stream and a result
stream in the fabric clock. The detector front end writes pixel words into the
frame band. The host sends clips and configuration as 64-bit records and takes
one 64-bit result per clip. The units and the arithmetic behind the results
are in the design plan.


Top-level ports
===============

All signals are sampled on the rising edge of their clock. The functional
inputs other than ``res_ready`` are registered at the port, and all outputs
leave flops.

.. list-table::
   :header-rows: 1
   :widths: 16 7 8 10 59

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.05 GHz.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low. At least 20 ns low (21 ``core_clk``
       cycles).
   * - ``fab_clk``
     - in
     - 1
     -
     - Fabric clock, 400 MHz, asynchronous to ``core_clk``.
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - Fabric reset, active low. At least 20 ns low (eight ``fab_clk``
       cycles).
   * - ``pix_valid``
     - in
     - 1
     - core
     - Eight pixels are on ``pix_data`` this cycle.
   * - ``pix_sof``
     - in
     - 1
     - core
     - With ``pix_valid``, the word is the first word of row 0 of a new
       swath. Ignored without ``pix_valid``.
   * - ``pix_data``
     - in
     - 64
     - core
     - Pixel k (0 to 7) of the word in bits ``8k+7:8k``.
   * - ``clip_valid``
     - in
     - 1
     - fab
     - A record is offered on ``clip_data``.
   * - ``clip_ready``
     - out
     - 1
     - fab
     - The block takes a record at an edge where ``clip_valid`` and
       ``clip_ready`` are both high.
   * - ``clip_data``
     - in
     - 64
     - fab
     - Record, see Records.
   * - ``clip_flush``
     - in
     - 1
     - fab
     - Level. While it is high, clips at the issue stage return LATE (see
       Flush).
   * - ``res_valid``
     - out
     - 1
     - fab
     - A result is on ``res_data``.
   * - ``res_ready``
     - in
     - 1
     - fab
     - The host takes the result at an edge where ``res_valid`` and
       ``res_ready`` are both high. Not registered.
   * - ``res_data``
     - out
     - 64
     - fab
     - Result, see Results.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. Low in functional operation.
   * - ``scan_in``
     - in
     - 20
     -
     - Scan chain inputs, see Scan chains.
   * - ``scan_out``
     - out
     - 20
     -
     - Scan chain outputs.

Handshakes
----------

The record stream is a valid/ready stream. ``clip_ready`` comes from a flop,
and a record offered while ``clip_ready`` is high is taken. The block puts no rule on
``clip_valid`` or ``clip_data`` between transfers, and the host may withdraw a
record that was not taken.

``res_ready`` is the one functional input that is not registered. It drives
the load enable of the output register directly. Results can then leave on
consecutive fabric cycles, and none is offered twice. Once ``res_valid`` is high,
``res_valid`` and ``res_data`` hold until the result is taken, unless a reset
withdraws it.

The pixel port has no backpressure. ``pix_valid`` may be low in any cycle, and
gaps between words are allowed anywhere.


Pixel port
==========

A line is 256 pixels, sent as 32 words in order. Word W carries columns
``8W`` to ``8W + 7``, with column ``8W + k`` in bits ``8k+7:8k``. A word with
``pix_sof`` starts row 0 of a new swath. A word without it is the next word
of the current line, and after word 31 the next word starts the next row, so
``pix_sof`` is sent only once per swath. A ``pix_sof`` in the middle of a line
closes that line as a partial line. After a core reset, words are ignored
until the first ``pix_sof``, which starts swath 0. Each later ``pix_sof``
advances the swath number by one, modulo 2^16.


Records
=======

Each record carries its opcode in bits 63:60. Bits not listed are ignored.

.. list-table::
   :header-rows: 1
   :widths: 9 17 74

   * - opcode
     - record
     - fields
   * - 0x1
     - CLIP
     - [59:58] ``swath_lo``, [57:53] class, [52:44] tag, [43:22] x
       (unsigned), [21:0] y (unsigned)
   * - 0x2
     - SWATH_BASE
     - [13:0] ``swath_hi``
   * - 0x3
     - CONFIG
     - [59:52] register address, [31:0] data
   * - 0x4
     - TEMPLATE_HEAD
     - [59] template (0 nominal, 1 failure), [58:54] class, [53:50] row,
       [47:0] bytes 0 to 5 (byte k in bits ``8k+7:8k``)
   * - 0x5
     - TEMPLATE_DATA1
     - [55:0] bytes 6 to 12 (byte 6+k in bits ``8k+7:8k``)
   * - 0x6
     - TEMPLATE_DATA2
     - [23:0] bytes 13 to 15 (byte 13+k in bits ``8k+7:8k``)
   * - 0x7
     - FLUSH
     - none
   * - 0x0, 0x8 to 0xF
     - reserved
     - Dropped with no effect.

Clips
-----

A clip's full swath number is ``{swath_hi, swath_lo}``, 16 bits, where
``swath_hi`` is the value set by the last SWATH_BASE. ``swath_hi`` is zero
after a core reset and kept over a fabric reset. The host sends a SWATH_BASE
before the first clip whose upper 14 swath bits differ from the last ones
sent. For example, the fifth ``pix_sof`` after a core reset starts swath 4,
and its clips need ``swath_hi`` = 1 and ``swath_lo`` = 0.

x and y are positions on the design grid in the unit that the integration
sets. The tag is returned with the result. The host must keep the tags of
clips in flight distinct, and may reuse a tag only after its result has been
taken. The block does not check this.

As an example, the record 0x14615000FA0007D0 is a clip of swath 5 (with
``swath_hi`` = 1), class 3, tag 0x15, x = 1000 and y = 2000.

Configuration registers
-----------------------

A CONFIG record writes one register. All registers are zero after a core reset
and kept over a fabric reset. There is no read-back.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - address
     - register
     - format
   * - 0x00
     - ``map_a``
     - signed, 32 bits, 28 fractional
   * - 0x01
     - ``map_b``
     - signed, 32 bits, 28 fractional
   * - 0x02
     - ``map_c``
     - signed, 32 bits, 28 fractional
   * - 0x03
     - ``map_d``
     - signed, 32 bits, 28 fractional
   * - 0x04
     - ``col_offset``
     - signed, 32 bits, 8 fractional
   * - 0x05
     - ``row_offset``
     - signed, 32 bits, 8 fractional
   * - 0x06
     - ``swath_lines``
     - data[15:0], unsigned, lines per swath
   * - 0x07
     - ``match_disable``
     - data[3:0], bit k takes partition k (``u_match0`` to ``u_match3``)
       out of service, as given under Partitions out of service
   * - 0x20 + k
     - thresholds of class k (k = 0 to 31)
     - data[15:0] ``thr_nominal``, data[31:16] ``thr_failure``, both signed
       Q1.15
   * - others
     - none
     - The record waits like any other CONFIG record and then has no effect.

For example, 0x3230000040006000 sets the thresholds of class 3 to 0.75
nominal (0x6000) and 0.5 failure (0x4000). 0x3000000010000000 sets ``map_a``
to 1.0.

Template rows
-------------

A template row is sent as three consecutive records, TEMPLATE_HEAD,
TEMPLATE_DATA1 and TEMPLATE_DATA2. Together they give bytes 0 to 15 of row
``row`` (0 to 15) of the nominal or failure template of class ``class``. Byte
c is the int8 template value at column c. When TEMPLATE_DATA2 completes the
packet, the row is written into all four partitions. A row keeps its value until
it is written again, over core and fabric resets, and is undefined after a
scan shift until it is loaded again.

The rules for broken packets:

* Any record other than the expected next one abandons the partial packet,
  and that record is then processed normally. A reserved record also
  abandons it.
* A TEMPLATE_DATA1 without a pending TEMPLATE_HEAD, or a TEMPLATE_DATA2
  without a pending TEMPLATE_HEAD and TEMPLATE_DATA1, is dropped.
* A new TEMPLATE_HEAD starts a new packet.
* A core or fabric reset drops a partial packet.

For example, HEAD, DATA1, DATA1, DATA2 writes nothing (the second DATA1
abandons the packet and is then dropped, and so is the DATA2), and HEAD,
HEAD, DATA1, DATA2 writes the row of the second HEAD.

Flush
-----

A FLUSH record ends a scan. Clips sent before it that have not been issued
when it takes effect return LATE. See Flush under Where requests meet.


Results
=======

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - 63:61
     - status
   * - 60:52
     - tag of the clip
   * - 51:47
     - class of the clip
   * - 46
     - ``failure_match`` (MATCHED only, else 0)
   * - 45
     - ``nominal_match`` (MATCHED only, else 0)
   * - 44:43
     - index of the partition that scored the window, 0 to 3 for
       ``u_match0`` to ``u_match3`` (MATCHED and FLAT only, else 0)
   * - 42:32
     - zero
   * - 31:16
     - ``score_nominal``, signed Q1.15 (MATCHED only, else 0)
   * - 15:0
     - ``score_failure``, signed Q1.15 (MATCHED only, else 0)

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - status
     - name
     - meaning
   * - 0
     - MATCHED
     - The window was scored and compared with the class thresholds.
   * - 1
     - FLAT
     - The window's variance is below the flat floor. No scores.
   * - 2
     - OUT_OF_RANGE
     - The mapped window lies outside the swath. No window was read.
   * - 3
     - LATE
     - The clip's lines could not be served or the clip was flushed. No
       window was read.

Status codes 4 to 7 are not used. The causes of each status are listed under
Error outcomes in the design plan. For example, 0x0151F0007FFF6000 is a
MATCHED result for tag 0x15, class 3, scored by ``u_match2``, with both
matches set, a nominal score of 0x7FFF and a failure score of 0x6000.

Each partition holds its own copy of the template library. The four copies
are written together and cannot be read back, so a stored bit that flips in
one copy shows only in the scores of the windows that this partition serves.
Bits 44:43 let the host find that copy, because the results of a class that
disagree with the rest all carry the same index. Which partition serves a
window depends on timing, and the host cannot choose it, but it can take a
partition out of service (see Partitions out of service). A host that ignores
bits 44:43 sees the results of release 1.1.


Partition ports
===============

``hrc_match`` runs entirely on ``core_clk``. All its inputs are registered at
the pins and all its outputs leave flops.

.. list-table::
   :header-rows: 1
   :widths: 20 7 8 65

   * - port
     - dir
     - width
     - description
   * - ``core_clk``
     - in
     - 1
     - Core clock.
   * - ``core_rst_n``
     - in
     - 1
     - The top's synchronized core reset, active low and synchronous.
       Registered once inside before it fans out.
   * - ``win_desc_valid``
     - in
     - 1
     - A window starts. Same cycle as row 0's ``win_ahead_valid``.
   * - ``win_class``
     - in
     - 5
     - Template class, valid with ``win_desc_valid``.
   * - ``win_thr_nominal``
     - in
     - 16
     - Nominal threshold, signed Q1.15, valid with ``win_desc_valid``.
   * - ``win_thr_failure``
     - in
     - 16
     - Failure threshold, signed Q1.15, valid with ``win_desc_valid``.
   * - ``win_ahead_valid``
     - in
     - 1
     - Row ``win_ahead_row`` of the current window arrives on ``win_row_*``
       exactly two cycles later.
   * - ``win_ahead_row``
     - in
     - 4
     - Row number, valid with ``win_ahead_valid``.
   * - ``win_row_valid``
     - in
     - 1
     - A window row is on ``win_row_data``.
   * - ``win_row_data``
     - in
     - 128
     - Aligned row, pixel c (column ``col + c``) in bits ``8c+7:8c``. Also
       the template write data.
   * - ``win_tmpl_write``
     - in
     - 1
     - Template write this cycle, data on ``win_row_data`` with
       ``win_row_valid`` low.
   * - ``win_tmpl_addr``
     - in
     - 10
     - [9:8] macro, [7:0] word.
   * - ``score_valid``
     - out
     - 1
     - One-cycle pulse per window, in window order.
   * - ``score_data``
     - out
     - 35
     - Scores and decision, see below.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``scan_in``
     - in
     - 4
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 4
     - Scan chain outputs.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - ``score_data`` field
   * - 34
     - flat
   * - 33
     - ``failure_match``
   * - 32
     - ``nominal_match``
   * - 31:16
     - ``score_nominal``, signed Q1.15
   * - 15:0
     - ``score_failure``, signed Q1.15

For a flat window bits 33:0 are zero. The template macro is
``{template, class[4]}`` and the word ``{class[3:0], row}``. For example, a
write of row 3 of the failure template of class 18 uses ``win_tmpl_addr`` = 0x323.
Template byte c goes in bits ``8c+7:8c`` of ``win_row_data``.

The top guarantees the following, and the partition may assume and assert
them:

* Rows 0 to 15 of a window are announced in order, each once, with
  at most one ``win_ahead_valid`` per cycle (one per two cycles at
  ``NUM_PRODUCTS`` = 16).
* Row 0 of the next window is announced only after row 15 of the previous
  one.
* At most four windows are outstanding between ``win_desc_valid`` and
  ``score_valid``.
* A template write does not happen while a window is partly announced, nor
  within four cycles after any ``win_ahead_valid``.

The partition in turn accepts a new window every 16 cycles with rows at full
rate, indefinitely, and raises ``score_valid`` at most 48 cycles after the
window's last row reaches its pins.


Scan chains
===========

There are 20 chains at the top. No chain crosses a clock domain.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``scan_in`` / ``scan_out`` bit
     - chain
   * - 4i + j (i = 0 to 3, j = 0 to 3)
     - a segment of top flops in ``core_clk``, then chain j of
       ``u_match`` i
   * - 16 to 18
     - top chains in ``core_clk``
   * - 19
     - top chain in ``fab_clk``

In the RTL every ``scan_out`` bit is tied to zero, and the flow stitches the
chains. It puts a segment of top flops ahead of each partition chain so that
the 19 ``core_clk`` chains come out about equal in length. The integration
notes give the lengths. In ``shift`` mode both clocks run at 100 MHz with
``scan_en`` high, and the macros' enables are held off. After a
shift both resets must be applied and the templates loaded again before
functional use.


Where requests meet
===================

Windows in the frame banks
--------------------------

Up to four windows share the eight frame banks, and each bank grants one read
per cycle. The arbitration decides only when a window finishes, not what it
reads. The order in which windows of different slots finish is therefore
free, and it shows only in the order of results.

Pixel writes against window reads
---------------------------------

The writer uses a separate write port on each bank and does not wait for
reads. A window is issued only when all 16 of its lines are complete, and
only while its first line is at most 28 lines behind the writer. No word that
a window reads is written between its issue and its read. A MATCHED or FLAT
result is computed from the 16 lines of the clip's swath as the front end
sent them. A read and a write of the same bank address in one cycle cannot
occur.

When the clip is evaluated
--------------------------

A clip's status is decided at the issue stage, at a cycle that the host cannot
see, and a ready clip may still wait there for a free slot. The rules are
those of the Issue section in the design plan. A result is correct when:

* a LATE result is given by those rules at some cycle between the clip's
  acceptance and its result,
* a MATCHED or FLAT result has the clip ready by those rules at some such
  cycle, and carries the scores of the clip's 16 lines,
* a clip that the rules hold waiting throughout gets no result.

For clips sent well ahead of their lines and long before the 28-line limit,
only MATCHED or FLAT is possible.

Configuration against clips
---------------------------

A CONFIG record waits in the decoder until no earlier clip is in the mapper,
the issue queue or a window slot. It is then written, and applies to all
later clips and to no earlier one. Records behind it wait, and ``clip_ready``
falls once the clip FIFO is full. If an earlier clip waits for lines that do
not come, the CONFIG waits until the clip leaves, by its lines arriving, by
``clip_flush`` or by a reset.

Because of this wait, the mapper settings, ``swath_lines`` and thresholds that
a clip uses are always those written before it in the stream. The thresholds
travel with the window, and a threshold write cannot change a window already
in a partition. Two CONFIG records to one register take effect in stream
order, and the later value stays.

A SWATH_BASE record does not wait. It applies at once to all later clips, and
earlier clips keep their swath numbers.

Partitions out of service
-------------------------

While bit k of ``match_disable`` is set, the issue stage gives no window to
slot k, and therefore none to partition k. Ready clips are issued to the
other slots in the usual order, and the block scores them at a lower rate
(see Throughput in the design plan). Template rows are still written into
all four partitions, so a partition can be reloaded while it is out of
service and then put back.

The write of ``match_disable`` waits like any other CONFIG record, until no
earlier clip is in the mapper, the issue queue or a window slot. A clip
leaves its slot when the last read of its window is granted, and at that
point the partition may still be working on it and on up to three windows
before it. Those windows finish
after the write and their results carry the partition's index. A MATCHED or
FLAT result of a clip sent after the write does not name a partition that
the write took out of service. A clip sent before the write may still be
scored there.

A value with all four bits set would leave no partition to score clips, and
the write is ignored. The register keeps its value, so results keep coming.
A core reset clears the register and puts all four partitions back in
service, and a fabric reset leaves it as it was. A write that is under way
when a fabric reset comes is lost if its record is still in the clip FIFO,
and takes effect if the decoder already holds it, so the host cannot tell
which value stands and should send the write again after the reset.

For example, suppose that the MATCHED results of class 3 from ``u_match2``
disagree with those of the other three partitions. The host can then:

#. Send 0x3070000000000004, which sets ``match_disable`` to 0x4. Clips sent
   after it are scored by ``u_match0``, ``u_match1`` and ``u_match3``.
   Results of clips sent before it may still carry index 2.
#. Send the template library again. Every row is written into all four
   partitions, ``u_match2`` included, and the clips sent in between go on
   being scored by the other three.
#. Send 0x3070000000000000, which clears ``match_disable``. Clips sent after
   it may be scored by any of the four partitions.

A record 0x307000000000000F sent between steps 1 and 3 is ignored, and
``match_disable`` stays 0x4. To leave only ``u_match0`` in service, the host
sends 0x307000000000000E.

Template writes against template reads
--------------------------------------

A completed template row waits in the decoder like a CONFIG record, until no
clip sent before its packet is in the mapper, the issue queue or a window
slot. It then waits until at least four cycles have passed since the last
``win_ahead_valid`` to any partition, and is written into all four partitions
in one cycle. No new window is issued during this last wait, which begins
only when no earlier clip is left, and the records behind the packet stay in
the decoder until the write.

A clip that is ready ahead of the row (sent before the row's packet) is
therefore issued first, by the issue rules alone, and the row never holds it
back. The host gets its result as if the row had not been sent, so a MATCHED
result carries the scores of the old row. Clips sent after the packet are
scored with the new row. If an earlier clip waits for lines that do not come,
the row waits with it as a CONFIG record does, and ``clip_ready`` falls once
the clip FIFO is full. A later packet for the same row replaces the earlier
one.

For example, the host sends a clip of class 3 whose lines are complete while
all four slots are busy, and then the three records of nominal row 5 of class
3. The clip waits in the issue queue for a slot, and the row waits until the
clip's window has been read. The clip is scored with the old row 5, and a
clip of class 3 sent after the three records with the new one.

Result order
------------

Results leave in completion order, not in clip order. A partition returns its
windows in the order they were issued to it, and LATE and OUT_OF_RANGE results
leave the issue stage in queue order, but the merge serves these five sources
in round-robin order. The order between clips is therefore free, and the host
matches results by tag. An accepted clip gets one result, unless a reset
removes it as described below. The latency is not specified. At the rated
clocks a ready clip on an idle block is answered about 74 core cycles (70 ns)
after it is taken.

If ``res_ready`` stays low, the result FIFO fills and the block stops issuing,
mapping and decoding in turn until ``clip_ready`` falls. No clip or result is
lost, and everything resumes when ``res_ready`` returns.

Swath change
------------

A ``pix_sof`` closes the current swath and starts the next. With the distance
``d`` between a clip's swath and the writer's swath, as in the issue rules:

* A clip of a later swath (``d`` from 1 to 32,767) waits for its swath.
* A clip of the previous swath (``d = -1``) is served only if its 16 rows are
  full lines of that swath and are still within the 28-line limit, and
  returns LATE otherwise.
* A clip of any older swath (``d < -1``) returns LATE.

For example, if ``swath_lines`` is 100 but the front end sends ``pix_sof``
after 90 full lines, a clip at row 80 of that swath returns LATE, because its
rows 90 to 95 were not written in that swath. A clip of swath 0 held back by
backpressure while swaths 1, 2 and 3 start returns LATE, and a clip of swath 2
that arrives during swath 0 waits until swath 2 starts.

Flush
-----

A FLUSH record waits until the mapper is empty and then marks all clips in
the issue queue as flushed. Those clips return LATE when they reach the issue
stage. Clips already issued to a slot finish normally, and clips after the
FLUSH are not affected. For a clip that could be issued at about the time the
FLUSH takes effect, either outcome is correct.

The ``clip_flush`` port works outside the record stream. It can therefore
release a stream that is stuck behind a waiting CONFIG or a full clip FIFO.
While its synchronized copy in the core is high, each clip evaluated at the
issue stage returns LATE, whether or not it is ready. A discarded clip is
still dropped and an out-of-range clip still returns OUT_OF_RANGE. Windows
already issued finish normally. The port registers ``clip_flush`` at a
``fab_clk`` edge, and a two-flop synchronizer takes it to the issue stage with
no register between, so the issue stage sees a change from the second or third
``core_clk`` edge after the ``fab_clk`` edge that captured it. For a clip
evaluated between the pin's change and that edge, either outcome is correct.
To abort a scan, the host raises ``clip_flush``, waits for the results of all
clips in flight, and lowers it.

Core reset against traffic
--------------------------

While ``core_rst_n`` is low, pixel words are ignored. ``clip_ready`` and
``res_valid`` fall a few fabric cycles after the core reset begins, because
the fabric side sees it through the FIFO handshake, and stay low until both
sides of both FIFOs are out of reset and the handshakes are done. A result
offered on ``res_*`` is withdrawn.

No result comes for a clip that was accepted before the reset and not yet
answered. Records accepted between the start of the reset and the fall of
``clip_ready`` are lost as well. Results taken before ``res_valid`` fell
stand. The configuration registers and ``swath_hi`` return to zero, the frame
band is empty, and the first ``pix_sof`` after the reset starts swath 0
again. The template rows are kept.

When the two resets overlap, the effects of both apply.

Fabric reset against traffic
----------------------------

From at most three ``fab_clk`` cycles after ``fab_rst_n`` falls until both
FIFOs have finished their handshakes, ``clip_ready`` and ``res_valid`` are
low, and a result offered on ``res_*`` is withdrawn. A clip taken after
``fab_rst_n`` falls gets no result, and another record taken then may or may
not take effect. Results taken before ``res_valid`` fell stand. Records in the
clip FIFO and results in the result FIFO are lost. No result is returned after
the reset for any clip accepted before it, including clips whose windows are
still in flight. The core keeps its configuration, ``swath_hi``, the frame
band and the writer's state, and pixel writing goes on. A partial template
packet is dropped. A complete CONFIG record, or a complete template row, that
the decoder already holds is still written.

A clip that is waiting across two or more fabric resets is still discarded.
Tags of discarded clips may be reused at once after ``clip_ready`` returns.

First cycle after a reset
-------------------------

Both clocks must run while either reset pin is low. The fabric side sees a
core reset only through the FIFO handshake, which takes up to about 17 ns.
The minimum pulse in the port table outlasts it, so ``clip_ready`` and
``res_valid`` are low when the pin rises. A shorter pulse is outside this
specification.

Let E0 be the first ``core_clk`` edge at which ``core_rst_n`` is sampled high,
and E1 the next edge. A pixel word captured at E1 is written. A ``pix_sof``
offered in the first cycle after the reset thus starts swath 0. Words captured
while ``core_rst_n`` is sampled low are ignored. Whether a word captured at E0
itself is written is not specified, and the front end must not rely on it.

At the first two ``fab_clk`` edges after either reset pin rises,
``clip_ready`` is still low and a record offered then is not taken. The host
offers it again when ``clip_ready`` is high. How long ``clip_ready`` stays low
after a reset is not fixed, because the FIFO handshakes cross between the
clocks.
