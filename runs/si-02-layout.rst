Crosstalk bound: layout attempts
================================

Release 2.1's layouts were built several times to close the bound ('Signal
integrity') while the nominal sign-off kept passing. Every attempt below ran
the full flow of the level from the same RTL (``REVISION`` 0x00000201) at
4 threads. "Flow" figures are the layout tool's own timing on its own
extraction at the end of the stage; "sign-off" figures come from
``signoff run ... --only timing`` on the result, and the bound's figures from
``make xtalk-part`` and ``xtalk-plane`` on those runs.

Top
---

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - nominal setup and hold
     - under the bound (setup SS, hold FF)
     - outcome
   * - A1
     - clock nets at twice the spacing; the routed repair reads the bound
       (factor 2 late, 0 early) for its setup and hold repair
     - flow -26.7, +10.8
     - flow -80.1, -21.3
     - not kept: hold buffers set to the bound on the table address paths
       broke nominal setup there
   * - A2
     - as A1, hold repaired on nominal wires
     - flow -18.1, +9.6
     - flow -107.1 before the repair
     - not kept: nominal setup broken on the table addresses
   * - A3
     - as A2, with the ports left out of the repair to the bound
     - flow +23.3, +9.6; sign-off +14.7, +11.0 (table address +14.7)
     - flow -52.6 (ports), -45.9 (without ports); sign-off -98.7, -31.4
     - not kept: the table address aim of +15 ps missed, and the bound
       barely moved under sign-off's parasitics
   * - A4
     - nominal repair first, then the repair to the bound without ports
     - flow -11.0, +10.4
     - not timed
     - not kept
   * - final
     - clock nets at twice the spacing, release 2.0's routed repair
     - flow +23.9, +10.4; sign-off +22.3, +11.1 (table address +22.3)
     - see run record 'Release 2.1'
     - kept

The repair to the bound could only size cells (``-few_cells
-skip_cell_moves``), and reached +7.9 ps on its own view after 330
resizes. Under sign-off's parasitics the same layout stayed at -98.7 ps,
because the layout tool's extraction puts every coupling between layers into
ground capacitance (see the tools notes), so the repair saw much less
coupling to double than sign-off's extraction holds. On every attempt the
worst paths under the bound were the input paths into the tables' addresses,
whose loss of 113 to 119 ps is 57 to 63 ps clock (the budget reference late,
the capture early) and 50 to 56 ps data.

Partition
---------

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - nominal setup and hold
     - under the bound (setup SS, hold SS, hold FF)
     - outcome
   * - P1
     - clock nets at twice the spacing; a repair stage on the routed
       layout to the bound, ports left out, then nominal repair
     - flow -11.2, +11.6 (from -1.4 before the stage, 671 hold buffers)
     - flow -8.7 before the stage
     - not kept
   * - P2
     - clock nets at twice the spacing
     - sign-off +13.4, +11.2 (outbound ports at +13.4)
     - -46.1, -14.9, -13.8
     - not kept: the outbound group left under 15 ps to the partition
   * - P3
     - as P2, with every repair holding 15 ps of setup
     - sign-off +26.9, +12.1
     - see run record 'Release 2.1'
     - kept

The tree builder's own rule already doubled the spacing of the clock's upper
levels (``CTS_NDR_0``), so the new rule acts on the leaf nets. It cut the
coupling of a leaf net from 4.94 to 0.79 fF, but the trunks keep about a third
of their capacitance as coupling to wires on the layers above and below, and
the bound's clock spread on paths whose launch and capture part at the root
stays at 40 to 70 ps. The partition's worst bound paths at P2 were a column's
read paths, 68.5 ps of whose 85.9 ps loss is clock, and the inbound data
ports' hold.

Budgets
-------

The split of the inbound group and the budgets set from flat timing (run
record 'Partition port budgets', section 'Release 2.1') gave the top's
inbound bus 584 ps against 518 ps at release 2.0. That is the largest single
gain on the top's register paths, but under the bound the far copies' bus
still misses (design review, finding S1).

Not tried
---------

Spacing or extra tracks for the bus on the band's spare tracks, more
repeaters on the bus, and shorter clock trunks were not tried for lack of
time. The layout tool's own noise repair was not turned back on at the top.
