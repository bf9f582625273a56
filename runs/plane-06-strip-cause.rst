Top strip: what sets its height
===============================

At release 1.0 the strip of ``xbar_plane`` is 73.44 um of the die's 172.53 um.
This record finds what holds it there, before the floorplan changes. Two
layouts were routed globally from their clock tree databases with the release
settings: the release floorplan itself, and the same floorplan with the
strip of the first floorplan, 55.08 um, the group tables centred in it as
before. Both were taken to the clock tree by the release flow at 4 threads,
and globally routed once more with ``global_route -allow_congestion`` so
that the 55.08 um layout gives complete guides. ``scripts/congestion_cuts.py``
counted the nets that cross vertical cuts every 5.7 um on each horizontal
layer against the free tracks there, and drew the usage of each layer.

First global route
------------------

.. list-table::
   :header-rows: 1

   * - strip
     - gcell edges over the adjusted capacity
     - tracks over it, by layer
     - tightest spot
   * - 73.44 um (release)
     - 97, all with free tracks
     - M2 18, M4 53, M6 23, M7 3
     - 104% at (296.4, 60.4) um
   * - 55.08 um
     - 8,552, all with free tracks
     - M2 1,756, M4 1,758, M6 7,099, M7 946
     - 136% at (348.8, 34.2) um, over the table of input 7

The router takes 25% off every layer (``route_adjustment``), so a cut whose
nets fill more than 75% of its tracks overflows.

.. image:: ../doc/images/plane_congestion_release_55.png
   :width: 640

The picture is the usage of each layer at 55.08 um, M2 at the top to M7 at
the bottom (``scripts/congestion_cuts.py``, one pixel per 0.57 um gcell,
grey where a layer has no track). The red and orange columns on M6 stand
exactly over the eight group tables, and M2 and M4 turn yellow to red at the
tables' ends.

Nets against tracks
-------------------

The strip is the region below the partitions and the band is the open third
of the partitions' M6 above it. At 55.08 um:

.. list-table::
   :header-rows: 1

   * - cut
     - M2, nets / tracks
     - M4
     - M6
     - band M6
     - share of the strip's nets on the inbound bus
   * - x = 347.7 um, over the table of input 7
     - 277 / 348
     - 260 / 324
     - 667 / 768
     - 336 / 489
     - 35%
   * - x = 210.9 um, over the table of input 0
     - 279 / 361
     - 252 / 324
     - 585 / 768
     - 269 / 489
     - 33%
   * - x = 273.6 um, middle of the ingress, no table
     - 251 / 1,191
     - 478 / 1,200
     - 290 / 768
     - 116 / 489
     - 49%
   * - x = 57.0 um, under ``u_part0``
     - 118 / 1,290
     - 103 / 1,200
     - 63 / 768
     - 51 / 489
     - 93%

About 1,200 nets cross a cut of the strip in the ingress, a third to a half
of them the inbound bus (the 688 bits that each lane sends to all four
partitions) and the rest the lanes' own logic, the table ports and the egress
of ``u_part1`` and ``u_part2``. Beside the tables M2 and M4 have 1,200 tracks
each. Through a table they keep only the 13.6 um of strip above and below
it, about 340 tracks, and the nets that cross there spill onto M6, which
overflows over the tables (667 of 768, above the 576 that the adjustment
leaves). The band over the partitions stays below 70% everywhere. At
73.44 um the same cuts leave 704 to 742 tracks on M2 and M4 through a table
and 1,017 on M6, and the worst cut uses 49% of its tracks.

Cause
-----

The strip's height is set by the group tables, which stand upright across the
middle of the ingress and close M1 to M4 over 42 um of its height, where
every lane and the inbound bus cross. The inbound bus alone would fit: it
takes 690 tracks in any cut, and the band and M6 offer 1,257 without the
tables. With the tables in place, each table column needs about 540 M2 and
M4 tracks at 75% use, about 15 um of strip beside the table's 42 um, so a
strip near 60 um at the least for this plan.

The repair on the global routes is a second, separate cost. At release 1.0
it buffered 16,788 nets with 19,543 buffers, most of them nets into or over
the partitions, which the layout tool buffers against coupling noise by
default. Neither sign-off nor the specification sets a noise limit. These
buffers are most of the 24,795 repair buffers of the released top, and they
add to the demand in the strip after the first route. They do not change the
first route, which is the same with the noise cures off (10,899 tracks over
the adjusted capacity at 55.08 um, against 11,596 with them on).

Not run
-------

Neither layout at 55.08 um was detail routed or signed off. The counts rest on
the global route's guides, one net per gcell row and layer.
