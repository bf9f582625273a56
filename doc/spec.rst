Specification
=============

Ritzville-XBAR is one plane of a fabric element. It is a multicast buffered
crossbar that switches cells of 1 to 8 beats of 64 bits among 8 inputs and 8
outputs at 1.06 GHz (0.943 ns) on ASAP7. The top level ``xbar_plane`` holds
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
     - ``clk`` (0.943 ns), ``reg_clk`` (8 ns, asynchronous to ``clk``)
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
specification's limit of 13.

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

Two checks hold this in simulation. The crosspoint asserts that no word of a
slot under read is written before or on the edge of its pending read, and the
SRAM model reports an error when one word is written and read on the same edge.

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
``SLOTS`` = 8 this is at least line rate for every L from 1 to 8, because
8L >= 7+L for L >= 1. At 6 slots, single-beat cells of one flow reach only 6/8
of line rate (407 Gb/s against 543 Gb/s), and at 7 slots 7/8 (475 Gb/s).
Traffic that reaches an output from two or more inputs keeps it at one beat per
cycle at any slot count from 6 to 8.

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
counts. A correct partner can then start at most 8 more multicast cells back to
back, on the credits that it holds or has in flight, so its replica's write
finds a free edge within the 12 cycles given in 'Interface', section 'Group
tables'. After 16 cycles of
waiting the write takes the next edge, and a multicast cell that starts on that
edge is dropped with cause 6. A correct partner never meets this. The access is
acknowledged once every replica has been written.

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
       19 ns), so that write has finished before a new request can be raised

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
     - 0.943 ns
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

The partition's clock tree starts at its ``clk`` pin at the middle of the south
edge. The top's tree drives its own registers and the four partition pins, and
is balanced against each partition's insertion delay from its Liberty view.

Floorplan
---------

Partition
~~~~~~~~~

The partition outline is about 145 x 104 um, an estimate from the plan that is
recomputed from the first synthesis and then fixed at RTL freeze. It follows
from a starting utilization of 46% and an aspect ratio of 1.4:1:

.. list-table::
   :header-rows: 1

   * - item
     - value
     - source
   * - SRAMs, 16 x 8.36 x 28 um
     - 3,746 um2
     - macro LEF
   * - standard cells, about 24,000 at about 0.13 um2
     - about 3,200 um2
     - estimate from the plan, to be replaced by run part-synth
   * - core area at 46%
     - about 15,100 um2
     - estimate from the plan
   * - outline at 1.4:1
     - 145 x 104 um
     - estimate from the plan, to be replaced by run part-synth

The 16 SRAMs stand in two rows of four facing pairs along the north edge. Each
SRAM has its pins on the west edge on M4, with M1 to M4 blocked over it. In the
pair of input i, XP(i,0) is mirrored (MY) and XP(i,1) is R0, so both pin edges
face one channel that carries input i's write bus to both. The south row holds
inputs 0 to 3 and the north row inputs 4 to 7, with input p+4 above input p, so
the pairs form four columns at a pitch of about 36 um. The channel starts at
10 um, for the 416 signal pins of a pair. Wires to the north row pass over the
south row on M5. Every SRAM has a halo of 2 um.

The two rows take about 60 um of height with their halos, so the logic band
below them is about 44 x 145 um and holds the standard cells at about 50%. Its
height is taken from the synthesized area, not from half the outline. The
inbound registers stand along the south edge. The column schedulers with their
descriptor FIFOs, the read muxes and the outbound registers lie between them
and the SRAMs.

All partition pins are on the south edge, on M5 and M3 (the vertical layers
below M6). Input i's 86 inbound pins lie below the column of its pair, in
input order, so each column of pairs has 172 pins below it. The outbound, slot
return, egress credit and limit pins (194) and the clock, reset and scan pins
lie at the middle of the edge. The 893 pins need about 86 um of the 145 um edge
at two tracks of M5 each.

M6 runs east to west at a pitch of 0.064 um, so the 104 um outline has 1,625
M6 tracks. The top reserves a third of them, 542 tracks, as a band of 34.7 um
along the north edge, over the SRAM rows. The partition routes no signal and
draws no strap there. The band lies over the SRAMs because the partition needs
M6 least there, and the inbound bus keeps every M6 track over the logic band
to fan north from the south edge.

Top
~~~

The four partitions stand in one row, all R0, with channels of 10 um (at most
12 um by the specification), north of a strip of about 55 um. The top core is
then about 610 x 159 um, with the partitions at x = 0, 155, 310 and 465 um and
y = 55 um (estimate from the plan, to be replaced by run plane-place).

The strip's height is that of a group table (8.36 x 42 um) with its halos and
a row of logic below it. The 8 tables stand in four facing pairs at the middle
of the strip, with the ingress logic around them and the ``in_*`` pins below
them, so ``u_part1`` and ``u_part2`` are the nearest partitions and ``u_part0``
and ``u_part3`` the farthest, at the same distance. The egress logic for
outputs 2k and 2k+1 lies under partition k, with its ``out_*`` and
``out_credit`` pins. The register port, the clock, reset and scan pins lie at
the middle of the south edge.

The inbound bus runs east and west from the middle of the strip, about 700
wires each way, on M4 and M6 (1,145 and 859 tracks in the strip height). Its
farthest pin, that of input 0 on ``u_part0``, is about 310 um from the ingress
registers, and its nearest about 50 um.

Layers
~~~~~~

Partitions use M1 to M6, less the M6 band. The top routes signals on M1 to M7
and its power on M7 to M9.

Power
-----

The partition grid has M1 and M2 rails on the cell rows, M5 straps of 0.12 um
at a pitch of 5.4 um over the whole outline, and M6 straps of 0.288 um at
5.4 um below the band. The SRAMs are joined from their M4 supply pins to the M5
straps. The partition's supply pins are its M6 straps.

The top joins the partition pins with M7 straps, under an M8 and M9 mesh that
also feeds the strip's own M5 and M6 straps. The plane is fed on M9 from bumps
on a 50 um pitch for each net. Each bump is modelled as a 3 x 3 set of feed
points at 10 um across its pad, not as one point, because one point per bump
concentrates the current of a whole pad in one via stack.

The static IR drop limit of 3% per rail is divided between the levels, because
their drops add. The partition has 0.75%, measured from its own supply pins,
and the top 2.25%, measured from the feed points, because it carries every
partition's current.

.. list-table::
   :header-rows: 1

   * - load
     - power
     - source
   * - 64x64 SRAM
     - 1.5 mW each, 24 mW per partition (1.6 W/mm2 of partition area)
     - specification
   * - 256x32 SRAM
     - 2 mW each, 16 mW in the strip
     - specification
   * - standard cells
     - at the activity of the testbench's workload run
     - to be replaced by run workload

Timing budgets
--------------

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 30 ps of
setup and 8 ps of hold uncertainty, 5% OCV on cells and nets, and 10% on the
SRAMs, which have only a typical view. A cycle thus leaves 913 ps for a path.
SLVT cells are at most 25% of each level. Figures in this section are
estimates from the plan, and those that rest on the SRAM read are estimates of
the typical-only view.

.. list-table:: Stage budgets at 943 ps
   :header-rows: 1

   * - edge
     - path
     - delay
     - slack
     - source
   * - 1
     - ``in_hdr`` pin (420 ps) to the group table address, 50 ps setup
     - 530 ps
     - 380 ps
     - estimate from the plan, to be replaced by run plane-place
   * - 2
     - table read (218 ps plus 10%, 240 ps), byte select, mask and credit
       checks to ``ib_dest``
     - 500 ps
     - 410 ps
     - estimate from the plan (typical SRAM view)
   * - 2
     - CRC of the beat from the running value, compare, to ``ib_good`` and
       the drop pulse
     - 350 ps
     - 560 ps
     - estimate from the plan
   * - 3
     - strip register to the inbound register of ``u_part0``, 310 um
     - 430 ps
     - 480 ps
     - estimate from the plan, to be replaced by run flat-timing
   * - 4
     - inbound register, free slot search, write port of the SRAM, 50 ps
       setup
     - 400 ps
     - 510 ps
     - estimate from the plan
   * - 5
     - scheduler loop: request, prefix grant, pop, count update, read address
     - 550 ps
     - 360 ps
     - estimate from the plan
   * - 6 to 7
     - SRAM read (240 ps with derate), 8:1 mux, outbound register
     - 500 ps
     - 410 ps
     - estimate from the plan (typical SRAM view)
   * - 8
     - outbound register to egress register with the CRC regenerated
     - 360 ps
     - 550 ps
     - estimate from the plan, to be replaced by run flat-timing

The wire figures assume a clock-to-output of 80 ps at SS and about 0.9 ps per
um of buffered wire. The scheduler loop has the least slack, and no wire of it
leaves the column's block.

.. list-table:: Top port budgets
   :header-rows: 1

   * - ports
     - outside the plane
     - inside the plane
   * - ``in_*`` inputs
     - 420 ps
     - 493 ps
   * - ``out_*`` outputs
     - 420 ps
     - 493 ps
   * - ``in_credit``, ``in_credit_drop`` outputs and ``out_credit`` input
     - 470 ps
     - 443 ps
   * - ``reg_*``
     - 4 ns
     - 3.97 ns

Every partition port is launched and captured by registers on both sides, so
each boundary path is one cycle split between the levels. A script derives the
partition budgets from the top floorplan, with one input budget for all four
instances that holds the farthest partition for setup and the nearest for hold.
The initial budget gives each side its estimated delay and half of the path's
slack. It is rebudgeted once from flat timing with extracted parasitics, and
the figures before and after are recorded per port group.

.. list-table:: Initial partition port budgets (delay outside the partition)
   :header-rows: 1

   * - group
     - direction
     - max (setup, farthest)
     - min (hold, nearest)
     - source
   * - ``ib_*``
     - in
     - 600 ps
     - 30 ps
     - estimate from the plan, to be replaced by run flat-timing
   * - ``xp_free``
     - out
     - 590 ps
     - 20 ps
     - estimate from the plan, to be replaced by run flat-timing
   * - ``ob_*``
     - out
     - 540 ps
     - 20 ps
     - estimate from the plan, to be replaced by run flat-timing
   * - ``ob_credit``
     - in
     - 440 ps
     - 30 ps
     - estimate from the plan, to be replaced by run flat-timing
   * - ``cfg_credit_limit``, ``rst_n``
     - in
     - 600 ps
     - 30 ps
     - estimate from the plan, to be replaced by run flat-timing

Scan and clock gating
---------------------

Both levels have full scan, with chains of ``clk`` flops and ``reg_clk`` flops
kept apart. The partition has chains 0 to 3 on ``clk``. The top has chains 0 to
3 on ``clk``, each its own segment followed by the same chain of ``u_part0`` to
``u_part3`` in that order, and chain 4 for the ``reg_clk`` flops. Scan ports are
declared in the RTL of both levels, with outputs tied low until the chains are
stitched. The chains shift at 10 ns. The SRAMs are outside the chains.

Clock gates are ICG cells behind a wrapper. Each enable includes the active
reset, and the test enable is ``scan_en``. Gates cover the descriptor FIFOs,
the delay stage over the SRAM read and the outbound registers of each column.

Sizes
-----

``SLOTS`` is fixed at 8 whatever the cell count, because 6 or 7 slots miss the
required throughput for a single flow of single-beat cells (see Credit loop).
The range of 6 to 8 slots first allowed for the sizing does not hold for that
traffic.
The cell count planned for the partition is the count synthesized at 8 slots,
and it replaces the estimate of 24,000 once run part-synth gives it.

.. list-table::
   :header-rows: 1

   * - item
     - partition
     - top
     - plane
     - source
   * - standard cells
     - about 24,000
     - about 16,000
     - about 112,000
     - estimate from the plan, to be replaced by runs part-synth and
       plane-synth
   * - SRAMs
     - 16 (64x64)
     - 8 (256x32)
     - 72
     - design
   * - partition pins, south edge
     - 893
     -
     -
     - design

The sizing counts at 6, 7 and 8 slots are recorded for reference. Only 8 is
built.

.. list-table::
   :header-rows: 1

   * - ``SLOTS``
     - descriptor FIFO flops per partition
     - single-flow rate, single-beat cells
     - partition cells
   * - 6
     - 2,112
     - 6/8, 407 Gb/s
     - to be replaced by run part-synth-slots6
   * - 7
     - 2,464
     - 7/8, 475 Gb/s
     - to be replaced by run part-synth-slots7
   * - 8
     - 2,816
     - 8/8, 543 Gb/s
     - about 24,000, estimate from the plan, to be replaced by run part-synth
