Partition sign-off, first full run
==================================

The routed ``xbar_part`` (``build/part/final``, layout of ``make part-route``)
was run through every check with ``signoff/xbar_part.toml``, whose port
budgets come from the generated budget file, at four jobs. The run took
11 minutes. The verdict is FAIL: 22 checks passed and six failed. Of the six,
four fail on one run of the testbench on the RTL, one is the static IR drop
and one is the missing record row. An excerpt of the report is in
``runs/part-06-signoff.txt``.

Passed
------

Timing, clocks and the layout checks passed on the first run, so no ECO was
needed.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - flow, routed and extracted
   * - setup slack, SS, func
     - +23.4 ps
     - +20.8 ps
   * - setup slack, TT and FF, func
     - +103.2 ps, +144.0 ps
     - not timed at TT, +145.2 ps
   * - hold slack, SS, TT, FF
     - +38.3 ps, +21.8 ps, +12.5 ps
     - +37.4 ps, not timed, +13.1 ps
   * - setup slack, shift mode, SS
     - +5.75 ns
     - not timed
   * - mean clock arrival, SS, TT, FF
     - 159.7 ps, 115.9 ps, 91.9 ps
     - 161.2 ps, not timed, 92.5 ps
   * - clock skew, port register skew
     - 15.9 ps, 7.4 ps (bar 47.2 ps)
     -
   * - clock pin slew at TT
     - 30.8 ps (limit 60 ps)
     -
   * - router violations, opens, shorts
     - 0
     - 0
   * - DRC markers outside the rules that stock blocks break
     - 0 (16,155 in stock rules, on 36 of 140 windows)
     -
   * - cell area, utilization
     - 2,721.8 um2, 52.6%
     - 2,721.8 um2, 52.6%
   * - wire length, vias
     - 182,139 um, 169,370
     - 182,139 um, 169,370

The worst setup path is the one that the flow also reports::

  Startpoint: ib_valid[1] (input port clocked by clk)
  Endpoint: gen_input[1].u_inbound.u_data_gate.u_icg
            (rising clock gating-check end-point clocked by clk)
                                        0.0234   slack (MET)

The worst hold path is between two descriptor FIFO entries of column 1 at
FF (+12.5 ps). Equivalence with the synthesized netlist, the RTL comparison,
structure, crossings, the grid, LVS (SRAMs as black boxes) and the port
budgets (``sdc``) all passed.

Static IR drop
--------------

::

  fail drop/VDD: 31.096 % (at most 0.75), 218 mV at gen_input[5].gen_output[0].u_crosspoint.u_sram.u_mem (37.066, 78.72)
  fail drop/VSS: 21.914 % (at most 0.75), 153 mV at gen_input[5].gen_output[0].u_crosspoint.u_sram.u_mem (37.066, 78.72)

The worst point is the centre of an SRAM in the north row, where the power of
the whole macro is drawn. Sign-off counts 7.34 mW for each SRAM: 5.84 mW of
clock pin energy from the SRAM's Liberty view and the 1.5 mW of the
configuration's ``macro_mw``, which is added on top. The 16 SRAMs make 117 of
the partition's 122 mW. The specification assumes 1.5 mW for each.

.. list-table::
   :header-rows: 1

   * - region, VDD
     - worst drop
   * - logic band, below y = 36.7 um
     - 2.2 mV (0.31%)
   * - SRAMs of the south row
     - 13 to 22 mV
   * - cells in the channels of the north row
     - 11 mV
   * - SRAMs of the north row
     - 128 to 218 mV

The north row lies under the M6 band reserved for the top, which has no
partition straps. Its supply comes only up the M5 straps (0.12 um at a pitch of
5.4 um) from the last M6 straps at y = 60.4 um, through cuts of 11.8 ohm (V4
and V5) and 16 um or more of M5. Solved again on sign-off's grid model with 1.5
mW for each SRAM, the same grid still drops 44.5 mV (6.4%) at the same SRAM,
and 4.4 mV (0.63%) in the south row. Even M5 over the whole width of a north
SRAM, split between the two nets, would leave about 1.7 ohm to its centre, or
3.7 mV at 1.5 mW and 18 mV at 7.34 mW. The limit of 0.75% (5.25 mV) is
therefore out of reach for the north row with the reserved band where it is, at
the power that sign-off counts, and the grid was not changed. It needs a
decision on the band or on the SRAM power that the configuration counts.

Testbench
---------

``bench``, ``coverage``, ``mutants`` and ``gatesim`` all fail on the same run
of the testbench, on the RTL as well as on both netlists, so the layout is not
the cause::

  fail run/test=errors: BENCH FAIL 68845700 ns edge 73008: register 0210 reads 00000001, expected 00000000

The other twelve runs passed (egress 542.95 Gb/s, latency 8 cycles).

Record
------

``record`` fails because ``runs/signoff.csv`` has no row for ``xbar_part``.
It needs a run with ``--record`` whose file is committed.

Not checked
-----------

The SRAM timing rests on its typical-only view, so paths through it are
estimates. The DRC deck ran on 36 of the die's 140 windows of 10 um. Antennas
were not judged, since the kit has no antenna rules. Crossings were not
searched in the shift mode, which only shifts the chains. The figure for M5
over a whole north SRAM is a hand estimate, not a run.
