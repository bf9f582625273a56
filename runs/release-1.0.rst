Release 1.0
===========

The release run is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone
of 7a4d322, with an empty build folder outside the checkout and 4 threads,
followed by ``make handoff`` and ``make pictures`` in the same clone. Every
step passed, and both levels passed sign-off with the release bars, in which
an open item fails. The record check compared both levels with the figures
that run B of the clean-checkout sign-off recorded (run record
'Clean-checkout sign-off'), and every figure was equal except the simulator's
own run time.

.. list-table:: Steps, wall time and verdict
   :header-rows: 1

   * - step
     - verdict
     - wall time
   * - partition layout, GDS and views
     - pass
     - 34 s
   * - sign-off of ``xbar_part``, release bars
     - SIGNOFF PASS
     - 623 s
   * - top layout, GDS and bump feed points
     - pass
     - 95 s
   * - sign-off of ``xbar_plane``, release bars
     - SIGNOFF PASS
     - 1,814 s
   * - flat timing of both levels
     - PASS
     - 374 s
   * - scan shift of both levels
     - PASS, 4 and 5 chains
     - 6 s
   * - floorplan checks, chains stitched
     - PASS, 27 and 23 items
     - 4 s
   * - SLVT and IR checks
     - PASS
     - 1 s
   * - ``make signoff`` in all
     - pass
     - 49 min 11 s
   * - ``make handoff``
     - pass, MANIFEST at 7a4d322
     - 1 min 21 s

Verdicts
--------

::

    SIGNOFF PASS xbar_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xbar_plane: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat timing: PASS
    scan shift xbar_part: PASS, 4 of 4 chains pass
    scan shift xbar_plane: PASS, 5 of 5 chains pass
    floorplan check (part) of build/part/5_place.def: PASS, 0 of 27 items missed
    floorplan check (plane) of build/plane/4_place.def: PASS, 0 of 23 items missed
    slvt check: PASS
    ir check: PASS
    hand-off timing: PASS

Each level's check list, with the notes that sign-off gave and a selection of
items, is in ``runs/release-1.0.txt``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``xbar_part``
     - ``xbar_plane``
   * - setup slack, SS, ``func``
     - +39.1 ps
     - +38.0 ps
   * - hold slack, FF
     - +12.3 ps
     - +9.7 ps
   * - setup slack, SS, ``shift``
     - +5.61 ns
     - +5.36 ns
   * - static IR drop, VDD and VSS
     - 0.368%, 0.374%
     - 1.239%, 1.360%
   * - workload power
     - 31.0 mW
     - 159.3 mW, partitions included
   * - cells, synthesized and placed
     - 10,294 and 16,607
     - 24,925 and 50,086
   * - die
     - 132.192 x 93.96 um (12,420.8 um2)
     - 551.232 x 172.53 um
   * - unicast ingress, egress, latency
     - 542.95 Gb/s, 542.95 Gb/s, 8 cycles
     - the same bench
   * - mutants caught, all and control
     - 30 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - lines and branches covered
     - 100%, 100%
     - 100%, 100%

Flat timing of both levels passed on every group of every copy in both modes
at SS and FF. The least setup slack is 60.9 ps (slot return of ``u_part0`` at
SS) and the least hold slack 52.1 ps (scan input of ``u_part0`` at FF).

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
     - +36.2 ps
     - +38.0 ps
   * - ``xbar_plane``
     - hold, FF
     - +9.9 ps
     - +9.7 ps

The worst paths are the same as sign-off's, except the top's setup path,
which starts at ``in_sop[2]`` instead of ``in_hdr[38]`` into the same group
table. The written SDC names one reference pin for the port budgets over
the three corners, and the partition's pin lies 4.5 ps later at SS than the
one sign-off picks with SS alone, which gives most of the partition's 4.8 ps.
The rest is sign-off's own extraction.

What stays open
---------------

* Three mutants survive in the top's draw: an inverted clock on the gate of
  one descriptor entry, an inverted reset term on an inbound data clock gate,
  and ``free_any`` of one crosspoint stuck at 1 (run record 'Bench: coverage
  and mutants'). The partition's own draw leaves two control mutants, each a
  clock-gate enable held at 1 (the output gate of column 1 through its reset
  term, and the inbound data gate of input 0). The testbench sees neither at
  the pins.
* Paths through the SRAMs, their power and the IR drop rest on typical-only
  views and the specification's power per macro, so they are estimates.
* The SRAMs have no drawn layout in the kit. DRC and LVS take them as their
  LEF pins, and the kit has no LVS deck, so LVS traced the metal to the
  cells' pins without extracting devices.
* The DRC deck ran on a sample of windows (36 of 140 in the partition, 202
  of 1,008 in the top); 221,628 markers in 15 rules that stock blocks also
  break were not judged at the top.
