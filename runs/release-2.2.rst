Release 2.2
===========

The release run is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone
of b3c8981, with an empty build folder outside the checkout, the locked files
beside the clone and 4 threads, followed by ``make handoff`` in the same
clone. The run rebuilt both levels from the release 2.2 RTL to GDS at
0.869 ns, signed off the partition and the top with the release bars, and ran
the project's own checks: flat timing with the budget check, the group
margins, scan shift, floorplan, SLVT and IR, the merged extraction, and both
forms of the crosstalk bound and the glitch check of each level and of the
merged plane, the windowed form held with its known misses. The lock check
compared the limits, testbench, model, SRAM models and cases with their locked
copies, and the record check compared both levels with ``runs/signoff.csv``,
which the working build's full sign-off had renewed (``--record``) on the
same layouts.

.. list-table:: Steps, wall time and verdict
   :header-rows: 1

   * - step
     - verdict
     - wall time
   * - partition from synthesis to layout, GDS and views
     - pass
     - 129 s
   * - sign-off of ``xbar_part``, release bars
     - SIGNOFF PASS, 29 checks, record 23 of 23
     - 1,247 s
   * - top from synthesis to its repair stage, GDS and bump feed points
     - pass
     - 157 s
   * - sign-off of ``xbar_plane``, release bars
     - SIGNOFF PASS, 30 checks, record 24 of 24
     - 2,560 s
   * - flat timing with the budget check, group margins, scan shift,
       floorplan, SLVT and IR checks, merged extraction, crosstalk bound and
       glitch check of both levels and the merged plane
     - PASS; flat timing and group margins with no known miss, the bound and the glitch check with their known misses
     - 3,419 s
   * - ``make signoff`` in all
     - pass
     - 125 min 12 s
   * - ``make handoff``
     - FAIL at b3c8981 (the hand-off SDC check refused a set_driving_cell with its library); pass at 801b0a8, which fixes that script alone, on the same build, MANIFEST at 801b0a8
     - 1 min 21 s
   * - ``signoff lock``
     - LOCK PASS
     -

The merged extraction passed at its first run. The layouts of both levels equal those of the working build's full sign-off byte for byte (the final DEFs compared), so its figures and the release run's are the same. Each level's check list, with the notes that sign-off gave, and
the heads of the bound's and the glitch check's reports are in
``runs/release-2.2.txt``.

Release 2.1 and release 2.2
---------------------------

Timing is setup at SS and hold at FF on sign-off's extraction. The bound is
given in release 2.1's form (coupling doubled late, none early, for every
neighbour) and in the windowed form, which is held from release 2.2. Release
2.1's windowed figures are from the first run of the windowed checks on its
layouts (run record 'Switching windows on release 2.1'), before the design
review's findings W1 to W3 were fixed, and release 2.2's are with the fixes.
The glitch figure is the worst peak in % of the supply and the number of nets
over their bar. Power is the workload at TT, and the IR drop is static on the
workload's power.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
   * - partition, setup and hold, nominal
     - +45.9, +12.6 ps
     - +20.4, +13.3 ps
   * - partition under the bound, release 2.1's form (setup SS, hold FF)
     - -10.0, -6.0 ps
     - -5.8, -6.6 ps
   * - partition under the bound, windowed
     - -2.0, +3.1 ps
     - +3.1, -4.0 ps (3 endpoints in each mode, known misses)
   * - top, setup and hold, nominal
     - +25.7, +7.4 ps
     - +27.1, +6.7 ps
   * - top's table address setup (aim +15 ps)
     - +25.7 ps
     - +27.1 ps
   * - top under the bound, release 2.1's form
     - -105.9, -47.7 ps
     - -79.9, -37.9 ps
   * - top under the bound, windowed
     - -76.2 (181 endpoints), -11.8 ps (25)
     - -50.8 (58), -21.0 ps (46), known misses
   * - flat, worst copy, setup under the bound in both forms
     - -174.3, -126.1 ps (``u_part3``)
     - -104.0, -54.4 ps (``u_part3``)
   * - flat, top's own paths, setup and hold at FF, windowed
     - -56.4, -18.3 ps
     - -67.3, -26.7 ps
   * - glitch, nets over a bar, release 2.1's form (partition, top, merged)
     - 859, 2,510, 6,290
     - 865, 3,373, 7,032
   * - glitch, nets over a bar, windowed (partition, top, merged)
     - 91, 394, 1,148
     - 145, 230, 744
   * - glitch, worst windowed peak, 20% and 30% bars, merged plane
     - 52.1%, 49.9%
     - 51.4%, 54.0%
   * - group margins, least setup and hold over groups, copies and levels
     - 3.5 ps setup (outbound at ``u_part2``, top), known miss
     - 20.4 ps setup (outbound, partition), 13.3 ps hold (inbound,
       partition), no known miss
   * - flat timing, least setup and hold over the groups and copies
     - +59.1, +43.6 ps
     - +91.8, +45.6 ps
   * - workload power of the plane, TT
     - 169.6 mW
     - 171.5 mW
   * - static IR drop, sum of both levels, VDD and VSS
     - 1.72%, 2.30%
     - 1.87%, 2.32%
   * - placed cells, partition and top
     - 16,701 and 38,854
     - 16,897 and 42,234 (top at most 50,086)

Release 2.2's partition keeps the layout tool's default noise cures, which the
windowed aim now steers; the partition's placed cells rose by 196. The top's
noise cures stay off. The top's 3,380 further placed cells come with its
windowed setup repair and the budgets at the copies' pins.

Known misses
------------

``flow/known_misses.tsv`` lists 647 endpoints of the windowed bound (6 in the
partition, 150 at the top, 491 flat, both modes) and 1,119 nets of the
windowed glitch check (145, 230 and 744), each with its figure, written by
``make known-miss-entries`` from the working build's lists. Every check
printed the entries it used and passed with no miss outside them. The group
margins need no entry. The entries were made after the attempts of run
record 'Windowed bound: layout attempts', which aimed at the bus, the table
ports and the partition's paths and not at each endpoint, and no attempt aimed
at the glitch nets one by one.
