Top scan and clock tree
=======================

``make plane-cts`` takes ``xbar_plane`` from the grid through scan, placement
and the clock tree (``flow/plane/scan.tcl``, ``place.tcl`` and ``cts.tcl``).
The partition views are those that the partition flow wrote after its own
clock tree, so the top is balanced against a real insertion delay.

Scan
----

Every plain flop of the top is swapped for its scan twin after the grid, a
first placement orders the chains, and they are stitched by location and
clock. The ``clk`` flops are cut into four strips from west to east, one a
chain, and each strip is walked in columns of 4.32 um from east to west, so
that the chain ends towards ``u_part0``, whose ``scan_in[k]`` takes it on
into the partition chains. The ``reg_clk`` flops form chain 4 and end at
``scan_out[4]``, whose tie cell is removed. The second stage of each
synchronizer follows its first stage on the chain, so that no first stage
drives more than its own second stage or ends a chain. The scan enable is
left free in the flow, so that placement repair gives it a buffer tree and
hold repair sees the shift paths.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - end
   * - 0 to 2
     - ``clk``
     - 1,190 each
     - ``u_part0/scan_in[k]``, then ``u_part1`` to ``u_part3``, ``scan_out[k]``
   * - 3
     - ``clk``
     - 1,189
     - as above
   * - 4
     - ``reg_clk``
     - 87
     - ``scan_out[4]``

The floorplan and scan check (``make check-floorplan-plane CHECK_CHAINS=1``)
passes all 23 items on the placed DEF, among them::

  PASS scan/enable: 4846 scan flops, 24 clock gates and 4 blocks on scan_en
  PASS scan/chain0: 1190 flops and 4 partition chains from scan_in[0] to scan_out[0], clocked by clk (1190)
  PASS scan/chain4: 87 flops from scan_in[4] to scan_out[4], clocked by reg_clk (87)

Sign-off's crossing check passes on the routed top with these chains.

Clock tree
----------

The tree is built from ``clk`` and ``reg_clk`` with a BUFx24 root and LVT
buffers of x6 to x16, leaf clusters of at most 20 sinks within 30 um, the
skew bounded at 30 ps, and clock wires estimated on M5. The builder takes
each partition's clock pin as a sink with the insertion delay of the
partition's Liberty view, so the pins are driven that much earlier than the
top's registers. The stage reads the ``min_clock_tree_path`` and
``max_clock_tree_path`` tables of both views itself, adds them at the pin's
slew to the pin's arrival, and fails when a partition's registers land more
than 30 ps from the mean of the top's registers.

The group tables are taken off the clock before the tree is built. Left on,
they would share a macro tree with the partitions and be clocked long before
their own registers. Each table then gets a buffer of its own, a copy of the
leaf buffer of the nearest ungated ``clk`` register, driven from that
buffer's input and placed at the table's clock pin, so that the table is
clocked at the depth of its registers.

In the first sign-off run the tables hung straight on those leaf nets. The
two tables' pins on one leaf slowed it, and sign-off's clock check failed at
the typical corner::

  fail slew/func/TT: 107.05 ps (at most 60), g_input[3].u_lane.crc_state[0]$_DFFE_PP_/CLK; 116 of 4846 pins over

The buffer of each table's own came in with the second run.

.. list-table:: Clock arrival after the tree, ps
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - partition insertion from the views (no input slew)
     - 126 to 158
     - 74 to 95
   * - mean of the top's ``clk`` registers and tables
     - 305.5 (294.7 to 322.4)
     - 183.2 (175.2 to 194.5)
   * - ``u_part0`` registers against that mean
     - +8.2
     - +12.4
   * - ``u_part1``
     - +5.2
     - +4.1
   * - ``u_part2``
     - -16.5
     - -10.6
   * - ``u_part3``
     - +3.4
     - +9.4

The ``clk`` tree has 325 buffers and 9,832 um of wire, with at most 36.5 ps
of slew at a register at SS, and the builder reports 35 ps of skew among the
registers of the tree. The ``reg_clk`` tree has 6 buffers and 1.5 ps of
skew.

After the tree the constraints are read again with ``::clock_tree_built``
set, so that the port budgets count from the registers' mean arrival, and
setup and hold are repaired with SS and FF loaded.

.. list-table:: Timing on estimated wires, ps
   :header-rows: 1

   * - stage
     - WNS SS
     - TNS SS
     - worst hold SS
     - worst hold FF
   * - placement (ideal clocks)
     - +50.7
     - 0
     - not reported
     - -0.9
   * - after the tree and repair
     - +27.9
     - 0
     - +28.2
     - +10.0

The worst setup paths after the tree run from the ``in_*`` pins into the
group-table lookup of their lane. Their input delay of 420 ps counts from the
registers' mean arrival once the tree is built, so the ideal-clock figure of
placement does not carry over.
