Top routing
===========

``make plane-final plane-gds`` routes ``xbar_plane`` on M2 to M7 and writes
``build/plane/final/xbar_plane.def``, its netlist and parasitics, and the GDS
merged with the partition's. Over the partitions the top has only the open
M6 band of their abstract and M7. The grid is the strip's M5 and M6 straps,
M7 straps of 0.544 um at 10.8 um over the whole die, which join the
partitions' M6 supply pins, and an M8 and M9 mesh of 1.6 um at 21.6 um. The
M6 to M7 vias take a cut pitch of 0.34 by 0.08 um and the M8 to M9 vias one
of 0.114 um, as the spacing of V6 and V8 needs.

First run: congestion in the strip
----------------------------------

With the strip of the floorplan (55.08 um) global routing stopped with
congestion: 4% of the die asked for more tracks than it has, up to 177% near
(348.8, 45.6) um. All 10,416 congested gcell edges were horizontal ones at x = 200 to 250 um
and 300 to 350 um, the two halves of the ingress. Every lane drives its 86
inbound bits to all four partitions, so each cut through the ingress carries
about 1,250 to 1,500 nets, and the group tables close M1 to M4 over 42 of the
55 um of strip height there. Lower layer adjustments (0 on M4 to M7, or on
all layers) left the peak at 164 to 171%. A buffer for each half of the
broadcast, placed at the inner partition's pin, cut the nets across the
middle of the ingress but raised the peak to 214%, because the 1,344 buffers
stood in one row under the partitions, and it was dropped.

The strip is now 73.44 um (272 rows), which keeps the tables centred and
adds 18 um of M2, M4 and M6 above and below them. The die grows from 550.584
x 154.710 um to 550.584 x 173.070 um, and the partitions move up to y =
76.032 um, which lengthens the farthest inbound run by about 18 um (about
15 ps at the budgets' 850 ps/mm). Global routing then finished, with 1,516
gcell edges over the adjusted capacity and free tracks left on every one.

Second run: shorts at the partition pins
----------------------------------------

Detailed routing then ended with 5,402 violations, nearly all shorts on M3,
M5 and M6 along the south edge of each partition, between a top net and the
partition (for example on M3 from (10.548, 76.009) to (10.566, 76.070) um,
at a pin of ``u_part0``). Sign-off's router check of that layout reported
the same::

  fail rules/Short/M3: 1788 in .../routing/violations.txt: _04849_ and inst:u_part3 at 474.813 76.020 um, ...

The partition abstract draws its M1 to M6 obstructions from y = -0.023 um,
past its own outline, and over its pins, so every wire that reaches a pin
shorts with them. The partition's GDS has metal below its outline only on M1
and M2 (its rails, to -0.036 um), V1 to V3 and on M3 (30 pin stubs, to
-0.017 um), none on M5 or M6. The top now routes against a copy of the
abstract whose pin layers, M3 and M5, are cut back to the outline
(``flow/plane/clip_abstract.py``). The other layers keep the margin, so that
no top wire comes near the partition's rails. Cutting back every layer also
routed clean. With the pin layers cut back the router ends with no
violation, and antenna checking finds none (ASAP7 has no antenna rules).

Sign-off reads the partition's own abstract, so it found these shorts
although the top had been routed clean against the copy. The partition's
views of 05:44 draw their obstructions from the outline, the copy then
equals the abstract, and sign-off's router check of the second
layout passes.

Third run: a denser grid for the drop
-------------------------------------

With the partition's routed views the first sign-off of the second layout
failed only on static IR drop, whose worst points lay inside the partitions::

  fail drop/VDD: 2.7361 % (at most 2.25), 19.2 mV at u_part1 (206.172, 98.948)
  fail drop/VSS: 2.5786 % (at most 2.25), 18.1 mV at u_part3 (482.652, 99.137)

The partitions draw their current through the M7 straps that cross their M6
supply pins, and through the M8 and M9 mesh above them. The M7 straps now
stand at 5.4 um instead of 10.8 um, and the M8 and M9 straps are 2.0 um wide
(the layers' largest) at 10.8 um instead of 1.6 um at 21.6 um. The drop fell
to 1.14% on VDD and 1.36% on VSS.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - second layout
     - third layout
   * - grid, M7 / M8 and M9
     - 0.544 at 10.8 / 1.6 at 21.6 um
     - 0.544 at 5.4 / 2.0 at 10.8 um
   * - cells, fill and taps aside
     - 47,361
     - 48,532
   * - repair buffers / clock buffers
     - 24,247 / 331
     - 25,408 / 341
   * - standard cell area, fill and taps aside
     - 5,976 um2
     - 6,092 um2
   * - global route, after repair
     - 295 edges over the adjusted capacity, all with free tracks
     - 437 edges, all with free tracks
   * - setup at global route, SS (WNS / TNS)
     - -17.6 / -64.2 ps
     - -71.9 / -628 ps
   * - setup on extracted wires, SS (WNS / TNS)
     - +25.3 ps / 0
     - +10.1 ps / 0
   * - hold on extracted wires, SS / FF
     - +31.9 / +8.6 ps
     - +20.7 / +6.9 ps
   * - router violations
     - 0
     - 0
   * - sign-off setup SS / hold FF
     - +37.0 / +6.2 ps
     - +13.8 / +5.4 ps
   * - static IR drop VDD / VSS (at most 2.25%)
     - 2.74% / 2.58%
     - 1.14% / 1.36%

The die stays 550.584 x 173.070 um. Each layout took about 2 minutes of wall
time from synthesis to GDS on 4 threads, with at most 2.0 GB, and the GDS
merge ended with no error (the group tables and slot memories are empty by
intent). The worst setup path of the third layout runs from ``u_part3`` on
its slot return pins into the pending credit count (+13.8 ps at sign-off).
The flow's figures rest on the typical-only table and slot memory views and
on the partition's views, not on flat timing.
