Release 2.5
===========

The release run is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone
of 3896898, with an empty build folder outside the checkout, the locked
files beside the clone and 4 threads, followed by ``make handoff`` and
``signoff lock`` in the same clone. The run started with the four-state
resets run and the latereset run on the RTL, rebuilt the partition and the
top's layout from release 2.2's RTL (taken from b3c8981) to its repair on the
routed layout, applied the metal-only ECO of release 2.4, built the netlist
of the RTL that sign-off compares the top with, signed off the partition and
the top with the release bars, and ran the project's own checks, as in the
run of release 2.4 (run record 'Release 2.4'). The lock check compared the
limits, testbench, model, SRAM models and cases with their locked copies, and
the record check compared both levels with ``runs/signoff.csv`` as committed
for release 2.4, which this release does not renew.

CI (``.ci/run``) ran on a fresh clone of 3896898 with an empty home folder,
beside the release run, and passed in 1,326 s. A first release run and CI, on
c16a996, were stopped: there both design descriptions named latereset as a
thirteenth run, and sign-off's design check failed both levels (``bench/runs:
13 runs (at most 12)``). 3896898 runs latereset beside sign-off instead.

.. list-table:: Steps, wall time and verdict
   :header-rows: 1

   * - step
     - verdict
     - wall time
   * - four-state resets run, latereset run
     - pass
     - 13 s
   * - partition from synthesis to layout, GDS and views
     - pass
     - 152 s
   * - sign-off of ``xbar_part``, release bars
     - SIGNOFF PASS, 29 checks, record 23 of 23
     - 1,611 s
   * - top from release 2.2's RTL to its repair stage, the ECO, the netlist
       of the RTL, GDS and bump feed points
     - pass
     - 247 s
   * - sign-off of ``xbar_plane``, release bars
     - SIGNOFF PASS, 31 checks (frozen and goals among them: no cell added,
       removed, moved or resized, 939 nets rerouted), record 24 of 24
     - 3,704 s
   * - flat timing with the budget check, group margins, scan shift,
       floorplan, SLVT, IR and table address checks, merged extraction,
       crosstalk bound and glitch check of both levels and the merged plane
     - PASS; flat timing, group margins and the table address aim (+26.9 ps)
       with no known miss, the bound and the glitch check with their known
       misses
     - 5,394 s
   * - ``make signoff`` in all
     - pass
     - 185 min 21 s
   * - ``make handoff``
     - pass, MANIFEST at 3896898
     - 2 min 13 s
   * - ``signoff lock``
     - LOCK PASS
     -

The steps took longer than in release 2.4's run (1,611 s against 809 s for the
partition's sign-off), which ran alone; this one shared the machine with CI
for its first 22 minutes and with the rebuild of release 2.4's layouts below.

Layouts against release 2.4
---------------------------

Release 2.4's layouts were rebuilt from a fresh clone of 75c295e on the same
machine (``make macro-views part-final part-gds part-views``, then ``make
plane-synth plane-final plane-gds``, 4 threads, 150 s and 251 s), and their
files compared with the release run's by SHA-256:

.. list-table::
   :header-rows: 1

   * - file
     - result
   * - ``build/part/final/xbar_part.def``
     - equal (cd569932...)
   * - ``build/part/final/xbar_part.gds``
     - equal (0deb4a44...)
   * - ``build/plane/final/xbar_plane.def``
     - equal (e15d2bbc...)
   * - ``build/plane/1_synth/xbar_plane.v``, the netlist of the RTL
     - equal (25a3f075...)
   * - ``build/plane/final/xbar_plane.gds``
     - differs in 840 bytes, all in the creation and access dates of its
       BGNLIB and 209 BGNSTR records; with those dates blanked, all
       11,792,005 records are equal

The dates are those that the GDS merge of the top writes; the partition's GDS
comes out with equal dates. Since the layouts are equal, release 2.4's
figures stand for release 2.5.

Figures
-------

From the release run's reports, at SS for setup and FF for hold on sign-off's
extraction. Each equals release 2.4's (run record 'Release 2.4'); sign-off's
record check found every recorded figure of both levels equal to
``runs/signoff.csv`` apart from its rounding.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.5
   * - partition, setup and hold
     - +20.4, +13.3 ps
   * - top, setup and hold
     - +26.9, +6.4 ps
   * - top's table address setup (aim +15 ps)
     - +26.9 ps (``in_hdr[100]`` into table 6)
   * - top against its repaired layout (frozen check and goals)
     - no cell added, removed, moved or resized; 939 nets rerouted (at most
       990)
   * - top under the bound, windowed
     - -52.9 (62 endpoints), -19.4 ps at FF (35)
   * - flat, worst copy and top's own paths, setup under the bound, windowed
     - -54.6 ps (``u_part3``), -65.3 ps
   * - glitch, nets over a bar, windowed (partition, top, merged)
     - 145, 228, 745
   * - glitch, worst windowed peak, 20% and 30% bars, merged plane
     - 51.35%, 54.07%
   * - workload power of the plane, TT
     - 171.5 mW
   * - cells after synthesis, partition and top
     - 10,782 and 26,443
   * - sign-off's mutant draws, all and control logic
     - top 28 of 30 and 19 of 20, partition 30 of 30 and 18 of 20, the same
       five survivors (7, 12 and 100; 96 and 109)
   * - lines and branches covered
     - 100% at both levels
   * - ``REVISION``
     - 0x00000203

Each level's check list, with the notes that sign-off gave, and the heads of
the bound's and the glitch check's reports are in ``runs/release-2.5.txt``,
written by ``scripts/release_excerpts.sh`` from the run's build folder and
printed output.

Not checked
-----------

Sign-off's bench, gate-level and mutant checks do not run latereset, which
runs on the RTL alone. The hand-off set was not compared with release 2.4's,
whose files are not kept; the layouts in it are those compared above. The
three files whose checksums both runs' excerpts show, the top's shift SDC and
its slow and typical Liberty, have the same checksums. The
known misses are release 2.4's, unchanged.
