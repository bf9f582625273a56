Top sign-off
============

The top is signed off by ``signoff run`` on its configuration, which reads
``build/plane/final/xbar_plane.def`` and ``.gds`` and times the partition by
its views. The runs below used a copy of ``signoff/xbar_plane.toml`` outside
the project with the additions that the project's configuration still lacks
(listed under Open items), because without the partition's typical view
every timing, power and equivalence check stops::

  ERROR slack        0 of 1 items passed, 6 s
          error run: a macro's lib has no entry for TT, typical or typical

First full run
--------------

The first layout (tables hung straight on register leaves, the partition
views of 04:58) gave::

  SIGNOFF FAIL xbar_plane (not signed off): 22 passed; failed: equiv, rtl, routing, ir, clocks, sdc, levels, record

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause and fix
   * - routing
     - 1,788 shorts on M3, 1,784 on M5, 96 spacing faults on M5, all at the partitions' south edge
     - The partition abstract of that run drew its obstructions to 0.023 um below its outline. Its views of 05:44 end them at the outline.
   * - clocks
     - slew 107 ps at TT (at most 60) on 116 clock pins
     - Two group tables on one leaf net. Each table now has a clock buffer of its own.
   * - ir
     - VDD 1.47% (at most 2.25); VSS could not run, a feed point at y = 1.5 um lay off the straps
     - Feed points are now kept within the reach of the M9 straps.
   * - sdc
     - no port entry for the scan ports in ``func``, nor for any port in ``shift``; scan ports at 0 ns, where a budget must be above 0
     - The functional scan ports now keep a fifth of the period outside. The entries are listed under Open items.
   * - equiv, rtl
     - ``u_part0/scan_in[0]`` to ``[3]`` differ from the RTL, and 448 registers are undecided because of it
     - The top chains now end there, where the RTL wires the scan inputs. Holding those pins low for the comparison passes (Open items).
   * - levels
     - no run of ``xbar_part`` has judged its GDS
     - For the partition's own run.
   * - record
     - ``runs/signoff.csv`` has no row for ``xbar_plane``
     - A ``--record`` run once the top passes.

Passed in that run, with their figures: slack (setup +7.5 ps at SS, hold
+6.1 ps at FF), electrical, parasitics, corners, drc (0 violations, 106,185
markers of the 14 rules that stock blocks break too), lvs (by tracing, with
the partition and the group tables as their LEF pins), placement, grid,
macros, crossings, constrained, exceptions, power (34.9 mW), bench, gatesim,
coverage and mutants. The port registers lie within 24 ps of the mean clock
arrival at SS (at most 47 ps). The run took 36 minutes, most of it in drc,
with at most 16 GB in use on the machine.

Second and third layouts
------------------------

The second layout (a clock buffer for each table, the functional scan
budget, the partition views of 05:44 with their obstructions ending at the
outline) was judged with ``--only`` on the checks that the first run
failed, and on timing, equivalence and layout::

  SIGNOFF FAIL xbar_plane (not signed off): 13 passed; failed: ir; not run: ...
  fail drop/VDD: 2.7361 % (at most 2.25), 19.2 mV at u_part1 (206.172, 98.948)

Routing, clocks (26.6 ps of clock slew at TT at most), sdc, equiv and rtl
passed, with setup +37.0 ps at SS and hold +6.2 ps at FF. The third layout,
with the denser M7 to M9 grid, passed ir, grid, routing, slack, clocks,
electrical and sdc::

  PASS  ir           2 of 2 items passed, 588 s
  figures: wire_length_um=7.5133e+05 period_ns=0.943 setup_slack_ns=0.013815 hold_slack_ns=0.005367

.. list-table::
   :header-rows: 1

   * - figure
     - first layout
     - second layout
     - third layout
   * - setup slack, SS
     - +7.5 ps
     - +37.0 ps
     - +13.8 ps
   * - hold slack, FF
     - +6.1 ps
     - +6.2 ps
     - +5.4 ps
   * - clock slew at registers, TT (at most 60)
     - 107 ps
     - passed
     - 26.6 ps
   * - router violations
     - 3,668
     - 0
     - 0
   * - IR drop VDD / VSS (at most 2.25%)
     - 1.47% / not run
     - 2.74% / 2.58%
     - 1.14% / 1.36%

Open items
----------

The configuration copy differed from ``signoff/xbar_plane.toml`` in these
entries, which the project's configuration needs:

.. code-block:: toml

   include = ["signoff/xbar_plane.limits.toml", "signoff/xbar_plane_power.toml"]

   # in the [[macro]] of xbar_part
   lib = { slow = "build/part/views/xbar_part_slow.lib", fast = "build/part/views/xbar_part_fast.lib", typical = "build/part/views/xbar_part_typical.lib" }

   # in the [[inserted]] entry: the top chains end at u_part0's scan inputs,
   # which the RTL ties to the scan input ports
   hold = { scan_en = 0, "u_part0/scan_in*" = 0 }

   [[timing.port]]
   name = ["scan_in*"]
   input_pct = [0, 20]
   modes = ["func"]

   [[timing.port]]
   name = ["scan_out*"]
   output_pct = [0, 20]
   modes = ["func"]

   [[timing.port]]
   name = ["scan_in*"]
   input_pct = [0, 40]
   modes = ["shift"]

   [[timing.port]]
   name = ["scan_out*"]
   output_pct = [0, 40]
   modes = ["shift"]

   [[timing.port]]
   name = ["in_credit*"]
   modes = ["shift"]
   output_ns = [0.0, 0.470]

   [[timing.port]]
   name = ["out_credit*"]
   modes = ["shift"]
   input_ns = [0.0, 0.470]

   [[timing.port]]
   name = ["in_*"]
   modes = ["shift"]
   input_ns = [0.0, 0.420]

   [[timing.port]]
   name = ["out_*"]
   modes = ["shift"]
   output_ns = [0.0, 0.420]

   [[timing.port]]
   name = ["reg_*"]
   modes = ["shift"]
   input_ns = [0.0, 4.0]
   output_ns = [0.0, 4.0]

``signoff/xbar_plane_power.toml`` is written by ``make plane-power`` from the
grid. The record check needs a ``--record`` run once the top passes. The
partition budgets were changed by the rebudget after the partition's last
passing run, which must be repeated on them.

Full run of the third layout
----------------------------

A full run of the third layout on the configuration copy, started at 06:30,
had passed these checks when this record was written: lock, size,
placement, structure, crossings, grid, design, equiv, lvs, parasitics,
electrical, slack, corners, macros, bench, power, clocks, constrained,
exceptions, sdc, coverage, rtl, routing, ir and gatesim. Its drc, mutants,
levels and record checks were still running, so they are not judged here.
The partition's own run of its 05:44 layout said PASS, which the levels
check needs, but that run predates the rebudget. The record check needs a
``--record`` run, and will fail until one is made.
