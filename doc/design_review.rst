Design review
=============

The plan in 'Specification' was checked against the requirements before any
design work, by working concrete cases through it step by step: area and pin
counts against the floorplan, budgets across the boundary and the corners, the
clock and power plans, and the design's own hazards. Each row below is a case
that failed, with the fix that the plan took, or the reason for none, and the
testbench run or flow run that covers it. A serious fault breaks a required
function or target in ordinary operation. A moderate one breaks it only after
an error, a reset or a change of limits, or leaves a target unproved.

The bench runs named here are the runs of the top-level testbench: workload,
latency, rate, stall, limit, regreset, cutshort, errors, table, resets,
readback and readwait (the last two since release 1.2), which sign-off runs on
the RTL and on the netlists of both levels, and latereset (since release 2.5),
which ``make bench``, CI and ``make signoff`` run on the RTL, since sign-off's
bench takes at most twelve runs.
The crosspoint assertion (no SRAM word written before or on the edge of its
pending read) and the check that no control output is unknown after the first
reset are active in every run, and the SRAM model returns unknown data for a
word that is written and read on one edge.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A permutation of single-beat unicast cells. Each credit came back 10
       cycles after it left, and an input held at most ``SLOTS`` of them, so
       an output drained 0.6 to 0.8 beats per cycle against 1.0.
     - serious
     - The group table is addressed from the pins, which cuts the pipeline to
       8 edges. A slot is freed at its grant (see R10 for the edge at which it
       can be taken again). The loop is derived as 7+L cycles per slot.
     - workload (all inputs backlogged, unicast and multicast, lengths 1 to
       8, egress and ingress Gb/s), latency (8 cycles), rate (each input to
       its own output in single-beat cells, 1.000 of line rate), crosspoint
       assertion
   * - R2
     - One pooled credit per input. Output 7, stalled by its receiver,
       filled its 8 crosspoints in about 512 cycles, after which no input had
       a credit, and outputs 0 to 6 drained nothing.
     - serious
     - Credits belong to crosspoints (``in_credit[63:0]``). A multicast cell
       spends one credit of every crosspoint of its row, and those it does
       not target are returned after its CRC has been found good.
     - stall (output 5 at a limit of 0 while the other seven are measured
       at full rate)
   * - R3
     - Initial credits were signalled as pulses at the ingress while the
       egress counted its limit as the receiver's window. Two planes in
       series counted 8 initial credits twice and sent 16 cells into 8
       slots, or deadlocked on a wrapped count.
     - serious
     - No initial credit is signalled in either direction. The partner starts
       at ``SLOTS`` per crosspoint, and the egress counts cells outstanding
       from zero against ``cfg_credit_limit``.
     - limit (receivers that fail on a cell sent past the limit, with random
       credit delays and holds, limit changes in mid-traffic, and limits of 1
       or 2 on every output with late credits)
   * - R4
     - A core reset just after the core raised a read acknowledge cleared the
       acknowledge and the read data for about 3 ns. The register side could
       sample the acknowledge high and then take zero data.
     - serious
     - The core side of the handshake is reset by the register reset brought
       into the core domain, not by the core reset. A raised acknowledge
       keeps its data until the request falls, and an access that the reset
       interrupted is carried out again in full.
     - regreset (core reset in each cycle of a read and of a write
       handshake, checking the data or the absence of an acknowledge)
   * - R5
     - Registers behind clock gates whose enables depend on their own state
       start unknown and never see the synchronous reset, so ``out_valid``
       stayed unknown after reset, and FIFO pointers granted descriptors that
       did not exist.
     - moderate
     - Every clock gate's enable includes the active reset.
     - the unknown-output check in every bench run, resets, and sign-off's
       gate-level runs from random and all-ones start states
   * - R6
     - A start inside a multicast cell, with a new unicast cell, left the
       crosspoint of a partition that the new cell did not target holding
       its slot while the top returned the credit. After ``SLOTS`` such errors
       the crosspoint had no slot for a credited cell.
     - moderate
     - A start beat on input i closes every open cell of input i as bad in
       every partition, whatever ``ib_dest`` holds.
     - cutshort (starts inside multicast cells, then full-rate traffic
       checking that no credited cell is lost)
   * - R7
     - At the stated SRAM powers the partition alone draws about 1.6 W/mm2. A
       grid at that density dropped 2.7% with one feed point per bump at
       50 um, over a top share of 2%.
     - moderate
     - The 3% limit is divided as 0.75% for the partition and 2.25% for the
       top, and each bump is modelled by a 3 x 3 set of feed points across
       its pad.
     - sign-off ir check at both levels, with the feed points listed in the
       top's configuration. The partition passes at 0.47% and 0.52%, and the
       top's third layout at 1.14% and 1.36%
   * - R8
     - Two rows of 28 um SRAMs take 56 um plus halos, more than the north half
       of a 104 um outline, so the planned middle logic band lay under the
       SRAMs.
     - moderate
     - The SRAM rows are placed at their true height along the north edge,
       and the logic band below them is sized from the synthesized area.
     - floorplan check in CI (27 items on the partition), placement
       picture

Second review
-------------

The fixes above were worked through again, with the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R9
     - A bit error on the line turns the header of a unicast cell to output 2
       into one for output 5. The CRC fails at the end beat, and the top
       returned the credit of crosspoint (i, 5), which the partner never
       spent, while the credit of (i, 2) was lost.
     - serious
     - A dropped cell gives a pulse on ``in_credit_drop[i]``, sampled by the
       partner 2 cycles after the plane sampled the beat that ended the cell.
       The partner restores exactly what it spent, and the top restores only
       its own copy. Credits of untargeted crosspoints of a multicast cell
       are returned only after a good CRC. A cell cut short by a start is
       returned on ``in_credit`` as decoded, because it has no end beat. No
       fix for a cell that is both damaged and cut short: it needs two faults
       on one cell and is listed as a weakness in 'Specification'.
     - errors (header and data bit errors in unicast and multicast cells,
       partner counts checked against ``SLOTS`` when idle), cutshort
   * - R10
     - Slot s is granted at edge g and rejoined the free list on that edge. A
       start beat in the next cycle took s as the lowest free slot and wrote
       word 8s at edge g+1, the edge of the old cell's read of beat 0.
     - serious
     - A slot freed at a grant rejoins the free list one cycle after the
       grant, so beat k of a new cell is written at g+2+k at the earliest,
       one edge after its read. ``xp_free`` is unchanged.
     - crosspoint assertion (no write before or on the edge of the pending
       read), the SRAM model's unknown data on a same-edge read, workload, rate, cutshort
       (cut and bad cells among six stored cells in every crosspoint)
   * - R11
     - A partner that sends its first cell a few cycles after ``rst_n`` rises
       meets a plane whose synchronized reset is still low. The cell is
       ignored and its credits are lost for good.
     - serious
     - 'Interface' states that the first beat may be sampled at the fourth
       rising edge of ``clk`` after ``rst_n`` rises, and the plane takes it:
       two synchronizer stages, one cycle of uncertainty, one to spare.
     - resets (after every core reset each partner with traffic sends its
       first beat at exactly the fourth edge, with ``rst_n`` released at a
       random point of the cycle)
   * - R12
     - A register reset while a group table write waited for replica 5
       cleared the register side's address, and replica 5 wrote the data
       into another entry.
     - serious
     - The register side's address and data registers have no reset and load
       only when a request is taken. The core works from its own copies, and
       a write that reached the core finishes in every replica. The minimum
       register reset (8 ``reg_clk`` cycles) is longer than the longest
       replica wait (16 ``clk`` cycles plus the synchronizers).
     - table (register resets in the middle of group table writes, every
       word read back afterwards), regreset, resets
   * - R13
     - With 6 or 7 slots, one-to-one single-beat traffic reuses each slot
       every 8 cycles, so an output drains 6/8 or 7/8 of line rate (407 or
       475 Gb/s against 543 Gb/s).
     - serious
     - ``SLOTS`` is fixed at 8 whatever the cell count. The cell counts at 6,
       7 and 8 slots are recorded, and the planned cell count is corrected in
       'Specification' instead.
     - rate, workload, and the counts at 6, 7 and 8 slots in the run record
       'Partition sizing'

Cases worked without a fault: cell order per input and output, multicast
duplication, crosspoint overflow under correct credits, the return of a bad
cell's slots, back-to-back grants, the 8-cycle latency against 13, the bound
on a waiting group table write, the inbound bus to the farthest partition,
the SRAM read path, the scheduler loop and the south-edge pin count. The
inbound bus, the SRAM read path and the scheduler loop met timing, with less
slack than the plan gave them ('Specification', section 'Timing budgets').

Mutants and coverage
--------------------

Sign-off's mutant check on the top-level testbench caught 25 of 30 mutants in
its first draw, one short of the bar. Four survivors pointed at gaps, and the
cutshort, table, limit and errors runs were extended to catch them. The
errors run was later extended again with a partner that breaks the rules
(cells without credit, and a table write while the same input starts a
multicast cell every cycle), which covered the last RTL lines. The figures
after the fixes are those of the release run (run record 'Release 1.0').

.. list-table::
   :header-rows: 1

   * - figure
     - first draw
     - after the fixes
   * - mutants caught, all modules
     - 25 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 19 of 20
   * - lines covered
     - not recorded
     - 100% (419 of 419)
   * - branches covered
     - not recorded
     - 100% (180 of 180)

A mutant from outside sign-off's draws passed the twelve runs of release
2.4: the valid bit of an ingress lane's port register left out of the core
reset. It shows at the pins only where a beat is on them when the reset
reaches the core, and no run read the stray counters after such a reset. The latereset
run of release 2.5 meets streams on every input with four core resets and
reads the counters after each, and fails on that mutant; ``make bench-kills``
keeps the mutant as a patch and checks in CI that the run fails on it (run
record 'Bench: a core reset that meets a beat'). Sign-off's mutant draws do
not run latereset, so the figures of this section are those of the twelve
runs.

Three survivors are left, and each has no effect at the pins while the
partners keep their credits: an inverted clock on the gate of one descriptor
entry, which loads the same data half a cycle early into an entry that holds
no live descriptor, an inverted reset term on an inbound data clock gate, and
``free_any`` of one crosspoint stuck at 1, which matters only for a start beat
into a full crosspoint. The top's copy of the credits stops such a beat even
for a partner that sends without credit, so no testbench case can reach it
(run record 'Bench: coverage and mutants').

Changes after the review
------------------------

The runs changed the floorplan, the top's grid and one RTL module in five places. These
changes have not been through a review of their own. The strip of release 1.1 has, in the
next section.

.. list-table::
   :header-rows: 1

   * - change
     - cause
     - run record
   * - partition outline 132.192 x 93.96 um, not 145 x 104 um, pinned in the
       settings at RTL freeze
     - 10,294 cells synthesized against 24,000 estimated
     - 'Partition sizing', 'Partition floorplan and power grid'
   * - M6 band along the south edge (y 0 to 31.344 um), not over the north
       SRAM row
     - the north row, fed only along M5, dropped 6.91% of static IR on VDD
       at 1.5 mW for each SRAM
     - 'Partition power grid with the band along the south edge'
   * - strip of 73.44 um, not 55 um, die 551.232 x 172.53 um (release 1.0),
       replaced in release 1.1 by the strip below
     - global routing of the ingress broadcast failed in the 55.08 um strip
     - 'Top routing'
   * - top M7 straps at 5.4 um, M8 and M9 straps of 2.0 um at 10.8 um
     - the top dropped 2.74% on VDD with M7 at 10.8 um and M8 and M9 of
       1.6 um at 21.6 um
     - 'Top routing'
   * - CRC bits summed from kept byte parities
     - sign-off's RTL check of the top left 418 compare points on random
       cycles, because synthesis regrouped the wide parities
     - 'Release 1.0'

Review of the strip of release 1.1
----------------------------------

In release 1.1 the group tables leave the middle of the ingress and stand in
two groups of four at the bottom of a 48.6 um strip, beside the ingress under
the outer ends of ``u_part0`` and ``u_part3`` ('Specification', section
'Top'). The change was reviewed in the same way, against the requirements and
the plan alone, before its sign-off figures were known.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - table read data back to the lane's mask and credit logic at edge 2:
       the read pins are at least 110 um from the lanes, about 66 to 103 ps of
       wire at 850 ps/mm, more than the release's +54.5 ps on that stage
     - serious
     - none needed: the lanes' edge-2 logic is placed towards the tables, and
       the worst path from a table's read data has +103.4 ps at SS in the
       release 1.1 layout
     - 'Top strip replanned'
   * - S2
     - ``in_hdr`` to a table's address at edge 1: the address pins stand
       35 to 40 um up the table's edge, so the wire is 146 to 168 um, not 110
       to 130 um, and the path's 400 ps of logic and hold padding leave -30 to
       -66 ps
     - serious
     - the text gives the distance to the address pins; the path is met,
       because the long wire takes the place of hold buffers, but its margin
       is the least of the top (+5.2 ps at SS in sign-off)
     - 'Top strip replanned'
   * - S3
     - 'RTL freeze' still fixes the top outline at 551.232 x 172.53 um
     - moderate
     - the partition outline stays frozen; the top outline of release 1.1 is
       recorded there as a change of the floorplan, with the RTL unchanged
     - 'RTL freeze'
   * - S4
     - the stage slacks, clock arrivals and IR drop quoted in the plan are
       those of the 73.44 um strip, and the bump rows above y = 137.7 um drop
       out of the smaller die, so each remaining bump carries more current
     - moderate
     - the figures are renewed from the release 1.1 runs; the feed points
       are regenerated from the new grid, and IR drop is measured again
     - 'Top strip replanned', 'Release 1.1'
   * - S5
     - tables placed at 1.08 um above the core's edge put their M4 pins
       half a track off the M4 grid
     - risk
     - none needed: the tables stand at y = 3.264 um, where their pins fall
       on M4 tracks, and detailed routing ends with no violation
     - 'Top strip replanned'
   * - S6
     - each table's clock buffer copies the nearest ungated register, now an
       egress register 110 to 150 um from the lane that times against it
     - risk
     - none needed: the clock and slack checks of sign-off pass, with the
       skew counted in every table path
     - 'Top strip replanned'

Cases worked without a fault: the die area (81,412 um2), the channels
(6.048 um), the strip rows and table heights, the ingress pin span, the
``out_*`` pins beside the table groups, hold at FF on both table paths, the
register port's writes and reads to all eight tables, the tables' power and
the routing layers.

Review of the replica read window (release 1.2)
-----------------------------------------------

Release 1.2 adds ``REPLICA[r][w]`` as a functional ECO on the routed top of
release 1.1 ('Specification', sections 'Register port and group tables' and
'Release 1.2 ECO'). The change, with its first RTL patch, was read against the
specification and the release 1.1 layout before the layout work began. The
reviewer worked the cases in a simulation of their own of the patched
register port, register file and tables.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E1
     - the limit run writes 0xFFFFFFFF to 0x1000 and 0x1100 as unmapped
       addresses and expects zero back; with the window they are
       ``REPLICA[0][0]`` and ``REPLICA[1][0]`` and read the word of group 0,
       and the model and cases did not know the window
     - serious
     - the testbench, model and cases are patched in ``eco/`` with the
       window; the limit run now expects the replica words, and the aliases
       0x0800, 0x1800, 0x18FF, 0x1F00, 0x3000, 0x5000 and 0x9000 are read as
       unmapped
     - limit, readback
   * - E2
     - 'Interface' said that a read met by ``rst_n`` alone before the
       acknowledge is carried out again; once the core has taken the word,
       which is up to about 4 ``reg_clk`` cycles before ``reg_ack`` rises, it
       is not repeated, and the input's credits are not held again
     - minor
     - the table of resets splits the case in two, as the RTL behaves
     - readwait (core reset alone during a read)
   * - E3
     - credits of input r are held whenever the read is pending, at least
       one cycle even with no wait, so a credit due then leaves one cycle
       late; the text said that they are held while the read waits
     - minor
     - the text states the hold from the cycle in which the read reaches the
       replica until it has been read
     - readwait (gap of 16 to 26 cycles on input r, at most 8 on the others)
   * - E4
     - the specification referred to a section 'Release 1.2 ECO' that did
       not exist, and nothing said where the new logic stands or how its
       paths are timed
     - minor
     - the section describes the ECO step by step with its estimate and
       result
     - 'Release 1.2 ECO'
   * - E5
     - a fresh synthesis of the patched RTL has 26,114 cells against 24,937,
       more than the 1,000 cells that the first draft of the ECO's sign-off
       configuration allowed, while the logical change is about 200 cells
     - minor
     - the ECO copies only the cones of the 51 changed registers, keeps the
       register read mux of release 1.1, and the goals are twice the plan's
       estimate
     - 'Release 1.2 ECO'

The patch was then changed for the layout: the register read data and the
read's done flag became kept nets, the start of a window read loads the zero
of an unmapped register as before, the read ends on any replica's done flag,
and the replica select no longer includes the write flag. A second review
worked these changes, in a simulation of its own with random accesses of
every kind, random lookups and about 9,300 resets per seed on four seeds, and
with register resets shortened below their minimum so that a new request met
an abandoned access still pending in the core. It found no fault. It showed
that no other replica raises its done flag or has an access pending during a
read, so that a read never ends on another replica's flag, and its checks
caught a replica left pending on every read and a read mux without the
select.

Cases worked without a fault: the address decode at 0x00FF, 0x0100, 0x0FFF,
0x1000, 0x17FF and 0x1800, window writes (acknowledged, no table access, not
launched in the first cycle of a register reset), ``GROUP`` writes and reads,
a window read against lookups on its own and on other inputs (17 cycles of
held credits, one cause 6 drop), each reset alone and both together during a
read, reads in the first cycle after each reset, and the crossings, where no
signal is added because the replica number comes from the core's copy of the
address.

Review of the spare cell and margin plans (release 1.3)
-------------------------------------------------------

The spare cell plan ('Spare cells') and the plan for the setup margin of the
top's table address path were read against the specification and the release
1.2 layouts before the layouts of release 1.3 were signed off, by a reviewer
who had no part in either. The reviewer worked the cases on the release 1.2
DEFs, netlists and sign-off reports and timed the routed release 1.2 top in
OpenSTA.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - The plan gave each inbound write path one cluster at the median of
       its 92 flops. These stand in two groups, about 20 header and target
       flops at y < 10 um along the south edge and 60 to 70 beat flops at
       y = 30 to 50 um beside the SRAMs. For input 6 the median lay at
       y = 42.93 um, 42 um from a flop at y = 0.54 um, and 20 to 30 of the
       92 flops of inputs 1, 2, 5 and 6 lay more than 20 um from it.
     - moderate
     - each inbound write path has two clusters, ``header<i>`` and
       ``beat<i>``; the partition has 20 clusters (260 cells, 27.7 um2)
     - floorplan check, item ``spares`` (20 of 20 clusters within 15 um of
       their logic), release run
   * - S2
     - The top's share of 0.59% of the standard cell area divided by
       release 1.0's 6,317.2 um2. Release 1.2 had 5,018.4 um2.
     - minor
     - shares are given from the release 1.3 run
     - 'Spare cells', 'Sizes'
   * - S3
     - The plan gave 46.0% at the floorplan and 46.1% with spares. The
       floorplan check measures 46.2% over a core of rows of 12,385 um2.
     - minor
     - the starting utilization and the spares' share are quoted as the
       check measures them
     - floorplan check, item ``utilization``
   * - M1
     - The margin plan's second attempt, hold repair guarded by a setup
       margin, assumed that the address paths end 0 to 10 ps above the
       hold margin. In the routed release 1.2 top they have +27.6 to
       +64.5 ps of hold at FF at sign-off (+63.3 ps at table 3's
       ``addr_in[6]``), so the hold buffers on them were set by the
       estimated wires of the earlier stages and the guard cannot reach
       that surplus.
     - moderate
     - the guard was run and did not reach the aim (+24.2 ps in the flow
       against +43.7 without it); a repair stage on the extracted routed
       layout now keeps the address paths at 25 ps of setup in the flow
     - run record 'Top table address margin', repair stage of the release
       run
   * - M2
     - The plan's last resort, a register on the header ahead of the table
       address, lengthens the credit loop from 8 to 9 cycles. A single flow
       of single-beat cells then runs at 8/9 of line rate, although the
       latency of 9 cycles meets the 13 allowed. The testbench's rate run
       cannot reject it, because its partner and receiver each answer one
       cycle sooner than the specification's. Its loops are 7 cycles, and
       with the register they are 8 and still read 1.000.
     - moderate
     - the register is ruled out and was not tried
     - loop check, ``make loop-check`` (1.000 through each loop, and 0.888
       to 0.890 with one register added to either loop), run record 'Credit
       loop check'
   * - M3
     - The third attempt moved the table groups two table pitches nearer the
       ingress. Table 3 and its channel would then stand over all 100
       ``out_*`` pins of output 2 (x = 155.53 to 169.79 um), and table 4
       over output 5's, which 'Top' keeps free. One pitch clears output 5
       by 0.27 um and gains at most about 12.6 ps.
     - moderate
     - not run: the aim was met without moving the tables
     - run record 'Top table address margin'
   * - M4
     - The plan quoted +19.7 ps in the flow for release 1.2, which is
       release 1.1's figure. Release 1.2 read +17.8 ps after its ECO, 14.2 ps
       above sign-off.
     - minor
     - corrected in the run record
     - run record 'Top table address margin'

Cases worked without a fault: the cluster sizes and areas, every instance
name prefix against the release 1.2 netlist, every cluster target against the
SRAMs, their halos, the tables and the partitions (local density 35 to 66%),
sign-off's structure, constrained, crossings, rtl, equiv and gatesim checks
with tied inputs and open outputs, the tie cells' fanout against the
constraints, the project's own equivalence check (taken before the spares
exist), the floorplan check's scan items with spare flops, the mirrored
tables' pins against the tracks, the moved header pins against the pin rules,
and the hold guard as written.

Review of the REVISION ECO (release 1.4)
----------------------------------------

The change (``REVISION`` in 'Interface') and its plan ('Specification',
section 'Release 1.4 ECO') were read against the specification and the
release 1.3 layout by a reviewer who had no part in either, before the ECO was
signed off. The reviewer evaluated the tapped nets over every value of their
18 register inputs, compared the release 1.3 and ECO DEFs, timed the changed
paths of both tops in OpenSTA at SS and FF, and simulated the register port
and core of the patched RTL under a register reset.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - A read of 0x023A raised at 236 ns, ``core_ack`` caught by the first
       synchronizer stage at the 252 ns ``reg_clk`` edge, ``reg_rst_n`` low
       at 252.05 ns. At 272 ns the pins show ``reg_rst_n`` = 0, ``reg_ack``
       = 1 and 0x00000104, against 'Interface', which said that no
       acknowledge comes while ``reg_rst_n`` is low. Every reset from 16 ns
       after the request showed 1 to 3 such samples, with both resets as
       well. The register side sees the reset through its synchronizer, as
       at release 1.3.
     - moderate
     - 'Interface', section 'Resets', states the three ``reg_clk`` edges on
       which an acknowledge can still rise and that the requester ignores it
       while ``reg_rst_n`` is low; the RTL is not changed in a metal-only ECO
     - the testbench of the bench patch checks that every acknowledge on
       the first three edges of a register reset during a read of
       ``REVISION`` carries 0x00000104, and the resets and readwait runs fail
       if none came (41 and 2 came in the release 1.4 sign-off); the
       released check that ``reg_ack`` is low from the fourth edge runs as
       before
   * - E2
     - The ranking covers 26 words, the table in the plan listed 25 and left
       out 0x0400 (9 terms, 8 gates).
     - minor
     - row added
     - ``make eco-address-ranking``
   * - E3
     - The plan put the decode's drivers 4 to 8 um from the spare cells and
       ``spare_regport_xor2`` 12 um from ``access_rdata[8]``. The layout
       gives 12.9 to 23.7 um and 13.7 um, as the plan's own wire table does.
     - minor
     - text corrected
     - ``build/eco/reports/spare_plan.txt``

The reviewer found no fault in the decode (true at exactly one of the 2^18
values, a read start of 0x023A), in the exclusive OR used as an OR (the read
data bits 2 and 8 load 0 whenever the decode is high, also in the first cycle
of a core reset), in the other addresses, in the spare cells and their ties
(every tie keeps loads), in the 14 nets rerouted, or in the timing of the
changed paths.

.. list-table:: Changed paths in the reviewer's OpenSTA runs, slack in ps
   :header-rows: 1

   * - path into
     - check
     - release 1.3
     - after the ECO
   * - ``access_rdata[2]``
     - setup at SS
     - +156.7
     - +85.5
   * - ``access_rdata[8]``
     - setup at SS
     - +163.0
     - +73.3
   * - ``access_rdata[2]``
     - hold at FF
     - +49.7
     - +50.6
   * - ``access_rdata[8]``
     - hold at FF
     - +36.0
     - +55.3

Review of the release 1.5 tests
-------------------------------

The testbench checks of ``REVISION`` written into the sources at release 1.5,
the release number kept in ``tests/cases/revision.hex``, and the reasons given
for the five surviving mutants (run record 'Bench: the five surviving
mutants') were read against 'Interface' and 'Specification' by a reviewer who
had no part in them, before the release run. Each finding below was shown on
a mutated RTL, revision file or partition harness that the testbench or the
specification judged wrongly, in a scratch copy of the repository.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - T1
     - The words 0x023C and 0x023D were never accessed. An RTL that decodes
       ``REVISION`` at 0x023A and at 0x023C passed the limit and readback
       runs.
     - moderate
     - every word of 0x0238 to 0x023F beside ``REVISION`` is written and
       read back as zero, with the one-bit neighbours of 0x023A as before
     - limit and readback runs; the same RTL now fails with ``register 023c
       reads 00000105, expected 00000000``
   * - T2
     - The words 0x0238 to 0x023F were read only while every drop counter
       held zero, so a block that maps a cause 7 there (counters of cause 1
       of inputs 1 to 8) passed the limit, readback and errors runs.
     - moderate
     - the errors run reads the eight words right after its CRC drops, while
       the cause 1 counters hold 4 to 8
     - errors run; that RTL now fails with ``register 0238 reads 00000005,
       expected 00000000``
   * - T3
     - Writes to the drop counters and to ``REVISION`` were made only while
       the counters held zero. An RTL in which any write to 0x0200 to 0x023F
       cleared every counter passed.
     - moderate
     - the errors run writes the complement of ``REVISION`` to 0x023A and
       zero to a cause 1 counter while the counters hold counts, and reads
       them again
     - errors run; that RTL now fails with ``register 0200 reads 00000000,
       expected 00000005``
   * - T4
     - The revision file was held only to a nonzero word. With the file and
       the RTL both at 0x00010105, against 'Interface', which says that bits
       31 to 16 read as zero, every run passed.
     - minor
     - the testbench and the model reject a revision file whose bits 31 to 16
       are not zero
     - every run; a file of 00010105 fails with ``tests/cases/revision.hex
       holds 00010105, whose bits 31 to 16 must be zero``, and the case
       generator stops
   * - T5
     - The resets and readwait runs fail when no acknowledge of a
       ``REVISION`` read comes on the first edges of a register reset, while
       'Interface' said only that one may still rise. An RTL whose register
       side resets at the pin at once met that text and failed both runs.
     - minor
     - 'Interface', section 'Resets', now states that the port goes on as
       without the reset for the first two ``reg_clk`` edges after
       ``reg_rst_n`` falls, so that an acknowledge due on them rises with its
       read data; the testbench check stays as released
     - resets and readwait runs (43 and 2 such acknowledges in ``make
       bench``)
   * - T6
     - Mutant 96 is told apart at the pins of ``xbar_part`` by a partition
       reset of one cycle in the middle of a cell: the unmutated partition
       then holds a stale word on ``ob_data`` while ``ob_valid`` is low for 28
       cycles, the mutant for one. 'Interface' gave the partition's
       ``rst_n`` no length.
     - minor
     - 'Interface', section 'Partition ports', states that the top holds
       ``rst_n`` of a partition low for at least 16 cycles, as it does; with
       16 cycles neither version shows a stale word, and the verdict on 96
       stands
     - run record 'Bench: the five surviving mutants'

With the fixes, the twelve runs pass, coverage stays at 432 of 432 lines and
186 of 186 branches at the top and 155 of 155 and 56 of 56 in the partition,
and the mutant draws catch 28 of 30 and 19 of 20 at the top and 30 of 30 and
18 of 20 in the partition, with the same five survivors. The reviewer found
the reasons given for mutants 7 and 100 consistent with the RTL, including
the credit copy's restore on a dropped cell, and wrote no case against them.

Review of the 1.15 GHz plan (release 2.0)
-----------------------------------------

The plan in 'Specification', section 'The 1.15 GHz grade', was read against
the requirements, the limits of the grade and the rest of the specification
by a reviewer who had no part in it, once the first layouts at 0.869 ns and
the rebudget existed. The reviewer worked both credit loops cycle by cycle,
the drop pulse, a core reset in mid-cell, the inbound budget at the nearest and
the farthest copy, the skew bar at port registers, the SLVT limit and the
estimates, and ran the testbench, the loop check and flat timing on those
layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - G1
     - The plan met the inbound clock gates by a new budget, because the
       strip keeps +77.6 ps. That figure is the flat slack of a path into a
       register. The gates, whose enables come from ``ib_valid`` and
       ``ib_sop``, need a budget of at most 579.8 ps at the first layouts,
       where the strip delivered the last data bit 556.4 ps after the copy's
       mean (``u_part3``), so one budget had a window of 23.4 ps. The
       rebudget set 518 ps from the gates' slack and the register path's flat
       slack together, which the first top missed by 38.4 ps. The top
       rebuilt on the new views meets it by 4.5 ps (513.5 ps at
       ``u_part3``), and the gates keep +50.5 ps. Flat timing judged path
       slack alone, so a top that drifted back would not have failed.
     - moderate
     - flat timing now holds the top's side of each group's worst path to the
       budget in force at every copy, and fails where a copy is left short;
       the margins are recorded per group in the budget record. A group of
       its own for ``ib_valid`` and ``ib_sop``, which reach the farthest
       copies 70 ps ahead of the data, is left to the next derivation of the
       budgets (see 'Open items').
     - flat timing of the release run (``flat_margins.txt``); the first top
       fails it against the rebudget with ``u_part3 inbound: the top takes
       556.4 ps of a 518 ps budget``
   * - G2
     - The plan holds SLVT cells within 25% per level, but the SLVT check
       read the partition's placement, and three later repair stages of the
       partition could size cells that it never counts.
     - moderate
     - the release checks count the partition's routed layout
     - SLVT check of the release run
   * - G3
     - The plan named the partition's repair as the fix of the scheduler
       loop (+20.3 ps after 74 ps are taken off), and a rebudget as the fix of
       the outbound path (+24.8 ps flat). The partition repairs to a setup
       margin of 0, so it never acts on a path with +20.3 ps, and a rebudget
       moves only the split of a path, not its flat slack.
     - minor
     - the plan names no fix for these two stages and quotes their measured
       slack: +48.7 ps on the scheduler loop in the partition's sign-off and
       +63.8 ps on outbound in flat timing
     - partition sign-off and flat timing of the release run
   * - G4
     - The plan gave the cost of a ninth cycle in either loop as 1/9 of line
       rate for a single flow. On the egress loop the outstanding count
       limits every output, whatever the number of inputs, to 8 cells in 9
       cycles, so every output of single-beat cells would fall to 523.7 Gb/s.
     - minor
     - the plan states the egress cost on its own
     - loop check (egress run)
   * - G5
     - Figures derived from the period stayed at 0.943 ns: 913 ps for a path,
       493 and 443 ps inside the plane for the data and credit ports, a skew
       bar of 47.15 ps and a reset of 19 ns for 20 cycles.
     - minor
     - 839 ps, 419 and 369 ps, 43.45 ps and 17.4 ns
     - period check (periods only); the figures were read again
   * - G6
     - The estimates added up to 33.9 mW per partition and about 171 mW for
       the plane. The figures given make 33.7 mW and 170.1 mW, with IR drops
       of 0.47% and 0.48% for the partition and 1.24% and 1.75% for the top.
       The utilization compared a figure of the core rows (46.2%) with one of
       the outline (46.1%).
     - minor
     - the estimates are corrected, and the utilization is quoted as the
       floorplan check measures it
     - power and IR checks of the release run
   * - G7
     - 'Power' still gave 1.5 and 2 mW per SRAM, and the README pointed to it
       for the grade's estimate, which stood in 'Timing budgets'.
     - minor
     - 'Power' gives the grade's figures per SRAM, the estimate and the
       measured power
     - power check of the release run
   * - G8
     - The table of ``REVISION`` by release in 'Interface' ended at release
       1.5, while the RTL reads 0x00000200.
     - minor
     - release 2.0's row added
     - limit and readback runs

Cases worked without a fault: both loops at 8 slots and limit 8 (the loop
check reads 1.000 on each, and 0.890 and 0.888 with a cycle added), latency
of 8 cycles, 589.18 Gb/s at the egress and unicast ingress, the edge of
``in_credit_drop`` (no fix touches it, and the outputs keep +116.7 ps inside
369 ps), a core reset in mid-cell (13 of the 16 cycles needed), the inbound
hold at the nearest copy (earliest arrival 36.6 ps against a budget of
-2 ps), and the table clocks, which are not among sign-off's port registers,
so the skew bar does not bind them.

Review of the signal integrity plan (release 2.1)
-------------------------------------------------

The plan in 'Specification', section 'Signal integrity', with the checks'
scripts and their results on release 2.0's layouts, was read against the
requirements and the rest of the specification by a reviewer who had no part
in it. The reviewer worked the farthest copies' inbound bus over the band, a
clock net beside a strip bus, the register port's synchronizers, both
inbound groups at both ends at setup and hold, and the reading of the
parasitics, and reran parts of the checks from their own scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - Under the bound the inbound window at the far copies is negative by
       130 to 185 ps. On the worst ``u_part0`` path (``ib_data[62]``) the
       bound adds 136.2 ps to the top's wire and 51.9 ps inside the
       partition, and the clocks move 21.1 ps late at launch and 26.7 ps
       early at capture. The budget split moves time from a partition that
       keeps 8 ps under the bound, and clock spacing acts on about 48 of the
       259 ps. No planned fix reaches the gap.
     - serious
     - not closed at release 2.1. The setup misses under the bound are
       entered in the list of known misses with their figures after the
       attempts of run record 'Crosstalk bound: layout attempts', and the
       physical changes that the gap calls for (spacing on the band's spare
       tracks, more repeaters on the bus, the partition's input buffers) are
       an open item.
     - ``make xtalk-flat`` of the release run
   * - M1
     - The plan asks for slack of at least 0 under the bound at the top,
       but repairs the port paths on nominal wires, and they fail even with
       no clock loss: ``in_hdr[53]`` into table 3's address goes from
       +36.5 ps to -87.3 ps at SS, and -39.9 ps remain with the clock loss
       taken out.
     - moderate
     - the specification states that the port paths can only pass as known
       misses, and they are entered with their figures
     - ``make xtalk-plane`` of the release run
   * - M2
     - The margin rule takes the partition's side from the partition alone,
       with the budget file's light load and sharp slew at its port cells.
       ``xp_free[3]`` of ``u_part2`` drives 3.1 fF in 37.2 ps alone and
       16.8 fF in 69.2 ps flat, so the two levels' margins (53.6 and
       79.5 ps) add to more than the 88.3 ps of flat slack.
     - moderate
     - not changed at release 2.1: the margins follow the rule of the
       release, and flat timing, which must pass, times each boundary path
       whole. Constraining the partition with the top's measured load and
       slew per group is an open item.
     - ``make group-margins`` and ``plane-flat`` of the release run
   * - M3
     - Stronger drivers cannot bring the far copies' inbound nets under their
       glitch bars: ``net10687`` peaks at 61.4% and at 56.7% with a BUFx16f,
       ``ib_sop[7]`` into ``u_part0`` (``net18794``) at 51.4% and 44.1%
       against 20%, because 2.0 to 2.6 kohm of wire dominates.
     - moderate
     - the glitch misses are entered per level and class with their worst
       peak; a repeater on the last segment or another route, sized with
       the check first, is an open item
     - ``make glitch-flat`` of the release run
   * - M4
     - The specification says that the bound check reports each worst-path
       net's largest aggressor's transition against its own, and the check
       did not. ``net8771`` switches in 121.1 ps beside ``net2754`` at
       43.2 ps, 2.8 times faster, where the factor 2 is no bound.
     - moderate
     - the check now reports both transitions for every net on the worst
       paths and counts the nets whose largest aggressor is more than twice
       as fast
     - ``make xtalk-selftest`` (case with a fast aggressor)
   * - m1
     - The plane's own output ports stay unbarred in the flat check
       (``out_valid[5]`` at 29.8%), though the plan said they are judged
       there.
     - minor
     - the specification now says that a net that ends only at the plane's
       output ports is listed and not held, since the requirement bars nets
       that end at a register or a macro pin
     - ``make glitch-flat``
   * - m2
     - A ``-max`` read with factor 2 and no kept coupling gives 5.30 fF in
       the open timer where the layout tool gives 8.00 fF.
     - minor
     - the specification gives the reading that the check uses (coupling
       kept, named sets for the late and early side); the layout stages do
       not read the bound
     - ``make xtalk-selftest`` (case ``xtalk-folded``)
   * - m3
     - The specification's budget table did not match the constraint set.
     - minor
     - the table gives the budgets in force
     - reading of 'Timing budgets'

Cases worked without a fault: the bound's factors, the one analysis with
reconvergence pessimism removed, the corners and modes at both levels and
flat, the input proof (a flat run with ``u_part2``'s file read again without
the factor failed on 729 nets), all five synchronizer first stages at the
20% bar (worst 17.19%), ``ib_valid`` and ``ib_sop`` judged whole at the clock
gate enable bar, the clock nets beside the strip bus under 20%, and the
margin figures, which follow the rule as written. The merged flat bound, the
shift mode's windows and the top's side of the output groups under the bound
were not worked.

Review of the switching-window plan (release 2.2)
-------------------------------------------------

The plan in 'Specification', section 'Signal integrity', subsections
'Switching windows' and 'Plan for release 2.2', was read against the
requirements for the windows and against section 'Clocking', together with
the scripts, make rules and self-tests of the crosstalk bound and the glitch
check. The cases worked were a clock trunk beside a data net launched by the
same edge, the far copies' inbound bits beside neighbours launched in the same
cycle, ``ib_valid`` into the inbound clock gates, a ``reg_clk`` aggressor
beside a core net and the table address ports.

Both self-tests pass. The glitch check was run again on release 2.1's
partition and top with the windows of run record 'Switching windows on
release 2.1' and gives the same 91 and 394 nets over a bar. Hand-made window
files and arrival reports were put through the checks' own code. Because the
checks write neither the arrivals at load pins nor the early transitions, the
timer was run once more in release 2.1's form (func, SS) at the top for the
arrival at every load pin, and in the partition for every driver's early
transition.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 24 16 6

   * - id
     - failing case
     - severity
     - fix
     - test
     - status
   * - W1
     - Each window is taken at the net's driver, so the time that a long net
       takes to reach its loads is left out. At the top (func, SS)
       ``net17668`` drives ``u_part3/ib_data[8]``, switches from 507.4 to
       901.7 ps at its driver and arrives at the pin until 926.4 ps.
       ``net5245`` beside it (1.72 fF) switches from 364.2 to 495.3 ps at its
       driver and arrives at its load until 540.6 ps. The bound takes the
       coupling at 1 on both sides, although both nets are switching from
       507.4 to 540.6 ps, where the rule asks for 2 late and 0 early. Across
       the top 2,434 coupling sides change in this way, and the latest
       arrival grows by up to 218.2 ps (``net9316``, write data of tables 4
       to 7). The glitch check takes its aggressors' windows from the same
       files. The requirement asks for the net's earliest to latest arrival,
       and 'Switching windows' narrows it to the driver.
     - serious
     - take each net's latest arrival over its driver and every load pin,
       rise and fall, and state in 'Switching windows' that a window spans
       the arrivals at all of the net's pins
     - ``make xtalk-selftest``, a net with a resistive wire whose load
       arrival meets a neighbour's window while its driver's does not,
       expected at 2 and 0
     - fixed in 1d1afc9, case ``xtalk-load-arrival-factor``
   * - W2
     - A net that lacks one of its arrivals keeps a window for the other.
       With the fall arrival of ``mid_d`` blanked in the bound self-test's
       arrival report, ``mid_d`` is written as timed with its rise window
       alone and ``clk_root`` takes 1 and 1 beside it. With the rising-edge
       arrival of ``clk_root`` blanked, the clock keeps only its falling
       window, is judged at no edge and takes 1 and 1 beside every
       neighbour (beside ``late_d`` it takes 2 and 0 with the arrival). In
       the glitch self-test's windows with the fall row of ``q_in`` removed,
       ``v_in`` reaches 0.01% against falling aggressors and the check
       passes, with the missing edge counted only among the aggressor edges
       that timing never gives. The rule takes a net whose arrival is missing as switching at
       any time, which gives 2 and 0 beside ``mid_d`` and ``clk_root``, and
       38.34% for ``v_in`` against its bar of 30%. No data net of the top's
       func SS windows and no clock net of either level lacks an edge at
       release 2.1.
     - moderate
     - write a net without its rise or fall arrival on a clock that reaches
       it, and a clock net without its rising-edge window, as no-arrival,
       and have the glitch check take an aggressor edge without a row as
       switching at any instant
     - ``make xtalk-selftest`` with an arrival blanked and ``make
       glitch-selftest`` with a window row removed, each expected to fail
     - fixed in 1d1afc9 and 475355c, cases ``xtalk-one-edge-factor`` and
       ``window-one-edge``
   * - W3
     - The fast-aggressor rule compares transitions from the late analysis
       alone, in which the aggressor's own coupling counts twice. In the
       partition (func, SS) ``_06255_`` switches in 186.7 ps beside its
       largest aggressor ``_06254_`` (1.31 fF) at 97.3 ps, 1.92 times
       faster, and keeps its window. In the early analysis the two switch
       in 108.9 and 17.6 ps, 6.2 times faster, where the early factor of 0
       no longer bounds an aggressor that switches with the victim. At least
       549 of the partition's 15,774 timed nets are in this case. The rule
       takes such a net as switching at any time.
     - moderate
     - write both transitions of every driver and mark a net whose largest
       aggressor is more than twice as fast on either side, with both
       transitions taken from that side
     - ``make xtalk-selftest``, a victim beside an input whose driving
       transition is sharp for ``-min`` and slow for ``-max``, expected as
       fast-aggressor
     - fixed in 1d1afc9, case ``xtalk-fast-aggressor-early``

Cases worked without a fault: in the bound's self-test block the clock trunk
``clk_root`` (37.6 to 52.2 ps at its rising edge) takes 1 and 1 beside
``a_q`` (124.0 to 180.9 ps), which its edge launches, while ``sum_far``
takes 2 and 0 beside the clock's falling edge (243.0 to 256.7 ps) and
``late_d``, whose latest arrival passes the next edge, meets the rising edge.
The far copies' inbound bits launched in the same cycle meet and take 2 and 0
(apart from W1). ``clk`` and ``reg_clk`` are taken as asynchronous by name in
both modes and both checks, including the shift mode, where both run at
10 ns. In the partition ``ib_valid[0]`` is sensitive from 285.6 ps for
714.7 ps, which covers the open latch at ``clknet_leaf_2_clk`` (fall from
540.3 ps, rise until 147.6 ps of the next cycle) moved earlier by the path to
the enable, and at the top each copy's pin takes the phase of the net on that
copy's clock pin. The table address nets switch over about 650 ps
(``_06556_`` into table 0's ``addr_in[0]``, 468.3 to 1,118.1 ps), so every
neighbour of the port group meets them, and the address pin's glitch span
(248.9 to 358.2 ps) is compared modulo the period. The reset ports and the
nets up to their synchronizers (``net8229`` and ``net8195`` at the top) are
written as switching at any time. The flat level, the FF sessions, the
windowed input proof and the comparison with the known misses were not
worked beyond the self-tests.

Open items
----------

Nothing fails sign-off at either level. These points stay open at release 2.5:

* Five mutants survive, three in the top's draw (7, 12 and 100) and two in
  the partition's (96 and 109). The draws of release 2.3's RTL, with its
  credit check, which release 2.4 keeps, leave the same five. Each changes a register only in cycles in
  which nothing reads it, or a case that the credits and the slot count
  exclude, so no behaviour at the pins that the specification states tells
  it apart. The tests tried on each, and the reasons, are in run record
  'Bench: the five surviving mutants'. Both draws meet sign-off's bars.
* Every figure that rests on the SRAMs' typical-only timing views (paths
  through an SRAM, with a 10% derate), and the SRAM power, which is the
  specification's figure per macro. Power and IR drop are estimates for that
  reason. The top's least setup margin on such a path is +26.9 ps, from
  ``in_hdr[100]`` into table 6's address (release 2.4 working build), over
  the project's aim of +15 ps for the table address paths, which the release
  checks hold (``make check-table-address``). The top's hold at FF is +6.4 ps
  (``in_hdr[15]`` into table 0).
* The SRAMs have no drawn layout in the kit, so DRC and LVS take them as their
  LEF pins.
* The windowed crosstalk bound misses at both levels and flat, and the
  windowed glitch check finds nets over their bars at every level (run
  records 'Windowed bound: layout attempts' and 'Release 2.4 ECO', and
  'Specification', section 'Signal integrity', subsection 'Result at release
  2.4'). What stays is the top's input paths into the tables' SRAM pins and
  the lanes' port registers, whose windows the locked input delays of 0 and
  420 ps fix, the inbound bus inside the copies ``u_part0`` and ``u_part3`` on
  the merged plane (finding S1), one count register of a credit copy on the
  merged plane, three SRAM write data pins of one crosspoint at FF, and, for
  glitch, clock gate enables and buses into the SRAMs. Each endpoint and net
  is a known miss with its figure (746 and 1,118 entries). The entries of the
  layouts that both levels keep were made after the layout attempts of the
  first run record, which aimed at the bus, the table ports and the
  partition's paths, not at each endpoint or net; 1,120 of them stand as
  written for release 2.2. The top's ECO moved the register that the port
  budgets count from, and the 744 entries that it made new or weaker name the
  three forms of the ECO of the second run record, none aimed at an endpoint
  or net. Against release 2.2, the top's worst windowed setup is 2.1 ps worse
  (-52.9 ps), the worst copy's 0.2 ps (-54.6 ps) and the worst glitch peak
  0.04 points higher (54.07%); the glitch nets had no attempt of their own.
* The partition's margin rule now takes the top's loads and transitions, and
  every group leaves at least 15 ps of setup and 10 ps of hold to each level
  at every copy (finding M2 closed at release 2.2).
* A partition reset shorter than the 16 cycles that the Interface chapter,
  section 'Partition ports', requires can leave a stale word on ``ob_data``
  and ``ob_hdr`` while ``ob_valid`` is low, against the rule of that section.
  A one-cycle reset in the middle of 8-beat cells showed it in 480 column
  cycles (run record 'Bench: the five surviving mutants'). The top holds each
  partition's ``rst_n`` low for as many cycles as it samples its own
  ``rst_n`` low, at least 16, so the plane cannot give such a reset, and no
  run with a reset of 16 cycles or more showed it.
* The locked limits plan 48,000 cells for the partition and 32,000 for the
  top, twice the requirements' estimates of 24,000 and 16,000. The design
  measures 10,782 and 26,443 synthesized cells at release 2.4, within both.
* ``REVISION`` reads 0x00000203 in release 2.3, in release 2.4, which has
  the same logic on release 2.2's layout of the top, and in release 2.5, which
  is release 2.4's design with a bench run added, so software cannot tell the
  three apart by it. The released cases hold that value.
* The latereset run tells a port register that keeps its valid bit through
  the core reset only where a partner drives a beat on the edges before the
  reset reaches the core. Where every partner drives its pins idle from the
  first edge of the reset, as in the other runs, such a register shows at no
  pin. Its power-on read of the stray counters passed on that mutant in both
  the two-state and the four-state run (run record 'Bench: a core reset that
  meets a beat').
* The testbench's partner sends a beat on the edge at which it first sees a
  credit, and its receiver returns a credit on the edge of a cell's last
  beat, one cycle sooner each than the partner and receiver of the
  specification. Its rate run therefore cannot see one cycle added to either
  credit loop. The loop check covers both loops with the specification's
  timing (run record 'Credit loop check').

The random start states of release 1.2, where the testbench could stop on a
partition assertion before the reset had acted, are closed at release 1.3:
the assertions wait until ``reset_n`` has been seen low, and ``make
bench-random-start`` passes 40 of 40 starts (run record 'Release 1.3 RTL').

The testbench's case path is closed at release 1.5. The testbench reads its
cases from ``tests/cases/`` beside its own sources, so a bench or sign-off run
of the checkout needs no copy of the sources first.
