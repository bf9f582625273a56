Partition port budgets
======================

Every port of ``xbar_part`` is registered on both sides of the boundary, so a
boundary path is one core cycle (869 ps from release 2.0, 943 ps before it)
split between the partition and the strip of ``xbar_plane``. The four instances share one constraint set, so one
budget per port group has to hold the farthest instance for setup and the
nearest one for hold. ``scripts/budgets.py`` derives the budgets from the top
floorplan and writes ``constraints/xbar_part_budgets.sdc``, which the
partition's constraints read in both modes. Budgets count from the mean clock
arrival at the partition's registers.

Port groups
-----------

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - direction
     - top end
   * - inbound
     - ``ib_*``
     - in
     - lane registers at the middle of the strip, broadcast to all four
   * - slot return
     - ``xp_free``
     - out
     - credit return registers at the middle of the strip
   * - outbound
     - ``ob_data``, ``ob_hdr``, ``ob_valid``, ``ob_sop``, ``ob_eop``
     - out
     - egress registers under the partition, with the CRC regenerated
   * - egress credit
     - ``ob_credit``
     - in
     - egress credit registers under the partition
   * - credit limit
     - ``cfg_credit_limit``
     - in
     - register file at the middle of the south edge
   * - reset
     - ``rst_n``
     - in
     - core reset register at the middle of the south edge, broadcast

Derivation
----------

The script reads the floorplan DEF and the partition abstract. The top end of
an inbound or slot return pin is the group table of the input lane that the
pin belongs to, at mid-height of the strip. That of the egress groups is the
centre of the partition's ``out_*`` pins, and that of the credit limit and
reset is the centre of the register port pins. For each group it takes the shortest and the
longest Manhattan run from that point to the group's pins over all four
instances.

The wire delay at SS is 850 ps/mm. A placed chain of 16 BUFx4_ASAP7_75t_R at
their best spacing (160 to 250 um) gave 933 ps/mm on M5, 814 ps/mm on M6 and
730 ps/mm on M7 with the platform's layer resistance and capacitance. The bus
runs mostly on M6, with risers on M5 and M7. A broadcast to the four
partitions adds 80 ps for two buffer stages of its split. For hold, the
earliest wire is the least inbound wire delay at FF that the placed top shows
(9 ps).

Register figures are those of DFFHQNx1 with a short load: 115 ps clock to
output and 45 ps setup at SS, 30 ps clock to output and 8 ps hold at FF. A
register of the top may stand 30 ps from the partition registers' mean
arrival, so that skew is charged to the top on every path.

For an input group the top needs its clock to output, its logic, the wire and
the skew, and the partition needs its logic and the setup. For an output group
the partition needs its clock to output and its logic, and the top needs the
wire, its logic, the setup and the skew. The 913 ps that the setup
uncertainty leaves are split so that each side gets what it needs plus half
of what is spare. The hold budget of an input group is the earliest arrival
at the nearest pin less the skew. That of an output group lets the partition
output change as early as the earliest wire, the hold time and the skew
allow.

Initial budgets
---------------

The figures below come from the floorplan of the placed top with the views of
the placed partition (outline 131.544 x 94.5 um, channels 6.696 um). The logic figures of both sides are
estimates from the RTL. Figures that rest on the SRAM arcs of the partition
view are estimates of its typical-only model.

.. list-table:: Initial budgets, ps (delay outside the partition)
   :header-rows: 1

   * - group
     - nearest, um
     - farthest, um
     - wire at SS
     - top needs
     - partition needs
     - spare
     - max (setup)
     - min (hold)
   * - inbound
     - 28.9
     - 308.0
     - 342
     - 487
     - 105
     - 321
     - 647
     - 9
   * - slot return
     - 36.0
     - 313.1
     - 266
     - 481
     - 195
     - 237
     - 600
     - -29
   * - outbound
     - 28.9
     - 79.4
     - 68
     - 423
     - 145
     - 345
     - 595
     - -29
   * - egress credit
     - 29.2
     - 79.5
     - 68
     - 213
     - 295
     - 405
     - 415
     - 9
   * - credit limit
     - 88.4
     - 245.7
     - 209
     - 354
     - 395
     - 164
     - 436
     - 9
   * - reset
     - 96.1
     - 238.1
     - 282
     - 427
     - 75
     - 411
     - 633
     - 9

Check against the placed top
----------------------------

``flow/plane/wire_delay.tcl`` reports every inbound path of the placed top at
both corners. At placement the latest inbound pin (``u_part3``, 330 um from
its launch register) is reached 74 ps plus 553 ps after the clock, 626 ps in
all, within the 647 ps budget. The earliest is reached 37 ps plus 9 ps after
the clock at ``u_part2``. Placement repairs these wires only to the slack that
the partition's view leaves (about 180 ps), mostly with BUFx2 and BUFx3, so
they run at about 1.7 ps/um, twice the chain's figure. The 850 ps/mm of the
model is what a repaired wire reaches. The launch registers of a lane are not
held at its table, and the placer put some of them 50 um away from it, which
is why the longest run exceeds the 308 um of the model. The slot return group
takes 590 ps of wire, logic and setup at the top against its 600 ps.

These figures rest on ideal clocks and estimated wires, and the partition view
comes from a placed, not a routed, partition.

Rebudget from flat timing
-------------------------

The rebudget is made once, from flat timing of both levels with extracted
parasitics. ``scripts/flat_timing.tcl`` reads each level's final netlist and
parasitics from its sign-off run, the partition's under each of the four
copies, and reports the worst setup and hold slack through every port group
of every copy in both modes at SS and FF. Flat timing was run on the top
layout of the sign-off run at 06:07 (strip of 73.44 um, partition views of
05:44) and on the partition's own sign-off run of its layout of 05:44. Every
boundary path met, in both modes, at both corners.

First attempt
~~~~~~~~~~~~~

The first rule moved each budget to the middle of the flat slack, taking
the arrival and the required time at the partition pins from the flat
paths. It raised the inbound budget from 647 to 719 ps. The partition,
rebuilt from synthesis on those budgets, ended at -11.6 ps of setup after
routing, and an ECO of the routed database left -11.7 ps::

  Startpoint: ib_valid[4] (input port clocked by clk)
  Endpoint: gen_input[4].u_inbound.u_header_gate.u_icg
                               -11.6   slack (VIOLATED)

The partition's own worst inbound path is the enable of an inbound clock
gate, whose clock arrives about 60 ps before the registers' mean. Its slack
at the old budget was 23.5 ps, while the flat required time at the inbound
pins (770 ps) came from another path. The first rule therefore handed the
top 72 ps of a window in which the partition had 23.5.

Rule used
~~~~~~~~~

``scripts/part_groups.tcl`` reads the partition's sign-off run and gives its
own worst setup slack per group at the budgets in force. The top's part of
the flat slack is the flat slack less the partition's, and each budget moves
by half the difference, so that both levels keep the same margin
(``budgets.py --flat FILE --part-slack FILE``). Hold budgets are set from
the earliest flat arrival with the 30 ps of skew, as before.

.. list-table:: Rebudget, ps (setup budgets are -max, hold budgets -min)
   :header-rows: 1

   * - group
     - max before
     - min before
     - flat slack (setup, SS)
     - partition slack before
     - max after
     - min after
   * - inbound
     - 647
     - 9
     - 102
     - 23.5
     - 620
     - 2
   * - slot return
     - 600
     - -29
     - 52
     - 74.4
     - 648
     - -8
   * - outbound
     - 595
     - -29
     - 77
     - 62.0
     - 618
     - -5
   * - egress credit
     - 415
     - 9
     - 276
     - 159.9
     - 437
     - 15
   * - credit limit
     - 436
     - 9
     - 205
     - 296.2
     - 630
     - 51
   * - reset
     - 633
     - 9
     - 304
     - 121.5
     - 602
     - 61

The inbound budget falls, since the partition had less of the window than
the top; slot return, credit limit and the others rise or fall towards the
level that had less. The partition rebuilt from synthesis on these budgets
routed at +32.1 ps of setup at SS and +12.7 ps of hold at FF.

Release 1.1
-----------

The top of release 1.1 stands on a strip of 48.6 um instead of 73.44 um, so
the partitions sit 24.768 um nearer the ingress, and its group tables moved
out of the ingress. Flat timing of the new top with the released partition and
the released constraint set passes on every group of every copy in both modes
at SS and FF, so no budget changed and the partition was not signed off
again (run record 'Top strip replanned').

.. list-table:: Least flat slack per group, ps
   :header-rows: 1

   * - group
     - setup, release 1.0
     - setup, release 1.1
     - hold, release 1.1
   * - inbound
     - 75.1
     - 126.0 (``u_part0``)
     - 56.2 (``u_part1``)
   * - slot return
     - 60.9
     - 127.4 (``u_part3``)
     - 105.6 (``u_part2``)
   * - outbound
     - 76.3
     - 111.0 (``u_part2``)
     - 64.1 (``u_part3``)
   * - egress credit
     - not recorded
     - 310.1 (``u_part1``)
     - 72.6 (``u_part0``)
   * - credit limit
     - not recorded
     - 286.1 (``u_part3``)
     - 76.4 (``u_part1``)
   * - reset
     - not recorded
     - 268.5 (``u_part3``)
     - 127.1 (``u_part1``)

Release 2.0
-----------

At 0.869 ns every boundary path has 74 ps less, so the budgets were derived
again from the top floorplan (``make plane-budgets``) and then rebudgeted
once from flat timing (``make plane-rebudget``). The derivation uses the same
wire model and register figures as above. Flat timing ran on the partition
laid out at the derived budgets and the top built on its views (run record
'Timing at 0.869 ns'), and the partition's own slack per group came from its
sign-off at those budgets.

.. list-table:: Budgets at 0.869 ns, ps (delay outside the partition, max and min)
   :header-rows: 1

   * - group
     - derived
     - partition slack at the derived budget
     - flat slack, first layouts
     - rebudgeted
     - partition slack at the rebudget
     - top's side at the rebudget, worst copy
   * - inbound
     - 663, 10
     - -82.2
     - 125.0 (``u_part3``)
     - 518, -2
     - +50.0
     - 513.5 (``u_part3``)
   * - slot return
     - 615, -28
     - +34.6
     - 92.6 (``u_part2``)
     - 603, 6
     - +80.0
     - 561.9 (``u_part1``)
   * - outbound
     - 557, -28
     - +44.8
     - 62.4 (``u_part0``)
     - 571, -32
     - +67.3
     - 553.7 (``u_part3``)
   * - egress credit
     - 377, 10
     - +110.1
     - 252.6 (``u_part2``)
     - 361, 14
     - +105.0
     - 251.0 (``u_part2``)
   * - credit limit
     - 398, 10
     - +265.0
     - 214.5 (``u_part3``)
     - 556, -2
     - +65.3
     - 489.9 (``u_part0``)
   * - reset
     - 594, 10
     - +91.0
     - 201.4 (``u_part0``)
     - 584, 62
     - +146.7
     - 505.4 (``u_part0``)

The derived inbound budget missed the partition's inbound clock gates by
82.2 ps, because the wire model charges the farthest copy 850 ps/mm over
432.6 um while the gates, near the tree's root, need the earliest budget of
the group. The rebudget moved each budget by the partition's slack less half
the flat slack. For the inbound group the two figures come from different
paths (the gates, and a register of ``u_part3``), so the top's side of the
rebudget is narrow: the final top takes 513.5 ps of 518 ps (finding G1 of
'Design review'). Flat timing now checks the top's side of every group at
every copy against the budget in force (``flat_margins.txt``). The first top
fails that check against the rebudget (556.4 ps at ``u_part3``), and the
final pair passes it at every group and copy.

With the rebudget the partition signed off its timing with +48.7 ps of setup
and +12.5 ps of hold, and flat timing of the final pair in the release run
passes with at least 63.8 ps of setup (outbound of ``u_part2`` at SS) and
51.0 ps of hold (outbound of ``u_part3`` at FF).

Release 2.1
-----------

The inbound clock gates' enables (``ib_valid`` and ``ib_sop``) were split from
the inbound group into a group of their own, ``inbound enable``. In the
partition's sign-off netlist only the 16 inbound gates have an enable that a
port reaches: ``ib_valid`` feeds both gates of its lane and ``ib_sop`` the
header gate. For the rest of the inbound ports both extremes lie on one clock
branch behind the data gate. The top's latest arrival is ``ib_data[219]`` at
``u_part3`` (513.5 ps) and the partition's worst slack is ``ib_data[149]``
into a data register (+77.8 ps), so no further split was made. The enables
reach ``u_part3`` at 441.4 ps, 72 ps before the data.

Flat timing now gives the top's side of every group at every copy over all of
the group's pins (``flat_groups.csv``), and the partition's group slack is
read from the sign-off database, so that it counts from sign-off's own
reference. The rebudget (``make plane-rebudget``) sets each budget midway
between the top's side and the partition's side. The old rule took the flat
slack of the worst path, which can come from a different pin or copy than the
top's latest arrival, and would have given 493 ps for the enables and 536 ps
for the rest of inbound.

.. list-table:: Setup margin at SS on release 2.0's layouts, worst copy, ps (top, partition)
   :header-rows: 1

   * - group
     - release 2.0 groups and budgets
     - new groups at release 2.0's budgets
     - release 2.1 budget, max and min
   * - inbound enable
     - (in inbound)
     - 74.4, 50.5
     - 506, 1
   * - inbound
     - 4.5 (``u_part3``), 50.5
     - 4.5, 77.8
     - 555, 6
   * - slot return
     - 38.9, 79.5
     - 38.9, 79.5
     - 623, 25
   * - outbound
     - 13.5 (``u_part2``), 66.8
     - 13.5, 66.8
     - 598, -36
   * - egress credit
     - 110.0, 105.5
     - 110.0, 105.5
     - 359, 16
   * - credit limit
     - 66.1, 65.8
     - 66.1, 65.8
     - 556, 12
   * - reset
     - 78.6, 147.2
     - 78.6, 147.2
     - 618, 47

``make group-margins`` fails on release 2.0's figures, on inbound at
``u_part3`` (4.5 ps to the top) and on outbound at ``u_part2`` (13.5 ps), with
the old groups and the new. The outbound miss was hidden before, because the
worst path alone gave 17.3 ps.

The gates themselves are ICG cells that the clock tree stage sizes up to the
DC variants (ICGx6p67DC and ICGx8DC), which need 80 to 89 ps of setup, and
their clock stands 35 to 70 ps ahead of the registers' mean. On release 2.0's
partition the data gate of lane 1 had 83.0 ps of setup, a clock arrival of
98.6 to 118.4 ps against a mean of 151.6 ps, and +50.5 ps of slack. Laid out at
the new budgets it had 82.8 ps, 116.8 to 138.5 ps against 170.7 ps, and
+60.0 ps, so no partition change was made for the gates. Keeping the DC
variants out of the partition's layout was tried: their setup fell to 69.9 ps,
but the tree grew a level, the mean moved 5 ps later and the gates kept
+48.7 ps, while slot return and outbound fell to 19.2 ps. That change was not
kept.

A budget change of 1 ps moved the partition's worst setup by 11 ps in these
trials, so the partition's repairs now hold 15 ps of setup, the margin that
each group must leave to it.

The first release 2.1 pair (the partition at these budgets, +26.9 ps and
+12.1 ps at its sign-off timing, and the top with clock spacing, +22.3 ps and
+11.1 ps) failed flat timing's budget check and the margin report. The top
took 549.8 of 555 ps of inbound at ``u_part3``, and held slot return at
``u_part1`` to 21.3 ps against a hold budget of 25 ps. The top's flow times the
partition pins against the partition's views, which carry its own timing and
not the budget, so the top's side follows the partition's side and not the
budget. The budgets were therefore set once more, midway, from the flat timing
of that pair (``make plane-rebudget`` on its sign-off timing runs).

.. list-table:: Budgets from the first release 2.1 pair, ps
   :header-rows: 1

   * - group
     - before, max and min
     - top's side (copy)
     - partition slack
     - partition's side
     - after, max and min
   * - inbound enable
     - 506, 1
     - 487.4 (``u_part3``)
     - 91.1
     - 597.1
     - 542, 19
   * - inbound
     - 555, 6
     - 549.8 (``u_part3``)
     - 62.2
     - 617.2
     - 584, 10
   * - slot return
     - 623, 25
     - 599.0 (``u_part1``)
     - 57.9
     - 680.9
     - 640, -9
   * - outbound
     - 598, -36
     - 540.2 (``u_part2``)
     - 26.9
     - 624.9
     - 583, -33
   * - egress credit
     - 359, 16
     - 242.1 (``u_part2``)
     - 112.1
     - 471.1
     - 357, 27
   * - credit limit
     - 556, 12
     - 453.1 (``u_part3``)
     - 101.9
     - 657.9
     - 556, 30
   * - reset
     - 618, 47
     - 525.2 (``u_part3``)
     - 111.4
     - 729.4
     - 627, 36

The margins of the released pair are in run record 'Release 2.1'.

Release 2.2
-----------

Up to release 2.1 the partition's constraints gave every output 3 fF of load
and every input a BUFx4_ASAP7_75t_R with a sharp input, so the partition's
side of a group was timed with lighter loads and faster transitions than the
top presents (finding M2 of 'Design review'). ``xp_free[3]`` of ``u_part2``
drives 3.1 fF in 37.2 ps alone and 16.8 fF in 69.2 ps flat. The delay budgets
stay as release 2.1 set them, and each group now also carries the load or
transition that the top presents.

Loads and transitions
~~~~~~~~~~~~~~~~~~~~~

Flat timing (``make plane-flat``) times the top alone at SS and FF, with the
partition's views, and writes ``flat_ports.csv``: the load beyond every output
pin of every copy (the net's total capacitance less the view's own pin) and
the transition at every input pin. ``make part-port-loads`` writes the
budget constraints and the sign-off limits from it. A group's ``-max`` figure
is the largest at SS over the pins of the copy where the top takes most of
the setup budget, and its ``-min`` figure the least at FF at the copy that
holds least. The figures below come from the sign-off runs of release 2.1.

.. list-table:: Loads and transitions of release 2.1's top
   :header-rows: 1

   * - group
     - quantity
     - max (copy)
     - min (copy)
   * - inbound enable
     - transition, ps
     - 160 (``u_part0``)
     - 17 (``u_part1``)
   * - inbound
     - transition, ps
     - 215 (``u_part3``)
     - 8 (``u_part2``)
   * - slot return
     - load, fF
     - 24.2 (``u_part2``)
     - 1.7 (``u_part2``)
   * - outbound
     - load, fF
     - 19.6 (``u_part2``)
     - 1.3 (``u_part2``)
   * - egress credit
     - transition, ps
     - 91 (``u_part2``)
     - 20 (``u_part3``)
   * - credit limit
     - transition, ps
     - 198 (``u_part3``)
     - 43 (``u_part2``)
   * - reset
     - transition, ps
     - 92 (``u_part3``)
     - 35 (``u_part1``)

Output groups take ``set_load -max`` and ``-min``, and the sign-off limits
hold each output group to its ``-max`` load (``load_ff``). Sign-off holds
every input to one driver, BUFx4_ASAP7_75t_R, and the timer ignores
``set_input_transition`` on a port that has a driving cell (``ib_valid[3]``
stayed at 13.5 ps with 80 ps given). The transition of an input group is
therefore given as that driver's input transition. The driver sharpens it, so
the partition sees less than the top presents: ``ib_data[219]`` goes from
13.2 to 23.0 ps against 215 ps at the copy's pin, and ``ib_valid[3]`` from
13.5 to 20.8 ps. On the output side ``xp_free[3]`` now rises in 106.3 ps,
against 69.2 ps flat, because the group's largest load stands on every pin.

The views for the top are written from the partition's constraints, less the
``set_driving_cell`` lines of ``constraints/xbar_part.sdc``, and they still
read the budget file with its loads and drivers. The slow view written by
the router's session from the routed partition of release 2.1 is identical
with the new constraints, with release 2.1's, and to the released view, so
neither the loads nor the input transitions reach the top. The fast and
typical views were not compared.

Margins before and after
~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/part_groups.tcl`` timed the partition's sign-off layout of release
2.1 with the new constraints, with its parasitics read again after them, as
sign-off reads them. The top's side and flat timing are those of the same
pair and do not change. Every copy's figures are in the group margin report
(``make group-margins``), which now lists flat setup beside the rest. The
table gives the least top margin and flat slack over the four copies.

.. list-table:: Group margins at release 2.1's pair, ps (setup at SS, hold at FF)
   :header-rows: 1

   * - group
     - top setup (copy)
     - partition setup, before and after
     - flat setup
     - top hold (copy)
     - partition hold, before and after
     - flat hold
   * - inbound enable
     - 78.1 (``u_part0``)
     - 52.4, 49.4
     - 158.3
     - 21.7 (``u_part1``)
     - 19.2, 19.2
     - 62.3
   * - inbound
     - 35.4 (``u_part3``)
     - 56.8, 52.6
     - 122.8
     - 30.9 (``u_part2``)
     - 14.4, 14.4
     - 66.2
   * - slot return
     - 39.1 (``u_part2``)
     - 52.2, 2.6
     - 102.6
     - 36.3 (``u_part2``)
     - 33.1, 31.7
     - 71.3
   * - outbound
     - 3.5 (``u_part2``)
     - 51.8, -3.5
     - 59.1
     - 35.6 (``u_part2``)
     - 23.7, 21.5
     - 60.2
   * - egress credit
     - 113.1 (``u_part2``)
     - 113.5, 112.3
     - 235.4
     - 31.3 (``u_part3``)
     - 54.3, 54.3
     - 99.2
   * - credit limit
     - 104.3 (``u_part3``)
     - 130.9, 127.2
     - 221.2
     - 27.8 (``u_part2``)
     - 29.1, 29.5
     - 80.8
   * - reset
     - 142.5 (``u_part3``)
     - 108.8, 107.6
     - 246.3
     - 53.6 (``u_part1``)
     - 30.5, 30.8
     - 102.3

Slot return loses 49.6 ps of setup and outbound 55.3 ps, both in the
partition's output buffers driving the top's load. ``xp_free[14]`` from
``release_valid[7]`` of column 0 is the worst slot return path at either
load::

  release 2.1   output2703/Y (BUFx3_ASAP7_75t_R)   3.2 fF   22.0 ps   slack 52.2
  release 2.2   output2703/Y (BUFx3_ASAP7_75t_R)  24.4 fF  128.6 ps   slack  2.6

The parasitics must be read again after the constraints. A session that
asked for a port's transition before reading them again timed this path at
4.3 ps and ``xp_free[3]`` at 97.9 ps.

The inbound groups lose 3.0 and 4.2 ps and the other inputs 1.2 to 3.7 ps of
setup. Hold moves by 2.2 ps at most. ``make group-margins`` on this pair
fails on slot return (2.6 ps) and outbound (-3.5 ps) of the partition, which
must be laid out again with these constraints. Its repair keeps 15 ps of
setup, so it has to gain about 12.4 and 18.5 ps on those outputs. One load
per group stands on every pin, so the two levels' margins at outbound now
add to less than the flat slack (0.0 against 59.1 ps at ``u_part2``) where
they added to more before.

The top's repair against the budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's flow times the copies' pins against their views, which carry the
partition's own timing. The top could therefore take what the partition
left, as at outbound of ``u_part2`` (579.5 of 583 ps). ``flow/plane/part_budgets.tcl``
constrains each copy's pins to the top's share of each budget for the repair
in the layout session, and is never read by sign-off. Each input of a copy
gets an output delay and each output an input delay, so that the slack is
the top's margin as flat timing reports it less a margin kept (15 ps of
setup and 10 ps of hold, ``part_budget_setup_margin`` and
``part_budget_hold_margin``). The delays count from each copy's mean
register clock arrival, its clock pin's arrival plus the mean of its view's
clock tree paths, which came within 1.5 ps of flat timing's mean at every
copy. The output delays take the place of the views' checks at the copies'
inputs in the router's session.

An input delay at a copy's output counts from the clock pin of a top
register that the output reaches, chosen so that it follows the copy's mean
at both corners, because a fixed delay would overstate hold at the slow
corner by the difference of the copies' insertion delays (-69.8 ps at
outbound in a first form). No common clock path is credited to these input
delays, so the output groups read about 14 ps more strictly for setup and 8
ps for hold than flat timing (outbound at ``u_part2``: -10.7 ps against 3.5
ps, both with no margin kept, on release 2.1's signed-off top).

.. list-table:: Least slack over the copies on release 2.1's routed top before its repair, ps
   :header-rows: 1

   * - group
     - views, setup and hold
     - budgets with no margin
     - budgets with 15 and 10 ps kept
   * - inbound enable
     - 151.6, 63.4
     - 70.0, 22.3
     - 55.0, 12.3
   * - inbound
     - 106.3, 67.2
     - 21.9, 33.4
     - 6.9, 23.4
   * - slot return
     - 64.6, 73.3
     - -9.1, 29.0
     - -24.1, 19.0
   * - outbound
     - 48.3, 62.7
     - -18.7, 28.1
     - -33.7, 18.1
   * - egress credit
     - 217.0, 97.5
     - 105.8, 33.2
     - 90.8, 23.2
   * - credit limit
     - 189.4, 84.0
     - 68.3, 29.6
     - 53.3, 19.6
   * - reset
     - 211.6, 105.7
     - 109.6, 56.1
     - 94.6, 46.1

The top was not laid out again here, so the known miss at outbound of
``u_part2`` (3.5 ps to the top) stands until it is. Neither level was signed
off with the new constraints, and the shift mode was not timed with them.

Margins of the release 2.2 layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels were laid out again with these constraints, the partition's
repairs keeping 30 ps of setup and the top's repairs holding the copies' pins
to the budgets (run record 'Windowed bound: layout attempts'). ``make
group-margins`` on the working build's pair passes with no known miss, and
the outbound entry of release 2.1 is no longer needed. The table gives the
least margin over the four copies.

.. list-table:: Group margins at release 2.2's pair, ps (setup at SS, hold at FF)
   :header-rows: 1

   * - group
     - top setup (copy)
     - partition setup
     - flat setup (copy)
     - top hold (copy)
     - partition hold
     - flat hold (copy)
   * - inbound enable
     - 70.8 (``u_part0``)
     - 49.4
     - 132.1 (``u_part0``)
     - 59.7 (``u_part2``)
     - 19.5
     - 93.7 (``u_part2``)
   * - inbound
     - 31.0 (``u_part3``)
     - 59.6
     - 121.4 (``u_part3``)
     - 38.1 (``u_part1``)
     - 13.3
     - 71.8 (``u_part2``)
   * - slot return
     - 38.9 (``u_part0``)
     - 33.2
     - 91.8 (``u_part1``)
     - 51.8 (``u_part1``)
     - 31.4
     - 83.1 (``u_part1``)
   * - outbound
     - 66.6 (``u_part2``)
     - 20.4
     - 106.4 (``u_part2``)
     - 32.8 (``u_part0``)
     - 14.9
     - 45.6 (``u_part0``)
   * - egress credit
     - 41.1 (``u_part1``)
     - 130.3
     - 208.8 (``u_part2``)
     - 81.2 (``u_part0``)
     - 54.8
     - 149.7 (``u_part0``)
   * - credit limit
     - 67.3 (``u_part1``)
     - 137.7
     - 241.4 (``u_part1``)
     - 64.6 (``u_part2``)
     - 31.3
     - 103.0 (``u_part2``)
   * - reset
     - 77.8 (``u_part0``)
     - 95.5
     - 184.9 (``u_part0``)
     - 142.7 (``u_part1``)
     - 29.5
     - 189.9 (``u_part1``)

Outbound at ``u_part2`` leaves the top 66.6 ps, against 3.5 ps at release
2.1, and the partition's slot return and outbound keep 33.2 and 20.4 ps with
the top's loads. The least setup margin is the partition's outbound at
20.4 ps and the least hold margin the partition's inbound at 13.3 ps.
