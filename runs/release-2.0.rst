Release 2.0
===========

The release run is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone
of 686ba92, with an empty build folder outside the checkout, the locked files
beside the clone and 4 threads, followed by ``make handoff`` in the same
clone. The run rebuilt both levels from the release 2.0 RTL to GDS at
0.869 ns, signed off the partition and the top with the release bars, and ran
the project's own checks. Every step passed. The lock check compared the
limits, testbench, model, SRAM models and cases with their locked copies, and
the record check compared both levels with ``runs/signoff.csv``, which the
working build's full sign-off had renewed (``--record``) on the same sources.

.. list-table:: Steps, wall time and verdict
   :header-rows: 1

   * - step
     - verdict
     - wall time
   * - partition from synthesis to layout, GDS and views
     - pass
     - 54 s
   * - sign-off of ``xbar_part``, release bars
     - SIGNOFF PASS
     - 911 s
   * - top from synthesis to its repair stage, GDS and bump feed points
     - pass
     - 91 s
   * - sign-off of ``xbar_plane``, release bars
     - SIGNOFF PASS
     - 2,102 s
   * - flat timing with the budget check, scan shift, floorplan, SLVT and IR
       checks
     - PASS
     - 451 s
   * - ``make signoff`` in all
     - pass
     - 60 min 9 s
   * - ``make handoff``
     - pass, MANIFEST at 686ba92
     - 1 min 34 s

Verdicts
--------

The last lines of both sign-off runs and of the project's checks, with the
worst setup and hold items of the top from its report:

::

    SIGNOFF PASS xbar_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS xbar_plane: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    setup/func/SS 0.020331 ns (at least 0), in_sop[4] to g_input[4].u_table.u_sram.u_mem/we_in
    hold/func/FF 0.010303 ns (at least 0), in_hdr[7] to g_input[0].u_table.u_sram.u_mem/addr_in[5]
    record 23 of 23 items passed (partition), 24 of 24 (top)
    flat timing: PASS (with the top's side of every budget at every copy)
    scan shift xbar_part: PASS, 4 of 4 chains pass
    scan shift xbar_plane: PASS, 5 of 5 chains pass
    PASS spares: 27 of 27 clusters complete (top), 20 of 20 (partition)
    floorplan check (plane) of build/plane/final/xbar_plane.def: PASS, 0 of 25 items missed
    slvt check: PASS
    PASS ir/VDD: 0.409% in the partition and 1.230% at the top, 1.639% together (at most 3%)
    PASS ir/VSS: 0.411% in the partition and 1.739% at the top, 2.150% together (at most 3%)
    hand-off timing: PASS
    LOCK PASS (signoff lock in the clone)

Each level's check list, with the notes that sign-off gave, is in
``runs/release-2.0.txt``.

Release 1.5 and release 2.0
---------------------------

Timing is setup at SS and hold at FF on extracted wires, power is the
workload run at TT, and the IR drop is static on the workload's power.
Release 1.5's figures are from its release run on 00f28f6 at 0.943 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (0.943 ns)
     - release 2.0 (0.869 ns)
   * - partition, worst setup
     - +47.6 ps, ``ib_valid[6]`` to the inbound data clock gate
     - +48.7 ps, a column's outstanding count to its read header
   * - partition, worst hold
     - +13.0 ps
     - +12.5 ps
   * - partition, workload power
     - 31.0 mW (26.1 mW in the SRAMs)
     - 33.4 mW (28.2 mW in the SRAMs)
   * - partition, IR drop on VDD and VSS
     - 0.43%, 0.45%
     - 0.41%, 0.41%
   * - top, worst setup
     - +25.0 ps, ``in_valid[1]`` to table 1's wait counter
     - +20.3 ps, ``in_sop[4]`` to table 4's write enable
   * - top, least setup into a table address (aim +15 ps)
     - +30.3 ps
     - +21.7 ps (table 7)
   * - top, worst hold
     - +10.1 ps
     - +10.3 ps
   * - top's own workload power (the plane less four partitions)
     - 32.5 mW
     - 35.4 mW
   * - top, IR drop on VDD and VSS
     - 1.14%, 1.61%
     - 1.23%, 1.74%
   * - plane, workload power
     - 156.4 mW
     - 169.0 mW (estimate about 170 mW)
   * - both levels, IR drop on VDD and VSS
     - 1.57%, 2.06%
     - 1.64%, 2.15%
   * - flat timing, least setup and hold
     - +98.8 ps, +50.4 ps
     - +63.8 ps (outbound of ``u_part2``), +51.0 ps (outbound of ``u_part3``
       at FF)
   * - cells, synthesized and placed
     - partition 10,294 and 17,084, top 26,065 and 37,191
     - partition 10,335 and 17,718, top 26,436 and 38,305
   * - bench: egress, unicast ingress, single flow, latency
     - 542.95 Gb/s, 542.95 Gb/s, 1.000, 8 cycles
     - 589.18 Gb/s, 589.18 Gb/s, 1.000, 8 cycles
   * - coverage and mutants, partition and top
     - 100% of lines and branches; 30 of 30 and 18 of 20, 28 of 30 and 19
       of 20
     - the same

The power rose by 8.1%, close to the 8.5% of the clock, since the SRAMs'
power per macro is scaled with it and they draw most of the plane's power:
112.8 mW in the partitions' SRAMs (4 x 28.2 mW) and 18.5 mW in the group
tables (the top's macro power of 152.1 mW less the four partitions' 133.7 mW),
131.3 mW or 78% of 169.0 mW. An earlier version of this record gave 90%, which
these figures do not support. The working build's full sign-off, which
renewed the run table before the release run, gave the same figures, and its
flat timing table and budget margins equal the release run's. Each
group's worst path that moved by more than 2 ps beyond the 74 ps of the period
is traced to its cause in run record 'Worst paths against release 1.5'. The
largest moves come from the routed repair's removal of hold buffers on the
top's input paths, the new inbound and outbound budgets of the partition, and
synthesis at the new clock.

Partition IR drop
-----------------

The partition's drop fell from 0.43% and 0.45% to 0.41% on both rails while
its power rose from 31.0 to 33.4 mW. The node voltages of both release runs
(sign-off's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of the
partition) were compared. The worst node at both releases is the rail pin of
a BUFx12f clock leaf buffer that drives one SRAM's clock, in the rows between
and above the SRAM rows, and its drop is set mostly by that buffer and its
neighbour on the same rail span. The mean of the 100 worst nodes rose with the
power, from 2.15 to 2.24 mV on VDD and from 2.29 to 2.39 mV on VSS.

.. list-table::
   :header-rows: 1

   * - rail
     - release 1.5, worst node
     - release 2.0, worst node
   * - VDD
     - 2.99 mV, two leaf buffers at (110.106, 90.45)
     - 2.86 mV, leaf buffer at (88.182, 62.37)
   * - VSS
     - 3.12 mV, leaf buffer at (77.058, 62.10)
     - 2.88 mV, two leaf buffers at (110.106, 90.18)

At release 1.5 two leaf buffers of 19.6 uW each shared the VDD rail span at
(110.106, 90.45). At release 2.0 the clock tree was built again from the new
netlist, and the buffers at that x stand on other rows, so the same spot drops
1.72 mV on VDD. The fall of the worst node is therefore a matter of where the
tree builder put two leaf buffers, not of the grid or the power, and the next
placement can raise it again by about 0.1 mV (0.02% of the supply).

Pins, outline and macros
------------------------

The pins of both levels (the ``PINS`` sections of the DEFs), their die
areas, the places of the four partitions and of the 72 SRAMs are those of the
release 1.5 layouts. The power grid scripts and settings are unchanged. The
partition's layout is new, since it was synthesized at 0.869 ns against new
budgets, and the top is placed and routed again on its views.

Not checked
-----------

Five mutants survive, the same as at release 1.5 (run record 'Bench: the five
surviving mutants'); 12, 96 and 109 are proved by ``make survivor-proofs``,
which runs outside CI. DRC ran on the windows that sign-off draws (168 of the top's 840 and 36 of
the partition's 140), and the SRAMs are taken as their LEF pins in DRC and
LVS. Every figure through an SRAM
rests on its typical-only view. ``REVISION`` was changed in the RTL before the
plan of the grade was written, as the only RTL change of the release; no RTL
was changed for timing. The ECO stages were not run at release 2.0.
