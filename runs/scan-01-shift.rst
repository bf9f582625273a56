Scan shift simulation
=====================

Every scan chain of ``xbar_part`` and ``xbar_plane`` is shifted in the
simulator on the stitched netlist, from an unknown start, with the kit's cell
models and no timing. ``make scan-shift-part`` and ``make scan-shift-plane``
run it. ``scripts/scan_shift.py prepare`` writes the testbench, its stimulus
and the file list into ``build/scan/<level>/run``, the simulator runs the
testbench, and ``scripts/scan_shift.py check`` judges its output. The
commands of the simulator and of the place-and-route tool for these targets
are in ``tools/scan.mk``.

Method
------

All chains shift at once, with ``scan_en`` high, every other input low and
both clocks running alike at a period of 10 ns. Each chain gets the same
stimulus, with L the longest chain in the report:

.. list-table::
   :header-rows: 1

   * - cycles
     - stimulus
   * - 1
     - a single 1
   * - 2L + 15
     - 0
   * - 2L + 16
     - 1100 repeated, started one bit later for each chain, so that two
       chains crossed over do not match
   * - L + 16
     - 0

``scan_in`` is driven and ``scan_out`` sampled 5 ns before each rising edge.
The chain length found is the cycle on which the walking 1 reaches
``scan_out``, and the inversion found is the level of the zeros after it.
Every SDFH flop inverts, so a chain is inverted when its flop count is odd. A
chain passes when all of these hold:

- the length found equals the flop count of the layout's chain report
- the inversion found equals the parity of that count
- every bit from the walking 1 on equals the stimulus, delayed by that length
  and inverted by that parity
- no bit from the walking 1 on is X

A chain whose output never shows the walking 1 fails with the cycle from which
it stayed steady, which is the number of flops between the break and
``scan_out``. The check exits with 1 on a failed chain, and with 1 or 2 when
the testbench cannot be built, the simulation does not reach its last cycle or
it reports any error but the SRAM collisions described under Notes.

The partition netlist is written from ``5_place.odb`` in the same way as the
equivalence netlist, with the scan outputs kept. The netlists after global
placement and after routing hold the same chains. The top is simulated with
its own netlist, the partition netlist under all four instances and the models
of both SRAMs. Its expected lengths add the partition's chain ``k`` four times
to the top's own segment of chain ``k``, whose report ends at
``u_part0/scan_in[k]``.

Partition
---------

.. list-table::
   :header-rows: 1

   * - chain
     - flops in the report
     - length found
     - inverted
     - bits compared
     - result
   * - 0
     - 1,064
     - 1,064
     - no
     - 4,304
     - pass
   * - 1
     - 1,064
     - 1,064
     - no
     - 4,304
     - pass
   * - 2
     - 1,064
     - 1,064
     - no
     - 4,304
     - pass
   * - 3
     - 1,061
     - 1,061
     - yes
     - 4,307
     - pass

The run took 5,368 cycles and about a second. It printed::

  chain 0 scan_in[0] -> scan_out[0]: length 1064 (report 1064), inverted no (report no), 4304 bits compared, PASS
  chain 1 scan_in[1] -> scan_out[1]: length 1064 (report 1064), inverted no (report no), 4304 bits compared, PASS
  chain 2 scan_in[2] -> scan_out[2]: length 1064 (report 1064), inverted no (report no), 4304 bits compared, PASS
  chain 3 scan_in[3] -> scan_out[3]: length 1061 (report 1061), inverted yes (report yes), 4307 bits compared, PASS
  scan shift xbar_part: PASS, 4 of 4 chains pass, 375 SRAM read and write collisions ignored

The same result came with seeds 1, 2, 3, 7 and 11, after global placement
(``5_1_global.v``) and on the routed netlist (``final/xbar_part.v``), whose
clock tree has 181 buffers and whose repair has added 3,168 hold buffers.

Top
---

The top was run on its routed netlist (``final/xbar_plane.v``), first with the
placed partition netlist under it and then with the routed one, with the same
result. Chains 0 to 3 hold 1,190, 1,190, 1,190 and 1,189 flops of the top and
then four partition chains each.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - top flops
     - partition flops
     - length found
     - inverted
     - bits compared
     - result
   * - 0
     - ``clk``
     - 1,190
     - 4,256
     - 5,446
     - no
     - 21,832
     - pass
   * - 1
     - ``clk``
     - 1,190
     - 4,256
     - 5,446
     - no
     - 21,832
     - pass
   * - 2
     - ``clk``
     - 1,190
     - 4,256
     - 5,446
     - no
     - 21,832
     - pass
   * - 3
     - ``clk``
     - 1,189
     - 4,244
     - 5,433
     - yes
     - 21,845
     - pass
   * - 4
     - ``reg_clk``
     - 87
     - 0
     - 87
     - yes
     - 27,191
     - pass

The run took 27,278 cycles, about four minutes the first time and a few
seconds when repeated. It printed::

  chain 0 scan_in[0] -> scan_out[0]: length 5446 (report 5446), inverted no (report no), 21832 bits compared, PASS
  chain 1 scan_in[1] -> scan_out[1]: length 5446 (report 5446), inverted no (report no), 21832 bits compared, PASS
  chain 2 scan_in[2] -> scan_out[2]: length 5446 (report 5446), inverted no (report no), 21832 bits compared, PASS
  chain 3 scan_in[3] -> scan_out[3]: length 5433 (report 5433), inverted yes (report yes), 21845 bits compared, PASS
  chain 4 scan_in[4] -> scan_out[4]: length 87 (report 87), inverted yes (report yes), 27191 bits compared, PASS
  scan shift xbar_plane: PASS, 5 of 5 chains pass, 10242 SRAM read and write collisions ignored

Bad inputs
----------

Two damaged copies of the partition netlist were made by the script in the
run folder. ``--cut 2`` ties the SI of the middle flop of chain 2 low, and
``--bypass 1`` joins the SI of the flop after the middle of chain 1 to the
middle flop's SI, which leaves that flop out. Both failed, and the other
chains still passed::

  chain 2 scan_in[2] -> scan_out[2]: length none (report 1064), inverted unknown (report no), 0 bits compared, FAIL: no walking 1 at scan_out, steady at 1 from cycle 533
  scan shift xbar_part: FAIL, 3 of 4 chains pass, gen_column[1].u_column.ob_data[30]$_DFF_P_ has its SI tied low

  chain 1 scan_in[1] -> scan_out[1]: length 1063 (report 1064), inverted yes (report no), 4305 bits compared, FAIL: length differs from the report by -1, inversion differs from the report
  scan shift xbar_part: FAIL, 3 of 4 chains pass, gen_column[0].u_column.ob_data[55]$_DFF_P_ is left out of the chain, 787 SRAM read and write collisions ignored

The cut flop is the 532nd of 1,064, so 533 flops lie between it and
``scan_out``, as the steady cycle shows. At the top, ``--cut 0`` tied low the
SI of the 595th of the top's 1,190 flops on chain 0, and only that chain
failed::

  chain 0 scan_in[0] -> scan_out[0]: length none (report 5446), inverted unknown (report no), 0 bits compared, FAIL: no walking 1 at scan_out, steady at 0 from cycle 4852
  scan shift xbar_plane: FAIL, 4 of 5 chains pass, g_input[1].u_lane.cell_deducted[2]$_SDFF_PP0_ has its SI tied low, 50 SRAM read and write collisions ignored

A partition netlist with a cell that has no model, and one with a pin that its
cell lacks, each ended with ``FAIL`` before the first cycle.

.. list-table::
   :header-rows: 1

   * - netlist
     - chain 1
     - chain 2
     - verdict
   * - placed, as written
     - 1,064, pass
     - 1,064, pass
     - pass
   * - chain 2 cut
     - 1,064, pass
     - none, fail
     - fail
   * - one flop of chain 1 left out
     - 1,063 and inverted, fail
     - 1,064, pass
     - fail

Notes
-----

At the time of these runs the SRAM model reported a write and a read of one
word on the same edge as an error. The shifted values reach the SRAM pins
through the functional logic, so such collisions occur during shift at
random. They were counted and did not fail the run, because shift ignores the
D inputs that SRAM data can reach. Any other error in the log fails it. The
model now returns unknown data there without a message.

The kit's models cover the RVT cells only. Each LVT cell of the netlist is
simulated by a wrapper of its RVT twin, which the script writes into the run
folder.

Not checked
-----------

The simulation has no delays, so hold on the shift paths is left to the
timing of the shift mode. The capture cycle and the function of the flops in
test mode are not simulated.
