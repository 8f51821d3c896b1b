Unit tests
==========

The eye bank and the mean unit each have a testbench that drives the unit's ports one record per
cycle and checks every port and every pin of the unit's memory interface (the ``eye_bank_ram`` and
``mean_ram`` wrappers) in every cycle. You run both with ``make unit``, or one with::

    bash tests/unit/run_eye_bank.sh
    bash tests/unit/run_mean_unit.sh

Each script builds with Verilator into ``build/unit`` and runs with ``+verilator+seed+1`` (``SEED`` picks
another) and random power-up values. The testbench prints a line for each scenario as it ends and
finishes with ``PASS eye_bank_tb`` or ``PASS mean_unit_tb``, or with one ``FAIL`` line for each check
that failed and a non-zero exit. ``RTL_DIR``, ``TB_DIR`` and ``UNIT_BUILD`` point a script at other
sources and another build folder.

Reference pipeline
------------------

The testbench keeps a reference of the unit from the stage table and the merge rules of the
Goethite-EYE specification (sections Pipeline and Merge rules). A record presented at edge c (the
unit's edge 3) is read at c+2, committed at c+3 and written at c+4. A CLEAR enters the write stage at
its own edge and is written two edges later, with no forward. The reference takes the old word or row
from the record one ahead (``hit_newer``) when it hit the same address, else from the record two ahead
(``hit_older``), else from its own copy of the memory. A flush or reset at edge e clears the selects of
the record read at e and the commit count bit loaded at e. A reset at any of a record's edges 3 to 6
drops that record. In the mean unit a record that meets a full row is neither written nor forwarded.

When these rules leave a read that meets a write of the same word, which only a flush or a reset in
flight can do, the macro returns random data. The reference then takes the word that the macro returned
on its read port, so that the checks stay exact there too.

A second, plain model counts each record in order, as if nothing were in flight. It must agree with the
reference after every scenario that has no flush or reset in flight, and it is taken again from the
reference after those that have.

Checks
------

Each ``FAIL`` line names its check.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Check
     - Compares
   * - write
     - In every cycle, the write enable, and under it the address, mask and masked data, against the
       reference. A counted record writes its field (all eight macros with the whole row in the mean
       unit) at c+4, and a CLEAR writes zeros under a full mask
   * - read
     - The read enable and address at c+2 of each counted record and one edge after a drain request
   * - drain
     - Each drained word or row against the reference memory
   * - mark
     - ``mark_written`` in every cycle. It must be high exactly between edges 6 and 7 of a marked record
   * - saturated
     - ``saturated`` in every cycle. It must be high exactly between edges 6 and 7 of a counted record
       that meets 65,535
   * - row_full
     - ``row_full`` in every cycle. It must be high exactly between edges 6 and 7 of a counted record
       that meets a row at 4,194,303
   * - full
     - ``full`` in every cycle (eye bank). It must be high exactly between edges 7 and 8 of a counted
       record that writes a counter of 0xFFF0 or more, unless a flush or reset at edge 6 cleared its
       commit count bit or one at edge 7 cleared the flag
   * - ideal
     - The reference memory against the plain model
   * - plan
     - Each scenario took the forwards, random reads, pulses and lost records that it is built for, so
       that a scenario cannot pass without doing its work

Scenarios
---------

Both testbenches run the same plan. The eye bank uses fields of one word where the mean unit uses
windows of one row.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Scenario
     - Records
   * - Clear
     - All words or rows cleared back to back with ``flush`` high, as the clear sequencer does
   * - Distances 1 to 4
     - 24 records on one address at a fixed distance, with uncounted records on the same address,
       counted records on other addresses or (in the eye bank) records outside the window in the gaps. Distance 1 must
       take 23 newer forwards, distance 2 must take 23 older forwards, and 3 and 4 none
   * - Three in flight
     - Records n, n+1 and n+2 on one address with equal and different fields (windows), groups 0 to 2
       apart, the worked example of the specification (bins 33, 34, 33 on plane 7), and 600 records
       of random spacing on two addresses
   * - Saturation
     - Counters preloaded to 65,533 and hit at distances 1 and 2 and in a mix, 13 pulses in all, and
       one counter counted from 0 to the top by 65,537 records at distance 1, which holds ``full`` for
       the last 18 of them
   * - Full flag
     - Eye bank only. Each value from 0xFFE0 to 0xFFFF written once, 0xFFFF written again at
       saturation and 0xFFF0 with each of bits 4 to 15 low, 17 edges of ``full`` in all. Then 0xFFF0
       crossed at distances 1 and 2 and on all fields of one word, uncounted records and a CLEAR on a
       word above 0xFFF0, and a crossing record with a flush or a one-cycle reset at each of its edges 3
       to 9, with ``flush`` low during the reset
   * - Row cap
     - Rows preloaded three records below the cap and hit at distance 1, at distance 2 and in a mix, and
       one row preloaded one below, 5 full records each
   * - Sums near the top
     - Sums just below powers of two from 2^22 to 2^29, sum 15 up to 2^30 - 1 and the count just below
       2^20, so that carries cross the 30-bit fields and the count nibbles of the macro words
   * - Flush
     - A burst of ten records on one address with a flush at each of 12 edges
   * - CLEAR in mid-stream
     - Three addresses cleared three edges after the last counted record, with counting resumed on the
       edge after the last clear, with and without ``flush``
   * - Reset
     - A burst with a one-cycle reset at each of 8 records and a three-cycle reset, then records on the
       same address at distances 1 and 2, which must not take a word from before the reset
   * - Stop marks
     - Marks on counted and uncounted records
   * - Random
     - 6,000 eye bank records under two binnings, or 4,000 mean records on random rows and windows

Broken copies
-------------

Each check was seen to fail on a broken input. ``run_broken.py`` copies the unit's sources into a build
folder, changes one line of the design or of the testbench's reference, runs the unit's script on the
copy and requires a failure from the named check::

    python3 tests/unit/run_broken.py

It builds two copies at a time into ``build/unit/broken`` (``--jobs`` and ``--build`` change that) and
takes about 6 minutes. You can name single cases on the command line.

All 46 cases were caught. The parentheses mark checks that fired for the mean unit only, and ``full``
fired for the eye bank only:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Checks that failed
   * - Older forward off, newer off, older winning, either select unqualified or compared with the
       wrong stage, write from the write stage at edge 6
     - write, drain, full, and saturated or row_full
   * - Whole-word mask in the eye bank, no saturation
     - write, drain, saturated, full
   * - Cap compare one late, a full row written or forwarded at distance 1 or 2
     - write, drain, row_full
   * - Sums carried in 29 bits
     - write
   * - Flush keeping the selects
     - write, drain (and row_full)
   * - Flush keeping the commit count bit
     - write, full (and drain, row_full)
   * - Reset keeping the commit count bit in the eye bank
     - full
   * - ``full`` compared on bits [15:5] or [14:4], taken from the commit stage without a register,
       without the count bit or from ``commit_wen``, or kept through a flush or a reset
     - full
   * - Reset keeping ``commit_wen``
     - write, drain
   * - ``mark_written`` from the write stage, or (in the eye bank) stuck high or reset high
     - mark
   * - ``saturated`` or ``row_full`` without the count bit
     - saturated or row_full
   * - Read enable without the count bit
     - read, write, drain, full, and saturated or row_full
   * - Bit 0 of drain data forced low
     - drain
   * - Reference without the older forward
     - ideal, plan, write, drain, full, and saturated or row_full
   * - Distance scenario with one gap too many, single values of the full flag preloaded 16 lower
     - plan

A forwarded full row changes nothing while every read is exact, because its commit row holds a count
above the cap, so that any record that takes it is full as well. It shows only after a flush in flight,
when a random count above the cap comes back. The flush burst therefore follows such a record (7 after
6) at distance 1. Drain data taken from the merged word instead of the read data changes nothing,
because no select is set during a drain, so bit 0 is forced instead.

A reset that keeps the commit count bit changed no port of the eye bank before ``full`` was added,
because the write stage is empty at the next edge. It now raises ``full`` one edge after the reset for a
record in the write stage at the reset edge, so the reset sweep of the full flag holds ``flush`` low to
show it.
