Release 1.1
===========

The release run is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone
of 264e3fa, with an empty build folder outside the checkout and 4 threads,
followed by ``make handoff`` in the same clone. Every step passed, and both
levels passed sign-off with the release bars. The lock check compared the
testbench, model, case generator, cases and limits with their locked copies.
The record check compared both levels with ``runs/signoff.csv``, whose top
figures were renewed from the sign-off of the same layout (run record 'Top
strip replanned'), and every figure was equal. The top's final DEF equals,
byte for byte, the one that that sign-off read.

.. list-table:: Steps, wall time and verdict
   :header-rows: 1

   * - step
     - verdict
     - wall time
   * - partition layout, GDS and views
     - pass
     - 55 s
   * - sign-off of ``xbar_part``, release bars
     - SIGNOFF PASS
     - 862 s
   * - top layout, GDS and bump feed points
     - pass
     - 100 s
   * - sign-off of ``xbar_plane``, release bars
     - SIGNOFF PASS
     - 2,050 s
   * - flat timing of both levels
     - PASS
     - 429 s
   * - scan shift of both levels
     - PASS, 4 and 5 chains
     - 8 s
   * - floorplan checks, chains stitched
     - PASS, 27 and 23 items
     - 7 s
   * - SLVT and IR checks
     - PASS
     - 1 s
   * - ``make signoff`` in all
     - pass
     - 58 min 32 s
   * - ``make handoff``
     - pass, MANIFEST at 264e3fa
     - 1 min 31 s

The whole run took 58 min 32 s against 49 min 11 s at release 1.0. CI ran on
another clone of the same commit during the partition's sign-off, which took
862 s against 623 s. The top's sign-off took 2,050 s against 1,814 s, with
no other run beside it for most of that time, and its cause was not looked
into.

Verdicts
--------

::

    SIGNOFF PASS xbar_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xbar_plane: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    die_area_um2: 81411 (at most 85000)
    flat timing: PASS
    scan shift xbar_part: PASS, 4 of 4 chains pass
    scan shift xbar_plane: PASS, 5 of 5 chains pass
    floorplan check (part) of build/part/5_place.def: PASS, 0 of 27 items missed
    floorplan check (plane) of build/plane/4_place.def: PASS, 0 of 23 items missed
    slvt check: PASS
    ir check: PASS
    hand-off timing: PASS

Each level's check list, with the notes that sign-off gave, is in
``runs/release-1.1.txt``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``xbar_part``
     - ``xbar_plane``, release 1.1
     - ``xbar_plane``, release 1.0
   * - die
     - 132.192 x 93.96 um (12,420.8 um2)
     - 551.232 x 147.69 um (81,411.5 um2)
     - 551.232 x 172.53 um (95,104.1 um2)
   * - setup slack, SS, ``func``
     - +39.1 ps
     - +5.2 ps
     - +38.0 ps
   * - hold slack, FF
     - +12.3 ps
     - +10.0 ps
     - +9.7 ps
   * - setup slack, SS, ``shift``
     - +5.61 ns
     - +5.42 ns
     - +5.36 ns
   * - static IR drop, VDD and VSS
     - 0.368%, 0.374%
     - 1.140%, 1.612%
     - 1.239%, 1.360%
   * - workload power
     - 31.0 mW
     - 156.6 mW, partitions included
     - 159.3 mW
   * - cells, synthesized and placed
     - 10,294 and 16,607
     - 24,925 and 36,013
     - 24,925 and 50,086
   * - standard cell area
     - 2,758.8 um2
     - 4,960.7 um2
     - 6,317.2 um2
   * - unicast ingress, egress, latency
     - 542.95 Gb/s, 542.95 Gb/s, 8 cycles
     - the same bench
     - the same bench
   * - mutants caught, all and control
     - 30 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - lines and branches covered
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%

The partition is the release 1.0 partition, rebuilt from the same RTL and
settings, and its figures are those of release 1.0. Flat timing of both
levels passed on every group of every copy in both modes at SS and FF with
the released constraint set. The least setup slack is 111.0 ps (outbound of
``u_part2`` at SS) and the least hold slack 35.2 ps (scan input of
``u_part0`` at FF), against 60.9 ps and 52.1 ps at release 1.0.

Hand-off set
------------

The hand-off set was timed on its own in OpenSTA, from the written SDC of the
``func`` mode, the final netlist and its SPEF, and the Liberty views, one
corner at a time (``build/handoff/timing.txt``):

.. list-table::
   :header-rows: 1

   * - level
     - check
     - hand-off set
     - sign-off
   * - ``xbar_part``
     - setup, SS
     - +34.2 ps
     - +39.1 ps
   * - ``xbar_part``
     - hold, FF
     - +12.7 ps
     - +12.3 ps
   * - ``xbar_plane``
     - setup, SS
     - +7.8 ps
     - +5.2 ps
   * - ``xbar_plane``
     - hold, FF
     - +10.7 ps
     - +10.0 ps

The worst paths of the hand-off set are the same as sign-off's at both
levels.

What stays open
---------------

* The top's least setup margin is +5.2 ps at SS, on ``in_hdr`` into the
  address of the group table of input 3, which now crosses about 150 um of
  wire and keeps six hold buffers. It rests on the table's typical-only view.
* The three mutant survivors of the top's draw and the two of the partition's
  draw are those of release 1.0 (run record 'Release 1.0'). The testbench
  sees none of them at the pins.
* Paths through the SRAMs, their power and the IR drop rest on typical-only
  views and the specification's power per macro, so they are estimates.
* The SRAMs have no drawn layout in the kit. DRC and LVS take them as their
  LEF pins, and the kit has no LVS deck, so LVS traced the metal to the
  cells' pins without extracting devices.
* The DRC deck ran on a sample of windows (36 of 140 in the partition, 168
  of 840 in the top); 183,900 markers in 15 rules that stock blocks also break
  were not judged at the top.
* The top's flow no longer cures coupling noise on nets into and over the
  partitions. Neither the specification nor sign-off sets a noise limit, and
  none was checked.
