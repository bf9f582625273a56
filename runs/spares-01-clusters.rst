Spare cells
===========

Release 1.3 adds clusters of spare cells to both levels (see 'Specification',
section 'Spare cells'). This record gives the plan against the result and the
runs that settled the placement step. Every run used 4 threads.

Plan and result
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - after review
     - release 1.3 layouts
   * - partition clusters
     - 12 (one for each inbound write path)
     - 20 (two for each inbound write path)
     - 20, 260 cells, 27.7 um2
   * - top clusters
     - 27
     - 27
     - 27, 351 cells, 37.4 um2
   * - cells of a cluster
     - 13, 5.13 um in a row
     - 13
     - 13 in every cluster
   * - share of the partition's core rows
     - 0.13%
     - 0.22%
     - 0.22% of 12,385 um2
   * - partition utilization at the floorplan
     - 46.0%
     - 46.2% as the floorplan check measures it
     - 46.2%, spares not yet placed

The review found that each inbound write path's registers stand in two
groups, 16 header and 2 target flops along the south edge and 70 beat flops
beside the SRAMs, so one cluster at their median lay up to 42 um from some of
them ('Design review', case S1). In the release layout the header clusters
stand at y = 1.0 to 3.2 um and the beat clusters at y = 19.4 to 44.9 um.

Placement step
--------------

The clusters are created after global placement, each in one row at the
median of its logic. Two ways of legalizing them were tried on the same
synthesized netlists.

.. list-table::
   :header-rows: 1

   * - legalization
     - cluster bounds
     - top, flow setup at SS
     - top, sign-off
   * - clusters alone, every other cell held
     - one row at their targets
     - not kept
     - setup -1.3 ps (``in_sop[0]`` to table 0), one pin over its slew
       limit (``hold16012/A``, 0.364 ns)
   * - with the rest of the placement, then fixed
     - within 5.9 x 1.1 um, centre within 1 um of the median
     - +4.9 ps
     - setup +14.7 ps, hold +9.6 ps

The second is kept. The top's margin was then recovered by the repair stage on
the routed layout (run record 'Top table address margin').

Checks
------

The floorplan check of each level counts the clusters. On the release 1.2
layouts, which have none, it fails::

    FAIL spares: 0 of 20 clusters complete, 13 cells each, FIXED within 10 x 5 um and 15 um of their logic, inputs tied, outputs open; 20 faults: ...
    FAIL spares: 0 of 27 clusters complete, 13 cells each, FIXED within 10 x 5 um and 15 um of their logic, inputs tied, outputs open; 27 faults: ...

On the release 1.3 layouts it reads::

    PASS spares: 20 of 20 clusters complete, 13 cells each, FIXED within 10 x 5 um and 15 um of their logic, inputs tied, outputs open
    note: spare cells: 260, 27.7 um2, 0.22% of the core of 12385 um2
    PASS scan/spares: 20 of 20 spare flops off every chain

The check's own cases add a layout without clusters at each level, a cluster
that lacks a NOR2 gate, a spare flop stitched into a chain and a missing
cluster list, and each fails with its own line.

Sign-off was given no entry for the spares. Its structure check passes (the
tie outputs drive only their cluster), the constrained and clocks checks find
no unclocked register, and the equivalence, RTL and gate-level checks pass
with the spare flops present. The layout tool warns that the 40 tie outputs
of the partition hold more pins than it would leave on one tie cell
(``RSZ-9918``), which is as intended, since each tie net stays dont-touch.

Effect on the partition
-----------------------

.. list-table:: Partition, sign-off
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup at SS, hold at FF
     - +39.1 ps, +12.3 ps
     - +47.6 ps, +13.0 ps
   * - standard cell area
     - 2,758.8 um2
     - 2,821.6 um2
   * - wire length
     - 177,603 um
     - 179,449 um
   * - power at the workload, TT
     - 30.98 mW
     - 30.98 mW
