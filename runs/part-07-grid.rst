Partition power grid with the band along the south edge
=======================================================

The static IR drop of ``xbar_part`` failed its limit of 0.75% per rail once
every SRAM was counted at 1.5 mW: 6.91% on VDD and 4.87% on VSS at 31.0 mW, of
which 24 mW is drawn by the 16 SRAMs. The M6 band reserved for the top lay over
the north row of SRAMs (y 62.96 to 94.5 um), so that row was fed only along
0.12 um M5 straps at a pitch of 5.4 um from the last M6 straps below it. The
band now lies along the south edge, over the logic band, and the grid was
rebuilt around it.

Floorplan and grid
------------------

The band takes the lowest 493 of the 1,477 M6 tracks, from y 0 to 31.536 um
(``band_place south`` in the floorplan settings). North of it, M6 straps of
0.288 um at a pitch of 5.4 um cover both SRAM rows and the channels, and they
remain the partition's supply pins (36 shapes a net). The abstract closes M6
from y 31.536 um to the north edge and leaves the band open past the south
edge.

.. list-table::
   :header-rows: 1

   * - region
     - M5 straps, each net
     - joined to
   * - logic band, y 0 to 34.72 um
     - 0.696 um at 2.7 um, between the narrow straps
     - M2 rails (two cut columns), M6 north of the band
   * - whole core but the SRAMs and halos
     - 0.12 um at 2.7 um
     - M2 rails (two cut columns), M6
   * - each SRAM with its 2 um halo
     - 0.12 um at 1.08 um
     - M4 supply pins, M2 rails in the halo, M6

The wide straps are drawn by the grid generator over the whole height and cut
back afterwards to the halo of the south SRAM row, with their vias above M1,
so that the channels keep their M5 tracks. The vias from M2 to M5 are limited
to two columns of cuts, which keeps the stacks under the wide straps off most
M3 tracks. The first cell row along the south edge is removed, because the
signal pins there leave its ground rail without vias over the 49 um of edge
from x 41 to 90 um.

Derivation
----------

The supply is 0.7 V, so the limit is 5.25 mV and the aim of 0.5% is 3.5 mV.
Sheet and cut resistances are those of the sign-off IR check: M5 0.463 ohm a
square, V4 and V5 11.8 ohm a cut, V6 8.2 ohm. The M6 pin shapes are the ideal
sources, so M6 itself adds no drop.

Each SRAM draws 2.14 mA from each rail. With M5 at 1.08 um over an 8.36 um
macro, about eight straps a net cross its 18 M4 pins of that net, which gives
about 140 V4 cuts at 15 uA, or 0.18 mV. Each strap crosses five M6 straps of
its net over the 28 um height, so the 40 two-cut V5 vias carry 54 uA each, or
0.32 mV. A strap carries 9.6 uA per um and is fed every 5.4 um, and with
3.86 ohm per um (0.12 um wide) the drop midway is
9.6 uA x 3.86 ohm/um x (2.7 um)^2 / 2 = 0.14 mV. The sum is about 0.6 mV
(0.09%).

The logic under the band draws 2.76 mW (3.9 mA) in y < 32 um, on average
0.94 uA per um2 and up to 1.6 uA per um2 where the descriptor FIFOs sit. It is
fed only from the first M6 straps north of the band (VSS at 32.91 um, VDD at
33.30 um), so each M5 strap carries its share over L = 32 um. With a load of J
per unit area, a strap of width w at pitch p drops J p (0.463 ohm) L^2 / (2 w)
at its south end, which is 0.24 mV x p / w at J = 1 uA per um2. The former
straps (p / w = 45) would drop 11 mV on average and 22 mV at the worst column
of the placed current map. For about 2.5 mV at the worst column, p / w must be
4 or less, so the wide straps are 0.696 um at 2.7 um (3.9), with a worst column
estimate of 2.6 mV. Together with the narrow straps at the same pitch, p / w
is 3.3. The two nets take 60% of M5 under the band.

Cells beside an SRAM are in its grid's halo, where the core straps are cut. At
the first try they were up to 4 um along the M1 and M2 rails (about 28 ohm per
um together) from the next core strap, and two BUFx12f leaf buffers at one
place draw 55 uA, which gave 7.9 mV. Halving the pitch of the narrow straps and
joining the SRAM grid to the rails in the halo brings every cell within 1.35 um
of a strap.

Results
-------

Judged with ``--only corners,power,ir`` on the routed layout at 30.99 mW::

  pass drop/VDD: 0.46529 % (at most 0.75), 3.26 mV at clkbuf_leaf_100_clk (120.582, 90.45)
  pass drop/VSS: 0.51657 % (at most 0.75), 3.62 mV at clkbuf_leaf_94_clk (109.62, 90.18)

.. list-table::
   :header-rows: 1

   * - rail
     - band over the north row
     - first try (wide straps only)
     - final grid
   * - VDD
     - 6.91%, 48.4 mV, north SRAM
     - 0.77%, 5.38 mV, channel cell
     - 0.47%, 3.26 mV, channel cell
   * - VSS
     - 4.87%, 34.1 mV, north SRAM
     - 1.32%, 9.22 mV, first row
     - 0.52%, 3.62 mV, channel cell

.. list-table::
   :header-rows: 1

   * - region, worst drop (VDD / VSS)
     - final grid
   * - logic under the band
     - 1.80 / 1.69 mV
   * - logic band north of the band
     - 0.71 / 0.52 mV
   * - SRAMs, south row
     - 0.68 / 0.68 mV
   * - SRAMs, north row
     - 0.72 / 0.71 mV
   * - channels and the north edge
     - 3.26 / 3.62 mV

VSS is 0.02% over the aim of 0.5% and 0.23% under the limit. The worst cells
are clock leaf buffers at the north end of the channels of columns 2 and 3.

The layout was routed from the new floorplan with the flow's own stages.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - now
   * - setup slack, SS (route summary)
     - +17.6 ps
     - +18.7 ps
   * - hold slack, FF (route summary)
     - +15.0 ps
     - +12.6 ps
   * - router violations
     - 0
     - 0
   * - global route cells over capacity
     - 12
     - 156 (0.4% of the die, tightest 109% at (76.4, 36.5) um)
   * - wire length, vias
     - 182,139 um, 169,370
     - 174,391 um, 176,299
   * - cells, utilization
     - 16,080, 52.6%
     - 15,870, 52.5%

The congestion gathers on M6 and M3 north of the band, at the foot of the
channels, and detailed routing resolves all of it.

Open points
-----------

The floorplan check fails its band item, because it requires the band to
reach the north edge. It must read ``band_place`` from the floorplan settings
and, for ``south``, require the band to start at the south edge. Its other 26
items pass. The top must route its east-west buses in the band at the south
edge of each partition instead of the north.

The IR figures come from a run of the sign-off configuration pointed at a copy
of this routed layout, which is identical to ``build/part/final`` (same flow
scripts, same stage summaries). The full sign-off with ``--record`` has not
been run on this layout, since another sign-off was in progress on the
machine, so timing, DRC, LVS and the record are unchecked by sign-off and
``runs/signoff.csv`` is unchanged.
