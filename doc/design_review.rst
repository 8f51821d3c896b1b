==========================
Goethite-EYE design review
==========================

Before design work started, the design was worked through concrete cases to
break it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each row below is a case that failed, with its severity, the change
made, and the test or run that covers it. Rows 19 to 22 were found in a second
pass. Rows 23 to 28 come from the misses of the first routed layout (run r05),
and rows 29 to 41 from a review of the revised scan plan, worked from the
requirements and the specification alone. Rows 42 and 43 come from the
last misses of the closure runs (r08 to r10). Rows 45 to 51 come from a review
of the commit stage added for the 1.2 GHz grade, worked from the requirements,
the specification and the change alone, with cycle tables and small benches of
its own for every case listed there. Rows 52 to 61 come from a review of the stop-on-full
change of release 2.2, worked from the requirements, the specification and the change alone,
case by case through the pipeline table, and from the ECO's own testbench. Rows 62 to 72 come
from a review of release 3.0's new layout (spares, memory clock schedule, smaller clock leaves and
power recovery), worked from the requirements, the specification and the list of changes with
the release candidate's figures (run r18d), and were then checked on the release run r18. Rows 73 to 83
come from release 3.1's metal-only ECO: rows 75 and 76 from the first trial's sign-off, the rest from a
review worked from the requirements, the specification, the interface and the list of changes alone.
Rows 84 to 99 come from release 3.2: rows 84 to 87 are the faults that it mends, rows 88 to 93 from a
review of the change worked from the specification, the interface, the list of faults and the diff
alone, with a scratch bench of its own, and the rest from its tests and ECO trials.
Row 100 comes from a one-line fault of the settings compare that passed every test.
Bench runs are named
as ``test=NAME``. The fixes are part of the Goethite-EYE specification and the Goethite-EYE
interface.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The bank merge compared the 9-bit counter key, but collisions happen
       per 7-bit word. Record n in bin 33 and record n+1 in bin 34, both on
       plane 111, share word {111, 1000}. Their keys differ, so n+1 read the
       word at the edge where n wrote it and took random data
     - serious
     - Compare and forward on the word address, keeping the whole 64-bit word
       of the last write. The loop grows to 647 ps (estimate)
     - ``test=directed``, neighbouring bins in one word on consecutive UIs. The
       macro model returns random data on a same-word read and write
   * - 2
     - Forwarding did not check that the previous record was written. After a
       ``rec_valid`` gap, or on the first counted record after START, a record
       took its word from an uncounted one and wrote one count too many or
       another counter's value
     - serious
     - Forward only when the previous record was written. The forward register
       loads only on writes, and its flag clears on CLEAR, reset and gate
       reopen
     - ``test=directed``, valid gaps and constant patterns (000000, 111111)
       across START
   * - 3
     - The front gate closed while the stop-marked record was still in the
       alignment stage. The binners then saw copies of record s-1, written as
       three to five extra counts on the next reopen, and the mark never
       reached the units. A ``trig_stop`` held for two cycles stayed high in a
       gated register
     - serious
     - A count bit on every stage qualifies every write. Each region closes
       only after the mark has passed its last write stage, and a reopened
       pipeline flushes with writes suppressed. ``trig_stop`` is registered on
       the ungated control branch
     - ``test=stops``, a stop at every cycle offset, then START without CLEAR,
       then CLEAR
   * - 4
     - Synchronous resets could not reach gated regions. From a random start
       the FIFO write pointer kept its value while the read pointer reset, and
       ``m_axis_tvalid`` rose with garbage and no DRAIN
     - serious
     - Enable registers reset to open, with the synchronized resets ORed into
       every enable. The minimum lengths cover synchronizer, enable register,
       ICG and pipeline depth. All three resets are applied together at
       power-up
     - ``test=resets`` from a random start at minimum length, alone and
       together. Signoff gate-level simulation from random starts.
       ``reset_x``. Every bench run but the workload checks that the bank and
       mean macros see no clock edge while idle after power-up, and
       ``test=reset_timing`` after CLEAR, drains and a core reset
   * - 5
     - Commands crossed as toggles with no reset handling. A ``cfg_rst_n``
       alone after CLEAR, START and STOP made the core see all three again and
       wipe undrained planes. A ``core_rst_n`` alone made it see a spurious
       DRAIN or CLEAR
     - serious
     - While either side is in reset, the receiver copies the toggle without
       acting. AXI4-Lite accepts nothing while the cfg or core reset is in
       effect and for two cycles after
     - ``test=reset_commands``, each reset alone after each command, with an
       access in the first cycle after it ends. ``test=reset_timing``, a
       write in the first cycle after each reset, alone, together and in
       ``test_mode``, and a core reset in each cycle of the clear-done and
       stop-done crossings into ``EVENTS``
   * - 6
     - Commands met on the macro ports. CLEAR then START mixed increments with
       zero writes, STOP then DRAIN read during the last writes, and START or
       CLEAR during a stalled drain corrupted the frame or the planes
     - serious
     - One state machine owns the macro ports, with a command-by-state table.
       Commands in clearing or stopping are held one deep, and elsewhere
       refused with a sticky event and ``cfg_irq``
     - ``test=commands``, every command in every state, back to back and under
       long ``m_axis_tready`` low
   * - 7
     - A core reset during a drain reset the FIFO while a beat was presented.
       ``m_axis_tvalid`` fell without a handshake and no ``tlast`` ended the
       frame, so the receiver joined it to the next one
     - serious
     - Only ``rd_rst_n`` resets the stream side. A frame cut by a core reset
       is ended by one zero beat with ``tlast``, and a sticky event records it.
       The late pointer reset of the first fix was replaced (rows 19 and 20)
     - ``test=stream``, a core reset in each cycle of a beat transfer, with an
       AXI4-Stream protocol assertion, and drains with ``rd_clk`` locked to
       ``core_clk`` at each edge order. ``test=reset_timing``, a DRAIN
       against the end of ``rd_rst_n`` and ``rd_rst_n`` alone in
       ``test_mode`` during acquisition and during a drain
   * - 8
     - A START that resumed after a change of window, offset or gain mixed
       settings. With the window moved from [0, 15] to [8, 15], the count
       doubled while sum 0 did not, and mean 0 came out halved
     - serious
     - The core takes the settings at each CLEAR, and START is refused while
       the registers differ from them
     - ``test=commands``, a window change between runs that expects the
       refusal
   * - 9
     - Skew was balanced at the gate inputs, not the leaves. The 207 um front
       on one gate, unequal subtrees and a 30 to 40 ps macro lead gave 75 to
       95 ps. Control registers on the trunk sat 135 to 225 ps before the
       leaves. The lead shrinks at FF and did not fix macro hold, and the port
       driver was missing from the insertion delay
     - serious
     - Branches padded to equal mean leaf arrival, the front split into two
       gates, an ungated control branch balanced to the leaves, skew split
       20 + 25 + 25 ps, macro hold fixed by budgeted delay cells, and
       insertion planned at 310 ps with the driver
     - ``clock_trunk`` per region at every corner. Signoff timing at FF
   * - 10
     - The mean unit's 9,000 cells need about 1,170 um2, but the channels of a
       57 um centre column held about 1,320 um2, 88% before scan and hold
       cells, while the south strip was 5% used
     - serious
     - Regions sized from cell area. Centre column 77 um with 21 um mean
       channels, bank regions 32.5 um, south strip 6 um, halos of at most 2 um
     - Density map per region at the first placement. ``floorplan_rules``
   * - 11
     - FIFO data words are written on ``core_clk`` and read on ``rd_clk``, but
       only the Gray pointers were bounded, so STA timed the words between the
       nearest edges of the two clocks and failed
     - minor
     - The words get the same ``set_max_delay -ignore_clock_latency`` and
       ``set_false_path -hold`` as the pointers, with a qualified crossing
       entry
     - Signoff constraint and crossing checks
   * - 12
     - Closing the regions a fixed number of edges after the stop breaks when
       transport registers deepen the pipeline to edge 9
     - minor
     - Each region closes on its own sighting of the mark
     - ``test=stops``, run again after any pipeline change
   * - 13
     - The mean row cap and eye saturation break the rule that both units
       count the same records, at their limits
     - minor
     - Both units qualify the same records. A saturated counter or a full row
       stops on its own, and each sets a sticky event
     - ``test=saturate``, an eye counter driven past 65,535. A ``mean_unit``
       unit testbench with a row just below the cap
   * - 14
     - The throughput figure divided by the cycles with ``rec_valid`` high,
       but the first records after START are never counted, so a correct
       design read below 1
     - minor
     - The figure counts from the first counted UI's input edge to the last
       one's
     - ``test=workload``, goal ``bench_ui_per_cycle``
   * - 15
     - At 12 bins, two sums and a 4-bit count slice per macro give only a
       24-bit count
     - minor
     - The row is packed across as many macros as it needs (``MEAN_RAMS``),
       and the count stays 32 bits
     - Synthesis at the chosen ``TIME_BINS``
   * - 16
     - The ``cfg_clk`` and ``rd_clk`` sides used enables, whose clock pins
       still toggle when idle
     - minor
     - Clock gates on those register banks
     - ``idle_power``
   * - 17
     - The added-cell budget of 11,000 left out taps and end caps (about
       6,000) and macro-input hold cells (3,500 to 7,000)
     - minor
     - Cell table corrected, and ``TIME_BINS`` chosen from a placed count
     - Run record of the first synthesis and placement
   * - 18
     - Chains stitched in placement order across regions, with ``scan_en``
       held at 1 in the flow, leave shift hold unrepaired, because OpenSTA
       passes no edge through an ICG whose SE is held at 1
     - minor
     - The flow's SDC leaves ``scan_en`` free. Chains first stayed within one
       region; they now cross regions on a few links (rows 27 and 29), with
       hold repaired in ``shift`` too (row 24)
     - Signoff timing in ``shift``. ``scan_shift``
   * - 19
     - A drain stalls with the FIFO half full and ``m_axis_tready`` low, and
       ``core_rst_n`` is pulsed at its minimum length. With the FIFO pointers
       reset only after the closing beat, the host could run CLEAR, START,
       STOP and DRAIN, and the late pointer reset then discarded the new
       frame's first beats. Without a new drain, the closed readout gate missed
       that reset and stale beats were sent
     - serious
     - A core reset no longer resets the FIFO or its write pointer. A
       frame-open flag, reset only by the stream reset, marks a cut frame. Its
       closing beat is written when the FIFO has room, and while it is pending
       DRAIN is refused and the readout gate stays open. This replaces the
       late pointer reset of row 7, and the changed readout was checked again
       against rows 4, 7, 19 and 20
     - ``test=stream``, a core reset during a stalled drain followed by CLEAR,
       START, STOP and DRAIN
   * - 20
     - The last beat enters the FIFO while ``m_axis_tready`` is low, with eight
       beats still queued, so the state has left draining. A ``core_rst_n``
       then aborted no drain, yet resetting the FIFO lost the queued beats and
       their ``tlast`` without an event. A zero beat after any held beat
       would instead make a false one-beat frame after a beat that already
       carried ``tlast``
     - serious
     - As row 19. The frame-open flag clears when the ``tlast`` beat enters the
       FIFO, a core reset keeps the FIFO, and a closing beat is written only
       for an open frame
     - ``test=stream``, a core reset after the last beat is in the FIFO
   * - 21
     - Two counting rules disagreed at a stop on record s. One counted only
       records whose whole six-record window preceded the stop, ending at
       s-3. The other made s the first uncounted record, so s-2 and s-1 were
       counted. The planes, the mean table and ``UI_COUNT`` differed by two
       UIs at every stop
     - serious
     - One rule was chosen. Records n-3 to n must precede the mark, and n+1
       and n+2 need only be valid, so the last counted record is s-1 and
       ``STOP_INDEX`` reads s
     - ``test=stops``
   * - 22
     - CLEAR, START and STOP written back to back all arrive during clearing.
       START fills the hold slot and STOP had no defined outcome. A
       ``cfg_rst_n`` during clearing with START held left the slot full, so
       the block began acquiring after its host interface was reset
     - serious
     - A STOP cancels a held START without an event, a cfg reset empties the
       slot, and any other command that finds the slot full is refused
     - ``test=commands``. ``test=resets``, a cfg reset during clearing with
       START held
   * - 23
     - A memory input that shares its driver with logic took its hold delay ahead
       of that logic. The write address of bank 7 drives the memory's
       ``waddr_in``, which needs the 50 ps hold of the memory, and the forward
       compare of the merge loop. Three hold buffers (about 90 ps) sat in front of
       the compare, and with a 68-load forward select the loop missed setup by
       0.8 ps at SS
     - serious
     - Before hold repair, each memory input that shares a net with logic and has
       less than the hold margin gets a buffer of its own beside the memory, so
       the delay cells go on the memory branch alone. Nets of more than 32 loads
       are split by repair
     - Worst setup path of run r06 against r05. A trial to global route gave
       -31 ps before repair against r05's -63 ps
   * - 24
     - Hold was repaired with the functional constraints only. Paths that only
       ``shift`` times, such as ``u_stream_fifo.read_gray[0]`` into its
       synchronizer's first stage, where rd_clk and core_clk are one scan clock,
       kept -0.5 ps at FF
     - serious
     - A hold pass after the tree times ``shift`` alone and repairs it at both
       corners with a 30 ps margin, ahead of the functional repair at global
       route. Scan inputs get a buffer each. An ECO on the routed database was
       tried first and not kept, because its reroute diverged (run r06)
     - signoff ``slack`` in ``shift`` at SS and FF, runs r07 and r08
   * - 25
     - Static IR drop reached 3.31% on VDD and 3.72% on VSS at the mean memories.
       Each memory draws about 8 mA through the one M7 strap of each net above
       it, and with M8 at 21.6 um the run along M7 to the next M8 strap took
       half of the drop
     - serious
     - M8 and M9 at 10.8 um pitch. Rebuilt on r05's database, the drop is 1.98%
       and 2.06% (estimates on the memories' typical-only power)
     - signoff ``ir``, run r06
   * - 26
     - The core was derived from the synthesized area on every run, so any change
       in synthesis moved the block's slot in the chip
     - minor
     - Core and die are constants from the freeze. The floorplan rules fail when
       the synthesized cells and memories leave 53% by more than the rounding to
       rows and sites
     - ``floorplan_rules``, seen to fail on ``floorplan_bad.def``
   * - 27
     - With no chain crossing a region, the four bank chains held 617 flip-flops
       and others 192, so the shift time was set by 617 against a core mean of
       394
     - minor
     - The core chains are cut from one region-ordered path into 14 equal chains.
       Every chain must be within 15% of the core mean
     - ``scan_shift`` and ``floorplan_rules``, run r06
   * - 28
     - The trunk nets had their wide, spaced rule but could route on M4 and
       below (r05 ran 64 um of a bank branch on M4), so the trunk's latency
       followed the router's choice
     - minor
     - Every non-leaf clock net, the trunk among them, is limited to M5 to M7.
       ``clock_trunk`` reports each trunk net's wire by layer and fails any that
       runs below M5 beyond its pin access
     - ``clock_trunk``, seen to fail on r05, run r06
   * - 29
     - The revised plan did not say which way the serpentine runs. A walk row by
       row over the whole core crosses four gate boundaries in every row, about
       1,450 links between regional gates, each of which would need hold cells at
       the skew between gates
     - serious
     - The path takes each regional branch whole, with a serpentine inside it,
       and visits the branches as neighbours. The core chains cross between
       gates on 8 links
     - Stitch report (crossings per chain), run r06
   * - 30
     - Stitching after global placement was thought to leave the CI flow, which
       stops at global placement, with undriven scan inputs and no chains to
       check
     - note
     - None needed. The stitch runs inside the global placement step, and CI's
       floorplan rules trace all 16 chains on that database
     - ``make test`` (``floorplan_rules``)
   * - 31
     - Moving a cut by one flip-flop does not clear adjacent first stages, such
       as the four first stages of a Gray pointer synchronizer side by side
     - minor
     - The cut moves back until the chain's last cell is not a first stage. The
       rule holds for the cfg_clk and rd_clk chains as well
     - ``floorplan_rules``, chain ends, seen to fail on ``floorplan_bad.def``
   * - 32
     - "Within 1 ns of the cycle" is no number that an SDC can use for the scan
       ports
     - note
     - None needed. The shift constraints give ``scan_in`` and ``scan_out`` 0 to
       1,000 ps against the scan clock's mean arrival, and sign-off holds the
       ports to the same window
     - signoff ``sdc`` and ``slack`` in ``shift``
   * - 33
     - ``scan_en`` had no stated input delay, yet the flow leaves it free and
       times it to every ``SE`` pin
     - note
     - None needed. The flow sets a false path from ``scan_en`` and ``test_mode``,
       which are static in capture and in shift, and sign-off holds them by case
       analysis in each mode
     - signoff ``constrained`` and ``exceptions``
   * - 34
     - The cfg_clk and rd_clk register-bank gates were not said to pass the clock
       in shift, so their flip-flops would see no edge after a reset
     - minor
     - Every clock gate takes ``scan_en`` on its ``SE`` pin, the bank gates too.
       The specification now says so
     - ``scan_shift`` on chains 14 and 15
   * - 35
     - The 15% rule covered the 14 core chains only, while the longest of all 16
       sets the shift time
     - minor
     - The rule applies to every chain against the core mean. The cfg_clk chain
       holds 110 and the rd_clk chain 145 flip-flops
     - ``scan_shift`` and ``floorplan_rules``
   * - 36
     - The earlier chain counts (617 and 192) did not add up to the 5,515 core
       flip-flops
     - note
     - None needed. 617 and 192 were the longest and shortest chains, not the
       region sizes. The stitch report lists each chain's length and regions
     - Stitch report, run r06
   * - 37
     - Swapping in scan cells at the floorplan raises the utilization above 53%
     - note
     - None needed. The 53% is the starting utilization of the synthesized
       netlist, which sized the frozen outline. The placed utilization is held
       by its own, wider rule
     - ``floorplan_rules``
   * - 38
     - A zero-delay shift simulation could race at links between clock branches
     - note
     - None needed. The cell models latch on the clock edge with nonblocking
       assignments, and the clock tree's buffers settle before any flip-flop
       output changes
     - ``scan_shift`` on the routed netlist, and its seen-to-fail case
   * - 39
     - The RTL drives ``scan_out`` low while the stitched netlist drives it from
       the chains, which equivalence and the netlist bench must allow for
     - note
     - None needed. Sign-off lists the scan ports as inserted at layout and holds
       ``scan_en`` and ``test_mode`` at 0 for equivalence
     - signoff ``equiv`` and ``gatesim``
   * - 40
     - Hold repair in ``shift`` may put delay cells on the FIFO's pointer and data
       paths between rd_clk and core_clk
     - note
     - Accepted. In ``shift`` both ports carry one clock, so those paths are timed,
       and their functional bound of one core period leaves room for the delay
     - signoff ``slack`` in ``func`` and ``shift``, run r06
   * - 41
     - The reset synchronizers need an asynchronous reset, which no scan cell has
     - note
     - None needed. They are not scanned, as the Scan section says
     - ``floorplan_rules`` (every other flip-flop is in a chain)
   * - 42
     - The shift hold pass after the tree gave every path the same margin, but a
       scan input launches from its budget at the clock's mean arrival and shares
       none of the placement estimate's clock and wire error. ``scan_in[12]``
       read 32 ps of hold by estimate and -0.9 ps by extraction (r08), and a
       30 ps margin for all paths added 7,590 buffers to short scan links
     - serious
     - The pass keeps the flow's 15 ps margin, and in that session only the scan
       inputs' minimum delay is 30 ps below the shift constraints'
     - signoff ``slack`` in ``shift``, runs r09 (flow extraction) and r10
   * - 43
     - The flow had no step on the routed database, so a miss that only
       extraction shows could not be mended without a new run
     - minor
     - A timing ECO ends the route stage. It swaps cells on paths below 5 ps of
       hold or 2 ps of setup for a threshold-voltage twin of the same footprint,
       so no wire changes. Inserting cells and rerouting was tried on r05 and
       diverged in routing, so it is not used
     - ECO log on r08's database (one swap, +4.2 ps) and on r10 (no swap needed)
   * - 44
     - The nine trunk branches left one cluster of drivers beside the root, so
       their double-spaced wires shared a few routing cells. The detailed
       router ran the ``mean`` and ``front_west`` branches on M4 there (2.4 um
       and 1.1 um beyond pin access, r11), although global routing held them to
       M5 and above
     - minor
     - The branch drivers stand on a half circle of 4 um radius north of the
       root, ordered by the bearing of their loads, so each branch leaves from
       its own routing cell
     - ``clock_trunk`` trunk layers on runs r12 and r13 (0.0 um beyond pin
       access on every trunk net)
   * - 45
     - The commit stage adds about 1,700 flip-flops, which the outline sized at
       53% starting utilization cannot absorb at 53%, and the size, scan and
       status figures of the specification were those of release 1.1
     - serious
     - The outline is fixed for the chip, so the floorplan rule now checks the
       outline itself and reports the placed utilization. The size figures
       follow the grade's synthesis (1,918 flip-flops added, 48,080 cells)
     - ``floorplan_rules``; runs r14a to r14c
   * - 46
     - The last CLEAR word is now written two edges after it enters the bank.
       If the regions closed one edge after the last clear, as before, the
       word would wait in the commit registers for the next region edge
     - serious
     - None needed in the RTL. The clear sequence keeps the bank and mean
       regions clocked for one edge after the last commit write. The
       specification now states that margin
     - ``tests/guard``: in all 12 bench runs no commit write is pending at a
       core edge that its region misses, and a CLEAR ended one edge earlier
       fails every run
   * - 47
     - A DRAIN read loaded at the edge after the last clear write would read
       that word at the edge where it is written and get random data
     - minor
     - None needed. The clear runs in ascending order and a drain can only
       start after clear-done, three edges after the last clear enters the
       banks. The specification states the order
     - ``tests/guard``: no drain read meets a commit write of its word in any
       bench run
   * - 48
     - The stopping state ended when the mark passed the write stage, which no
       longer writes
     - minor
     - The state ends on ``mark_written``, raised by the mark in the commit
       registers at edge 6
     - Specification text; bench runs ``test=stops`` and ``test=directed``
   * - 49
     - The core reset row did not say which records in flight reach the macros
     - minor
     - A record in the commit registers at the first reset edge is written
       whole and later ones are dropped, in the banks and the mean unit alike
     - Review benches at 11 reset positions; bench ``test=reset_timing``
   * - 50
     - The qualifier of each forward select, the mean row's width at 12 bins
       and the edge-4 read address text were ambiguous or wrong
     - minor
     - Text corrected in the Pipeline and Merge rules sections
     - Specification text
   * - 51
     - The change names only a speed grade as its reason, and its cost in SLVT
       share and idle power was not worked out
     - minor
     - The change cites trial r14a, whose 833 ps report shows the merge loops
       ending in the memories. SLVT share and idle power are measured on the
       release run of the grade
     - Runs r14a to r14c and the grade's release run
   * - 52
     - The interface said that address bits [1:0] are ignored, while the
       access rules and the RTL answer SLVERR at such an address. The ECO's
       testbench, written from the first sentence, failed on reads of 0x03,
       0x22 and 0x25
     - minor
     - The interface now states the RTL's behaviour, kept from release 2.1
       because the ECO must not change it: SLVERR, a read returns 0
     - ``test=commands`` reads 0x03, 0x22 and 0x25 and writes 0x27
   * - 53
     - A write with address bits [1:0] not 00 answers SLVERR but still acts on
       the register of its word address, because the register decode reads
       only bits [7:2]. A write to 0x27 sets ``STOP_ON_FULL``
     - minor
     - Kept, since release 2.2 must behave as release 2.1 apart from the new
       register. The interface states it and tells software to use aligned
       addresses. A decode that also checks bits [1:0] is left for a release
       with a full flow run
     - ``test=commands`` checks ``CONTROL`` after the write to 0x27
   * - 54
     - The specification's argument that no bank flag is left set when a
       region's clock stops named the wrong last edge (E + 6) and relied on
       the flush, which clears a flag only at the reopened region's first
       edge, where the stop logic already samples the old value
     - minor
     - The text now derives the last clocked edge (E + 8) and shows that the
       flag loads uncounted commit stages at E + 7 and E + 8. The RTL was
       already correct
     - ``test=commands``: each START from frozen after a stop on full checks
       ``STOP_INDEX`` exactly, which a stale flag would set to 0
   * - 55
     - The bound of 7 records held only without the reserved transport
       registers at edges 8 and 9
     - minor
     - The specification derives the bound at the deepest allowed pipeline (9
       records) and for each further register on the flag path
     - Specification, section Stop on full
   * - 56
     - No row said which ``STOP_ON_FULL`` value a START held in clearing takes
       when ``CONTROL`` is written after the START
     - minor
     - The interface states that the run takes the value that ``CONTROL``
       holds when the START takes effect
     - Interface, section Where requests meet
   * - 57
     - The specification's cfg reset row did not name ``CONTROL``, and the
       core reset row did not name the run's copy and the bank flags
     - editorial
     - Both rows now name them
     - ``test=resets`` and ``test=reset_commands`` check ``CONTROL`` through
       each reset
   * - 58
     - "Stops at the first record that counts on it" for a START from frozen
       with a counter at 0xFFF0 or more, and "a crossing record in stopping",
       were worded wrongly
     - editorial
     - Reworded: that record is the crossing record, and the row covers a
       crossing whose stop would take effect after another mark
     - ``test=commands`` starts from frozen at 0xFFF0, 0xFFF7, 0xFFF8,
       0xFFFE and 0xFFFF, and puts a ``trig_stop`` at seven offsets around a
       crossing
   * - 59
     - A crossing at the same edge as a host STOP, a ``trig_stop`` or a cfg
       reset, two banks crossing on one record, a core reset with a crossing
       in flight, and ``STOP_ON_FULL`` written while acquiring were worked
       through the RTL and came out as the interface states
     - none
     - None needed
     - ``test=commands``, ``test=reset_commands`` (cfg and core resets at
       their minimum length around a crossing)
   * - 60
     - With the ``full`` flag at the eye bank's ports, the lost-reset mutant
       of the commit count bit raises ``full`` for one sample after a reset,
       so the formal proof that it was equal at the ports no longer holds
     - minor
     - The eye bank's unit testbench now checks ``full`` at every edge and
       catches that mutant, so it is no longer a survivor. The proofs expect
       the refutation and prove that this single sample is the only
       difference
     - ``make formal`` on the patched copy; unit broken copy
       ``bank_reset_keeps_commit_count``
   * - 61
     - The bank flag on bits [15:5], a flag without the count bit, the stop
       logic reading ``CONTROL`` directly, and a missing ``EVENTS[7]`` were
       planted as faults in the new logic
     - none
     - None needed, each is caught
     - Sign-off faults of the ECO configuration (``eco/faults``)
   * - 62
     - The power recovery leaves a wall of endpoints just above its floor: at
       833 ps, 132 endpoints between 40 and 50 ps and 368 below 60 ps, against
       27 below 50 ps in release 2.2. Each floor keeps the goal, but a later ECO
       that routes again was repaired only to 2 ps of setup, below release 2.2's
       +25.1 ps at 833 ps, and a metal-only fix can swap no threshold voltage
     - serious
     - The timing ECO now repairs setup to 30 ps at 833 ps and, in ``func``,
       paths captured on ``rd_clk`` to 75 ps, 5 and 9 ps above the goals. The
       floors stay at 40 and 75 ps, and the histogram is recorded with each
       release
     - Setup goals at both grades in the grade limits; histogram in run record
       r18
   * - 63
     - The release candidate failed sign-off at 889 ps: the ``rd_clk`` beat
       gate's enable from ``m_axis_tready`` had +53.6 ps against release 2.2's
       +66.0 ps, because its slack does not grow with the core period, and two
       ``scan_out`` port buffers swapped to RVT had 353 and 342 ps of slew
       against 320 ps
     - serious
     - The ``rd_clk`` repair of row 62, and the recovery undoes any swap that
       leaves an output slew over 280 ps
     - Sign-off of r18 at both grades (``slack``, ``electrical``, ``goals``)
   * - 64
     - The recovery could take the two-flop and reset synchronizers'
       flip-flops to RVT, which resolve more slowly at 0.63 V
     - minor
     - They are never swapped
     - ``5_4_recover.txt`` of r18 lists no cell of a ``bit_sync`` or
       ``reset_sync``
   * - 65
     - Slower cells and RVT flip-flops at FF: an RVT flip-flop can need more
       hold, and the recovery times the functional mode alone while it swaps
       registers on shift links
     - minor
     - The recovery holds every endpoint at FF to 12 ps in ``func`` and may
       not worsen one that was below it, the shift session that follows
       repairs shift hold, and sign-off holds hold at FF in both modes to
       +8.9 ps as a goal
     - ``goals`` (``hold_slack_ns``) of r18 at both grades
   * - 66
     - The skew budget allowed 20 ps of memory lead while ``clock_trunk``
       allows 30 ps, so the budget's sum would reach the 80 ps limit, and the
       earliest sink of the candidate's tree is a memory pin
     - minor
     - The budget keeps 20 ps as the expected lead, and the measured skew over
       all register and memory pins, not the budget, is held to 80 ps by
       ``clock_trunk``
     - ``clock_trunk`` of r18 at SS and FF
   * - 67
     - A tied spare flip-flop used by a fix adds an unbalanced sink to a built
       leaf that a metal-only fix can not resize, has no reset, and is not
       scanned
     - minor
     - The specification (Spare cells, Flip-flops and scan) tells you to take
       a leaf of the new logic's clock and gate, measure skew and hold on it
       again, and build a reset term from a spare gate. Clocking the spares
       would cost about 45 uW and a sink on every leaf
     - None; a trial fix was not run
   * - 68
     - A fix can leave an input of a used spare that must sit at the other tie
       level (an AND4 used as an AND3)
     - minor
     - The specification states the rule and each group's room on its ties,
       and ``spare_cells`` leaves a spare in use out of its tie rules
     - ``spare_cells --self-check`` (a tie cell with 16 loads fails)
   * - 69
     - Write setup at memories clocked earlier, shift hold with earlier memory
       clocks, and the front end not held at START were worked through
     - none
     - None needed. Write-pin setup rose (+224.6 to +309.6 ps at 833 ps in
       r18d), because the hold cells left the memory inputs, and the earlier
       clock adds hold margin at the memory inputs in both modes
     - Memory pin timing in run record r18 (estimates on the macros'
       typical-only view)
   * - 70
     - Registers on the regional gates' enable paths can be swapped, and the
       requirements ask that every gate enable is met without exceptions
     - minor
     - None needed beyond measuring them, because the enables keep hundreds
       of ps
     - ``clock_trunk`` gate enable slack of r18 at both grades
   * - 71
     - The new and changed checks (memory clock rule, power limits, SLVT limit
       of 15%, power breakdown) had no bad input on record
     - minor
     - Each was run once on a bad input: ``clock_trunk`` on release 2.2's
       database (memories up to 37.0 ps after their earliest driver),
       ``idle_power`` with an idle limit of 2.5 mW on release 2.2 (2.58 mW),
       ``slvt_share`` on ``tests/cases/slvt_high.v`` (40%) and
       ``power_breakdown --self-check`` (a missing window, and a class left out
       of the sums)
     - Run record r18
   * - 72
     - The spares serve no function, against the requirement that every cell
       serves the function
     - minor
     - Written reason in the specification (Spare cells): they are there for a
       metal-only fix, at 1.35% of the instances and an estimated 7 uW of
       leakage
     - ``spare_cells`` on the final database
   * - 73
     - Release 3.1's ``[frozen]`` start and the mask comparison both read release
       3.0's database as ``make final`` rebuilds it, so a rebuild that differed
       from the taped-out 3.0 would move the reference with the ECO
     - serious
     - The mask comparison checks its reference GDS against a committed digest
       of release 3.0's GDS (run r18) before it compares the layers, and the
       release run's ``make signoff`` figures are compared with r18's
     - ``mask_compare`` with the digest, and its self-check of a reference
       with a moved instance or an extra M5 shape
   * - 74
     - The patch was proved before the gates were put on spares of other
       kinds, so a wrong stand-in or tie level (an ``AO22x1`` as an AND2 with
       its B pair high) would reach sign-off unseen
     - serious
     - The rewired database is read back, spare kinds and tie levels
       included, and proved equal to the new netlist before it is written
     - ``spare_patch.py --self-check``: every gate on its stand-in proves
       equal, and one flipped tie fails
   * - 75
     - The detailed router does not check the convex corner spacing of M2 and
       M3 against the held wiring, and its pin access vias ignore it
     - serious
     - Found on the first trial route (7 corners at 18.2 to 19.7 nm). The route
       stage measures the corners and routes again around an obstruction at
       each one, from a fresh session
     - ``metal_route.tcl`` corner check, and ``routing`` and ``drc`` of the
       release run
   * - 76
     - The cfg_clk to core_clk path from ``ignore_trig`` to
       ``ignore_trig_run`` runs through two spare gates and missed hold at FF
       by 4.6 ps, with no cell that can be resized
     - serious
     - Two spare buffers in front of ``ignore_trig_run``'s D
       (``eco/release-3.1.pads``), which keeps over 300 ps of setup there
     - ``slack`` of the release run at FF, func and shift
   * - 77
     - A new spare sink on a clock leaf adds load that can not be resized and
       moves every sink of that leaf, with 7.7 ps of skew left
     - minor
     - The leaf is one whose wires lie on M1 to M4, nearest the spare. Skew,
       insertion and hold are measured again at both corners
     - ``clock_trunk`` of the release run, and the leaves in the run record
   * - 78
     - A tie cell could take a ninth input when a group lends several
       stand-ins
     - minor
     - The mapping takes the group's tie of that level with the fewest loads
       and stops at 8
     - ``spare_cells`` on the ECO's final database
   * - 79
     - The corner check covers M2 and M3, whose rule the router broke; M1 and
       M4 have corner rules too
     - minor
     - The router's own checks hold M1 and M4 against the held wiring in every
       trial so far, and sign-off's ``routing`` and ``drc`` judge every layer
     - ``routing`` and ``drc`` of the release run
   * - 80
     - The reset check simulates the patched RTL, not the ECO's netlist, so a
       mapped D function that leaves X at the first reset edge would pass it
     - minor
     - ``equiv`` proves the final netlist equal to the patched synthesis, and
       ``gatesim`` runs the bench on the final netlist from all-ones,
       all-zeros and random states. An X-propagating simulation of the final
       netlist was not run
     - ``gatesim`` of the release run
   * - 81
     - The unscanned new registers also hide part of the existing logic from
       test, for example the ``trig_q`` term into ``stop_now``
     - minor
     - Stated in the integration notes. Holding both resets low in the last
       shift cycle sets both new registers to 0
     - None
   * - 82
     - Cases the documents define that ``test=release31`` does not run: STOP
       and ``trig_stop`` in one cycle with the bit set, aligned ``CONTROL``
       writes with ``wstrb`` 0x0 or 0x2, a ``trig_stop`` pulse at the first open
       edge with the bit set
     - minor
     - None; listed as open in the README
     - None
   * - 83
     - A new net has no slew repair in a metal-only flow
     - minor
     - Every new net is short (at most about 35 um) and ``electrical`` judges
       slew at sign-off
     - ``electrical`` of the release run
   * - 84
     - A STOP that reaches the core in stopping while a START is held is
       dropped, and the START runs when stopping ends, so the block acquires
       again until another STOP
     - serious
     - The STOP cancels a held START in stopping as in clearing
       (``cancel_held`` on ``transient``), and is otherwise ignored there
     - ``test=release32``, START 0 to 2 edges before ``trig_stop`` and a
       STOP 6 edges after it; planted fault ``stop_cancel_in_clearing``
   * - 85
     - ``STATUS[6]`` reads 0 while the stream side is in reset, though DRAIN
       is refused then
     - minor
     - ``STATUS[6]`` is loaded from ``stream_busy``, the term that the DRAIN
       decode uses
     - ``test=release32``; planted fault ``busy_without_reset``
   * - 86
     - A stream reset that cancels a closing beat still waiting for room
       sets no event, so software that waits for drain done or frame aborted
       after its DRAIN waits for ever
     - serious
     - ``closing_cancel`` sets the frame-aborted event when the stream reset
       finds the frame open outside draining
     - ``test=release32``; planted fault ``closing_cancel_silent``
   * - 87
     - The reset synchronizers assert between edges, and the readout, the
       banks and the mean unit take the assertion as data in registers that
       can see it at different edges: a cfg reset can leave the block in
       stopping for ever, a stream reset can lose frame aborted, a core reset
       can commit a record in some banks only
     - serious
     - The three ``core_clk`` synchronizers end in a copy register, the only
       register that takes the assertion; every core register reads its
       output, which static timing covers
     - ``tests/reset_skew`` (a consumer held one edge late after each reset
       falls, with the copy bypassed as its planted case); ``test=release32``
       4a; planted fault ``reset_between_edges``
   * - 88
     - A stream reset between the issue of a closing beat and its FIFO write
       set frame aborted twice, once at the issue and once at the cancel
     - minor
     - ``closing_cancel`` is qualified by ``~closing_issued``, since an
       issued beat has set the event
     - The review's scratch bench (one event after the change); no case in
       ``test=release32``
   * - 89
     - A stream reset while ``core_rst_n`` is in effect cuts an open frame
       with neither drain done nor frame aborted, because the core's event
       register is held in reset
     - minor
     - Stated in the interface (Stream reset alone); the core records no event
       during its own reset
     - None
   * - 90
     - The copy register samples a signal that changes between edges and can
       go metastable on the assertion
     - minor
     - One register decides for every consumer, with almost a core period to
       resolve. A second stage would cost another spare and edge each
     - None (zero-delay simulation can not show it)
   * - 91
     - The ``cfg_clk`` and ``rd_clk`` synchronizers keep the immediate
       assertion; a ``csr`` register group can take a cfg reset one
       ``cfg_clk`` edge after another
     - minor
     - There the reset acts only as a reset held over many cycles. The one
       crossing effect, the command toggles reset while the core copy has not
       yet seen the reset, is stopped by the ``~cfg_rst`` term of
       ``incoming_taken``
     - The review's scratch bench, with that term removed as its failing case
   * - 92
     - The copy register adds a core edge to the core part of the ``rd_rst_n``
       minimum, whose end is the ``rd_clk`` side's unchanged release
     - minor
     - The minimum becomes 13 ``rd_clk`` cycles (16.3 ns), and the bench's
       stream resets use it
     - ``test=stream``, ``test=resets``, ``test=reset_commands``, reset check
   * - 93
     - A command that reaches the core in the cycle in which a held command
       runs waits one cycle, beyond the 5-cycle latency
     - minor
     - Stated in the interface (Commands)
     - None
   * - 94
     - The bench may not reach inside the design, so ``test=release32`` can
       not delay a reset at one consumer; its 4b and 4c pass on release 3.1
     - minor
     - ``tests/reset_skew`` binds the holds into the design outside the
       sign-off bench and fails on release 3.1 with each hold alone
     - ``make eco32-bench``
   * - 95
     - Verilator misses a reset's falling edge when the process that drives
       it waits on it in the same time step, so some existing bench tasks
       (``all_resets``, the toggle loops of ``test=reset_commands``) assert
       the resets in step with an edge
     - minor
     - The new tests wait 1 ps first; the old tasks are unchanged
     - None
   * - 96
     - The synthesis of the patched RTL kept bank 0's name for region 0's
       merged ``write_mark`` register, where release 3.0 kept bank 1's, and
       the patch search took it for a dropped register
     - minor
     - ``eco/release-3.2.merged`` names the pair, and the proof judges the
       renamed register
     - ``equiv`` of the release run
   * - 97
     - The patch search named its new nets as release 3.1's ECO had named its
       own, and gave release 3.1's logic the new registers' values
     - serious
     - The patch's names carry a prefix of its own (``eco32``), and the search
       stops when the frozen netlist already holds one
     - The ECO stopped as it must with the old prefix on release 3.1's
       database
   * - 98
     - The three copy registers are unscanned spare flip-flops
     - minor
     - In ``test_mode`` the synchronizers are bypassed, so scan never needs
       them; the faults on their paths to the test multiplexers go untested
     - None
   * - 99
     - The ECO's rewiring lifted dont_touch from a group tie that it took for
       a stand-in's unused input and never put it back
     - minor
     - The tie is listed for the flag to be restored when the flag is lifted
     - ``spare_cells`` on the ECO's final database (its dont_touch rule failed
       on the first sign-off of release 3.2)
   * - 100
     - The bench's settings cases change offset and gain together
       (``BINNING`` 0x0C10), so a compare that set ``STATUS[4]`` for offset
       and gain only when both differ passed every test
     - minor
     - No change to the design. ``tests/settings`` changes offset, gain,
       first bin and last bin each alone after a CLEAR, in idle and in
       frozen, and checks ``STATUS[4]`` and the START refusal at the ports;
       the fault is planted as ``tests/faults/settings_and.patch``
     - ``make settings`` (with its planted fault), ``make eco32-bench``,
       the sign-off's fault list
