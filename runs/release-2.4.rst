Release 2.4
===========

The release run is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone
of 75c295e, with an empty build folder outside the checkout, the locked
files beside the clone and 4 threads, followed by ``make handoff`` in the same
clone. The run started with the four-state resets run, rebuilt the partition
and the top's layout from release 2.2's RTL (taken from b3c8981) to its repair
on the routed layout, applied the metal-only ECO that brings release 2.3's
credit check and ``REVISION`` value onto the top's spare cells (run record
'Release 2.4 ECO'), built the netlist of the RTL that sign-off compares the
top with, signed off the partition and the top with the release bars, and ran
the project's own checks: flat timing with the budget check, the group
margins, scan shift of both levels on netlists written from their routed
layouts, the floorplan and chain check of both routed layouts (the top's with
the ECO's spare cells counted as in use), SLVT and IR, the table address aim,
the merged extraction, and both forms of the crosstalk bound and the glitch
check of each level and of the merged plane, the windowed form held with its
known misses. The lock check compared the limits, testbench, model, SRAM
models and cases with their locked copies, and the record check compared both
levels with ``runs/signoff.csv``, which the working build's full sign-off had
renewed (``--record``) on the same layouts.

A first release run, on 003bfaa, was stopped during the top's sign-off: its
``make signoff`` no longer built the netlist of the RTL, which the top's
layout had needed before, and sign-off's checks that read it stopped
(``files.synth: there is no file build/plane/1_synth/xbar_plane.v``). 75c295e
builds it as a step of its own.

.. list-table:: Steps, wall time and verdict
   :header-rows: 1

   * - step
     - verdict
     - wall time
   * - four-state resets run
     - pass
     - 5 s
   * - partition from synthesis to layout, GDS and views
     - pass
     - 86 s
   * - sign-off of ``xbar_part``, release bars
     - SIGNOFF PASS, 29 checks, record 23 of 23
     - 809 s
   * - top from release 2.2's RTL to its repair stage, the ECO, the netlist
       of the RTL, GDS and bump feed points
     - pass
     - 147 s
   * - sign-off of ``xbar_plane``, release bars
     - SIGNOFF PASS, 31 checks (frozen and goals among them: no cell added,
       removed, moved or resized, 939 nets rerouted), record 24 of 24
     - 2,142 s
   * - flat timing with the budget check, group margins, scan shift,
       floorplan, SLVT, IR and table address checks, merged extraction,
       crosstalk bound and glitch check of both levels and the merged plane
     - PASS; flat timing, group margins and the table address aim (+26.9 ps)
       with no known miss, the bound and the glitch check with their known
       misses
     - 3,165 s
   * - ``make signoff`` in all
     - pass
     - 105 min 54 s
   * - ``make handoff``
     - pass, MANIFEST at 75c295e
     - 1 min 25 s
   * - ``signoff lock``
     - LOCK PASS
     -

The final DEF of the top equals that of the working build byte for byte, and
so does the partition's, so the working build's figures and the release
run's are the same. Each level's check list, with the notes that sign-off
gave, and the heads of the bound's and the glitch check's reports are in
``runs/release-2.4.txt``.

Releases 2.2, 2.3 and 2.4
-------------------------

Timing is setup at SS and hold at FF on sign-off's extraction. Release 2.2's
and 2.3's figures are from their release runs at b3c8981 and ae60f65.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2
     - release 2.3
     - release 2.4
   * - partition, setup and hold, nominal
     - +20.4, +13.3 ps
     - the same
     - the same (the same layout)
   * - top, setup and hold, nominal
     - +27.1, +6.7 ps
     - +4.0, +5.1 ps
     - +26.9, +6.4 ps
   * - top's table address setup (aim +15 ps)
     - +27.1 ps (``in_hdr[100]`` into table 6)
     - +4.0 ps (``in_hdr[103]`` into table 6), aim not met
     - +26.9 ps (``in_hdr[100]`` into table 6)
   * - top under the bound, release 2.1's form
     - -79.9, -37.9 ps
     - -99.5, -53.5 ps
     - -81.1, -41.1 ps
   * - top under the bound, windowed
     - -50.8 (58 endpoints), -21.0 ps (46)
     - -67.0 (113), -21.5 ps (37)
     - -52.9 (62), -19.4 ps (35)
   * - flat, worst copy, setup under the bound in both forms
     - -104.0, -54.4 ps (``u_part3``)
     - -142.9, -101.5 ps (``u_part0``)
     - -104.3, -54.6 ps (``u_part3``)
   * - flat, top's own paths, setup and hold at FF, windowed
     - -67.3, -26.7 ps
     - -95.6, -28.6 ps
     - -65.3, -29.6 ps
   * - glitch, nets over a bar, release 2.1's form (partition, top, merged)
     - 865, 3,373, 7,032
     - 865, 3,252, 6,870
     - 865, 3,374, 7,032
   * - glitch, nets over a bar, windowed (partition, top, merged)
     - 145, 230, 744
     - 145, 192, 744
     - 145, 228, 745
   * - glitch, worst windowed peak, 20% and 30% bars, merged plane
     - 51.35%, 54.03%
     - 52.31%, 52.86%
     - 51.35%, 54.07%
   * - group margins, least setup and hold over groups, copies and levels
     - 20.4 ps setup (outbound, partition), 13.3 ps hold (inbound,
       partition), no known miss
     - the same
     - the same
   * - flat timing, least setup and hold over the groups and copies
     - +91.8, +45.6 ps
     - +87.5, +53.6 ps
     - +92.0, +45.6 ps
   * - workload power of the plane, TT
     - 171.5 mW
     - 171.6 mW
     - 171.5 mW
   * - static IR drop, sum of both levels, VDD and VSS
     - 1.87%, 2.32%
     - the same
     - the same
   * - cells after synthesis, partition and top
     - 10,782 and 26,414
     - 10,782 and 26,443
     - 10,782 and 26,443 (the layout's netlist of release 2.2's RTL:
       26,414)
   * - placed cells, partition and top
     - 16,897 and 42,234
     - 16,897 and 43,369
     - 16,897 and 42,234, of them 130 spare cells in use
   * - ``REVISION``
     - 0x00000202
     - 0x00000203
     - 0x00000203

The top's cells and places are release 2.2's, and its table address path is
the same path; it reads 0.2 ps less than release 2.2's because the port
budgets now count from another register (run record 'Release 2.4 ECO'). The
windowed figures of the top's input paths moved for the same reason, by up to
2 ps either way.

Known misses
------------

``flow/known_misses.tsv`` lists 746 endpoints of the windowed bound (6 in the
partition, 132 at the top, 608 flat, both modes) and 1,118 nets of the
windowed glitch check (145, 228 and 745), each with its figure, written by
``make known-miss-entries`` from the working build's lists with release 2.2's
list held (``KNOWN_MISS_HOLD``). 1,120 entries are release 2.2's as they
stood, the partition's among them; the 744 others are new or weaker and name
the ECO's three forms in their causes. Every check printed the entries it
used and passed with no miss outside them. The group margins need no entry.

Not checked
-----------

The new and weaker entries were not traced endpoint by endpoint or net by
net. The damaged header bench is not part of ``make signoff`` (it runs in
CI). CI ran on a fresh clone of 003bfaa with an empty home folder (11 min
39 s), which differs from 75c295e only in the step list of ``make signoff``.
