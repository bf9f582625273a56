Timing at 0.869 ns
==================

Release 2.0 runs ``clk`` at 0.869 ns. Both levels were laid out from the
release 1.5 RTL (``REVISION`` aside), scripts and settings with the new period
in the constraints, and judged by sign-off's timing checks (``signoff run
--only timing``) on each routed layout. Every run used 4 threads. The plan is
in 'Specification', section 'The 1.15 GHz grade'.

Partition
---------

The partition was first laid out with release 1.5's budgets at the new
period. The flow's routed report read +11.9 ps of setup at SS, so the plan's
-26.4 ps on the inbound clock gates was partly taken back by the repair, which
put 18.0% of the cells into LVT against 8.0% at release 1.5. This layout only
gave the top its views, and was not signed off.

The budgets were then derived at 0.869 ns from the top floorplan
(``make plane-budgets``). The wire model gives the inbound group 663 ps, 43 ps
more than release 1.5's rebudgeted figure, because the model charges the
farthest instance 850 ps/mm over 432.6 um. Against it the partition missed
its inbound clock gates at sign-off::

    fail setup/func/SS: -0.083239 ns (at least 0), ib_valid[6] to gen_input[6].u_inbound.u_data_gate.u_icg/ENA; 17 of 9902 endpoints miss

The gate is clocked at 88 ps, 93 ps before the reference register of the
budget, and its setup time is 114 ps at SS. Flat timing of this partition
under the first top gave the inbound group +125.0 ps (``u_part3``), so the
strip has time to give. The one rebudget from flat timing
(``make plane-rebudget``) set the inbound budget to 518 ps, and the partition
laid out again signed off its timing with +48.7 ps of setup (the outstanding
count into a column's read header) and +12.5 ps of hold. The budgets and their
move per group are in run record 'Partition port budgets'.

Top
---

.. list-table::
   :header-rows: 1

   * - layout
     - flow setup before the routed repair, ps
     - flow setup after it, ps
     - sign-off setup at SS, ps
     - sign-off hold at FF, ps
   * - 1, partition at the derived budgets
     - +13.0
     - +25.3
     - +17.0 (``in_hdr[70]`` to table 4's address)
     - +10.6
   * - 2, partition rebudgeted
     - -3.0
     - +16.5
     - +10.5 (``in_hdr[116]`` to table 7's address)
     - +11.3
   * - 3, hold buffers taken off critical paths
     - +25.3
     - +21.5
     - +20.3 (``in_sop[4]`` to table 4's write enable)
     - +10.3

The first top, built on the released scripts, met 0.869 ns at sign-off,
because its repair stages worked the input paths to their margins again. The
second, with the rebudgeted partition's views, kept +10.5 ps, under the aim
of +15 ps on the table address paths. Its worst path runs through three hold
buffers of 161 ps at SS::

    input7630/Y (BUFx2_ASAP7_75t_R)        47.1   0.7750 v
    rebuffer9671/Y (BUFx3_ASAP7_75t_L)     52.4   0.8274 v
    hold14077/Y (BUFx4_ASAP7_75t_R)        77.6   0.9050 v
    hold20225/Y (BUFx4_ASAP7_75t_R)        41.6   0.9466 v
    hold20226/Y (BUFx4_ASAP7_75t_R)        40.6   0.9872 v
    _26716_/Y (AO32x2_ASAP7_75t_L)         67.4   1.0545 v
    g_input[7].u_table.u_sram.u_mem/addr_in[2]     1.0604   slack 0.0105

The same layout kept 23.5 to 38.0 ps of hold at FF on the worst address pin
of each table, more than one hold buffer gives there (about 20 ps). The hold
buffers were set at the clock tree and global route stages, on estimated
wires, and the routed repair can size cells but never takes a buffer out.

The routed repair stage therefore now takes out a hold buffer first wherever
its path misses the routed setup margin (25 ps) and its hold slack exceeds
the hold margin and one buffer's delay at FF (25 ps), one buffer at a time so
that a chain loses only what it can spare. The hold repair that follows puts
back what the extracted wires need. On layout 3 it took out 57 buffers and
raised the routed top from -3.0 to +25.3 ps before the rest of the repair,
with hold at FF still +7.4 ps. The router left no violation, and the top
signed off its timing with +20.3 ps of setup, on table 4's write enable, and
+10.3 ps of hold. The least setup into a table address is +21.7 ps (table 7),
which meets the aim of +15 ps with 6.7 ps to spare (run record 'Worst paths
against release 1.5').

Not run
-------

SLVT cells, which the plan held in reserve, were not needed. No RTL was
changed for timing. The figures of this record rest on sign-off's timing
checks alone; the full sign-off of these layouts is in run record
'Release 2.0'.
