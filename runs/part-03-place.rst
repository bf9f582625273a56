Partition placement
===================

``make part-place`` takes ``xbar_part`` from synthesis through floorplan, grid,
scan and placement, one saved database a stage under ``build/part``. Timing is
at SS (0.63 V, 100 C) for setup, with 5% OCV on cells and wires, 10% on the
SRAMs and 30 ps of uncertainty, and at SS and FF for hold with 8 ps. Clocks are
ideal and wires estimated from the placement. The flow lifts the case analysis
on ``scan_en``, so that the shift paths are timed and repaired for hold too.

Scan
----

All 4,253 flops were swapped from DFFHQNx1 to SDFHx1 after the floorplan, with
SE on ``scan_en``. The 148 clock gates already had their test enable on
``scan_en``. After a first placement the flops were cut into four strips from
west to east and stitched by location, each chain up the west half of its
strip and down the east half, so that both of its ends lie near the scan pins
on the south edge.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - first and last flop at the first placement
   * - 0
     - 1,064
     - both within 4 um of the south edge
   * - 1
     - 1,064
     - both within 4 um of the south edge
   * - 2
     - 1,064
     - both within 4 um of the south edge
   * - 3
     - 1,061
     - both within 4 um of the south edge

The partition has no synchronizer, so the rule that no chain ends on a
synchronizer's first stage has not yet moved a flop.

Placement
---------

Timing-driven global placement at a density of 0.62, then port buffers (706 on
inputs, 186 on outputs), repair of slew, load and fan-out, legalisation, setup
repair, hold repair at both corners with a margin of 15 ps, and legalisation
again.

The first run, on the RTL before it was committed, with rows 1 um from the
SRAMs and the first budgets of the top, met the target with margin. The final
run has the committed RTL, rows 2 um from the SRAMs, the taps counted in the
outline, the chains ending at the south edge and the top's present budgets.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - final run
   * - setup WNS, SS
     - +95.1 ps
     - +90.5 ps
   * - setup TNS, SS
     - 0
     - 0
   * - hold WNS, SS
     - not recorded
     - +30.4 ps
   * - hold WNS, FF
     - +15.0 ps
     - +15.0 ps
   * - hold TNS, both
     - 0
     - 0
   * - placed cells, taps aside
     - not recorded
     - 13,110
   * - cell area
     - 2,400 um2
     - 2,390 um2
   * - utilization (cells, taps and macros over the core)
     - 50.6%
     - 49.9%
   * - SLVT share
     - 0
     - 0 (91.7% RVT, 8.3% LVT)

The target was a WNS no worse than -47 ps. The final setup report starts::

  Startpoint: gen_column[0].u_column.release_valid[7]$_SDFF_PP0_
  Endpoint: xp_free[14] (output port clocked by clk)
                               90.5   slack (MET)

The worst paths of each kind in the final run:

.. list-table::
   :header-rows: 1

   * - path
     - slack
   * - slot return register to ``xp_free`` (600 ps outside)
     - +90.5 ps
   * - column scheduler to ``read_addr`` (the one-cycle grant loop)
     - +94.3 ps
   * - inbound pins to the inbound registers (647 ps outside)
     - +117.7 ps
   * - SRAM read to ``ob_data``
     - +410.8 ps
   * - inbound register to SRAM write data
     - +620.1 ps
   * - hold at FF, SRAM write data
     - +15.0 ps

Over the runs made with small changes of netlist and budgets, the setup WNS
lay between +56 and +100 ps, always on the slot return outputs or the column
scheduler's grant loop.

Checks and views
----------------

``make part-ci`` reads the database after global placement in one session for
each mode and passed both: no constraint matches nothing, check_setup finds no
unconstrained endpoint, missing port delay, unclocked register or loop, the
SRAMs lie inside the core, on the grid and apart, check_placement is clean once
the cells are legalized in that session, every cell lies within 30 um of a tap,
every supply pin is connected and both supply nets pass the grid check. In a
scratch copy, an SDC line that named an absent port and a removed scan output
delay each failed it. The netlist of that stage was proved equivalent to the
RTL, with ``scan_en`` held low and the scan outputs left out, in about 4 s.

``make part-views`` wrote the abstract and the SS and FF timing views into
``build/part/views``, each corner in a session with only its libraries, from
the constraints without the driving cells. The abstract closes M1 to M6 over
the die but for M6 above y = 62.96 um.

Run time
--------

From an empty build folder, at four threads:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - synthesis
     - 2.1 s
   * - floorplan
     - 0.7 s
   * - grid
     - 0.6 s
   * - scan
     - 1.0 s
   * - placement
     - 9.0 s
   * - checks and equivalence
     - 5.6 s
   * - views
     - 3.2 s
   * - picture
     - 1.1 s

Not checked
-----------

The clock tree, routing and extraction have not been run, so hold is judged
with ideal clocks only, and the views carry no clock latency. The shift mode
was checked for its constraints but not repaired as a mode of its own. The
scan ports have a stand-in budget of 40% of the period until the top budgets
them. Figures on SRAM paths rest on the typical-only SRAM view and are
estimates.

The sign-off command's early run, made on the placed DEF in a scratch copy of
the project, passed taps, exceptions and constrained, and failed sdc only
because its configuration gives no ``[[timing.port]]`` entry yet::

  fail driver/func: cfg_credit_limit[0], cfg_credit_limit[1], cfg_credit_limit[2] and 703 more: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
  fail load/func: ob_data[0], ob_data[100], ob_data[101] and 183 more: no [[timing.port]] gives load_ff (the SDC has 3)

The same lines stand for the input and output delays in both modes.
