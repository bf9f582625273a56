Release 1.3
===========

The release run is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone
of 7170ce5, with an empty build folder outside the checkout and 4 threads,
followed by ``make handoff`` in the same clone. The run built both levels from
the release 1.3 RTL to GDS with the released scripts, spare cells and the
top's repair stage included, and signed them off with the release bars. Every
step passed. The lock check compared the testbench, model, case generator,
cases and limits with their locked copies, and the record check compared both
levels with ``runs/signoff.csv``, whose figures were recorded from the
sign-off of the same layouts in the working tree. Every figure was equal.

.. list-table:: Steps, wall time and verdict
   :header-rows: 1

   * - step
     - verdict
     - wall time
   * - partition layout, GDS and views
     - pass
     - 41 s
   * - sign-off of ``xbar_part``, release bars
     - SIGNOFF PASS
     - 869 s
   * - top layout with its repair stage, GDS and bump feed points
     - pass
     - 105 s
   * - sign-off of ``xbar_plane``, release bars
     - SIGNOFF PASS
     - 2,089 s
   * - flat timing, scan shift, floorplan, SLVT and IR checks
     - PASS
     - 473 s
   * - ``make signoff`` in all
     - pass
     - 59 min 37 s
   * - ``make handoff``
     - pass, MANIFEST at 7170ce5
     - 1 min 21 s

Verdicts
--------

::

    SIGNOFF PASS xbar_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xbar_plane: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    setup/func/SS 0.025334 ns (at least 0), in_hdr[88] to g_input[5].u_table.u_sram.u_mem/addr_in[6]
    hold/func/FF 0.009085 ns (at least 0), reg_addr[4] to u_reg_port.hold_addr[4]$_DFFE_PP_/D
    flat timing: PASS
    scan shift xbar_part: PASS, 4 of 4 chains pass
    scan shift xbar_plane: PASS, 5 of 5 chains pass
    floorplan check (part) of build/part/5_place.def: PASS, 0 of 29 items missed
    floorplan check (plane) of build/plane/final/xbar_plane.def: PASS, 0 of 25 items missed
    slvt check: PASS
    PASS ir/VDD: 0.428% in the partition and 1.140% at the top, 1.568% together (at most 3%)
    PASS ir/VSS: 0.445% in the partition and 1.612% at the top, 2.057% together (at most 3%)
    hand-off timing: PASS

Each level's check list, with the notes that sign-off gave, is in
``runs/release-1.3.txt``.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - top, worst setup at SS
     - +3.6 ps, ``in_hdr[56]`` to table 3's ``addr_in[6]``
     - +25.3 ps, ``in_hdr[88]`` to table 5's ``addr_in[6]``
   * - top, worst hold at FF
     - +10.1 ps
     - +9.1 ps, ``reg_addr[4]`` to the register port's hold register
   * - partition, worst setup at SS and hold at FF
     - +39.1 ps, +12.3 ps
     - +47.6 ps, +13.0 ps
   * - flat timing, least over groups and copies
     - setup +110.2 ps, hold +37.0 ps
     - setup +96.6 ps (``u_part0`` outbound), hold +54.3 ps (``u_part1``
       inbound)
   * - workload power of the plane, TT
     - 156.7 mW
     - 156.5 mW
   * - static IR drop, top VDD and VSS
     - 1.14%, 1.61%
     - 1.14%, 1.61%
   * - static IR drop, partition VDD and VSS
     - 0.37%, 0.37%
     - 0.43%, 0.45%
   * - partition cells, synthesized and placed
     - 10,294 and 16,607
     - 10,294 and 17,084
   * - top cells, synthesized and placed
     - 25,043 (the patched RTL) and 36,677
     - 26,151 and 37,432
   * - spare cells, partition and top
     - none
     - 260 in 20 clusters, 351 in 27 clusters
   * - standard cell area, partition and top
     - 2,758.8 and 5,018.4 um2
     - 2,821.6 and 5,068.4 um2
   * - die of the top
     - 81,412 um2
     - 81,412 um2
   * - bench: egress, unicast ingress, latency
     - 542.95 Gb/s, 542.95 Gb/s, 8 cycles
     - 542.95 Gb/s, 542.95 Gb/s, 8 cycles
   * - latency run from 40 random start states
     - 35 pass
     - 40 pass

Flat timing passed at every group of every copy in both modes at SS and FF
on the released partition constraint set, so no rebudget was needed and the
budgets of release 1.2 stand. The pins of both levels, the outlines and the
partition's abstract pins are the same as at release 1.2.

Not checked
-----------

The mutant survivors are those of release 1.2 (three in the top's draw, two in
the partition's), in logic that release 1.3 does not change. DRC ran on 168 of 840
of the top's windows and 36 of the partition's 140, as sign-off draws them, and
the SRAMs are taken as their LEF pins in DRC and LVS. Every figure through an
SRAM rests on its typical-only view. The ECO stage was not run.
