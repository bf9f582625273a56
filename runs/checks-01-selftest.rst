Floorplan and target checks: self-test and first layouts
=========================================================

The project's own checks cover the floorplan, scan and layer targets of both
levels (``scripts/check_floorplan.py``), the SLVT share of each level and the
static IR drop of both levels added per rail (``scripts/check_targets.py``).
They run from ``flow/checks.mk`` as ``check-floorplan-part``,
``check-floorplan-plane``, ``check-slvt`` and ``check-ir``. A check exits with 1
on a missed target and with 2 when an input is missing or cannot be read, and
it prints a ``FAIL`` line in both cases.

The latency target (13 cycles) has no check of its own. The testbench's
``FIGURE latency_cycles`` line becomes the sign-off figure
``bench_latency_cycles``, which the top's locked limits already bound by a goal,
so a second check would repeat the sign-off command.

Self-test
---------

``make check-selftest`` runs every check on a good case and on bad cases in
``tests/cases/checks/``. Each bad case differs from the good one in one place.
A case passes only when the check exits with the expected status and prints the
expected line. The cases use the kit's technology, cell and memory LEF files,
with a lumped logic cell and an abstract of the partition that exist only for
these tests. All 31 cases passed. These are the lines that the checks printed
on the bad inputs::

  FAIL outline: die 145.152 x 110.160 um, aspect 1.318 (1.4 within 5%)
  FAIL utilization: 52.2% (4109 um2 of cells, 0 of taps and 3745 of macros over a core of 15049 um2) in tests/cases/checks/part_floorplan_dense.def (46% within 2 points)
  FAIL pins/south: 16 of 17 placed pins on the south edge, off it: ib_data[64] on the east edge (x 145.068, y 49.992)
  FAIL pins/layers: 16 of 17 placed pins on vertical layers, not vertical: ib_data[128] on M4
  FAIL memories/orientation: XP(2,0) is N, planned FN (mirrored)
  FAIL memories/channels: input 2: pins face west and west, not one channel
  FAIL keepouts: cells inside a keep-out: 1 (u_scan_buf (BUFx2_ASAP7_75t_R) at (9.000, 48.060) by gen_input[0].gen_output[0].u_crosspoint.u_sram.u_mem)
  FAIL band: M6 blocked from y 77.760 to 103.680 um, 25.920 of 103.680 um (25.0%, a third within 5%)
  FAIL scan/flops: 7 scan flops, plain flops left: 1 (gen_lane[3].u_second (DFFHQNx1_ASAP7_75t_R))
  FAIL scan/enable: 8 scan flops, 1 clock gates and 0 blocks on scan_en; 1 off it: gen_lane[2].u_first/SE from u_tie (TIELOx1_ASAP7_75t_R)
  FAIL scan/chain1: 1 flops from scan_in[1], stops at net q1a after 1 flops, clocked by clk (1)
  FAIL scan/chains: chains not stitched (no scan flop is on a chain from scan_in)
  FAIL settings/signal_layers: signals up to M7 (top layer M6)
  FAIL partitions/orientation: u_part2 is FN
  FAIL partitions/channels: 6.048, 6.048, 14.048 um between neighbours (at most 12 um)
  FAIL tables/strip: 7 of 8 in the strip below the partitions (y 57.240), outside it: g_input[5].u_table.u_sram.u_mem
  FAIL pins/middle: 21 of 22 in_*, reg_*, clock, reset and scan pins in the middle third of the south edge (x 201.024 to 402.048), outside it: in_data[511]
  FAIL pins/outputs: 6 of 7 out_* pins of outputs 2k and 2k+1 under u_part<k>, elsewhere: out_valid[4] (output 4) at x 120.012
  FAIL scan/chain4: 2 flops from scan_in[4] to scan_out[4], clocked by reg_clk (1) and clk (1)
  FAIL settings/signal_layers: signals up to M8 (top layer M7)
  FAIL slvt/netlist: 3 of 8 cells are SLVT, 37.5% (at most 25%); LVT 1, RVT 4, in tests/cases/checks/slvt_over.v
  FAIL ir/VDD: 0.700% in the partition and 2.400% at the top, 3.100% together (at most 3%)
  FAIL cannot run: tests/cases/checks/ir_plane_not_run.json holds no ir check (verdict OPEN, not run: ir)
  FAIL cannot run: 1 masters of tests/cases/checks/plane_placed.def are in no LEF file given: xbar_part

The missing-file cases of each script also ended with ``FAIL cannot run`` and
exit status 2. The report files of the IR cases follow the layout of the
sign-off command's ``report.json`` (figure ``ir_drop_pct`` and one item
``drop/NET`` per rail). They were written for this test and hold no measured
figure.

First layouts
-------------

The checks were then run on the first placed databases of both levels. The
partition's floorplan stage is kept only as a database, so its DEF was written
from ``2_floorplan.odb`` by the place-and-route tool in a scratch folder for
this run.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - floorplan, partition
     - ``5_place.def``, ``2_floorplan.def``, with chains
     - pass, 27 items
   * - floorplan, top
     - ``4_place.def``, with chains
     - fail, 2 of 18 items
   * - SLVT
     - both placed DEFs
     - pass, 0.0% at both levels
   * - IR drop
     - both sign-off reports
     - cannot run, no report

Lines from the partition::

  PASS outline: die 132.408 x 92.880 um, aspect 1.426 (1.4 within 5%)
  PASS utilization: 46.0% (1906 um2 of cells, 69 of taps and 3745 of macros over a core of 12431 um2) in part_2_floorplan.def (46% within 2 points)
  note: utilization of part_5_place.def: 50.4% (2383 um2 of cells, 67 of taps and 3745 of macros over a core of 12298 um2)
  PASS memories/channels: each pair's pins face one channel of 16.382 to 16.382 um
  PASS band: M6 blocked from y 61.872 to 92.880 um, 31.008 of 92.880 um (33.4%, a third within 5%)
  PASS scan/chain0: 1064 flops from scan_in[0] to scan_out[0], clocked by clk (1064)
  PASS scan/coverage: 4253 of 4253 scan flops on a chain

Lines from the top::

  PASS partitions/channels: 7.560, 7.560, 7.560 um between neighbours (at most 12 um)
  PASS pins/middle: 962 of 962 in_*, reg_*, clock, reset and scan pins in the middle third of the south edge (x 185.544 to 371.088)
  PASS pins/outputs: 800 of 800 out_* pins of outputs 2k and 2k+1 under u_part<k>
  FAIL scan/flops: 0 scan flops, plain flops left: 4846 (g_input[0].u_credit.copy[0][0]$_SDFF_PP0_ (DFFHQNx1_ASAP7_75t_R), ...)
  FAIL scan/chains: chains not stitched (no scan flop is on a chain from scan_in)

The two misses at the top are real. Its placed database has no scan flops yet,
so the flops must be swapped and chain 4 and the top's share of chains 0 to 3
stitched before the check can pass. Chains 0 to 3 already run through the four
partitions in the netlist.

Not checked
-----------

* The IR sum, because neither level has a sign-off run yet.
* Keep-outs around the group tables. The top's DEF has no halo and its
  settings name none, so the check prints a note and judges nothing there.
* The order of the inbound pins under their channels in the partition.
