Top strip replanned
===================

The cause record ('Top strip: what sets its height') found that the upright
group tables in the middle of the ingress set the strip's height. This record
takes the tables out of the ingress, gives the strip its least routable height
and signs the top off on the released partition. Every run used the release
1.0 partition views and 4 threads, and each idea was judged at global route
before it went further.

Tables turned flat
------------------

The first try turned the tables (R270, 42 um wide, 8.36 um high) and laid them
in two rows of four under the ingress, so that they closed M2 and M4 over
17 um of the strip instead of 42. At 55.08 um the first global route was
117 tracks over the adjusted capacity, against 11,596 with the tables
upright. The layout did not hold. Turned, each table's M4 supply pins run
parallel to the M5 straps, and the grid tool joins them with no cut, so the
cuts had to be drawn by script. The router then found no access to any of the
600 signal pins until the tables were moved onto M4 tracks, and after that
left 2,263 violations after five rounds, 600 of them shorts between the M4
pad of each pin's via and the table's own obstruction. The kit's SRAM abstract
is drawn for access along M4 from the pin edge, and the turned placement was
dropped.

Tables beside the ingress
-------------------------

The tables stay upright and leave the ingress. Each group of four stands at the
bottom of the strip against the outer edge of an inner partition, under the
east end of ``u_part0`` (tables 0 to 3, mirrored) and the west end of
``u_part3`` (tables 4 to 7), with every table's pins facing the lanes across a
channel of 6.48 um. In the first global route of the release plan at 55.08 um, the cuts
there carried 390 to 617 nets in the strip, against about 1,200 in the ingress. Upright tables at the bottom of the strip but still under the
ingress were tried first and gave 12,179 tracks over the adjusted capacity at
55.08 um, no better than centred.

The same runs dropped the repair's noise cures on nets into and over the
partitions (repair settings in the tools' own hook). With the turned tables at
55.08 um the repair on the global routes had inserted 30,224 buffers and left
8,185 tracks over the adjusted capacity with the cures, and 385 buffers and 30
tracks without them.

.. list-table:: Strip height, tables beside the ingress
   :header-rows: 1

   * - strip
     - die, um2
     - first global route, tracks over the adjusted capacity
     - after repair
     - router violations
     - setup at SS, extracted (flow)
     - hold at FF
     - placed cells
   * - 55.08 um
     - 84,983
     - 94
     - 48
     - 0
     - +29.5 ps
     - +10.2 ps
     - 34,876
   * - 48.6 um
     - 81,412
     - 118
     - 86
     - 0
     - +19.7 ps
     - +10.7 ps
     - 36,013
   * - 46.44 um
     - 80,221
     - 266
     - 271
     - 0
     - -14.1 ps
     - +10.2 ps
     - 37,029
   * - 44.28 um
     - 79,031
     - 2,143
     - 2,248
     - 0
     - -8.7 ps
     - +10.2 ps
     - 36,920

Every global route above ended with free tracks on every gcell edge. The
least strip at which the global route ends with no more overflow than release
1.0 had (97 to 337 edges over the adjusted capacity) is 46.44 um. At 44.28 um
the overflow rises eightfold, 1,639 of its 2,143 tracks on M6, over and beside
the table groups, where the 42 um tables leave 1.2 um of M2 and M4 above them. The strip
cannot fall below the tables' 42 um and their 1.08 um lift. At 46.44 and
44.28 um the flow also missed setup, on the table address paths that now run
round the groups. The strip is 48.6 um, the least height that also met setup
in the flow.

Two changes aimed at the worst path (``in_hdr`` to a table's address) were
tried at 48.6 um and not taken. Mirrored vertically, the tables' address pins
come 33 um nearer the pins, and with each lane's header pins at its table end
the flow read +29.8 ps of setup, but hold at FF fell to +5.8 ps. Moving the
valid and start pins to the table end as well read +17.9 ps. The first
layout already met setup at sign-off, so neither was signed off.

Sign-off of the 48.6 um layout
------------------------------

The sign-off run on the routed top with the partition's released views gave
every check a pass but ``record``, whose figures were those of release 1.0,
and the run table was renewed with ``--record`` on the checks that moved::

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        4 of 4 items passed
  setup/func/SS: 0.005229 ns (at least 0), in_hdr[56] to g_input[3].u_table.u_sram.u_mem/addr_in[6]
  drop/VDD: 1.1404 % (at most 2.25), 7.98 mV at u_part1 (206.496, 74.18)
  drop/VSS: 1.612 % (at most 2.25), 11.3 mV at u_part3 (482.976, 74.369)
  total: 156.6 mW on the run test=workload, mode func, corner TT
  die_area_um2: 81411 (at most 85000)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - die
     - 551.232 x 172.53 um, 95,104 um2
     - 551.232 x 147.69 um, 81,412 um2
   * - strip
     - 73.44 um
     - 48.6 um
   * - placed cells of the top, fill and taps aside
     - 50,086
     - 36,013
   * - hold, port and repair buffers of the top
     - 24,795
     - 9,447 and 1,680 repair inverters
   * - standard cell area of the top
     - 6,317.2 um2
     - 4,960.7 um2
   * - wire length of the top
     - 746,139 um
     - 661,250 um
   * - setup at SS / hold at FF, sign-off
     - +38.0 / +9.7 ps
     - +5.2 / +10.0 ps
   * - static IR drop of the top, VDD / VSS (at most 2.25%)
     - 1.24% / 1.36%
     - 1.14% / 1.61%
   * - workload power of the plane, TT
     - 159.3 mW
     - 156.6 mW

The worst setup path is the one that the review foresaw: ``in_hdr`` into a
table's address, now about 150 um of wire away. It keeps six hold buffers,
because the pins have no delay outside the plane for hold, and its margin is
the least of the top. The table read data back to the lanes, which the review
also named, has +103.4 ps. The worst VSS point lies inside ``u_part3``, which
draws its current through the M7 straps and the M8 and M9 mesh. The lower die
holds fewer bumps, 453 feed points against 569, 174 of them on VSS.

Checks of the project
---------------------

Flat timing of both levels, the scan shift through every chain of the top,
and the floorplan, SLVT and IR checks were run on this layout with the
released partition; their figures are in the release record ('Release 1.1').
The congestion of the final global route (``make plane-congestion``) shows no
cut of the strip above 59% of its tracks, with the worst over the east group
of tables, and the band over the partitions at 53% at most. About 2,300
repair buffers stand in the rows under the partitions, each driving one
partition pin, and no crowding shows there, so no repeaters are placed by
script.

Not run
-------

The 55.08, 46.44 and 44.28 um layouts and the two variants of the address
path were not signed off, so their figures are the flow's own.
