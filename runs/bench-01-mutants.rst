Bench: coverage and mutants
===========================

Sign-off's function checks were run on the top, whose bench also tests the
partition where it stands (``signoff run signoff/xbar_plane.toml --only
bench,coverage,mutants``).

First run
---------

The first draw caught 25 of 30 mutants over all modules, one short of the
bar of 26, and 18 of 20 in control logic. Four survivors pointed at gaps in
the tests:

* a cell dropped in crosspoint (6,1) that freed a second slot as well
  (``drop_mask`` with the slot compare stuck at 1),
* bit 5 of the address of group table replica 5 stuck at 1,
* the outstanding count of output 7 that never rose on a grant, so that the
  egress credit limit was not enforced,
* the reset of the carry that holds a second empty-mask count of input 1.

None of them changed a delivered cell, a credit or a counter in the runs as
they were: no crosspoint held stored cells when one of its cells was
dropped, the table run used few groups, no limit bound for long, and the
double empty-mask event never met a reset.

Fix
---

The generated cases were extended, with no run added. The ``cutshort`` run
holds every output at a limit of 0 while each of the 64 crosspoints stores
six good cells, then takes a cut-short cell and a bad-CRC cell, and drains
after the limits return to 8. The ``table`` run writes all 256 words so that
no two words one address bit apart share a mask, and looks up every word
from every input. The ``limit`` run ends with a limit of 1 or 2 on every
output and late credits from the receivers. The ``errors`` run makes the
double empty-mask event on every input, then again with the core reset in
the cycle that samples it and in the two cycles after.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - after the fix
   * - mutants caught, all modules
     - 25 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 19 of 20
   * - lines covered
     - not recorded
     - 99.0% (415 of 419)
   * - branches covered
     - not recorded
     - 98.9% (178 of 180)
   * - bench run time, 10 runs
     - 16.8 s
     - 22.3 s

Three survivors are left, two in the general draw and one in control logic,
each with no effect at the pins while the partner keeps its credits:

* the clock of the clock gate of descriptor entry 7 of crosspoint (5,2)
  inverted: the entry loads half a cycle early with the same data, and is
  written only while it holds no live descriptor;
* the reset term of an inbound data clock gate inverted: the data register
  also loads on idle cycles, and is read only in the cycle after a valid
  beat;
* ``free_any`` of crosspoint (2,2) stuck at 1: it matters only for a start
  beat into a full crosspoint, which the credit copy at the top prevents.

The uncovered lines are the busy cause (a table write that takes a lookup's
cycle), which a partner that keeps its credits never meets, and the count of
a cut-short cell that had no credit.

A partner that breaks the rules
-------------------------------

The errors run was extended to cover those lines. Input 3 first fills
crosspoint (3,7) with output 7 stopped, then sends a unicast cell, a
multicast cell and two cut-short cells, all without credit, and one cut by a
single-beat cell without credit, so that two drops of cause 1 meet on one
edge. For the busy cause it starts single-beat multicast cells to empty
groups on every cycle for 64 cycles while group word 3 is written, so that
each drop pulse gives the partner its credits back and the write waits 16
cycles. Then cells pass through the new word, output 7 is released, and 8
windows check all 64 single flows at one beat per cycle.

The run checks the drop counters after each event, exactly one cause-6 drop
beside the cause-2 drops, the partner's credits (none returned for a cell
without credit), the scoreboard of every stored cell, and the line rate of
every flow afterwards. Each check was seen to fail once on a deliberately
wrong expectation in the model or the bench, which was then reverted:

.. list-table::
   :header-rows: 1

   * - check
     - wrong expectation
     - message
   * - drop counters
     - a cut cell without credit counted as cut
     - ``register 020b reads 00000004, expected 00000003``
   * - busy cause
     - the lost lookup ignored
     - ``register 0213 reads 00000040, expected 00000041``
   * - partner credits
     - one credit expected back at (3,7)
     - ``partner 3 holds 0 credits of crosspoint (3,7), expected 1``
   * - line rate afterwards
     - a one-cycle gap in the 3 to 3 flow
     - ``output 3 drained 31 beats of a single flow in 32 cycles, expected one a cycle``

With it, line and branch coverage of the top's bench reach 100% (419 of 419
and 180 of 180). The mutant draw is the same, with the same three survivors.
Even a partner that sends without credit cannot reach the ``free_any``
survivor, because the top's copy of the credits drops the cell before its
start beat is forwarded into a full crosspoint. Which cell of the busy window
takes cause 6 depends on when the write reaches the core, so only the counts
are checked.
