======================
Goethite-EYE interface
======================

Goethite-EYE takes one unit interval (UI) from the resampler in each
``core_clk`` cycle and accumulates eye planes and a mean table from it. You set
it up and issue commands through AXI4-Lite registers on ``cfg_clk``, and you
read the accumulated data as one frame on a 128-bit AXI4-Stream on
``rd_clk``. This document gives what is seen at the ports and registers, and
the outcome wherever requests meet. The figures are for ``TIME_BINS`` = 16
unless a formula in ``TIME_BINS`` is given. ``MEAN_RAMS`` is
(30 * ``TIME_BINS`` + 32 + 63) / 64 in integer division, 8 at 16 bins and 7 at
12.


Ports
=====

The RTL declares the ports in the order of these tables. Pins follow the
neighbours' order on each edge, and the LEF gives each pin's position.

.. list-table:: Clocks and resets
   :header-rows: 1
   :widths: 18 8 8 18 48

   * - Port
     - Dir
     - Width
     - Clock
     - Edge and order
   * - ``core_clk``
     - in
     - 1
     - 889 ps
     - South, middle of the edge
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous assert
     - South, beside ``core_clk``
   * - ``cfg_clk``
     - in
     - 1
     - 1778 ps, synchronous 2:1
     - West, in the AXI4-Lite group
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous assert
     - West, in the AXI4-Lite group
   * - ``rd_clk``
     - in
     - 1
     - 1250 ps, asynchronous
     - South, east end of the stream group
   * - ``rd_rst_n``
     - in
     - 1
     - asynchronous assert
     - South, beside ``rd_clk``

.. list-table:: Record input and stop
   :header-rows: 1
   :widths: 18 8 14 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Edge and order
   * - ``rec_sample``
     - in
     - 8 * ``TIME_BINS``
     - ``core_clk``
     - South, on M5, in index order from west to east over the whole edge.
       ``rec_sample[b*TIME_BINS + t]`` is bit b of time bin t
   * - ``rec_bit``
     - in
     - 1
     - ``core_clk``
     - South, on M5, at the middle of the edge
   * - ``rec_valid``
     - in
     - 1
     - ``core_clk``
     - South, on M5, at the middle, beside ``rec_bit``
   * - ``trig_stop``
     - in
     - 1
     - ``core_clk``
     - South, beside ``rec_valid``

.. list-table:: Readout stream, AXI4-Stream master
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Edge and order
   * - ``m_axis_tdata``
     - out
     - 128
     - ``rd_clk``
     - South, on M7, middle third of the edge, in index order from west to
       east
   * - ``m_axis_tlast``
     - out
     - 1
     - ``rd_clk``
     - South, after ``m_axis_tdata``
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``rd_clk``
     - South, after ``m_axis_tlast``
   * - ``m_axis_tready``
     - in
     - 1
     - ``rd_clk``
     - South, after ``m_axis_tvalid``, followed by ``rd_clk`` and ``rd_rst_n``

.. list-table:: Settings and status, AXI4-Lite slave
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Edge and order
   * - ``s_axil_awaddr``
     - in
     - 8
     - ``cfg_clk``
     - West, write address channel first
   * - ``s_axil_awvalid``
     - in
     - 1
     - ``cfg_clk``
     - West
   * - ``s_axil_awready``
     - out
     - 1
     - ``cfg_clk``
     - West
   * - ``s_axil_wdata``
     - in
     - 32
     - ``cfg_clk``
     - West, write data channel
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``cfg_clk``
     - West
   * - ``s_axil_wvalid``
     - in
     - 1
     - ``cfg_clk``
     - West
   * - ``s_axil_wready``
     - out
     - 1
     - ``cfg_clk``
     - West
   * - ``s_axil_bresp``
     - out
     - 2
     - ``cfg_clk``
     - West, write response channel
   * - ``s_axil_bvalid``
     - out
     - 1
     - ``cfg_clk``
     - West
   * - ``s_axil_bready``
     - in
     - 1
     - ``cfg_clk``
     - West
   * - ``s_axil_araddr``
     - in
     - 8
     - ``cfg_clk``
     - West, read address channel
   * - ``s_axil_arvalid``
     - in
     - 1
     - ``cfg_clk``
     - West
   * - ``s_axil_arready``
     - out
     - 1
     - ``cfg_clk``
     - West
   * - ``s_axil_rdata``
     - out
     - 32
     - ``cfg_clk``
     - West, read data channel
   * - ``s_axil_rresp``
     - out
     - 2
     - ``cfg_clk``
     - West
   * - ``s_axil_rvalid``
     - out
     - 1
     - ``cfg_clk``
     - West
   * - ``s_axil_rready``
     - in
     - 1
     - ``cfg_clk``
     - West
   * - ``cfg_irq``
     - out
     - 1
     - ``cfg_clk``
     - West, after the read data channel. Registered

.. list-table:: Test
   :header-rows: 1
   :widths: 18 8 8 16 50

   * - Port
     - Dir
     - Width
     - Clock
     - Edge and order
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     - East. Drives ``SE`` of the clock gates
   * - ``test_mode``
     - in
     - 1
     - static
     - East. Bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk`` in ``shift``
     - East. Bits 13 to 0 are the ``core_clk`` chains, bit 14 the ``cfg_clk``
       chain and bit 15 the ``rd_clk`` chain
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk`` in ``shift``
     - East, same order as ``scan_in``. Driven low in the RTL

In functional operation ``scan_en`` and ``test_mode`` must be 0. The AXI4-Lite
interface has no PROT signals. The stream has no TKEEP, TSTRB, TID or TUSER.


Record input
============

The record input has no backpressure. ``rec_sample``, ``rec_bit``,
``rec_valid`` and ``trig_stop`` are sampled at each rising edge of
``core_clk``, and each edge captures one record, valid or not. Time bin t of
the UI is the byte {``rec_sample[7*TIME_BINS + t]``, ...,
``rec_sample[t]``}.

Binning
-------

Each sample is mapped to an amplitude bin with the offset and gain in use:

   bin = clamp(((sample - offset) * gain) >>> 5, 0, 63)

The sample and offset are unsigned 8 bits, their difference is signed 9 bits,
the gain is unsigned 8 bits, the product is signed 17 bits, and the shift is
arithmetic. The defaults (offset 0, gain 8) map a sample to sample / 4. For
example, with offset 64 and gain 16, a sample of 100 gives (36 * 16) >>> 5 = 18,
a sample of 200 gives 68, clamped to 63, and a sample of 10 gives a negative
value, clamped to 0.

What is counted
---------------

For record n, the pattern is {b[n-3], b[n-2], b[n-1], b[n], b[n+1], b[n+2]}
with b[n-3] as bit 5, where b is ``rec_bit``, and the plane is the middle three
bits {b[n-1], b[n], b[n+1]}. Record n is counted when all of these hold:

* records n-3 to n+2 all have ``rec_valid`` = 1,
* records n-3 to n were captured while acquiring, after the START took effect
  and before the stop-marked record,
* and, for each time bin t separately, first <= t <= last (the window). This
  condition applies to the eye counters and the sums, not to the counts.

For each counted record, and for each time bin t in the window, the eye counter
(bank t, plane, bin of sample t) increases by one and saturates at 65,535. The
mean row given by the pattern adds sample t into ``sum[t]``. The row's count
increases by one whatever the window. When the row's count is already
4,194,303, the whole row stays unchanged and the row-full event is set, while
the eye counters count the record as usual. ``UI_COUNT`` increases by one for
each counted record and saturates at 2^32 - 1.

The stop-marked record s is not counted, and its neighbours s+1 and s+2 need
only be valid. With all records valid and a stop on record s = 100, records 3
to 99 are counted, ``UI_COUNT`` reads 97 and ``STOP_INDEX`` reads 100. The
Goethite-EYE specification, section Counting rule, works this example through
the pipeline.

A COMMAND write is accepted at the ``cfg_clk`` edge of the later of its
address and data handshakes. Counted in ``core_clk`` rising edges from that
edge, a STOP marks the record captured at the third edge (the fourth when the
STOP arrives in the first cycle of acquiring), and record 0 of a START is the
record captured at the fifth. To line a model up with a run, you can also use
either of these:

* Align on the stop. ``trig_stop``, in a run that does not ignore it, marks
  exactly the record captured at the same edge, and ``STOP_INDEX`` gives that record's index counted from the
  first record captured after the START (index 0), so the START edge follows.
  ``STOP_INDEX`` identifies the record that a STOP command marks in the same
  way.
* Keep ``rec_valid`` low from the START write until ``STATUS`` reads
  acquiring. Each record whose six-record window is valid is then captured
  after the START.


Registers
=========

The registers are 32 bits wide at byte addresses on ``cfg_clk``. An access
whose address bits [1:0] are not 00 answers SLVERR and a read of it returns 0.
From release 3.1 (revision 0x03) such a write changes nothing. It writes no
register or setting, issues no command, sets no command-refused event and
clears no ``EVENTS`` bit. In earlier releases the write still acts on the
register of its word address (bits [7:2]). A write to 0x27 then sets
``STOP_ON_FULL``, a write to 0x05 issues a command and a write to 0x0D clears
``EVENTS`` bits. Software that also runs on those releases must use
word-aligned addresses. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 12 16 40

   * - Addr
     - Register
     - Bits
     - Access
     - Reset
     - Field
   * - 0x00
     - ``ID``
     - [31:16]
     - RO
     - 0x4745
     - Block code
   * -
     -
     - [15:8]
     - RO
     - ``TIME_BINS``
     - 0x10 at 16 bins, so ``ID`` reads 0x4745_1004 (0x4745_0C04 at 12)
   * -
     -
     - [7:0]
     - RO
     - 0x04
     - Revision: 0x04 from release 3.2, 0x03 in release 3.1, 0x02 in release
       2.2 and 3.0, 0x01 in earlier releases
   * - 0x04
     - ``COMMAND``
     - [0]
     - WO
     -
     - CLEAR
   * -
     -
     - [1]
     - WO
     -
     - START
   * -
     -
     - [2]
     - WO
     -
     - STOP
   * -
     -
     - [3]
     - WO
     -
     - DRAIN. ``COMMAND`` reads 0
   * - 0x08
     - ``STATUS``
     - [2:0]
     - RO
     - 0 (core)
     - State: 0 idle, 1 clearing, 2 acquiring, 3 stopping, 4 frozen,
       5 draining
   * -
     -
     - [3]
     - RO
     - 0 (core)
     - Cleared: a CLEAR has completed since the last core reset
   * -
     -
     - [4]
     - RO
     - see text
     - Settings differ: ``BINNING`` or ``WINDOW`` differs from the snapshot of
       the last CLEAR
   * -
     -
     - [5]
     - RO
     - 0 (core)
     - A command is held
   * -
     -
     - [6]
     - RO
     - 0 (power-up)
     - Stream busy: a frame is open, its closing beat is pending, or the
       stream side is in reset
   * - 0x0C
     - ``EVENTS``
     - [7:0]
     - RW1C
     - 0 (cfg)
     - [0] command refused, [1] eye counter saturated, [2] mean row full,
       [3] frame aborted, [4] stop done, [5] drain done, [6] clear done,
       [7] stopped on full
   * - 0x10
     - ``IRQ_ENABLE``
     - [7:0]
     - RW
     - 0 (cfg)
     - One enable per ``EVENTS`` bit
   * - 0x14
     - ``BINNING``
     - [7:0]
     - RW
     - 0x00 (cfg)
     - Offset
   * -
     -
     - [15:8]
     - RW
     - 0x08 (cfg)
     - Gain. ``BINNING`` resets to 0x0000_0800
   * - 0x18
     - ``WINDOW``
     - [3:0]
     - RW
     - 0 (cfg)
     - First bin of the window
   * -
     -
     - [11:8]
     - RW
     - ``TIME_BINS`` - 1 (cfg)
     - Last bin of the window. ``WINDOW`` resets to 0x0000_0F00 at 16 bins
   * - 0x1C
     - ``STOP_INDEX``
     - [31:0]
     - RO
     - 0 (core)
     - Index of the stop-marked record, latched at the stop
   * - 0x20
     - ``UI_COUNT``
     - [31:0]
     - RO
     - 0 (core)
     - Counted records since the last CLEAR, saturating at 2^32 - 1
   * - 0x24
     - ``CONTROL``
     - [0]
     - RW
     - 0 (cfg)
     - ``STOP_ON_FULL``: stop on the first counted write of 0xFFF0 or more
       (see Stop on full)
   * -
     -
     - [1]
     - RW
     - 0 (cfg)
     - ``IGNORE_TRIG``: ``trig_stop`` makes no stop (see Ignoring the
       trigger). From release 3.1. Reads 0 in earlier releases

In the reset column, (cfg) means the value after ``cfg_rst_n`` and (core) the
value after ``core_rst_n``. ``STATUS[4]`` has no meaning after a core reset
until the first CLEAR, and a testbench must ignore it then. ``STOP_INDEX`` and
``UI_COUNT`` are also cleared by CLEAR.

Access rules
------------

* The write address and write data may arrive in either order or together.
  The write response follows once both have been accepted.
* One write and one read are outstanding at a time. After accepting a write
  address (or write data), the block accepts no further one until the write
  response has been taken, and after accepting a read address it accepts no
  further one until the read data has been taken. Reads and writes proceed
  independently.
* The delay from a handshake to its response is not fixed. ``bvalid`` and
  ``rvalid`` stay high until taken.
* The word addresses of the table (0x00 to 0x24) answer OKAY, including writes to read-only
  registers, which are ignored, and reads of ``COMMAND``. Other word addresses
  answer SLVERR (2'b10), ignore writes and read 0. Addresses with bits [1:0]
  other than 00 answer SLVERR as described above.
* ``wstrb`` selects the bytes written on RW and RW1C registers. A
  ``COMMAND`` write needs ``wstrb[0]``, and without it does nothing.
* A ``COMMAND`` write with exactly one of bits [3:0] set issues that command.
  With none set it does nothing. With several set it does nothing and sets
  the command-refused event.
* ``EVENTS`` bits are sticky. Writing 1 to a bit clears it.
* ``cfg_irq`` is the OR of ``EVENTS`` and ``IRQ_ENABLE``, registered, so it
  follows a change of either by one ``cfg_clk`` cycle.
* A write is seen by every read accepted after the edge at which its write
  response is taken, and that includes its effect on ``STATUS[4]``.
* The clear-done, stop-done and drain-done events are in ``EVENTS`` for every
  read accepted after a ``STATUS`` read that shows the state following them.
* The settings in use are those that the core took at the last CLEAR. Writing
  ``BINNING`` or ``WINDOW`` does not change a run in progress. It sets
  ``STATUS[4]`` if the new value differs from the snapshot, and writing the
  snapshot value back clears it.
* Events that occur while ``cfg_rst_n`` is in effect are not recorded.


Commands
========

A command is issued by a ``COMMAND`` write. A command that is not held takes
effect in the core domain within 5 ``core_clk`` cycles of the ``cfg_clk`` edge
at which its write is accepted, or one cycle later when it reaches the core
in the cycle in which a held command runs (see Record input for the records that a STOP
and a START meet). Commands take effect in the order of their writes, each
once. The table gives the result of each command in each state.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 12 18 18 12

   * - Command
     - idle
     - clearing
     - acquiring
     - stopping
     - frozen
     - draining
   * - CLEAR
     - clearing
     - held
     - refused
     - held
     - clearing
     - refused
   * - START
     - acquiring if cleared and settings unchanged, else refused
     - held
     - refused
     - held
     - acquiring if settings unchanged, else refused
     - refused
   * - STOP
     - refused
     - cancels a held START without an event, else refused
     - stopping
     - cancels a held START without an event, else ignored without an event
     - refused
     - refused
   * - DRAIN
     - draining, unless the stream is busy (refused)
     - held
     - refused
     - held
     - draining, unless the stream is busy (refused)
     - refused

"Cleared" is ``STATUS[3]``, "settings unchanged" is ``STATUS[4]`` = 0 and
"stream busy" is ``STATUS[6]`` = 1. A refused command sets the command-refused
event and has no other effect.

There is one hold slot, shown in ``STATUS[5]``. A command arriving in clearing
or stopping with the slot full is refused, except for a STOP, which cancels a
held START and is otherwise ignored in stopping. A held command runs when the
transient state ends, judged by the same table in the new state (idle after
clearing, frozen after stopping).

In release 3.1 and earlier a STOP in stopping is ignored also when a START is
held, and the START runs when stopping ends.

The states behave as follows.

* clearing lasts 132 ``core_clk`` cycles, the 128 zero writes and the cycles
  for the last one to land. It writes zero to all eye counters
  and mean rows, clears ``UI_COUNT`` and ``STOP_INDEX``, takes the
  settings as they are when clearing begins, then sets the cleared flag, goes
  to idle and sets the clear-done event.
* acquiring counts records by the rule in Record input. A START from frozen
  goes on accumulating onto the planes and ``UI_COUNT``, and ``STOP_INDEX``
  counts from the new START.
* A STOP while acquiring, ``trig_stop`` sampled high while acquiring in a run
  that does not ignore it (see Ignoring the trigger), a ``cfg_rst_n`` while
  acquiring, or a full eye counter with ``STOP_ON_FULL`` (see Stop on full)
  marks the record captured at the edge where it takes effect. The state is
  stopping until every counted record before the mark is written, then
  frozen, with ``STOP_INDEX`` latched and the stop-done event set.
* draining sends one frame (see Readout frame), then returns to the state it
  came from, idle or frozen, and sets the drain-done event. The drain ends
  when its last beat is in the FIFO, which can be well before the beat is
  taken on the stream.

``trig_stop`` is a level, sampled at each ``core_clk`` edge, and acts only
while acquiring. If it stays high, only the first edge makes a stop, because
the state has left acquiring at the next one. A ``trig_stop`` that is
already high when a START takes effect marks record 0, so ``STOP_INDEX``
reads 0 and nothing is counted. A run that ignores the trigger makes neither
stop.

Stop on full
------------

``CONTROL[0]`` (``STOP_ON_FULL``) lets the block stop itself before an eye
counter saturates, so that the densest bins keep their shape. The core takes
the bit when a START takes effect and keeps it for the whole run. A write while
acquiring therefore applies from the next START. The bit is not one of the
settings that ``STATUS[4]`` compares, and CLEAR does not change it.

While acquiring with the bit taken as 1, the first counted record that writes
an eye counter value of 0xFFF0 (65,520) or more, in any bank, is the crossing
record. If its index is n (counted as ``STOP_INDEX`` counts), the block stops
exactly as for ``trig_stop`` sampled with record n + 8:

* record n + 8 is marked, so records up to n + 7 can still be counted and
  ``STOP_INDEX`` reads n + 8,
* the state goes through stopping to frozen and the stop-done event is set,
* the stopped-on-full event (``EVENTS[7]``) is set when the stop takes effect.

At most 7 counted records follow the crossing record, and each adds at most one
to a counter. A counter that holds at most 0xFFF7 (65,527) when the START takes
effect therefore never reaches a hit at 0xFFFF before the stop, so it does not
saturate and ``EVENTS[1]`` stays 0. After a CLEAR every counter is 0, so a run
from a cleared state with ``STOP_ON_FULL`` = 1 ends with every counter at most
0xFFF7. After a START from frozen with a counter already at 0xFFF0 or more, the
first counted record that hits it is the crossing record, and a counter above
0xFFF7 can still saturate in the records before that stop.

With a fixed input that hits one counter in every bank on every record, and all
records valid after a START from a cleared state, the crossing record is the
65,520th counted record, which is record 65,522. The block stops with
``STOP_INDEX`` = 65,530, ``UI_COUNT`` = 65,527 and the hit counters at 0xFFF7.

The writes of a CLEAR and the reads of a drain are not counted records and
never make a stop. With ``STOP_ON_FULL`` = 0 the block counts on to saturation
and sets ``EVENTS[1]``, as in earlier releases.

Ignoring the trigger
--------------------

From release 3.1, ``CONTROL[1]`` (``IGNORE_TRIG``) lets a run go on whatever
``trig_stop`` does. The core takes the bit when a START takes effect and keeps
it for the whole run, as it does ``STOP_ON_FULL``, so a write while acquiring
applies from the next START. A write of the bit needs ``wstrb[0]``. The bit is
not one of the settings that ``STATUS[4]`` compares. CLEAR and ``core_rst_n``
leave it unchanged, and ``cfg_rst_n`` clears it.

While the run's copy is 1, ``trig_stop`` makes no stop, also when it is high
as the START takes effect. The run still stops on these, each marking the
record captured at the edge where it takes effect:

* a STOP,
* the stop on full, when the run took ``STOP_ON_FULL`` as 1,
* a ``cfg_rst_n``.

With ``STOP_ON_FULL`` taken as 0 as well, only a STOP or a cfg reset ends the
run, and the counters can saturate. With the run's copy 0, ``trig_stop`` acts
exactly as in release 3.0, including the mark on record 0 when it is already
high at the START.

In release 3.0 and earlier ``CONTROL[1]`` reads 0 and ignores writes, and
``trig_stop`` always stops a run. The revision in ``ID`` tells the releases
apart.


Readout frame
=============

A frame is a sequence of 128-bit beats. It holds the eye banks first, then the
mean table, and ``m_axis_tlast`` is 1 on its last beat only. At 16 bins it has
1,280 beats (1,024 at 12).

Eye part
--------

For bank t = 0 to ``TIME_BINS`` - 1 and k = 0 to 63, beat 64t + k carries word
2k of bank t in ``tdata[63:0]`` and word 2k+1 in ``tdata[127:64]``. A word at
address {plane[2:0], bin[5:2]} holds the four counters of bins
{bin[5:2], 00} to {bin[5:2], 11}, with counter k at bits [16k+15:16k]. The
counter of bank t, plane p and amplitude bin a is therefore in

   beat 64t + 8p + a / 8 (integer division), bits [16(a mod 8) + 15 : 16(a mod 8)]

Mean part
---------

For row r = 0 to 63 (the pattern) and j = 0 to ceil(``MEAN_RAMS``/2) - 1, beat
64 * ``TIME_BINS`` + r * ceil(``MEAN_RAMS``/2) + j carries word r of mean macro
2j in ``tdata[63:0]`` and word r of macro 2j+1 in ``tdata[127:64]``, or zeros
where that macro does not exist. At 16 bins each row takes four beats, laid out
as below.

.. list-table:: Mean row r, beat 1024 + 4r + j, at 16 bins
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Content
   * - [29:0]
     - ``sum[4j]``
   * - [59:30]
     - ``sum[4j+1]``
   * - [63:60]
     - ``count[8j+3:8j]``
   * - [93:64]
     - ``sum[4j+2]``
   * - [123:94]
     - ``sum[4j+3]``
   * - [127:124]
     - ``count[8j+7:8j+4]``

The count is 32 bits and cannot exceed 4,194,303, so bits [31:22] are 0. At
12 bins beats j = 0 to 2 are laid out the same way for sums 0 to 11 and count
bits [23:0], and beat 3 holds ``count[31:24]`` in bits [7:0] with zeros above.

Stream rules
------------

The stream follows AXI4-Stream. Once ``m_axis_tvalid`` is 1, it stays 1 with
``m_axis_tdata`` and ``m_axis_tlast`` unchanged until ``m_axis_tready`` takes
the beat, except when ``rd_rst_n`` is asserted. ``m_axis_tvalid`` may be 0
between beats of a frame, and only ``m_axis_tlast`` marks the end of one. A
frame carries the macro contents as they were when it was drained. Frames from
successive drains follow each other on the stream in order.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Consecutive counted records hit the same eye word, on the same counter
       or on different counters of the word
     - Each record adds one to its own counter. Nothing is lost or doubled
   * - Consecutive counted records hit the same mean row
     - Each record adds its samples and one count
   * - A counted record follows an uncounted one on the same word, after a
       ``rec_valid`` gap or at the start of a run
     - Only counted records change the planes
   * - Two commands written back to back while clearing or stopping
     - The first is held and runs when the state ends. The second is refused,
       except for a STOP, which cancels a held START and is otherwise ignored
       in stopping
   * - CLEAR then START written back to back
     - The START is held during clearing and starts acquisition after it
   * - CLEAR, START and STOP written back to back
     - The STOP cancels the held START without an event. The block ends in
       idle and acquires nothing
   * - STOP then DRAIN written back to back
     - The DRAIN is held during stopping. The frame contains all records
       counted before the mark
   * - Any command while draining
     - Refused. START, CLEAR and DRAIN are accepted again once the last beat is
       in the FIFO, and a new frame follows the previous one on the stream
   * - DRAIN while the stream is busy
     - Refused
   * - STOP and ``trig_stop`` in the same cycle
     - One stop, marking the record captured at that edge. No event beyond
       stop done
   * - STOP written shortly after a ``trig_stop``
     - Ignored if it arrives in stopping, refused with the event if it arrives
       in frozen. Which one applies depends on the command latency, so a test
       must accept either
   * - ``trig_stop`` while not acquiring
     - Ignored
   * - ``trig_stop`` while acquiring, or high when the START takes effect, in
       a run that took ``IGNORE_TRIG`` as 1
     - No stop and no event. A STOP at the same edge makes its own stop
   * - A crossing record whose stop takes effect at the same edge as a STOP,
       a ``trig_stop`` or a ``cfg_rst_n``
     - One stop, marking the record captured at that edge. ``EVENTS[7]`` is
       set unless the cfg reset is in effect, when events are not recorded
   * - A crossing whose stop would take effect in stopping, after a STOP,
       ``trig_stop`` or cfg reset has marked an earlier record
     - No second stop and no ``EVENTS[7]``. The counters gain at most the
       records before the mark
   * - Records that cross in several banks at once, or several crossings in
       a row
     - One stop, from the first crossing record, and one ``EVENTS[7]``
   * - ``STOP_ON_FULL`` or ``IGNORE_TRIG`` written while acquiring
     - No effect on the run. The next START takes the new value
   * - ``STOP_ON_FULL`` or ``IGNORE_TRIG`` written while a START is held in
       clearing, or shortly after a START write
     - The run takes the value that ``CONTROL`` holds when the START takes
       effect, which for a held START can be a value written after it
   * - A read and a write of one register accepted in the same cycle
     - The read returns the value before the write
   * - An ``EVENTS`` bit set by the block and cleared by a write in the same
       cycle
     - The bit stays set
   * - Two events of different kinds in the same cycle
     - Both bits are set
   * - ``BINNING`` or ``WINDOW`` written while a CLEAR is being issued or is
       running
     - Whether the snapshot holds the old or the new value is free. ``STATUS[4]``
       after the clear-done event shows which
   * - ``BINNING`` or ``WINDOW`` written while acquiring
     - No effect on the run. ``STATUS[4]`` becomes 1 and the next START is
       refused until a CLEAR
   * - ``m_axis_tready`` low for any length during a drain
     - No beat is lost or repeated. The drain stalls with the FIFO full and
       resumes when beats are taken
   * - A reset during a transfer between clocks (a command toggle, an event,
       a FIFO word)
     - The transfer completes or is dropped as a whole. A reset never creates
       a command or repeats one

Acquisition, clear and drain do not meet on the macro ports, because
one state machine owns them and the table above holds or refuses whatever
would overlap.


Resets
======

Each reset is active low and can be asserted at any time, without reference
to a clock. The logic acts on it at the rising edges of its own clock. In the
``cfg_clk`` and ``rd_clk`` domains that starts at the first edge after the
assertion. The ``core_clk`` domain sees all three resets, each through a
synchronizer that ends in a copy register. The copy register takes the
assertion at the first ``core_clk`` edge, and the core logic acts on it from
the second. An assertion that arrives too close before an edge for the copy
register to take it is taken one edge later. A reset is in effect until its
synchronizer releases it, two edges of its own clock after the port is
released, or three edges in the ``core_clk`` domain. With ``test_mode`` = 1
the synchronizers and copy registers are bypassed, so every domain acts from
its first edge after the assertion until the port is released. The minimum
lengths are below, and the Goethite-EYE specification, section Clocks and
resets, derives them.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum length
     - Clocks that must run during it
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles (14.2 ns)
     - ``core_clk``, ``cfg_clk``
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles (14.2 ns)
     - ``cfg_clk``, ``core_clk``
   * - ``rd_rst_n``
     - 13 ``rd_clk`` cycles (16.3 ns)
     - ``rd_clk``, ``core_clk``

At power-up all three resets must be applied together, each for at least its
minimum. Only then are all outputs defined. A reset of one domain alone defines
that domain's state as below and leaves the others as they were.

AXI4-Lite readies
-----------------

``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` go low at the
first ``cfg_clk`` rising edge after ``cfg_rst_n`` or ``core_rst_n`` is
asserted, not at the assertion itself. They stay low while either reset is in
effect, and for two ``cfg_clk`` cycles after the ``cfg_clk`` side sees both
released. A handshake at that first edge completes normally in a core reset
and is dropped in a cfg reset (see the tables below). No handshake completes
at any of the first four ``cfg_clk`` rising edges after the later of the two
ports is released, and the first can complete at the fifth. With
``test_mode`` = 1 the reset synchronizers are bypassed, and the first
handshake can complete at the third edge. An access presented in the first
cycle after a reset ends waits for its ready and then completes normally. Do
not start a transfer in the cycle in which you assert a reset.

Core reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Interface
     - During the reset
     - After the reset
   * - Record input, ``trig_stop``
     - Ignored
     - State idle and not cleared, so nothing is counted until a CLEAR and a
       START
   * - AXI4-Lite
     - Readies low from the first ``cfg_clk`` rising edge after the
       assertion. A handshake at that edge, and a transfer already accepted,
       complete with the normal response. Reads of ``STATUS``,
       ``STOP_INDEX`` and ``UI_COUNT`` may return the old or the reset value
     - Readies low for two more cycles. ``STATUS`` reads idle with cleared 0
       and held 0, ``STOP_INDEX`` and ``UI_COUNT`` read 0. ``EVENTS``,
       ``IRQ_ENABLE``, the settings, ``CONTROL`` and ``cfg_irq`` are
       unchanged. The next START takes ``STOP_ON_FULL`` and ``IGNORE_TRIG``
       again
   * - Commands
     - A command written shortly before or during the reset may or may not run
       before it. Its effect on the state is wiped, but it may have set an
       event, so a test must not check ``EVENTS`` for it
     - As the table in Commands, from idle. DRAIN works without a CLEAR,
       because the macro contents are kept
   * - Stream
     - Unchanged. The FIFO and the stream side are not reset, and the beats in
       the FIFO keep being sent under the stream rules
     - If a frame was open, one closing beat follows (below)

A frame is open from its first beat until its beat with ``tlast`` is written
into the FIFO. When a core reset ends with a frame open, the stream carries the
first k beats of that frame, those written into the FIFO before the reset
(1 <= k <= 1,279 at 16 bins), then one beat of all zeros with
``m_axis_tlast`` = 1. The closing beat is issued as soon as the FIFO has room,
which sets the frame-aborted event, and is written two cycles later. Until then
``STATUS[6]`` is 1 and DRAIN is refused. A core reset after the last beat of a frame is in the FIFO changes
nothing on the stream and sets no event, so a frame that already has its
``tlast`` is never followed by an extra beat. A core reset during clearing
leaves the macros partly cleared, with cleared 0.

Cfg reset alone
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Interface
     - During the reset
     - After the reset
   * - Record input, ``trig_stop``
     - An acquisition stops as if STOP had been written, also one that
       ignores ``trig_stop``. The stop marks the record captured at the first
       ``core_clk`` rising edge after the assertion. Records before the mark
       are counted as usual
     - The state is frozen if it was acquiring, with ``STOP_INDEX`` giving the
       marked record
   * - AXI4-Lite
     - The readies, ``bvalid``, ``rvalid`` and ``cfg_irq`` go low at the
       first ``cfg_clk`` rising edge after the assertion. A handshake at that
       edge and a transfer in flight are dropped without a response
     - Readies low for two more cycles. ``EVENTS``, ``IRQ_ENABLE``,
       ``BINNING``, ``WINDOW`` and ``CONTROL`` hold their reset values. ``STATUS``,
       ``STOP_INDEX`` and ``UI_COUNT`` keep the core's values
   * - Commands
     - A held command is dropped and the slot emptied. No command is created
     - If the default settings differ from the snapshot, ``STATUS[4]`` is 1
       and START is refused until a CLEAR
   * - Stream
     - Unchanged. A drain in progress goes on
     - Unchanged

Events during the reset, such as the stop done of the stop that the reset
causes, are not recorded.

Stream reset alone
------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Interface
     - During the reset
     - After the reset
   * - Stream
     - ``m_axis_tvalid`` is low from the first ``rd_clk`` edge in reset, and
       ``m_axis_tready`` is ignored. The beats in the FIFO are lost, and a
       frame being sent is cut
     - ``m_axis_tvalid`` stays low until a new drain writes a beat
   * - Commands
     - A drain in progress is aborted and the state returns to idle or frozen
       without the drain-done event. The frame-aborted event is set, as it is
       when the reset cancels a pending closing beat. A frame whose last beat
       is already in the FIFO is cut without the frame-aborted event, because
       its drain-done event is already set. A stream reset while
       ``core_rst_n`` is in effect sets no event, because the core records no
       event during its own reset. ``STATUS[6]`` is 1, so DRAIN is refused
     - DRAIN is accepted again once the stream reset is released in the core
       domain
   * - Record input, AXI4-Lite
     - Unchanged
     - Unchanged

The receiver of the stream must share ``rd_rst_n`` and discard a partial frame
that it holds.

In release 3.1 and earlier ``STATUS[6]`` reads 0 while the stream side is in
reset, and a stream reset that cancels a pending closing beat sets no event.
