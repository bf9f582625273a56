Release 1.5
===========

The release run is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone
of 00f28f6, with an empty build folder outside the checkout, the locked files
beside the clone and 4 threads, followed by ``make handoff`` in the same
clone. The run rebuilt both levels from the release 1.5 RTL to GDS with the
released scripts and settings, signed off the partition and the top with the
release bars, and ran the project's own checks. Every step passed. The lock
check compared the limits with their locked copies, and the record check
compared both levels with ``runs/signoff.csv``.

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
     - 926 s
   * - top from synthesis to its repair stage, GDS and bump feed points
     - pass
     - 84 s
   * - sign-off of ``xbar_plane``, release bars
     - SIGNOFF PASS
     - 2,113 s
   * - flat timing, scan shift, floorplan, SLVT and IR checks
     - PASS
     - 467 s
   * - ``make signoff`` in all
     - pass
     - 60 min 39 s
   * - ``make handoff``
     - pass, MANIFEST at 00f28f6
     - 1 min 37 s

Verdicts
--------

::

    SIGNOFF PASS xbar_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xbar_plane: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    setup/func/SS 0.025038 ns (at least 0), in_valid[1] to g_input[1].u_table.wait_count[1]$_SDFF_PP0_/D
    hold/func/FF 0.010136 ns (at least 0), reg_wdata[1] to u_reg_port.hold_wdata[1]$_DFFE_PP_/D
    record 23 of 23 items passed (partition), 24 of 24 (top)
    flat timing: PASS
    scan shift xbar_part: PASS, 4 of 4 chains pass
    scan shift xbar_plane: PASS, 5 of 5 chains pass
    PASS spares: 27 of 27 clusters complete, 13 cells each, FIXED within 10 x 5 um and 15 um of their logic, inputs tied, outputs open
    floorplan check (plane) of build/plane/final/xbar_plane.def: PASS, 0 of 25 items missed
    slvt check: PASS
    PASS ir/VDD: 0.428% in the partition and 1.140% at the top, 1.568% together (at most 3%)
    PASS ir/VSS: 0.445% in the partition and 1.612% at the top, 2.057% together (at most 3%)
    hand-off timing: PASS

Each level's check list, with the notes that sign-off gave, is in
``runs/release-1.5.txt``.

Partition against release 1.4
-----------------------------

The partition's RTL, scripts and settings did not change, and its layout was
rebuilt file for file. The checksums below are those of the release 1.4
hand-off (MANIFEST at 0718205) and of the release 1.5 hand-off.

.. list-table::
   :header-rows: 1

   * - file
     - sha256, both releases
   * - ``xbar_part.def``
     - ``45728b2e1003152d6742b2373d0309976f6945bf80dc5541918f699b76696093``
   * - ``xbar_part.gds``
     - ``128b944ea6c3c73bbc3fd6b83750db4ad729af7252a72c1414eb45143753f2f3``
   * - ``xbar_part.lef``
     - ``c89be1933ea68453e00a028a50ce9f1c230f83bf6ee34ccba393517e5966f33f``
   * - ``xbar_part.spef``
     - ``5a9838b2f9f6e48f719e4d14b928790a51f804c0258575f2f7367955a4326ae2``
   * - ``xbar_part.v``
     - ``b1995bdfecd7a06af81c9c939e55966bd058f50f5b7fec250cc071a46a0b1470``
   * - ``xbar_part_fast.lib``
     - ``5661b57f2d41268f1abfa02ed7eebcd5a1df624973f50c2005953f1bfff3acdd``
   * - ``xbar_part_slow.lib``
     - ``4c55a843517c59a61a89161529b0b621e29be5e7fe6b7d38fb95f3317ab28ea1``
   * - ``xbar_part_typical.lib``
     - ``53346d1bd90837fca7599a682913d21aa6396aecc86a825f8d040445336b352a``

Top against release 1.4
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (top after the ECO)
     - release 1.5
   * - top, worst setup at SS
     - +25.28 ps, ``in_hdr[88]`` to table 5's address
     - +25.04 ps, ``in_valid[1]`` to table 1's ``wait_count[1]``
   * - top, least setup into a group table's address (aim +15 ps)
     - +25.3 ps, table 5
     - +30.3 ps, table 3 (from ``in_valid[3]``)
   * - top, worst hold at FF
     - +9.10 ps, ``reg_addr[4]`` to the register port's hold register
     - +10.14 ps, ``reg_wdata[1]`` to the register port's hold register
   * - partition, worst setup at SS and hold at FF
     - +47.6 ps, +13.0 ps
     - +47.6 ps, +13.0 ps (the same layout)
   * - flat timing, least over groups and copies
     - setup +96.6 ps (``u_part0`` outbound), hold +54.3 ps (``u_part1``
       inbound)
     - setup +98.8 ps (``u_part2`` outbound), hold +50.4 ps (``u_part0``
       scan input at FF)
   * - workload power of the plane, TT
     - 156.47 mW
     - 156.43 mW
   * - static IR drop, top VDD and VSS
     - 1.14%, 1.61%
     - 1.14%, 1.61%
   * - top cells, synthesized and placed
     - 26,136 (the patched RTL) and 37,432
     - 26,065 and 37,191
   * - top standard cell area, wire length
     - 5,068.4 um2, 691,359 um
     - 5,027.1 um2, 686,131 um
   * - spare cells of the top used
     - 5 of 351
     - none of 351, all 27 clusters complete
   * - bench: egress, unicast ingress, latency
     - 542.95 Gb/s, 542.95 Gb/s, 8 cycles
     - 542.95 Gb/s, 542.95 Gb/s, 8 cycles
   * - top bench, coverage and mutants
     - 100% of 432 lines and 186 branches, 28 of 30 and 19 of 20
     - 100% of 432 lines and 186 branches, 28 of 30 and 19 of 20

The top is placed and routed again, because its synthesized netlist changed:
``REVISION`` is now decoded by synthesis from the RTL, where release 1.4 had
five spare cells, and the netlist has 71 cells fewer than release 1.4's
patched one. The pins, their order and the outline are those of release 1.4
(the ``PINS`` sections of both DEFs are equal, as are the die areas).

The worst setup and hold paths of the top stay within 2 ps of release 1.4's.
Two worst paths of a group moved by more:

* The least setup into a table's address rose from +25.3 to +30.3 ps, and
  the path into table 1's wait counter fell from +150.2 to +25.0 ps, which
  makes it the top's worst path. In release 1.5 the hold repair put four
  buffers (``hold11268``, ``hold11269``, ``hold15861``, ``hold15862``, 146 ps
  at SS) on the shared part of ``in_valid[1]``'s cone, between the input
  buffer and the gate that feeds both the table's address and its wait
  counter. In release 1.4 that cone had none, and its path to the wait
  counter ran from ``in_sop[1]`` with 150.2 ps to spare. Which inputs of the
  eight tables take the hold buffers follows the placement, which changed
  with the netlist, so the table paths traded margin among themselves (from
  +25.3 to +38.1 ps at release 1.4, from +30.3 to +62.5 ps now, least per
  table).
* The least flat hold fell from +54.3 to +50.4 ps, on the scan input of
  ``u_part0`` at FF (+57.7 ps at release 1.4). The net into
  ``u_part0/scan_in[0]`` is now driven by one BUFx10 of the repair
  (``rebuffer7150``), where release 1.4 had two INVx3 in a row, so the path
  from the top's last scan flop is about 7 ps shorter. The partition's own
  hold is unchanged.

The table address aim of +15 ps holds with 15.3 ps to spare.

Stage slack of the top
----------------------

The stage slack table of the specification ('Timing budgets') takes its top
figures from this run. Sign-off reports each endpoint's worst path only, so the
stages behind the group tables were queried after the run on the top's
sign-off layout, with sign-off's SS libraries, SS extraction and
``constraints/xbar_plane.sdc`` in ``func`` mode, propagated clocks and
on-chip variation. The session's worst setup slack was +25.038 ps, equal to
sign-off's. Each line is ``report_checks -path_delay max -from`` the named
objects:

.. list-table::
   :header-rows: 1

   * - from
     - worst setup slack at SS
     - endpoint
   * - every input pin, to the tables' pins
     - +30.3 ps
     - table 3's address, from ``in_valid[3]``
   * - read data of the eight tables (256 pins)
     - +140.9 ps
     - ``carry_mask`` of input 2
   * - the lanes' beat registers (``port_data``, 512)
     - +85.2 ps
     - ``carry_mask`` of input 5, through the CRC
   * - the lanes' CRC registers (``crc_state``, 128)
     - +87.6 ps
     - ``drop_event[4]`` of input 6
   * - the lanes' CRC field registers (``port_crc``, 128)
     - +459.2 ps
     - ``carry_mask`` of input 5

At release 1.1 the table read had +103.4 ps and the CRC check +36.0 ps. The
top has been placed and routed again at releases 1.3 and 1.5 since then; the
cause of these two gains was not traced, since both stages keep more than
the 25 ps that the top's repair holds.

Not checked
-----------

Five mutants survive, the same as at release 1.4 (run record 'Bench: the
five surviving mutants'). DRC ran on the windows that sign-off draws (168 of
the top's 840 and 36 of the partition's 140), and the SRAMs are taken as their
LEF pins in DRC and LVS. Every figure through an SRAM rests on its
typical-only view. The working build's sign-off runs, made before the release run to renew the
run table, gave the same figures, and its flat timing table equals the
release run's. The ECO stages were not run at release 1.5, because no change
is planned.
