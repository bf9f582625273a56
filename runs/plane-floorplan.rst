Top floorplan
=============

The floorplan of ``xbar_plane`` is built by ``flow/plane/floorplan.tcl`` from
the synthesized netlist and the partition abstract, and its power grid by
``flow/plane/pdn.tcl``. This record gives the run with the partition views of
the placed partition (``make plane-floorplan plane-pdn``).

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - partition outline, from its abstract
     - 131.544 x 94.5 um
   * - die
     - 550.584 x 154.710 um
   * - channels between instances
     - 6.696 um, all three
   * - strip
     - 55.08 um of rows, partitions at y = 57.60 um
   * - ingress span on the south edge
     - 199.0 to 351.6 um
   * - taps and end caps
     - 1,742 and 402
   * - grid
     - VDD and VSS connected (check_power_grid)

Channels
--------

No signal passes between two instances, because every partition pin is on the
south edge, so a channel only has to keep the abstracts of two neighbours
apart and hold no rows. The instances stand on a grid of 1.728 um, the
smallest step that is a whole number of sites (0.054 um) and of the M3, M5 and
M7 track pitches, so that all four copies meet the same tracks over their
pins. The channel is the least width of 6 um rounded up to that grid, 6.696 um
with this outline. Each um of channel adds 1.5 um to the farthest inbound run,
about 1.3 ps.

Rows above the strip are removed, and row pieces under the channels, which
would be too short for a tap, are dropped (``tapcell -row_min_width 10``).

Strip
-----

The group tables stand at the middle of the strip, one at the east end of
each ingress lane with its pins facing west. The rows between two tables are
too short for a tap and are dropped, so those channels hold only the tables'
wires, and the lane logic lies beside and below the two groups of four. Lanes 0 to 3 lie
west of the register port, clock, reset and scan pins and lanes 4 to 7 east of
them, so ``u_part1`` and ``u_part2`` are the nearest partitions and
``u_part0`` and ``u_part3`` the farthest. Each lane's ``in_*``,
``in_credit`` and ``in_credit_drop`` pins lie below its table at a pitch of
0.144 um, and the register port group at 0.288 um. The ``out_*`` pins of
outputs 2k and 2k+1 lie under partition k. Under ``u_part1`` and ``u_part2``
they are moved to the part of the edge that the ingress pins leave free.

Power grid
----------

The strip has M1 and M2 rails and M5 and M6 straps at 5.4 um. M7 straps of
0.544 um at 10.8 um and an M8 and M9 mesh of 1.6 um straps at 21.6 um cover
the whole die. The partitions' M6 supply pins are joined to the M7 straps, and
the tables' M4 pins to the M5 straps. The M6 and M7 vias take a cut pitch of
0.078 um and the M8 and M9 vias 0.114 um, because the default arrays break the
via spacing rules.

The first grid drew M5 and M6 straps of the strip over the channels and over
the M6 band that each partition leaves free for the top (90 M6 strap pieces
above the strip). Routing blockages on M5 and M6 over the partition row are
now in place while the grid is built and removed afterwards, so no top strap
below M7 lies above the strip.

Not checked
-----------

Static IR drop was not run, and the feed points for it are not yet set.
