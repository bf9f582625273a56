Release 1.4 ECO: REVISION on spare cells
========================================

``REVISION`` (0x023A, reads 0x00000104) was added to the routed release 1.3
top in metal alone, by the stage and plan in 'Specification', section
'Release 1.4 ECO'. Every run used 4 threads on the release 1.3 top that the
released scripts rebuilt in the same build folder (its sign-off there gave
SIGNOFF PASS with the release bars and the figures of release 1.3). Excerpts
of the reports are in ``runs/eco-02-revision.txt``.

Plan and result
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - result
   * - registers whose next state changes
     - ``access_rdata[2]``, ``access_rdata[8]``
     - the same two (equivalence listing)
   * - decode terms of 0x023A, 2-input gates
     - 4, 3
     - 4, 3
   * - spare cells used
     - 5 (``spare_regcore_nor2_0``, ``nand2_0``, ``nor2_1``, ``xor2``,
       ``spare_regport_xor2``)
     - 5, the same
   * - cells added, removed, moved, resized
     - 0
     - 0, 0, 0, 0 (frozen check)
   * - nets rerouted
     - 14 (5 new, 6 tapped, 3 ties)
     - 14 (goal at most 28)

The first run of the layout stage stopped at the first edit, because the
spare cells and their tie nets carry ``dont_touch`` from placement and the
database refuses to change their connections. The stage now clears the flag
on each cell and net that it edits and sets it again afterwards (see the tool
notes in ``tools/``). The second run routed the 14 nets with 2 violations
after the first pass of the router and none after the second, and the
antenna check found none.

The mapping script and the proof were each seen to fail once on a bad input.
A plan that put a NAND2 in place of the XOR2 of bit 8 stopped the script
(``spare_regport_nand2_0 is NAND2x1_ASAP7_75t_R, not an exclusive OR``), and
so did the plan run on the layout after the ECO, whose cells are no longer
free. A copy of the ECO's netlist with bit 8's XOR2 on the middle decode net
failed the equivalence proof (``NOT-EQUIVALENT``). The floorplan check fails
on a layout with a used spare that the ECO's plan does not name (self-test
case ``plane-spare-unlisted``).

Before and after
----------------

Both columns are full sign-off runs of the top in this build folder, release
1.3 with the release bars and the top after the ECO with ``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 top
     - after the ECO
   * - verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - setup at SS, functional mode (table address path)
     - +25.33 ps
     - +25.28 ps
   * - hold at FF
     - +9.09 ps
     - +9.10 ps
   * - shift mode setup at SS
     - +5.416 ns
     - +5.416 ns
   * - workload power of the plane, TT
     - 156.470 mW
     - 156.470 mW
   * - static IR drop of the top (worst rail)
     - 1.61%
     - 1.61%
   * - placed cells, wire length
     - 37,432, 691,277 um
     - 37,432, 691,359 um

The worst setup path lost 0.05 ps on its launch side. Its input delay counts
from the clock pin of ``g_output[0].u_lane``'s flops, which the tree reaches
through ``clknet_4_0_0_clk``. That net's route is unchanged, but the rerouted
decode net ``_08344_`` now crosses it on M5 under its M6 trunk, and
``make eco-coupling`` on the clock nets of the path finds 0.093 fF of new
coupling to it and 0.037 fF more in all (20.288 to 20.325 fF). The reference
pin's arrival rose by about 0.05 ps (290.5 to 290.6 ps as the report rounds it). Every other clock net of
the path and the data path's own nets kept their capacitance within 0.005 fF.
Hold at FF gained 0.016 ps in the same way. The worst hold path's input delay
counts from a flop on ``clknet_leaf_2_reg_clk``, and the tie net
``spare_regport_lo``, rerouted when ``spare_regport_xor2`` left it, now
couples 0.082 fF to that leaf net against 0.035 fF before. The data nets of
both paths kept their capacitance. The lines are in
``runs/eco-02-revision.txt``. The reviewer's
OpenSTA runs ('Design review', section 'Review of the REVISION ECO') give the
changed read data paths +73.3 and +85.5 ps of setup after the ECO.

The project's checks on the top after the ECO (``make eco-checks``) passed in
the same build folder: flat timing of both levels in both modes at SS and FF,
scan shift through the partition's 4 chains and the top's 5 on the ECO's
netlist, the floorplan check of both levels (the top's with 5 spare cells
used as the plan lists and 27 of 27 clusters complete), SLVT and IR.

Register reset window
---------------------

Review case E1 (an acknowledge on the first three ``reg_clk`` edges of a
register reset) had no bench check, so the bench patch gained one. On those
edges, during a read of ``REVISION``, every acknowledge must come with
0x00000104, and the resets and readwait runs fail if none came at all. At
sign-off's seed the resets run met 41 such acknowledges and readwait 2, every
one with 0x00000104, and the counts stayed between 42 and 45 and at 2 over
eight other seeds. The other ten runs and their figures are unchanged, and the
released bench passes all 12 runs on the patched RTL.

Both parts of the check were seen to fail. A scratch copy of the register
port that cut the read data to its low byte while the register reset's first
synchronizer stage was low failed resets 9 times and readwait once
(``REVISION read acknowledged with 00000004 (reg_ack 1) on reg_clk edge 3 of
a register reset, expected 00000104``), where the earlier bench patch passed
every run. Cases generated without the resets during a ``REVISION`` read
failed both runs with ``no acknowledge of a REVISION read on the first
reg_clk edges of a register reset, so none was checked``. With the new patch,
sign-off's bench check passed 16 of 16 items, coverage stayed at 100% of lines
and branches (432 and 186), and the mutant check caught 28 of 30 and 19 of 20
with the same three survivors.

Release run
-----------

A first release run from a clean checkout was stopped before its first
sign-off. The release run that followed, with the bench check
above, is in run record 'Release 1.4': it passed with the release bars and
built the ECO's views and the hand-off set.
