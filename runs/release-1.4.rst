Release 1.4
===========

The release run is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone
of 0718205, with an empty build folder outside the checkout and 4 threads,
followed by ``make handoff`` in the same clone. The run rebuilt both levels of
release 1.3 from the RTL to GDS with the released scripts, applied the
metal-only ECO that adds ``REVISION`` (run record 'Release 1.4 ECO'), proved
the top after the ECO equal to the patched RTL, and signed off the partition
and the top after the ECO with the release bars. Every step passed. The lock
check compared the RTL, testbench, model, case generator, cases and limits
with their locked copies, and the record check compared both levels with
``runs/signoff.csv``. Every figure was equal.

.. list-table:: Steps, wall time and verdict
   :header-rows: 1

   * - step
     - verdict
     - wall time
   * - partition layout, GDS and views, with the patched and released copies
       of the sources
     - pass
     - 50 s
   * - sign-off of ``xbar_part``, release bars
     - SIGNOFF PASS
     - 925 s
   * - release 1.3 top with its repair stage, GDS and bump feed points
     - pass
     - 107 s
   * - metal-only ECO, its GDS and its equivalence with the patched RTL
     - pass
     - 40 s
   * - sign-off of ``xbar_plane_eco``, release bars
     - SIGNOFF PASS
     - 2,102 s
   * - flat timing, scan shift, floorplan, SLVT and IR checks on the top after
       the ECO
     - PASS
     - 438 s
   * - ``make signoff`` in all
     - pass
     - 61 min 2 s
   * - ``make handoff``, with the views of the top after the ECO
     - pass, MANIFEST at 0718205
     - 1 min 32 s

Verdicts
--------

::

    SIGNOFF PASS xbar_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xbar_plane_eco: 31 passed; not applicable: antenna, rebuilt, faults
    frozen: ports, placement, base_layers, clock_tree, pins, pin_order, outline, 0 changes each
    goals: cells added, removed, moved and resized 0 (at most 0), nets_rerouted 14 (at most 28), die 81411 (at most 85000)
    setup/func/SS 0.02528 ns (at least 0), in_hdr[88] to g_input[5].u_table.u_sram.u_mem/addr_in[6]
    hold/func/FF 0.009101 ns (at least 0), reg_addr[4] to u_reg_port.hold_addr[4]$_DFFE_PP_/D
    flat timing: PASS
    scan shift xbar_part: PASS, 4 of 4 chains pass
    scan shift xbar_plane: PASS, 5 of 5 chains pass
    floorplan check (plane) of build/eco/final/xbar_plane.def: PASS, 0 of 25 items missed
    PASS spares: 27 of 27 clusters complete, 5 used as the ECO lists
    slvt check: PASS
    PASS ir/VDD: 0.428% in the partition and 1.140% at the top, 1.568% together (at most 3%)
    PASS ir/VSS: 0.445% in the partition and 1.612% at the top, 2.057% together (at most 3%)
    hand-off timing: PASS

Each level's check list, with the notes that sign-off gave, is in
``runs/release-1.4.txt``.

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - top, worst setup at SS
     - +25.33 ps, ``in_hdr[88]`` to table 5's ``addr_in[6]``
     - +25.28 ps, the same path
   * - top, worst hold at FF
     - +9.09 ps, ``reg_addr[4]`` to the register port's hold register
     - +9.10 ps, the same path
   * - partition, worst setup at SS and hold at FF
     - +47.6 ps, +13.0 ps
     - +47.6 ps, +13.0 ps (the same layout)
   * - flat timing, least over groups and copies
     - setup +96.6 ps, hold +54.3 ps
     - setup +96.6 ps (``u_part0`` outbound), hold +54.3 ps (``u_part1``
       inbound)
   * - workload power of the plane, TT
     - 156.47 mW
     - 156.47 mW
   * - static IR drop, top VDD and VSS
     - 1.14%, 1.61%
     - 1.14%, 1.61%
   * - top cells, synthesized and placed
     - 26,151 and 37,432
     - 26,136 (the patched RTL) and 37,432
   * - top wire length
     - 691,277 um
     - 691,359 um
   * - spare cells of the top used
     - none
     - 5 of 351, in the register core and register port clusters
   * - bench: egress, unicast ingress, latency
     - 542.95 Gb/s, 542.95 Gb/s, 8 cycles
     - 542.95 Gb/s, 542.95 Gb/s, 8 cycles
   * - top bench, coverage and mutants
     - 12 runs, 100% of lines and branches, 28 of 30 and 19 of 20
     - 12 runs with the ``REVISION`` checks, 100% of 432 lines and 186
       branches, 28 of 30 and 19 of 20

The setup and hold changes come from coupling of rerouted nets to two clock
nets ahead of the ports' reference pins, traced in run record 'Release 1.4
ECO'. In the patched testbench the resets run met 41 acknowledges on the
first register clock edges of a register reset during a ``REVISION`` read and
the readwait run 2, each with 0x00000104. The pins, outlines, partition and
its constraint set are those of release 1.3. The hand-off set is that of the
top after the ECO, and its own timing check passed.

The partition's figures equal those recorded at release 1.3. A first
clean-checkout run on 10fc629, before the bench check of the register reset
window, passed every step in 51 min 17 s, without the lock check, because that
clone had no locked files beside it. Its hand-off gave the same partition files,
checksum for checksum, as the release run.

Not checked
-----------

The mutant survivors are those of release 1.3 (three in the top's draw, two in
the partition's), in logic that the ECO does not change. DRC ran on 168 of the
top's 840 windows and 36 of the partition's 140, as sign-off draws them, and
the SRAMs are taken as their LEF pins in DRC and LVS. Every figure through an
SRAM rests on its typical-only view.
