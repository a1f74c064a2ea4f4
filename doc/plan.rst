==========================
Gaultheria-HRC design plan
==========================

Gaultheria-HRC classifies hotspot clips against a library of 32 template
classes. A clip names a position on the design grid and a class. The block
maps the position into the current swath, gathers the 16 x 16 pixel window
whose top-left pixel it names from a rolling band of frame lines, and hands
the window to one of four identical matcher partitions. The partition
correlates the window with the class's nominal and known-failure templates,
normalizes both scores by the window's deviation and compares them with the
class thresholds. One 64-bit result per clip comes back, carrying the clip's
tag. Ports, formats and ordering rules are in the interface specification.


How a clip flows through the block
==================================

The detector front end writes pixels into the frame band at eight pixels per
core cycle, with no way to stall. The host sends clips and configuration as
64-bit records on a valid/ready stream in the fabric clock.

A clip record crosses into the core clock through the clip FIFO and reaches
the decoder. The decoder attaches the full 16-bit swath number and passes the
clip to the mapper, which turns (x, y) into a window column and row with an
affine transform and checks the range. The mapped clip waits at the head of
the in-order issue queue until its 16 lines are complete in the band, and is
then issued to a free window slot. Slot i always feeds partition u_match i.

The gather reads the window as 48 word reads (16 rows of three 64-bit words)
from eight frame banks, aligns each row to the window column, and sends it
over the partition's 128-bit window bus. The partition reads the matching
template rows from its local template macros, forms 32 products a cycle, and
after row 15 computes the variance, the reciprocal deviation and the two
scores. The merge pairs each score with the tag and class it reserved at
issue and pushes the result into the result FIFO, which crosses back to the
fabric clock and leaves on ``res_*``.

For example, a clip of class 3 at a position that maps to column 37 and row
120 of swath 5 waits until line 135 of swath 5 is complete. Its window reads
words 4, 5 and 6 of lines 120 to 135 of that swath and takes bytes 5 to 20 of
each three-word row.


Levels and clocks
=================

The top level is ``hrc_top``. The partition ``hrc_match`` is hardened once and
placed four times as ``u_match0`` to ``u_match3``. ``core_clk`` runs at
1.05 GHz (952 ps) and clocks everything except the fabric side of the two
clock-domain crossing FIFOs and the fabric port registers, which run on
``fab_clk`` at 400 MHz. The two clocks are asynchronous.

There are two modes. ``func`` is normal operation. In ``shift`` both clocks
run at 100 MHz with ``scan_en`` high. The package ``hrc_pkg`` holds the
common constants, among them ``NUM_PRODUCTS`` = 32 (16 is
also legal), the record opcodes, the status codes and the field widths.

In the RTL the top is split into the clip side (clip port register, clip FIFO,
decoder with the configuration registers, mapper), ``hrc_band`` (frame writer,
banks, issue, gather, window buses, template-write path and merge), the four
partitions and the result side (result FIFO and the output register on
``res_*``).


Units
=====

Decoder
-------

The decoder takes at most one record per cycle from the clip FIFO, in stream
order. It holds the configuration registers, ``swath_hi`` and the template
packet being assembled. A CLIP goes to the mapper with its full swath number
``{swath_hi, swath_lo}``. A SWATH_BASE record sets ``swath_hi`` at once for
all later clips. CONFIG records, template rows and FLUSH records each wait
for a drain condition, and while one waits the records behind it wait too. The drain conditions are given in the interface specification
under the ordering rules.

``match_disable`` (address 0x07) is loaded through a data enable on the
free-running core clock and needs no clock gate of its own, unlike the other
registers.

A template row arrives as three records (HEAD, DATA1, DATA2) and is assembled
into a 128-bit word. When it is complete and drained, the write goes to
``hrc_band``, which puts it on all four window buses in one cycle as
``win_tmpl_write``.

Mapper
------

The mapper computes ``col`` and ``row`` as described under Arithmetic. It has
one pipelined multiplier (32-bit signed coefficient by 22-bit unsigned
coordinate) that takes ``map_a*x``, ``map_b*y``, ``map_c*x`` and ``map_d*y``
on four successive cycles, the first of them in the cycle the clip is taken.
Each product is built over three stages:

#. The coefficient is multiplied by four slices of the coordinate, bits 5:0,
   10:6, 16:11 and 21:17 (6, 5, 6 and 5 bits).
#. The four slice products are added in pairs into two 32 x 11 partial
   products.
#. The two partial products are added into the 56-bit product.

The first product of each coordinate pair is then added to the offset term,
and the second to that sum, each in a stage of its own. The rounding is
folded into the offset, because ``(offset + 128) << 20`` equals
``(offset << 20) + 2^27``, so ``col`` and ``row`` are plain bit slices of the
sums. The mapper accepts a clip at most once in four cycles, which is faster
than the gather can serve windows. The range check uses the full 28-bit
results. Each mapped clip waits in a four-entry output queue and enters the
issue queue with its tag, class, swath number, column, row, out-of-range flag
and the two thresholds of its class.

Frame writer and band
---------------------

Eight two-port ``fakeregfile_128x64`` macros, each behind ``hrc_frame_bank``,
hold 32 lines of 256 pixels (32 words). A line is counted as a running line
``L``, the number of lines started since the core reset. Word ``W`` of running
line ``L`` is stored in bank ``(W + 3*L) mod 8`` at address
``4*(L mod 32) + W/8``. For example, word 10 of running line 5 is in bank 1 at
address 21.

With this mapping a window of 16 consecutive lines and three consecutive words
reads each bank six times. The factor 3 makes eight consecutive lines
start in eight different banks, and the three words of one line, or of two
neighbouring lines, always lie in different banks. The wrap from word 31 to
word 0 keeps this, because 32 is a multiple of 8.

The pixel port registers are followed by enough pipeline stages that the word
offered in the first cycle after a core reset is written. The interface
specification gives the exact edge. The writer's state after a core reset is
``wr_swath`` = 0xFFFF (no swath yet), ``lines_cur`` = 0,
``prev_lines`` = 0, ``prev_span`` = 0 and word counter 0, and it ignores words
until the first ``pix_sof``. Then:

* A word with ``pix_sof`` closes the current line if it holds any words (a
  partial line). It sets ``prev_lines`` to ``lines_cur`` (full lines of the
  closing swath), ``prev_span`` to ``lines_cur`` plus one if a partial line
  was closed, increments ``wr_swath`` modulo 2^16 and clears ``lines_cur``.
  The word becomes word 0 of row 0 in a new running line.
* A word without ``pix_sof`` is the next word of the current line. After word
  31 the line is complete and ``lines_cur`` increments, saturating at 2^17 - 1
  (131,071). ``lines_cur`` and ``prev_lines`` have 17 bits and ``prev_span +
  lines_cur`` 18, so every count that a rule compares for a row of at most
  65,519 (up to 65,519 + 29 = 65,548) is exact, and once a count saturates,
  every clip that it decides is LATE.
* The running line advances with each completed line and with each partial
  close. Words of the line in progress are not read.

The first ``pix_sof`` after a core reset therefore starts swath 0. The writer
uses only the write ports and does not wait for reads. Bank write clocks
are gated by the write enable and read clocks by the read enable, both
through ``hrc_clock_gate``. ``wmask_in`` is tied high, because the writer
writes whole words. Placement repair gives each of the 64 mask pins of a bank
a tie cell of its own, and the top's ECO stage then joins each run of 32 of
them on one tie cell, two a bank. A tie cell has no timing arc and no
capacitance limit, but the slew at the far pins of a 64-pin net passed 100 ps.

Issue
-----

The issue queue holds at least eight mapped clips in order. Its head is
evaluated every cycle, and at most one clip leaves per cycle. With
``d = (clip_swath - wr_swath) mod 2^16`` read as a signed 16-bit number, the
rules are taken in this order:

#. A discarded clip (a fabric reset came after it entered the core) is
   dropped with no result.
#. An out-of-range clip returns OUT_OF_RANGE.
#. A clip flushed by a FLUSH record, or any clip while ``clip_flush`` is high,
   returns LATE.
#. A clip of a future swath (``d > 0``) waits.
#. A clip older than the previous swath (``d < -1``) returns LATE.
#. A clip of the current swath (``d == 0``) waits while
   ``lines_cur < row + 16``. After that it returns LATE if
   ``lines_cur - row > 28`` and is ready otherwise.
#. A clip of the previous swath (``d == -1``) returns LATE if
   ``row + 16 > prev_lines``. Otherwise it returns LATE if
   ``prev_span + lines_cur - row > 28`` and is ready if not.
#. A ready clip is issued to the lowest-numbered free slot whose partition
   holds fewer than four outstanding windows and whose bit of
   ``match_disable`` is clear. If there is none it waits.

A LATE or OUT_OF_RANGE result needs a free entry in the issue result queue
(at least four entries), otherwise the head waits. An issued window's first running
line is the running line of its swath's row 0 plus ``row``. The threshold
values travel with the window from here.

Release 1.4 adds ``match_disable`` by an ECO on the routed release 1.3 top.
The register only masks the slot choice. A partition out of service
finishes the windows it already holds, and its slot stays idle because it
feeds no other partition. The template-write path is unchanged and still
writes all four copies.

The distance limit of 28 lines keeps a margin against overwriting. The band
holds the line in progress and the 31 complete lines before it. A window
issued at the limit still has at least three complete lines plus the rest of
the current line before the writer reaches its first line again. That is at
least 97 more pixel words and 97 core cycles. Its row 0 is read first and
needs only three reads, which leaves a large margin. The previous-swath rule counts only
full lines of that swath (``prev_lines``). A swath cut short by ``pix_sof``
cannot lend lines of the next swath, or the stale end of a partial line, to
its clips.

Gather
------

A window at column ``col`` and first running line ``Lc`` reads, for each row
``r``, words ``W0``, ``W0 + 1`` and ``(W0 + 2) mod 32`` of running line
``Lc + r``, where ``W0 = col >> 3``. Pixel ``c`` (0 to 15) of the row is byte
``(col mod 8) + c`` of the 24 bytes formed by those three words in order, each
word contributing its bytes 0 to 7. For ``col mod 8 = 0`` the third word is
read and discarded, and a window always costs 48 reads.

There are four slots. A slot holds one window from issue until its last read
is granted, and keeps two rows open at a time. The younger open row holds back
its last word while the older one is open. Rows thus complete in order, at
most one per cycle per slot (one per two cycles at ``NUM_PRODUCTS`` = 16).

Each of the eight bank arbiters grants one read per cycle. Older rows go
before younger rows, and among rows of the same age the slots take turns in
round-robin order. The arbitration and the read address into the bank settle
in one cycle.

Each slot has a row aligner, which sorts every granted word into its row's
place as it is captured. Consecutive rows start three banks apart, so the two
open rows of a slot always start on banks of opposite parity. The aligner
therefore keeps one capture register pair per bank parity, 256 bits per slot.
In a row that starts on an even bank, the first and third words come from
even banks and the middle word from an odd bank. The middle word goes whole
into one register of the pair. The other register takes bytes ``col mod 8``
to 7 of the first word and bytes 0 to ``(col mod 8) - 1`` of the third word,
which are the only bytes of those words that the row uses. Each captured byte
thus selects one of the four banks of its parity. The grant is registered as
it leaves the arbiter, and the byte selects are worked out from it during the
read cycle.

When the row's last word is in, the row stage picks the pair of the row's
parity and shifts it by ``col mod 8`` into the row register. The parity
select is registered with the completed row in eight copies, one per byte
lane, so that no single select net drives all 128 bits. The shift is one-hot,
an eight-way AND-OR per output byte. In the example above (column 37), the
pair holds bytes 5 to 7 of word 4 and bytes 0 to 4 of word 6 in one register
and word 5 in the other, and the shift by 5 puts pixel 0 at byte 5 of word 4.
The same row register takes the data of a broadcast template write.

Counting from the cycle in which a row's last read is granted (cycle 0), the
row moves as follows:

============  ===========================================================
cycle         step
============  ===========================================================
0             arbitration and bank read address
1             bank read, each word sorted into its place in the capture
              register pair of its row's parity
2             parity select (2:1) and one-hot byte shift into the row
              register at the spine edge
3             window bus into the partition's input register
4             fan-out into the product input registers
============  ===========================================================

``win_ahead_valid`` and ``win_ahead_row`` leave the gather registered with the
grant and reach the partition pin two cycles before the row. The window
descriptor (class and thresholds) goes out with row 0's ahead. No stage can be
added on the crossing without breaking this alignment.

Partition datapath
------------------

All partition inputs are registered at the pins. The descriptor enters a
four-entry class and threshold queue, popped when the window's score leaves.
When ``win_ahead_valid`` arrives with row ``r``, the partition reads word
``{class[3:0], r}`` from two of its four template macros, the nominal macro
``{0, class[4]}`` and the failure macro ``{1, class[4]}``. The template words
are registered at the end of cycle 3, in step with the pixels in the input
register.

The macros are four ``fakeram_256x128``, each behind ``hrc_template_ram``.
Macro 0 holds nominal classes 0 to 15, macro 1 nominal classes 16 to 31,
macro 2 failure classes 0 to 15 and macro 3 failure classes 16 to 31. Each
word is one template row, with column ``c`` as an int8 in bits ``8c+7:8c``.
The macro clock is gated by ``ce`` through ``hrc_clock_gate``, and ``ce_in``
and ``we_in`` are forced low while ``scan_en`` is high.

Per row, 16 pixels meet 16 nominal and 16 failure template bytes, which is
the 32 products of ``NUM_PRODUCTS`` = 32. At 16 the row takes two cycles and
the gather paces rows to match. The products and the two adder trees stay in
carry-save form over two or three stages and end in one carry-propagate adder
per accumulator. A moments unit accumulates S1 and S2 from the raw pixels in
parallel.

After row 15 the partition forms V and hands the window to the normalizer,
and it accepts the next window's rows at once. It accepts a new window every
16 cycles indefinitely with rows at full rate. The score leaves at most 48
cycles after the last row reaches the pin, as a one-cycle ``score_valid``
pulse. Scores leave in window order.

Normalizer
----------

The normalizer is one iterative unit per partition with a single multiplier.
It computes the normalization shift, the table seed, two Newton steps for
the reciprocal square root, scales both dot products and compares them with
the thresholds, all in at most 16 cycles per window. Since a window arrives
at most every 16 cycles, one unit is enough. The arithmetic is given below.

Merge
-----

The merge keeps a four-entry result queue per partition. An entry (tag, class,
discard flag) is reserved when a window is issued to that slot and is paired
with the partition's ``score_valid`` in window order. Because the slot takes a
window only while its partition has fewer than four outstanding, a score
always finds its entry, and the partition has at most four descriptors
queued. LATE and OUT_OF_RANGE results come from the issue result
queue.

The five sources (four partitions and the issue result queue) are served in
round-robin order into the 16-entry result FIFO. Results therefore leave in
completion order, not clip order. Discarded results are dropped here. When
``res_ready`` stays low, the result FIFO fills, the merge stops, the credits
stop issue, the issue queue and mapper fill, the decoder stops, and finally
``clip_ready`` falls. Nothing is lost on the way.

Each result that a partition scored carries that partition's index in bits
44:43 (0 for ``u_match0`` to 3 for ``u_match3``), FLAT results included. The
four partitions hold equal copies of the template library that nothing reads
back, so a stored bit that flips in one copy shows only as scores that depend
on the partition. With the index, a host can tell which copy gave a result
that differs from its neighbours, and reload it. The index is the merge's
grant, so it costs two OR gates and no flop. Release 1.2 added it by an ECO
on the routed release 1.1 top (runs/eco_partition_index.rst).

No result sets bit 63 (the status codes reach 3) or bits 42:32, so the merge's
output register, the result FIFO and the result port hold only the other 52
bits, and the result port drives the twelve others at zero
(``hrc_pkg::result_pack`` and ``result_unpack``). Up to release 1.2 these bits
were registered at all 18 stages of the path, 216 flops that could only hold
zero (design review N1).

Clock-domain crossing FIFOs
---------------------------

The clip FIFO (fabric to core) holds 16 entries of 64 bits, and the result
FIFO (core to fabric) 16 entries of 52 bits. Pointers cross in Gray code through ``hrc_sync``
two-flop synchronizers. The storage is written in the write domain and read
through a multiplexer whose select follows the synchronized pointer, which
makes the data path a qualified crossing. ``clip_ready`` comes from a flop,
and the clip FIFO keeps two entries of slack behind it for the records that
arrive while the registered ready catches up.

Each FIFO resets as a whole by handshake. A reset seen on either side forces
that side at once to empty (reader) or full (writer) and holds it there until
the other side has cleared its pointer and its synchronizer copies and has
acknowledged. Both sides then restart together. Records or results in a FIFO
at a reset are lost. This needs both clocks running during either reset.


Arithmetic
==========

All of this is exact integer arithmetic, and the reference model and the RTL
must agree bit for bit.

Mapper
------

The coefficients ``map_a`` to ``map_d`` are signed 32-bit numbers with 28
fractional bits. The offsets are signed 32-bit numbers with 8 fractional
bits. x and y are unsigned 22-bit numbers. In 56-bit signed arithmetic::

    sum_col = map_a*x + map_b*y + (col_offset << 20)
    sum_row = map_c*x + map_d*y + (row_offset << 20)
    col     = (sum_col + 2^27) >>> 28
    row     = (sum_row + 2^27) >>> 28

With the arithmetic shift the rounding is to nearest with ties toward plus
infinity. ``col`` and ``row`` are 28-bit signed results. The window is in
range when ``0 <= col <= 240`` and ``0 <= row <= swath_lines - 16``, compared
as signed numbers on the full widths. A ``swath_lines`` below 16 therefore
puts all rows out of range. For example, with ``map_a`` = 0x08000000 (0.5)
and x = 3 the column is 1.5 and rounds to 2. With ``col_offset`` = -2.0
(0xFFFFFE00) it becomes -0.5 and rounds to 0.

Pixels, products and moments
----------------------------

Pixels ``p[r][c]`` are unsigned 8-bit (row ``r`` and column ``c`` from 0 to
15). Templates ``Tn`` and ``Tf`` are int8. Before the multipliers bit 7 of
each pixel is inverted, which gives ``q = p - 128`` as an int8. Over all 256
positions::

    Dn = sum q*Tn            24-bit signed, exact
    Df = sum q*Tf            24-bit signed, exact
    S1 = sum p               16 bits, at most 65,280
    S2 = sum p*p             24 bits, at most 16,646,400
    V  = 256*S2 - S1*S1      exact, not negative

V fits 32 bits unsigned (33 bits signed in the hardware). Its largest value
is 1,065,369,600, for a window that is half 0 and half 255, which is below
2^30. Because the templates are meant to sum to zero, using ``p - 128``
instead of ``p - mean`` does not change the dot products, while S1 and S2 use
the raw pixels.

Flat floor
----------

A window with ``V < 65536`` is flat. Its result has the FLAT status, and all
``score_data`` bits other than the flat flag are zero. V is 256 times the sum
of squared deviations, and the floor therefore means a root-mean-square deviation below
one grey level over the window. For example, a window of 255 pixels of value
100 and one of 101 has V = 255 and is flat, and so is any uniform window.

Reciprocal square root
----------------------

For a window that is not flat, the normalizer first scales V into
``[2^30, 2^32)``::

    lz = count of leading zeros of V as a 32-bit number   (0 to 15)
    k  = lz >> 1                                          (0 to 7)
    Vn = V << (2*k)

The seed comes from ``i = Vn[31:27]`` (8 to 31) as ``y0 = SEED[i - 8]``. Each
entry is ``round(2^16 / sqrt((2i + 1) / 16))``, an unsigned Q1.16 value of 17
bits:

=====  ======  ======  ======  ======  ======  ======  ======  ======
i      +0      +1      +2      +3      +4      +5      +6      +7
=====  ======  ======  ======  ======  ======  ======  ======  ======
8      63579   60140   57205   54661   52429   50450   48679   47082
16     45633   44310   43096   41977   40940   39977   39078   38238
24     37449   36708   36008   35347   34722   34128   33564   33027
=====  ======  ======  ======  ======  ======  ======  ======  ======

Two Newton steps follow, each in unsigned integer arithmetic with truncating
shifts::

    t = (y*y) >> 16
    m = (Vn*t) >> 30
    h = 3*65536 - m
    y = (y*h) >> 17

We ran these steps over every Vn from 2^30 to 2^32 - 1. The largest ``m`` is
69,389, well below 3*65536, and ``h`` stays positive. After the second step
``y`` is at most 65,535 and within 3.7e-5 of ``2^31 / sqrt(Vn)``. Then
``y * 2^k`` approximates ``2^31 / sqrt(V)``.

Scaling, guard bits and saturation
----------------------------------

For ``D = Dn`` and ``D = Df`` in turn, in at least 48-bit signed
arithmetic::

    s     = (D * y * 2^k) >>> 22
    score = s saturated to [-32768, 32767]

The shift is arithmetic, which is a floor. The product can reach about
2^46 in magnitude, and ``s`` is kept wide until the saturation. These guard
bits let a perfect match read 0x7FFF instead of wrapping.

With ``sum(T^2) = 2^20`` (a template norm of 1024) the score is the
normalized correlation in signed Q1.15, because ``sqrt(V)`` is 16 times the
window's deviation norm and ``D * 2^9 / sqrt(V)`` is then the correlation
times 2^15. The templates are meant to be stored zero-mean with
``sum(T^2)`` close to 2^20, but the arithmetic does not depend on it.

Threshold compare
-----------------

``nominal_match = (score_nominal >= thr_nominal)`` and
``failure_match = (score_failure >= thr_failure)``, both as signed 16-bit
compares with the thresholds of the window's class, as they were when the
clip was mapped.

Worked examples
---------------

Take a checkerboard template of +64 and -64 (zero sum, ``sum(T^2)`` equal to
2^20) and a window that is 192 where the template is +64 and 64 elsewhere:

==========================  ========================================
quantity                    value
==========================  ========================================
D                           1,048,576
S1, S2                      32,768 and 5,242,880
V                           268,435,456 (2^28)
lz, k, Vn, i                3, 1, 2^30, 8
y0                          63,579
first step (t, m, y)        61,680, 61,680, 65,449
second step (t, m, y)       65,362, 65,362, 65,535
s                           32,767 (0x7FFF)
==========================  ========================================

Halving the contrast (160 and 96) gives the same 0x7FFF, and the inverted
window (64 where the template is +64) gives -32,768 (0x8000). With a
checkerboard of +72 and -72, whose ``sum(T^2)`` is 1,327,104, the matching
window (200 and 56) gives ``s`` = 36,863, which saturates to 0x7FFF.


Error outcomes
==============

An accepted clip ends in one of the outcomes below. The status
codes and the fields that each status carries are given in the interface
specification.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - outcome
     - cause
   * - MATCHED
     - The window was gathered and V is at least 65536.
   * - FLAT
     - The window was gathered and V is below 65536.
   * - OUT_OF_RANGE
     - The mapped column or row fails the range check. No window is read.
   * - LATE
     - Issue rule 3, 5, 6 or 7. The clip was flushed (FLUSH record or
       ``clip_flush``), or its swath is older than the previous one, or its
       first line is more than 28 lines behind the writer, or it belongs to
       the previous swath and its rows are not all full lines of that swath.
       No window is read.
   * - discarded
     - A fabric reset came after the clip was accepted. A waiting clip is
       dropped, and a window in flight finishes and its result is dropped.
       No result.
   * - dropped
     - A core reset came before the result was taken at ``res_*``. No
       result.

A flushed clip is one marked by a FLUSH record. It returns LATE when it
reaches the issue stage, unless it is out of range or discarded, which take
priority. A discard is a mark on the clip, not an epoch count, and no number
of fabric resets can let an old result escape under a reused tag.


Reset of each domain
====================

``core_rst_n`` and ``fab_rst_n`` are synchronized in their domains by
``hrc_reset_sync`` (two plain flops on the pin level) and used as synchronous
resets. No functional flop has an asynchronous reset, since the ASAP7 scan
flops have none. The internal reset is not stretched. Instead the pin must
stay low for at least 20 ns, which is 21 core cycles and eight fabric cycles. The partition registers the
synchronized core reset once more before fanning it out. With the minimum
pulse the two resets overlap for at least 20 cycles, and the merge keeps
its pairing with the partitions.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - state
     - core reset alone
     - fabric reset alone
   * - frame band and writer
     - empty, writer as after reset
     - kept, writing goes on
   * - mapper coefficients, ``swath_lines``, thresholds, ``match_disable``,
       ``swath_hi``
     - zero
     - kept
   * - template macros
     - kept (undefined after a scan shift)
     - kept
   * - partial template packet
     - dropped
     - dropped
   * - decoder
     - cleared
     - a complete CONFIG or template row that it holds is still written
   * - issue queue, slots, partitions, merge
     - emptied, windows in flight dropped
     - all clips marked discarded, windows in flight finish and their
       results are dropped
   * - both FIFOs
     - flushed by handshake
     - flushed by handshake
   * - fabric output register
     - cleared
     - cleared

What the ports show during and after each reset is given in the interface
specification.


Throughput
==========

The target is at most 7.0 core cycles per window on the workload run, with
``NUM_PRODUCTS`` = 32. The limits of the units are:

==================  ======================================================
unit                cycles per window
==================  ======================================================
mapper              4 (one clip every four cycles)
gather              6 at best (48 reads over eight banks)
partitions          4 (16 cycles per window each, four partitions)
==================  ======================================================

Bank conflicts between slots therefore set the rate. With older rows first
and round robin among equal rows we expect about 6.3 cycles on random windows
and at most 6.5 on regular hotspot arrays at pitches of 48, 68 and 128
pixels. An array at pitch P has clips at columns 0, P, 2P and so on up to 240
along one row, then along the next row of the array. Plain round robin gives 7.1 to 7.4 on such arrays, which is why the
arbiters rank by age.

At ``NUM_PRODUCTS`` = 16 a partition needs 32 cycles per window, and four
partitions limit the block to 8.0 cycles per window. The target holds only
for 32 and would be restated if 16 were chosen.

The workload run measures the figure. It writes pixels throughout one long
swath and keeps ``res_ready`` high. It keeps the clip port backpressured and
chooses each clip's row when it offers the clip, from lines that are complete
and well inside the 28-line limit, so the issue queue always holds a ready
clip. The run has four phases, random windows and regular arrays at the three
pitches above. The figure is the number of core cycles between the first and
the last window result (MATCHED or FLAT) divided by the number of results less
one, leaving out the first and last 20 results of the run. The run prints it
as ``FIGURE cycles_per_window N``, and it also gives the switching activity
for the power analysis. On the RTL it reads 6.21 cycles per window, with
6.25 on random windows and 6.01 to 6.35 on the three arrays.

With partitions out of service the gather has fewer slots to work with. A
slot is held for at least 17 core cycles per window, the cycle in which it is
loaded and the 16 rows, and longer when its reads meet bank conflicts. Three
slots therefore cannot beat 17/3 = 5.67 cycles per window, two slots cannot
beat 8.5, and one slot cannot beat 17. The workload runs with partitions out
of service read 6.48 cycles per window with any one of the four out, 8.55
with any two out (all six pairs) and 17.04 with any three out (all four
choices), against 6.21 with all four in service. From these figures a slot
is held 24.8 cycles per window with four slots (6.21 x 4), 19.4 with three,
17.1 with two and 17.0 with one, so fewer slots meet fewer bank conflicts,
and with two or three out the rate sits at the slot floor. An ECO cannot
change the gather, so these figures are stated and not bounded by a target.
The 7.0 target applies with all four partitions in service.

With three out, some clips wait for the one slot past the 28-line limit.
The run picks each clip's row when it offers the clip, 16 to 21 lines behind
the writer on random windows and 16 to 23 on the arrays, and 280 of its
1,700 workload clips return LATE (13 of the 500 random ones).

The combined run ``+test=partition_disable`` prints the three rates as
``FIGURE cycles_per_window_one_out`` (the worst of the four),
``_two_out`` (partitions 1 and 2) and ``_three_out`` (partitions 1, 2 and 3),
which sign-off records as figures. Its traffic differs slightly from the
single runs, because it starts with a write of ``match_disable``, and it reads
6.51, 8.56 and 17.05.


Floorplan
=========

The figures here come from the first synthesis and the first placement of
each level. Figures that rest on the macros' LEF abstracts or their
typical-only Liberty are estimates throughout.

Sizes
-----

The plan started from estimates of 27,000 cells per partition and 14,000 at
the top. The first synthesis gives:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - after synthesis
     - ``hrc_match``
     - ``hrc_top``, partitions excluded
   * - cells
     - 19,087
     - 29,796
   * - registers
     - 2,622
     - 9,300
   * - standard-cell area, flops counted as scan flops
     - 2,714 um2
     - 5,676 um2
   * - macros (LEF abstracts)
     - 5,618 um2
     - 2,247 um2

We therefore plan the partition at about 19,100 cells and the top at about
29,800 cells after synthesis. After the scan swap and the timing repair at
placement the partition has 26,573 cells.

The top is about 6% above the old ceiling of 28,000 cells (twice the first
estimate of 14,000). For the sign-off size check the planned size of the top
stays at 28,000 cells, and the check allows 1.5 times that, 42,000 cells. The
top's 29,796 cells are well inside this bar. ``NUM_PRODUCTS`` stays 32. It is
the largest allowed value, and of the two it gives the partition size nearest
its estimate.

Most of the top is registers. They are spread over the units as follows:

.. list-table::
   :header-rows: 1
   :widths: 76 24

   * - registers of ``hrc_top``
     - count
   * - clip and result FIFO storage, 16 x 64 and 16 x 52
     - 1,856
   * - FIFO pointers, synchronizers and reset handshakes
     - 133
   * - class thresholds, 32 x 32
     - 1,024
   * - mapper coefficients and offsets (6 x 32), ``swath_lines`` and
       ``swath_hi``
     - 222
   * - decoder record register and template packet
     - 184
   * - mapper stages and its four-entry output queue
     - 1,004
   * - issue queue, 8 x 87
     - 696
   * - issue head with its precomputed row limits
     - 147
   * - merge score queues, 4 x 4 entries
     - 848
   * - merge score inputs (4 x 35), LATE queue and output register
     - 273
   * - aligner capture register pairs, 4 x 256
     - 1,024
   * - row registers, 4 x 128
     - 512
   * - aligner grant and select registers
     - 104
   * - window slots, 4 x 133
     - 532
   * - bank arbiters and template write address
     - 79
   * - frame writer with the pixel port registers
     - 319
   * - clip and result port registers
     - 119
   * - reset and flush synchronizers, band reset
     - 8
   * - total, release 1.3
     - 9,084
   * - ``match_disable``, added by the release 1.4 ECO
     - 4
   * - total, release 1.4
     - 9,088

Grid
----

The kit's technology LEF gives these routing pitches, and its standard-cell
site is 0.054 x 0.270 um:

=====  ===========  ==========
layer  direction    pitch (um)
=====  ===========  ==========
M1     vertical     0.036
M2     horizontal   0.036 (within each 0.270 um row)
M3     vertical     0.036
M4     horizontal   0.048
M5     vertical     0.048
M6     horizontal   0.064
M7     vertical     0.064
M8/M9  both         0.080
=====  ===========  ==========

A partition's width is a multiple of 1.728 um, the least common multiple of
the site width and the vertical pitches (0.054, 0.036, 0.048 and 0.064). Its
height is a multiple of 8.64 um, the least common multiple of the row height
and the horizontal pitches (0.270, 0.048 and 0.064). With matching track
offsets, mirrored copies then keep their M4 and M6 pins on the top tracks.
Vertical offsets between partitions are kept to multiples of 0.192 um, the
common multiple of the M4 and M6 pitches.

Partition
---------

The outline was frozen with the RTL (e93dc6a) and is a setting of the level
(``DIE_WIDTH`` and ``DIE_HEIGHT`` in the floorplan settings). It was derived
once, as below, from the synthesized netlist. The height is fixed by the
macros and the pin strip, and the width is the narrowest in whole steps that
gives the cells 56%, with 1% of the cell area added for taps. Each flop counts
at the size of its scan twin (``SDFHx1`` is 1.35 x 0.27 um), because the scan
flops are swapped in after the floorplan. The floorplan stage repeats the sum
on every netlist and stops when the netlist no longer fits the outline at 56%.
CI runs the stage once on an outline one step narrower (131.328 um) and
requires that stop (``make floorplan-case``).

==========================  =================================================
item                        figure
==========================  =================================================
template macros             4 x 16.72 x 84.0 um = 5,618 um2 (LEF abstract)
standard cells              19,087 cells, 2,714 um2
area needed at 56%          (1.01 x 2,714 + 5,618) / 0.56 = 14,927 um2
height                      84.0 (macros) + 28.32 (pin strip) = 112.32 um,
                            13 x 8.64
width                       14,927 / 112.32 = 132.9, rounded up to
                            133.056 um (77 x 1.728)
outline                     133.056 x 112.32 um = 14,945 um2
utilization                 56.0% at global placement, 59.3% after repair
==========================  =================================================

Utilization counts standard cells, taps and macros over the core area. The
56% target applies at global placement, before timing repair.

In the R0 view, which is the south-west copy, the partition has its pin edge
on the east, facing the spine. The signal pins sit in the top 28 um of that
edge (84.32 to 112.32 um), above the macros and next to the channel. The four
template macros stand on the south edge, the nominal pair at the west end and
the failure pair at the east end. Each pair has its pins facing the datapath
in the middle, with a 5 um channel between its two macros. The macros block
only M1 to M4, and the M5 and M6 straps and the clock trunk pass over them.
The nominal array sits beside the nominal pair and the failure array beside
the failure pair. The pixel row enters from the pin strip and fans out to
both arrays and to the moments unit.

The copies are placed R0 (south-west), MX (north-west), MY (south-east) and
R180 (north-east). Each pin strip then faces the spine next to the channel.

Die, spine and channels
-----------------------

The top's outline was frozen with the RTL too, as 330.048 x 232.512 um
(``DIE_WIDTH`` and ``DIE_HEIGHT``). The partitions fill the four quadrants,
so the outline fixes the spine at 330.048 - 2 x 133.056 = 63.936 um
(37 x 1.728) and the channel at 232.512 - 2 x 112.32 = 7.872 um (41 x 0.192),
the widest multiple of the M4 and M6 track step under the 8 um limit. The
floorplan stage takes the top's standard-cell area with 1% for taps and 25%
for the banks' hold buffers, adds the banks and divides by 0.56. It stops if
that is more than the spine and the channels hold, or if the outline leaves a
channel over 8 um.

=========================  ==================================================
item                       figure
=========================  ==================================================
spine width                63.936 um (37 x 1.728)
channel height             7.872 um (41 x 0.192), within the 8 um limit
die width                  2 x 133.056 + 63.936 = 330.048 um
die height                 2 x 112.32 + 7.872 = 232.512 um
aspect ratio               1.42 : 1
die area                   76,740 um2
spine and channels         63.936 x 232.512 + 2 x 133.056 x 7.872
                           = 16,961 um2
area needed at 56%         (1.26 x 5,644 + 2,247) / 0.56 = 16,712 um2
utilization                47.1% of the spine and channels at global
                           placement
=========================  ==================================================

The spine was first sized at 67.392 um (39 steps) on an earlier netlist of
31,072 cells. The netlist of the RTL freeze (29,487 cells, 5,644 um2) fits
37 steps, which the outline keeps.

The spine runs north to south through the middle and holds the top logic. The
channel separates the northern and southern partitions on each side of the
spine. No other gap, between partitions or between a partition and the die
edge, is wider than the channel.

The eight frame banks (8.36 x 33.6 um each, 2,247 um2 in all) stand in two
columns back to back in the middle of the spine, with their pins facing
outward. Four banks, two in each column, are at the south end of the spine
and four at the north end. The 96 um between the two groups includes the two
pin strips and the channel, and holds the gather's slots, aligners and row
registers right next to the partitions' pins. The farthest bank pin is about
84 um from the nearest pin strip and about 116 um from the die centre. Both
FIFOs, the decoder, the mapper and the merge fill the rest of the spine.

The banks' 50 ps hold time calls for hold buffers on about 640 bank inputs.
The 25% margin in the spine is kept for them, and the top's clock tree gives
the real count. The middle of the spine is the densest part, and the
floorplan check reads the utilization at global placement, and every stage
report prints it.

Pin slots
---------

Pins on the east and west edges use the horizontal layers M4 and M6 at
one-track spacing, placed by the floorplan script. Tracks are the span over
the pitch (0.048 um on M4, 0.064 um on M6). Pins also keep off the M6 supply
straps. Each strap pair, two 0.288 um straps 0.096 um apart with 0.3 um on
either side, keeps pins of both layers out of 1.272 um in every 5.4 um. Two
such bands cross each channel mouth and leave 5.328 um of it.

.. list-table::
   :header-rows: 1
   :widths: 26 14 22 22 16

   * - edge
     - span
     - tracks (M4 + M6)
     - clear of straps
     - pins
   * - partition pin edge
     - 28 um
     - 583 + 438 = 1,021
     - 450 + 339 = 789
     - 230
   * - channel mouth, east
     - 7.872 um
     - 164 + 123 = 287
     - 111 + 83 = 194
     - 135
   * - channel mouth, west
     - 7.872 um
     - 164 + 123 = 287
     - 111 + 83 = 194
     - 66

A partition has 190 inputs and 40 outputs. The east mouth carries the clip,
result, ``clip_flush``, ``fab_clk`` and ``fab_rst_n`` pins. Only the port
registers sit at the mouths, and the channels carry the buses into the spine.
The south end of the spine takes ``core_clk``, ``core_rst_n``, ``scan_en`` and
the 20 scan inputs, and the north end the 20 scan outputs, on M5 and M7.


Clocking
========

``core_clk`` enters at the south end of the spine. Its trunk runs on M7 up the
spine to the die centre and branches on M6 to the four partition clock pins
and to the top registers, including the pixel port registers at the west
mouth. Inside a partition the trunk is on M5 and M6 from the clock pin, which
is on M6 in the pin strip. ``fab_clk`` enters at the east mouth and runs on M6
and M7 to the fabric port registers and the fabric side of the two FIFOs.
Clock nets above the final buffer level stay on these layers, and only leaf
nets use M2 to M4.

The router keeps to these layers as far as it can, and takes a lower layer
where the trunk layers run out of tracks. At the top that happened around the
result FIFO's sixteen clock gates and their tree roots, which sit beside both
the M6 and the M7 supply straps, while the tree builder's rule of double
spacing still covered every level of the tree and took two tracks for each
trunk wire. The top therefore keeps that rule on the root nets only, and the
partition on the upper half of its levels. The top's ECO stage, between
detailed routing and the hold stage, looks for trunk nets with wire off their
layers beyond pin access, by the rule of the clock wire check, routes them
again and fails if any remain.

Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind ``hrc_clock_gate``, with
the test enable on ``scan_en``. Each gate drives a buffer tree, because an
ICGx1 alone breaks the 60 ps clock transition limit beyond about 5 fF. The
bank clock pins hang on the register tree of the top.

A partition clock pin is not an ordinary sink. The top tree delivers it
earlier than the top registers by the insertion delay of the partition, read
from the partition timing model at each corner. Balanced as an ordinary sink,
the partition flops would run late by that delay and the boundary inputs
would miss hold at FF by more than 100 ps. The skew between the top
registers and the partition input registers should stay within 30 ps, and
flat timing across the hierarchy reports it.

The tree builder takes a partition's insertion delay from its model, and on
the routed top that left the partition registers up to 40 ps ahead of the
top registers at SS. The clock tree stage therefore buffers each partition
clock pin after the tree is built, one buffer at a time, until the partition
registers come at least 10 ps after the top's mean arrival at SS on the
placement estimates. Routing moves them about 14 ps earlier again, and the
final skew across the boundary is 18.7 ps at SS and 13.4 ps at FF on the
release layouts (22.2 ps and 19.7 ps on layout 7c75828).


Scan
====

Every flop is a scan flop. The flow swaps each ``DFFHQNx`` for its ``SDFHx`` twin after
the floorplan and stitches the chains by location after the first global placement, with
QN feeding the next SI. The block has 20 chains. Chains 0 to 18 run on ``core_clk`` and
chain 19 on ``fab_clk``, and no chain crosses a clock domain. Each partition has four
chains of its own, and the top's RTL wires top chain 4i + j through chain j of ``u_match``
i. The flop counts of the current netlists are:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - flops
     - ``core_clk``
     - ``fab_clk``
   * - ``hrc_match``, each copy
     - 2,622
     - 0
   * - ``hrc_top``, partitions excluded
     - 8,076
     - 1,224

Chain lengths
-------------

The partition cuts its 2,622 flops into four chains of 655 and 656. At the top, the longest
chain sets the shift cycles of every pattern. With the top's core flops on chains 16 to 18
alone, those chains had 2,692 flops each, four times the partition chains.

The top's core flops are therefore shared among all 19 core chains. Each of the 16 chains
through a partition takes a segment of top flops ahead of the partition's scan input, and
chains 16 to 18 keep the rest. The 19 chains hold 16 x 655.5 + 8,076 = 18,564 flops, 977.1
on average. The top is built on the partition's abstract and does not see its chains, so
the stitcher counts each partition chain at its planned length of 660 flops. Each chain
then gets (8,076 + 16 x 660) / 19 = 980.8 flops, which makes segments of 320 or 321 flops
and chains 16 to 18 of 981. With the real partition chains, chains 0 to 15 come to 975 to
977 flops. The longest core chain is 0.4% over the mean.

The release 1.4 ECO stitches the four flops of ``match_disable`` into chain 16, between
bits 51 and 52 of the decoder's record register, which share their clock leaf with the new
flops. Chain 16 grows from 970 to 974 flops, within its plan of 1,000.

From release 1.5 the chains also hold the spare flops. The partition's 2,621 flops and 30
spare flops make four chains of 662 and 663. At the top, 7,931 core flops (52 of them
spares) and the 16 partition chains counted at 667 give (7,931 + 16 x 667) / 19 = 979.1
flops a chain, which makes segments of 312 or 313 flops and chains 16 to 18 of 979 and
980. With the real partition chains, chains 0 to 15 come to 974 to 976 flops. Chain 19
holds the 1,212 fabric flops and 12 spare flops, 1,224 in all.

Each level plans its chain length per clock in its global placement settings
(``SCAN_LENGTHS``, with ``BLOCK_SCAN_LENGTHS`` at the top). The global placement stage
fails when a chain comes out longer than planned. At the top it counts each partition
chain at the partition's planned length.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - chains
     - planned
     - derivation
   * - ``hrc_match``, ``core_clk``
     - 667
     - (2,621 + 40) / 4 = 665.25 with up to 20 spare clusters, so at most 666, and a
       flop of margin (660 up to release 1.4)
   * - ``hrc_top``, ``core_clk``
     - 1,000
     - mean 977.1 and 2.3% of margin, within the bound of 10% over the mean (1,074)
   * - ``hrc_top``, ``fab_clk``
     - 1,250
     - 1,224 with the spares and 2.1% of margin

The margins let a later netlist add a few flops without a change of settings. A larger
partition chain length moves flops from the segments to chains 16 to 18, so it must stay
close to the real chains.

Segments
--------

The partitions' scan inputs sit at the channel end of their pin strips, so all 16 lie
within 10 um of the die's middle, on the two edges of the spine (x = 133.0 and 197.0 um,
y = 111.4 to 121.1 um). The stitcher gives each partition the top flops nearest its pins,
as many as its four segments need, and splits them by angle around the pins into a sector
for each pin, in the pins' order along the edge. A segment runs through its sector in rings
around its pin from the outside in, so that its last flop lies next to the pin. Chains 16
to 18 take the remaining flops at the north and south ends of the spine in a snake over
bands of rows. A synchronizer's first stage stays right ahead of its second stage, and no
cut of a chain or segment falls between the two.

The RTL wires each partition scan input to a top port, so the segments are a change that
the sign-off comparison with the RTL and the synthesized netlist must allow for. It
compares in functional mode with ``scan_en`` at 0, where a partition reads its scan inputs
into nothing but its scan outputs, as the partition's own equivalence proof shows. The
top's configuration therefore holds ``u_match*/scan_in*`` at 0 along with ``scan_en`` in
that comparison.

On layout 5f2aa12 (``runs/top_scan.rst``) the last flop of each segment lies 2.4 to
14.9 um from its pin at global placement. Ten segments, most of them ahead of the
northern partitions, start 105 to 222 um from their scan inputs at the south edge, where
the RTL's direct wire to the pin was about 120 um. The stitching wires add up to about
16,900 um against 16,200 um before, both as Manhattan distances at global placement.
Since release 1.1 the clock tree stage orders each chain again along the tree (Hold
below). A chain keeps its flops and ends, but its order no longer follows these sectors
and rings. Measured from flop to flop within each chain, the wire grew from 14,524 um to
23,351 um on the release 1.1 layout.

Shift cycles
------------

A pattern takes as many shift cycles as the longest chain has flops, and one capture
cycle. The unloading of each pattern overlaps the loading of the next, so only the last
pattern adds a further unload. Both clocks shift together at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - layout
     - 7c75828
     - 5f2aa12
   * - longest ``core_clk`` chain
     - 2,692 (chains 16 to 18)
     - 981 (chains 16 to 18)
   * - ``fab_clk`` chain
     - 1,224
     - 1,224
   * - cycles per pattern
     - 2,693
     - 1,225

The fabric chain now sets the shift length. Its flops cannot join the core chains and the
interface has one fabric chain, so the test time falls by a factor of 2.2 and not by the
2.7 that the core chains alone would give.

The scan shift simulation (``make scan-shift``) traces every chain through the flat
netlist as its top segment and the partition chain it feeds, compares both with the chain
tables that the stitcher writes (``scan_chains.rpt`` in each level's global placement
folder), and shifts a pattern through all 20 chains at the stitched lengths. Its flop
models load on a clean rising clock edge only. A clock edge to or from X makes a flop X
unless its next state equals its state, so the flops behind a clock gate whose enable is
unknown during shift come out as mismatches and do not shift as if clocked.


Timing budget
=============

All figures are at SS (0.63 V, 100 C), where the long-life grade applies.

==========================  ==========================  ==============
view                        late derate (setup)         early derate
==========================  ==========================  ==============
cells, data and clock       1.05 x 1.07 = 1.1235        0.95
nets                        1.05                        0.95
macros (typical view only)  1.10 x 1.07 = 1.177         0.90
==========================  ==========================  ==============

The 7% aging factor applies at SS only. On a full 952 ps path it costs about
67 ps (0.07 x 952). Hold is checked at every corner, FF included, with 8 ps
uncertainty. Maximum transition is 100 ps on data nets and 60 ps on clock
nets.

A register-to-register stage keeps:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - period
     - 952
   * - setup uncertainty
     - -30
   * - flop clock-to-output and setup, 75 x 1.1235
     - -84
   * - skew and derate on the uncommon clock path
     - -40
   * - left for logic and wire, derated
     - 798
   * - the same, underated (798 / 1.1235)
     - 710

The 75 ps flop overhead is from the kit's SS Liberty (about 60 ps
clock-to-output at a moderate load plus 15 ps setup). The 40 ps for skew and
the clock path's derate is an estimate that the first clock tree replaces.
Without the aging factor the same stage would keep about 765 ps underated.

The tight stages are those of the window path:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - stage
     - main contents and estimate (underated)
   * - arbitration (cycle 0)
     - Request ranking and round robin over eight requests per bank, grant
       to the address multiplexer, wire to the bank and 50 ps macro setup.
       About 450 ps, the largest estimate on the window path.
   * - bank read (cycle 1)
     - 218 ps macro clock-to-output (257 ps with the macro derate), up to
       about 120 um of wire and the one-of-four byte select into the
       capture register pair. About 400 ps.
   * - align (cycle 2)
     - The 2:1 parity select, from registers beside each byte lane, and the
       one-hot byte shift into the row register at the spine edge. About
       250 ps.
   * - crossing (cycle 3)
     - Row register to the partition input register next to the pin. A
       short wire.
   * - fan-out (cycle 4)
     - 128 pixel bits and 256 template bits to 32 multipliers and the
       moments unit across the 133 um partition. About 350 ps of buffered
       wire, the other tight stage.
   * - ``res_ready`` to the output register
     - The 1.25 ns input budget less 75 ps uncertainty and setup leaves
       about 1.1 ns for the load enable of 65 flops.

The macro figures come from typical-only views and are estimates. The
partition SDC starts with 60% of the period as input and output delay on its
boundary. Flat timing across the hierarchy (``make flat-timing``) checks the
real split on the routed layouts of both levels. SLVT is at most 25% of the cells of each level. LVT is the first
choice for flops and clock buffers, and SLVT is used only by timing repair.

Measured at placement
---------------------

The first placement of each level (commit 27948b0) was timed at SS with the
long-life derates, ideal clocks and estimated wires. Both levels met setup,
``hrc_match`` with 59 ps and ``hrc_top`` with 84 ps of worst slack:

.. list-table::
   :header-rows: 1
   :widths: 16 62 22

   * - level
     - path
     - slack (ps)
   * - ``hrc_match``
     - ``scan_en`` port into the scan flops' SE pins, under the 60% input
       budget
     - +59
   * - ``hrc_match``
     - normalizer, ``operand_y`` to ``stage_sum``
     - +175
   * - ``hrc_top``
     - mapper, ``operand_coord`` to ``partial_high``
     - +84
   * - ``hrc_top``
     - row aligner, select to ``row_data`` (cycle 2)
     - +88
   * - ``hrc_top``
     - arbitration into the bank read address (cycle 0)
     - +303
   * - ``hrc_top``
     - bank read into the capture register (cycle 1)
     - +285

The arbitration stage, the largest of the estimates, has a wide margin. The
row stage had little, because 450 ps of its path was the buffer chain that
carried one word-order select to 192 loads. Two changes to the top followed.
The aligner now sorts the words into a register pair per bank parity and
registers the parity select once per byte lane, which in the synthesis
estimate shortens the select path from 529 ps to 436 ps. The mapper builds
each product over three stages instead of two, which moves the worst core
path in synthesis from 125 ps to 256 ps of slack. Neither change adds a cycle
of latency. The bank read stage now ends in the one-of-four byte select,
which was not in the path measured above. The next placement of the top
measures these stages again.


Hold
====

Hold is checked in both modes at every corner, and binds at FF. The core clock
carries 8 ps of hold uncertainty and the fabric clock 75 ps, both the
specification's. Hold repair at the top may use only the kit's delay cells
``HB1xp67`` and ``HB4xp67`` in RVT, never a plain buffer, since with both on
offer it put a buffer behind most delay cells where the delay cell alone was
enough. By delay per area at FF, ``HB4xp67`` is the best of the four sizes in
every flavour:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - delay at FF (ps), slew 10 ps, load 0.4 fF
     - LVT
     - RVT
     - SRAM
     - area (um2)
   * - ``HB1xp67``
     - 11 to 12
     - 13 to 14
     - 16 to 17
     - 0.058
   * - ``HB4xp67``
     - 30 to 35
     - 35 to 43
     - 44 to 51
     - 0.102

What a path needs
-----------------

A scan link is a flop's QN straight into the next flop's SI. With both flops
on one leaf net the clock reconvergence credit removes the clock paths, and the
link meets hold at FF when the clock to output beats the SI hold time and the
uncertainty. In the core that leaves about 16 ps with no cell. A link between
two leaf nets pays the capture clock's lead over the launch clock, and the
5% early and late derates on the clock paths that the two flops do not share.
Two leaf nets that part high in the tree differ by 10 ps or more this way.

In the fabric domain every register path needs the 75 ps uncertainty and the
hold time less the clock to output. ``SDFHx1`` in LVT gives 31 ps at FF, so a
link needs about 50 ps of delay and the aim on top, two or three delay cells.
``SDFHx3`` in RVT gives 49 to 51 ps, which leaves about 33 ps and the aim, one
``HB4xp67``. No flop of the kit reaches the uncertainty on its own (the
slowest, ``SDFHx3`` in the SRAM flavour, gives 59 to 66 ps), so every fabric
link keeps at least one delay cell, which puts the floor of that class at its
1,224 links. The fabric inputs (``clip_*``, ``res_ready``) have a minimum
input delay of 0 at the registers' mean clock arrival and need about 65 ps,
two ``HB4xp67`` each.

RVT costs a fabric flop about 15 ps more SE setup and 43 ps more clock to
output at SS. The scan enable paths into the fabric port registers are
crossings under the one-period bound that ignores clock latency, and with RVT
on every fabric flop before placement they came out 47 ps short after the
tree. The clock tree stage therefore swaps the fabric flops on the placed
design, and a flop goes back to ``SDFHx1`` in LVT where its D, SI or SE, or its
output, then has less than 10 ps of setup slack at SS. On the release layout
1,109 of the 1,224 fabric flops are RVT. A link into one of the other 115 takes
two delay cells.

Hold repair after the tree at the top keeps its cells even where they take setup
slack, since setup is repaired on the global routes. Held back by the scan enable
paths into the fabric flops, which miss setup until then, it once left the clip
FIFO's 1,021 scan links without a delay cell.

Setup repair waits for the global routes at the top. The scan enable paths
into the fabric port read about 18 ps worse on the placement estimates after
the tree than on the global routes, and repair after the tree put in some
1,400 buffers across the design to close them there.

Scan order along the tree
-------------------------

The chains are stitched by location before the tree exists. After the tree the
clock tree stage orders each chain again: it keeps the chain's flops, its ends
and the synchronizer pairs, groups the units by leaf net, and walks the groups
from the one with the latest clock at FF. Each next group is the nearest one
whose join costs at most 8 ps of hold, or else the cheapest, and the flops of
a group follow by location. A link within a group has about 10 ps over the
aim after the tree, and the budget leaves 2 ps of that for routing.
``scan_order.rpt`` in the stage's folder gives each chain's groups, its
costliest join and its wire before and after.

Budget
------

The count of ``make hold-cells`` splits the hold cells by the pin that they
delay. Its classes and the budget of each:

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 34

   * - class
     - release 1.0
     - budget
     - release 1.1
     - what sets it
   * - fabric scan links (chain 19)
     - 3,281
     - 1,500
     - 1,455
     - one cell a link (1,224), and a second on links into LVT flops
   * - core scan links (chains 0 to 18)
     - 4,965
     - 200
     - 149
     - joins between leaf groups over the 8 ps budget
   * - D of fabric flops
     - 440
     - 350
     - 303
     - the fabric inputs, about 65 ps each at 0 ps minimum input delay
   * - D of core flops
     - 1,024
     - 400
     - 186
     - pixel inputs, partition outputs and gated against free branches
   * - all others
     - 428
     - 200
     - 44
     - scan enable, bank inputs and gate inputs
   * - all hold cells
     - 10,138
     - 2,650
     - 2,137
     - the specification's target is 4,000

The fabric scan links are the floor: no cell choice brings them under one
delay cell a link, and they are two thirds of what is left.

Margins
-------

Repair aims past zero by what routing was seen to move. On the layouts of
this work, per endpoint, global routing moved hold at FF by at most 7.3 ps
from the placement estimate after the tree (1% of endpoints by 1.7 ps or
more), and detailed routing moved it by at most 5.3 ps from the global routes
(1% by 1.9 ps). Repair aims 6 ps after the tree, 4 ps on the global routes and
2 ps on the extracted wires, and at each stage pads only the ends that miss
its aim. With one aim of 6 ps at both stages, half of the ends padded after
the tree fell just under it on the global routes and took a second cell, and
the repair's default of also padding ends that meet the aim narrowly added 663
cells on the global routes and 521 on the extracted wires. Hold repair may add
at most 10% of the top's cells, about twice what the count needs.

The last hold repair reads the wires as sign-off extracts them. The router's
own extraction gives the same wires about 9% more capacitance, which slows the
data paths more than the clock tree's trunk on M6 and M7, so it reads hold a
little better than sign-off does. After detailed routing (and at the top after
the ECO stage), the routed DEF is extracted by sign-off's extractor with the
kit's rules and via resistances, and a hold stage pads only the ends that miss
the aim of the extracted wires on that extraction: 2 ps at the top and 5 ps in
the partition, whose hold reads a few picoseconds worse in flat timing than
alone. The repair rounds of the routing stage keep the router's extraction,
because each round routes again and extracts again in one session, and the
sign-off extractor runs in another tool that reads the layout only as a DEF.
The final DEF is extracted the same way, and that one SPEF is handed off and
read by the partition's views, the model check, the reports and flat timing.


Spare cells
===========

From release 1.5 both levels carry spare cells, so that a later functional fix can
be made in metal only. Such a fix must keep every cell of the base layers where it
is, fill included, so every cell that it can need, hold padding too, has to be in
the layout already. The spares are grouped in clusters, each with its own tie
cells, and a fix rewires the nearest clusters.

Contents
--------

A cluster holds the kinds of cell that the functional ECOs of releases 1.2 and 1.4
used, at their drive or stronger, plus delay cells for hold and two scan flops.
Every cluster is the same, 29 cells in 13.0 um of row (3.51 um2):

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - cell
     - count
     - used by
   * - ``SDFHx2``
     - 2
     - the four ``match_disable`` bits of release 1.4
   * - ``NAND2x1``, ``NOR2x1``, ``OR2x2``
     - 2 each
     - load and hold selects, address decode, grant and free-term ORs (1.2, 1.4)
   * - ``NAND3x1``, ``AND2x4``, ``AND3x1``, ``OR3x1``, ``OR4x1``
     - 1 each
     - address decode, write enable, ``data[3:0]`` not all ones (1.4); an ``AND2x4`` covers the ``AND2x2``
   * - ``OAI22x1``
     - 2
     - next state of a register bit from its load and hold terms (1.4)
   * - ``AOI22x1``, ``AO21x2``, ``XOR2x1``
     - 1 each
     - the low grant of 1.2, and a compare or a two-input choice
   * - ``INVx1``
     - 2
     - an inverted grant (1.2)
   * - ``INVx8``, ``BUFx6f``
     - 2, 1
     - drivers of the long nets to the slot choice (1.4)
   * - ``HB1xp67``, ``HB4xp67``
     - 2 each
     - hold padding of a new path, in the level's delay cell flavour (RVT at the top)
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - the cluster's constants

Every gate input is tied to one of the cluster's two tie nets, alternating from
cell to cell so that each tie cell drives about half of them, and every gate
output is open. Gates and tie cells are dont-touch, so no repair resizes,
buffers or removes them, and all spares are placed FIRM, so no later
placement moves them.

The spare flops stay free for the clock tree. A flop's D is tied low, its SE is on
``scan_en``, and its clock pin is on the clock port's net when it is inserted, so
the tree makes it a sink of an ungated leaf of that clock. At the top the first
flop of every cluster is on ``core_clk``, and the second goes to ``fab_clk`` where
four fabric flops or more lie within 15 um of the cluster, so the clusters beside
the fabric logic (clip port, result port, the FIFOs' fabric sides) have one flop of
each clock and every cluster has a core flop. The clock tree stage gives the other
fabric flops the slow flop where their setup allows, but leaves fixed flops as they
were placed, so the spare flops stay ``SDFHx2`` in LVT. The flops are inserted before the
chains are stitched, so the stitcher and the reordering along the tree treat them
like any other flop, and their links get hold repair in the base.

Placement
---------

Clusters are inserted in the global placement stage, after the first global
placement and before the scan stitching, on a staggered grid of points. A point
moves to the nearest row space within half its pitch that is free of fixed cells
and placement regions, and the cluster's cells are laid out from there in rows of
up to 4.4 um, about three rows of 0.27 um. A point with no such space, in a soft
blockage (the channels' interiors, which carry only the buses' repeaters), or
within 0.6 of a pitch of a cluster already placed, is dropped. The incremental
placement then moves the placed cells out of the way.

* At the partition a pitch of 20 um covers the boxes that hold the flops of the
  match control, the normalizer and the class queue, where a fix of the
  classification would go, and 34 um covers the rest.
* At the top, a pitch of 20 um covers the boxes that hold the flops of the
  decoder, the issue stage, the merge, the result port and the two FIFOs, and
  60 um covers the rest. Those boxes span the spine, so the spine gets the dense
  grid and the channel mouths the sparse one. The places of this logic in the
  spine differ from one placement to the next (the merge and the decoder traded
  ends between two runs of release 1.5), and a grid over the whole spine keeps
  the spares near it wherever it lands.

The pitches come from the area and from the fixes that the spares must carry. A
cluster of 3.51 um2 at 1.5% of a level's standard-cell area gives about 14
clusters for the partition (3,300 um2) and 28 for the top (6,650 um2), and the
bound of 2% allows 18 and 37. Release 1.4's register group needs four flops, four
``OAI22x1`` and three ``INVx8`` within 20 um of cells that lie in a 4 x 18 um
strip, so three or more clusters must lie within 20 um of each of them. A staggered grid of pitch p puts
3.6 x (20 / p)^2 clusters on average within 20 um of a point, 3.6 at 20 um and
3.0 at 22 um. Trials on one global placement of the top put the dense grid at
18, 20 and 22 um against the replay below: 18 and 20 um passed, 22 um left
three to six cells of that group without a spare, and 20 um with one
``INVx8`` a cluster left one ``INVx8``. The spine therefore takes 20 um and
two ``INVx8`` a cluster. A uniform grid at the partition's share would give
each place about two clusters within 20 um (3.6 x (20 / 27)^2), which carries a
fix of two flops, so the partition's grid is dense only where its control logic
sits.

Chains
------

The spare flops lengthen the chains. The partition's planned chain length goes
from 660 to 667, which holds 2,621 flops and up to 20 clusters in four balanced
chains ((2,621 + 40) / 4 = 665.25, so at most 666), and the top counts each
partition chain at 667. The top
keeps its plan of 1,000 for the core chains and 1,250 for the fabric chain.

Spare report and replay
-----------------------

``make spare-report`` lists each cluster with its contents and place, the count
and area of the spares, and each level's cell area and placed cells without
them. It replays the ECOs of releases 1.2 and 1.4 at the top: each cell that
those ECOs added, at the place that its record gives, must get a spare of its own
that implements its function (the same function, or one that covers it with
inputs tied to non-controlling values) at the same drive or stronger, within
20 um. The partition has no ECO record, so the replay there runs on a
representative fix in the match control and the classifier
(``scripts/spare_replay/hrc_match.csv``). The report fails on any cell left over,
and on a spare area outside 1% to 2% of the level's standard-cell area.

Checks that meet the spares
---------------------------

* ``make constant-registers`` stays on the synthesized netlists, which hold no
  spares.
* ``make spare-flops`` shows that the flops of a level's final netlist that its
  synthesized netlist lacks are exactly the spare flops, each with D tied.
* The hold cell count leaves the spares out.
* ``make scan-shift`` shifts through every chain with the spare flops on them.

Using a spare
-------------

A metal-only fix takes the spares nearest to the logic that it changes. A gate is
used by moving its inputs from the tie net to the signals that it needs and
giving its output a net, which first needs dont-touch cleared on the cell and on
the tie net. A new state bit takes a spare flop: its D moves from the tie net to
the new next-state logic and its QN feeds the fix, while its clock, SE and chain
links stay as they are, so the chain and the clock tree are unchanged. A new path
that misses hold at FF takes ``HB1xp67`` or ``HB4xp67`` cells from the same
clusters. The example of release 1.4 (a four-bit register on a decoder address)
added 24 cells in three places about 60 um and 120 um apart: a register group of
four flops, four ``OAI22x1``, three ``INVx8``, a ``BUFx6f`` and five gates, an
address decode of three gates, and the four gates of the free terms. Rebuilt from
spares it takes at least five clusters, two at the register group (two flops, two
``OAI22x1`` and two ``INVx8`` each), one at the decode and two at the free terms
(three ``OR2x2``). A new fabric state bit takes one of the ``fab_clk`` flops and
both ``HB4xp67`` of its cluster, since a fabric path needs 50 to 65 ps of padding
at FF.

Result port region
------------------

The result register ``u_result_port.res_word`` and ``res_valid`` take their data
from the result FIFO's read mux, and the read enable from ``res_ready`` drives
that mux. Release 1.3 left these flops free, and global placement put half of the
register toward the ``res_data`` pins, so the ``res_ready`` path ran from the east
edge to the spine and back and kept only 49.6 ps at SS. From release 1.5 the 53
flops are held in an exclusive region at 70% utilization, centred on the FIFO's
words where the read mux sits, through global and detailed placement. The region
is released at the end of the placement stage, so that the hold cells that the
later stages add for these flops may stand in its rows, and the flops stay where
they were placed, and the threshold recovery of the ECO stage leaves
every cell in the fanout of ``res_ready`` in LVT. The path's target is +150 ps at
SS in sign-off.

Power and IR drop
=================

The static IR drop may be at most 3% per rail. Because the drops of the two
levels add, the budget is split as 0.5% inside a partition and 2.5% at the
top, which at the typical 0.7 V is 3.5 mV and 17.5 mV.

Macro power counts at least the estimates of 2 mW per frame bank and 3 mW per
template macro, 16 mW and 48 mW in all. The template macro's Liberty gives
about 2.95 mW when clocked every cycle at 1.05 GHz (2 x 1.345 pJ per cycle
plus 0.13 mW leakage), and a frame bank up to 2.8 mW per clocked port. The
clocks are gated, and the workload draws less. The power analysis adds a
fixed amount to what Liberty gives each macro on the workload: 2.9 mW per
template macro, so that the least active one (0.13 mW in Liberty) reaches
3 mW, and 2 mW per frame bank. Every other macro then counts above its
estimate, which errs high. These figures rest on typical-only macro views
and are estimates.

At the top, the ECO stage moves logic cells outside the clock tree to RVT
where their output has more than 60 ps of setup slack at SS, and moves back
any that fall under 20 ps. RVT cells share the LVT cells' layout apart from
the implant, so the swap needs no routing. A cell whose input net also feeds a
register or macro input straight stays LVT, since an RVT input loads the net
less and speeds the path into that register. Release 1.1 has about 17,600
logic cells in RVT, which made up for the larger clock tree of its placement.

The whole block comes to roughly 110 to 140 mW, 1.4 to 1.8 W/mm2, and the
spine with its eight banks is the densest region. The partition grid has M1
rails, M2 followpins and M5/M6 straps, with its power pins on the M6 straps.
The top adds an M8/M9 mesh over the die and drops onto the partitions' M6
straps through M7 straps at a 10.8 um pitch. The drop is judged at the
typical corner from feed points at the bump sites that the integration notes
assume.

The first top grid had 1.6 um M8 and M9 straps every 25 um and dropped 5.8%
on VDD, most of it in the mesh itself. Current from a bump had to run up to
12 um along one thin M9 strap to reach an M8 strap of its net, and every
strap carried the load of a 25 um band. The mesh is now uniform at the
widest straps that the kit allows, 1.9 um with 1 um spacing, so each net has
an M8 and an M9 strap every 5.8 um and a 16 um pad covers two or three of
them. That serves the spine as well as any local widening could, since the
straps there are already at the width limit. The top now drops 1.65% on VDD
and 1.52% on VSS on the release layouts, worst at the north and south frame
banks, with a mean
drop of about 3 mV. The M7 straps stay at 10.8 um, which leaves the spine's M7
tracks to signal routing.
