Flush-cleared register proofs
=============================

The eye bank and the mean unit each have two registers that clear under ``if (rst || flush)``: the
registered forward selects (``hit_newer`` and ``hit_older``) and the count bit of the commit stage
(``commit_count`` in ``eye_bank``, ``commit_accumulate`` in ``mean_unit``). A mutant that loses
``rst`` there is the kind that the sign-off mutation test could not catch in run r13, where survivors 7
and 16 hit the forward registers that these replaced. These proofs show with SymbiYosys that such a
mutant, on either register or on both, is cycle-equivalent to the original at every port and memory pin
once reset has been held for one clock edge, for every input sequence and forever after, later resets
included.

From release 2.2 the eye bank clears a third register that way, the ``full`` flag, whose own mutants
the unit testbench catches (Unit tests, section Broken copies). The flag also makes the eye bank
mutant that loses ``rst`` on the count bit visible at a port, so that proof no longer holds (see Commit
count bit and the full flag).

The sign-off mutation draws below were made on the RTL before release 2.2 and have not been repeated
since. The default draw picks none of these mutants and leaves no survivor, so the proofs
stand for a draw with another seed, which can pick them. The draw with ``--seed 2`` leaves one survivor,
91, whose load enable of ``commit_addr`` in ``eye_bank`` is stuck at 1. The commit address is used only
under ``commit_wen`` or ``commit_count``, and both imply a load at the same edge, so the extra loads
change nothing. The ``address`` task proves this for the unit, with the mutant exactly as drawn.

Running the proofs
------------------

You run every task with::

    bash tests/formal/run_survivors.sh

The script writes the mutants from ``rtl/`` into ``tests/formal/build/mutants`` (ignored by Git), runs
each task, prints its verdict and exits non-zero if any task ends other than expected. The eye bank has
three ``if (rst || flush)`` lines and the mean unit two, so ``mutate.py`` picks the one ahead of the line
that clears the register (``--before``) and refuses an anchor that is missing, repeated or in another
block. A proof counts only as PASS. A timeout, an induction failure (UNKNOWN) or an error counts as a
failed task. The whole run takes about 45 s and uses one solver process at a time.

With release 2.2 the eye bank ``commit`` and ``both`` tasks are refuted, and the script expects them
to be. See Commit count bit and the full flag below.

The miter
---------

Each miter (``mean_unit_miter.sv``, ``eye_bank_miter.sv``) holds the original module as ``gold`` and the
mutant as ``gate``, with all inputs shared and ``flush`` free at every cycle. Both copies start from
independent power-up states. ``rst`` is assumed high for the first ``RESET_CYCLES`` cycles and is free
after that. From then on, every output pair is asserted equal, ``full`` included.

The memories are cut. ``memory_cut.sv`` replaces ``mean_ram`` and ``eye_bank_ram`` by a free read port,
and the miter gives both copies the same read data. That is sound only while both copies issue the same
reads and writes, so the miter also asserts equal ``ren``, equal ``raddr`` under ``ren``, equal ``wen``,
and equal ``waddr``, ``wmask`` and masked ``wdata`` under ``wen``. The macros are not reset, so the
proof assumes that both hold the same words when reset ends. Because the read data is free, a read that
meets a write of the same word, where the macro returns random data, is covered as well.

The k-induction is kept short by invariants that the proof also asserts. They state that the internal
registers of both copies agree whenever a later stage uses them, which for the mutated registers is
narrower than always:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Register
     - Must agree while
   * - Count, clear and mark bits of every stage, ``commit_wen``
     - always
   * - ``hit_newer``, ``hit_older``
     - a record is in the write stage (``write_count``)
   * - ``commit_count``, ``commit_accumulate``
     - a record is in the read stage (``count_read``)
   * - Commit word or row, address, field and (eye bank) counter
     - ``commit_wen`` is set
   * - Older word or row
     - ``write_count`` and ``hit_older`` are set

Tasks
-----

Every task has a timeout of 120 s. The proofs and covers have a depth of 6. ``flush0_ports`` has a
depth of 8, because a dropped forward reaches the write pins only at edge 7 of the second record.

==============  ===============================  ===============================  ========
Task            Mutant                           Setup                            Expected
==============  ===============================  ===============================  ========
selects         ``rst`` lost on the selects      1 reset cycle, prove             PASS
selects_cover   ``rst`` lost on the selects      1 reset cycle, cover             PASS
commit          ``rst`` lost on the count bit    1 reset cycle, prove             PASS
commit_cover    ``rst`` lost on the count bit    1 reset cycle, cover             PASS
both            ``rst`` lost on both             1 reset cycle, prove             PASS
commit_flag     ``rst`` lost on the count bit    ``FULL_AFTER_RESET`` (eye bank)  PASS
both_flag       ``rst`` lost on both             ``FULL_AFTER_RESET`` (eye bank)  PASS
address         address loaded at every edge     1 reset cycle, prove (eye bank)  PASS
address_cover   address loaded at every edge     1 reset cycle, cover (eye bank)  PASS
no_reset        ``rst`` lost on the selects      0 reset cycles, prove            FAIL
selects_flush0  ``flush`` lost on the selects    1 reset cycle, prove             FAIL
commit_flush0   ``flush`` lost on the count bit  1 reset cycle, prove             FAIL
flush0_ports    ``flush`` lost on the selects    no invariants, ``abc bmc3``      FAIL
flag_rst0       ``rst`` lost on ``full``         ``FULL_AFTER_RESET`` (eye bank)  FAIL
==============  ===============================  ===============================  ========

The cover tasks show that the mutated register does differ between the copies, at the first reset edge
and at a later reset taken while ``flush`` is low, so the proofs are not vacuous. ``no_reset`` fails at
step 0, because the reset registers of the two copies power up with different values. The two
``flush0`` mutants are real functional changes that the harness must catch: a flush that meets a record
in flight must drop its forward. ``flush0_ports`` runs one of them without the invariants, so its trace
must end in a port or memory check.

One reset cycle is enough. After a reset edge, the count bits of the read, write and commit stages are
low. A stale select then feeds no merge that reaches a write, a forward load or ``saturated`` and
``row_full``, and one edge later it is recomputed from the low ``write_count``. A stale commit count bit
can set ``hit_older`` at the next edge, but the write stage is still empty then, and the bit itself is
reloaded from the low ``write_count`` at that edge. In the eye bank the stale bit also loads ``full`` at
that edge, which is where ``commit`` and ``both`` fail. The proofs hold with ``flush`` free, so they do not
depend on ``readout`` setting ``flush`` during reset.

A mutant in the full block is covered by these proofs, because each module is proved against any input
sequence at its own clock, which includes a gated region clock. If synthesis has merged the ``rst || flush``
of all banks and the mean table into one gate, the netlist mutant acts on all of them at once. That is
covered as well, because replacing each module by an equivalent one leaves the whole block equivalent.
Within one module the two ``rst || flush`` lines can become one gate, so ``both`` proves the mutant that
loses ``rst`` on both registers at once.

Commit count bit and the full flag
----------------------------------

The eye bank ``commit`` and ``both`` tasks fail in the base case at step 2, on the ``full`` compare.
In the trace, reset is high at step 0 with ``flush`` low and a counted record in the write stage. The
mutant keeps the commit count bit of that record, with a counter of 0xFFF1 from the free read data,
and raises ``full`` at the next edge, while the original keeps it low. The mutant is therefore no longer
equivalent at the bank's ports. The unit testbench catches it on ``full`` (Unit tests, section Broken
copies), so it is no longer a survivor that needs a proof. Both tasks now expect FAIL with a trace. The
mean unit tasks are unchanged.

``commit_flag`` and ``both_flag`` run the same mutants with ``FULL_AFTER_RESET``, which excuses
``full`` only at the step two after a step with reset high, when the step between has reset low.
Both prove, so that flag is the only difference at the ports. ``flag_rst0`` runs the same setup
against a flag that loses ``rst`` and must fail, because its difference comes one edge earlier. In the
full block, ``readout`` takes the flags only together with its copy of ``STOP_ON_FULL``. The same core
reset clears that copy, and only an accepted START sets it again, and a START is refused after a core
reset until a CLEAR has run. That argument is not proved here, and no top-level mutant run was made for
it.
