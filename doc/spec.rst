Specification
=============

Ritzville-XBAR is one plane of a fabric element. It is a multicast buffered
crossbar that switches cells of 1 to 8 beats of 64 bits among 8 inputs and 8
outputs at 1.15 GHz (0.869 ns) on ASAP7. The top level ``xbar_plane`` holds
four placed copies of one hardened partition ``xbar_part`` (``u_part0`` to
``u_part3``, all R0) above a strip with the ingress, egress and register
logic. Partition k serves outputs 2k and 2k+1 for all 8 inputs and contains 16
crosspoints, each one 64x64 two-port SRAM. The strip contains the 8 group table
replicas, each one 256x32 single-port SRAM, so the plane has 72 SRAMs.

What is seen at the pins of both levels, the cell and header format, the
register map and the drop causes 0 to 6 are given in 'Interface'. This chapter
gives the structure behind them, with the derivation of its sizes and margins.

.. list-table:: Names
   :header-rows: 1

   * - item
     - name
   * - top level, partition, instances
     - ``xbar_plane``, ``xbar_part``, ``u_part0`` to ``u_part3``
   * - core clock, register clock
     - ``clk`` (0.869 ns), ``reg_clk`` (8 ns, asynchronous to ``clk``)
   * - modes
     - ``func``, ``shift`` (scan shift at 10 ns on both clocks)
   * - resets, active low
     - ``rst_n`` (core), ``reg_rst_n`` (register port)
   * - crosspoint (i, j)
     - input i, output j; credit bit 8i+j at the top, ``xp_free`` bit
       2i+(j mod 2) in partition j/2
   * - sizing parameter
     - ``SLOTS``, cell slots per crosspoint, fixed at 8

Pipeline
--------

Edge 1 is the rising edge of ``clk`` at which the plane samples a beat at its
pins. A single-beat cell into an empty crosspoint on an idle output with a free
downstream credit is loaded into the egress register at edge 8 and sampled by
the receiver one edge later, so the latency is 8 cycles against the
specification's limit of 13. The testbench's latency run measures 8 cycles
in the release run (run record 'Release 1.0').

.. list-table::
   :header-rows: 1

   * - edge
     - level
     - stage
   * - 1
     - top
     - port registers for every ``in_*`` bit; the group table of each input
       clocks its address directly from ``in_hdr`` at the pins
   * - 2
     - top
     - CRC checked, mask selected (unicast decode or table byte), credit copy
       checked, ``ib_*`` registered and sent to all four partitions
   * - 3
     - partition
     - inbound registers along the south edge
   * - 4
     - partition
     - slot allocated at a start beat, beat written into every targeted
       crosspoint SRAM, descriptor pushed at the end of a good cell
   * - 5
     - partition
     - grant registered by the column scheduler, read address registered,
       ``xp_free`` raised
   * - 6
     - partition
     - SRAM read (218 ps, typical view)
   * - 7
     - partition
     - 8:1 read mux into the ``ob_*`` registers
   * - 8
     - top
     - egress register with the regenerated CRC, ``out_*`` driven

The depth of this pipeline also sets the ingress credit loop (see Ingress
credits). A stage added anywhere between edge 1 and edge 5 lengthens the loop
by one cycle and takes the single-flow rate of single-beat cells below line
rate, so the 5 cycles of latency margin must not be spent there.

Data path
---------

The top sends the same ``ib_data``, ``ib_hdr``, ``ib_valid``, ``ib_sop``,
``ib_eop`` and ``ib_good`` to every partition, and to each partition its own
two bits per input of ``ib_dest``. One inbound beat is written on the same
edge into every targeted crosspoint of all four partitions, so multicast costs
no input bandwidth. Every partition has the same pipeline depth, and the
farthest partition sets the timing of the inbound bus for all four.

A crosspoint holds ``SLOTS`` cell slots, a free list, a descriptor FIFO of depth
``SLOTS`` and its occupancy in flops. Slot s occupies words 8s to 8s+7. At a
start beat the crosspoint takes its lowest free slot and writes beat k of the
cell into word 8s+k. The descriptor (16-bit header, length, slot, 22 bits) is
pushed only with ``ib_eop`` and ``ib_good``, so a cell is stored completely
before it can be granted. The CRC is not stored, and the egress computes it
again.

A bad cell gives its slot back to the free list at its end beat, and no
``xp_free`` pulse is raised for it. A start beat on input i closes every open
cell of input i as bad in every partition, whatever ``ib_dest`` holds, so no
partition keeps a slot for a cell whose credits the top has returned. The top
forwards a ninth beat with ``ib_eop`` high and ``ib_good`` low, and no beat past
the eighth is written.

Slot reuse
~~~~~~~~~~

A slot is granted at edge g. Beat k of its cell is read at edge g+1+k. The slot
rejoins the free list at edge g+1, one cycle after the grant, so the earliest
start beat that can take it writes beat k at edge g+2+k, one edge after the
read of the same word. Freeing the slot at the grant itself would allow beat 0
to be written on the edge of its pending read. The timing of ``xp_free`` does
not change with this: it is raised from the grant register.

The crosspoint asserts in simulation that no word of a slot under read is
written before or on the edge of its pending read, and the SRAM model returns
unknown data when one word is written and read on the same edge. The model
reports no error of its own, because a random start state can do this before
reset has acted.

Column scheduler
----------------

Each partition has one scheduler per local output. It serves the 8 crosspoints
of its column in round-robin order, one whole cell at a time. A crosspoint
requests when its descriptor FIFO is not empty and the output has a downstream
credit. The next grant is made in the cycle of the current cell's last read, so
cells leave back to back, and a stream of single-beat cells is granted every
cycle. Request, grant, FIFO pop and the egress credit update close in one
cycle.

The grant is a prefix computation over the 8 requests, in the form used for
carry lookahead ('Area-Time Optimal Carry-Lookahead Adder', section 'The
Carry-lookahead Scheme'). Two searches run side by side: one over the requests
above the last grant and one over all requests. Each search forms the prefix
OR of its requests in 3 levels, in which position p combines with positions
p-1, p-2 and p-4. A request is granted when no request below it is set, and the
first search wins when it has any request. The prefix of the winning search,
shifted by one position, is the mask of positions above the new grant, and is
registered for the next search. Each level's cells are placed next to their
operands, so the longest wire in the arbiter spans four positions.

The descriptor FIFOs of a column are placed with its scheduler, not with the
SRAMs, so the one-cycle loop stays local. Only the registered read address and
read enables go to the SRAMs.

Ingress credits
---------------

Credits count cells and belong to crosspoints. The partner of input i starts
with ``SLOTS`` credits of each crosspoint of its row after the core reset, and
no initial credit is signalled. A unicast cell spends one credit of its
crosspoint. A multicast cell spends one credit of every crosspoint of its row,
because the partner does not know the group's mask. The top keeps a copy of
each partner count, and a cell that starts without the credits it needs is
dropped and takes no slot.

Credits come back on ``in_credit`` from three sources, which meet in a pending
count of 4 bits per crosspoint at the top. The count cannot overflow, because a
crosspoint has 8 credits in all.

.. list-table::
   :header-rows: 1

   * - source
     - credits returned
   * - grant (``xp_free``)
     - the credit of the granted cell's crosspoint
   * - good end of a multicast cell
     - the credits of the crosspoints that the mask does not name, only after
       the CRC has been found good
   * - start beat that cuts a cell short
     - every credit that the top took for the cut cell, as decoded from its
       header

A cell dropped at its end beat or its ninth beat gets one pulse on
``in_credit_drop[i]``, registered by the top at edge 2 and sampled by the
partner 2 cycles after the plane sampled the beat that ended the cell. The
partner then restores exactly the credits that it spent on the cell, and the
top restores only its own copy. No ``in_credit`` pulse is given for such a
cell, so a bit error in a header cannot return a credit for a crosspoint that
was never spent.

The copy adds a restore on the edge after the lane presents it, so the credit
check of a start beat in that cycle counts the restore as available. A header
damaged on the line takes a credit of the output that it names, which the
partner never spent, and without this a correct cell that starts on the next
edge could find the copy one below the partner's count and be dropped.

A cell cut short by a start has no drop pulse, because the cutting beat starts
a new cell on the same input. Its header has not been checked by a CRC, so a
cell that is both damaged and cut short can return the wrong credits. This is a
known weakness of the design. It needs two faults on one cell, and the error
stays in the partner's count until the next core reset.

Credit loop
~~~~~~~~~~~

The loop from a grant to the next grant of a cell in the same slot is 8 cycles
with a partner that sends a beat on the cycle after it registers the credit.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - g
     - grant registered, ``xp_free`` raised
   * - g+1
     - ``in_credit`` registered at the top
   * - g+2
     - credit registered by the partner
   * - g+3
     - first beat launched by the partner
   * - g+4
     - first beat sampled by the plane (edge 1)
   * - g+3+L
     - last beat of an L-beat cell sampled by the plane
   * - g+7+L
     - the new cell granted (edge 5 of its last beat)

A slot therefore carries one cell of L beats every 7+L cycles, and a single
flow from one input to one output runs at ``SLOTS`` x L/(7+L) of line rate. At
``SLOTS`` = 8 this is at least line rate for every L from 1 to 8, because 8L >=
7+L for L >= 1. At 6 slots, single-beat cells of one flow reach only 6/8 of
line rate (407 Gb/s against 543 Gb/s), and at 7 slots 7/8 (475 Gb/s). Traffic
that reaches an output from two or more inputs keeps it at one beat per cycle
at any slot count from 6 to 8. At 8 slots the testbench's rate run measures a
single flow of single-beat cells at 1.000 of line rate in the release run (run
record 'Release 1.0'). In the same run all eight inputs are backlogged with
unicast cells, one flow to each output, and the plane takes 542.95 Gb/s at its
inputs (``unicast_ingress_gbps``, over 300 cycles). The workload run drains
542.95 Gb/s at the egress.

The workload's ingress figure (``ingress_gbps``, 253.66 Gb/s) is not the
ingress capacity. It is the rate at which the inputs deliver beats while all
eight outputs are saturated by traffic of which 35% is multicast, so each
input beat leaves on about 2.1 outputs and the outputs hold the inputs to
about 543/2.1 Gb/s.

Egress credits
--------------

Each column counts the cells outstanding at its receiver: granted less returned,
zero after the core reset. A grant is allowed while the count is below
``cfg_credit_limit`` of the output, a 5-bit register in the core domain that
holds the receiver's buffer size. The top registers ``out_credit[j]`` and passes
it to the partition as ``ob_credit``. A credit that arrives while nothing is
outstanding is ignored, and a limit change acts on the next grant.

The egress loop is 8 cycles for a receiver that registers the last beat and
launches its credit from a register on the next edge: grant at g, SRAM read at
g+1, ``ob_*`` at g+2, egress register at g+3, beat registered by the receiver at
g+4, credit launched at g+5, ``out_credit`` registered at g+6, count updated at
g+7, and the grant at g+8 sees the credit. A limit of 8 or more lets an output
run at one beat per cycle.

Register port and group tables
------------------------------

The register port runs on ``reg_clk``. An access crosses into the core domain
by a request and acknowledge handshake, with a two-stage synchronizer on each of
the two control bits. The register side holds the address, write flag and write
data in registers that have no reset and load only when a request is taken, so
they stay unchanged while a request is pending, through a reset of either
domain. The core copies them into registers of its own when it sees the
synchronized request, and works only from its copies. The read data crosses
back, held stable, under the acknowledge. All configuration state is in the
core domain: the group tables, the credit limits and the drop counters.

A group table write goes to all eight replicas. Each replica takes it on an edge
at which its input starts no multicast cell. While the write of a replica
waits, the top returns no credits to that input and holds them in the pending
counts. A partner whose cells are all stored can then start at most 8 more
multicast cells back to back, on the credits that it holds or has in flight,
so its replica's write finds a free edge within the 12 cycles given in
'Interface', section 'Group tables'. A drop pulse is not held back, because it
restores the credits that the partner spent on a dropped cell. A partner whose
multicast cells keep being dropped (for a bad CRC or an empty group) can
therefore keep the write waiting. After 16 cycles of waiting the write takes
the next edge, and a multicast cell that starts on that edge is dropped with
cause 6. The testbench's errors run drives exactly this case. The access is
acknowledged once every replica has been written.

From release 1.2 each replica can be read through ``REPLICA[r][w]`` (see
'Interface', section 'Registers'). The register file decodes the window from
its copy of the address and selects replica r alone, which arbitrates the read
exactly as it does a write, with the same wait, the same held credits and the
same cause 6 after 16 cycles. Only the replica being read has an access
pending during a read, so the read ends on the first done flag of any replica,
and its data is taken from replica r through an AND-OR of the eight read data
words. A read of ``GROUP[w]`` is a read of replica 0, as before. A write to the
window is an ordinary register access that changes nothing, and the start of a
window read loads the zero of an unmapped register into the read data, which
the replica's word then replaces. The change adds no register, because the
replica number comes from the core's copy of the address, which is held for
the whole access. Release 1.2 added the window as an ECO on the routed top of
release 1.1 (see 'ECO stage'), and from release 1.3 it is part of the RTL.

The drop counters are decoded as one block of 64 words, 0x0200 to 0x023F, from
address bits 15 to 6. The block holds causes 0 to 6 of the eight inputs in
its first 56 words. The words 0x0238 to 0x023F hold ``REVISION`` (0x023A) and
unmapped words, which read zero. No drop cause 7 is planned, and a later cause
would need new words elsewhere in the map.

The word 0x023A reads ``REVISION``, a constant that names the release. The
register file decodes it from the same copy of the address and loads it in
place of an unmapped word's zero, so it has the timing, the acknowledge and
the reset behaviour of every other register read. Release 1.4 added it in
metal alone, on spare cells of the release 1.3 top (see 'ECO stage'), and from
release 1.5 it is part of the RTL at the same address. The register core holds
the release number as a constant. The testbench and the model read the number
that they expect from one file of the cases, ``tests/cases/revision.hex``.

Resets
------

Resets are synchronous in every control flop, because the ASAP7 kit has no scan
flop with an asynchronous reset. Data flops (beats, headers, descriptor
contents) have no reset. The SRAMs and the group tables are not cleared. Each
reset pin enters through a two-stage synchronizer of its own domain. The
synchronized core reset is registered once more in the strip and sent to the
partitions as ``rst_n``, and each partition registers it once at its pin. Every
clock gate's enable includes the active reset, so gated flops are cleared as
well.

.. list-table::
   :header-rows: 1

   * - state
     - reset by
   * - core control flops: valid flags, slot free lists, FIFO pointers, credit
       copies, pending counts, outstanding counts, credit limits, drop counters,
       the access and replica write state
     - ``rst_n``
   * - core side of the handshake: request synchronizer, acknowledge
     - ``reg_rst_n``, brought into the ``clk`` domain by its own synchronizer
   * - register side of the handshake
     - ``reg_rst_n``
   * - register side address, write flag and write data
     - none; loaded only when a request is taken
   * - data flops, SRAMs, group tables
     - none

A core reset alone clears every cell in flight and stored, and returns every
credit count to its start value. Register accesses wait unacknowledged during
it. An access that the core had not acknowledged when the reset began is
carried out again in full once it ends, from the register side's held address
and data. An
acknowledge that was already raised keeps its read data until the request
falls, because the core side of the handshake is not reset by ``rst_n``.

A register reset alone returns the port to idle and clears the core side of the
handshake. Cells flow on, and the core's access state is not touched, so a
group table write that has reached the core is finished in every replica and is
not acknowledged.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it must cover
   * - ``rst_n``
     - 16 ``clk`` cycles
     - 3 cycles for the synchronizer (two stages and one cycle of
       uncertainty), 2 for the strip register and the partition's pin
       register, and 8 for the zeros from the cleared valid flags to flush
       the unreset data flops from the port registers to the egress
       registers. The sum of 13 cycles leaves 3 to spare
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles (64 ns)
     - 3 cycles for its synchronizer, about 3 ``clk`` cycles (under one
       ``reg_clk`` cycle) to clear the core side of the handshake, and 3 for
       the acknowledge's fall to come back, 7 cycles in all. It is also
       longer than the longest replica write, 16 cycles of waiting and 1 of
       writing plus the request synchronizer (about 20 ``clk`` cycles,
       17.4 ns), so that write has finished before a new request can be raised

After ``rst_n`` rises, the partner's first beat may be sampled at the fourth
rising edge of ``clk``, and the plane takes it. The synchronizer's two stages
take the first two edges, and the third covers the first stage missing the
first edge. The port registers are then out of reset for the fourth edge in
either case, and in the usual case one edge earlier, which leaves one to spare.
Each partition's reset is released two cycles after the strip's, and a beat
reaches its inbound registers exactly two cycles after the port registers, so
the first beat is taken at both levels. The testbench starts the partner at
exactly the fourth edge.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - drives
   * - ``clk``
     - 0.869 ns
     - 10 ns
     - every core flop and SRAM at both levels
   * - ``reg_clk``
     - 8 ns
     - 10 ns
     - the register side of the port, in the strip only

In ``shift`` mode ``scan_en`` is high and every clock gate is open. Only shift
paths are timed in that mode.

The only crossings between ``clk`` and ``reg_clk`` are these:

* the request into the core and the acknowledge back, each through a two-stage
  synchronizer;
* address, write flag and write data into the core, and read data back, as data
  qualified by the synchronized request or acknowledge;
* the reset synchronizers of ``rst_n`` and ``reg_rst_n`` (the latter in both
  domains).

Each crossing path is bounded to one ``clk`` period without clock latency and
has no hold check. The qualified data settles at least one destination cycle
before its qualifier leaves the synchronizer. No other path joins the two
clocks.


Clock trees
~~~~~~~~~~~

The partition's tree is one buffer tree from its ``clk`` pin at the middle of
the south edge, built of 132 LVT buffers in the release 2.0 run,
with the SRAM clock pins as sinks of the same tree. LVT buffers were kept over
RVT because they cut the latency by 64 ps and with it most of the hold repair
at the inputs (run record 'Partition clock tree'). The top's ``clk`` tree has
333 buffers from a BUFx24 root in the release 2.0 run and drives the top's registers and the four
partition pins. The builder takes each partition pin as a sink with the
insertion delay of the partition's Liberty view, so it is driven that much
earlier than the top's registers. Each group table is clocked by a buffer of
its own, a copy of the leaf buffer of the nearest ungated register, because two
tables on one leaf net gave 107 ps of clock slew at TT (run record 'Top
sign-off'). The ``reg_clk`` tree has 6 buffers.

.. list-table:: Clock arrival
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - partition port registers, mean after the ``clk`` pin
     - 151.6 ps
     - 90.7 ps (112.1 ps at TT)
   * - partition port registers, largest distance from that mean
     - 14.8 ps (at most 43.45 ps)
     - 8.8 ps
   * - partition clock pin slew, largest
     - 33.9 ps at TT (at most 60 ps)
     -
   * - top ``clk`` registers and tables, mean after the ``clk`` pin
     - 284.0 ps
     - 171.5 ps
   * - top port registers, largest distance from that mean
     - 21.3 ps (at most 43.45 ps)
     - 13.8 ps
   * - registers of ``u_part0`` to ``u_part3`` against the top's mean
     - +5.2, -7.2, -13.0, -3.2 ps
     - +12.5, -2.0, -5.2, +6.2 ps
   * - top clock pin slew, largest
     - 24.4 ps at TT (at most 60 ps)
     -

The figures are from the release 2.0 run (run record 'Release 2.0'). The offsets of the partition registers come from the top's clock tree
step on estimated wires, and the other figures from sign-off on extracted
wires.

Floorplan
---------

Partition
~~~~~~~~~

The partition outline is 132.192 x 93.96 um (1.41:1), pinned in the
partition's settings and fixed with the RTL (see RTL freeze). The core is the
whole outline. The outline is the one that a utilization of 46% and an aspect
ratio of 1.4 gave the synthesized netlist of the layout signed off at freeze,
rounded to whole pairs of cell rows and steps of 4 sites. The flow derived the
outline from the netlist before it was pinned, and every change of the netlist
moved it (131.544 x 94.5 um in the first layout, run record 'Partition
floorplan and power grid'). The floorplan reports the utilization that the
synthesized netlist gives the pinned outline. The table gives the figures of
the release run (run record 'Release 1.0').

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells from synthesis, one tie cell a constant load
     - 1,903.8 um2
   * - taps and end caps of the rows
     - 68.3 um2
   * - SRAMs, 16 x 8.36 x 28 um
     - 3,745.3 um2
   * - height, 174 pairs of cell rows
     - 93.96 um
   * - width, 612 steps of 4 sites
     - 132.192 um
   * - core
     - 12,420.8 um2
   * - aspect, utilization at the floorplan
     - 1.407, 46.0%

The plan's estimate of 145 x 104 um assumed 24,000 cells, more than twice the
synthesized count (see Sizes).

The core is cut into four columns of 33.048 um. Column c holds the SRAM pairs
of inputs c (south row) and c+4 (north row). Each SRAM has its pins on the west
edge on M4, with M1 to M4 blocked over it. XP(i,0) is mirrored (MY) at the
column's west edge and XP(i,1) stands R0 at its east edge, so both pin edges
face a channel of 16.328 um in the middle of the column, which carries input
i's write bus to both. The backs of neighbouring pairs abut, and the outer
SRAMs are flush with the core edges. The rows of SRAMs stand at y = 36.72 and
64.80 um, on a grid of 8 cell rows, so that their M4 pins lie on tracks. Cell
rows keep 2 um from every SRAM. The rows beside the SRAMs in each channel hold
the hold buffers of the SRAM inputs (16% of that area).

The logic band below the SRAMs is 36.72 um high. The inbound registers stand
along the south edge, and the column schedulers with their descriptor FIFOs,
the read muxes and the outbound registers lie between them and the SRAMs.

All 893 partition pins are on the south edge, on M5 and M3 in turn. The 172
inbound pins of inputs c and c+4 lie under column c, in input order, across the
width of its channel. The middle 16.72 um of the edge holds the outbound, slot
return, egress credit and limit pins of local output 0 to the west, the scan,
reset and clock pins in the middle, and the pins of local output 1 to the east.

M6 band
~~~~~~~

M6 runs east to west. The lowest third of its tracks over the partition's
height (490 of 1,468 tracks, y = 0 to 31.344 um) is reserved for the top as a
band along the south edge, the side of the strip. The partition draws no M6
wire or strap there, and its abstract leaves the band open past the south edge.

The band was first laid over the north row of SRAMs. That row was then fed only
along the M5 straps from the last M6 straps below the band, and the static IR
drop reached 6.91% on VDD there at 1.5 mW for each SRAM, against 0.75%. The
band was moved to the south edge, over the logic band, so that M6 straps cover
both SRAM rows (run record 'Partition power grid with the band along the south
edge'). Under the band the logic band routes on M2 to M5. The partition
routed with no violation after the move.

Top
~~~

The four partitions stand in one row, all R0, above a strip of 48.6 um (180
cell rows). The die is 551.232 x 147.69 um (81,412 um2), with the partitions
at x = 2.16, 140.40, 278.64 and 416.88 um and y = 51.264 um.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - reason
   * - placement grid of the instances
     - 1.728 um
     - smallest step that is a whole number of sites and of the M3, M5 and M7
       pitches, so that all four copies meet the same tracks over their pins
   * - channels
     - 6.048 um (at most 12 um by the specification)
     - the instance pitch of 138.24 um is the partition width and a least
       channel of 6 um, rounded up to that grid; no signal passes between
       two instances, because every partition pin is on the south edge
   * - strip
     - 48.6 um
     - the group tables' 42 um, 1.08 um below them and the rows over them
       that carry the nets crossing the tables' columns on M2 and M4
   * - group tables
     - upright, at the bottom of the strip, beside the ingress
     - no table stands where the lanes, the inbound bus and the egress of
       ``u_part1`` and ``u_part2`` cross the strip

The ingress lanes and their pins stand at the middle of the south edge. Lanes
0 to 3 lie west of the register port, clock, reset and scan pins and lanes 4
to 7 east of them, so ``u_part1`` and ``u_part2`` are the nearest partitions
and ``u_part0`` and ``u_part3`` the farthest. Each lane's ``in_*``,
``in_credit`` and ``in_credit_drop`` pins lie at a pitch of 0.144 um, the
register port group at 0.288 um, and the ingress pins span x = 199.3 to
351.9 um. The ``out_*`` pins of outputs 2k and 2k+1 lie under partition k,
under ``u_part1`` and ``u_part2`` on the part of the edge that the ingress
pins leave free.

The group tables stand upright (42 um high) at y = 3.264 um, about 1.1 um above
the core's bottom edge where their M4 pins fall on tracks, in two groups of
four. Tables 0 to 3 stand mirrored (MY) against the west
edge of ``u_part1``, under the east end of ``u_part0``, from x = 81.1 to
140.4 um, and tables 4 to 7 stand R0 against the east edge of ``u_part2``,
under the west end of ``u_part3``, from x = 410.8 to 470.2 um. Every table's
pins face the ingress across a channel of 6.48 um of its own, which holds only
its wires. Table i is the i-th of its group from the west, as lane i is among
the lanes of its half. Each table's pin edge is 110 to 130 um from its lane's
header pins, and its address pins stand 35 to 40 um up that edge, so the
address path crosses about 150 um of wire. About half of that path's delay at SS is
hold buffers, which the table's 50 ps hold time and the minimum input delay of
0 call for, and the number that lands on it moves with every change upstream.
The top's flow therefore ends with a repair on its extracted routed layout,
which holds every path at 25 ps of setup in the flow, so that the table
address paths keep the 15 ps aimed for at sign-off (+25.3 ps in the release
1.3 run, run record 'Top table address margin', and +30.3 ps in the release
1.5 run). The tables stood at first across the middle of the ingress, one
at the east end of each lane. There they closed M2 and M4 over 42 um of the
strip where about 1,200 nets cross it, and the strip had to be 73.44 um (run
record 'Top strip: what sets its height').

The inbound bus runs east and west from the lanes' registers in the middle of
the strip, on M2, M4 and M6 in the strip and on the open M6 band over the
partitions. In the global route of the release 1.1 layout a cut through the
ingress carries at most 1,202 nets on 2,861 tracks of M2, M4 and M6 (42%),
and the band at most 260 nets on 488 tracks (53%), over the west group of
tables (run record 'Top strip replanned'). Each bit splits beside its lane's register
into a west and an east branch, and each branch has a repeater near the
inner partition's pin, from which it goes on to the outer partition (for
example ``ib_data[5]``, split at x = 191.6 um, with repeaters at 159.5 and
79.2 um to the west and at 276.4, 336.8 and 364.8 um to the east). Repair on
the placement and the global routes sets these buffers, about one for each
partition pin, most of them in the rows under the partitions. The congestion map shows no crowding there, so no
repeaters are placed by script. The top's repair buffers for slew, load and
timing only, not against coupling noise, which no limit of the plane sets. The
noise cures had put most of the 24,795 repair buffers of release 1.0 on the
nets into and over the partitions.

Layers
~~~~~~

Partitions route signals on M2 to M6, less the M6 band, with the clock on M4
to M6. The top routes signals on M2 to M7, with the clock on M4 to M7. Over
the partitions it has only the open M6 band and M7. M7 to M9 carry the top's
power.

Power
-----

.. list-table::
   :header-rows: 1

   * - load
     - power
     - source
   * - 64x64 SRAM
     - 1.63 mW each, 26.08 mW per partition
     - specification at 1.15 GHz (1.5 mW at 1.06 GHz)
   * - 256x32 SRAM
     - 2.18 mW each, 17.44 mW in the strip
     - specification at 1.15 GHz (2 mW at 1.06 GHz)
   * - partition on the workload run
     - 33.4 mW, 28.2 mW of it in the SRAMs
     - release 2.0 run; 31.0 mW at release 1.5
   * - top without the partitions
     - 35.4 mW (169.0 mW for the plane, less 33.4 mW for each partition)
     - release 2.0 run; 32.5 mW (156.4 mW) at release 1.5, 32.7 mW
       (156.6 mW) at release 1.1 and 35.4 mW (159.3 mW) at release 1.0

The SRAMs are counted at the specification's power through macro views that
leave out the kit's placeholder energy tables. Their share of the partition
is the specification's 26.08 mW and 2.1 mW of leakage and pin switching
from those views. The grade's estimate of about 170 mW for the plane
('The 1.15 GHz grade') was met within 1 mW. With the kit's tables the first partition sign-off counted
7.34 mW for each 64x64 SRAM (run record 'Partition sign-off, first full run').

The static IR drop limit of 3% per rail is divided between the levels, because
their drops add. The partition has 0.75%, measured from its own supply pins,
and the top 2.25%, measured from the feed points, because it carries every
partition's current. The supply is 0.7 V, so the partition's limit is 5.25 mV,
and its grid was designed for 3.5 mV.

Partition grid
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - extent
   * - M1, M2
     - rails of 0.018 um on the cell rows
     - every row
   * - M5
     - 0.696 um at 2.7 um for each net
     - logic band from y = 0 to 34.72 um, between the narrow straps
   * - M5
     - 0.12 um at 2.7 um for each net
     - whole core but the SRAMs and their halos
   * - M5
     - 0.12 um at 1.08 um for each net
     - each SRAM with its 2 um halo, joined to its M4 supply pins
   * - M6
     - 0.288 um at 5.4 um, the partition's supply pins (36 shapes a net)
     - from the band's edge at y = 31.344 um to the north edge

Each SRAM draws 2.14 mA from each rail. Its own M5 grid gives about 140 V4 cuts
of 11.8 ohm under it and 40 two-cut V5 vias to the five M6 straps of its net
that cross it, and the drop of the cuts and of the straps between M6 feeds adds
up to about 0.6 mV. The logic under the band draws 2.76 mW and is fed only from
the first M6 straps north of it, over L = 32 um of M5. A strap of width w at
pitch p under a load of J per unit area drops J p (0.463 ohm) L^2 / (2 w) at
its south end, 0.24 mV x p / w at 1 uA/um2. The descriptor FIFOs draw up to
1.6 uA/um2, so p / w must be 4 or less for about 2.5 mV there, which the wide
straps give (3.9). The narrow straps are at half the first pitch so that every
cell beside an SRAM lies within 1.35 um of a strap.

Top grid
~~~~~~~~

The strip has M1 and M2 rails and M5 and M6 straps at 5.4 um, none of them over
the partitions. M7 straps of 0.544 um at 5.4 um cover the die and join the
partitions' M6 supply pins, under an M8 and M9 mesh of 2.0 um straps (the
widest these layers allow) at 10.8 um. The partitions draw their current
through this mesh, and with M7 at 10.8 um and M8 and M9 at 1.6 um and 21.6 um
the top dropped 2.74% on VDD and 2.58% on VSS, with the worst points inside
the partitions (run record 'Top routing').

The plane is fed on M9 from bumps at a pitch of 50 um for each net, the two
nets offset by half a pitch both ways and kept 10 um inside the die.
Each bump is modelled as a 3 x 3 set of feed points 10 um apart across its pad,
each moved onto the nearest M9 strap of its net, because one point per bump
draws the current of a whole pad through one via stack.

.. list-table:: Static IR drop
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - limit
   * - partition
     - 0.41% (2.86 mV)
     - 0.41% (2.88 mV)
     - 0.75%
   * - top
     - 1.23% (8.61 mV)
     - 1.74% (12.2 mV)
     - 2.25%
   * - both levels
     - 1.64%
     - 2.15%
     - 3%

The figures are those of the release 2.0 run (run record 'Release 2.0'), and
the sum of both levels is checked by ``make check-ir``. At release 1.5 the
partition dropped 0.43% and 0.45% and the top 1.14% and 1.61%. The top's drop
rose with its current, close to the grade's estimate. The partition's fell
against the estimate of 0.47% and 0.48%. Its worst points are still clock
leaf buffers, and its clock tree has 132 buffers against 171 at release 1.5,
but the cause of the fall was not traced. The worst partition points are
clock leaf buffers, at y = 62.37 um on VDD and at the north edge on VSS
(y = 90.18 um), and the worst top points lie inside ``u_part1`` (VDD) and
``u_part3`` (VSS).

Timing budgets
--------------

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 30 ps of
setup and 8 ps of hold uncertainty, 5% OCV on cells and nets, and 10% on the
SRAMs, which have only a typical view. A cycle thus leaves 839 ps for a path.
Figures that rest on the SRAM arcs are estimates of the typical-only view. No
SLVT cell is used at either level. At placement the partition is 92.0% RVT
and 8.0% LVT, and the top 80.6% RVT and 19.4% LVT (release run).

The 1.15 GHz grade
~~~~~~~~~~~~~~~~~~

Release 2.0 runs ``clk`` at 0.869 ns with the cycle timing of release 1.5 at
every port. A path therefore has 839 ps after the setup uncertainty, 74 ps
less than at 0.943 ns. No register can be added on any path of the ingress
credit loop (edge 1 to the grant, the grant to ``in_credit``) or of the egress
loop (the grant to ``out_*``, ``out_credit`` and the outstanding count), since
each loop is exactly 8 cycles. A ninth cycle in the ingress loop costs a
single flow of single-beat cells 1/9 of line rate. In the egress loop it
limits every output of single-beat cells to 8 cells in 9 cycles (523.7 Gb/s),
whatever the number of inputs. Every stage keeps its edge, so a fix is
found in the logic, the clock tree, the cells and the placement of a stage,
or in the partition budgets.

The table takes each stage of release 1.5, its slack at 0.943 ns, and the
slack that remains once 74 ps are taken off. Both flows repair setup at every
stage, and the top's last repair works to a margin of 25 ps on its extracted
wires, so a stage is planned to be fixed where its reduced slack is under
25 ps. A stage that the repair already worked on at
0.943 ns (the top's input paths, the partition's inbound clock gates) ended
near that margin because the repair stopped there, not because its cells could
go no faster.

.. list-table:: Plan for 0.869 ns
   :header-rows: 1

   * - stage
     - slack at 0.943 ns
     - less 74 ps
     - cause of the path's length
     - fix
   * - ``in_*`` pins to a table address, and to a table's wait counter
     - +30.3 ps, +25.0 ps
     - -43.7 ps, -49.0 ps
     - about half of the 380 ps is hold buffers, from the table's 50 ps
       hold time, the input's minimum delay of 0 and a table clock later than
       the budgets' reference register
     - the repair on the extracted routed top (25 ps of setup, 5 ps of
       hold) sizes the cells of these paths and sets hold buffers only where
       setup allows; the tables are clocked no later than the reference,
       within the 43.5 ps skew bar at port registers; SLVT cells on these
       paths only if both fall short
   * - partition inbound pins to the inbound clock gates
     - +47.6 ps
     - -26.4 ps
     - the clock gates sit near the tree's root and are clocked about 70 ps
       before the mean, and their setup time is 80 to 115 ps at SS
     - a new inbound budget at 0.869 ns. The gates' enables
       (``ib_valid``, ``ib_sop``) need at most about 580 ps outside the
       partition and the strip delivers the data bits up to 556 ps, so the
       window is narrow, and flat timing holds the strip to the budget at
       every copy ('Design review', finding G1)
   * - CRC of the beat, compare, drop cause
     - +85.2 ps
     - +11.2 ps
     - a parity tree of 40 to 50 inputs for each CRC bit
     - sizing by the top's repair, which works to 25 ps
   * - column scheduler loop
     - +94.3 ps with ideal clocks
     - +20.3 ps
     - the prefix search over 8 requests and the outstanding count
     - none; the partition repairs to a margin of 0, so this stage rests on
       its measured slack (+48.7 ps in the partition's sign-off at 0.869 ns)
   * - outbound register to the egress register, CRC regenerated
     - +98.8 ps flat
     - +24.8 ps
     - wire from the partition's pins to the strip
     - none; a rebudget moves only the split of the path, and flat timing
       measures +63.8 ps at 0.869 ns
   * - slot return into the pending credit count
     - +119.2 ps flat
     - +45.2 ps
     -
     - none
   * - table read, byte select, mask and credit checks
     - +140.9 ps
     - +66.9 ps
     -
     - none
   * - strip register to the farthest partition's inbound pins
     - +151.6 ps flat
     - +77.6 ps
     -
     - none, and it gives the inbound budget its room

The partition budgets are derived again at 0.869 ns from the top floorplan and
then rebudgeted once from flat timing of both levels, with both figures in
the budget record. No RTL change is planned. If a stage still misses after the
fixes above, the next means are SLVT cells on that stage within the 25% limit,
then logic taken off the path inside its own cycle, proved equal to the release
1.5 unit.

The grade adds power, because the logic switches 8.5% faster and the
specification scales the SRAMs' power with the clock (1.63 mW for each
64x64 SRAM and 2.18 mW for each 256x32 SRAM). The estimate scales release
1.5's measured figures:

.. list-table:: Estimates for 0.869 ns
   :header-rows: 1

   * - figure
     - release 1.5
     - estimate at 0.869 ns
     - limit
   * - partition power, workload
     - 31.0 mW (26.1 mW in the SRAMs)
     - 33.7 mW (28.4 mW in the SRAMs)
     -
   * - top without the partitions
     - 32.5 mW (16.0 mW in the tables)
     - 35.3 mW (17.4 mW in the tables)
     -
   * - plane, workload at TT
     - 156.4 mW
     - about 170 mW
     - none in the limits
   * - static IR drop, partition, VDD and VSS
     - 0.43%, 0.45%
     - 0.47%, 0.48%
     - 0.75%
   * - static IR drop, top, VDD and VSS
     - 1.14%, 1.61%
     - 1.24%, 1.75%
     - 2.25%
   * - IR drop of both levels, VDD and VSS
     - 1.57%, 2.06%
     - 1.71%, 2.24%
     - 3%
   * - partition utilization at the floorplan, as the floorplan check
       measures it
     - 46.2%
     - 46.2% (synthesized at 0.869 ns, 10,335 cells)
     - 46% within one point
   * - top synthesized cells
     - 26,065
     - 26,436 (synthesized at 0.869 ns)
     - 32,000 planned

The drop scales with the current, and so with the power at one supply. The
cell counts are those of synthesis at 0.869 ns with the rebudgeted partition
constraints.

Stage slack
~~~~~~~~~~~

The plan gave each stage a delay and a slack at 0.943 ns before any run. The
table gives the worst slack measured on each stage at SS at both periods.
Where sign-off or flat timing covers the stage, the figures are from the
release runs (run records 'Release 1.5' and 'Release 2.0'), with the stages
behind the group tables and inside the partition queried by path on the
sign-off layouts and SS extraction (run record 'Worst paths against release
1.5'), and otherwise from the placement run named.

.. list-table:: Stage slack, release 1.5 at 943 ps and release 2.0 at 869 ps
   :header-rows: 1

   * - edge
     - path
     - planned slack at 943 ps
     - release 1.5
     - release 2.0
   * - 1
     - ``in_*`` pins (420 ps outside) to the group table
     - 380 ps
     - +30.3 ps into a table address, +25.0 ps into table 1's wait counter
     - +21.7 ps into a table address (table 7), +20.3 ps into table 4's
       write enable, +31.5 ps into table 1's wait counter
   * - 2
     - table read, byte select, mask and credit checks
     - 410 ps
     - +140.9 ps
     - +80.3 ps (table 1's read data to its lane's carried credit flag)
   * - 2
     - CRC of the beat, compare, choice of the drop cause
     - 560 ps
     - +85.2 ps
     - +43.1 ps (a beat register of input 3 through the CRC to the carried
       mask)
   * - 3
     - strip register to the inbound pins of the farthest partition
     - 480 ps
     - +151.6 ps in flat timing (``u_part3``)
     - +118.6 ps in flat timing (``u_part3``)
   * - 3
     - inbound pins to the inbound registers and clock gates
     -
     - +47.6 ps (``ib_valid[6]`` to the inbound data clock gate)
     - +50.5 ps (inbound clock gates)
   * - 4
     - inbound register, free slot search, SRAM write port
     - 510 ps
     - +620.1 ps with ideal clocks ('Partition placement')
     - not queried
   * - 5
     - scheduler loop to the read address
     - 360 ps
     - +69.3 ps on extracted wires (+94.3 ps with ideal clocks)
     - +48.7 ps (the outstanding count into a column's read header)
   * - 5
     - slot return, ``xp_free`` into the pending credit count
     -
     - +119.2 ps in flat timing (``u_part2``)
     - +88.3 ps in flat timing
   * - 6 to 7
     - SRAM read, 8:1 mux, outbound register
     - 410 ps
     - +410.8 ps with ideal clocks ('Partition placement')
     - not queried
   * - 8
     - outbound register to the egress register, CRC regenerated
     - 550 ps
     - +98.8 ps in flat timing (``u_part2``)
     - +63.8 ps in flat timing (``u_part2``)

Figures through an SRAM are estimates of its typical-only view.

The top is signed off at 0.869 ns with +20.3 ps of setup at SS, from
``in_sop[4]`` into table 4's write enable, and +10.3 ps of hold at FF. Flat
timing of both levels passes with at least 63.8 ps of setup (outbound of
``u_part2``) and 51.0 ps of hold (outbound of ``u_part3`` at FF) at every
group and copy. These are figures of the release 2.0 run (run record
'Release 2.0'). At release 1.5 the top had +25.0 ps and +10.1 ps, and flat
timing +98.8 ps and +50.4 ps. At release 1.1 the top had +5.2 ps and +10.0 ps,
from ``in_hdr`` into a group table, and flat timing +111.0 ps and +35.2 ps;
the repair on the extracted layout of release 1.3 raised the top's least
setup (run record 'Top table address margin'). At release 1.0, with the
tables beside their lanes, the top had +38.0 ps and +9.7 ps, and flat timing
+60.9 ps and +52.1 ps. Before the rebudget of release 1.0 the top's worst
path ran from the slot return pins of ``u_part3`` into the pending credit
count, with +13.8 ps of setup at SS and +5.4 ps of hold at FF in the sign-off
of its third layout (run record 'Top sign-off').

The plan's slack on the CRC check, on the ingress lookup and on the inbound bus
was far too large. The partition's own worst path is the inbound clock gate,
which the tree clocks about 77 ps before the last of its registers. The budgets
model 850 ps/mm of buffered wire at SS (a chain of BUFx4 at its best spacing
gave 814 ps/mm on M6 and 933 ps/mm on M5, run record 'Partition port budgets'),
115 ps from clock to output and 45 ps of setup for a register at SS, and 30 ps
of skew between a top register and the partition registers' mean arrival.

.. list-table:: Top port budgets
   :header-rows: 1

   * - ports
     - outside the plane
     - inside the plane
   * - ``in_*`` inputs
     - 420 ps
     - 419 ps
   * - ``out_*`` outputs
     - 420 ps
     - 419 ps
   * - ``in_credit``, ``in_credit_drop`` outputs and ``out_credit`` input
     - 470 ps
     - 369 ps
   * - ``reg_*``
     - 4 ns
     - 3.97 ns
   * - ``scan_in``, ``scan_out`` in ``func``
     - a fifth of the clock period
     - the rest
   * - ``scan_in``, ``scan_out`` in ``shift``
     - 40% of the period
     - the rest

Every partition port is launched and captured by registers on both sides, so
each boundary path is one cycle split between the levels. A script derives the
partition budgets from the top floorplan, with one budget for each port group
that holds the farthest instance for setup and the nearest for hold, counted
from the mean clock arrival at the partition registers. The budgets are then
set once from flat timing of both levels with extracted parasitics. The top's
side of a group is the latest arrival over every pin of the group at every
copy. The partition's side is the budget plus the group's own slack at the
partition's sign-off. Each budget is set midway between the two, and the one
partition constraint set serves all four copies. Every group must leave at
least 15 ps of setup at SS to each level at every copy, and hold at FF must
stay at least +10 ps at both levels and in flat timing (``make
group-margins``).

The ports that drive the inbound clock gates' enables (``ib_valid`` into both
gates of a lane, ``ib_sop`` into the header gate) form a group of their own.
Until release 2.0 they shared the inbound group with the data and header
ports, and the one rebudget moved that group by figures from two different
paths, the gates and a data register of ``u_part3``, so that the top kept
4.5 ps of its 518 ps budget (design review, finding G1). The gates' setup and
clock arrival differ from the data registers' by 80 ps or more, so each needs
its own window. The rest of the inbound ports end at registers on one clock
branch behind the data and header gates and stay one group.

.. list-table:: Partition port budgets at 0.869 ns, ps (delay outside the partition)
   :header-rows: 1

   * - group
     - direction
     - release 2.0, max, min
     - release 2.1, max, min
   * - inbound enable (``ib_valid``, ``ib_sop``)
     - in
     - 518, -2 (with inbound)
     - 542, 19
   * - inbound (``ib_data``, ``ib_hdr``, ``ib_dest``, ``ib_eop``, ``ib_good``)
     - in
     - 518, -2
     - 584, 10
   * - slot return (``xp_free``)
     - out
     - 603, 6
     - 640, -9
   * - outbound (``ob_*`` but ``ob_credit``)
     - out
     - 571, -32
     - 583, -33
   * - egress credit (``ob_credit``)
     - in
     - 361, 14
     - 357, 27
   * - credit limit (``cfg_credit_limit``)
     - in
     - 556, -2
     - 556, 30
   * - reset (``rst_n``)
     - in
     - 584, 62
     - 627, 36

Release 2.1's budgets were first set from release 2.0's flat timing. The top
laid out on the partition's new views then took 549.8 of the 555 ps of
inbound at ``u_part3``, because its flow times the partition pins against the
views, which carry the partition's own timing and not the budget. The budgets
were therefore set again from the flat timing of that first release 2.1 pair,
and the table gives those (run record 'Partition port budgets', section
'Release 2.1'). The margins of each group at each copy are in the run record
of the release.

From release 2.2 the budget constraints also carry the load and transition
that the top presents at each group's pins, measured on the top alone by flat
timing: each output group takes ``set_load -max`` and ``-min`` (slot return
24.2 and 1.7 fF, outbound 19.6 and 1.3 fF, both at ``u_part2``), and each
input group the input transition of its BUFx4_ASAP7_75t_R driver (inbound
215 and 8 ps). The ``-max`` figure comes from the copy worst for setup and the
``-min`` figure from the copy worst for hold, since one constraint set serves
all four copies. The delay budgets stay as release 2.1 set them. The top's
repairs hold each copy's pins to the top's share of every budget, with
15 ps of setup kept, in place of the partition's views alone (run record
'Partition port budgets', section 'Release 2.2').

Signal integrity
----------------

Coupling between neighbouring wires is the largest part of the capacitance on
the plane's long nets. The inbound bus runs up to 430 um from the lanes to the
farthest copy, mostly on M6 at the least spacing, and crosses each partition on
the M6 band over the inbound registers and clock gates. The clock nets of both
levels run beside data wires on M4 to M7. Nominal sign-off takes every
coupling capacitance as a grounded load at its extracted value, so two bounds
of the project's own are added: a delay bound and a glitch check. Both run in
``make signoff`` on each level and on the merged plane, and neither is a limit
of sign-off.

Delay bound
~~~~~~~~~~~

Late paths take each coupling capacitance at twice its value and early paths
at zero. The parasitics are read twice into one on-chip variation analysis,
for the late side with a coupling factor of 2 and for the early side with a
factor of 0, with clock reconvergence pessimism removed on the shared clock
segment. The timer applies a factor only to coupling that it keeps, and each
unnamed ``-max`` or ``-min`` read replaces the whole earlier set, so the
check reads each file with ``-keep_capacitive_coupling`` into a named set for
each side, which ``define_scene`` attaches (run record 'Crosstalk bound on
release 2.0'). A
single factor on every net would slow the capture clock too and hand back
slack. Setup is judged at SS, and hold at SS and FF, in both modes. Setup and
hold slack must be at least 0 under the bound at both levels and flat, and
the nominal sign-off must still pass.

A neighbour that switches against the victim at the same rate doubles the
coupling's share of the victim's delay, and one that switches with it takes
that share away, so 2 and 0 bound the effect only while no neighbour switches
much faster than its victim. A faster aggressor can raise the factor above 2.
The check reports, for the nets of the worst paths, the transition of each
net's largest aggressor against the net's own.

Every read of parasitics can reset the factor, and flat timing across the
hierarchy reads the top's file and then the partition's once per copy. The
check therefore proves its input. For every net on the worst paths of each
level and each copy, the capacitance that the timer uses late and early must
equal the file's ground capacitance plus the factor times its coupling, and
the check fails where a coupled net shows its nominal load.

A port path counts from the budget's reference, the registers' mean clock
arrival (see Timing budgets), which the timer takes late on a setup path and
early on a hold path. With no common clock segment to credit, a port path
under the bound loses the spread of the whole clock tree on both sides of its
window. This falls hardest on the top's table address paths, whose window at
nominal timing is about 30 ps.

Flat extraction
~~~~~~~~~~~~~~~

Coupling between the top's wires over a partition and the partition's own
wires is in neither level's extraction. The partition has nothing above M5
under the band, and the top sees the partition as an abstract. The flat bound
and the flat glitch check therefore run on an extraction of the merged
layout: the top's routed layout with each copy's cells, wires and power
wires in place, each boundary net joined with the partition's port net into
one net. It is extracted whole with no coupling threshold, so that small
crossings are not grounded. In release 2.0's layouts each copy's own nets
couple 8 to 37 fF in all to top nets that do not meet that copy (1,091 to
5,508 pairs), and an interior net's capacitance rises by a median of 1.6%
over the partition's own extraction, 1.3 points of it from the threshold
(run record 'Crosstalk bound on release 2.0').

Glitch
~~~~~~

For every coupled net, the peak that its neighbours raise while it is held by
its driver is estimated with all of them switching together. An aggressor of
coupling capacitance C\ :sub:`c` that ramps in t\ :sub:`r` into a victim of
total capacitance C\ :sub:`t`, held through a resistance R, peaks at

   V = V\ :sub:`dd` (R C\ :sub:`c` / t\ :sub:`r`) (1 - exp(-t\ :sub:`r` / (R C\ :sub:`t`)))

The peaks of all aggressors are added, and the sum never exceeds the charge
sharing limit V\ :sub:`dd` C\ :sub:`c,total` / C\ :sub:`t`. R is the holding
resistance of the victim's driver, from the kit's Liberty (the slope of its
delay against load at the smallest input slew, divided by ln 2, for the
polarity that is held), plus the part of the wire that the coupling's path
from the driver shares with the path to the sink that is judged. Every sink
is judged. t\ :sub:`r` is the aggressor driver's transition from timing on
the nominal extraction at the same corner, the faster of rise and fall, taken
as a whole ramp at its library's slew thresholds. A driver that timing leaves
untimed keeps its Liberty transition at the smallest input slew, and a net
whose parasitics form no tree from one driver is judged with its whole
resistance. Each net is judged at SS and at FF, as a share of that
corner's supply, and the worse is kept.

.. list-table:: Glitch bars, share of the supply
   :header-rows: 1

   * - net
     - bar
   * - clock nets, clock gate enables, asynchronous resets, the scan enable
       and the first stage of each synchronizer
     - 20%
   * - every other net that ends at a register or a macro pin
     - 30%

A boundary net is judged whole, at the bar of its final sinks (``ib_valid``
ends at an inbound clock gate's enable, so it is held to 20%). At the top, a
partition pin takes the class of what it drives inside the partition. A net
that ends only at the plane's output ports ends at no register or macro pin,
so it is listed and not held. The check fails if it judges fewer coupled nets
than the parasitics file holds.

Switching windows
~~~~~~~~~~~~~~~~~

From release 2.2 both checks are held in a windowed form, in which a
coupling counts only where the two nets can switch together, as production
crosstalk analysis takes it. Release 2.1's form, with every neighbour
switching at the worst instant, is still run and reported beside it, but is
not held.

A net's switching window, for each mode and corner, runs from its earliest to
its latest arrival, rise and fall, at its driver. The windows are taken from
a session of release 2.1's form at the same mode and corner (coupling at 2
late and 0 early), so they already hold the widening that crosstalk causes.
Windows are compared modulo their clock's period, so a data net whose latest
arrival passes the next edge overlaps that edge. A clock net has one window
for each edge. As a victim it is judged at its rising edge only, since every
register, SRAM and clock gate of the design takes that edge, and as an
aggressor both of its edges count.

The following nets are taken as switching at any time:

* a net whose window cannot be found, because it is untimed or its arrival is
  missing from the timer's report,
* a net of a clock asynchronous to the victim's. The pair ``clk`` and
  ``reg_clk`` is taken by name from section 'Clocking', in both modes,
  because the constraints cannot declare clock groups and the timer relates
  the two clocks from a common zero,
* the reset pins ``rst_n`` and ``reg_rst_n`` and the nets that they drive
  ahead of their synchronizers,
* a net whose largest aggressor switches more than twice as fast as it does,
  since a factor of 2 does not bound its own widening.

For delay, each side of a coupling takes its own factor. On the victim's
side the coupling counts at 2 late and 0 early where an aggressor's window
overlaps the victim's, and at its extracted value where it cannot. The
factors are written to a report before the parasitics are read, and folded
into one copy of the parasitics for each side, which the timer reads into
the named late and early sets. The input proof takes the factors from that
report: on every net of each level's and each copy's worst paths the
timer's late and early load must equal the ground capacitance plus each
coupling times that side's factor. Every endpoint below 0 in each session
is counted and compared with the known misses, not only the worst.

For glitch, a victim's peak adds only the aggressors that can switch
together at one instant of its sensitive time, each aggressor's window
widened by the glitch's decay through the victim's holding resistance. An
aggressor counts in full from half a ramp before its earliest arrival to
half a ramp after its latest. A data pin of a register or a synchronous SRAM
pin is sensitive from its setup required time to its hold required time
around the capture edge, with the clock's spread under the bound. A clock
pin and an asynchronous reset are sensitive at all times, and a clock
gate's enable while the gate's latch is open, from the fall to the rise at
the gate's own clock pin. A net that reaches such a pin through gates or
repeaters takes that pin's span moved earlier by the least to the greatest
delay from the net to it, which the required times at the net's loads give
directly. Where no required time is found the net is sensitive for the
whole cycle. The bars stay at 20% and 30%.

The windows assume that the timer's arrivals bound every transition, so a
glitch that propagates and switches a later net outside its window is not
covered, and neither is a net whose largest aggressor is much faster than
the window's own crosstalk widening, which is why such nets switch at any
time. Release 2.1's form still bounds what the windows leave out: a
miscalculated window, a path left untimed by an exception, and glitches
that propagate.

Plan for release 2.1
~~~~~~~~~~~~~~~~~~~~

The bound was first run on release 2.0's routed layouts with sign-off's
parasitics (run record 'Crosstalk bound on release 2.0').

.. list-table:: Release 2.0 under the delay bound, worst slack in ps
   :header-rows: 1

   * - level
     - setup at SS, nominal and bound
     - hold at SS, nominal and bound
     - hold at FF, nominal and bound
   * - partition
     - +48.7, -3.3
     - +43.7, +16.0
     - +12.5, -7.8
   * - top
     - +20.4, -101.5
     - +32.2, -22.3
     - +10.1, -39.8
   * - flat, levels' files per copy
     - +23.3, -136.2 (``u_part0``)
     - +32.2, -32.5
     - +10.7, -41.3

In the partition the setup loss of 52 ps is on the columns' read paths, and
three quarters of the hold loss is in the clock, whose leaf nets carry as much
coupling as ground capacitance on M4 and M5. At the top the loss is on the
inbound bus, whose M6 segments carry 15 to 25 fF of coupling against 7 to
11 fF to ground, and on the input paths into the tables' addresses and the
lanes' port registers. The glitch check as first written found 1,205 nets
over a bar in the partition, 4,192 at the top and 9,352 in the merged plane,
and 6, 4 and 28 with the largest aggressor alone.

The fixes, each judged on the routed layout under the bound:

1. Clock nets at twice the layers' spacing at both levels, so that the clock
   loses less to the bound and raises less on its neighbours.
2. The inbound group split into the clock gate enables and the rest (see
   Timing budgets), which gives the top's inbound bus more of the cycle.
3. The top's routed repair works to the bound on the paths between registers
   and on into the partitions, by sizing the bus's drivers and repeaters. Port
   paths are repaired on nominal wires, because the bound's clock spread
   leaves no window for the table addresses.
4. The glitch model takes the wire resistance that each coupling sees and the
   aggressor's transition from timing, in place of the whole wire and the
   fastest ramp. Nets still over a bar get stronger drivers.

The layers stay as the limits state, with a third of each partition's M6 for
the top. The layout tool's own noise repair stays off at the top. What still
misses after three attempts goes into the project's list of known misses,
with its figure and cause.

Result at release 2.1
~~~~~~~~~~~~~~~~~~~~~

Fixes 1 and 2 are in the release. The repair to the bound (fix 3) was tried
in four forms at the top and one in the partition, and each broke the nominal
table address paths or missed the aim of +15 ps there, so the release keeps
release 2.0's routed repair (run record 'Crosstalk bound: layout attempts').
The layout tool's extraction puts the coupling between layers into ground, so
its repair saw much less coupling than sign-off's extraction holds. Fix 4
changed the model, and the driver sizes were not changed, because the far
copies' nets stay over their bars even with the strongest buffer (design
review, finding M3).

.. list-table:: Release 2.1 under the delay bound, worst slack in ps (nominal, bound)
   :header-rows: 1

   * - level
     - setup at SS
     - hold at SS
     - hold at FF
   * - partition
     - +45.9, -10.0
     - +29.9, -0.7
     - +12.6, -6.0
   * - top
     - +23.6, -105.9
     - +33.4, -15.2
     - +7.3, -47.7
   * - flat, merged extraction, worst copy
     - +45.4, -174.3 (``u_part3``)
     - +35.7, +19.2
     - +12.5, -5.4
   * - flat, merged extraction, top's own paths
     - +24.0, -111.4
     - +33.4, -38.2
     - +2.0, -57.9

Clock spacing cut the clock nets' glitch peaks (the partition's worst from
15.8% to 8.6%), but the bound's delay misses did not close: the top's input
paths and the far copies' inbound bus keep the gaps that the review found.
Every miss of the bound, the glitch check and the margins is in the project's
list of known misses (``flow/known_misses.tsv``) with its figure and cause,
each check prints the entries it uses, and a miss that is not listed, or is
worse than its entry, fails ``make signoff``. The figures are from the
release run (run record 'Release 2.1').

Plan for release 2.2
~~~~~~~~~~~~~~~~~~~~

The windowed checks were first run on release 2.1's routed layouts (run
record 'Switching windows on release 2.1').

.. list-table:: Release 2.1, worst slack in ps and endpoints below 0, release
   2.1's form and the windowed form
   :header-rows: 1

   * - level
     - setup at SS
     - hold at SS
     - hold at FF
   * - partition
     - -10.0 (2), -2.0 (1)
     - -0.7 (1), +14.5
     - -6.0 (106), +3.1
   * - top
     - -105.9 (478), -76.2 (181)
     - -15.2 (17), +29.1
     - -47.7 (698), -11.8 (25)
   * - flat, worst copy
     - -174.3 (371), -126.1 (211)
     - +19.2, +29.4
     - -5.4 (20), +2.5
   * - flat, top's own paths
     - -111.4 (200), -56.4 (82)
     - -38.2 (146), +15.9
     - -57.9 (803), -18.3 (54)

Every hold miss of the partition and of the copies, and most of the top's,
was alignment: the clock's rising edge passes long before the data that it
launches. The glitch check's nets over a bar fell from 859, 2,510 and 6,290
to 91, 394 and 1,148 (partition, top, merged plane), nearly all register
nets. What stays is the inbound bus into the far copies, whose bits launch
in the same cycle, the top's table address ports, whose window the locked
input delays fix, one column read path of the partition, and, for glitch,
the buses into the SRAMs and the clock gate enables.

The fixes, each judged on the routed layout under the windowed bound with
the nominal sign-off still passing:

1. The far copies' inbound branches and the table address ports at twice the
   layers' spacing, on the nets that serve only ``u_part0`` or ``u_part3``
   and on the ports' repeater chains.
2. The layout tool's setup repair timed with the coupling of the nets whose
   windows meet, as the bound takes it, so that it buffers and sizes the bus
   where the bound misses. Hold repair stays on nominal timing, since the
   table address ports have no room for hold buffers.
3. The partition's repair keeps 30 ps of setup, for the column read paths
   and the outbound ports with the top's loads.
4. The partition's budget constraints take the loads and transitions that the
   top presents, and the top's repair holds the copies' pins to the top's
   share of each budget (see Timing budgets).

The layers stay as the limits state. A miss that stays after three attempts
is entered by endpoint or by net in the project's list of known misses.

Result at release 2.4
~~~~~~~~~~~~~~~~~~~~~

Fixes 2, 3 and 4 are in the release. Fix 1, spacing on the far copies'
branches and the table ports, made the spaced nets detour and left both worse
(run record 'Windowed bound: layout attempts', attempt T3), so it is not
kept. The partition's setup under the bound went from -36.6 ps to +3.1 ps
with the layout tool's windowed setup repair. The design review's findings W1
to W3 (windows at the loads, a missing edge, early transitions) are fixed in
both checks, and the figures below include them. Both levels keep release
2.2's layouts; the top carries release 2.3's credit check on its spare cells
(see 'ECO stage'). The ECO moved the register that the port budgets count
from, so the top's input paths differ from release 2.2's by up to 2 ps, and
of three forms of the ECO the one with its nets at twice the spacing is kept
(run record 'Release 2.4 ECO').

.. list-table:: Release 2.4, worst slack in ps and endpoints below 0, release
   2.1's form and the windowed form (working build, the release run's
   layouts)
   :header-rows: 1

   * - level
     - setup at SS
     - hold at SS
     - hold at FF
   * - partition
     - -5.8 (2), +3.1
     - -13.5 (151), +3.8
     - -6.6 (226), -4.0 (3)
   * - top
     - -81.1 (111), -52.9 (62)
     - -11.4 (3), +16.1
     - -41.1 (872), -19.4 (35)
   * - flat, worst copy
     - -104.3 (46), -54.6 (10) (``u_part3``)
     - +18.3, +24.9
     - -6.1 (4), -4.4 (3)
   * - flat, top's own paths
     - -107.0 (117), -65.3 (75)
     - -44.9 (581), +2.7
     - -59.7 (967), -29.6 (245)

The windowed glitch check leaves 145 nets over a bar in the partition, 228 at
the top and 745 in the merged plane (release 2.1's form: 865, 3,374 and
7,032), clock gate enables and buses into the SRAMs the most. What stays is
the top's input paths into the tables' SRAM pins and the lanes' port
registers, whose windows the locked input delays fix, the inbound bus inside
the far copies on the merged plane, one count register of a credit copy on
the merged plane, and three SRAM write data pins of one crosspoint at FF.
Each endpoint and net is a known miss with its figure, so the aims of the
bound and the glitch check are not met at release 2.4.

Scan and clock gating
---------------------

Both levels have full scan, with chains of ``clk`` flops and ``reg_clk`` flops
kept apart. Every flop is swapped for its scan twin (SDFH) after the floorplan
and grid, and the chains are stitched by location after a first placement. The
partition has chains 0 to 3 on ``clk``, one for each strip of the core from
west to east, each up the west half of its strip and down the east half so that
both ends lie near the scan pins. The top has chains 0 to 3 on ``clk``, each
its own segment followed by the same chain of ``u_part0`` to ``u_part3`` in
that order, and chain 4 for the ``reg_clk`` flops. The second stage of each
synchronizer follows its first stage on a chain, so that no first stage ends a
chain. The chains shift at 10 ns. The SRAMs are outside the chains.

.. list-table:: Chain lengths
   :header-rows: 1

   * - chain
     - partition
     - top segment
     - whole chain at the top
   * - 0 to 2
     - 1,064 each
     - 1,190 each
     - 5,446 each
   * - 3
     - 1,061
     - 1,189
     - 5,433
   * - 4 (``reg_clk``)
     -
     - 87
     - 87

Every chain of both levels shifted correctly in the simulator on the routed
netlists (run record 'Scan shift simulation'). The release run checks the
layouts that are handed off. Both scan shift simulations read the partition
netlist written from its routed layout, with its hold buffers, and the top's
routed netlist over it, and every chain shifted correctly. The floorplan and
chain check of each level reads its routed layout, so the keep-outs, the
spare clusters and the stitched chains are judged after clock tree synthesis,
repair and routing. The shift mode has +5.75 ns of setup slack in the
partition's sign-off and +5.50 ns in the top's (release 2.4 run).

Clock gates are ICG cells behind a wrapper. Each enable includes the active
reset, and the test enable is ``scan_en``. Gates cover the descriptor FIFOs,
the delay stage over the SRAM read and the outbound registers of each column,
and the inbound data registers. The partition has 148 gates and the top 24.

Spare cells
-----------

From release 1.3 both levels carry clusters of unused gates beside the logic
that a later change is most likely to touch, so that a small fix can be made
in metal alone on the routed layout. Every cluster holds the same 13 RVT
cells, in sizes that the layout's dont-use list allows.

.. list-table:: Cells of one cluster
   :header-rows: 1

   * - instance
     - cell
     - inputs tied
   * - ``nand2_0``, ``nand2_1``
     - ``NAND2x1_ASAP7_75t_R``
     - high
   * - ``nor2_0``, ``nor2_1``
     - ``NOR2x1_ASAP7_75t_R``
     - low
   * - ``aoi21``
     - ``AOI21x1_ASAP7_75t_R``
     - A1 and A2 high, B low
   * - ``oai21``
     - ``OAI21x1_ASAP7_75t_R``
     - A1 and A2 low, B high
   * - ``xor2``
     - ``XOR2x2_ASAP7_75t_R``
     - low
   * - ``inv_0``, ``inv_1``
     - ``INVx2_ASAP7_75t_R``
     - low
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - low
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``, the scan flop of the flow
     - D, SI, SE and CLK low
   * - ``tielo``, ``tiehi``
     - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
     - drive the cluster's own inputs

A cluster is 5.13 um of cells in one row (1.385 um2). The mix follows what a
typical metal fix needs: a condition added to or taken from a next-state or
enable term (two levels of NAND2 and NOR2, or one AOI21 or OAI21), an
inversion, a buffer to restore a slew, an XOR where a CRC, parity or compare
changes, and at most one new state bit.

An RTL fix to a module lands in every instance of it, so each instance of a
listed unit has a cluster of its own. Where a unit's registers stand in two
groups more than about 20 um apart, each group has one, so that no register
of the unit is more than about 20 um of wire from a cluster. Each cluster is
placed at the median position of the cells whose names start with its
prefixes. Synthesis keeps the register names, so these are mostly the unit's
registers.

.. list-table:: Clusters
   :header-rows: 1

   * - level
     - clusters
     - beside (instance name prefixes)
   * - partition
     - ``column0``, ``column1``
     - column scheduler of output j: ``gen_column[j].u_column.u_arbiter``,
       ``.read_en``, ``.beats_left``
   * - partition
     - ``credit0``, ``credit1``
     - egress credit count and slot return of output j:
       ``gen_column[j].u_column.outstanding``, ``.limit``, ``.release_``
   * - partition
     - ``header0`` to ``header7``
     - inbound write path of input i at the south edge:
       ``gen_input[i].u_inbound.header``, ``.target``
   * - partition
     - ``beat0`` to ``beat7``
     - inbound write path of input i beside the SRAMs:
       ``gen_input[i].u_inbound.beat_``
   * - top
     - ``regport``
     - register port: ``u_reg_port``
   * - top
     - ``regcore``, ``drops``
     - register core: ``u_reg_core.access``, ``.done_seen``, ``.table_``,
       and the drop counters ``u_reg_core.u_drop_counters``
   * - top
     - ``crc0`` to ``crc7``
     - CRC check of ingress lane i: ``g_input[i].u_lane.crc_state``,
       ``.port_crc``
   * - top
     - ``lookup0`` to ``lookup7``
     - group table lookup of lane i: ``g_input[i].u_table`` (the SRAM
       aside), ``g_input[i].u_lane.cell_``
   * - top
     - ``egress0`` to ``egress7``
     - egress CRC and credit port of output j:
       ``g_output[j].u_lane.crc_state``, ``.out_crc``, ``.ob_credit``

The inbound write path splits because its 16 header and 2 target flops stand
along the south edge (y below 3 um) and its 70 beat flops beside the SRAMs
(y = 20 to 50 um). The ingress lane has two clusters at the top because its
CRC check stands near its pins and its lookup and cell mask about 15 um
higher, beside the table's control flops. The register core has two because
its 896 drop counter flops spread over 40 x 27 um apart from its access logic.

.. list-table:: Count and area (release run)
   :header-rows: 1

   * - level
     - clusters
     - cells
     - area
     - share of the core rows
   * - partition
     - 20
     - 260
     - 27.7 um2
     - 0.22% of 12,385 um2
   * - top
     - 27
     - 351
     - 37.4 um2
     - 0.14% of the strip's 26,137 um2

The partition's starting utilization is measured at the floorplan, before any
spare cell exists, as 46.2% of the core rows by the floorplan check (46.0% of
the outline). The spares add 0.22 points beside it.

Every input of a cluster is tied to the cluster's own ``tielo`` or ``tiehi``
(nets ``spare_<cluster>_lo`` and ``spare_<cluster>_hi``), and every output is
left open. Inputs of AND terms are tied high and those of OR terms low, so a
gate taken into use with fewer inputs than it has computes the smaller
function (a ``nand2`` with one input moved is an inverter). A change cuts an
input off its tie net and connects it, in metal only. Instances are named
``spare_<cluster>_<cell>`` (for example ``spare_beat3_flop``), so
``get_cells spare_*`` finds all of them and ``get_cells spare_beat3_*`` one
cluster. At the top the partition's spares are ``u_partk/spare_*``.

The clusters are created in the placement stage of each level, after global
placement and before repair, placed in one row at their targets, legalized
with the rest of the design and then set FIXED, so that repair, the clock
tree and routing build around them. Gates, tie cells and tie nets are
dont-touch, so repair never resizes or removes them. Spare flops are not
marked, because the tree builder stops on a dont-touch register. The sign-off
configuration needs no entry for the spares. Sign-off's structure check judges
constant outputs and unread inputs at ports only, and a clock pin tied to a
constant is not an unclocked register.

Spare flops stay out of the scan chains. Their clock pin is tied low until a
change uses them, so a chain through one would stop shifting there, and the
chains are stitched before the spares exist, so their lengths and order stay
as the test patterns expect. A change that uses a spare flop connects its
clock to a nearby leaf of the tree and, since it is a scan flop, can also take
it into a chain in metal (SI from a chain neighbour, SE to ``scan_en``).

The project's floorplan check reads each level's cluster list and judges item
``spares``: every listed cluster is present with all 13 cells under its names
and masters, FIXED, within a box of 10 x 5 um, its centre within 15 um of the
median of its logic, every input on the cluster's own tie cells and every
output open, save the cells that an ECO's list names as in use. A missing or
incomplete cluster fails the item, and item ``scan/spares`` fails where a
spare flop is on a chain. The scan items leave spare flops out of their enable
and coverage counts. At release 2.4 the top's ECO uses 130 spare cells of 17
clusters (each lane's two and ``regport``); the other 221 cells and the
partition's 260 are free.

Sizes
-----

``SLOTS`` is fixed at 8, because 6 or 7 slots miss the required throughput for
a single flow of single-beat cells (see Credit loop). The requirements
estimate about 24,000 cells for the partition and 16,000 for the top, about
112,000 for the plane, before any synthesis. The design's size is the one
measured in the release 2.4 run (run record 'Release 2.4'), given in the table,
and no logic was added to reach the estimates.

.. list-table::
   :header-rows: 1

   * - item
     - partition
     - top
     - plane
   * - cells after synthesis
     - 10,782
     - 26,443
     - 69,571
   * - registers
     - 4,253
     - 4,846
     - 21,858
   * - cells after routing, fill and taps aside
     - 16,897
     - 42,234
     - 109,822
   * - of which spare cells
     - 260
     - 351
     - 1,391
   * - standard cell area after routing
     - 2,776.0 um2
     - 5,707.5 um2
     -
   * - SRAMs
     - 16 (64x64)
     - 8 (256x32)
     - 72
   * - partition pins, south edge
     - 893
     -
     -

The plane's figures are the top's and four times the partition's. At
release 2.4 the partition is unchanged. Synthesis of the RTL gives the top 29
cells more than at release 2.2, with an OR in each crosspoint's credit check;
the routed top is release 2.2's, whose netlist of release 2.2's RTL had 26,414
cells, with the credit check on 130 of its 351 spare cells, so it has release
2.2's 42,234 cells (see 'ECO stage'). At
release 2.2 synthesis gives the partition 454 cells more than at release 2.1,
under budget constraints with the top's loads, and the top 192 more. The
routed partition has 196 cells more and the routed top 3,380 more. The top's
came with the windowed setup repair and the budgets at the copies' pins, and
was not traced cell by cell. At
release 2.1 synthesis gives the partition 7 cells fewer than at release 2.0,
with its new budgets, and the top 214 fewer. The routed partition has 1,017
cells fewer and the routed top 549 more. The partition's fall, under its new
budgets and clock spacing, was not traced cell by cell. After
synthesis the partition gains about 7,400 cells, most of them hold, port and
repair buffers, tie cells (one for each constant load), clock buffers and the
260 spare cells. The top's synthesized netlist of release 1.3 had 1,226 cells
more than at release 1.1, and that of release 1.5, with ``REVISION`` in its
RTL, has 86 fewer than release 1.3's. Without the nets that the ECO kept, synthesis builds the register
read data, with the window's decode and the AND-OR of the eight replicas' read
data, as one cone, as it did for the first draft of the release 1.2 patch
(26,114 cells, 'Design review', case E5). At release 1.0 the top had 24,795 hold, port
and repair buffers after routing, most of them set by the repair's noise cures
on the nets into and over the partitions, which the top's flow no longer runs
(see 'Top').

The counts at 6, 7 and 8 slots were synthesized for reference (run record
'Partition sizing'). Only 8 is built. Each slot adds 368 registers, a
descriptor entry of 22 bits in each of the 16 FIFOs and a free-list bit. The
cell counts in this table are those of the sizing run, whose netlist at 8 slots
had 43 more cells than the final one.

.. list-table::
   :header-rows: 1

   * - ``SLOTS``
     - descriptor FIFO flops per partition
     - single-flow rate, single-beat cells
     - partition cells
     - registers
   * - 6
     - 2,112
     - 6/8, 407 Gb/s
     - 8,706
     - 3,517
   * - 7
     - 2,464
     - 7/8, 475 Gb/s
     - 9,666
     - 3,885
   * - 8
     - 2,816
     - 8/8, 543 Gb/s
     - 10,337
     - 4,253

RTL freeze
----------

The RTL is frozen from the first pass in which both levels passed sign-off on
their GDS, with the partition rebuilt on the rebudgeted constraints and the top
rebuilt on it (run record 'Top sign-off on the rebuilt partition'). That pass
used the partition outline of 132.192 x 93.96 um (1.41:1, 46.0% utilization at
the floorplan, every pin on the south edge), which is fixed with the RTL. The
partition's settings pin that outline, and the floorplan reports the
utilization that the synthesized area gives it. The top outline of that pass,
551.232 x 172.53 um, held through release 1.0. Release 1.1 replans the strip
with the RTL, the partition and its constraint set unchanged, and the top
outline is now 551.232 x 147.69 um (see 'Top'). An RTL change needs a reason from a report, a review
or a failing test, named in its commit.

.. list-table:: Changes after freeze
   :header-rows: 1

   * - module
     - change
     - reason
   * - ``xbar_crc_beat``
     - each CRC bit summed from kept parities of single bytes, the same
       function
     - sign-off's RTL check of ``xbar_plane`` left 418 of 18,607 compare
       points (the CRC registers and those fed by the CRC compare) on 20,000
       random cycles, because synthesis regroups and shares the wide parities
       (run record 'Top sign-off on the rebuilt partition')

With this change the top has 24,925 cells after synthesis instead of 22,861,
and the release run's RTL check of ``xbar_plane`` proves every output,
register and SRAM input (run record 'Release 1.0'). The partition does not
contain the module, and its netlist and layout are unchanged.

Release 1.2 changed the frozen RTL only by an ECO patch, which ``make``
applied to a copy of the sources in the build folder. Release 1.3 writes that
patch into ``rtl/`` and rebuilds both levels from it.

.. list-table:: Changes at release 1.3
   :header-rows: 1

   * - module
     - change
     - reason
   * - ``xbar_reg_core``, ``xbar_group_table``, ``xbar_plane``
     - ``REPLICA[r][w]`` read window, replica select to each table, AND-OR
       of the replicas' read data, read done on any replica's done flag
     - software could not read replicas 1 to 7, so a word left different
       between replicas by a write that met both resets could not be found
       (release 1.2 ECO)
   * - ``xbar_crosspoint``, ``xbar_desc_fifo``
     - assertions disabled until ``reset_n`` has been seen low once, by a
       register that only the assertions read and synthesis removes
     - from a random start state the latency run stopped on an assertion
       before the reset had reached the partition in 5 of 40 starts, because
       the reset comes through four flops that start unknown

The folded RTL is proved equal to the release 1.2 RTL with its patch applied,
at both levels, and the synthesized partition equal to release 1.2's partition
netlist (run record 'Release 1.3 RTL').

Release 1.4 changed the released design only in metal, with its RTL change
kept as a patch (see 'ECO stage'). Release 1.5 writes that change into
``rtl/`` with its own value and rebuilds both levels from it.

.. list-table:: Changes at release 1.5
   :header-rows: 1

   * - module
     - change
     - reason
   * - ``xbar_reg_core``
     - ``REVISION`` decoded at 0x023A from the core's copy of the address and
       loaded into the read data as a constant
     - the release 1.4 top carried the register on spare cells that the RTL
       did not describe (release 1.4 ECO)

The partition's RTL does not change. The folded RTL is proved equal to the
release 1.4 RTL, its patch applied and its value alone changed, at both
levels, and the synthesized partition to release 1.3's partition netlist
(run record 'Release 1.5 RTL').

Release 2.0 changes the RTL only in the value of ``REVISION``, which reads
0x00000200. Both levels' RTL is proved equal to release 1.5's with that value
alone changed (``make fold-equiv``, run record 'Release 2.0 RTL fold'). The
partition is synthesized again at 0.869 ns, so its netlist is no longer
compared with a released one.

ECO stage
---------

The top of release 2.4 is release 2.2's routed top with release 2.3's credit
check and ``REVISION`` value added in metal alone. Its stages up to the
repair on the routed layout (``6_2_repair``) run on the netlist synthesized
from release 2.2's RTL, which ``make`` takes from b3c8981 into
``build/plane/base``, and come out as release 2.2's layout. The stage
``6_3_eco`` (``make plane-eco``) then rewires spare cells on that layout, and
the final views, the GDS and the hand-off are made from its database. The
netlist synthesized from the RTL in ``rtl/`` is the one that sign-off compares
the layout with, and its equivalence check proves the two equal.

The stage reads its plan, ``flow/plane/eco_credit.tcl``.
``scripts/eco_credit.py`` maps the plan onto the repaired layout's DEF and
writes the edits: which spare cell takes which form (NAND, NOR or inverter,
from the NAND2, NOR2, AOI21, OAI21 and inverters of each cluster), which nets
its inputs tap, and which pin moves onto its output. It stops where the
layout does not hold the structure that the plan expects, or a cluster has no
free cell of the form. The stage clears the hold on each spare cell and net
that it edits and sets it again, fails if any cell or place changed, and
routes the touched nets again, at twice the layers' spacing, ties aside. The
sign-off configuration of the top holds the layout to the repaired one
(``[frozen]``: ports, placement, base layers, clock tree, pins, pin order and
outline), with no cell added, removed, moved or resized and at most 990 nets
routed again. The floorplan check counts the spare cells that the ECO uses,
from the list that the mapping script writes, as used.

The form of the earlier ECOs stays outside the build and CI: ``make
eco-route`` and the targets after it apply the patches in ``eco/`` to a copy
of the sources and map them onto the top of ``PLANE_LAST``, either as a
metal-only change on spare cells (``ECO_STAGE=metal``, plan
``flow/plane/eco_spares.tcl``) or as new cells (``ECO_STAGE=functional``).
They run as released at 0718205 (release 1.4, metal-only) and 851fee9
(release 1.2, functional).

Release 2.4 ECO
~~~~~~~~~~~~~~~

In each lane and for each output one gate reads the four bits of the copy's
count, high when the output is needed and the copy is empty, and its one load
is the lane's credit check. That gate's output takes an AND with the
complement of the restore that the lane already forms from its drop and
closed-deducted registers: a NAND and an inverter where the layout holds the
restore's complement (48 checks), an inverter and a NOR where it holds the
restore (16). Each lane's 16 cells come from its two clusters, beside its CRC
check and its table lookup. ``REVISION``'s bit 0, 0 whenever the register is
read in release 2.2, takes an OR with the read's decode, two low terms that
the layout already has: an inverter on the bit's next state and an OAI21 of
the ``regport`` cluster. 130 spare cells and 295 nets are touched, and the
router moved 939 nets in all to keep the spacing. No cell was added, removed,
moved or resized.

Three forms of the stage were laid out and judged with the windowed checks:
the plain routes, routes held to M2 and M3, and routes at twice the spacing.
The last is kept, since it cleared the new misses of the bound on the copies'
count registers that the other two had and left the fewest known misses that
release 2.2's list does not cover. In every form the port budgets count from
another register than release 2.2's, since the ECO's wires load the clock
nets and move the mean clock arrival, so the top's input paths moved by up to
2 ps. The plan, the forms, their figures and the checks on release 2.3's
layout are in run record 'Release 2.4 ECO'.

Release 1.4 ECO
~~~~~~~~~~~~~~~

Release 1.4 added ``REVISION`` to the routed top of release 1.3 in metal alone.
The word 0x023A was taken because, of the unmapped words ranked by ``make
eco-address-ranking``, its decode cost the fewest gates on nets that the
layout already had. Five spare cells of the ``regcore`` and ``regport``
clusters were rewired, three for the decode and an XOR2 on each of read data
bits 2 and 8, and 14 nets were routed again. No cell was added, removed, moved
or resized. The RTL and testbench changes were kept as patches
in ``eco/``, and the top after the ECO was signed off with a configuration of
its own (``xbar_plane_eco``). Release 1.5 writes the register into the RTL,
rebuilds the top from it with every spare cell free, and removes the patches
and that configuration. The plan, the result and the sign-off are in run
record 'Release 1.4 ECO', and the release run in run record 'Release 1.4'.

Release 1.2 ECO
~~~~~~~~~~~~~~~

The read window was built as a functional ECO on the routed top of release
1.1, which ``make`` rebuilt from the release 1.1 scripts first. The partition
was not touched. The stage had these steps.

1. The RTL patch of release 1.2 is applied to a copy of the sources, and the
   copy is synthesized with the released settings.
2. The equivalence tool compares the released and the patched synthesized
   netlists register by register and lists the registers whose next state
   differs. For this patch they are 51: the 32 bits of ``access_rdata``,
   ``done_seen``, ``table_busy``, ``table_start``, ``access_done`` and the
   eight ``access_pending`` flags.
3. ``scripts/eco_patch.py`` copies the patched fan-in cone of each of them
   into the routed database, gate for gate, down to registers, macros, ports
   and gates of the layout with the same function on the same nets. The
   layout's own netlist is matched, not the released synthesis, because
   repair moved loads between inverters of one net and so changed what some
   gates compute. Buffers and inverters are looked through, and cells are
   compared by function, not size.
4. The cone of ``access_rdata`` holds the drop counter and credit limit read
   mux, about 1,500 gates. Copying it would have replaced logic that did not
   change, so the ECO keeps it. The patch keeps two nets of its own for this
   (``replica_read_data`` and ``replica_done``), and the script checks on
   random patterns that the released cone, with replica 0's read data and
   done flag replaced by those nets, computes the patched next state. Only
   the 37 pins that read replica 0's data and done flag in that cone are moved
   to the new nets.
5. Logic left without loads is removed, walking back from the old register
   inputs.
6. Every net of the layout that new logic reads gets a buffer of its own
   beside its driver, so that the routed paths of release 1.1 keep their
   loads. New cells are placed at the mean position of the pins that they
   drive, so that each cone gathers at its register, and are legalized with
   every start cell locked.
7. Repair of slew, capacitance, setup (with a margin of 40 ps) and hold works
   on the placement estimate with every start cell and every untouched net
   held, so that only new cells are sized and buffered.
8. The touched nets lose their wires and are routed again, in an
   incremental global route and a detailed route. Fill comes out before the
   placement and goes back in before the detailed route.

The result is proved equal to the patched RTL by the equivalence tool
(``make eco-equiv``), in the functional mode with the scan enable and the
scan inputs held at 0. No register is added, so no scan flop or chain
changes.

.. list-table:: Plan estimate and result (run record 'Release 1.2 ECO')
   :header-rows: 1

   * - figure
     - estimate
     - result
   * - registers whose next state changes
     - 51
     - 51
   * - gates copied from the patched netlist
     - 212
     - 212
   * - cells added, tap buffers and repair included
     - 650
     - 707
   * - start cells removed
     - not estimated
     - 43
   * - start cells moved
     - 0
     - 0
   * - nets rerouted
     - 1,100
     - 1,208

The estimate was made from the trial layouts of the run record, before the
sign-off configuration was written. It takes the gates that the patch script
copies, one tap buffer for each of the 349 layout nets that they read, and
about 90 repair buffers on the wires from the tables at both ends of the strip
to the register file. The nets rerouted are those of every added cell and
every net whose pins change. The sign-off configuration of the ECO holds the
cells added and the nets rerouted to twice these estimates.
