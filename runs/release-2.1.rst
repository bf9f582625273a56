Release 2.1
===========

The release run is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone
of ffc1064, with an empty build folder outside the checkout, the locked files
beside the clone and 4 threads, followed by ``make handoff`` in the same
clone. The run rebuilt both levels from the release 2.1 RTL to GDS at
0.869 ns, signed off the partition and the top with the release bars, and ran
the project's own checks: flat timing with the budget check, the group
margins, scan shift, floorplan, SLVT and IR, the merged extraction, and the
crosstalk bound and glitch check of each level and of the merged plane. The
lock check compared the limits, testbench, model, SRAM models and cases with
their locked copies, and the record check compared both levels with
``runs/signoff.csv``, which the working build's full sign-off had renewed
(``--record``) on the same layouts.

.. list-table:: Steps, wall time and verdict
   :header-rows: 1

   * - step
     - verdict
     - wall time
   * - partition from synthesis to layout, GDS and views
     - pass
     - 62 s
   * - sign-off of ``xbar_part``, release bars
     - SIGNOFF PASS, 29 checks, record 23 of 23
     - 844 s
   * - top from synthesis to its repair stage, GDS and bump feed points
     - pass
     - 94 s
   * - sign-off of ``xbar_plane``, release bars
     - SIGNOFF PASS, 30 checks, record 24 of 24
     - 1,985 s
   * - flat timing with the budget check, group margins, scan shift,
       floorplan, SLVT and IR checks, merged extraction, crosstalk bound and
       glitch check of both levels and the merged plane
     - PASS, with the known misses
     - 1,671 s
   * - ``make signoff`` in all
     - pass
     - 77 min 36 s
   * - ``make handoff``
     - pass, MANIFEST at ffc1064
     - 1 min 19 s
   * - ``signoff lock``
     - LOCK PASS
     -

The merged extraction passed at its first run. The layouts of both levels
equal those of the working build's full sign-off byte for byte (the final
DEFs compared), so its figures and the release run's are the same. Each
level's check list, with the notes that sign-off gave, and the heads of the
bound's and the glitch check's reports are in ``runs/release-2.1.txt``.

Release 2.0 and release 2.1
---------------------------

Timing is setup at SS and hold at FF on sign-off's extraction, the bound is
the project's own (coupling doubled late, none early), the glitch figure is
the worst peak in % of the supply over the nets of each bar, power is the
workload at TT, and the IR drop is static on the workload's power. Release
2.0's bound and glitch figures are from their first run on its layouts (run
record 'Crosstalk bound on release 2.0', glitch model in its second form).

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - partition, setup and hold, nominal
     - +48.7, +12.5 ps
     - +45.9, +12.6 ps
   * - partition, setup at SS and hold at FF under the bound
     - -3.3, -7.8 ps
     - -10.0, -6.0 ps (known misses)
   * - top, setup and hold, nominal
     - +20.3, +10.3 ps
     - +25.7, +7.4 ps
   * - top, least setup into a table address (aim +15 ps)
     - +21.7 ps
     - +25.7 ps
   * - top, setup at SS and hold at FF under the bound
     - -101.5, -39.8 ps
     - -105.9, -47.7 ps (known misses)
   * - flat timing, least setup and hold over groups and copies
     - +63.8, +51.0 ps
     - +59.1, +43.6 ps
   * - flat, merged extraction, setup under the bound, worst copy and top
     - -165.5 (``u_part0``), -112.2 ps
     - -174.3 (``u_part3``), -111.4 ps (known misses)
   * - flat, merged extraction, hold at FF under the bound, copies and top
     - -8.9, -44.5 ps
     - -5.4, -57.9 ps (known misses)
   * - glitch, 20% bar: clock (partition, top, merged)
     - 15.8, 11.7, 17.9%
     - 8.6, 15.3, 20.2% (one merged trunk a known miss)
   * - glitch, 20% bar: clock gate enable
     - 43.8, 50.5, 51.4%
     - 38.3, 50.4, 52.4%
   * - glitch, 20% bar: scan enable, synchronizer first stage
     - 15.0, 43.9, 47.0%; top 16.1, merged 17.2%
     - 14.7, 39.1, 41.6%; top 13.9, merged 16.3%
   * - glitch, 30% bar: register, macro pin
     - 59.1, 60.5, 61.4%; 44.6, 52.8, 56.0%
     - 58.9, 57.5, 59.5%; 51.6, 45.5, 51.2%
   * - nets over a bar (partition, top, merged)
     - 866, 2,639, 6,387
     - 859, 2,510, 6,290 (known misses by class)
   * - inbound enable, setup margin to the top and the partition, worst copy
     - (in inbound) 74.4 and 50.5 ps at release 2.0's budget
     - 78.1 (``u_part0``) and 52.4 ps
   * - inbound, setup margin to the top and the partition, worst copy
     - 4.5 (``u_part3``) and 50.5 ps
     - 35.4 (``u_part3``) and 56.8 ps
   * - inbound groups, hold margin at FF, least of top, partition and flat
     - the top's earliest 36.6 ps against a budget of -2 ps, the partition's
       hold +12.5 ps overall
     - 19.2 and 14.4 ps in the partition, 21.7 ps at the top
   * - partition, workload power
     - 33.4 mW
     - 33.5 mW
   * - plane, workload power
     - 169.0 mW
     - 169.6 mW
   * - IR drop, partition and top, VDD and VSS
     - 0.41 and 0.41%, 1.23 and 1.74%
     - 0.49 and 0.56%, 1.23 and 1.74%
   * - IR drop, both levels, VDD and VSS (3% each)
     - 1.64%, 2.15%
     - 1.72%, 2.30%

The outbound group at ``u_part2`` leaves the top 3.5 ps, under the 15 ps
margin, and is the margin report's one known miss. Every other group leaves
both levels at least 15 ps of setup, and hold at FF stays at least +14.4 ps at
both levels and +43.6 ps flat.

The partition's IR drop rose from 0.41% to 0.49% and 0.56% with the same
grid. The worst node again sits on a clock leaf buffer's rail span between
the SRAM rows (see 'Partition IR drop' in run record 'Release 2.0'); its rise
with the new placement was not traced further.

Pins, outline and macros
------------------------

The ``PINS`` sections of both levels' DEFs, their die areas, and the places
of the four partitions, the 8 group tables and the 16 SRAMs of each partition
equal release 2.0's release run, line for line. The partition's
``SPECIALNETS`` section and the top's power wiring are identical too, so the
power grid did not change. Sign-off's frozen check is not applicable at
either level, because neither configuration freezes against an earlier
release.

What was not run or not met
---------------------------

* The crosstalk bound misses at both levels and flat, and the glitch check
  finds nets over their bars at every level. Each miss is in
  ``flow/known_misses.tsv`` with its figure and cause, and the checks pass
  only because of those entries (run record 'Crosstalk bound: layout
  attempts', design review findings S1, M1 and M3).
* The margin report misses outbound at ``u_part2`` (3.5 ps to the top), a
  known miss after two settings of the budgets, not three attempts.
* The budgets were set twice from flat timing, once from release 2.0's
  layouts and once from the first release 2.1 pair, where the plan allowed
  one setting.
* The layout tool's own noise repair was not turned back on at the top, and
  no spacing or repeaters were added to the inbound bus.
