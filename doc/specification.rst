==========================
Goethite-EYE specification
==========================

Goethite-EYE accumulates eye diagrams for one channel of the oscilloscope
acquisition ASIC. In each core cycle it takes one unit interval (UI) from the
resampler, made of ``TIME_BINS`` 8-bit samples across the UI, the decided bit
and a valid. Each sample is counted into a 64-bin amplitude histogram for its
time bin, on one of eight planes chosen by the previous, current and next bit.
In the same cycle the raw samples are added into per-pattern sums, one row for
each six-bit pattern, from which you get the mean waveform, data-dependent
jitter and ISI. You set the block up and issue commands over AXI4-Lite, and you
read the planes out over a 128-bit AXI4-Stream after a stop.

The block is hardened flat in ASAP7 as one level, ``goethite_eye``, with a core
clock of 889 ps (1.125 GHz). One layout serves two speed grades, the 1.125 GHz
block and a 1.2 GHz grade with a core clock of 833 ps (see Clocks and resets). Its ports, registers and the outcome of each
request are given in the Goethite-EYE interface. This document describes how
the block is built and derives its sizes and margins.


Sizing
======

The parameter ``TIME_BINS`` sets the samples per UI, the number of eye banks
and the number of mean sums. It must be a multiple of 4 so that the four bank
regions stay equal, and it is accepted in the range 12 to 16, which leaves 12
and 16. The planned value is 16, and the RTL is written for either.

A mean row holds ``TIME_BINS`` sums of 30 bits and a 32-bit UI count, packed
into 64-bit macro words, so the mean unit needs

   ``MEAN_RAMS = (30 * TIME_BINS + 32 + 63) / 64`` (integer division)

macros. At 16 bins the row is 512 bits in 8 macros, and at 12 bins it is 392
bits in 7 macros.

The cell estimate below is for 16 bins and was made before the commit stage
(see Pipeline) was added. The commit stage adds 1,930 register bits, 88 in each
bank and 522 in the mean unit, and the synthesized netlist grows from 5,782 to
7,700 flip-flops and from 45,636 to 48,080 cells. With the memory hold cells, trial r14c placed 58,105
instances at global routing (54,365 without the stage, r14a), and the
standard-cell area rose from 6,463 to 7,452 um2 inside the fixed outline.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16

   * - Unit
     - Instances
     - Cells each
     - Cells
   * - ``record_input``
     - 1
     - 900
     - 900
   * - ``eye_bank`` with its ``sample_binner``
     - 16
     - 1,500
     - 24,000
   * - ``mean_unit``
     - 1
     - 9,000
     - 9,000
   * - ``readout``, ``stream_fifo``, ``stream_out``
     - 1
     - 5,000
     - 5,000
   * - ``csr``
     - 1
     - 1,200
     - 1,200
   * - ``clock_regions``
     - 1
     - 100
     - 100
   * - Synthesized logic
     -
     -
     - 40,200
   * - Taps and end caps
     -
     -
     - 6,000
   * - Macro-input hold cells
     -
     -
     - 3,500 to 7,000
   * - Scan, clock tree and repair buffers
     -
     -
     - 3,000
   * - Placed standard cells
     -
     -
     - 52,700 to 56,200

The hold cells follow from the macro input pins. A 128x64 macro has 144 inputs
(two 7-bit addresses, two enables, 64 data and 64 mask bits) and a 64x64 macro
has 142, so the 24 macros at 16 bins have 3,440 inputs. Up to release 2.2 the
memories were clocked after their drivers, and those inputs took one or two
delay cells each. From release 3.0 the memories are clocked ahead of their
drivers, and the estimate's hold cells serve the other hold paths (see Clock
structure and budgets).

The target is 50,000 placed instances. At 12 bins the banks, the binners, the
mean sums and a quarter of the front shrink by about 8,500 cells, and the
macro inputs fall to 2,722, which gives about 43,000 to 46,000 placed cells.
Both sizes lie within a few thousand cells of the target on these estimates,
so ``TIME_BINS`` is set from the placed count of the first synthesis and
placement (see Status).


Pipeline
========

Record n is captured at edge 0 of ``core_clk``. The table gives the register
stages that follow.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Front and control (``record_input``)
     - Eye bank and mean unit
   * - 0
     - ``rec_sample``, ``rec_bit`` and ``rec_valid`` are captured. On the
       control branch ``trig_stop`` and the acquisition flag are registered
     -
   * - 1, 2
     - Alignment delay. After edge 2 the six-bit pattern of record n and its
       count bit are known
     -
   * - 3
     -
     - Binner stage 1 registers the product (sample - offset) * gain. The mean
       unit registers the samples, the pattern and the count bit
   * - 4
     -
     - Binner stage 2 registers the clamped bin, and the word address
       {plane, bin[5:2]} is presented to the macro's read address. The mean
       unit loads the row address, which is the pattern
   * - 5
     -
     - Macro read, with read data 218 ps after the edge. The write stage
       registers (write address, field, count bit, mark) load, and so do the
       registered forward selects
   * - 6
     -
     - The commit registers load the merged word, its address, field, write
       enable and mark
   * - 7
     -
     - The committed word is written. ``wdata``, ``waddr``, ``wen`` and
       ``wmask`` come from the commit registers
   * - 8, 9
     -
     - Reserved for transport registers between the south strip and the far
       regions

After edge 2, ``record_input`` presents these signals to the units:
``aligned_sample[8*TIME_BINS-1:0]`` (lane-major, ``aligned_sample[8t+7:8t]`` is
time bin t of record n), ``pattern[5:0]`` = {b[n-3], b[n-2], b[n-1], b[n],
b[n+1], b[n+2]} with b[n-3] as bit 5, ``plane[2:0]`` = ``pattern[3:1]`` =
{b[n-1], b[n], b[n+1]}, ``count`` (record n is counted, before the window) and
``mark`` (record n carries the stop mark).

A record's counters must be written within 9 cycles of its input register, so
that a stop lands on a known UI. The write is at edge 7. The commit stage at
edge 6 was added for the 1.2 GHz grade, so that the merge loops end at
flip-flops and the macro's 50 ps write setup falls outside them. If placement
shows that the wires from the south strip need transport registers, they use
edges 8 and 9, and the stop logic follows the real depth because each region
closes on its own sighting of the mark.

Each stage carries the count bit with its record, and each macro write is
qualified by it, so the eye planes and the mean table qualify the same records.


Counting rule
=============

Record n is counted when all of the following hold:

* records n-3 to n+2 all have ``rec_valid`` = 1,
* records n-3 to n were captured while acquiring, after the START took effect
  and before the stop mark,
* and, for each time bin t, t lies inside the window [first, last]. This last
  condition applies to the eye planes and the sums. The mean row's UI count
  counts the record whatever the window.

The stop-marked record s is not counted itself. Its two later neighbours, s+1
and s+2, need only be valid and may be captured at or after the stop. The last
record that can be counted is therefore s-1, which needs records s and s+1 to
be valid. A host STOP, or ``trig_stop`` sampled high while acquiring in a run
that does not ignore it (see Ignoring the trigger), marks the record captured
at that same edge. ``STOP_INDEX`` reads s, counted from the
first record captured after the START, which has index 0.

Worked example of a stop
------------------------

A CLEAR has run, all records are valid, the START took effect so that record
0 is the first one captured, and ``trig_stop`` is sampled high together with record s = 100.

.. list-table::
   :header-rows: 1
   :widths: 18 22 12 48

   * - Record
     - Window of records
     - Counted
     - Reason
   * - 0, 1, 2
     - starts before 0
     - no
     - Records -3 to -1 were not captured after the START
   * - 3 to 98
     - n-3 to n+2
     - yes
     -
   * - 99
     - 96 to 101
     - yes
     - Records 96 to 99 precede the mark, and 100 and 101 are valid
   * - 100
     - 97 to 102
     - no
     - Stop-marked record
   * - 101 and later
     -
     - no
     - Captured after the mark

After the stop, ``UI_COUNT`` reads 97 and ``STOP_INDEX`` reads 100. If record
101 had ``rec_valid`` = 0, record 99 would not be counted, while record 98,
whose window ends at record 100, still would be.

The stop is captured at edge E. Record 101 is captured at E+1, and record 100
leaves the alignment stage at E+2, so the front regions stay clocked through
E+2. Record 99 is written at its own edge 7, which is E+6. At that same edge
the commit registers load the mark of record 100, so ``mark_written`` rises
and each bank region and the mean region can close after E+6.


Memories and word maps
======================

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 16 34

   * - Macro
     - Count
     - Size (um)
     - Wrapper
     - Use
   * - ``fakeregfile_128x64``
     - ``TIME_BINS``
     - 8.36 x 33.6
     - ``eye_bank_ram``
     - One per time bin, eight planes of 64 counters
   * - ``fakeregfile_64x64``
     - ``MEAN_RAMS``
     - 8.36 x 28.0
     - ``mean_ram``
     - One mean row across all macros at the same address

Both macros are two-port, with a read port (``rclk``, ``raddr_in``,
``ren_in``, ``rdata_out``) and a write port (``wclk``, ``waddr_in``,
``wen_in``, ``wdata_in``, ``wmask_in``, where a mask bit of 1 writes its data
bit). Both clocks of a macro are driven by its region clock. All pins are on
the left edge on M4. The platform's Verilog model has the wrong ports, so the
project keeps its own behavioural models. A read returns ``mem[raddr]`` at the
``rclk`` edge when ``ren_in`` is 1 and holds ``rdata`` otherwise. A read that
meets a write of the same word at the same edge returns random data, so the
design must not rely on one. A write with ``wen_in`` = 1 updates the bits
that ``wmask_in`` selects.

The macros have only a typical timing view. Read data is taken as 218 ps after
the clock and setup and hold as 50 ps, each with a 10% derate (240 ps and
55 ps). The figures below that rest on these numbers are estimates.

Eye bank word
-------------

The word address is {plane[2:0], bin[5:2]}, 7 bits, and the 16-bit counter of
amplitude bin ``bin`` with ``bin[1:0]`` = k sits at bits [16k+15:16k]. Eight
planes of 64 counters fill 128 words of four counters.

Mean row
--------

The row address is the pattern. For macro m below ``TIME_BINS/2``, the word
holds ``sum[2m]`` at [29:0], ``sum[2m+1]`` at [59:30] and ``count[4m+3:4m]``
at [63:60]. At 16 bins that is all eight macros. When ``TIME_BINS/2`` is below
8, macro ``TIME_BINS/2`` holds ``count[31:4*(TIME_BINS/2)]`` in its low bits
and zeros above, so the count stays 32 bits wide at 12 bins (``count[31:24]``
in bits [7:0] of macro 6).


Merge rules
===========

Eye bank
--------

The read for a record is issued at edge 5 and its word is committed at edge 6
and written at edge 7. Two earlier writes can therefore be in flight at a
read. The record one ahead is still in the commit registers, and the record two
ahead is written at the edge of the read itself, where the macro returns
random data. Collisions are per word, not per counter.

The bank keeps both words. The commit registers hold the whole 64-bit merged
word of the record one ahead, and an older register holds the word of the
record two ahead, loaded from the commit registers at every edge. At edge 5
the bank compares the word address of the record entering the write stage with
the address in the write stage and with the address in the commit stage, and
registers the two results (``hit_newer``, ``hit_older``), each qualified by
the count bit of the record in flight that it matches (the write stage's for
``hit_newer``, the commit stage's for ``hit_older``). In the write stage the bank takes the commit word on
``hit_newer``, else the older word on ``hit_older``, else ``rdata``. It then
selects field ``bin[1:0]``, increments it with saturation at 65,535 and loads
the result into the commit registers. The macro write uses ``wmask`` to write
the field alone, with ``wdata`` holding four copies of a 16-bit commit counter
that loads the new counter beside the commit word. The memory's data pins then
hang on 16 flip-flops, each of which carries the memory's hold delay once. A
CLEAR commits a word of zeros with all four fields selected and is not
forwarded. The forward selects and the commit count bit
clear on a flush (CLEAR, a START or a gate reopening) and on reset.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Same word as record n
     - Read of record n+k sees
     - Source of the old word for record n+k
   * - k = 1
     - Record n still in commit
     - Commit word (``hit_newer``)
   * - k = 2
     - Record n written at the read's edge
     - Older word (``hit_older``), unless record n+1 also hit
   * - k >= 3
     - Record n written
     - ``rdata``, unless a nearer record hit

As an example, record n falls in amplitude bin 33, record n+1 in bin 34 and
record n+2 in bin 33, all on plane 111. All map to word {111, 1000} (address
120). Record n+1 takes the commit word, which holds field 1 incremented, and
increments field 2. Record n+2 matches both records in flight and takes the
commit word of record n+1, which holds both increments, and increments field 1
again. Records three or more apart need no forwarding, because the earlier
write is in the macro by the time of the later read.

Mean unit
---------

The mean unit does the same on its 6-bit row address, with the packed row in
its commit and older registers and every mean macro written from the commit
row (512 bits in 8 macros at 16 bins). For each counted record, ``sum[t]`` increases by ``sample[t]`` for
each bin t in the window, and the count increases by one. The row cap compare
runs in parallel with the adds on the same row. A full row is loaded into the
commit registers but neither written nor forwarded, because its forward selects
and write enable are qualified by the accumulate decision, not by the count
bit.


Window, saturation and row cap
==============================

The window [first, last] is given by the ``WINDOW`` register, and bin t is in
the window when first <= t <= last. Bins outside it are counted in neither the
eye planes nor the sums, while the mean row's count and ``UI_COUNT`` count
all counted records. A bank region whose four bins all lie outside the window
stays gated while acquiring.

The core takes offset, gain and window at each CLEAR, and those are the
settings in use until the next CLEAR. A START is refused while the registers
differ from that snapshot, because the sums and counts would otherwise mix
settings. With the window moved from [0, 15] to [8, 15] between two runs, for
example, the count of a row would double while its sum 0 did not, and the mean
of bin 0 would come out halved.

An eye counter saturates. A counted increment that meets 65,535 leaves it at
65,535 and pulses ``saturated``, which sets the saturation event. A constant
input reaches this after 65,535 UIs (58 us).

A mean row stops at a count of 4,194,303 (2^22 - 1). A counted record that
meets a full row leaves the whole row unchanged, sums and count, and pulses
``row_full``, which sets the row-full event. The eye counters count that
record as usual. The cap keeps each sum below 2^30, because each sample is at
most 255:

   255 * (2^22 - 1) = (2^8 - 1)(2^22 - 1) = 2^30 - 2^22 - 255 = 1,069,547,265

which is 4,194,559 below 2^30 = 1,073,741,824. The largest cap that would
still fit is 4,210,752, so 2^22 - 1 is the round value below it. A single
pattern received on each UI fills its row after 3.7 ms.


Stop on full
============

From release 2.2 the block can stop itself before an eye counter saturates,
so that the densest bins keep their shape. With ``CONTROL[0]`` (``STOP_ON_FULL``)
taken as 1 at the START, the first counted record that writes an eye counter
value of 0xFFF0 (65,520) or more makes a stop exactly as ``trig_stop`` does.
The Goethite-EYE interface, section Stop on full, gives the register, the event
and the cases where requests meet. This section derives how many records can
follow the crossing record.

The compare reads the commit registers, which hold the counter as written, so
it stays off the merge loop. Each bank registers its own flag, and ``readout``
registers the OR of the ``TIME_BINS`` flags once more beside the stop logic,
because the OR crosses the die from the four bank regions. For a crossing record n,
captured at edge 0, the stages are these.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Stop on full
   * - 6
     - The commit registers load record n's counter, 0xFFF0 or more, with its
       count bit
   * - 7
     - The bank's flag register loads ``commit_count`` and the AND of
       ``commit_counter[15:4]``
   * - 8
     - ``readout`` loads the OR of the flags, qualified by the run's copy of
       ``STOP_ON_FULL``, and the stop takes effect at this edge, marking the
       record captured at it, which is record n + 8

The stop-marked record is not counted, so the records counted after the
crossing record are at most n + 1 to n + 7, which is 7. Each adds at most one
to any counter, so a counter that is below 0xFFF0 before the crossing ends at
most at 0xFFF7, and one that is at most 0xFFF7 when the START takes effect is
never hit at 0xFFFF before the stop. The bound needed is 15 (0xFFFF - 0xFFF0),
which leaves 8 records of margin. These figures hold for the pipeline as built,
without transport registers. If the reserved edges 8 and 9 are ever used, the
commit and the flag move two edges later and 9 records follow the crossing
record, and each register added on the flag path itself adds one more, so up
to 6 such registers still keep the bound.

The run's copy of ``STOP_ON_FULL`` is taken at the START in the core domain,
so a write while acquiring changes nothing until the next START. It is not a
setting that ``STATUS[4]`` compares, since it does not change what a counted
record adds. No flag is left set when a bank region's clock stops. With the
stop mark on record s, captured at edge E, the commit registers load record s
at E + 6, and the region closes after ``bank_marked`` rises at E + 7, so its
last clocked edge is E + 8. At E + 7 the flag loads record s's commit stage,
whose count bit is 0, and at E + 8 that of record s + 1, which is not counted
either. The flush, which clears the flags outside acquiring and stopping, acts
only at a reopened region's first edge, so it is not what protects the next
START. A crossing whose flag reaches the stop logic in stopping finds the
state no longer open and makes no second stop and no event.


Ignoring the trigger
====================

Release 3.1 adds ``CONTROL[1]`` (``IGNORE_TRIG``), with which a run goes on
whatever ``trig_stop`` does. It is one of the two changes that release 3.1
makes as a metal-only ECO on release 3.0 (see Functional ECO). The
Goethite-EYE interface, section Ignoring the trigger, gives the register and
the stops that remain.

``csr`` holds the bit in ``ignore_trig``, on ``settings_clk`` beside
``stop_on_full``. A ``CONTROL`` write with ``write_lanes[0]`` (see Register
writes) loads the two from ``wdata[1]`` and ``wdata[0]``, a cfg reset clears
both, and ``CONTROL`` reads them back in bits [1:0]. ``goethite_eye`` wires ``ignore_trig`` to
``readout``, which loads it into ``ignore_trig_run`` on ``start_accept``,
beside ``stop_on_full_run``. A core reset clears the run's copy. Only the
trigger's term of the stop is masked:

   stop_now = open_q & ((trig_q & ~ignore_trig_run) | stop_host | cfg_rst | full_q)

``trig_q`` still registers ``trig_stop`` at every edge, and the host stop, the
cfg reset and the full flag reach ``stop_now`` as in release 3.0. The run's
copy loads at the edge where the START takes effect, and ``open_q`` can rise
at the next edge at the earliest, so the copy is in place for record 0 and a
``trig_stop`` that is high at the START makes no stop. A write while acquiring
changes ``ignore_trig`` alone, so the run keeps its copy until the next START.
Like ``STOP_ON_FULL``, the bit is not a setting that ``STATUS[4]`` compares,
because it does not change what a counted record adds. ``ignore_trig`` reaches
the core domain as ``stop_on_full`` does, as a ``cfg_clk`` register output
timed in one core period (see Clocks and resets).


Command and control
===================

One command state machine in the core domain, in ``readout``, owns the macro
ports. Acquisition, clear and drain therefore never meet on a macro port, and
clear and drain are driven only when no record in a bank pipeline carries a
count bit. Commands come from the ``COMMAND`` register, and the full command
table by state is in the Goethite-EYE interface, section Commands.

.. list-table::
   :header-rows: 1
   :widths: 14 38 26 22

   * - State
     - What runs
     - Regions clocked
     - Ends
   * - idle
     - Nothing
     - Control branch only
     - On a command
   * - clearing
     - Zeros are written to all words of all macros in 128 cycles, in
       ascending address order.
       ``UI_COUNT`` and ``STOP_INDEX`` are cleared, the settings are taken,
       the forward registers are flushed and the cleared flag is set
     - Banks, mean, readout
     - Three cycles after the last clear enters the banks, to idle, with the
       clear-done event. The last commit write lands one edge before that,
       so the regions stay clocked one edge beyond it
   * - acquiring
     - Records are counted
     - Front, the banks whose bins meet the window, mean
     - On STOP, ``trig_stop`` unless the run ignores it, a cfg reset or,
       with ``STOP_ON_FULL``, a full counter
   * - stopping
     - The pipeline empties up to the stop mark
     - As acquiring, each region closing after the mark has passed it
     - When ``mark_written`` (the mark in the commit registers, edge 6) has
       been seen in every open region, to
       frozen, with ``STOP_INDEX`` latched and the stop-done event
   * - frozen
     - Nothing, the planes hold
     - Control branch only
     - On a command
   * - draining
     - One frame is read out
     - The region being read, readout
     - When the last beat is in the FIFO, back to idle or frozen, with the
       drain-done event

A command that arrives in clearing or stopping is held in a one-deep slot and
runs when that state ends, judged again by the table in the new state. CLEAR
then START, or STOP then DRAIN, therefore work when written back to back. A
STOP that finds a START held, in clearing or in stopping, cancels it without an
event (``cancel_held``). Any other command that finds the slot full is
refused, except for a STOP in stopping, which is ignored without an event as
it is with the slot empty, and the held command still runs when stopping ends.
In the other states, a command that the table does not allow is refused and
sets the command-refused event.

When a region reopens, its pipeline runs with writes suppressed until it holds
only fresh records, because the count bits of the stale stages are clear. A
START after a stop goes on accumulating onto the planes.

``trig_stop`` is registered on the ungated control branch and acts only while
acquiring, and from release 3.1 only while the run's copy of ``IGNORE_TRIG``
is 0 (see Ignoring the trigger). A STOP and ``trig_stop`` in the same cycle
make one stop.

Register writes
---------------

``csr`` decodes a write by its word address, bits [7:2]. The response comes
from ``write_mapped``, which is true for an aligned address (bits [1:0] = 00)
up to ``CONTROL``, and every other write answers SLVERR. Up to release 3.0
the write decodes (the command word, the ``EVENTS`` clear and the settings
registers) read ``write_strobe`` alone, so a misaligned write answered SLVERR
and still acted on the register of its word address.

From release 3.1 every write decode reads ``write_lanes`` instead, which is
``write_strobe`` forced to 0 when address bits [1:0] are not 00. Such a write
then changes no register, issues no command and clears no ``EVENTS`` bit. It
sets no command-refused event either, because ``command_error`` is qualified
by ``command_write``. The response and the read path are unchanged. Both
changes are made by the release 3.1 ECO (see Functional ECO).

The revision in ``ID`` is 0x04 from release 3.2 (``ID`` reads 0x4745_1004 at
16 bins and 0x4745_0C04 at 12), 0x03 in release 3.1 and 0x02 in release 2.2
and 3.0.


Readout frame
=============

DRAIN sends one frame of 128-bit beats. First come the eye banks, bank b = 0
to ``TIME_BINS`` - 1, each in beats k = 0 to 63 with word 2k in ``tdata[63:0]``
and word 2k+1 in ``tdata[127:64]``. Then come the mean rows, row r = 0 to 63,
each in beats j = 0 to ceil(``MEAN_RAMS``/2) - 1 with word r of macro 2j in
``tdata[63:0]`` and word r of macro 2j+1 in ``tdata[127:64]``, or zero where
that macro does not exist. ``m_axis_tlast`` is set on the last beat only.

At 16 bins the frame is 16 x 64 + 64 x 4 = 1,280 beats. At 12 bins it is
12 x 64 + 64 x 4 = 1,024 beats. The bit positions of each counter and sum are
tabulated in the Goethite-EYE interface, section Readout frame.

The drain sequencer issues a read only when the FIFO has room for it and for
every read already in flight, so backpressure does not lose a beat. A drain is in
progress until its last beat is in the FIFO.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - Clock
     - 1.125 GHz
     - 1.2 GHz
     - Use
   * - ``core_clk``
     - 889 ps
     - 833 ps
     - Datapath, banks, mean unit, readout and the FIFO write side
   * - ``cfg_clk``
     - 1778 ps
     - 1666 ps
     - AXI4-Lite and the registers. Synchronous to ``core_clk``, with its
       rising edges aligned with every second ``core_clk`` rising edge at the
       ports
   * - ``rd_clk``
     - 1250 ps
     - 1250 ps
     - AXI4-Stream and the FIFO read side. Asynchronous
   * - ``scan_clk``
     - 5000 ps
     - 5000 ps
     - Scan shift only, driven on all three clock ports together

The core period is one variable, ``CORE_PERIOD_PS``, which the functional
constraints, the flow and the project's own clock and power checks read. The
layout is built at 833 ps and signed off twice on the same database, at 889 ps
by the specification's limits and at 833 ps by the grade's, which tighten the
two periods and change nothing else. Port budgets, uncertainty, derates and
every other limit are the same in both grades.

The modes are ``func`` and ``shift``. Uncertainty is 27 ps for setup and 8 ps
for hold in both.

Paths between ``core_clk`` and ``cfg_clk`` are timed as synchronous paths in
one core period, with no exception and no synchronizer. Every signal that
crosses between them is a register output that holds for at least two core
cycles. Commands cross from ``cfg_clk`` to ``core_clk`` as toggles. While
either side is in reset, the receiver copies the toggle without acting, so a
reset of one side never creates a command.

Between ``core_clk`` and ``rd_clk`` the stream passes an asynchronous FIFO
with Gray pointers and 2-flop ``bit_sync`` synchronizers. A FIFO word is read
only once the synchronized pointer says that it is written. The pointers and
the data words each get ``set_max_delay -ignore_clock_latency`` of one core
period with ``set_false_path -hold``.

Resets
------

Each domain has its own active-low reset (``core_rst_n``, ``cfg_rst_n``,
``rd_rst_n``). Each is asserted asynchronously and released through
``reset_sync``, two flip-flops with asynchronous reset that are not scanned.
The logic uses synchronous resets, because ASAP7 scan flip-flops have no reset
pin. Synchronous resets need clock edges, so the regional enable registers
reset to open, and the synchronized core reset and the stream reset as seen in
the core domain are ORed in before the register.

The three synchronizers in the ``core_clk`` domain (``u_core_reset``, and
``u_cfg_reset_core`` and ``u_stream_reset_core`` for ``cfg_rst_n`` and
``rd_rst_n`` as seen in the core domain) have a copy register after the two
flip-flops (``reset_sync`` with ``COPY`` = 1). The readout, the banks and the
mean unit act on the first edge at which they see a reset, and every core
register must see it from the same edge. The second flip-flop's output falls
at the port's assertion, between edges, and only the copy register takes it
there. Every other core register reads the copy register's output, and static
timing covers those paths like any other. The first reset edge is the
``core_clk`` edge at which the copy register's output is first seen, the
second edge after the assertion. The copy register delays both the assertion
and the release in the core domain by one ``core_clk`` edge, and the core
logic sees the reset up to the third edge after the port is released.

The copy register samples a signal that changes between edges, which makes it
the one place where the assertion can go metastable. It has almost a full core
cycle to resolve before any consumer reads it. An assertion that falls inside
its setup window can be taken one edge later, and the first reset edge then
moves for every consumer alike. The ``cfg_clk`` synchronizers
(``cfg_rst_n`` and ``core_rst_n`` as seen in ``cfg_clk``) and the ``rd_clk``
one have no copy register, because there the reset acts only as a reset held
over many cycles. With ``test_mode`` = 1 every synchronizer and copy register
is bypassed and the port drives the reset directly.

At power-up all three resets are applied together. A reset of one domain alone
does the following.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - ``core_rst_n``
     - The pipeline, command state, hold slot, acquisition state,
       ``UI_COUNT``, ``STOP_INDEX``, the bank flags of stop on full and the
       run's copies of ``STOP_ON_FULL`` and, from release 3.1,
       ``IGNORE_TRIG`` are cleared. The cleared flag goes to 0,
       so START is refused until a CLEAR has run. Macro contents are kept.
       A record in the commit registers at the first reset edge is written
       whole, and records that reach edge 6 at or after it are dropped, in
       the banks and the mean unit alike. A drain in progress is aborted. The FIFO, its write pointer and the
       stream side are not reset
   * - ``cfg_rst_n``
     - The registers return to their defaults (``EVENTS``, ``IRQ_ENABLE``,
       ``CONTROL`` and the settings). An acquisition stops as if the host had
       stopped it, also one that ignores ``trig_stop``. A
       held command is dropped and the slot emptied. No other command is
       generated
   * - ``rd_rst_n``
     - The stream side resets and ``m_axis_tvalid`` is low. Both FIFO pointers
       reset, the write side through the stream reset as seen in the core
       domain. A drain in progress, or a closing beat still to be written
       after a core reset, is aborted and the frame-aborted event set.
       ``STATUS`` shows the stream busy while the reset is in effect in the
       core domain

Drain abort by a core reset
---------------------------

The FIFO write side keeps a frame-open flag. It is set with the first beat of
a frame and cleared when the beat with ``tlast`` is written into the FIFO, and
only the stream reset as seen in the core domain resets it. The beats already
in the FIFO when a core reset arrives are kept and sent. When the core reset
ends with a frame open, the write side writes one closing beat (all zeros,
``tlast`` = 1) as soon as the FIFO has room, sets the frame-aborted event as it
issues the beat, and clears the flag when the beat is written. While the closing beat is pending, ``STATUS`` shows the
stream busy, DRAIN is refused, and the readout gate stays open. A core reset
after the last beat is in the FIFO adds nothing, so a frame that already has
its ``tlast`` is never followed by an extra beat.

``STATUS[6]`` is loaded from the frame-open flag ORed with the stream reset as
seen in the core domain (``stream_busy``). A stream reset that finds the flag
set outside draining, before the closing beat is issued, cancels the beat and
sets the frame-aborted event (``closing_cancel``), as a stream reset during a
drain does (``drain_abort``). A beat already issued has set the event, so the
reset cuts it without a second one. A stream reset after a drain has written its last beat
sets no event, because the drain-done event is already set.

Because the core reset leaves the FIFO alone, no late pointer reset is needed,
and a new drain after the closing beat cannot lose beats to one.

Minimum reset lengths
---------------------

Each minimum covers the reset's synchronizer, the enable register, the ICG
latch and the deepest pipeline that the reset must clear, in the slowest clock
involved. The two synchronizer flip-flops take the assertion at once and only
delay the release, but their two edges are counted in, so that the length also
holds in ``test_mode``, where they are bypassed.

The copy register of a ``core_clk`` synchronizer moves the assertion and the
release in the core domain one edge later alike. A step that starts and ends
in the core domain therefore keeps its length, and the ``core_rst_n`` table
and the core domain's step of the ``cfg_rst_n`` table do not change. The core
part of ``rd_rst_n`` must end before the ``rd_clk`` side leaves reset, and that
side's synchronizer has no copy register. The core part therefore starts one
core edge later against an unchanged end, and its table gains the copy
register's edge.

A core reset must also be seen by the ``cfg_clk`` side, which holds the
AXI4-Lite readies low and copies toggles while the core is in reset.

.. list-table:: ``core_rst_n``
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - Reset synchronizer
     - 2 core
   * - Enable registers open
     - 1 core
   * - ICG latch passes the first gated edge
     - 1 core
   * - Deepest pipeline, edges 0 to 9 with transport registers, so that the
       length does not depend on which stages carry a reset
     - 10 core
   * - Subtotal
     - 14 core = 7 cfg
   * - ``cfg_clk`` side samples the reset at one of its edges
     - 1 cfg
   * - Minimum
     - 8 cfg = 16 core = 14.2 ns

The ``cfg_clk`` register banks are clock-gated, and the core domain must see a
cfg reset to stop an acquisition and drop a held command.

.. list-table:: ``cfg_rst_n``
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - Reset synchronizer
     - 2 cfg
   * - Enable register of the register-bank gates
     - 1 cfg
   * - ICG latch
     - 1 cfg
   * - Deepest ``csr`` path, three registers (channel register, register
       update, response, or event, ``EVENTS`` and ``cfg_irq``)
     - 3 cfg
   * - Core domain sees the reset, held for two core edges
     - 1 cfg
   * - Minimum
     - 8 cfg = 14.2 ns

A stream reset must reach the FIFO write side in the core domain, flush the
drain pipeline there, and return the reset write pointer to the read side
before the read side leaves reset.

.. list-table:: ``rd_rst_n``
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - Reset synchronizer
     - 2 rd
   * - Into the core domain, 2-flop synchronizer and one cycle of phase
     - 3 core
   * - Copy register
     - 1 core
   * - Readout enable register and ICG latch
     - 2 core
   * - Drain pipeline, sequencer read to FIFO write
     - 4 core
   * - Core part, 10 core = 8.9 ns (7.1 rd)
     - 8 rd
   * - Write pointer back to the read side, 2-flop synchronizer and one cycle
       of phase
     - 3 rd
   * - Minimum
     - 13 rd = 16.3 ns

Each reset needs the clocks that its table names running during the reset.
The AXI4-Lite readies fall at the first ``cfg_clk`` edge after ``cfg_rst_n``
or ``core_rst_n`` is asserted and stay low until two ``cfg_clk`` cycles after
the ``cfg_clk`` side sees both released, so that both toggle copies have
settled before the first access. A handshake at that first edge completes in a
core reset, which only restarts ``access_hold`` and ``access_enable``, and is
dropped in a cfg reset, which clears the channel registers at the same edge.


Clock structure and budgets
===========================

The ``core_clk`` trunk starts at the pin in the middle of the south edge and
runs north to a root buffer beside the readout. The root drives nine branch
drivers, which stand on a half circle of 4 um radius north of it, ordered by
the bearing of their loads. Each driver sends one branch on M5 and M6, at three
times the minimum width and twice the spacing, to one of eight regional gates
or to the ungated control branch. The drivers are spread because nine branches
that leave one cluster share its few routing cells, and the detailed router
then runs some of them on M4. The detailed router can still leave M5 to M7 where
another net's shape takes a branch's track (run r15: the ``bank1`` branch went
1.4 um on M4 beside a leaf clock net's M6 jog). The trunk layer ECO on the
routed database (Timing closure) then replaces that detour by an M6 run on a
free track. Each gate is an ICG (``ICGx*_ASAP7_75t_R``, pins
``CLK``, ``ENA``, ``SE``, ``GCLK``) behind the ``clock_gate`` wrapper. It is
placed at its region's sink centroid, and the tree builder then moves it to the
edge of its region that faces the trunk (the ``bank3`` gate from x = 180 um to
138 um). The tree builder makes each region's subtree alone (``-clk_nets``). It
clusters the registers under ``BUFx6f_ASAP7_75t_L`` leaf buffers and uses
``BUFx12_ASAP7_75t_L`` above them. Release 2.2 had 688 BUFx12 leaves, which
drew 3.1 mW of internal power at full load (power breakdown of run r17). In the
kit's SS Liberty a BUFx6f has about half the internal energy per edge of a
BUFx12 and the same input capacitance. The memory clock pins are then hung on
the built tree (see Memory clock schedule). The subtrees are measured, and each
trunk branch is padded so that the regions' mean leaf arrivals match, rather
than the gate inputs.

.. list-table::
   :header-rows: 1
   :widths: 8 16 40 36

   * - Gate
     - Region
     - Contents
     - Enable, besides reset
   * - 0
     - ``front_west``
     - Sample bits 0 to 3 of each lane, the bit and valid pipeline
     - Acquiring, until the stop mark has left the alignment stage
   * - 1
     - ``front_east``
     - Sample bits 4 to 7 of each lane
     - As ``front_west``
   * - 2 to 5
     - ``bank0`` to ``bank3``
     - Bins 4r to 4r+3, their binners, banks and macros
     - Acquiring and the window overlaps the region, until the mark has
       passed, or a clear or drain of the region
   * - 6
     - ``mean``
     - Mean unit and its macros
     - Acquiring, until the mark has passed, or a clear or drain of the table
   * - 7
     - ``readout``
     - Drain sequencer, beat packer, FIFO write side
     - Drain or clear in progress, or a closing beat pending
   * - none
     - control branch
     - Command state machine, ``trig_stop`` register, enable registers,
       toggle receivers
     - Always clocked

The enable registers sit in ``clock_regions`` on the control branch, each near
its gate, with no logic after the register. In ``shift`` each gate passes the
clock through its ``SE`` pin, which is tied to ``scan_en``. The control branch
is balanced to the leaf latency like the regions, so its paths need no more
hold fixing than any other. The ``cfg_clk`` and ``rd_clk`` sides use clock
gates on their register banks, so that they do not toggle when idle, and the
``cfg_clk`` tree is built to the ``core_clk`` leaves' mean insertion delay
within 25 ps.

.. list-table:: Insertion and skew at SS
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Budget
   * - Port driver (``BUFx2_ASAP7_75t_R``), pin and root buffer
     - 70 ps
   * - Trunk to the farthest gate, about 140 um
     - 100 ps
   * - Gate
     - 35 ps
   * - Region subtree
     - 105 ps
   * - Insertion delay, 70 + 100 + 35 + 105
     - 310 ps, limit 350 ps, margin 40 ps
   * - Memory clock lead over its earliest driving register
     - 20 ps
   * - Between regions, after padding
     - 25 ps
   * - Within a region
     - 25 ps
   * - Skew over all register and macro clock pins of all regions and the
       control branch, 20 + 25 + 25
     - 70 ps, limit 80 ps, margin 10 ps

The enables launch at leaves and are captured at gates that see the clock
before the leaves, so trunk latency comes out of their budget. The launching
register is at leaf latency, about 155 ps after its gate sees the clock (the
gate and subtree, 140 ps, plus the spread of the control branch). The path
then has

   889 - 27 (uncertainty) - 155 (leaf to gate) - 62 (ICG setup)
   - 82 (clock to Q) = 563 ps

for wire, with no logic, and 507 ps at 833 ps. The gate enables must be met without exceptions.

Memory clock schedule
---------------------

A memory that is clocked after the registers that drive its address, enable and
data needs hold delay on every input, because the memories' hold of 55 ps with
derate exceeds a flip-flop's clock-to-Q at FF. Each memory is therefore clocked
ahead of its drivers. At SS, every memory clock pin must arrive no later than
the earliest register that drives its address, enable or data, and at most 30
ps ahead of it. The skew budget above allows 20 ps of this lead.
``clock_trunk`` fails on either rule at SS and reports the same figures at FF.

The tree builder never sees the memory clock pins, because it would give the
memories a tree of their own, clocked far ahead of their registers. Once the
register tree is built, each memory gets a clock buffer of its own beside its
pins, driven from the net above the nearest leaf buffer of its region. After
the branches are padded, the schedule (``flow/memory_clock.tcl``) times the
memories at the slow corner on placement estimates. A memory whose clock pins
do not arrive at least 6 ps before its earliest driving register has its buffer
made one size stronger, through ``BUFx4f``, ``BUFx6f``, ``BUFx8``, ``BUFx10``,
``BUFx12``, ``BUFx16f`` and ``BUFx24`` (LVT). A buffer that is already
``BUFx24`` is moved one level up its region's tree and starts again at
``BUFx4f``. The rounds repeat until no memory is late, at most 40 times. Each
size moves the memory by a few ps, so it lands a few ps ahead. The first tree
of run r18d stepped only through ``BUFx12`` to ``BUFx24`` and restarted a moved
buffer at ``BUFx12``, which took a level's 30 to 40 ps at once and left seven
memories more than 30 ps ahead of their earliest driver.

The buffer stays beside its memory. In trial r18c a buffer was moved beside
the upper level's driver, where it drove the long wire alone, and its memory
arrived up to 56 ps after its earliest driver. Trial r18b scheduled at both
corners, which pulled memories up to their region roots and raised the skew
to 87 ps. The schedule therefore reads SS alone.

Hold repair still adds delay cells to any memory input that is short of hold.
``clock_trunk`` reports how many of the 3,440 memory inputs carry hold delay
and how many cells they take (``Memory inputs with hold
delay``). The release run's figures are in Status. The memory figures in this
section are estimates, because they rest on the macros' typical-only timing.


Timing budgets at SS
====================

Timing is at SS (0.63 V, 100 C) with 5% OCV and 27 ps setup uncertainty, and
hold is also checked at FF. The two single-cycle loops are the bank merge and
the mean merge. Every other path should leave at least 150 ps of slack at
synthesis estimates. Both loop budgets are estimates, because they rest on the
macros' typical-only timing.

.. list-table:: Bank merge loop
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ps
   * - Macro read, 218 + 10%
     - 240
   * - Forward muxes, two levels, 64 bits
     - 50
   * - Field select
     - 35
   * - 16-bit saturating increment
     - 150
   * - Field insert
     - 30
   * - Wire
     - 60
   * - Commit register setup
     - 25
   * - Uncertainty
     - 27
   * - OCV
     - 15
   * - Total
     - 632 of 833, margin 201

The address compares are made one stage earlier and registered, so the loop
starts at the macro read or at the commit registers and ends at the commit
registers. The commit word then goes to the macro's write port from
flip-flops, in a path of its own with the whole cycle for wire and the macro's
55 ps setup.

.. list-table:: Mean merge loop
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ps
   * - Macro read, 218 + 10%
     - 240
   * - Forward muxes, two levels
     - 45
   * - 30-bit add
     - 200
   * - Wire
     - 60
   * - Commit register setup
     - 25
   * - Uncertainty
     - 27
   * - OCV
     - 15
   * - Total
     - 612 of 833, margin 221

Port delays count from the mean clock arrival at the port registers. The SDC
sets a driver of ``BUFx2_ASAP7_75t_R`` and a load of 5 fF on each port, for a
neighbour whose pins lie within 20 um.

.. list-table:: Ports
   :header-rows: 1
   :widths: 30 40 30

   * - Interface
     - Budget
     - Left for the block
   * - Record and stop inputs
     - 833 - 320 input delay - 27
     - 486 ps less register setup, about 450 ps from pin to register (542 ps
       at 889 ps)
   * - AXI4-Stream, each way
     - 1250 - 625 - 27
     - 598 ps
   * - AXI4-Lite and ``cfg_irq``, each way
     - 1666 - 980 - 27
     - 659 ps (771 ps at 1778 ps)
   * - ``core_clk`` to ``cfg_clk``
     - one core period, trees within 25 ps
     - 833 ps less the tree offset

Each lane's inputs span the whole south edge, so the wires from the south strip
to a bank region are up to 200 um long. The longest run from the alignment
registers to binner stage 1, which also holds the subtract and the multiply.
If placement shows that this path needs it, a transport register is added on
the reserved edges 8 and 9.


Timing closure
==============

Timing is repaired in four places, each with its own reason.

1. After the clock tree, with the functional constraints: setup, then hold with
   a 15 ps margin. Memory inputs that share a driver with logic first get a
   buffer of their own, so that their hold cells do not slow the merge loops.
2. After the tree, in a session that reads the shift constraints alone: hold
   at both corners with the same 15 ps margin. A scan input launches from its
   budget at the clock's mean arrival, so the placement estimate's errors in
   the capture clock and in the long wire from the east edge are not shared by
   the launch, as they are between two registers. In this repair only, the
   scan inputs' minimum input delay is 30 ps below the shift constraints', for
   a margin of 45 ps on those paths. On run r08 the estimate read 32 ps of hold
   on ``scan_in[12]`` where the extraction read -0.9 ps.
3. After global routing, with the functional constraints, as the flow repairs
   by default.
4. On the routed database (the ECO stage). The layout is extracted as the
   final report extracts it, and each mode, timed in a session of its own with
   sign-off's constraints, has cells on its failing paths swapped for a twin of
   another threshold voltage (SL, L, R) with the same footprint and pins, so
   that no wire changes. Hold is taken to 11 ps, setup to 30 ps at the flow's
   833 ps period and, in ``func``, paths captured on ``rd_clk`` to 75 ps. This
   two-corner session can read a port budget's reference arrival about 1 ps
   away from sign-off's one-corner session, and 11 ps of hold lets sign-off
   keep the hold goal at FF (see Power recovery). The setup targets stand 5 ps
   and 9 ps above the release's goals at 833 and 889 ps, so that an ECO that
   routes the block again is repaired to the goals. Run r18d, repaired to 2 ps,
   signed off with +53.6 ps on the ``rd_clk`` beat gate's enable at 889 ps. A hold swap must leave 30 ps
   of setup on the cell, and in shift it may only touch cells that drive scan
   inputs alone. The power recovery runs between the functional and the shift
   session. The swaps are listed in the reports ``5_4_eco_func.txt``,
   ``5_4_recover.txt`` and ``5_4_eco_shift.txt``.

The trunk layer ECO runs only where a trunk net has more than the trunk rule's
1 um below M5 away from its pins, because it stops on detour shapes that it can
not rewrite, even within the rule (run r18a, 0.29 um on the ``bank1`` branch).
Ahead of the timing ECO, the trunk layer ECO (``flow/eco_trunk.py``) looks for
trunk wire below M5 farther than 5 um from the net's pins, as the
``clock_trunk`` check measures it. Each such detour lies between two M6 runs of
the net; the paths between them are replaced by one M6 run at the trunk's width
on the nearest track where the run and its M5 steps keep 72 nm (the wide-wire
spacing of M5 and M6) from every other shape on those layers, supply straps,
pins and obstructions included. A step of one or two tracks is not taken, since
the two parallel runs at its ends would stand closer than that spacing. The net's
wire is first encoded again unchanged and compared in full, and the stage stops
where a detour has no M6 run on each side or no track is free. The change is
listed in the report ``5_4_trunk.txt``. An incremental detailed route of the
net was tried first on r15's database: in a session that reads the routed
design it met 330 violations on nets that it had not touched and stopped with
DRT-1231 (a pin without access point).

The timing ECO does not insert or move cells. A miss that a swap can not mend
stays in the run's report and fails sign-off; an ECO that adds cells and
reroutes was tried on run r05 and diverged in routing (run record r06).


Functional ECO
==============

A change to the function of a released layout can be made as a functional
ECO on its routed database. The placement of every released cell stays as it
is, and only the logic that the change needs is added. The new cones are
copied from a synthesis of the patched RTL, the cells that they replace are
swept, and the block is routed again from that placement. A fix of a few gates
and a register bit can instead take the spare cells (see Spare cells) and
change the metal layers alone. The ECO described here adds cells on all
layers.

Release 2.2 was made this way on release 2.1's database (run record r17), and
its figures serve as the examples below. Release 3.0 holds release 2.2's
function in the RTL and is a layout of its own, so a later ECO starts from
release 3.0's database. Release 2.2 is rebuilt from commit b6b879e and
release 2.1 from commit 90c9186.

Release 3.1 takes the other route. Its two changes (see Register writes and
Ignoring the trigger) are made on release 3.0's database as a metal-only ECO
with the spare cells, and ``make eco31`` applies it.

Running an ECO
--------------

You write the change as one patch against ``rtl/``, ``tb/`` and ``tests/``,
with paths that apply with ``-p1`` from the project's root, and give it to
``make eco``:

.. code-block:: sh

   make eco ECO_PATCH=/path/to/change.patch

The working tree keeps the released RTL, so ``make final`` and ``make
signoff`` still rebuild and sign off the released database. ``make eco``
first brings that database up to date with ``make final``. It then copies
``rtl/``, ``tb/`` and ``tests/`` to ``build/eco/src``, applies the patch there
and runs the stages of ``eco/Makefile`` in ``build/eco/flow``. The patch is
refused when it names a file outside those three folders, changes no file, or
does not apply without fuzz. The RTL file list comes from the design
description, so a patch can change RTL files but cannot add one.

The stages are these.

1. Synthesize the patched copy with the released flow's settings.
2. Find what changed (``eco/netlist_diff.py``). Both synthesized netlists are
   simulated over the same random values at every register output, port and
   memory output, in four groups of 1,024 patterns with bias 0.5, 0.5, 0.875
   and 0.125. Every register, clock gate and memory input and every output
   port whose value differs is changed. The rest are put in one miter and
   proved equal by ABC (``dprove``), and each counterexample is simulated to
   find the endpoint that it shows. For release 2.2 this gave 88 changed
   endpoints on 65 cells, among them 23 new registers, and proved the other
   19,094 equal after one counterexample (``s_axil_bresp[1]``, which differs
   only for a write at 0x24).
3. Copy the changed registers' cones into the database
   (``eco/functional_eco.py``). The cone of each changed endpoint is walked
   back from the patched netlist to registers, ports and memories. Where a
   released net computes the same function, proved by a second miter, the
   cone stops there and reads that net, which must still exist in the
   database with the same driver. Each remaining gate is created with its
   synthesized cell, an SLVT cell taken as its RVT twin. The changed endpoints
   are connected to the new cones, and gates that nothing reads any more are
   swept, buffers and hold cells included. Clock tree cells and dont_touch
   cells, the spares among them, are never swept.
4. Join each new register to its region. Its clock pin takes the leaf net of
   the nearest register under the same clock gate (or the ungated trunk), and
   it enters the scan chain ahead of that register, with the same scan enable,
   so that every chain keeps one clock and grows by at most a few flip-flops.
5. Place each new cell at the centre of the pins that it connects to, take out
   the fill, and legalize the new cells alone, every other cell locked. Then
   repair slew, capacitance and fanout with every net of the released design
   held, so that only the new nets get buffers (30 in r17).
6. Route and fill (``eco/eco_route.tcl``, ``eco/eco_fill.tcl``). Run the
   released flow's trunk layer ECO where a trunk net runs over the trunk
   rule's 1 um below M5, and its timing ECO, which may swap any cell on a
   failing path, clock buffers included, for a twin of another threshold
   voltage.
7. Swap the drivers of new nets whose routed slew is over 290 ps for their
   faster twin (``eco/eco_slew.tcl``), new cells only, and write the final
   database, netlist, parasitics and GDS.

The ECO stops and writes no database when the patched netlist drops a
register, adds a register that is not a rising-edge ``DFFHQN`` flip-flop,
changes the logic in front of an output port, or clocks a new register
through logic.

An incremental route was tried first on release 2.2 (trial r17a). The changed
nets lost their wires and were routed again inside an incremental global
route, and the rest kept theirs. The detailed router cleared its violations
from 2,327 to 421 and then ripped up a kept net near a new cell, whose pin it
had no access point for (DRT-1231 on ``u_csr.command_toggle[0]``). A retry
that also removed that net's wire restarted the detailed route from its first
iteration and was stopped unfinished. The ECO therefore removes every signal
and clock wire and routes the block again from the ECO placement
(``ECO_ROUTE_ALL``, the default). Placement, the clock tree's cells and the
pins are kept, and only wires change beyond the new cells.

Signing off an ECO
------------------

The ECO's database is signed off with a sign-off configuration of its own, made
from the project's. Its design description points the RTL, bench and data paths
into ``build/eco/src``, and its memory models are taken from the copy too. Its
flow folder is ``build/eco/flow`` and its frozen folder ``build/flow``. Its
``[frozen]`` section starts from the released database
(``$frozen/results/6_final.odb``) and keeps the ports, pins, pin order,
outline, placement and clock tree. The ``except`` list of that section names,
with a reason, the new registers, the swept gates and any clock buffer that the
timing ECO swapped. When the fix takes spare cells, ``except`` also holds
``"spare*"``. No start cell may move. ``[[fault]]`` entries plant faults in the
new logic, each of which the bench must catch, and ``[[goal]]`` entries bound
the cells moved (0), added and removed. ``equiv`` compares the final netlist
with the patched copy's synthesized netlist, and ``rtl`` with the patched RTL.

Every target of the released layout must hold at both grades: SIGNOFF PASS at
889 and 833 ps, hold at FF, the trunk's insertion, skew, gate enables and
layers, the power targets, the SLVT share, IR drop, scan shift, the reset
check, the spare cells and the floorplan rules. The project's own checks take
the ECO's build folder, its design description and the copy's reset bench.

.. list-table:: Release 2.2 against release 2.1 (run records r16 and r17), at 889 ps
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1 (r16)
     - Release 2.2 (r17)
   * - Cells added, removed and moved (``frozen``)
     -
     - 323, 98 and 0
   * - Setup at SS
     - +73.9 ps
     - +66.0 ps
   * - Hold at FF, func and shift
     - +8.9 ps
     - +5.7 ps

Metal-only ECO
--------------

A metal-only ECO keeps every cell of the released layout where it is, fill
included, and makes the change with free spare cells and new wiring on M1 to
M4. Every layer below M1 and every layer from V4 up stays as released, so the
base masks and the upper metal masks can be reused. Release 3.1 is made this
way on release 3.0's database:

.. code-block:: sh

   make eco31

``make eco31`` brings the released database up to date (``make final``),
copies ``rtl/``, ``tb/`` and ``tests/`` to ``build/eco31/src`` and applies
``eco/release-3.1.patch`` there, and runs these stages of ``eco/Makefile`` with
``ECO_KIND=metal`` in ``build/eco31/flow``.

1. Synthesize the patched copy with the released flow's settings.
2. Find the patch (``eco/spare_patch.py``, called by ``eco/spare_eco.py``).
   Both the released final netlist and the new synthesis are simulated over
   the same random values at every register output, port and memory output,
   with ``scan_en`` and ``test_mode`` held at 0. An endpoint whose value
   differs is wrong. For each net near the wrong endpoints, the script finds
   what the net's loads must read for the endpoints to come right, as a care
   set and a value, by forcing the loads to 0 and to 1. It then looks for
   the cheapest source of that value: an existing net or its complement, a
   function of two or three nearby nets, a function of up to eight nets chosen
   one at a time, or, for a new register, the new netlist's own cone. Each fix
   moves the loads to the new source, and the fix that puts the most endpoints
   right for the fewest gates, with the shallowest sources, is taken first.
   Only nets routed on M1 to M4 alone may change, since the changed nets are
   routed again. A new register stands on a spare flip-flop whose clock comes
   from a leaf of the register's own clock and gate, and whose synchronous
   reset is part of its D function.
3. Map the new functions onto the spare mix with ABC, given a Liberty file of
   the mix's LVT cells only. A function's unseen minterms are free, and the
   script minimizes each table before mapping.
4. Prove the patched netlist equal to the new one at every endpoint, with ABC
   (``dprove``) and ``scan_en`` and ``test_mode`` tied to 0. When the proof
   finds a difference, the patterns that show it join the simulation and the
   patch is searched again, at most six times.
5. Place each mapped gate on the nearest free spare that can stand for it,
   within 20 um of the mean of its cluster's pins. A spare of another kind can
   stand for a gate with its unused inputs on the group's tie of their
   non-controlling level (see Ties), for example a ``NAND2x1`` with one input
   high as an inverter, or an ``AND4x1`` with two inputs high as an AND2. The
   pins listed in ``eco/release-3.1.pads`` take spare buffers in front of them
   to mend hold. The script stops with a message naming the gate and the
   nearest spare when no spare within reach can hold a gate.
6. Rewire the database and list the changed nets: the new nets, the nets that
   gained or lost pins, and the tie nets whose pins changed. The rewired
   database is read back, spare kinds and tie levels included, and proved
   equal to the new netlist again. A tie cell takes at most 8 inputs.
7. Route the changed nets on M2 to M4 (``eco/metal_route.tcl``) with every
   other net's wiring held exactly, as special wiring in a session read from
   DEF. The new wires are copied into the edited database and compared shape
   by shape, and every other net, instance and shape above M4 is compared
   with the input. The detailed router does not apply the convex corner
   spacing of M2 and M3 (0.02 um) against special wiring, and it places its
   pin access vias before it sees the held wires, so the stage measures those
   corners itself against every other net. Each corner closer than the rule
   becomes an obstruction, and the route runs again from a fresh session, at
   most four times.
8. Write the final report, netlist, parasitics and GDS as the released flow
   does.

The ECO's sign-off configuration is ``signoff/goethite_eye_eco31.toml``. Its
``[frozen]`` section starts from release 3.0's final database, keeps the
ports, pins, pin order, outline and base layers, and holds V4 to M9.
``[[goal]]`` entries allow no cell added, removed, moved or resized, and at
most 100 rerouted nets. ``equiv`` compares the final netlist with the patched
synthesis and ``rtl`` with the patched RTL, and the bench runs the patched
copy's testbench, with nine planted faults in the new logic
(``eco/faults``). Beside the released layout's own checks, ``make
signoff-eco31`` compares the GDS with release 3.0's layer by layer
(``signoff/mask_compare.py``) and fails when a layer other than M1 to M4 and
V1 to V3 differs.

Release 3.2 is made the same way on release 3.1's database (``make eco32``,
``eco/release-3.2.patch``), which adds three things to the method. Release
3.1's two registers stand on spare flip-flops, so the search reads them under
their register names from that ECO's spare report. Synthesis merges the equal
``write_mark`` registers of a bank region and keeps one name of the group,
which the change moved from bank 1 to bank 0 for region 0, so
``eco/release-3.2.merged`` reads the new name as the old. The new nets and gates
carry the prefix ``eco32``, because a new net that took one of release 3.1's
ECO net names would take over that net's values in the search. The ECO runs
from a committed plan (``eco/release-3.2.plan.json``), the search's plan with
two fixes changed: two buffers of the inverted stream reset read the copy
register's output directly instead of through two inverters, and a spare
AND2 takes its constant input from its group's tie instead of a tie 166 um
away. The plan is proved again before the database is written. A spare that
the route could not reach cleanly is left out (``eco/release-3.2.avoid``), and
a spare buffer in front of each copy register's D mends hold
(``eco/release-3.2.pads``). ``signoff/goethite_eye_eco32.toml`` starts
``[frozen]`` from release 3.1's database, and the bench catches 14 planted
faults (``eco/faults32``), release 3.1's ten and four of release 3.2's mends.
``make signoff-eco32`` compares the GDS with release 3.1's against the digest
``signoff/release-3.1.masks``.


Floorplan
=========

The outline is fixed, because chip integration holds the block's slot. The
cell count sets the utilization inside it, and never the size of the core.

The outline was sized once, at the RTL freeze, as a rectangle twice as wide as
it is tall at 53% starting utilization. The synthesized logic, 40,200 cells at
about 0.125 um2 each, took about 5,000 um2. The macros take

   16 x 8.36 x 33.6 + 8 x 8.36 x 28.0 = 4,494 + 1,873 = 6,367 um2

so the core area came to (5,000 + 6,367) / 0.53 = 21,447 um2. With a width of
twice the height, H = sqrt(21,447 / 2) = 103.6 um and W = 207.1 um. The core
was planned at 207 x 104 um (385 rows of 0.27 um, 21,528 um2, 52.8%), and the
exact outline was then set from the first synthesis (see Status). Cells added
since, such as the commit stage of the 1.2 GHz grade, raise the utilization
within that outline.

The regions follow the data flow. Each is sized from its own cell area and
checked on the placement density map.

* The south strip runs the full width and is about 6 um tall (22 rows). It
  holds ``front_west`` and ``front_east`` under the record pins. Its 900 cells
  (about 110 um2) fill under 10% of its 1,240 um2, because its height is set by
  the input registers sitting under their pins rather than by area.
* The centre column is about 77 um wide. The mean unit is in its north part,
  with its eight macros in two rows of four (56 um tall), mirrored in pairs so
  that their pin edges face two vertical channels of about 21 um. The channels
  take 77 - 4 x 8.36 = 43.6 um of the width, and hold 2 x 21 x 56 = 2,350 um2
  for the mean unit's 9,000 cells (about 1,125 um2), which is 48%.
* The readout is in the south part of the centre column, above the root buffer
  and the stream pins, in 77 x 42 um.
* Bank regions 0 and 1 lie west of the centre column and 2 and 3 east of it,
  each (207 - 77) / 4 = 32.5 um wide. Each region's four macros sit at its north
  end in two rows of two (67.2 um tall), mirrored so that their pins face a
  central channel of 32.5 - 2 x 8.36 = 15.8 um, about 16 um, which holds the
  four banks' logic. The binners sit below the macros in the remaining
  98 - 67.2 = 30.8 um. The region's 6,000 cells (about 750 um2) start at
  about 36% of the 2,060 um2 outside the macros, which leaves room for the
  hold cells of its 576 macro inputs.
* ``csr`` sits on the west edge beside its pins, below the macros of region 0.

Each region is a placement region around its macros, with channels left for
clock and repair buffers. Each macro lies on the manufacturing grid and flush
with a row boundary, with a halo of at most 2 um on its pin side.

The pins follow the neighbours' order. The 128 ``rec_sample`` bits with
``rec_bit``, ``rec_valid`` and ``trig_stop`` spread over the 207 um south edge
at about 1.6 um. The 131 stream pins share the middle third of that edge
(69 um, about 0.5 um pitch) on M7, above the record pins on M5. The 101
AXI4-Lite, ``cfg_irq``, ``cfg_clk`` and ``cfg_rst_n`` pins sit on the west
edge at about 0.41 um, from 8.6 to 49.3 um above the south edge in the routed
layout (run r10). The Goethite-EYE interface, section Ports, gives each
port's edge and order.


Power
=====

Cell rails are on M1 and M2, with straps on M5 and M6 that also cross each
macro and reach its M4 supply pins. Straps on M8 and M9 form the block's supply
pins, where the chip grid lands. Signals stay on M1 to M7.

Static IR drop must stay within 3% on VDD and on VSS (21 mV at the typical
corner's 0.7 V, where the drop is analysed). The
analysis adds 1.6 mW for each 128x64 and 1.1 mW for each 64x64 macro at full
load, which is 16 x 1.6 + 8 x 1.1 = 25.6 + 8.8 = 34.4 mW at 16 bins, on top
of the power that each memory's typical-only Liberty view gives. Sign-off
analysed 142.4 mW of memory power in all (run r10, an estimate). Each bank
region carries 6.4 mW of macros and the mean region 8.8 mW on a smaller area,
so the mean macros' straps carry the highest current density.

Idle power is measured with the clock running, acquisition stopped and the
record inputs still toggling, at SS, 0.63 V, 100 C, against the full-load
window of the same workload, for standard cells only. It must be at most 15% of
full load. With all regional gates closed, idle power is mostly leakage, plus
the trunk and the control branch. At 100 C, SLVT cells leak about 6 times as
much as LVT, and LVT about 7 times as much as RVT. With a fraction f of cells
in SLVT and the rest in LVT, leakage is (1 + 5f) times that of an all-LVT
block, 1.75 times at the 15% cap. The SLVT share is therefore set from the idle
budget rather than from the cap, and SLVT is used only on paths that need it.

Power targets
-------------

Release 3.0 must draw 10% less standard-cell power than release 2.2 at full
load and 20% less idle, both at 889 ps. ``idle_power`` holds the 1.125 GHz
grade to these limits. At 833 ps the two figures are reported beside release
2.2's, with no limit of their own. Every other target of release 2.2 stands,
from the clock insertion, skew, gate enables and trunk layers to IR drop, scan,
reset, DRC, LVS and SIGNOFF PASS.

.. list-table::
   :header-rows: 1
   :widths: 36 18 20 26

   * - Figure
     - Limit
     - Release 2.2 (run r17)
     - Check
   * - Standard-cell power at full load, 889 ps
     - at most 21.79 mW
     - 24.21 mW
     - ``idle_power --full-limit-mw``
   * - Standard-cell power idle, 889 ps
     - at most 2.06 mW
     - 2.58 mW
     - ``idle_power --idle-limit-mw``
   * - SLVT share of the standard cells
     - at most 15%
     - 22.19%
     - ``slvt_share``
   * - Standard-cell power at full load and idle, 833 ps
     - reported
     - 25.76 and 2.66 mW
     - ``idle_power``

Power breakdown
---------------

``make signoff`` and ``make signoff-1g2`` each break the standard-cell power
down (``signoff/power_breakdown.py``), on the grade's sign-off parasitics and
the activity that ``idle_power`` simulated for both windows. The report gives
the power of each class, the leakage by threshold voltage and the power of
each clock region. It fails when the class sums differ from the standard-cell
total of ``report_power`` by more than 0.5%.

.. list-table:: Release 2.2 at 889 ps (run r17)
   :header-rows: 1
   :widths: 50 25 25

   * - Class
     - Full load (mW)
     - Idle (mW)
   * - Clock tree
     - 7.83
     - 0.76
   * - Registers
     - 9.57
     - 0.67
   * - Hold delay cells
     - 0.32
     - 0.03
   * - Other buffers and inverters
     - 2.21
     - 0.15
   * - Combinational logic
     - 4.27
     - 0.97
   * - Standard cells
     - 24.21
     - 2.58

At full load the clock tree and the registers take 72% of the total, and most
of the registers' power is internal power at their clock pins. Idle, leakage
takes 1.34 mW, of which SLVT cells take 0.97 mW, and the ungated ``core_clk``
control branch and trunk draw 1.01 mW. The smaller leaf buffers (see Clock
structure and budgets) and the power recovery below act on these figures.

Power recovery
--------------

After the functional timing ECO on the routed database and before the shift
one, the flow swaps cells with setup to spare for their slower twin of the same
footprint, first SL to L and then L to R (``flow/eco.tcl`` with
``ECO_STEP=recover``). Registers are swapped too, because an RVT flip-flop
draws 5% less clock pin power than an LVT one. Each step takes its cells in
batches, first those with at least 300 ps of setup slack and then 220, 160,
120, 90, 70, 55 and 45 ps. After each batch, every endpoint that falls below
its floor, or that was below it before the recovery and lost more than 0.5 ps,
has the batch's swaps undone on its worst path and on every other cell on a net
of that path. A swap changes a load's input capacitance and so its driver's
delay, a side input's slew reaches the path's gate, and a swapped register
moves its clock leaf's arrival, so the path's own cells are not enough (run
r18a). A batch that still leaves such a miss is undone whole, and so is any
swap that leaves an output slew above 280 ps, 40 ps inside sign-off's limit
(run r18d took two ``scan_out`` port buffers to 353 ps). The recovery stops
the flow if a miss is left at the end. Clock tree cells, clock gates, latches,
memories, dont_touch cells (the spares among them) and the flip-flops of the
synchronizers, which resolve more slowly in RVT, are never swapped. The swaps
are listed in the report ``5_4_recover.txt``.

The recovery times the functional mode alone. A cell on shift paths only, such
as a ``scan_out`` port buffer, has no functional constraint and is swapped
unless its slew forbids it, and shift then has over 3 ns of setup to spare at
its 5 ns period. The shift session that follows repairs shift hold.

Sign-off then holds the result to release 2.2's setup at SS, at least
+66.0 ps at 889 ps and +25.1 ps at 833 ps, and to release 2.1's hold of at
least +8.9 ps at FF. These are goals in each grade's limits file. The floors
are set in ``flow/Makefile`` and stand above these goals.

.. list-table::
   :header-rows: 1
   :widths: 26 26 10 38

   * - Floor
     - Setting
     - Value
     - Reason
   * - Setup at SS at the flow's 833 ps period
     - ``RECOVER_FLOOR_PS``
     - 40 ps
     - 15 ps above the 833 ps goal, for the difference to sign-off's
       extraction
   * - Setup at SS on paths captured on ``rd_clk``
     - ``RECOVER_FLOOR_FIXED_PS``
     - 75 ps
     - Above the 889 ps goal, because a path launched on ``rd_clk`` or from an
       ``rd_clk`` port keeps the same slack at both grades. Release 2.2's worst
       path at 889 ps was one of them. The FIFO paths into ``rd_clk`` are held
       to one core period and scale with the grade
   * - Hold at FF
     - ``RECOVER_HOLD_FLOOR_PS``
     - 12 ps
     - 3 ps above the hold goal, for the difference to sign-off's one-corner
       sessions. The timer already charges a swapped flip-flop's own hold

Supply grid
-----------

The grid is a mesh of both nets from the cell rails up to M9. Every strap on
M5 and above is placed as a VDD and VSS pair.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 18 40

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Extent
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - cell rails
   * - M5
     - vertical
     - 0.12
     - 5.4
     - core, and each memory's own grid
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - core, and each memory's own grid
   * - M7
     - vertical
     - 0.544
     - 5.4
     - whole core, over the memories too
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - whole core, block pins
   * - M9
     - vertical
     - 1.6
     - 10.8
     - whole core, block pins

The drop analysis counts each 64x64 memory at 5.6 mW (8.0 mA) and each
128x64 memory at 6.1 mW (8.7 mA). A memory is 8.36 um wide, so it lies under
exactly one M7 strap of each net, and that strap collects the whole current of
the memory from its M6 straps. An M7 strap has 0.401 / 0.544 = 0.74 ohm/um.
Current collected evenly along a run of length L drops I x 0.74 x L / 2. With
M8 at 21.6 um, a memory ended up to 13 um from the nearest M8 strap of its
net. Making M7 ideal in r05 removed 12.8 of the 26.0 mV on VSS. At 10.8 um
every point of M7 is within 5.4 um of an M8 strap of its net. M9 follows at the
same pitch, which halves the M8 run from a memory to the pins. M8 and M9 carry
no signals, so the denser pitch costs no routing. M7 keeps its r05 pitch, and
its straps cover 23.3% of the M7 tracks in the core.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Grid, on r05's routed database
     - VDD drop
     - VSS drop
   * - M8 and M9 at 21.6 um (r05)
     - 3.31% (23.2 mV)
     - 3.72% (26.0 mV)
   * - M8 and M9 at 10.8 um
     - 1.98% (13.9 mV)
     - 2.06% (14.4 mV)

Both rows come from sign-off's ir check at 0.7 V with the grid rebuilt on r05's
routed database. They are estimates, because the memory power rests on the
memories' typical-only Liberty. The worst point in both is a mean memory, ``u_mean.g_ram[1]``
or ``g_ram[2]``. Of the remaining 14.4 mV on VSS, making the memories' M4 pins,
M5 straps and the vias between them ideal removes 6.1 mV, and making M6, M7 and
V6 ideal removes 7.5 mV. If more margin is needed, you can halve the pitch of
the memories' own M5 straps to 2.7 um. The same check on the same database then
gave 1.33% on VDD and 1.41% on VSS, at the cost of one more M5 pair across the
middle of each memory.


Scan
====

Each flip-flop is mapped to a cell that has an SDFH twin. The scan cells are
swapped in at the floorplan and stitched by the project's own odb script after
global placement, before resizing and timing repair. The reset synchronizers
are not scanned, and neither are the spare flip-flops, which are created after
the stitch (see Spare cells).

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 15 20 20 45

   * - Chains
     - Ports
     - Clock
     - Content
   * - 0 to 13
     - ``scan_in[13:0]``, ``scan_out[13:0]``
     - ``core_clk``
     - All ``core_clk`` scan flip-flops (about 7,430 with the commit stage),
       about 531 per chain
   * - 14
     - ``scan_in[14]``, ``scan_out[14]``
     - ``cfg_clk``
     - Every ``cfg_clk`` scan flip-flop
   * - 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``rd_clk``
     - Every ``rd_clk`` scan flip-flop

The ``core_clk`` flip-flops are ordered along one path in placement order. The
path takes the registers of each regional clock branch whole, in a serpentine,
and visits the branches as neighbours: ``front_west``, ``bank0``, ``bank1``,
``mean``, the ungated control branch, ``readout``, ``bank2``, ``bank3`` and
``front_east``. The path is cut into 14 chains of equal length, which differ by
at most one flip-flop. The cfg_clk (110) and rd_clk (145) chains are shorter.
The longest of all 16 chains must stay within 15% of the mean of the 14 core
chains, because it sets the shift time. No chain crosses a clock domain, and
none ends on a synchronizer's first stage. Where a cut would leave a first
stage as the last cell of a chain, the cut moves back until the last cell is
not a first stage, and that stage opens the next chain.

Because the path crosses from one branch to the next only eight times, a chain
sees the skew between two regional gates on a few links and the skew within
one branch on all the others. In ``shift``, ``scan_en`` and ``test_mode`` are
1, and every clock gate, the regional ones and those of the cfg_clk and rd_clk
register banks, passes the clock through its ``SE`` pin. No lockup latch is
used. Hold on every shift path is repaired at both corners, with the shift
constraints as well as the functional ones, and no shift path may be left
below 0 ps of hold slack at FF or SS. A walk across the whole core would have
crossed a gate boundary in every band, about 900 links in all, and each such
link would have needed hold cells.

SDFH has only a QN output, so each stage inverts, and a chain's polarity
follows the parity of its length. The shift simulation accounts for this. The
flow's SDC leaves ``scan_en`` free, because OpenSTA passes no edge through an
ICG whose ``SE`` is held at 1, which would leave shift hold unrepaired.

In ``shift`` the tester drives all three clock ports from one 200 MHz scan
clock (5 ns). It launches ``scan_in`` and strobes ``scan_out`` within 1 ns of
the cycle. The scan ports are on the east edge and are in the RTL from the
start, with ``scan_out`` driven low until the chains are stitched, so the pin
plan and the SDC do not change.

An earlier plan kept every chain inside one region. Its longest chains held a
whole bank region of 617 flip-flops and its shortest 192, so the shift time was
set by 617 cycles against a mean of 394.


Spare cells
===========

Release 3.0 carries groups of spare cells, so that a later fix of a few gates
and a register bit can be made on the metal layers alone. Each group holds 13
LVT logic cells and the 5 tie cells that hold their inputs. Grid groups reach
every point of the standard-cell area, and local groups stand beside the logic
that the release 2.2 ECO had to change.

The groups are added after global placement, once the scan chains are
stitched (``flow/spares.tcl``). Each cell is named ``spare_<group>_<index>``.
Its inputs are tied, its supplies are connected by the database's global
connection rules, and every spare cell and tie net is dont_touch. The cells of
a group are placed in three rows around its point with status PLACED, so that
detailed placement legalizes them with the rest of the block. The flow prints
a ``spares:`` summary and writes the group list to ``spares.txt`` among its
reports.

Group mix
---------

The mix follows the cells that the release 2.2 ECO created, 270 gates and 23
registers before its 30 repair buffers, and what a small fix needs: a compare,
a mux, a register bit and an inverter on a clock enable.

.. list-table::
   :header-rows: 1
   :widths: 18 10 40 32

   * - Cell (LVT)
     - In a group
     - Use in a fix
     - Release 2.2 ECO cells of that kind
   * - ``NAND2x1``
     - 1
     - any function with inverters, compare tree
     - 8 NAND2
   * - ``NOR2x1``
     - 1
     - any function with inverters
     - 10 NOR2, 4 OR3 and OR4
   * - ``AND2x2``
     - 1
     - enable term
     - 10 AND2
   * - ``AND4x1``
     - 1
     - compare tree, decode
     - 79 AND3, AND4 and AND5
   * - ``XNOR2x1``
     - 1
     - equality bit
     - none
   * - ``XOR2x1``
     - 1
     - inequality bit, parity
     - none
   * - ``AOI21x1``
     - 1
     - inverted select or enable term
     - 18 AOI and OAI
   * - ``OA21x2``
     - 1
     - select and enable term
     - 62 OA21 and OA211
   * - ``AO22x1``
     - 1
     - two-input mux, with an inverter on the select
     - 20 AO21, AO22, AO32 and AO221
   * - ``INVx1``
     - 2
     - mux select, clock-enable inverter
     - 43 INV
   * - ``BUFx2``
     - 1
     - repair of a long fix wire
     - 16 BUF
   * - ``DFFHQNx1``
     - 1
     - register bit
     - 23 SDFHx1
   * - ``TIEHIx1``
     - 2
     - ties 11 inputs
     -
   * - ``TIELOx1``
     - 3
     - ties 18 inputs
     -

A group keeps the ECO's share of inverters (2 of 13, against 16%) and of
registers and buffers (1 of 13 each, against 8% and 6%). The AND, AND-OR and
OR-AND cells, which made most of the ECO's cones, take five of the 13. The
ECO's cones held no XOR or XNOR, but a fix that compares a register with a
value needs one a bit, so each group holds one of each.

Spares are LVT, because a metal-only fix cannot change a cell's threshold
voltage, which the base layers set, and the new wires of a fix can need fast
cells. The new nets of release 2.2 needed 30 repair buffers, and after routing
6 of their drivers were swapped for faster twins. The cost is leakage. At SS,
0.63 V and 100 C the kit's Liberty gives a group 124 nW in LVT and 18 nW in
RVT, so 56 groups add 6.9 uW, which is 0.27% of release 2.2's idle power of
2.58 mW. This is an estimate from the Liberty's state-dependent leakage at the
tie levels below, not a power run.

Placement
---------

The grid divides the core (211.14 x 105.57 um) into cells no larger than
sqrt(2) x 19 = 26.87 um a side, which gives 8 columns and 4 rows of
26.39 x 26.39 um, and a group stands at the centre of each cell. No point is
then more than half the diagonal, 18.66 um, from its cell's centre. The grid
is planned for 19 um so that 1 um of the 20 um reach is left for
legalization. A centre that falls on a memory or its halo moves to the nearest
point of a row. Fill groups are then added, each at the sampled point farthest
from every group, until every sampled point lies within 19 um.

Each local group stands at the register of its set that is nearest the set's
mean position.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Group
     - Registers
     - What the release 2.2 ECO changed there
   * - ``csr1``
     - ``u_csr.s_axil_r*``, ``u_csr.cfg_irq``
     - read data and the interrupt
   * - ``csr2``
     - ``u_csr.events``, ``irq_enable``, ``stop_on_full``, ``write_*``
     - a new event bit, its enable and the stop-on-full setting
   * - ``stop1``
     - ``u_readout.stop_on_full_run``, ``full_q``, ``trig_q``, ``*_marked``,
       ``closing_*``
     - the stop on a full counter
   * - ``stop2``
     - ``u_readout.stop_index``, ``events``, ``event_pending``, ``status``
     - the stop's status and event bits
   * - ``bank0`` to ``bank15``
     - ``g_bank[N].u_bank.commit*``
     - a full flag beside each bank's commit stage

Of the release 2.2 ECO's 270 gates, 173 stood in the 30 x 40 um at the
south-west corner of the core, which holds the csr and the readout's status
registers. A change of that size is beyond the spares and still needs an ECO
on all layers (see Functional ECO). On the release 2.2 placement, seven groups
(84 gates and 7 registers) lie within 20 um of ``csr1``, and three to six
groups within 20 um of each bank's group.

Ties
----

Each input is tied to the level of its cell's lowest-leakage state in the LVT
Liberty at SS. The inputs of ``NOR2x1``, ``AOI21x1`` and ``AO22x1``, the input
of ``BUFx2`` and the clock pin of ``DFFHQNx1`` are tied high, and every other
input low. This leaks 8% less than tying every input low. A tie cell drives at
most 8 inputs, all in its own group, so its net stays inside the group's
2.5 x 0.8 um, far below the SDC's fanout limit of 32, and repair never buffers
it. A fix that takes a spare disconnects only that cell's pins, and the tie
cell stays with the rest of the group. An input that the fix leaves unused must
sit at its non-controlling level, which is often the other tie (an ``AND4x1``
used as an AND3, an ``AO22x1`` used as an AND2), so the fix moves it to the
group's tie of that level. The two high and three low tie cells of a group
have room for 5 more high and 6 more low inputs. ``spare_cells`` judges every
spare that is still tied, and leaves out a spare whose output drives a net.

Flip-flops and scan
-------------------

A spare flip-flop has its clock pin tied high and D tied low, and it joins no
scan chain. It is a ``DFFHQNx1``, which has no scan pins, so it is not a scan
cell left out of the chains. The floorplan rules leave the spare flip-flops out
of their rule that every ``DFFHQN`` is swapped for its scan twin.
``scan_shift`` and the chain balance are unchanged. Clocked, each spare
flip-flop would add its clock pin's 0.46 fF and about 0.5 fJ a cycle of
internal energy, about 0.8 uW at 1.125 GHz and SS, or about 45 uW for 56, and a
sink to every region's tree. This estimate comes from the Liberty and leaves
out the leaf wire. Tied, a spare flip-flop costs only its leakage.

The tree builder stops on a dont_touch sink (ODB-0370). A tied clock pin sits
on a tie net, so the builder never reaches a spare flip-flop. dont_touch also
keeps the resizer and the power recovery's swaps off the spares. To use a
spare register, you connect its clock pin to the nearest leaf net of the
clock and gate that the new logic runs on, which adds one sink and its wire to
that leaf, and clear dont_touch on each cell and tie net that you reconnect.
Then measure the skew and the hold on that leaf again, since a metal-only fix
can not resize its buffer. The spare flip-flop has no reset, so a register that
needs one takes a spare gate as a synchronous reset term. A used register is
not scanned, so the chains do not cover it or its cone.

Sign-off reads a tied clock pin as a constant. On the trial below, after the
clock tree step, the early run reported 0 register clock pins without a clock
and 0 registers clocked in no mode, and ``structure`` found no undriven net and
no unlisted constant output, with every spare output left unconnected.

Count and check
---------------

At least 1% of the placed instances, taps and fill left out, must be spares.
Tie cells and spares in use do not count. In release 2.2 the count grew by
13% from global placement to the final database (48,023 to 54,214), mostly by
hold buffers after the clock tree. ``flow/spares.tcl`` therefore stops the
flow below 1.3% at global placement, which leaves about 1.15% at the end.

``signoff/spare_cells.py`` judges a placed or final database. ``make check``
in ``flow/`` runs it on the global placement with ``--self-check``, which then
plants faults in a copy of what it read: the groups of one area dropped, two
groups in three dropped, a floating flip-flop clock, an input tied by another
group, a tie cell with 16 loads, a spare without dont_touch, a spare 10 um from
its group and a bank's group removed. Each must fail its rule. ``make
signoff`` and ``make signoff-1g2`` run it on the final database.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Rule
     - Limit
   * - Spare cells against placed instances without taps and fill
     - at least 1%
   * - Distance from each point of a 1 um grid over the rows to the nearest
       group centre (the mean of its cells' centres)
     - at most 20 um
   * - Distance of each spare from its group's centre
     - at most 5 um
   * - Distance of each local group's centre from the register nearest its
       set's mean
     - at most 5 um
   * - Inputs driven by a tie cell of the same group, at the planned level
     - every input
   * - Inputs on one tie cell
     - at most 8
   * - Mix, LVT, supplies and dont_touch (cells and tie nets)
     - every group and spare
   * - Spares that are scan flip-flops
     - none

The plan was tried on the release 2.2 global placement (run r17) with the
spares added, and then taken through the flow's resize, detailed placement and
clock tree steps. The figures below come from that trial. The release run's
figures are in Status.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Trial on the release 2.2 placement
   * - Groups
     - 56, of which 20 local, 32 grid and 4 fill
   * - Cells
     - 728 spares (56 of each kind, 112 ``INVx1``) and 280 tie cells
   * - Share at global placement
     - 1.48% of 49,031 placed instances
   * - Share after the clock tree step
     - 1.35% of 54,076 placed instances
   * - Farthest point from a group, after detailed placement and after the
       clock tree step
     - 18.43 um and 18.44 um
   * - Largest move of a spare in legalization
     - 2.61 um
   * - Farthest spare from its group's centre after the clock tree step
     - 2.41 um
   * - Repair after placement
     - 28 buffers, 13 slew and 1 capacitance fixes, the same as without
       spares, and no spare changed
   * - Clock tree sinks
     - the same on every clock net as without spares
   * - ``scan_shift`` after the clock tree step
     - PASS, 16 chains through 7,688 flip-flops
   * - Sign-off early run, ``structure`` and ``placement`` after the clock
       tree step
     - PASS

Routing, extraction, timing, power and the whole sign-off were not run with
spares on the trial. From release 2.2's final count, the share in the final
database is estimated at 1.32%.


Status
======

``TIME_BINS`` is 16. At 16 bins the first placement held 49,883 instances and
at 12 bins the same flow would give about 43,000, so 16 comes nearest the
planned 50,000 (run record r01). The stream FIFO holds eight words, which
covers the pointer round trip at the drain's rate (run record r03).

With the flow of commit 4278efb, synthesis gave 45,636 cells of 5,445 um2
(ABC area script), beside 6,367 um2 of macros. At 53% starting utilization
the core came to 211.14 x 105.57 um (22,290 um2), and the die, with a 2.16 um
margin on every side, to 215.46 x 109.89 um (23,677 um2). The placed design
held 49,416 instances, of which 3,891 were taps.

This outline is fixed for the chip. The flow sets the die at (0, 0) to
(215.46, 109.89) um and the core at (2.16, 2.16) to (213.30, 107.73) um,
whatever the netlist, and the floorplan rules fail on any die or core that
differs from these by more than one manufacturing grid step (1 nm). The
utilization is a result of the netlist and has no bound of its own. The
floorplan rules report it, with the database that it comes from, as the cell
and memory area over the core, taps and fill left out.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Starting utilization
     - Placed utilization (global placement)
   * - r13 (release 1.1)
     - 53.10%
     - 54.97%
   * - r15 (release 2.0, with the commit stage)
     - 56.01%
     - 58.32%
   * - r16 (release 2.1, r15 with the trunk layer ECO)
     - 56.01%
     - 58.32%
   * - r17 (release 2.2, the functional ECO on r16's placement)
     - 56.01%
     - 61.59% after routing, with the tree and repair cells
   * - r18 (release 3.0, with the spare cells)
     - 56.01%
     - 58.88%, and 61.72% after routing
   * - r19 (release 3.1, the metal-only ECO on r18)
     - 56.01%
     - r18's placement, unchanged

In the final database of r18 the 728 spares are 1.35% of 54,028 placed
instances, taps and fill left out, and every point of the standard-cell area
lies within 18.4 um of a group. Every memory clock pin arrives 3.0 to 27.0 ps
ahead of its earliest driving register at SS and 1.8 to 18.1 ps at FF, and no
memory input carries a hold delay cell, where 702 of 3,440 did in release 2.2.
The standard cells draw 20.53 mW on the workload at 889 ps and 1.43 mW idle,
and 0.87% of them are SLVT (run record r18).

Release 3.1 (run record r19) keeps every cell of r18 in place and uses 19 of
the spares in 5 groups, which leaves 709, 1.31% of the placed instances. 50
nets were rerouted on M1 to M4, and only those masks and V1 to V3 changed.

A change to the RTL needs a reason from a report, a review or a failing test,
named with the change.
