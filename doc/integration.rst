Integration
===========

The plane is delivered as one hardened top level, ``xbar_plane``, which
contains four placed instances of one hardened partition, ``xbar_part``
(``u_part0`` to ``u_part3``, all R0). The partition is used unchanged in all
four places: one netlist, one layout and one constraint set. Its behaviour at
the pins is given in 'Interface', and its structure, floorplan and budgets in
'Specification'.

Both levels are signed off. The partition's full sign-off passed every
applicable check on the layout rebuilt on the rebudgeted constraints, and
the top's passed on the layout rebuilt on that partition's views, with the
partition's report on the same GDS (run records 'Partition sign-off' in
``runs/part-08-signoff.txt`` and 'Top sign-off on the rebuilt partition').
Flat timing of both levels passes on every copy.

.. list-table:: Partition sign-off
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS, ``func`` and ``shift``
     - +39.1 ps, +5.85 ns
   * - hold slack, FF
     - +12.3 ps
   * - port register skew, SS (at most 47.15 ps)
     - 10.4 ps
   * - static IR drop, VDD and VSS (at most 0.75%)
     - 0.37%, 0.37%
   * - power on the workload run
     - 31.0 mW
   * - egress on the workload run, latency
     - 542.95 Gb/s, 8 cycles
   * - cell area, die area
     - 2,758.8 um2, 12,421 um2
   * - wire length
     - 177,603 um

These are the recorded sign-off figures of ``xbar_part``. DRC, LVS,
equivalence, crossings, the testbench on RTL and netlists, coverage and
mutants passed in the same run. Timing through the SRAMs rests on their
typical-only view, and those paths are estimates.

The top's figures below are those of its final sign-off run.

.. list-table:: Top sign-off
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS, and hold slack, FF
     - +35.4 ps, +3.6 ps
   * - clock pin slew, TT (at most 60 ps)
     - 26.1 ps
   * - static IR drop, VDD and VSS (at most 2.25%)
     - 1.24%, 1.36%
   * - workload power, partitions included
     - 159.2 mW
   * - router violations
     - 0
   * - die
     - 551.232 x 172.53 um

Views
-----

Every view is built by make from a clean checkout and the installed tools, and
none is committed.

.. list-table::
   :header-rows: 1

   * - view
     - ``xbar_part``
     - ``xbar_plane``
   * - GDS
     - routed partition, SRAMs as empty cells of their names
     - top level merged with the partition's GDS, SRAMs as empty cells
   * - LEF
     - abstract with pins on the south edge, M6 open in the band
     - not built (the plane is the chip's top here)
   * - Liberty
     - timing model at SS, TT and FF, from the routed partition, with the
       clock tree's insertion delay
     - not built (the plane is the chip's top here)
   * - netlist
     - scan-stitched, after the last change to the layout
     - the same, with the partitions as instances
   * - SPEF
     - extracted from the routed partition
     - extracted from the routed top, partitions as instances
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``

The SRAM arcs in the partition's Liberty views rest on the SRAMs'
typical-only view with a 10% derate, so every figure taken from them is an
estimate. The SRAMs have no drawn layout in the kit, so they stay empty cells
in both GDS views.

Constraint set and budgets
--------------------------

The partition has one constraint set, a file per mode, used by all four
instances without change. Its port budgets are derived by a script from the
top floorplan. One input budget holds the farthest instance (``u_part0`` and
``u_part3``) for setup and the nearest (``u_part1`` and ``u_part2``) for hold.
Budgets count from the mean clock arrival at the registers.

The budgets were set once at the start, per port group (inbound, slot
return, outbound, egress credit, credit limit and reset), and then rebudgeted
once from flat timing of both levels with extracted parasitics, in which every
boundary path of all four instances met, in both modes, at SS and FF (run
record 'Flat timing across both levels', on the second top layout). The
figures before and after are in 'Specification', section 'Timing budgets',
and in the run record 'Partition port budgets'. Both levels were rebuilt on
the budgets after the rebudget and signed off on them, and flat timing of
that pair passes (least setup slack 58.9 ps, least hold slack 70.3 ps). A chip that changes the top's floorplan must run the budget script
and the flat timing again, and must not give one instance a constraint set of
its own.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - to be supplied
   * - ``clk``
     - 0.943 ns in ``func``, 10 ns in ``shift``; the plane's own tree starts
       at the pin and reaches its registers 305.5 ps later at SS (183.2 ps at
       FF) on estimated wires
   * - ``reg_clk``
     - 8 ns in ``func``, asynchronous to ``clk``, 10 ns in ``shift``
   * - ``rst_n``
     - active low, asynchronous at the pin, at least 16 ``clk`` cycles, with
       ``clk`` running
   * - ``reg_rst_n``
     - active low, asynchronous at the pin, at least 8 ``reg_clk`` cycles,
       with ``reg_clk`` running
   * - ``scan_en``
     - low in ``func``, high in ``shift``

Both resets act synchronously inside the plane, so each clock must run for the
whole of its reset. ``rst_n`` must be the reset of the upstream partners and
the downstream receivers as well, because they all start from their initial
credits together. The register host may raise a request in the first
``reg_clk`` cycle after ``reg_rst_n`` has been sampled high. The group tables
are not cleared by either reset, and must be written before multicast traffic
starts.

Scan
----

The plane has five chains. Chains 0 to 3 hold ``clk`` flops and chain 4 the
``reg_clk`` flops. Each partition chain c (0 to 3) is concatenated through the
four instances in order, after the top's own segment of chain c:

.. list-table::
   :header-rows: 1

   * - chain
     - order from ``scan_in[c]`` to ``scan_out[c]``
   * - 0 to 3
     - top segment c, ``u_part0``, ``u_part1``, ``u_part2``, ``u_part3``
   * - 4
     - top ``reg_clk`` flops only

Chains shift at 10 ns with ``scan_en`` high, and every clock gate is open while
it is high. The SRAMs are outside the chains. Chains 0 to 2 are 5,446 flops
long, chain 3 is 5,433 and chain 4 is 87, and every chain shifted correctly in
the simulator on the routed netlists (run record 'Scan shift simulation').
Every SDFH flop inverts its scan data, so chains 3 and 4, whose counts are
odd, invert from ``scan_in`` to ``scan_out``.

Layers and the M6 band
----------------------

The partitions route on M1 to M6, and each leaves the lowest third of its M6
tracks (493 of 1,477, y = 0 to 31.536 um of the partition, along its south
edge) to the top. In the plane the bands lie from y = 76.032 to 107.568 um.
The partition LEF keeps the band open, and the top's east-west wires may use it
over all four instances. Nothing else may route inside a partition outline.
The top routes signals up to M7, and M8 and M9 carry its power. A chip that
places the plane must keep its own signals off the plane's outline on M1 to
M9. The plane's die is 550.584 x 173.070 um (run record 'Top routing').

Power hookup
------------

The plane has one supply net and one ground net (``VDD`` and ``VSS``). Inside
it, each partition's supply pins are its M6 straps north of the band, which the
top joins with M7 straps under its M8 and M9 mesh. The chip feeds the plane on
M9. The top's IR drop (2.25% of the 3% limit, the partition taking 0.75%) is
computed for bumps of each net on a 50 um pitch, the two nets offset by half a
pitch, each modelled by a 3 x 3 set of feed points at 10 um across its pad. A
bump map with fewer or smaller bumps over the plane needs the top's IR check
to be run again with that map.

The partition drops 0.37% on VDD and 0.37% on VSS, and the top 1.24% and
1.36% with every partition's current, so the two levels drop 1.61% and 1.73%
together against 3% (``make check-ir``).

Upstream partner
----------------

The partner of each input must:

* start from 8 credits of each crosspoint of its row after ``rst_n``, and
  signal none;
* send its first beat no earlier than the fourth rising edge of ``clk`` after
  ``rst_n`` rises;
* start a unicast cell only with a credit of its crosspoint, and a multicast
  cell only with a credit of every crosspoint of its row, and spend them;
* add one credit for each pulse on ``in_credit[8i+j]``;
* on a pulse of ``in_credit_drop[i]``, restore exactly the credits that it
  spent on the cell whose last beat the plane sampled 2 cycles earlier, so it
  must keep what it spent on each cell until then;
* drive the ``in_*`` pins with 420 ps of the cycle outside the plane, and
  sample ``in_credit`` and ``in_credit_drop`` with 470 ps outside.

To keep a single flow of single-beat cells at line rate, the partner must send
a beat on the cycle after it registers a credit.

Downstream receiver
-------------------

The receiver of each output must:

* hold at least as many cells as the output's credit limit (8 after reset,
  at most 31);
* return one pulse on ``out_credit[j]`` for each cell that it frees, and signal
  no initial credit;
* be reset with ``rst_n``;
* sample the ``out_*`` pins with 420 ps of the cycle outside the plane, and
  drive ``out_credit`` with 470 ps outside.

An output runs at one beat per cycle with a limit of 8 or more when the
receiver launches each credit from a register on the edge after it registers
the cell's last beat.
