Partition routing, stream and views
===================================

``make part-route`` routes ``xbar_part`` from the clock tree database on M2
to M6, with the clock on M4 to M6 and a capacity adjustment of 0.25 on every
layer. The reserved M6 band over the north SRAM row is a routing obstruction
of the floorplan, so no partition wire enters it. Timing is repaired on the
global routes (slew and load, setup, hold at SS and FF with a 15 ps margin)
and the touched nets are routed again incrementally. The router then routes in
detail, the rows are filled with RVT and LVT filler cells, the supplies of the
new cells are connected, and the database, DEF and netlist are written before
extraction. ``make part-final`` copies the layout of the last stage (routing,
or the ECO where ``PART_ECO=1``) into ``build/part/final``.

Global route
------------

The first routes overflowed 16,757 tracks on 7,260 gcell edges, mostly where
the inbound lanes fan north from the south edge. The rip-up rounds cut that
to 10 tracks on 10 edges, each with free tracks left, and after the
incremental update 12 tracks on 12 edges remained. The tightest gcell, at
(77.5, 39.9) um at the top of the logic band, was 108% full.

.. list-table::
   :header-rows: 1

   * - layer
     - capacity after adjustment
     - used
   * - M2
     - 205,956
     - 14.3%
   * - M3
     - 296,926
     - 31.7%
   * - M4
     - 228,729
     - 30.9%
   * - M5
     - 305,274
     - 23.3%
   * - M6
     - 127,324
     - 41.8%

Repair on the global routes resized 687 cells and added 389 hold buffers.
The detailed route started from 1,348 violations (852 of them M2 spacing)
and was clean after the fifth pass. No M6 wire lies above y = 62.864 um,
below the band at 62.96 um. The kit has no antenna rules, so the antenna
check found nothing and no repair was needed.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - global route, repaired
     - routed and extracted
   * - setup WNS, SS
     - +17.2 ps
     - +17.6 ps
     - +20.8 ps
   * - setup WNS, FF
     - +142.2 ps
     - +142.9 ps
     - +145.2 ps
   * - hold WNS, SS
     - +35.4 ps
     - +39.6 ps
     - +37.4 ps
   * - hold WNS, FF
     - +14.9 ps
     - +15.0 ps
     - +13.1 ps
   * - TNS, both corners
     - 0
     - 0
     - 0
   * - register arrival at SS, mean
     - 164.8 ps
     - 169.9 ps
     - 161.2 ps
   * - cells, fill and taps aside
     - 15,691
     - 16,080
     - 16,080
   * - cell area
     - 2,673.4 um2
     - 2,721.8 um2
     - 2,721.8 um2
   * - utilization
     - 52.2%
     - 52.6%
     - 52.6%

.. list-table::
   :header-rows: 1

   * - routed figure
     - value
   * - wire length
     - 182,139 um (M2 21,803, M3 48,363, M4 38,656, M5 45,142, M6 28,175)
   * - vias
     - 169,370
   * - router violations
     - 0
   * - global route overflow
     - 12 tracks on 12 gcell edges, all with free tracks

The stage takes 25 s at four threads, 4 s of it in detailed routing.

Stream
------

``make part-gds`` streams the final DEF with KLayout, using the platform's
technology file for the layer map and the RVT and LVT cell GDS for the cell
layouts. The LEF files are named in full, since the technology file's own
paths count from the DEF's folder. The SRAM has no drawn layout and stays an
empty cell of its name; any other cell without a layout stops the stream. The
stream carries 112 cells, the 893 signal pins with labels on M3 and M5 and the
supply pins on M6, and is written without time stamps. It takes 4 s.

Views
-----

``make part-views`` writes the abstract and a timing view at SS, FF and TT
into ``build/part/views``, each corner in a session with only its own
libraries, from the routed database and its extracted parasitics, with the
tree marked as built and from the constraints without ``set_driving_cell``.
The abstract closes M1 to M6 over the die except for M6 above y = 62.96 um.
The views carry the clock tree's insertion delay.

.. list-table::
   :header-rows: 1

   * - view
     - clock tree path, rise, least and most load
     - ``ob_data[0]`` clock to output, least load
   * - SS
     - 157.7 to 189.9 ps (late)
     - 325.9 ps
   * - TT
     - not recorded
     - 223.2 ps
   * - FF
     - not recorded
     - 166.5 ps

``make part-picture`` draws ``build/part/final/route.png`` from the final DEF.

ECO stage
---------

``make part-eco`` reads the routed database and sign-off's SS parasitics
(or the stage's own), takes the fill out, inserts the buffers of
``flow/part/eco_buffers.txt`` where that file exists (one line a buffer: the
cell and the load pins), repairs slew, setup and hold with the stage margins,
legalizes, routes incrementally and in detail, and fills again. Sign-off met
timing, so it is not used. A trial on the routed database with its own
parasitics added 523 hold buffers against the 15 ps margin at FF (hold
+13.1 to +15.3 ps, setup unchanged) and routed clean in 7 s.
