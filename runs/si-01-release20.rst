Crosstalk bound on release 2.0
==============================

The delay bound, the glitch check and the merged extraction were first run on
release 2.0's routed layouts and sign-off runs (686ba92), with release 2.0's
constraints, before any layout change of release 2.1. The bound reads the
sign-off parasitics of each level (extracted with sign-off's default coupling
threshold of 0.1 fF) and the merged extraction (no threshold).

Delay bound
-----------

Worst slack under the bound against nominal, in ps (``make xtalk-part``,
``xtalk-plane``, ``xtalk-flat-levels`` and ``xtalk-flat``).

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold at SS
     - hold at FF
   * - partition
     - -3.3 (+48.7)
     - +16.0 (+43.7)
     - -7.8 (+12.5)
   * - top
     - -101.5 (+20.4)
     - -22.3 (+32.2)
     - -39.8 (+10.1)
   * - flat, levels' files per copy, worst copy
     - -136.2 (``u_part0``)
     - +16.5
     - -7.8
   * - flat, levels' files, top's own paths
     - -87.3 (+23.3)
     - -32.5 (+32.2)
     - -41.3 (+10.7)
   * - flat, merged extraction, copies ``u_part0`` to ``u_part3``
     - -165.5, -20.7, -52.8, -138.8
     - +14.6 to +15.6
     - -8.6 to -8.9
   * - flat, merged extraction, top's own paths
     - -112.2 (+20.6)
     - -44.2 (+32.2)
     - -44.5 (+9.7)

Shift mode passes setup everywhere and has the functional mode's holds. The
input proof was clean in every session: every checked net showed its ground
capacitance plus the factor times its coupling, late and early.

The partition's worst setup path (``outstanding[0]`` to ``read_hdr[11]`` of a
column) loses 52.0 ps, 23.1 of it in the clock and 27.2 in the data. Its
most coupled nets are clock nets (``clknet_0_clk`` with 5.74 fF of coupling on
12.81 fF of ground, mostly M4 and M5). The FF hold loss of 24.3 ps is 14.2 ps
clock. At the top the setup loss is on the inbound bus into the copies' pins:
``ib_hdr[12]`` of lane 7 to ``u_part0/ib_hdr[124]`` loses 247.3 ps, 193.7 of it
in the data, on M6 segments such as ``net1282`` (87 um of M6, 19.44 fF of
coupling on 8.33 fF of ground). The top's hold misses are input paths, 45 to
60 ps of whose 64 to 80 ps loss is clock, because the timer gives no
reconvergence credit between a port's budget reference and the capture clock.
The merged extraction is 12 to 30 ps worse in setup than the levels' own.

Over the ten worst paths the clock carries 29% of the partition's setup loss
and 52 to 60% of its hold loss, and 20% of the top's setup loss and 57 to 80%
of its hold loss.

Two behaviours of the timer were found on the way. A plain
``read_spef -max -coupling_reduction_factor 2`` applies any factor other
than 0 as 1 unless the coupling is kept, so the partition read +36.1 ps where
the bound gives -3.3, and the input proof failed on it. Each unnamed ``-min``
or ``-max`` read also replaces the whole earlier set, so read once per copy
only the last copy kept its wires (about 1,100 nets per session failed the
proof). The check therefore reads with ``-keep_capacitive_coupling`` into
named sets for the late and early side, which ``define_scene`` attaches.

Glitch
------

Nets over their bar, worst peak in % of the supply (``make glitch-part``,
``glitch-plane``, ``glitch-flat``). The first form of the model added the whole
wire resistance to the holding resistance and ramped every aggressor at its
driver's fastest Liberty transition. The second takes the resistance that
each coupling shares with the path to the judged sink and the aggressor's
transition from timing.

.. list-table::
   :header-rows: 1

   * - level
     - coupled nets judged
     - first form
     - largest aggressor alone
     - second form
   * - partition
     - 19,155
     - 1,205
     - 6
     - 866, worst 59.1% (register)
   * - top
     - 39,846
     - 4,192
     - 4
     - 2,639, worst 60.5% (register)
   * - merged plane
     - 113,398
     - 9,352
     - 28
     - 6,387, worst 61.4% (register)

No clock net is over its bar (worst 15.8% in the partition, 11.7% at the top
and 17.9% merged). Clock gate enables miss at every level (96, 114 and 494
nets), among them ``ib_valid[6]`` into ``u_part0`` at 30.3% in the merged
plane. The partition's worst nets are held by AO32 and AO332 drivers of about
9.4 kohm at SS, the top's by the inbound bus's repeaters at FF. Every miss is
a net held high, by the weaker pull-up. The count of judged nets equals the
coupled nets in each file.

Merged extraction
-----------------

``make merged-extract`` joined 893 boundary nets per copy and found every
copy's 177,482 cells and 18,332 nets. Each copy's own nets couple 9.20, 36.92,
27.71 and 7.96 fF in all to top nets that do not meet that copy (1,109 to
5,508 pairs), and the boundary nets carry 29,829 fF of the layout's
69,523 fF of coupling. An interior net's capacitance is a median 1.6% above
the partition's own extraction, 1.3 points of which come from the threshold.
The flat timing of the merged extraction is +20.6 ps of setup and +9.7 ps of
hold, against +23.3 and +10.7 hierarchically. The layout tool's extraction
grounds the couplings between layers, so OpenROAD extracts the merged plane
(see the tools notes). The target took 322 s at 4 threads.
