Integration
===========

The plane is delivered as one hardened top level, ``xbar_plane``, which
contains four placed instances of one hardened partition, ``xbar_part``
(``u_part0`` to ``u_part3``, all R0). The partition is used unchanged in all
four places: one netlist, one layout and one constraint set. A chip places the
plane as a hard macro, 32 times in a fabric element. The behaviour at the pins
is given in 'Interface', and the structure, floorplan and budgets in
'Specification'.

Every figure in this chapter comes from the release run of the release named
with it (run records 'Release 1.1', 'Release 1.3', 'Release 1.4',
'Release 1.5', 'Release 2.0', 'Release 2.1', 'Release 2.2', 'Release 2.3',
'Release 2.4' and 'Release 2.5'), in which ``make signoff`` rebuilt both
levels from a clean checkout and both passed sign-off with the release bars.

Changes at release 2.5
----------------------

Release 2.5 adds one testbench run, latereset, and changes nothing that chip
integration sees. Its release run rebuilt both levels from a clean checkout:
the final DEF of each level equals release 2.4's byte for byte, and so does
the partition's GDS; the top's GDS equals release 2.4's apart from the
creation dates that the GDS merge writes into its 210 library and structure
headers. Release 2.4's files for this comparison were rebuilt from its commit
75c295e on the same machine (run record 'Release 2.5'). The register map,
with ``REVISION`` at 0x00000203, the pins, the outline, the timing, the power
and the spare cells are those of release 2.4.

Changes at release 2.4
----------------------

Release 2.4 has release 2.3's logic on release 2.2's layout of the top: the
top's routed layout is release 2.2's, with the credit check of release 2.3
and its ``REVISION`` value made on spare cells in metal alone ('Specification',
section 'ECO stage'). Pins, outline, latency (8 cycles), the line-side
protocol, the clock (0.869 ns), the function, the partition and the SRAMs are
those of release 2.3. For chip integration:

.. list-table::
   :header-rows: 1

   * - item
     - change
   * - register map
     - none: ``REVISION`` reads 0x00000203, as in release 2.3
   * - pins and outline
     - none: ports, pin shapes, pin order and outline of both levels are
       those of release 2.3
   * - partition
     - none: netlist, layout and views equal release 2.2's
   * - top
     - release 2.2's cells and places with 939 nets routed again; setup
       +26.9 ps and hold +6.4 ps at sign-off, the table address paths over
       their +15 ps aim
   * - spare cells
     - 130 of the top's 351 in use (17 of its 27 clusters); the partition's
       260 free

Changes at release 2.3
----------------------

Release 2.3 mends the credit check of the ingress lanes ('Interface', section
'Ingress credits'): a correct cell on the edge after a cell whose header was
damaged on the line is stored. Pins, outline, latency (8 cycles), the
line-side protocol, the clock (0.869 ns), the partition and the SRAMs are
those of release 2.2. For chip integration:

.. list-table::
   :header-rows: 1

   * - item
     - change
   * - register map
     - ``REVISION`` reads 0x00000203; nothing else changes
   * - pins and outline
     - none: ports, pin shapes, pin order and outline of both levels are
       those of release 2.2
   * - partition
     - none: netlist, layout and views equal release 2.2's
   * - top
     - laid out again; setup +4.0 ps and hold +5.1 ps at sign-off, the table
       address paths below their +15 ps aim
   * - spare cells
     - 13 in each of the 27 top clusters and the 20 partition clusters, none
       used

Changes at release 2.2
----------------------

Release 2.2 holds the project's crosstalk bound and glitch check in their
windowed form ('Specification', section 'Signal integrity', subsection
'Switching windows'): a coupling counts only where the two nets can switch
together. Pins, outline, latency (8 cycles), the line-side protocol, the clock
(0.869 ns), the function and the SRAMs are those of release 2.1. For chip
integration:

.. list-table::
   :header-rows: 1

   * - item
     - change
   * - register map
     - ``REVISION`` reads 0x00000202; nothing else changes
   * - pins and outline
     - none: ports, pin shapes, pin order and outline of both levels are
       those of release 2.1
   * - clock
     - unchanged
   * - partition ports
     - the budget constraints now assume at each output group the largest
       load that the top presents (slot return 24.2 fF, outbound 19.6 fF)
       and at least 1.7 and 1.3 fF, and at each input group a BUFx4 driver
       whose input ramps as slowly as the top's pins do (inbound up to
       215 ps); the delay budgets are those of release 2.1
   * - crosstalk bound, windowed
     - met in the partition for setup; the top's input paths into the
       tables' addresses and write enables, an input of a lane's port
       register, one bit of the bus into ``u_part3``, three SRAM write data
       pins of one crosspoint at FF, and inside the far copies on the merged
       plane the inbound bus, stay below 0; each is a known miss by endpoint
   * - glitch, windowed
     - nets over their bar remain at every level, buses into SRAMs and clock
       gate enables among them; each is a known miss by net
   * - views
     - every view of both levels is written again from the release 2.2
       layouts

Changes at release 2.1
----------------------

Release 2.1 adds the project's own crosstalk bound and glitch check
('Specification', section 'Signal integrity') and gives the partition's
inbound clock gate enables a budget of their own. Function, ports, pins, pin
order, outlines, latency (8 cycles), the line-side protocol, the clock
(0.869 ns) and the SRAMs are those of release 2.0. For chip integration:

.. list-table::
   :header-rows: 1

   * - item
     - change
   * - register map
     - ``REVISION`` reads 0x00000201; nothing else changes
   * - pins and outline
     - none: ports, pin shapes, pin order and outline of both levels are
       those of release 2.0
   * - clock
     - unchanged; every clock net of both levels is routed at twice the
       layers' spacing
   * - partition
     - a new port group, inbound enable (``ib_valid``, ``ib_sop``), with its
       own budget, and every budget set again (see 'Specification',
       section 'Timing budgets'); one constraint set serves all four copies
   * - crosstalk bound
     - late paths with coupling doubled and early paths without it miss at
       both levels and flat, most on the top's input paths into the tables
       and on the inbound bus to the far copies; each miss is listed with its
       figure in the project's list of known misses, and the nominal
       sign-off passes
   * - glitch
     - clock nets stay under 20% of the supply at both levels (15.3% at the
       top, 8.6% in the partition); clock gate enables, the top's scan enable
       and thousands of data nets exceed their bars with all neighbours
       switching together, and are listed per level and class
   * - views
     - every view of both levels is written again from the release 2.1
       layouts

Changes at release 2.0
----------------------

Release 2.0 is the 1.15 GHz grade of the plane. ``clk`` runs at 0.869 ns
(1.15 GHz) at both levels, with the uncertainties, derates and top port
budgets in ns of release 1.5. Function, ports, cycle timing at every port,
latency (8 cycles) and the line-side protocol are unchanged, and so are the
outlines and the SRAMs. For chip integration:

.. list-table::
   :header-rows: 1

   * - item
     - change
   * - clock
     - ``clk`` at 0.869 ns; ``reg_clk`` (8 ns) and scan shift (10 ns)
       unchanged; the mean arrival of ``clk`` at the registers is 284.0 ps
       after the pin at SS (271.9 ps at release 1.5)
   * - port budgets
     - unchanged in ns (420 ps at ingress and egress, 470 ps on the credit
       ports, 4 ns on the register port), so each leaves the plane 74 ps
       less of the cycle
   * - register map
     - ``REVISION`` reads 0x00000200; nothing else changes
   * - pins and outline
     - none: ports, pin shapes, pin order and outline of both levels are
       those of release 1.5
   * - power
     - 169.0 mW on the workload at TT (156.4 mW at release 1.5), with the
       SRAMs at 1.63 mW for each 64x64 and 2.18 mW for each 256x32
   * - IR drop
     - 1.64% on ``VDD`` and 2.15% on ``VSS`` for both levels together (1.57%
       and 2.06% at release 1.5), with the same bump map
   * - partition
     - synthesized and laid out again at 0.869 ns, with new port budgets in
       its one constraint set; its abstract keeps its pins and outline
   * - views
     - every view of both levels is written again from the release 2.0
       layouts

Changes at release 1.5
----------------------

Release 1.5 writes ``REVISION`` into the RTL and rebuilds both levels from it
with the released scripts and settings. The spare cells that release 1.4 used
are free again. For chip integration:

.. list-table::
   :header-rows: 1

   * - item
     - change
   * - register map
     - ``REVISION`` reads 0x00000105 (see 'Interface', section 'Registers');
       nothing else changes
   * - pins
     - none: ports, pin shapes, pin order and outline of both levels are
       those of release 1.4
   * - base layers
     - the top is placed and routed again from its RTL, so every layer of the
       top changes; the partition's layers do not
   * - partition
     - none: its netlist, DEF, SPEF, GDS, abstract and timing views equal
       those of release 1.4 file for file, and its constraint set is
       unchanged
   * - views
     - the top's GDS, DEF, netlist, SPEF, abstract and timing views are
       written again from the release 1.5 layout
   * - top's database
     - taken from the repair stage on the routed layout
       (``build/plane/6_2_repair``), which the ECO stage starts from again

.. list-table:: Spare cells after release 1.5
   :header-rows: 1

   * - clusters
     - cells used
     - cells unused
   * - all 27 clusters of the strip, and the 20 of each partition
     - none
     - 13 each

Every cluster is complete, with its inputs on its own ties, as the floorplan
check of each level reports.

Changes at release 1.4
----------------------

Release 1.4 adds the read-only register ``REVISION`` at word 0x023A, which
reads 0x00000104. It is made in metal alone on the release 1.3 top: five spare
cells of the register core and register port clusters are rewired, and no
cell is added, removed, moved or resized. For chip integration:

.. list-table::
   :header-rows: 1

   * - item
     - change
   * - register map
     - ``REVISION`` at 0x023A (see 'Interface', section 'Registers'); every
       other address reads as at release 1.3
   * - pins
     - none: ports, pin shapes, pin order and outline are those of release
       1.3, which the ECO's sign-off holds in its frozen table
   * - base layers
     - none: every cell and fill cell of release 1.3 is in its place, so the
       change needs new masks for the routing layers and vias only
   * - partition
     - none: the partition's layout, views and constraint set are those of
       release 1.3
   * - views
     - the top's GDS, DEF, netlist, SPEF, abstract and timing views are
       written again from the layout after the ECO
   * - top's database
     - taken from the ECO stage (``build/eco/6_route``)

.. list-table:: Spare cells left in the strip after release 1.4
   :header-rows: 1

   * - clusters
     - cells used
     - cells unused
   * - ``regcore``
     - ``nor2_0``, ``nor2_1``, ``nand2_0``, ``xor2``
     - 9 (``nand2_1``, ``aoi21``, ``oai21``, ``inv_0``, ``inv_1``, ``buf``,
       ``flop``, ``tielo``, ``tiehi``)
   * - ``regport``
     - ``xor2``
     - 12
   * - the other 25 clusters of the strip, and the 20 of each partition
     - none
     - 13 each

The ties of both clusters still drive the unused cells' inputs.

Changes at release 1.3
----------------------

Release 1.3 rebuilds both levels from the RTL, with the read window of release
1.2 written into it, and adds spare cells to both layouts. For chip
integration:

.. list-table::
   :header-rows: 1

   * - item
     - change
   * - register map
     - none since release 1.2
   * - pins
     - none: every pin of both levels has the shape, layer and place of
       release 1.2, and the outlines are those of release 1.1
   * - views
     - every view is written again from the release 1.3 layouts; the
       partition's abstract has the same pins, and its timing views and the
       top's change with the new layouts
   * - spare cells
     - 20 clusters in each partition and 27 in the strip, 13 cells each,
       named ``spare_<cluster>_<cell>``, with their inputs tied and their
       outputs open, for a later change in metal (see 'Specification',
       section 'Spare cells')
   * - top's database
     - taken from the repair stage on the routed layout (``6_2_repair``),
       which the ECO stage now starts from

The spare cells add no pin, net or timing arc at either boundary. Their tie
nets stay inside their cluster.

Changes at release 1.2
----------------------

Release 1.2 changes only the register map. Reads of ``REPLICA[r][w]`` at
0x1000 + 0x100r + w return word w of group table replica r, where release 1.1
read zero at these addresses, and writes there are still ignored (see
'Interface', section 'Registers'). Software that used these addresses as
unmapped ones must use another address. The change is an ECO on the routed
top of release 1.1. The pins (their shapes, layers and order), the outline,
the power grid, the partition and its constraint set are those of release
1.1, and sign-off compares the pins, pin order, outline and the place of every
cell with the release 1.1 layout. The abstract, the timing views and the
hand-off SDC are written again from the layout after the ECO.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die of ``xbar_plane``
     - 551.232 x 147.69 um, origin at the lower left corner
   * - die of ``xbar_part``
     - 132.192 x 93.96 um, at x = 2.16, 140.40, 278.64 and 416.88 um and
       y = 51.264 um in the plane
   * - signal pins of the plane
     - all on the south edge, on M5, at a pitch of 0.144 um (0.288 um for
       the register port, clock, reset and scan pins)
   * - ingress pins (``in_*``, ``in_credit``, ``in_credit_drop``)
     - x = 199.3 to 351.9 um, lanes 0 to 3 west of the register port and
       lanes 4 to 7 east of it
   * - egress pins of outputs 2k and 2k+1
     - under partition k, moved under ``u_part1`` and ``u_part2`` clear of the
       ingress pins
   * - routing layers
     - signals M2 to M7, clock M4 to M7, supply mesh on M7 to M9

The plane's abstract closes M1 to M7 and the cuts V1 to V7 over the whole die.
M8 and M9 hold only the plane's supply mesh, and the abstract gives its straps
as the ports of ``VDD`` and ``VSS``. A chip signal must not cross the plane on
M1 to M7, and may cross it on M8 and M9 only between the plane's straps.

Power hookup
------------

The plane has one supply net and one ground net (``VDD`` and ``VSS``, 0.7 V
nominal). Its mesh has straps of 2.0 um at a pitch of 10.8 um on both M8 and
M9, the two nets alternating, with M7 straps below at 5.4 um. The chip
connects on M9 from bumps, or on M8 and M9 from its own grid. Each partition's
supply pins are its M6 straps north of its band, which the plane joins from
its M7 straps.

The IR figures assume bumps of each net on a 50 um pitch, centred on the die,
with the two nets' grids offset by half a pitch in both directions. Each bump
feeds the M9 straps at 3 x 3 points 10 um apart across its pad, which gives 279
feed points for ``VDD`` and 174 for ``VSS`` over the plane. A bump map with
fewer or smaller bumps over the plane needs the top's IR check to be run again
with that map (``make plane-power`` writes the feed points).

.. list-table:: Static IR drop on the workload run (release 2.0 run)
   :header-rows: 1

   * - net
     - partition (at most 0.75%)
     - top (at most 2.25%)
     - sum (at most 3%)
   * - ``VDD``
     - 0.409%
     - 1.230%
     - 1.639%
   * - ``VSS``
     - 0.411%
     - 1.739%
     - 2.150%

The workload draws 169.0 mW in the plane, partitions included, of which
152.1 mW is SRAM power at the specification's 1.63 mW for each 64x64 SRAM and
2.18 mW for each 256x32 SRAM (release 2.0 run).

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - uncertainty, setup and hold
   * - ``clk``
     - 0.869 ns
     - 10 ns
     - 30 ps, 8 ps
   * - ``reg_clk``
     - 8 ns, asynchronous to ``clk``
     - 10 ns
     - 30 ps, 8 ps

The plane's clock trees start at the pins. At SS the registers of ``clk`` are
reached 284.0 ps after the pin on average (211.7 ps at TT, 171.5 ps at FF),
with 36.4 ps of skew, and those of ``reg_clk`` 63.5 ps after it (release 2.0
run). Every port
budget counts from that mean arrival, so a chip that drives a port at the
budget from a clock edge at the plane's pin must add the mean arrival to its
own launch or capture.

.. list-table::
   :header-rows: 1

   * - ports
     - outside the plane, of 869 ps
   * - ``in_*`` (inputs)
     - 420 ps
   * - ``out_*`` (outputs)
     - 420 ps
   * - ``in_credit``, ``in_credit_drop`` (outputs)
     - 470 ps
   * - ``out_credit`` (inputs)
     - 470 ps
   * - ``reg_*``
     - 4 ns of the 8 ns register clock, each way

The committed SDC of each mode computes the mean arrival with the sign-off
command's SDC procedures (at_mean_arrival), which a chip team does not have. The hand-off SDC is written
from the routed database behind the clock tree instead, with every port
budget on the register clock pin that those procedures chose (``-reference_pin``)
and no other file sourced, so that any timer reads it on its own. The
reference pin is chosen over SS, TT and FF together, so its arrival differs
from the mean of each corner by a few ps, and slack timed on the hand-off
set differs from sign-off's by as much (run record 'Release 1.1').

Resets
------

.. list-table::
   :header-rows: 1

   * - pin
     - to be supplied
   * - ``rst_n``
     - active low, asynchronous at the pin, at least 16 ``clk`` cycles, with
       ``clk`` running
   * - ``reg_rst_n``
     - active low, asynchronous at the pin, at least 8 ``reg_clk`` cycles,
       with ``reg_clk`` running

Both resets are synchronized inside the plane by two flops, so each clock
must run for the whole of its reset. The plane samples an upstream partner's
first beat at the fourth rising edge of ``clk`` after ``rst_n`` rises, and no
earlier beat may be sent. ``rst_n`` must reset the upstream partners and the
downstream receivers as well, because they all start from their initial
credits together. The register host may raise a request in the first
``reg_clk`` cycle after ``reg_rst_n`` has been sampled high. The group tables
are not cleared by either reset, and must be written before multicast traffic
starts.

Scan
----

The plane has five chains, with the ports ``scan_in[4:0]``, ``scan_out[4:0]``
and ``scan_en``. They shift at 10 ns (100 MHz) with ``scan_en`` high, and every
clock gate is open while it is high. Chains 0 to 3 hold ``clk`` flops and
chain 4 the ``reg_clk`` flops. Partition chain c (0 to 3) is concatenated
through the four instances in order, after the top's own segment of chain c.

.. list-table::
   :header-rows: 1

   * - chain
     - order from ``scan_in[c]`` to ``scan_out[c]``
     - flops
     - inverts
   * - 0, 1, 2
     - top segment c, ``u_part0``, ``u_part1``, ``u_part2``, ``u_part3``
     - 5,446 each
     - no
   * - 3
     - top segment 3, ``u_part0``, ``u_part1``, ``u_part2``, ``u_part3``
     - 5,433
     - yes
   * - 4
     - top ``reg_clk`` flops only
     - 87
     - yes

Each partition chain holds 1,064 flops (chain 3: 1,061). Every SDFH flop
inverts its scan data, so a chain with an odd count inverts from ``scan_in``
to ``scan_out``. The SRAMs are outside the chains. Every chain shifted
correctly in the simulator on the placed netlists of the release run
(``make scan-shift-part scan-shift-plane``).

Views and corners
-----------------

``make handoff`` builds every view into ``build/handoff``, a folder for each
level, with a MANIFEST that names each file, its level, view, corner and mode,
its SHA-256 and the commit. Nothing in it is committed.

.. list-table::
   :header-rows: 1

   * - corner
     - Liberty of the cells
   * - SS
     - 0.63 V, 100 C
   * - TT
     - 0.70 V, 25 C
   * - FF
     - 0.77 V, 0 C

.. list-table:: Hand-off set
   :header-rows: 1

   * - file
     - level
     - corner and mode
     - make target
   * - ``xbar_plane.gds``, ``.def``, ``.v``, ``.spef``
     - top, the partitions merged in the GDS and instanced in the rest
     - one set of RC rules
     - ``plane-final``, ``plane-gds``
   * - ``xbar_plane.odb``
     - top, the routed and repaired database with its four placed partition
       copies
     - none
     - ``plane-repair``
   * - ``xbar_plane.lef``
     - top abstract
     - none
     - ``plane-views``
   * - ``xbar_plane_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - top timing model, each corner written in a session of its own
     - SS, TT, FF
     - ``plane-views``
   * - ``xbar_plane_func.sdc``, ``xbar_plane_shift.sdc``
     - top constraints, stand-alone
     - ``func``, ``shift``
     - ``handoff``
   * - ``xbar_part.gds``, ``.def``, ``.v``, ``.spef``
     - partition
     - one set of RC rules
     - ``part-final``, ``part-gds``
   * - ``xbar_part.lef``
     - partition abstract, M6 open in the band
     - none
     - ``part-views``
   * - ``xbar_part_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - partition timing model, each corner in a session of its own
     - SS, TT, FF
     - ``part-views``
   * - ``xbar_part_func.sdc``, ``xbar_part_shift.sdc``
     - partition constraints, stand-alone
     - ``func``, ``shift``
     - ``handoff``
   * - ``constraints/``
     - the partition's constraint set as signed off, with its budgets
     - ``func``, ``shift``
     - ``handoff``
   * - ``budgets.rst``, ``xbar_part_budgets.toml``
     - the budget record and its figures
     - none
     - ``handoff``
   * - ``timing.txt``
     - both levels timed in OpenSTA on the hand-off set, beside sign-off's
       figures
     - setup at SS, hold at FF, ``func``
     - ``handoff``

The ``.odb`` is in the layout tool's own database format (see the tool notes
in ``tools/``). The DEF holds the same layout for any other tool. The timing
models leave out the exceptions that use ``-through`` or ``-to`` (the register
port's handshake paths), so they are tighter than the SDC on those paths, and
they time ``scan_en`` free, so one model serves both modes.

Estimates
---------

The kit's SRAM views (``fakeregfile_64x64`` and ``fakeram7_256x32``) have a
typical timing view only. The constraints derate their cells by 10% early and
late, on top of the 5% on every cell and net, and sign-off marks every path
through an SRAM as an estimate. The SRAMs have no drawn layout in the kit, so
they stay empty cells in both GDS views, and their power is the
specification's figure per macro rather than a characterized one. The IR drop
and power above rest on those figures. The partition's and the top's timing
views carry the same SRAM arcs, so a chip that times through them inherits
the estimate.

Constraint set and budgets
--------------------------

The partition has one constraint set, a file per mode, used by all four
instances without change. Its port budgets were derived at 0.869 ns from the
top floorplan and rebudgeted once from flat timing of both levels with
extracted parasitics (run record 'Partition port budgets'). One input budget
holds the farthest instance (``u_part0`` and ``u_part3``) for setup and the
nearest (``u_part1`` and ``u_part2``) for hold. In the release 2.0 run, flat
timing of both levels passes on every group of every copy in both modes at SS
and FF, with a least setup slack of 63.8 ps (outbound of ``u_part2`` at SS)
and a least hold slack of 51.0 ps (outbound of ``u_part3`` at FF), and the
top's side of every group's worst path fits the budget at every copy. The
inbound group has the least room: the top takes 513.5 ps of its 518 ps at
``u_part3``. A chip that changes the
top's floorplan must run the budget script and the flat timing again, and must
not give one instance a constraint set of its own.

Upstream partner
----------------

The partner of each input must:

* start from 8 credits of each crosspoint of its row after ``rst_n``, and
  signal none;
* send its first beat no earlier than the fourth rising edge of ``clk`` after
  ``rst_n`` rises;
* start a unicast cell only with a credit of its crosspoint, and a multicast
  cell only with a credit of every crosspoint of its row, and spend them;
* add one credit for each pulse on ``in_credit[8i+j]``;
* on a pulse of ``in_credit_drop[i]``, restore exactly the credits that it
  spent on the cell whose last beat the plane sampled 2 cycles earlier, so it
  must keep what it spent on each cell until then;
* drive the ``in_*`` pins with 420 ps of the cycle outside the plane, and
  sample ``in_credit`` and ``in_credit_drop`` with 470 ps outside.

To keep a single flow of single-beat cells at line rate, the partner must send
a beat on the cycle after it registers a credit.

Downstream receiver
-------------------

The receiver of each output must:

* hold at least as many cells as the output's credit limit (8 after reset,
  at most 31);
* return one pulse on ``out_credit[j]`` for each cell that it frees, and signal
  no initial credit;
* be reset with ``rst_n``;
* sample the ``out_*`` pins with 420 ps of the cycle outside the plane, and
  drive ``out_credit`` with 470 ps outside.

An output runs at one beat per cycle with a limit of 8 or more when the
receiver launches each credit from a register on the edge after it registers
the cell's last beat.
