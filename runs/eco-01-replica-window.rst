Release 1.2 ECO
===============

The read window ``REPLICA[r][w]`` is built as a functional ECO on the routed
top of release 1.1, rebuilt from its own scripts at 4 threads. The plan and
its estimate are in 'Specification', section 'Release 1.2 ECO'. Every run
below is ``make eco-final`` on that top, judged first by the flow's final
report (setup at SS and hold at FF on the extracted wires) and then by
sign-off. The partition and its views are those of release 1.1.

The first patch
---------------

The equivalence listing of the released and the patched synthesized netlists
gave 51 registers whose next state differs. With the first RTL patch, in
which a window read was not a register access, the patch script found no
equal in the layout for the register read mux of ``access_rdata`` and copied
1,722 gates. New cells started at the mean place of every cell they connect
to, which drew the whole read mux into the middle of the strip, and the
router gave up on it::

    [WARNING DRT-9910] 45194 violations are left after 0 rounds; this call does not close the route.
      717 at ( 265.67 45.69 ) - ( 271.98 48.17 ): more nets than tracks

The patch was changed so that ``register_access`` keeps its released form and
the read data and done flag of the replica being read are kept nets. The
script now checks, on random patterns, that the released cone with replica 0's
read data and done flag replaced by those nets computes the patched next
state, and moves only the pins on them. 32 of the 51 registers keep their
released logic that way, and 200 gates were copied.

Timing of the new paths
-----------------------

.. list-table:: Runs on the routed top, flow's final report
   :header-rows: 1

   * - run
     - worst setup at SS, ps
     - on
     - cause and the fix that followed
   * - repair with the start cells held alone
     - +4.2
     - table 6 address
     - repair on the placement estimate rebuilt buffers of release 1.1 on the
       lookup path (+46.6 ps there before); every untouched net is held
   * - untouched nets held, no setup repair
     - -293.6
     - ``access_rdata[12]``
     - address decode to the replica select to the AND-OR, all in x1
       cells; setup repair on the new cells, margin 0
   * - setup repair, margin 0
     - +2.7
     - ``access_rdata[0]``
     - too little against sign-off, which read the top 14 ps worse than the
       flow at release 1.1; margin 40 ps
   * - margin 40 ps
     - -19.3
     - ``access_rdata[0]``
     - the decoded done flag arrives 280 ps later than replica 0's flag did
       and enters the held released cone; the read ends on any replica's done
       flag, since only the replica being read has an access pending
   * - done on any flag
     - +13.7
     - ``access_rdata[6]``
     - the write flag's register, an x1 flop, drove the replica select;
       the select no longer includes the write flag
   * - select without the write flag
     - -49.1
     - ``access_pending`` of table 6
     - its new cone stood midway between the register file and table 6;
       new cells are placed at the pins that they drive
   * - cells at their loads
     - -32.6
     - ``access_rdata[1]``
     - new loads on an x1 address flop and its x1 inverter, which stay
       held; every layout net that new logic reads gets a buffer beside its
       driver
   * - tap buffers
     - +18.3
     - table 3 address (release 1.1's worst path)
     - the new paths are off the worst list

Equivalence
-----------

The run with tap buffers failed the equivalence check with the patched RTL
on ``done_seen[1]``, ``[3]``, ``[4]``, ``[5]``, ``[7]`` and all eight
``access_pending`` flags. The script had reused gates of the layout by their
synthesis names, and the layout's repair had moved an inverter's input onto
another inverter of the same net, so that ``_25406_`` carries the complement
of what synthesis gave it. The script now matches the patched netlist against
the routed netlist itself, through its buffers and inverters, and compares
cells by function. The next run was proved equal to the patched RTL::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
    with registers free (not paired one to one), assuming inputs held at constants: scan_en=0, ...

Result
------

The patch copies 212 gates, moves 37 pins of the released read mux, and reads
349 nets of the layout. Placement, repair and routing add 707 cells in all,
remove 43 cells that the patch leaves without loads, and route 1,074 nets
again in the script's count. The router closed in eight rounds with no
violation. Every step ran in the layout tool (see ``tools/README.rst``).

.. list-table:: Before and after the ECO, sign-off of the top
   :header-rows: 1

   * - figure
     - release 1.1
     - after the ECO
   * - worst setup at SS (table 3 address, ``in_hdr`` at the pins)
     - +5.2 ps
     - +3.6 ps
   * - worst hold at FF
     - +10.0 ps
     - +10.1 ps
   * - workload power, TT
     - 156.62 mW
     - 156.69 mW
   * - static IR drop, worst rail
     - 1.612%
     - 1.612%
   * - placed cells
     - 36,013
     - 36,677
   * - cell area
     - 4,960.7 um2
     - 5,018.4 um2

.. list-table:: Frozen figures against the release 1.1 top
   :header-rows: 1

   * - figure
     - goal
     - result
   * - cells moved
     - 0
     - 0
   * - cells added
     - at most 1,300
     - 707
   * - cells removed
     - listed under except
     - 43
   * - cells resized
     - no goal
     - 0
   * - nets rerouted
     - at most 2,200
     - 1,208
   * - pins, pin order, outline
     - unchanged
     - unchanged

The figures before the ECO come from the sign-off of the release 1.1 top
rebuilt in the same build, which equal the release 1.1 record.

Worst setup path
----------------

The worst setup path of the top is still that of release 1.1, from
``in_hdr[56]`` into the address of group table 3, and its slack fell from
+5.2 to +3.6 ps. The ECO moved no cell or wire on it. The two sign-off
reports at SS (``timing/func/SS/setup.rpt`` of the release 1.1 top and of the
release 1.2 run) differ as follows, in ps, with each delay taken as the
difference of the reports' arrival times:

.. list-table::
   :header-rows: 1

   * - part of the path
     - release 1.1
     - after the ECO
     - change
   * - clock arrival at the input's reference pin
     - 304.5
     - 306.2
     - +1.7
   * - input buffer ``input8412``
     - 56.7
     - 58.3
     - +1.6
   * - slew buffer ``load_slew9487``
     - 69.3
     - 70.6
     - +1.3
   * - hold buffers and table address gate
     - 291.3
     - 291.4
     - +0.1
   * - capture clock at table 3
     - 1,228.6
     - 1,231.7
     - +3.1
   * - slack
     - +5.2
     - +3.6
     - -1.6

``make eco-coupling`` compares the nets of the path in both layouts and both
sign-off extractions. None was rerouted. Each gained capacitance from ECO
wires that now run beside it, and timing takes that coupling as load::

    net8412: route unchanged, total 10.141 -> 10.813 fF, ground 7.058 -> 7.190, coupling 3.084 -> 3.623
    clknet_3_3_0_clk: route unchanged, total 13.971 -> 15.333 fF, ground 11.033 -> 9.810, coupling 2.938 -> 5.523
    clknet_3_0_0_clk: route unchanged, total 15.733 -> 17.929 fF, ground 11.663 -> 10.021, coupling 4.070 -> 7.907
        net17587 (added): 0.000 -> 1.818
        net18028 (added): 0.000 -> 1.889

The new neighbours are outputs of the copied read mux gates (``eco_111``,
``eco_113``, ``eco_127``), buffers added by the ECO's setup repair, and nets of
the released read mux that gained tap buffers. They carry replica read data
from the tables at the bottom of the strip up to the register port, across the
ingress input buffers and two clock trunks. The input net's 0.67 fF cost the
input and slew buffers 2.9 ps. The trunk on the capture side
(``clknet_3_0_0_clk``, 2.2 fF more) gave back 3.1 ps. The trunk on the launch
side (``clknet_3_3_0_clk``, 1.4 fF more) delays the clock of the registers
around the input's reference pin by 2.6 ps. The port budgets are counted from
the register nearest the mean clock arrival, which is now
``g_input[7].u_lane.cell_open`` rather than ``g_input[7].u_credit.copy[1][3]``,
and the input arrives 1.7 ps later. No step of the ECO was changed for this, since the
margin still holds.

Not checked
-----------

The new read paths rest on the tables' typical-only timing view, like every
path through an SRAM. The ECO adds no register, so no scan flop or chain is
added, and the scan shift of the top runs on the chains of release 1.1. The
random-pattern check of the kept register read mux is not a proof on its own;
the equivalence check of the whole top after the ECO is.
