===========================================
r14: trials for the 1.2 GHz grade at 833 ps
===========================================

Three trial builds ran from synthesis to global routing with the flow at a
core period of 833 ps (``CORE_PERIOD_PS``), each on 6 threads in a build
folder of its own. They were judged at global routing, from the flow's own
repair log and a report of every setup endpoint at SS on the repaired
``5_1_grt.odb`` with global-route parasitics. The flow repairs setup to a
10 ps margin and hold to 15 ps, so an endpoint within 56 ps of the 833 ps
limit is one that would fail if the 889 ps slack were kept.

r14a: today's RTL
=================

r14a built the RTL of release 1.1 at 833 ps. Before the global-route repair
its worst slack was -84.1 ps at a mean memory's ``wdata_in``, with 195
endpoints below the 10 ps margin::

   0* |  0 |  0 |  0 | 0 | 0 | +0.0% | -84.108 | ... | 195 | u_mean.g_ram\[6\].u_ram.u_macro/wdata_in[61]
   final | 1 | 36 | 11 | 0 | 2 | +0.0% | 10.096 | ... | 0 | g_bank\[9\].u_bank.u_ram.u_macro/wdata_in[49]

The repair reached +10.1 ps by resizing 36 cells, but left 1,067 endpoints
within 56 ps. By class:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Endpoint class
     - Endpoints
     - Worst slack (ps)
   * - Bank memory ``wdata_in``
     - 815
     - 10.1
   * - Mean memory ``wdata_in``
     - 66
     - 10.7
   * - Bank forward registers
     - 129
     - 12.7
   * - ``u_readout.bank_drain_enable``
     - 6
     - 16.6
   * - Bank ``saturated``
     - 6
     - 17.8
   * - Binner, mean ``wen_in``, ``mean_pair``, csr read data, mean forward
     - 45
     - 33.4 to 56.0

Both merge loops end inside the memories, which take their 50 ps setup (55 ps
with derate) and the wire to the pins at the left edge inside the loop. The
bank loop starts at the address compare of the write stage, whose result
fans out to 64 forward muxes. The loops are the cause. The flow can only
resize them, and setup at global routing sat on the repair margin, with
nothing left for extraction or for the routed clock tree.

r14b: commit stage
==================

r14b added a commit stage to each bank and the mean unit (see the
specification's Pipeline and Merge rules). The merged word is registered and
written one edge later, at edge 7, and the merge forwards the two writes in
flight, with both address compares made one edge earlier and registered.
The loops then end at the commit registers and the memory setup leaves them.

Setup was nearly met before any repair at global routing (+5.6 ps, one
endpoint below the margin), and 92 endpoints were within 56 ps, the worst at
+15.5 ps on a bank commit register after the 64-load forward select.

The cost was hold. The memories' 1,536 data pins now hang straight on
flip-flops, and each needs about 50 ps of hold at FF. The tree step found
5,205 hold endpoints and inserted 7,857 buffers (+4.3% area), which took the
block to 62,385 instances at global routing.

r14c: fewer hold nets, delay cells
==================================

r14c made two changes against that cause. Each bank's memory takes four copies
of the new counter under the field's mask, as in release 1.1, so the bank's
64 data pins now hang on a 16-bit commit counter, beside the 64-bit commit
word that the merge forwards. That leaves 768 hold-critical nets in place of
1,536. And the hold repair after the tree frees the HB delay cells, which the
platform's dont-use list bars along with every xp cell
(``flow/post_cts.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure at global routing
     - r14a
     - r14b
     - r14c
   * - Setup WNS before repair at SS
     - -84.1 ps
     - +5.6 ps
     - +3.6 ps
   * - Setup WNS after repair at SS
     - +10.1 ps
     - +15.5 ps
     - +29.7 ps
   * - Endpoints within 56 ps
     - 1,067
     - 92
     - 46
   * - Hold buffers after the tree
     - 475
     - 7,857
     - 347
   * - Synthesized cells
     - 45,636
     - 47,000
     - 48,080
   * - Flip-flops in the netlist
     - 5,782
     -
     - 7,700
   * - Instances
     - 54,365
     - 62,385
     - 58,105
   * - Standard-cell area
     - 6,462.7 um2
     - 7,588.2 um2
     - 7,452.0 um2
   * - Global-route overflow
     - 0
     - 0
     - 0

The worst r14c endpoints, within 56 ps::

   bank commit counter        6   worst 29.7
   stream beat clock gate     1   worst 31.0
   bank commit word          19   worst 38.3
   mean commit row            7   worst 40.9
   mean commit_wen            1   worst 44.4
   csr read data             10   worst 47.7
   mean hit_newer             1   worst 52.3
   mean commit_accumulate     1   worst 53.9

Hold at FF after the global-route repair was met everywhere with the 15 ps
margin (worst +14.1 ps at a scan input, +15.0 ps at a commit register).
The commit stage adds 1,918 flip-flops and about 650 um2 of synthesized
area, and the hold cells another 2.7%, so the standard-cell area rose by 15%
against r13's 6,475 um2 at the same stage, inside the fixed outline.

Not checked in these trials: detailed routing, extraction, and the sign-off
command, which the release run of this configuration does.
