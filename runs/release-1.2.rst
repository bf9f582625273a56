Release 1.2
===========

The release run is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone
of 851fee9, with an empty build folder outside the checkout and 4 threads,
followed by ``make handoff`` in the same clone. The run rebuilt the partition
and the routed top of release 1.1 from their released scripts, applied the ECO
of release 1.2 to that top, and signed off the partition and the top after the
ECO with the release bars. Every step passed. The lock check compared the
RTL, testbench, model, case generator, cases and limits with their locked
copies, and the record check compared both levels with ``runs/signoff.csv``,
whose figures of the top after the ECO were recorded from its sign-off in the
working tree (run record 'Release 1.2 ECO'). Every figure was equal.

.. list-table:: Steps, wall time and verdict
   :header-rows: 1

   * - step
     - verdict
     - wall time
   * - partition layout, GDS and views
     - pass
     - 49 s
   * - sign-off of ``xbar_part``, release bars
     - SIGNOFF PASS
     - 745 s
   * - top of release 1.1: layout, GDS and bump feed points
     - pass
     - 76 s
   * - ECO on that top: layout, GDS and equivalence with the patched RTL
     - pass
     - 47 s
   * - sign-off of ``xbar_plane_eco``, release bars
     - SIGNOFF PASS
     - 1,928 s
   * - flat timing, scan shift, floorplan, SLVT and IR checks
     - PASS
     - 412 s
   * - ``make signoff`` in all
     - pass
     - 54 min 17 s
   * - ``make handoff``
     - pass, MANIFEST at 851fee9
     - 1 min 22 s

Verdicts
--------

::

    SIGNOFF PASS xbar_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xbar_plane_eco: 31 passed; not applicable: antenna, rebuilt, faults
    frozen: placement: frozen.except allows 43 changes
    flat timing: PASS
    scan shift xbar_part: PASS, 4 of 4 chains pass
    scan shift xbar_plane: PASS, 5 of 5 chains pass
    floorplan check (part) of build/part/5_place.def: PASS, 0 of 27 items missed
    floorplan check (plane) of build/eco/final/xbar_plane.def: PASS, 0 of 23 items missed
    slvt check: PASS
    PASS ir/VDD: 0.368% in the partition and 1.140% at the top, 1.509% together (at most 3%)
    PASS ir/VSS: 0.374% in the partition and 1.612% at the top, 1.986% together (at most 3%)
    hand-off timing: PASS

Each level's check list, with the notes that sign-off gave, is in
``runs/release-1.2.txt``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - top, worst setup at SS
     - +5.2 ps
     - +3.6 ps
   * - top, worst hold at FF
     - +10.0 ps
     - +10.1 ps
   * - partition, setup and hold
     - +39.1 ps, +12.3 ps
     - +39.1 ps, +12.3 ps
   * - flat timing, least over groups and copies
     - setup +111.0 ps, hold +35.2 ps
     - setup +110.2 ps, hold +37.0 ps
   * - workload power of the plane, TT
     - 156.6 mW
     - 156.7 mW
   * - IR drop of the top, VDD and VSS
     - 1.14%, 1.61%
     - 1.14%, 1.61%
   * - top cells, synthesized and placed
     - 24,925 and 36,013
     - 25,043 and 36,677
   * - frozen: cells added, removed, moved, nets rerouted
     - not applicable
     - 707, 43, 0, 1,208
   * - die
     - 81,412 um2
     - 81,412 um2
   * - bench: egress, unicast ingress, latency
     - 542.95 Gb/s, 542.95 Gb/s, 8 cycles
     - 542.95 Gb/s, 542.95 Gb/s, 8 cycles

The top's three mutant survivors are those of release 1.1, all in partition
logic that the ECO does not touch. The partition's two are also unchanged.
DRC ran on 168 of the die's 840 windows, as sign-off draws them, and the SRAMs
are taken as their LEF pins in DRC and LVS, as at release 1.1.
