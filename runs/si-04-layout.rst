Windowed bound: layout attempts
===============================

Release 2.2's layouts were built several times to close the windowed bound
(specification, 'Signal integrity') while the nominal sign-off kept passing.
Every attempt ran the level's flow from the same RTL (``REVISION``
0x00000202) at 4 threads. Nominal figures come from ``signoff run ...
--only timing`` on the result, and the windowed figures from ``make
xtalk-part`` and ``xtalk-plane`` on those runs, with the windowed form as
committed at 3577172 (before the fixes of the design review's findings W1 to
W3). Setup is at SS and hold at FF, in ps, with the endpoints below 0 in
brackets. The top's attempt T1 took release 2.1's partition, T2 to T5 the
partition of attempt P1, and the final top that of P3. From T3 on, the top's
repairs hold the copies' pins to the top's share of each budget.

Partition
---------

The partition's budget constraints now carry the top's loads and transitions
(run record 'Partition port budgets', release 2.2), which took 50 to 55 ps
from the slot return and outbound ports on release 2.1's layout.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - nominal setup, hold
     - windowed setup, hold
     - outcome
   * - P1
     - release 2.1's flow with the new budget constraints
     - +27.0, +10.8
     - -36.6 (12), +4.0
     - not kept: a column's ``read_hdr`` from a FIFO's ``not_empty``, and
       inbound ``beat_data``
   * - P2
     - the layout tool's setup repair timed with the coupling of the nets
       whose windows meet (twice the coupling late), hold repair on nominal
       timing
     - +18.1, +6.8
     - -5.3 (2), +3.7
     - not kept: ``ob_hdr[29]`` and ``ob_hdr[27]`` with the top's load
   * - P3
     - P2 with the repairs' setup margin at 30 ps in place of 15
     - +20.4, +13.3
     - +2.0, -3.9 (3)
     - kept: three SRAM write data pins of a crosspoint
       (``gen_input[5].gen_output[1]``, ``gen_input[0].gen_output[1]``)
       stay below 0 at FF
   * - P4
     - P3 with the hold margin at 25 ps in place of 15
     - -14.7, +15.5
     - not run
     - not kept: nominal setup broken

The layout tool keeps the timing aim in its database, and the views written
from P2's and P3's database at first took it in: the slow view's minimum
period rose from 834 to 902 and 928 ps, above the 869 ps clock, and the top
failed its minimum period check at each copy's clock pin (-32.6 ps). The
views are now written with the aim ended (797.9 ps for P3).

Top
---

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - nominal setup, hold
     - windowed setup, hold
     - outcome
   * - T1
     - twice the layers' spacing on the whole inbound bus and every ``in_*``
       port's repeater chain (8,813 nets, 12,321 after repair)
     - not reached
     - not reached
     - abandoned: wire length from 813 to 1,181 mm, -247 ps at global
       route, 2,010 violations after detailed routing and an extraction that
       refused the layout
   * - T2
     - the layout tool's timing with twice the coupling of the nets whose
       windows meet, in every stage, setup and hold, without the budgets at
       the copies' pins
     - -89.8, +13.6
     - -161.7 (120), +6.6
     - not kept: no copy endpoint below 0, but 2,336 hold buffers on the
       table address ports broke their setup
   * - T3
     - twice the spacing on the 2,473 nets that serve only ``u_part0`` or
       ``u_part3`` and on the ``in_hdr`` and ``in_sop`` chains (835 nets),
       given again ahead of detailed routing, which drops a rule that it was
       not given with the clocks
     - +23.9, +3.0
     - -90.3 (131), -45.5 (52)
     - not kept: the spaced nets detour, the bus to both far copies and the
       tables get worse, and detailed routing took 12 minutes
   * - T4
     - as T2, with hold repair on nominal timing
     - -41.3, +9.4
     - -85.7 (103), +5.5
     - not kept: no copy endpoint below 0, table address ports broken
   * - T5
     - the windowed timing only for the setup repair on the global routes
     - +22.7, +2.9
     - -62.9 (51), -17.1 (36)
     - kept in form: 19 bus endpoints into ``u_part3`` and ``u_part0`` and the
       table address ports below 0
   * - final
     - T5 with the partition of P3
     - +27.1, +6.7
     - -48.4 (49), -16.4 (28)
     - kept: every endpoint below 0 is a table address or write enable pin

The table address ports are the one group that no attempt closed. Their
input delays of 0 and 420 ps are locked, so their windows span the whole
input window and overlap every neighbour, and their capture is an SRAM clock
pin whose arrival counts late on a setup path and early on a hold path. Any
buffer for hold costs setup one for one there (T2 and T4), and spacing made
the port nets detour (T3).

Not checked
-----------

The attempts were judged at the top level and the partition. The merged
plane and the glitch check were run on the final layouts only (run record
'Release 2.2'). T3's layout was timed once, after the rule was given again
ahead of detailed routing. A first T3 run without that step lost the rule at
detailed routing and reproduced release 2.1's figures (-77.7 and -11.9).
