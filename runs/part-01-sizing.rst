Partition sizing
================

``xbar_part`` was synthesized flat at the SS corner (0.63 V, 100 C) with RVT
and LVT cells, the SRAM view last, registers kept as written, the same register
polarity as the RTL, the instantiated clock gates kept and DFFHQx4 barred. No
SLVT library was read. Synthesis then ran at each accepted number of cell slots
by overriding ``SLOTS`` on ``xbar_part`` (``make part-sizing``). The design
itself keeps ``SLOTS = 8``, which the single-flow rate of single-beat cells
needs, so the counts correct the planned size and not the parameter.

The first synthesis, on the partition RTL before it was committed, gave::

  cells 10387
  registers 4253
  area 5534.316

Counts by slots
---------------

On the committed partition RTL, with the port budgets that the top had written
at the time of the run:

.. list-table::
   :header-rows: 1

   * - ``SLOTS``
     - cells
     - registers
     - area, SRAMs included
     - standard cell area
   * - 6
     - 8,706
     - 3,517
     - 5,213.7 um2
     - 1,544.5 um2
   * - 7
     - 9,666
     - 3,885
     - 5,388.5 um2
     - 1,719.3 um2
   * - 8
     - 10,337
     - 4,253
     - 5,531.8 um2
     - 1,862.6 um2

The 16 SRAMs take 3,669.2 um2 by their Liberty area (3,745.3 um2 by the LEF).
The register counts do not move between runs. The cell counts moved by up to 2%
at 6 slots and by under 1% at 8 slots as the top rebudgeted the ports
(10,320 to 10,387 cells at 8 slots over the runs made so far), because the
mapping follows the port delays.

Planned and measured size
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - measured at 8 slots
   * - cells
     - about 24,000
     - 10,337
   * - standard cell area
     - about 3,200 um2
     - 1,863 um2
   * - core at 46%, 1.4:1
     - 145 x 104 um
     - 131.5 x 94.5 um

Each slot adds 368 registers (a descriptor entry of 22 bits in each of the 16
FIFOs, and a free-list bit) and 670 to 960 cells. The partition is therefore
well under half of the planned cell count at any number of slots, and the
outline is taken from the measured area (see the floorplan record). The
locked cell limit of 48,000 is far off.

Not checked
-----------

The estimate of synthesis put the worst slack between -30 and +6 ps at 943 ps
in these runs, on the slot-return outputs and the column scheduler. Timing is
judged at placement, not here.
