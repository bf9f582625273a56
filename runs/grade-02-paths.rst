Worst paths against release 1.5
===============================

Release 2.0 runs ``clk`` at 0.869 ns, 74 ps less than release 1.5's 0.943 ns.
A group whose worst path kept its cells, wires and clocks would therefore lose
exactly 74 ps of setup slack and no hold slack. This record compares the worst
path of every group in the sign-off layouts of both releases and traces each
group that moved by more than 2 ps beyond that to its cause.

Method
------

Release 1.5 is read from its sign-off runs of ``xbar_part`` and ``xbar_plane``
at 0.943 ns with its own constraints. Release 2.0 is read from the partition's
sign-off run and, for the top, from the timing-only run of the final top
layout, whose layout, netlist and extraction equal those of the top's full
sign-off run (the SPEF files differ only in their date line), and whose worst
slacks equal that run's. Each level was timed in a session of its own
with sign-off's libraries, its final database and SPEF and the level's
constraints in functional mode, with propagated clocks and on-chip variation.
Setup is taken at SS and hold at FF. Every group is one ``report_checks`` with
``-from`` and ``-to`` sets as in the list below, reported in full with clock
paths and input pins, and the reports were parsed for cells, wires, clock
arrivals, pessimism removal and the check. The worst slack of each session
equals sign-off's (top +25.04 and +20.33 ps of setup, +10.14 and +10.30 ps of
hold; partition +47.65 and +48.69 ps, +13.05 and +12.48 ps).

* Top: input ports to the tables' ``addr_in`` pins, input ports to the
  ``wait_count`` registers, the tables' ``rd_out`` pins, and the lanes'
  ``port_data``, ``crc_state`` and ``port_crc`` registers as start points.
* Partition: ``ib_*`` to the inbound clock gates, the column scheduler's
  registers (``outstanding``, ``limit``, ``beats_left``, the arbiter, and the
  FIFOs' ``not_empty``, ``read_pointer`` and ``count``) as start points, and
  the columns' ``ob_*`` registers as start points.
* Flat timing: both levels linked with the partition's netlist and SPEF under
  each of the four copies, read with the top's constraints as the flat timing
  check does, and the worst path through each port group of each copy. The
  release 1.5 figures equal its flat timing table to 0.1 ps, and the release
  2.0 figures equal the table that the full sign-off's release checks wrote
  after the top's report.

Where the worst paths of a group have different ends in the two releases, the
path between the other release's ends was reported as well. For hold the
period does not enter the check, so the release 1.5 figure is carried over
unchanged. Differences are taken from the two-decimal figures.

Results
-------

.. list-table:: Worst slack per group, ps (setup at SS, hold at FF)
   :header-rows: 1

   * - group
     - release 1.5
     - less 74 ps
     - release 2.0
     - moved by
   * - top, worst setup
     - +25.0
     - -49.0
     - +20.3
     - +69.3
   * - top, input pins to a table address
     - +30.3
     - -43.7
     - +21.7
     - +65.3
   * - top, input pins to a table's wait counter
     - +25.0
     - -49.0
     - +31.5
     - +80.5
   * - top, table read to the lane
     - +140.9
     - +66.9
     - +80.3
     - +13.4
   * - top, beat registers through the CRC
     - +85.2
     - +11.2
     - +43.1
     - +31.9
   * - top, CRC registers
     - +87.6
     - +13.6
     - +55.7
     - +42.1
   * - top, CRC field registers
     - +459.2
     - +385.2
     - +283.7
     - -101.5
   * - top, worst hold
     - +10.1
     - +10.1
     - +10.3
     - +0.2
   * - partition, worst setup
     - +47.6
     - -26.4
     - +48.7
     - +75.0
   * - partition, inbound pins to the inbound clock gates
     - +47.6
     - -26.4
     - +50.5
     - +76.8
   * - partition, column scheduler loop
     - +69.3
     - -4.7
     - +48.7
     - +53.4
   * - partition, outbound registers to the pins
     - +62.3
     - -11.7
     - +66.8
     - +78.5
   * - partition, worst hold
     - +13.0
     - +13.0
     - +12.5
     - -0.6
   * - flat, inbound setup
     - +151.6
     - +77.6
     - +118.6
     - +41.0
   * - flat, slot return setup
     - +119.2
     - +45.2
     - +88.3
     - +43.1
   * - flat, outbound setup
     - +98.8
     - +24.8
     - +63.8
     - +39.0
   * - flat, egress credit setup
     - +305.4
     - +231.4
     - +208.4
     - -23.0
   * - flat, credit limit setup
     - +319.8
     - +245.8
     - +157.2
     - -88.6
   * - flat, reset setup
     - +280.1
     - +206.1
     - +214.9
     - +8.8
   * - flat, scan in setup
     - +242.7
     - +168.7
     - +197.1
     - +28.4
   * - flat, scan out setup
     - +183.9
     - +109.9
     - +182.5
     - +72.5
   * - flat, inbound hold
     - +73.9
     - +73.9
     - +73.7
     - -0.2
   * - flat, slot return hold
     - +92.1
     - +92.1
     - +87.9
     - -4.3
   * - flat, outbound hold
     - +63.6
     - +63.6
     - +51.0
     - -12.6
   * - flat, egress credit hold
     - +84.2
     - +84.2
     - +88.9
     - +4.7
   * - flat, credit limit hold
     - +91.2
     - +91.2
     - +84.7
     - -6.5
   * - flat, reset hold
     - +129.0
     - +129.0
     - +80.5
     - -48.4
   * - flat, scan in hold
     - +50.4
     - +50.4
     - +56.7
     - +6.3
   * - flat, scan out hold
     - +127.7
     - +127.7
     - +136.4
     - +8.7

Three groups stayed within 2 ps: the worst hold of each level and the flat
inbound hold. The top's worst hold moved from the register port
(``reg_wdata[1]``, +10.14 ps) to table 0's address (``in_hdr[7]``,
+10.30 ps).

The top's input budgets count from the register at the mean clock arrival,
which is reached at 306.4 ps at SS against 292.7 ps at release 1.5, so every
input path of the top starts 13.7 ps later. Both levels were synthesized again
at 0.869 ns, so most logic between registers is mapped afresh and instance
names differ between the releases. Cell counts below leave out the launch
register or port.

Causes
------

Top, worst setup (+69.3 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At release 1.5 the worst path ran from ``in_valid[1]`` to table 1's
``wait_count[1]`` through four hold buffers of 145 ps. At release 2.0 the same
ends keep +36.3 ps, because that stem now carries three smaller buffers of
61 ps (see the wait counter below). The worst is now ``in_sop[4]`` into table
4's write enable (``we_in``), which keeps two BUFx4 hold buffers (115 ps) set
at the clock tree and global route stages. The routed repair left both in
place, so in its own timing the path met its 25 ps margin or had too little
hold to spare; at sign-off it has +20.3 ps of setup and +38.3 ps of hold at FF.
Table 4 is clocked 27.7 ps later than at release 1.5, where the same path had
one hold buffer and +101.7 ps::

    64.5    935.6 ^ hold18066/Y (BUFx4_ASAP7_75t_R)
    50.5   1057.2 v hold20970/Y (BUFx4_ASAP7_75t_R)
     0.5   1057.6 v g_input[4].u_table.u_sram.u_mem/we_in (fakeram7_256x32)
    20.33 slack (MET)

Note that this +20.3 ps path ends at the write enable, not at an address pin.

Top, input pins to a table address (+65.3 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.5 worst (``in_valid[3]`` to table 3's ``addr_in[1]``) had 12
cells with six hold buffers (169 ps). The release 2.0 worst (``in_hdr[116]``
to table 7's ``addr_in[2]``) has 6 cells, three of them hold buffers (146 ps),
and is 86.1 ps shorter. The later reference (13.7 ps) and table 7's clock,
7.1 ps earlier than table 3's was, take back 20.8 ps. Of the hold buffers in
the routed top before its repair stage, 74 are gone after it and 42 are new,
and 65 of the 74 lay in the fan-in of a table address. Between release 1.5's
ends the path now has three hold buffers (116 ps) and +24.7 ps. The worst
address path at release 2.0::

    36.4    764.4 v input7630/Y (BUFx2_ASAP7_75t_L)
    46.8    815.2 v rebuffer9671/Y (BUFx3_ASAP7_75t_L)
    63.6    893.8 v hold14077/Y (BUFx4_ASAP7_75t_R)
    41.6    935.4 v hold20225/Y (BUFx4_ASAP7_75t_R)
    40.6    976.0 v hold20226/Y (BUFx4_ASAP7_75t_R)
    21.65 slack (MET)

Its three buffers were set before the routed repair and kept, with +46.1 ps of
hold at FF on the same path.

Top, input pins to a table's wait counter (+80.5 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both worst paths end at table 1's ``wait_count[1]``. At release 1.5 the stem
shared with the table address carried two BUFx4 and two BUFx2 hold buffers
(145 ps). At release 2.0 the clock tree stage set two BUFx3 and one BUFx2
(61 ps) there, and the routed repair took none of them out, so the data path
is 101.0 ps shorter with 9 cells instead of 13. The data now rises at the
register, whose setup time is 13.9 ps longer than for the falling data of
release 1.5. The register is clocked 7.1 ps later::

    release 1.5   41.9    858.3 v hold11269/Y (BUFx4_ASAP7_75t_R)
                  34.1    943.3 v hold15862/Y (BUFx2_ASAP7_75t_R)
    release 2.0   20.2    819.1 ^ hold14079/Y (BUFx3_ASAP7_75t_L)
                  23.8    860.1 ^ hold18088/Y (BUFx2_ASAP7_75t_R)

Top, table read to the lane (+13.4 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis at the new clock mapped the byte select and the mask and credit
checks differently. Release 1.5's worst (table 2's ``rd_out[9]`` to lane 2's
``carry_mask``) drove 51.4 ps of unbuffered wire from the table pin and ran
through 12 cells. Between the same ends release 2.0 has 8 cells and +137.0 ps.
The release 2.0 worst ends at lane 1's ``carry_credit``, which has no path
from the table's read data in release 1.5's netlist. Its read data is buffered
at the pin, so the path has 11.4 ps of wire against 53.8 ps and is 34.2 ps
shorter, while table 1 is clocked 15.7 ps later and pessimism removal gives
8.2 ps less.

Top, beat registers through the CRC (+31.9 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis mapped the CRC parity trees differently. Release 1.5's worst (lane
5's ``port_data[54]`` to ``carry_mask``, 15 cells, 777.4 ps) keeps +85.1 ps at
release 2.0 with 14 cells and 708.3 ps. The release 2.0 worst (lane 3's
``port_data[34]``) has 13 cells and 750.2 ps. Its launch is 9.3 ps later,
while a capture 5.1 ps later and 7.6 ps more pessimism removal give 12.7 ps
back. Wires are about 5 ps in both.

Top, CRC registers (+42.1 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same remapping of the CRC logic applies. Release 1.5's worst (lane 6's
``crc_state[11]`` to ``drop_event[4]``, 16 cells, 773.6 ps) keeps +105.7 ps at
release 2.0. The release 2.0 worst (lane 2's ``crc_state[4]`` to
``carry_credit``) has 15 cells and 743.6 ps, and its data falls at the
register, whose setup time is then 15.4 ps shorter (20.7 ps against 36.1 ps).
The clocks cost 3.3 ps net.

Top, CRC field registers (-101.5 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis now feeds the received CRC field into the parity tree through a full
adder, where release 1.5 compared it with one XOR ahead of the AND tree. The
worst path (lane 4's ``port_crc[3]`` to ``carry_mask``) is 62.8 ps longer than
release 1.5's (lane 5's ``port_crc[4]``)::

    release 1.5  58.5  485.1 ^ _44137_/Y (XOR2x1_ASAP7_75t_R)
    release 2.0  87.8  508.2 v _44765_/SN (FAx1_ASAP7_75t_R)
                 64.6  572.9 ^ _44766_/Y (XOR2x2_ASAP7_75t_R)
                 31.8  604.8 ^ _44767_/Y (XOR2x1_ASAP7_75t_R)

The field registers sit behind the lane's port clock gate, an ICGx8DC of R
flavour at release 2.0 (38.7 ps) where release 1.5 had the L flavour
(26.9 ps). The launch is 19.3 ps later, 11.8 ps of it in that gate, and
pessimism removal gives 17.0 ps less, because the launch and capture clocks
now part at the first level of the tree. The stage keeps +283.7 ps.

Partition, worst setup (+75.0 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new inbound budget took the inbound clock gates off the worst path, so the
worst of release 2.0 is the column scheduler loop (+48.7 ps,
``outstanding[0]`` to ``read_hdr[11]`` of column 1). Both groups are traced
below.

Partition, inbound pins to the inbound clock gates (+76.8 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The inbound input delay fell from 620 to 518 ps, which gives the partition
102 ps. The gate's clock and its setup time (83.0 ps) are unchanged within
1 ps. The path itself is 25.6 ps longer, with a BUFx2 input buffer where
release 1.5 had a BUFx5, because the partition's repair works to a margin of 0
and had no cause to size it up::

    release 1.5  620.0  789.1 ^ input external delay
                  40.2  831.0 ^ input2518/Y (BUFx5_ASAP7_75t_R)
                  44.9  880.4 ^ _12644_/Y (OR2x2_ASAP7_75t_R)
                 47.65 slack (MET)
    release 2.0  518.0  686.0 ^ input external delay
                  53.7  741.5 ^ input2500/Y (BUFx2_ASAP7_75t_R)
                  57.0  803.2 ^ _12951_/Y (OR2x2_ASAP7_75t_R)
                 50.45 slack (MET)

Partition, column scheduler loop (+53.4 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both worst paths run from ``outstanding[0]`` to a ``read_hdr`` bit.
Synthesis at the new clock maps the compare of the outstanding count against
the limit with a MAJx2 carry cell, where release 1.5 used AO221, OA331 and
AO332, and launches from an SDFHx4 (90.1 ps) instead of an SDFHx2 (109.5 ps).
The data path is 48.2 ps shorter (15 cells against 16), and the data falls at
the register, whose setup time is 11.0 ps shorter. The launch clock is 7.3 ps
later. Between release 1.5's ends release 2.0 keeps +97.3 ps.

Partition, outbound registers to the pins (+78.5 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outbound output delay fell from 618 to 571 ps, which gives 47 ps. At
release 1.5 the worst bit (``ob_data[53]``) had an inverter of 67.2 ps driving
4.5 ps of wire to its output buffer. At release 2.0 that inverter takes
24.0 ps and the bit keeps +98.0 ps. The group's hold budget fell from -5 to
-32 ps, so an output must hold 27 ps longer, and the partition's hold repair
(15 ps margin) put a hold buffer behind the output buffer of 41 outbound bits,
where release 1.5 had none. One of them is the release 2.0 worst, which keeps
+39.1 ps of hold at FF::

    96.7    264.5 ^ gen_column[1].u_column.ob_hdr[10]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
    43.2    328.9 v output2663/Y (BUFx4_ASAP7_75t_R)
    39.6    368.6 v hold6985/Y (BUFx2_ASAP7_75t_R)
    66.76 slack (MET)

Flat, inbound setup (+41.0 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both worst paths run from lane 3 to ``u_part3``. The top's side is 60.6 ps
shorter (454.2 ps against 514.8 ps) and the partition's side 2.1 ps longer
(178.9 ps), while the launch is 16.4 ps later. The top's new layout buffers the
broadcast from the lane register differently: it now starts with an INVx2, a
BUFx12f and a BUFx5 of L flavour (91 ps), where release 1.5 had two INVx2 and
an INVx1 (193 ps), and ends with a longer run of wire (68 ps into one BUFx3)
before the pin. The top's side to ``u_part3`` is 513.5 ps against the 518 ps
inbound budget, where release 1.5 took 560.0 ps of 620.

Flat, slot return setup (+43.1 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both worst paths run from column 1's ``release_valid[1]`` of ``u_part2`` to
lane 1's ``pending[5][3]``. The top's side is 79.9 ps shorter: a CKINVDCx20
(19.2 ps) on the returned bit replaces an INVx1 and a BUFx6f (110.3 ps), and
after an OA211 and an AO21 the new netlist runs through four full adders
instead of five. The partition's side is 21.5 ps longer, with a BUFx2 output
buffer of 65.7 ps for a BUFx3 of 33.2 ps, and the launch is 19.2 ps later.

Flat, outbound setup (+39.0 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both worst paths run from ``u_part2`` into an egress lane's ``crc_state[8]``.
The capture register of output 5 is clocked 37.7 ps later than output 4's was,
through one more level of the tree (``clkbuf_5_2__f_clk``), and the falling
data there needs 12.5 ps less setup. The path is 12.5 ps longer: the
partition's side is 54.2 ps longer (a BUFx2 output buffer of 79.3 ps), and the
top's CRC regeneration 41.7 ps shorter (9 cells for 11).

Flat, egress credit setup (-23.0 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both worst paths run from an egress lane's ``ob_credit`` to an
``outstanding`` bit of ``u_part2``. The partition's synthesis maps the credit
term as OR3, OA21, AO221 and AO33 where release 1.5 had AO21, AO331 and AO331,
16.7 ps longer. The top's side is 13.2 ps longer (an SDFHx2 launch of
135 ps). The launch is 6.2 ps later and the capture 10.9 ps later, which gives
back 4.7 ps.

Flat, credit limit setup (-88.6 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst moved from ``u_part3`` to column 1 of ``u_part0``. The rebudget set
the credit limit's hold budget to -2 ps for 51 ps, so the partition's hold
repair put two buffers (70.8 ps at SS) behind the pin. The top's side is also
50.9 ps longer, on the run to ``u_part0``::

     98.0    588.8 v rebuffer301/Y (INVx1_ASAP7_75t_R)
    100.6    697.6 v load_slew9013/Y (BUFx4_ASAP7_75t_R)
     44.2    869.7 ^ u_part0/hold5918/Y (BUFx4_ASAP7_75t_R)
     26.6    926.2 ^ u_part0/hold7057/Y (BUFx2_ASAP7_75t_R)
    157.15 slack (MET)

Between release 1.5's ends (``u_part3``) release 2.0 keeps +252.4 ps, with
two hold buffers there too.

Flat, reset setup (+8.8 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst moved from ``u_part3`` to ``u_part0``. The partition's reset
register is clocked 9.8 ps later and the path is 6.6 ps shorter, while the
launch is 6.3 ps later and the setup time 2.0 ps longer. The strip's branch to
``u_part0`` has six buffers and inverters, five of them LVT, against four RVT
ones to ``u_part3``.

Flat, scan in setup (+28.4 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan chains were stitched again on the new layouts, so the worst link into
a copy is now ``u_part2``'s ``beat_good`` to the reset register of
``u_part3``, where it was an inbound header flop of ``u_part0`` to a FIFO
entry of ``u_part1``. The link is 22.8 ps shorter and its setup time 5.2 ps
shorter.

Flat, scan out setup (+72.5 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan outputs keep a fifth of the period outside the plane, so their output
delay fell from 188.6 to 173.8 ps, which gives 14.8 ps. The chain of
``u_part3`` now ends at a FIFO entry with one output buffer, where release 1.5
ended at an inbound header flop behind two inverters (63 and 102 ps). The path
to ``scan_out`` is 51.6 ps shorter.

Flat, slot return hold (-4.3 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both worst paths run from column 1's ``release_valid[7]`` of ``u_part2`` to
lane 7's ``credit[5]`` through the same gates, with an INVx3 and a BUFx2 at the
partition's output for an INVx1 and a BUFx3. The top's credit register is
clocked 3.0 ps later at FF and the wires are 4.2 ps shorter.

Flat, outbound hold (-12.6 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst moved from ``u_part1`` into output 2's ``out_hdr[3]`` to ``u_part3``
into output 7's ``out_data[0]``, each through an inverter, an output buffer and
an AND2. Output 7's register is clocked 11.7 ps later at FF, the launch 5.0 ps
later, and the path is 6.7 ps shorter.

Flat, egress credit hold (+4.7 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both worst paths run from output 7's ``ob_credit`` to column 1's
``outstanding[0]`` of ``u_part3``. The partition's logic after the pin is an
OA21, an inverter and an AO32 where release 1.5 had an OAI21 and an AO32,
10.2 ps longer at FF, and the capture is 7.6 ps later.

Flat, credit limit hold (-6.5 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst moved from ``u_part1`` to ``u_part2``. The two hold buffers of the
new hold budget add 23.8 ps at FF, but the partition's ``limit`` register is
clocked 10.8 ps later and the wires are 8.7 ps shorter.

Flat, reset hold (-48.4 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst moved from ``u_part1`` to ``u_part2``. The strip's reset branch to
``u_part2`` was buffered again and runs through a BUFx6f of L flavour and an
INVx2 with 4.4 ps of wire, where release 1.5 had 16.5 and 11.4 ps of wire on
that branch. The path is 28.6 ps shorter than release 1.5's worst (to
``u_part1``), and ``u_part2``'s reset register is clocked 17.3 ps later at FF,
from another branch of the partition's own tree::

    release 1.5  16.5    232.8 ^ rebuffer9756/A (INVx2_ASAP7_75t_R)
                 11.4    269.8 v rebuffer4825/A (BUFx2_ASAP7_75t_R)
                  4.9    174.2 ^ u_part2/reset_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    release 2.0   4.4    227.9 ^ _25776_/A (INVx2_ASAP7_75t_R)
                  4.6    191.4 ^ u_part2/reset_n$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
                80.55 slack (MET)

Flat, scan in and scan out hold (+6.3 and +8.7 ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both follow the new stitching. The link into ``u_part0`` now starts at output
0's ``out_data[41]`` instead of ``out_data[10]`` and is launched 12.4 ps
later. The link from ``u_part1`` to ``u_part2`` now leaves a FIFO entry
instead of an inbound header flop, 22.5 ps longer, with the capture 21.4 ps
later.

Not compared
------------

The shift mode, the TT corner, hold at SS and setup at FF were not compared,
nor the top's ``reg_clk`` paths or the partition's own slot return, egress
credit, credit limit and reset groups. Figures through the tables and slot
memories rest on their typical-only views. The release 2.0 flat figures come
from the full sign-off's flat timing table, and the paths behind them from the
flat session of this record. The routed repair's decision on each buffer was
not replayed: the counts of hold buffers gone and new come from the top's
layout before and after that stage, and a buffer's fan-in to a table address
was traced through at most ten cells.
