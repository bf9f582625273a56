Release 2.3
===========

The release run is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone
of ae60f65, with an empty build folder outside the checkout, the locked
files beside the clone and 4 threads, followed by ``make handoff`` in the same
clone. The run started with the four-state resets run, rebuilt both levels
from the release 2.3 RTL to GDS at 0.869 ns, signed off the partition and the
top with the release bars, and ran the project's own checks: flat timing with
the budget check, the group margins, scan shift of both levels on netlists
written from their routed layouts, the floorplan and chain check of both
routed layouts, SLVT and IR, the merged extraction, and both forms of the
crosstalk bound and the glitch check of each level and of the merged plane,
the windowed form held with its known misses. The lock check compared the
limits, testbench, model, SRAM models and cases with their locked copies, and
the record check compared both levels with ``runs/signoff.csv``, which the
working build's full sign-off had renewed (``--record``) on the same layouts.

.. list-table:: Steps, wall time and verdict
   :header-rows: 1

   * - step
     - verdict
     - wall time
   * - four-state resets run
     - pass
     - 5 s
   * - partition from synthesis to layout, GDS and views
     - pass
     - 74 s
   * - sign-off of ``xbar_part``, release bars
     - SIGNOFF PASS, 29 checks, record 23 of 23
     - 780 s
   * - top from synthesis to its repair stage, GDS and bump feed points
     - pass
     - 94 s
   * - sign-off of ``xbar_plane``, release bars
     - SIGNOFF PASS, 30 checks, record 24 of 24
     - 1,917 s
   * - flat timing with the budget check, group margins, scan shift,
       floorplan, SLVT and IR checks, merged extraction, crosstalk bound and
       glitch check of both levels and the merged plane
     - PASS; flat timing and group margins with no known miss, the bound and
       the glitch check with their known misses
     - 3,087 s
   * - ``make signoff`` in all
     - pass
     - 99 min 17 s
   * - ``make handoff``
     - pass, MANIFEST at ae60f65
     - 1 min 24 s
   * - ``signoff lock``
     - LOCK PASS
     -

The layouts of both levels equal those of the working build's full sign-off
byte for byte (the final DEFs compared), so its figures and the release run's
are the same. The partition's netlist, DEF, SPEF, GDS, abstract, Liberty views
and SDC equal those of release 2.2, built again from b3c8981 on the same
machine (sha256 compared). Each level's check list, with the notes that
sign-off gave, and the heads of the bound's and the glitch check's reports
are in ``runs/release-2.3.txt``.

Release 2.2 and release 2.3
---------------------------

Timing is setup at SS and hold at FF on sign-off's extraction. Release 2.2's
figures are from its release run at b3c8981. Its top, built again from
b3c8981 on this machine, signs off with the same +27.1 ps and +6.7 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2
     - release 2.3
   * - partition, setup and hold, nominal
     - +20.4, +13.3 ps
     - the same (the same layout)
   * - top, setup and hold, nominal
     - +27.1, +6.7 ps
     - +4.0, +5.1 ps
   * - top's table address setup (aim +15 ps)
     - +27.1 ps (``in_hdr[100]`` into table 6)
     - +4.0 ps (``in_hdr[103]`` into table 6), aim not met
   * - top under the bound, release 2.1's form
     - -79.9, -37.9 ps
     - -99.5, -53.5 ps
   * - top under the bound, windowed
     - -50.8 (58 endpoints), -21.0 ps (46)
     - -67.0 (113), -21.5 ps (37), known misses
   * - flat, worst copy, setup under the bound in both forms
     - -104.0, -54.4 ps (``u_part3``)
     - -142.9, -101.5 ps (``u_part0``)
   * - flat, top's own paths, setup and hold at FF, windowed
     - -67.3, -26.7 ps
     - -95.6, -28.6 ps
   * - glitch, nets over a bar, release 2.1's form (partition, top, merged)
     - 865, 3,373, 7,032
     - 865, 3,252, 6,870
   * - glitch, nets over a bar, windowed (partition, top, merged)
     - 145, 230, 744
     - 145, 192, 744
   * - glitch, worst windowed peak, 20% and 30% bars, merged plane
     - 51.4%, 54.0%
     - 52.3%, 52.9%
   * - group margins, least setup and hold over groups, copies and levels
     - 20.4 ps setup (outbound, partition), 13.3 ps hold (inbound,
       partition), no known miss
     - the same
   * - flat timing, least setup and hold over the groups and copies
     - +91.8, +45.6 ps
     - +87.5, +53.6 ps
   * - workload power of the plane, TT
     - 171.5 mW
     - 171.6 mW
   * - static IR drop, sum of both levels, VDD and VSS
     - 1.87%, 2.32%
     - the same
   * - cells after synthesis, partition and top
     - 10,782 and 26,414
     - 10,782 and 26,443
   * - placed cells, partition and top
     - 16,897 and 42,234
     - 16,897 and 43,369 (top at most 50,086)
   * - ``REVISION``
     - 0x00000202
     - 0x00000203

The top's synthesis gains 29 cells with the OR in each of the 64
crosspoints' credit checks, and every stage of the top's layout then differs
from release 2.2's. Before its repair the routed top had -108.8 ps of setup
(the layout tool's timing). The routed repair's last hold pass, at 3 ps of
margin, inserted 2,149 hold buffers. The worst path at sign-off, from
``in_hdr[103]`` into table 6's address, carries five hold buffers, and the
worst hold, +5.1 ps, is on a path of the same kind (``in_sop[7]`` into table
7). No attempt was made at this release to win back the table address aim or
the windowed figures, since the release lays the design out once.

Known misses
------------

``flow/known_misses.tsv`` lists 479 endpoints of the windowed bound (6 in the
partition, 182 at the top, 291 flat, both modes) and 1,081 nets of the
windowed glitch check (145, 192 and 744), each with its figure, written by
``make known-miss-entries`` from the working build's lists. The partition's
entries are those of release 2.2. Every check printed the entries it used and
passed with no miss outside them. The group margins need no entry.

Not checked
-----------

The flat top's new misses were not traced endpoint by endpoint. The damaged
header bench is not part of ``make signoff`` (it runs in CI). CI ran on a fresh
clone of ae60f65 with an empty home folder (11 min 30 s).
