Top table address margin
========================

At release 1.2 the top's least setup margin was +3.6 ps at SS at sign-off
(+17.8 ps in the flow after the ECO), on ``in_hdr`` into a group table's
address, a path of about 150 um of wire that keeps its hold buffers. Release
1.3 aims for at least +15 ps at sign-off, with hold met at FF. Every run below
is the top's flow at 4 threads on the release 1.3 RTL, judged by the flow's
final report on extracted wires and, where named, by sign-off's slack,
electrical and clock checks.

What sets the path
------------------

The first top built from the release 1.3 RTL, with no spare cells, read
+43.7 ps in the flow and +42.2 ps at sign-off. Its worst path was the same
kind (``in_hdr[55]`` to table 3's ``addr_in[5]``), so the aim was met before
any change. About half of the path's 380 ps at SS is hold buffers (four on
that path, 176 ps), and every table address path still ends with +27 to
+52 ps of hold at FF. The buffers come from the table's 50 ps hold time, the
minimum input delay of 0 and the later clock of the table than of the port
budgets' reference register, and they are set on the estimated wires of the
clock tree and global route stages. How many land on a path, and where the
long wire's driver stands, changes with any change upstream, so the margin
moves by tens of ps between layouts that differ in unrelated ways. The same
layout failed sign-off's electrical check on one pin (``hold15098/A``,
0.389 ns against 0.32 at SS), a hold buffer at the far end of a table write
data net of about 170 um from the register port.

Attempts
--------

1. Tables mirrored top to bottom and each lane's header pins at the end of
   the lane that faces its table, as the replan record's untaken variant
   (run record 'Top strip replanned'). The address pins come 33 um nearer
   the die edge. The flow read +21.7 ps of setup, on ``in_hdr[31]`` through
   the lookup select to table 1, and +5.9 ps of hold at FF. Not kept.
2. Hold repair guarded by a setup margin of 30 ps at the clock tree and
   global route stages, so that hold buffers do not take the address paths'
   setup. The flow read +24.2 ps and +10.4 ps, with 704 more placed cells.
   The review showed why it cannot reach the surplus: the address paths end
   far above the hold margin on the routed wires (see 'Design review',
   case M1). Not kept.
3. A repair stage on the extracted routed layout (``6_2_repair``), which
   repairs slew, setup to a margin of 25 ps and hold to 5 ps, changing only
   the cells of paths under the margin, followed by an incremental detailed
   route. It sees the routed wires that the earlier stages could only
   estimate. Kept.

A slew margin of 20% on the repair at global route was also tried for the
electrical miss. It cured the miss in the flow and cost the address path
29 ps (+14.6 ps), so the repair stage on the routed layout took its place.

The spare cells of both levels then came in. With the partition's spares
alone the top read -8.0 ps in the flow, with the top's alone +20.1 ps, and
with both, legalized with the rest of the placement, +4.9 ps (+14.7 ps at
sign-off). With the partition's inbound clusters split in two after the
review and the repair stage added, the routed top read +14.9 ps before the
repair and +24.9 ps after it.

.. list-table:: Top, setup at SS and hold at FF
   :header-rows: 1

   * - layout
     - flow setup, ps
     - flow hold, ps
     - sign-off setup, ps
     - sign-off hold, ps
     - electrical
   * - release 1.2, after its ECO
     - +17.8
     - +10.7
     - +3.6
     - +10.1
     - pass
   * - release 1.3 RTL, no spares
     - +43.7
     - +8.9
     - +42.2
     - +9.3
     - 1 pin over
   * - attempt 1, tables mirrored
     - +21.7
     - +5.9
     - not run
     - not run
     - not run
   * - attempt 2, hold repair guarded
     - +24.2
     - +10.4
     - not run
     - not run
     - not run
   * - spares, no repair stage
     - +4.9
     - +9.6
     - +14.7
     - +9.6
     - pass
   * - spares and attempt 3, repair stage
     - +24.9
     - +9.2
     - +25.3
     - +9.1
     - pass

The last row is the layout that went to the release run. Its worst setup path
runs from ``in_hdr[88]`` to table 5's address. The repair stage found 7
endpoints under its 25 ps margin and resized 10 cells, which left the worst of
them at +24.9 ps, and added 33 hold buffers. That routed layout had no slew
miss. On the routed top without spares the same stage cured the miss on
``hold15098/A`` with one resized cell and one buffer. The router left no
violation in any run, and the floorplan check passed on every routed layout.

Not run
-------

Moving the table groups nearer the ingress, planned as a third attempt, was
not run, because the aim was met and the review showed that two table pitches
put the tables over the pins of outputs 2 and 5. A register on the header
ahead of the table address was ruled out, because it lengthens the credit loop
to 9 cycles (see 'Design review', case M2). Attempts 1 and 2 were judged by the
flow alone.
