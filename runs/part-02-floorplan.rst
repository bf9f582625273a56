Partition floorplan and power grid
==================================

The floorplan of ``xbar_part`` is computed by ``flow/part/floorplan.tcl`` from
the synthesized netlist, and the grid by ``flow/part/pdn.tcl``. Both find the
SRAMs by their master, ``fakeregfile_64x64``, and tell crosspoint (i, j) from
the instance name ``gen_input[i].gen_output[j]``.

Outline
-------

The core is the die (no margin), 46% full of cells, taps and macros, and 1.4
times as wide as tall. A tie cell is counted for each constant load, since the
floorplan gives every load its own. A first outline is laid to count the taps
and end caps that its rows take, and the second includes them.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells with one tie a load
     - 1,907.5 um2
   * - taps and end caps (325 and 2,032)
     - 67.8 um2
   * - SRAMs, 16 of 8.36 x 28 um
     - 3,745.3 um2
   * - core at 46%
     - 12,436 um2
   * - height, in pairs of rows
     - 94.50 um
   * - width, in steps of 4 sites
     - 131.544 um
   * - aspect
     - 1.392
   * - utilization as built
     - 46.0%

SRAMs
-----

The core is cut into four columns of 32.886 um. Column c holds the pairs of
inputs c (south row) and c+4 (north row). XP(i,0) is mirrored (MY) at the
column's west edge and XP(i,1) stands R0 at its east edge, so both pin edges
face a channel of 16.17 um in the middle of the column. The backs of
neighbouring pairs abut, and the outer SRAMs are flush with the core's edges,
so no row piece is left between them. The rows of SRAMs stand at y = 36.72 and
64.80 um, on a grid of 8 cell rows (2.16 um, also 45 M4 tracks), so that their
M4 pins lie on tracks. The logic band below them is 36.72 um high. Rows keep
2 um from every SRAM.

The channel leaves cell rows of 12.17 um beside the SRAMs. The tap step puts an
end cap, which is a tap on this kit, at both ends of every row piece, so none
was dropped, and every placed cell lies within 30 um of a tap along both wells
(checked by ``make part-ci``).

Each SRAM has 78 inputs that need hold repair (write data, both addresses and
both enables). Five BUFx2 on each of the two SRAMs of a channel take
56.9 um2, against 340.6 um2 of rows beside each SRAM row of a channel, or 17%.
Placement fills rows to at most 62%, so the room is there. The floorplan stops
if the share exceeds what placement leaves free.

Reserved M6 band
----------------

M6 has 1,477 tracks over the 94.5 um height. The top third of them, 493 tracks,
is reserved for the top: a band from y = 62.96 um to the north edge, over the
north row of SRAMs (64.80 to 92.80 um) and the top 1.76 um of the south row.
The partition needs M6 least there. M1 to M4 are blocked over the SRAMs, the
wires to the north row cross the south row upright on M3 and M5, and the
horizontal demand (the read data gathered into the column schedulers and the
inbound lanes fanned out from the south edge) lies in the logic band, which
keeps all of its M6. The band is a routing obstruction on M6, the grid draws no
strap in it, and the abstract leaves it open.

Pins
----

All 893 pins are on the south edge, on M5 and M3 in turn. Under each column
stand the 172 inbound pins of inputs c and c+4, in input order, across the
width of the channel. The middle 16.72 um of the edge, between the inbound
groups of columns 1 and 2, holds the outbound, slot return, egress credit and
limit pins of local output 0 to the west, the scan inputs, ``scan_en``,
``rst_n`` and ``clk`` in the middle, then the scan outputs and the pins of
local output 1 to the east.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - extent
   * - M1, M2
     - rails of 0.018 um on the cell rows
     - every row
   * - M5
     - straps of 0.12 um, 25 pairs at a pitch of 5.4 um
     - whole core, over the SRAMs too
   * - M6
     - straps of 0.288 um, 12 pairs at a pitch of 5.4 um, the supply pins
     - below the band

The SRAMs' supply pins are M4 stripes across the macro. The M5 straps that
cross them join them through 432 vias on VDD and 494 on VSS. Both nets passed
the grid check with all shapes connected, and no M6 shape of either net lies
in the band.

Against the plan
----------------

The plan's outline of 145 x 104 um assumed 24,000 cells. With the measured
area the columns are 32.9 um apart (planned about 36), the channels 16.2 um wide
(planned from 10 um), and the band 31.5 um high (planned 34.7 um, a third of
the larger outline). The two rows of SRAMs take 56.1 um with their gap, and the
rows keep the planned 2 um from them.

Not checked
-----------

Routing has not been run, so the channels and the band have not been judged
for congestion, and the grid has not been judged for IR drop.
