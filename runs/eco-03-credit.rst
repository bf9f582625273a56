Release 2.4 ECO: the credit check on release 2.2's routed top
=============================================================

Release 2.3 laid the top out again for its credit check, and that layout lost
the margin of the table address paths (+4.0 ps against the aim of +15 ps)
and moved the windowed figures of the top and of the merged plane
(run record 'Release 2.3'). Release 2.4 keeps release 2.2's routed top and
brings the credit check and ``REVISION``'s new value onto it in metal alone,
on its spare cells (see 'Specification', section 'ECO stage'). Every run used
4 threads on this machine.

Base layout
-----------

The top's stages up to the repair on the routed layout run on the netlist
synthesized from release 2.2's RTL, which the flow takes from b3c8981. The
synthesized netlist, the floorplan DEF and the repaired routed DEF
(``6_2_repair``) equal those of release 2.2 rebuilt from b3c8981 in another
folder on the same machine, byte for byte (``cmp``). The partition is
unchanged.

Plan and result
---------------

``scripts/eco_credit.py`` reads the plan (``flow/plane/eco_credit.tcl``) and
the repaired layout's DEF. In each lane and for each output, exactly one gate
reads the four bits of the copy's count, an AND5 (one AND4 in lane 2) whose
output is high when the output is needed and the copy is empty, and whose one
load is the lane's credit check. That output takes an AND with the
complement of the restore, which the lane already forms from its drop and
closed-deducted registers: a NAND and an inverter where the layout holds the
restore's complement, an inverter and a NOR where it holds the restore
(outputs 3 and 7 of every lane). ``REVISION``'s bit 0 takes an OR with the
decode of a read of 0x023A, two low terms that the layout already has
(``_06798_`` and ``_08819_``): an inverter on the bit's next state and an
OAI21.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - result (form E3, kept)
   * - credit checks
     - 64, each of two cells
     - 48 as NAND and inverter, 16 as inverter and NOR
   * - ``REVISION`` bit 0
     - two cells
     - inverter and OAI21 of the ``regport`` cluster
   * - spare cells used
     - 130 of 351
     - 130: 33 INVx2, 32 NAND2, 32 NOR2, 17 OAI21, 16 AOI21; 8 in each
       lane's ``crc`` and ``lookup`` clusters, 2 in ``regport``
   * - nets touched
     - 295: 130 new, 131 tapped, 34 ties
     - 295; longest new net's box 29.6 um
   * - cells added, removed, moved, resized
     - 0
     - 0, 0, 0, 0 (sign-off's frozen check and goals)
   * - nets routed again
     - the 295 and their neighbours
     - 939 (goal at most 990)

The first form of ``REVISION``'s bit took an exclusive OR on the bit's next
state, as release 1.4 did. It made the read data path the top's worst, at
+10.3 ps in the flow's final timing, since the bit's read mux is deep and its
address input carries three hold buffers. The inverter and OAI21 took that
path off the worst list (flow's final timing +29.9 ps, as release 2.2's
+30.0 ps).

Sign-off's equivalence check proves the layout after the ECO equal to the RTL
in ``rtl/`` (6 of 6 items), and its frozen check holds ports, placement, base
layers, clock tree, pins, pin order and outline to the repaired layout.

Three forms of the ECO
----------------------

The logic is the same in all three forms; each was laid out on the same base
and judged with sign-off's timing, the table address check, and the windowed
crosstalk bound and glitch check of the top and of the merged plane, held to
release 2.2's known misses.

* E1, the plain ECO: the touched nets routed on M2 to M7 with the layers'
  spacing.
* E2, E1 with the touched nets' global routes on M2 and M3, off the layers of
  the clock tree (M4 to M7), so that they couple less to the clock.
* E3, E1 with the touched nets (ties aside) at twice the layers' spacing, as
  the clock nets have, so that they couple less to the clock, the table
  address nets and each other.

.. list-table:: Windowed figures in ps (endpoints below 0), glitch peaks in
   % of the supply
   :header-rows: 1

   * - figure
     - release 2.2
     - E1
     - E2
     - E3
   * - setup at sign-off, table address path
     - +27.1
     - +26.1
     - +25.5
     - +26.9
   * - hold at sign-off, FF
     - +6.7
     - +6.4
     - +6.4
     - +6.4
   * - windowed setup, top
     - -50.8 (58)
     - -51.9 (68)
     - -50.9 (70)
     - -52.9 (62)
   * - windowed hold at FF, top
     - -21.0 (46)
     - -20.9 (47)
     - -19.5 (35)
     - -19.4 (35)
   * - windowed setup, flat, top's own paths
     - -67.3 (77)
     - -67.2 (94)
     - -67.5 (92)
     - -65.3 (75)
   * - windowed setup, flat, worst copy
     - -54.4 (9)
     - -54.3 (9)
     - -54.5 (9)
     - -54.6 (10)
   * - windowed hold at FF, flat, top's own paths
     - -26.7 (186)
     - -30.3 (287)
     - -29.0 (232)
     - -29.6 (245)
   * - glitch, flat, against the 30% bar
     - 54.03
     - 54.04
     - 54.03
     - 54.07
   * - glitch, flat, against the 20% bar
     - 51.35
     - 51.35
     - 51.35
     - 51.35
   * - new misses on the copies' count registers, top / flat
     - none
     - -13.7 / -27.4
     - -18.5 / -31.2
     - none / -10.2
   * - entries weaker than release 2.2's, or new
     -
     - 930
     - 823
     - 744
   * - nets routed again; router passes to no violation
     -
     - 296; 3
     - 298; 3
     - 939; 6

No form meets every figure of release 2.2. Most of the top's input paths move
by about the same amount in each form, for one cause. The port budgets count
from the clock pin of the register whose arrival, midway between early and
late, lies nearest the mean of all registers, and the input delays start at
that pin's late arrival. In E1 the ECO's wires add up to 0.12 fF to a clock
net and 2.3 fF over all 340 of them (``clknet_3_2_0_clk`` takes 0.118 fF from
``eco_credit_4_7_n``), the mean moves by 0.09 ps (322.394 to 322.482 ps), and
another register is nearest it. In E1 that is ``g_input[7].u_lane.closed_deducted[0]``, whose late
arrival is 346.5 ps where release 2.2's ``g_input[0].u_lane.closed_untargeted[7]``
had 345.4 ps, so every input path lost 1.1 ps. Four registers lay within
0.004 ps of release 2.2's mean, so any change to the clock nets' load can
change the choice, and the table address path moved by 1.4 ps between the
three forms. The
project's crosstalk and glitch checks time their own sessions in the same
way, so their input paths move with it.

E1 and E2 also gave new misses of the bound on the count registers of the
credit copies, the paths that the ECO lengthens; E3's spacing cleared those
at the top. E3 is kept: it misses release 2.2's figures by 2.1 ps at the top
(setup), 0.2 ps in the worst copy and 0.04 points of glitch, and it has the
fewest entries that release 2.2's list does not cover. Its known misses are
written by ``make known-miss-entries`` with release 2.2's list held where it
still covers an item (``KNOWN_MISS_HOLD``): 1,120 of 1,864 entries are
release 2.2's as they stood, and 744 are new or weaker, each with a cause that
names attempts T1 to T5 on the layout that the top keeps and E1 to E3.

Checks on release 2.3's layout and on this one
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - release 2.3's layout
     - release 2.4's layout (E3)
   * - table address aim, 15 ps (``make check-table-address``)
     - FAIL, 5 of 8 tables under it, least +4.0 ps (``in_hdr[103]`` into
       table 6)
     - PASS, least +26.9 ps (``in_hdr[100]`` into table 6)
   * - crosstalk bound of the top, release 2.2's entries
     - FAIL, 61 faults
     - FAIL, 21 faults; PASS with release 2.4's entries
   * - glitch check of the top, release 2.2's entries
     - FAIL, 179 faults
     - FAIL, 63 faults; PASS with release 2.4's entries

The checks of release 2.3's layout read its working build's sign-off runs
(the release run's layouts) with release 2.2's list of known misses
(``XTALK_MISSES`` and ``GLITCH_MISSES``).

Checks seen to fail
-------------------

* The mapping script stops on a plan whose lane 0 has only the ``crc0``
  cluster (``no free spare cell of clusters ['crc0'] can be a NAND``), and on
  the layout after the ECO, whose cells are no longer free (``spare cell
  spare_crc0_nand2_0/A is on _06844_, not on a tie of its cluster``).
* The table address check fails on release 2.3's run as above, and on a
  missing run (``missing: .../timing/func/SS/sta.tcl``, exit status 1).
* The top's floorplan check fails on the layout after the ECO without the
  ECO's list of spare cells in use (``spares: 10 of 27 clusters complete``,
  456 faults), and passes with it.

The table address check first ran in OpenSTA on the run's netlist. It read
+4.1 ps on release 2.3's run and +27.1 ps on E1's, where sign-off reads +4.0
and +26.1: without the database, the SDC's mean clock arrival counts the
macros' clock pins too and picks another register. It now reads the run's
database in OpenROAD and gives sign-off's figures.
