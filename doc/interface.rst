Interface
=========

The plane switches cells of 1 to 8 beats of 64 bits from 8 input ports to 8
output ports. This chapter gives everything that can be observed at the pins of
``xbar_plane`` and at the ports of its partition ``xbar_part``, cycle by cycle,
so that a testbench can be written from it alone.

Conventions
-----------

Every port of the core domain is sampled and driven on the rising edge of
``clk``. An input is sampled by the plane at a rising edge, and every output
changes only just after a rising edge. A figure "N cycles after" counts rising
edges of ``clk``: an input sampled at edge *n* and an output sampled by the
receiver at edge *n* + *N* are *N* cycles apart. The register port works the
same way on ``reg_clk``.

Bit 8i+j of a 64-bit credit vector belongs to crosspoint (i, j), which buffers
cells from input i to output j. Lane i of a wide bus is bits 64i+63 to 64i of
``*_data``, bits 16i+15 to 16i of ``*_hdr`` and ``*_crc``, and bit i of the
flags.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``clk``
     - 1
     - in
     - core clock, 0.869 ns
   * - ``rst_n``
     - 1
     - in
     - core reset, active low, asynchronous to ``clk``
   * - ``in_data``
     - 512
     - in
     - beat of each input lane
   * - ``in_hdr``
     - 128
     - in
     - cell header, read on start beats only
   * - ``in_crc``
     - 128
     - in
     - CRC-16 of the cell, read on end beats only
   * - ``in_valid``, ``in_sop``, ``in_eop``
     - 8 each
     - in
     - beat present, start of cell, end of cell
   * - ``in_credit``
     - 64
     - out
     - one pulse returns one cell credit of crosspoint (i, j)
   * - ``in_credit_drop``
     - 8
     - out
     - one pulse tells the partner of input i that a cell was dropped
   * - ``out_data``, ``out_hdr``, ``out_crc``
     - 512, 128, 128
     - out
     - beat, header and regenerated CRC of each output lane
   * - ``out_valid``, ``out_sop``, ``out_eop``
     - 8 each
     - out
     - as on the inputs
   * - ``out_credit``
     - 8
     - in
     - one pulse returns one cell credit of output j's receiver
   * - ``reg_clk``
     - 1
     - in
     - register clock, 8 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - 1
     - in
     - register reset, active low, asynchronous to ``reg_clk``
   * - ``reg_req``, ``reg_we``
     - 1 each
     - in
     - request, write (1) or read (0)
   * - ``reg_addr``, ``reg_wdata``
     - 16, 32
     - in
     - word address and write data
   * - ``reg_ack``, ``reg_rdata``
     - 1, 32
     - out
     - acknowledge and read data
   * - ``scan_en``
     - 1
     - in
     - scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - 5 each
     - in, out
     - scan chains 0 to 3 on ``clk``, chain 4 on ``reg_clk``

Every output is low while the logic that drives it is in reset, from the
fourth rising edge of its clock after its reset pin falls. ``out_sop`` and
``out_eop`` are low when ``out_valid`` is low. ``out_data``,
``out_hdr`` and ``out_crc`` are zero in a cycle in which ``out_valid`` of their
lane is low. ``out_hdr`` is zero on beats that are not start beats, and
``out_crc`` is zero on beats that are not end beats.

Cell format
-----------

A cell is 1 to 8 beats on one input lane, in consecutive or separate cycles. The
first beat has ``in_sop`` and carries the header, and the last beat has
``in_eop`` and carries the CRC. A single-beat cell has both flags. Beats with
``in_valid`` low are ignored, whatever the other pins hold.

.. list-table:: Header
   :header-rows: 1

   * - bits
     - unicast (bit 15 = 0)
     - multicast (bit 15 = 1)
   * - 15
     - 0
     - 1
   * - 14 to 10
     - carried unchanged
     - carried unchanged
   * - 9 to 3
     - carried unchanged
     - group number, bits 9 to 3
   * - 2 to 0
     - output number
     - group number, bits 2 to 0

The CRC is CRC-16/CCITT-FALSE: polynomial 0x1021, initial value 0xFFFF, bits
taken most significant first, no reflection and no final inversion. It covers
the 16 header bits, then the 64 bits of every beat of the cell from bit 63 to
bit 0, in beat order. The string "123456789" gives 0x29B1. The output side
computes the CRC again over the same bits, so ``out_crc`` of a delivered cell
equals the ``in_crc`` that it arrived with.

Switching
---------

A unicast cell goes to the output named in its header. A multicast cell goes to
every output j whose bit j is set in the mask of its group. Group g has its mask
in byte g[1:0] of word g[9:2] of the group table, bits 8m+7 to 8m for byte m.

Cells from one input to one output leave in the order in which they arrived.
Between inputs, an output serves its crosspoints in round-robin order, one
whole cell at a time: after a cell from input k, the search for the next cell
starts at input k+1 (modulo 8). After the core reset, the search of every
output starts at input 0. A cell's beats leave on consecutive cycles, and
the next cell follows without an idle cycle when it is already stored. A cell
is stored before it is sent (store and forward), so a cell never leaves before
its last beat has arrived.

For a single-beat cell sampled at edge *n*, into an empty crosspoint of an idle
output with a free downstream credit, ``out_valid`` is sampled at edge *n* + 8:
the latency is 8 cycles. A longer cell under the same conditions has its first
beat sampled at the output 8 cycles after its last beat was sampled at the
input, and its other beats follow on consecutive cycles.

Ingress credits
---------------

Credits count cells and belong to crosspoints. After the core reset the partner
of input i holds 8 credits for each crosspoint (i, j) of its row. No initial
credit is signalled. A unicast cell to output j needs and spends one credit of
(i, j). A multicast cell needs and spends one credit of every crosspoint of the
row, because the partner does not know the group's mask.

The plane returns a credit by one cycle high on ``in_credit[8i+j]``, at most one
per crosspoint in a cycle. Credits come back in three ways:

* when a stored cell is granted to its output, the credit of its crosspoint;
* when a good multicast cell ends, the credits of the crosspoints that its mask
  does not name;
* when a cell is cut short by a start (below), every credit that the plane took
  for it.

Where two of these meet in one cycle, the plane keeps the second in a pending
count. A crosspoint returns one credit in every cycle in which it owes one,
except while a table access holds the credits of its input (see Group tables).
No credit is lost or doubled.

The loop from a grant to the next grant in the same slot is 8 cycles with a
partner that sends a beat on the cycle after it registers the credit, so a
crosspoint's 8 slots carry one cell of L beats every 7 + L cycles. Every output
therefore drains one beat per cycle when any of its inputs is backlogged, also
for a single flow of single-beat cells.

The plane keeps a copy of each partner count. A cell that starts without the
credits it needs is dropped. A correct partner never meets this, because the
copy is never below the partner's count.

Dropped cells
-------------

A dropped cell is counted once, at the beat that ends it, under the lowest
code among the causes that apply to it. Each cause has a counter per input
(see Registers).

.. list-table::
   :header-rows: 1

   * - code
     - cause
     - decided at
   * - 0
     - the CRC does not match
     - end beat
   * - 1
     - no credit for the cell
     - start beat
   * - 2
     - multicast group with an empty mask
     - start beat
   * - 3
     - cut short: a start beat arrives while the cell is open
     - that start beat
   * - 4
     - too long: a ninth beat arrives without ``in_eop``
     - ninth beat
   * - 5
     - stray: a beat without ``in_sop`` while no cell is open
     - that beat (counted, nothing is dropped)
   * - 6
     - busy: the group lookup lost its cycle to a table write or a replica
       read, so the mask is not read and cause 2 does not apply, whatever the
       group's mask
     - start beat

A dropped cell is never delivered, in part or whole, and takes no slot. The
beat that cuts a cell short starts a new cell normally. A ninth beat ends its
cell as too long, also when it carries ``in_eop``, and its CRC is not checked.
After a ninth beat the input has no open cell, so later beats up to the next
start count as strays.

A cell that ends with its end beat or its ninth beat and is dropped gives one
pulse on ``in_credit_drop[i]``, sampled by the partner 2 cycles after the plane
sampled that beat. The partner then restores every credit that it spent on the
cell, and the plane restores whatever its copy had taken. No ``in_credit``
pulse is given for such a cell, so a header damaged on the line (cause 0) cannot
return a credit that was not spent. A cell that is cut short gets no drop
pulse: the plane returns the credits that it took for the cell on
``in_credit``, as decoded from the cell's header. Its header has not been
checked, so a cell that is both damaged and cut short can return the wrong
credit.

Group tables
------------

Each input has its own replica of the 256-word group table, read at the start
beat of every multicast cell. A write from the register port goes to all eight
replicas. Each replica takes the write in a cycle in which its input starts no
multicast cell. While a replica's write waits, the plane returns no credits to
that input, so a partner whose cells are stored runs out of multicast credit
within 12 cycles. Drop pulses still restore the credits of dropped cells, so a
partner whose multicast cells keep being dropped can keep the write waiting.
After 16 cycles of waiting the write takes the next cycle, and a multicast cell
that starts in that cycle is dropped with cause 6.

A cell that starts while a write is in progress sees the old or the new mask
of its replica, and cells of one group on different inputs may see different
masks in that window. Every cell that starts after the write has been
acknowledged sees the new mask. The group tables are not cleared by either
reset.

Each replica can also be read on its own, through ``REPLICA[r][w]`` (see
Registers), so that software can compare the replicas, for example after a
write that met both resets. A read of replica r waits for a cycle in which
input r starts no multicast cell, exactly as the write of that replica does.
From the cycle in which the read reaches replica r until the replica has been
read, at least one cycle, the plane returns no credits to input r. After 16
cycles of waiting the read takes the next cycle, and a multicast cell that
starts on input r in that cycle is dropped with cause 6. Lookups on the other
inputs and their credits are not affected. The access is acknowledged once
replica r has been read. A read of ``GROUP[w]`` is a read of replica 0 and
behaves the same way.

The outcome where a replica read meets other requests is as follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - multicast start on input r in the cycle in which the read is due
     - the lookup takes the cycle and the read waits, unless the read has
       waited 16 cycles; the cell is then dropped with cause 6
   * - multicast or unicast cells on any other input
     - no interaction
   * - unicast cells on input r
     - no interaction with the table, but credits of input r are held back
       while the read is pending and are returned after it
   * - a ``GROUP[w]`` write acknowledged before the read was raised
     - the read returns the new word from every replica
   * - a ``GROUP[w]`` write that met both resets
     - the read returns the old or the new word, replica by replica, as
       each one took the write or not

Egress credits
--------------

Output j sends a cell only while the cells outstanding at its receiver (cells
sent less credits returned, zero after the core reset) are fewer than the
credit limit of output j. The receiver returns one cell credit by one cycle high
on ``out_credit[j]``. No initial credit is signalled in either direction. A
credit that arrives while nothing is outstanding is ignored. A receiver that
returns a credit in the cycle after the cell's last beat lets an output with a
limit of 8 or more run at one beat per cycle.

A limit change takes effect for cells granted after the write is acknowledged.
A limit below the cells outstanding stops the output until enough credits have
returned. A limit of 0 stops the output, and its crosspoints fill. Cells of
that output, and multicast cells of every input, then wait at the partners
for credit, while unicast cells to the other outputs flow at full rate.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The requester raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them until it
samples ``reg_ack`` high. For a read, ``reg_rdata`` is valid while ``reg_ack`` is
high. The requester then lowers ``reg_req``, the plane lowers ``reg_ack``, and a
new request may be raised once ``reg_ack`` has been sampled low.

.. list-table:: Registers (word addresses)
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x0000 to 0x00FF
     - ``GROUP[w]``
     - read, write
     - not reset
     - word w of the group table; a write goes to all eight replicas, and a
       read returns replica 0
   * - 0x1000 + 0x100r + w
     - ``REPLICA[r][w]``
     - read
     - not reset
     - word w of replica r, for r from 0 to 7 and w from 0 to 255; writes are
       ignored
   * - 0x0100 to 0x0107
     - ``CREDIT_LIMIT[j]``
     - read, write
     - 8
     - bits 4 to 0: credit limit of output j; bits 31 to 5 read as zero
   * - 0x0200 + 8c + i
     - ``DROP[c][i]``
     - read
     - 0
     - bits 15 to 0: drops of cause c on input i (c from 0 to 6), held at
       0xFFFF; bits 31 to 16 read as zero
   * - 0x023A
     - ``REVISION``
     - read
     - constant
     - bits 15 to 8: major release; bits 7 to 0: minor release; bits 31 to 16
       read as zero

The drop counters take the words 0x0200 to 0x0237, for causes 0 to 6. Of the
eight words that follow them, 0x0238 to 0x023F, only the word of ``REVISION``
is mapped. Every other address, the other seven of these included, reads as
zero and ignores writes, and is acknowledged like the others. Writes to the
counters and to ``REVISION`` are ignored.

``REVISION`` names the release of the plane's logic. Releases 1.0 to 1.3 have
no ``REVISION`` and read zero at its word, so the word tells software which of
the logic releases in the table it runs on. Release 2.4 has the logic of
release 2.3 on another layout of the top, and release 2.5 the logic and
layout of release 2.4; both read release 2.3's value, so the word does not
tell those three apart.

.. list-table:: ``REVISION`` by release
   :header-rows: 1

   * - release
     - value of ``REVISION``
   * - 1.0 to 1.3
     - 0x00000000
   * - 1.4
     - 0x00000104
   * - 1.5
     - 0x00000105
   * - 2.0
     - 0x00000200
   * - 2.1
     - 0x00000201
   * - 2.2
     - 0x00000202
   * - 2.3
     - 0x00000203
   * - 2.4
     - 0x00000203
   * - 2.5
     - 0x00000203

Resets
------

Both resets are asynchronous at the pins and are brought into each clock domain
by a synchronizer of that domain. Their minimum lengths are 16 cycles of
``clk`` for ``rst_n`` and 8 cycles of ``reg_clk`` for ``reg_rst_n``.

A core reset clears every cell in flight and stored, the credit copies (to 8),
pending credits, egress outstanding counts, credit limits (to 8) and drop
counters. The partners of all inputs and the receivers of all outputs are reset
with it, and start again from their initial credits. While the core is in
reset, no credit is returned, beats are ignored and register accesses wait. The
partner's first beat may be sampled at the fourth rising edge of ``clk`` after
``rst_n`` rises, and the plane takes it. An access that is under way when the
core reset starts is carried out again in full once it ends. An acknowledge that
has been raised stays high with its read data until the request falls.

A register reset returns the port to idle: no request is taken while
``reg_rst_n`` is low, and ``reg_ack`` is low from the fourth ``reg_clk`` edge after
``reg_rst_n`` falls. The reset reaches the register side through a two-flop
synchronizer, so on the first two ``reg_clk`` edges after ``reg_rst_n`` falls the
port goes on as without the reset: an acknowledge due on one of them rises
with its read data, and one that is high stays high. It is seen high on at
most the first three edges. The requester must ignore ``reg_ack`` while
``reg_rst_n`` is low. A request that has
not been acknowledged is abandoned, except that a group table write that has reached the core is finished
in every replica. Nothing in the core domain is reset by it, and cells flow on.
A request may be raised in the first ``reg_clk`` cycle after ``reg_rst_n`` has
been sampled high.

A group table write that meets both resets at once is abandoned, and may have
reached some replicas only, so that word must be written again after the
resets. This happens where the partners go on starting multicast cells in
the first cycles of the core reset, before it reaches the tables, so that the
replicas of those inputs are still waiting when it does. Reads of ``REPLICA[r][w]`` for r from 0 to 7 show which replicas took
it.

A replica read follows the same rules as every other access.

.. list-table::
   :header-rows: 1

   * - reset during a read of replica r
     - outcome
   * - ``rst_n`` alone, before the core has taken the word
     - the read waits for the end of the reset and is then carried out again
       in full, with its wait for input r, and acknowledged with the word
   * - ``rst_n`` alone, after the core has taken the word (up to about 4
       ``reg_clk`` cycles before ``reg_ack`` rises)
     - the read is not repeated, and is acknowledged with the word already
       read
   * - ``rst_n`` alone, after the acknowledge
     - ``reg_ack`` and ``reg_rdata`` hold the word until the request falls
   * - ``reg_rst_n`` alone
     - the request is abandoned and not acknowledged; a read that the core
       has already started still takes its cycle in replica r, with its wait,
       and its data is discarded
   * - both together
     - the request is abandoned and not acknowledged; no replica changes

A read raised in the first ``reg_clk`` cycle after ``reg_rst_n`` has been
sampled high, or while the core reset is still on, is carried out normally,
the second once ``rst_n`` has risen.

``REVISION`` holds a constant, so a read of it meets the resets as any other
register read does and never returns a partial value.

.. list-table::
   :header-rows: 1

   * - reset during a read of ``REVISION``
     - outcome
   * - ``rst_n`` alone, before the core has taken the access
     - the read waits for the end of the reset, is carried out again and is
       acknowledged with the value of ``REVISION``
   * - ``rst_n`` alone, after the core has taken the access
     - the read is acknowledged with the value of ``REVISION``
   * - ``reg_rst_n`` alone
     - the request is abandoned; an acknowledge due on the first two
       ``reg_clk`` edges of the reset still rises there with the value of
       ``REVISION``, and is ignored
   * - both together
     - as for ``reg_rst_n`` alone
   * - a read in the first ``reg_clk`` cycle after ``reg_rst_n`` is sampled
       high, or the first one after ``rst_n`` rises
     - acknowledged with the value of ``REVISION``

Partition ports
---------------

Partition k serves outputs 2k and 2k+1. Its local output j (0 or 1) is output
2k+j of the plane. All its pins are on the south edge.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``clk``, ``rst_n``
     - 1 each
     - in
     - core clock; reset, active low, synchronous, registered by the top
       and low for at least 16 cycles of ``clk``
   * - ``ib_data``, ``ib_hdr``
     - 512, 128
     - in
     - inbound beat and header of each input lane
   * - ``ib_valid``, ``ib_sop``, ``ib_eop``, ``ib_good``
     - 8 each
     - in
     - beat present, start, end, and on the end beat a good cell
   * - ``ib_dest``
     - 16
     - in
     - bit 2i+j: the cell of input i targets local output j, read on start beats
   * - ``xp_free``
     - 16
     - out
     - bit 2i+j: one pulse for each slot of crosspoint (i, j) freed at a grant
   * - ``ob_data``, ``ob_hdr``
     - 128, 32
     - out
     - outbound beat and header of each local output
   * - ``ob_valid``, ``ob_sop``, ``ob_eop``
     - 2 each
     - out
     - outbound flags
   * - ``ob_credit``
     - 2
     - in
     - one pulse returns one cell credit of local output j
   * - ``cfg_credit_limit``
     - 10
     - in
     - bits 5j+4 to 5j: credit limit of local output j
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 4, 4
     - in, in, out
     - scan chains on ``clk``

The top forwards to every partition, 2 cycles after it sampled them at its
pins, every beat that lies inside a cell as the top sees it, and every start
beat. ``ib_good`` is high on the end beat of a cell that is delivered. The top
drives ``ib_dest`` low for a dropped cell. A ninth beat is forwarded with
``ib_eop`` high and ``ib_good`` low. The partition writes the first 8 beats of a
cell into a slot of each targeted crosspoint, frees the slot of a bad cell, and
closes every open cell of input i as bad at a start beat of input i, whatever
``ib_dest`` holds.

The partition raises ``xp_free`` at the grant of a cell. The freed slot is taken
again no earlier than the cycle after its first beat has been read, so a word
is never written in the cycle in which it is read.

Outbound beats leave at most one per cycle and local output, with ``ob_hdr`` on
start beats and zero otherwise. ``ob_data`` and ``ob_hdr`` are zero when
``ob_valid`` is low.
