Test cases
==========

``floorplan_bad.def`` is a placed layout that breaks the floorplan rules on purpose. Its core
and die are far from the fixed outline, two bank memories face the same way off the row grid, a
record pin sits on the west edge on M4, and most memories and pins are missing. A plain DFFHQN
flip-flop is left unswapped. Of its five scan flip-flops, one is in no chain, one chain mixes
``core_clk`` and ``cfg_clk`` and ends on a synchronizer's first stage, the two core chains are
far apart in length, and chains 2 to 15 are missing. The floorplan rules check must fail on it.
You can run it with ``make -C flow check-bad``, which passes only when the check reports misses.

``floorplan_outline_bad.def`` holds only the outline, and misses the fixed one by a little. Its
die is 2 nm too tall, two steps of the manufacturing grid, and its core is one site column (54 nm)
too wide, as a core sized from a utilization would grow. The floorplan rules must fail both the
die and the core on it, which ``make -C flow check-bad`` also checks.

``scan_chains_unbalanced.json`` is a chain list in which core chain 3 holds 6 flip-flops against
a core mean of 4.1, beyond the 15% limit. The scan shift check must fail on it. You can run it
with ``python3 signoff/scan_shift.py --chains tests/cases/scan_chains_unbalanced.json
--plan-only``, which exits non-zero before the bench is built.

``slvt_high.v`` is a small netlist in which four of the ten standard cells are SLVT, next to tap,
fill and decap cells that the count leaves out. The SLVT share check must fail on it at 40%. You
can run it with ``python3 signoff/slvt_share.py --netlist tests/cases/slvt_high.v``, which exits
non-zero.
