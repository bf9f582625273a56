Top placement
=============

``make plane-place`` takes ``xbar_plane`` from synthesis, with ``xbar_part``
as a black box timed by its views, to a placed design. The partition views are
those of the placed partition, with ideal clocks inside it. Timing is at SS
with 5% OCV, 10% on the group tables and 30 ps of setup uncertainty, and hold
at FF, all with ideal clocks and estimated wires.

First run
---------

The first run with the partition views missed setup on three scan outputs in
the functional mode::

  Startpoint: u_part3 (rising edge-triggered flip-flop clocked by clk)
  Endpoint: scan_out[1] (output port clocked by clk)
     1    4.9   36.8  299.4  299.4 v u_part3/scan_out[1] (xbar_part)
                23.7    1.2  509.6 v scan_out[1] (out)
                     -420.0  493.0   output external delay
                             -16.6   slack (VIOLATED)

The scan outputs had been given the 420 ps egress budget outside the plane.
The four chains end in ``u_part3`` and run about 210 um from its pins to the
scan pins at the middle of the south edge. The scan ports carry no traffic in
the functional mode, so they are now timed there with no delay outside the
plane.
The shift mode keeps 40% of the 10 ns period outside.

Legalization
------------

In one later run the repair ended at +61 ps, but the report after detailed
placement read -86.7 ps on the CRC check of lane 3::

     3   12.6  163.1  117.1  293.8 ^ _36791_/Y (AO32x1_ASAP7_75t_L)
     2    4.2   36.1   53.0  346.7 ^ _36792_/Y (XOR2x2_ASAP7_75t_L)
     1    7.0  329.6  267.4  614.1 v _36794_/SN (FAx1_ASAP7_75t_R)
                             -86.7   slack (VIOLATED)

Legalization moved cells by up to 22 um, and on that path a full adder, which
has no larger size, was left driving 7 fF with a 330 ps slew. The placement stage now runs
a second setup repair and legalization after the first, which moved nothing
(largest displacement 0) and ended at +60.8 ps.

Result
------

The last column is the run from a clean build folder with both fixes.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - final run
   * - WNS, SS
     - -16.6 ps
     - +54.1 ps
   * - TNS, SS
     - -22.0 ps
     - 0
   * - worst hold, FF
     - -3.8 ps
     - -3.7 ps
   * - hold TNS, FF
     - -333 ps
     - -98 ps
   * - cells in the netlist
     - 22,970
     - 22,901, 4,846 of them registers
   * - placed cells, taps and macros aside
     - not recorded
     - 30,491
   * - standard cell area, taps included
     - not recorded
     - 4,054 um2
   * - strip utilization
     - 23.3%
     - 23.2%

The partition outline changed between the runs (132.624 x 92.88 um, then
131.544 x 94.5 um), with the die. The cells are RVT and LVT only, so no SLVT
is used. Of the placed cells, 7,602 are repair buffers, 1,753 of them on the
ports. The final run, from a clean build folder through synthesis, floorplan,
grid, placement, the picture and the budgets, took 38 s of wall time on 4
threads, with a peak of 0.74 GB.

Worst paths
-----------

The worst setup paths are the CRC check and drop accounting of the ingress
lanes, then the slot return into the credit return:

.. list-table::
   :header-rows: 1

   * - slack
     - module
     - start
     - end
   * - +54.1 ps
     - ``xbar_ingress_lane`` (``g_input[7].u_lane``)
     - ``port_hdr``, the header port register
     - ``drop_event``, through ``crc_match`` and the drop causes
   * - +57.9 ps
     - ``xbar_ingress_lane`` (``g_input[1].u_lane``)
     - ``port_hdr``
     - ``carry_mask``
   * - +71.7 ps
     - ``xbar_credit_return`` (``g_input[3].u_credit``)
     - ``xp_free[6]`` of ``u_part3`` (251 ps after the clock)
     - ``pending[6]``, the pending credit count

The ingress paths are about 17 cells deep (the running CRC of the beat, its
compare with ``in_crc`` and the choice of the drop cause) and have no long
wire. The slot return path crosses about 250 um with four buffers and then
adds three pulses into the pending count through a chain of full adders. The
worst hold paths run from the ``in_data`` pins to the port registers, which
have no delay outside the plane for hold. Hold is repaired after the clock
tree.

Constraints
-----------

An earlier check of both modes found the two reset pins without an input
delay and the three first synchronizer stages behind them unconstrained,
because OpenSTA does not start a ``set_max_delay`` at a port that has no
arrival. ``rst_n`` now has a zero input delay against ``clk`` and
``reg_rst_n`` the 4 ns of the register port, and both keep their bound to the
first stage. ``check_setup`` is clean in both modes.

Not checked
-----------

No clock tree is built, so hold, clock skew at the port registers and the
budgets that count from the mean arrival are not yet judged. ``signoff run
--early`` was not run, because the plane has no sign-off configuration yet.
The timer passes over the A to Y arcs of XOR2 and XNOR2 in the fast RVT
library (SIMPLE 250407), which the slow library's arcs do not match, so hold
through those cells is not timed at FF.
