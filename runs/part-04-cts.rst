Partition clock tree
====================

``make part-cts`` builds the clock tree of ``xbar_part`` on the placed database
and repairs timing against the port budgets that follow it. The tree is one
buffer tree from the ``clk`` pin at the middle of the south edge. Clock wires
are estimated on M5, which carries the trunks, and the tree's skew is bounded
at 30 ps so that the builder does not spend skew on slack. After the tree the
constraints are read again with the tree marked as built, so that every port
delay counts from the register nearest the mean clock arrival. Setup and then
hold are repaired with SS and FF loaded as corners, with the placement
margins (0 ps for setup, 15 ps for hold), and the cells are legalized.

SRAM clock pins
---------------

The 16 SRAMs have their ``rclk`` and ``wclk`` pins (25 fF each) near the top
of each macro, in the channels, 15 to 45 um above the last flop. Two ways of
clocking them were tried on the same placed database.

.. list-table::
   :header-rows: 1

   * - SRAM clock pins
     - register arrival, SS
     - SRAM pin arrival, SS
     - largest slew
   * - sinks of the tree while it is built
     - 222.6 to 241.1 ps
     - 231.2 to 238.6 ps
     - 45 ps
   * - taken off, then one BUFx6f a channel hung on the nearest leaf net
     - 179.6 to 368.2 ps
     - 340.9 to 368.3 ps
     - 209 ps

The tree builder of this flow balances the SRAM pins with the registers, so
the fault that the second way avoids (SRAMs clocked well before their flops on
a tree of their own) does not occur here. Hung on the register tree, the
SRAMs come 100 ps late with slow edges, because no leaf net lies near them.
The pins therefore stay on the tree as sinks. The stage checks this at every
corner and stops if an SRAM clock pin arrives more than 10 ps outside the span
of the register arrivals, in which case the pins must be taken off the tree.

Buffer flavour
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - RVT buffers
     - LVT buffers (kept)
   * - clock buffers, depth
     - 216, 5 to 7
     - 181, 4 to 5
   * - register arrival at SS, mean
     - 229.1 ps
     - 164.8 ps
   * - hold TNS at SS before repair
     - -5,727 ps
     - -1,122 ps
   * - hold buffers inserted
     - 3,155
     - 2,364
   * - cell area after repair
     - 2,744.6 um2
     - 2,673.4 um2
   * - setup WNS at SS after repair
     - +32.8 ps
     - +17.2 ps

Every port path pays the 5% derate on the whole latency twice, once on the
reference register and once on its own, with no common-path credit. The LVT
tree cuts the latency by 64 ps and with it most of the hold misses at the
inputs, whose minimum budget is 9 ps. It costs 15 ps of setup on the worst
path, which is the ``ib_valid`` input into the inbound clock gate's enable:
the gate is clocked 78 ps before the registers behind it and has 114 ps of
setup at SS. The LVT tree was kept.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - after placement
     - after the tree and repair
   * - setup WNS, SS
     - +90.5 ps
     - +17.2 ps
   * - setup WNS, FF
     - not recorded
     - +142.2 ps
   * - hold WNS, SS
     - +30.4 ps
     - +35.4 ps
   * - hold WNS, FF
     - +15.0 ps
     - +14.9 ps
   * - TNS, both corners
     - 0
     - 0
   * - register arrival, SS (mean, span)
     - ideal
     - 164.8 ps, 156.6 to 174.1 ps
   * - register arrival, FF (mean, span)
     - ideal
     - 94.5 ps, 88.9 to 102.7 ps
   * - SRAM clock pins, SS and FF
     - ideal
     - 159.7 to 174.1 ps, 91.4 to 102.7 ps
   * - cells, taps aside
     - 13,110
     - 15,691
   * - cell area
     - 2,390 um2
     - 2,673.4 um2
   * - utilization
     - 49.9%
     - 52.2%

Of the hold misses under the 15 ps margin before repair at FF, 684 were
inbound inputs, 737 scan inputs of chained flops and 556 SRAM inputs. The
stage takes 16 s at four threads.

Not checked
-----------

The clock slew limit of sign-off is set at the typical corner, which the flow
does not load. The shift mode is not repaired as a mode of its own.
