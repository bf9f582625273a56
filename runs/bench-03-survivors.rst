Bench: the five surviving mutants
=================================

Five mutants have survived sign-off's function check since release 1.2, three
in the top's draw and two in the partition's. Each was run again against the
testbench of release 1.4 with its bench patch, which reads its cases from
``tests/cases/``. The mutants were taken from the draws of the last CI run and
switched on one at a time in sign-off's own mutated netlist, with the same
simulator options and plusargs as sign-off's runs. The study ran in a scratch
copy of the repository, and its probes and extra cases are not part of the
project. Its proofs are now part of it, as ``make survivor-proofs`` (section
'Proofs'). The top's three came from the draw of the top after the ECO, where
they carry the numbers 7, 12 and 100 with the same changes, as in the top's
draw of release 1.5 (13 was 12's number in release 1.4's draw of the released
top). The RTL was that of release 1.4 after the ECO, so that ``REVISION``
reads 0x00000104 as that bench expects. Release 1.5 changes only that
constant, and its own draws (run record 'Release 1.5 testbench') leave the
same five survivors. The partition's two act in all four partitions, because
its draw changes the module.

.. list-table::
   :header-rows: 1

   * - draw
     - number
     - place
     - change
   * - top
     - 7
     - descriptor entry 7 of crosspoint (5,2)
     - clock of its clock gate inverted
   * - top
     - 12
     - inbound data gate of input 6, partition 1
     - reset term inverted, so the gate opens on every cycle out of reset
   * - top
     - 100
     - crosspoint (2,2)
     - ``free_any`` stuck at 1
   * - partition
     - 96
     - output register gate of local output 1
     - reset term stuck at 1, so the gate is always open
   * - partition
     - 109
     - inbound data gate of input 0
     - enable stuck at 1

With no mutant on, all 12 runs pass. Each of the five also passes all 12.

Cause
-----

Each change alters a register only in cycles in which nothing reads it:

* 7 loads the entry on the falling edge of ``clk`` instead of the next rising
  edge, with the same data. The early value could only be seen if the entry
  were the head of its FIFO and popped in the cycle of the write, which needs
  a push into a full FIFO. The FIFO is as deep as the crosspoint has slots, and
  a cell holds its slot from its start beat until the cycle after its grant,
  so no descriptor is ever pushed into a full FIFO.
* 12 and 109 load the inbound beat register on idle cycles, and 12 skips the
  load on reset cycles with no beat. The register is read only as SRAM write
  data in the cycle after a valid beat, and both versions load on every valid
  beat.
* 96 loads the outbound registers on idle cycles. ``ob_valid`` is the same in
  both versions, and the egress lane reads ``ob_data``, ``ob_hdr``, ``ob_sop``
  and ``ob_eop`` only while ``ob_valid`` is high.
* 100 accepts a start beat into a crosspoint whose 8 slots are taken. The
  top's copy of the partner's credits drops such a cell with cause 1 and
  forwards its start beat with ``ib_dest`` low, so the crosspoint never sees a
  targeted start while it is full. The copy rises one cycle after the slot is
  free again, and a start beat that the copy lets through reaches the
  crosspoint two cycles later still.

Tests tried
-----------

Three cases were written for this study and run on every mutant in addition
to the 12 runs:

* a partner of input 5, and in a second case of input 2, that fills the
  crosspoint to output 2 with the output stopped, then sends a unicast cell of
  1, 2 and 8 beats, a multicast cell, two cut-short cells and a cut by a cell to
  another output, all without credit, and then refills the crosspoint with
  8-beat cells while the output drains and three other inputs compete for it;
* gaps with random data before every beat on every input, and 14 core resets
  of 16 cycles that fall 0 to 13 cycles after input 0 sends the last beat of a
  cell, while every output of the odd columns is busy;
* a core reset of one cycle in the middle of 8-beat cells. This is below the
  16 cycles that the Interface chapter, section 'Resets', requires, and the
  case fails on the unmutated design (``in_credit[55] raises the credit of
  crosspoint (6,7) above 8``). It served only for the comparison below.

A probe bound into the testbench, outside the project, hashed every output
pin of ``xbar_plane`` in every cycle, and the outbound ports of partitions 0
and 1 where the partition is kept as a module. Over the 16 runs (475,672
cycles), the hashes of each mutant equal those of the unmutated design, pin
for pin and cycle for cycle, in every run, also those that fail. The one
difference is at the partition ports with mutant 96 in the one-cycle reset,
with the top's pins still equal::

  unmutated   TRACE 331 ccf94c1822a0bc6e 19fac18711d82252
  mutant 96   TRACE 331 ccf94c1822a0bc6e fa384a0a05937754

A second probe counted, on the unmutated design, the cycles in which each
change is excited and those in which the changed value would be read, over
every instance of the module and not only the mutated one. The sums over the
12 runs and the two credit cases are:

.. list-table::
   :header-rows: 1

   * - event
     - cycles
   * - a descriptor FIFO full
     - 116,531
   * - a push and a pop at a count of 7
     - 154
   * - a push into a full FIFO (7 read)
     - 0
   * - a start beat into a full crosspoint, not targeted
     - 7,546
   * - a targeted start beat into a full crosspoint (100 read)
     - 0
   * - an idle cycle in which an outbound register would change (96)
     - 0, and 472 in the one-cycle reset
   * - a valid beat without a load in the cycle before (12, 109 read)
     - 0

A scan enable held high for 100 cycles in the workload run was also tried,
though the Interface chapter keeps ``scan_en`` low in functional mode. The
run stops after 20 failures within a few cycles of the window, on the
unmutated design as on each mutant, with the same pin hashes.

Proofs
------

For 12, 109 and 96 the argument is also proved on the modules themselves, by
``make survivor-proofs``. Each mutant is kept as a patch in ``tests/formal/``
(``survivor_12.patch``, ``survivor_109.patch`` and ``survivor_96.patch``). The
patch is applied with no fuzz to a copy of ``rtl/`` in the build folder, so
each run takes the current RTL, and a line that has moved stops the proof. A
harness places the current module and the patched one side by side on the
same inputs. SymbiYosys proves the comparison by k-induction (depth 20) from
any start state with a reset in the first cycle, with every clock gate cell
taken as a load enable and its test input low. The target fails unless every
proof passes, so an error, an undecided induction or the 600 s time-out fails
it.

.. list-table::
   :header-rows: 1

   * - mutant
     - module and harness
     - compared
   * - 12, 109
     - ``xbar_inbound``, ``inbound_miter.sv``
     - the four flags, ``beat_index``, ``header``, ``target`` and the beat
       counter in every cycle, ``beat_data`` whenever ``beat_valid`` is high
   * - 96
     - ``xbar_column``, ``column_miter.sv``, with the delay stage and read mux
       cut so that the outbound registers of both copies take the same free
       inputs
     - ``ob_valid`` in every cycle, ``ob_sop``, ``ob_eop``, ``ob_hdr`` and
       ``ob_data`` whenever ``ob_valid`` is high

The beat counter is internal and is compared because the induction step needs
it. Without it, the proof of 12 ended undecided (``DONE (UNKNOWN, rc=4)``),
with a stale count hidden behind ``beat_start``. The column's own FIFO
assertions are left out of its proof, because its free inputs can overflow a
FIFO (with them, it failed at step 10). These proofs replace the study's own,
which were run on hand-made copies of the release 1.4 modules.

The run on the current RTL (ad7ffd1, ``REVISION`` 0x00000200) with the files
of 081c2b5 took 2.6 s of wall time. Each proof ended in the same two lines,
and the target's list follows them::

  [run] summary: successful proof by k-induction.
  [run] DONE (PASS, rc=0)

  pass    1 s     survivor-proof-12
  pass    0 s     survivor-proof-109
  pass    1 s     survivor-proof-96

``make survivor-proofs-selftest`` adds to each survivor's patch a change that
reaches an output (``bad_inbound.patch`` opens the header gate on a start beat
without a valid beat, and ``bad_column.patch`` loads ``delay_hdr`` into
``ob_hdr`` on every beat). A case passes only on a counterexample at an
assertion of the harness. All three failed at step 2, on ``target``,
``header`` and ``ob_hdr``::

  survivor-bad-12    failed assertion ... at inbound_miter.sv:87.7-87.50 step 2
  survivor-bad-109   failed assertion ... at inbound_miter.sv:86.7-86.50 step 2
  survivor-bad-96    failed assertion ... at column_miter.sv:97.9-97.46 step 2

The proof target was also seen to fail on a file that the prover could not
read (``DONE (ERROR, rc=16)``), on the undecided induction above and on a
patch that no longer applied. No time-out was tried.

No proof was run for 7 and 100, which rest on the slot accounting of the
crosspoint and the credit copy of the top. Their case rests on the argument
above and on the counts, which found neither read condition in any run.

Result
------

No test was added. None of the five can be told apart at the pins of
``xbar_plane`` by any behaviour that the specification states, so all five
stay listed as survivors:

.. list-table::
   :header-rows: 1

   * - mutant
     - verdict
     - reason
   * - 7
     - not distinguishable
     - the early load needs a push into a full FIFO, which the slot count
       forbids
   * - 12
     - not distinguishable
     - the beat register is read only after a valid beat, which loads it
   * - 100
     - not distinguishable
     - the top's credit copy drops every start into a full crosspoint, also
       from a partner that breaks the credit rules
   * - 96
     - not distinguishable
     - the egress lane reads the outbound registers only while ``ob_valid`` is
       high
   * - 109
     - not distinguishable
     - as 12

Mutant 96 differs at the partition ports only after a partition reset of one
cycle in the middle of a cell. The unmutated partition then holds a stale
outbound word while ``ob_valid`` is low (480 column cycles in that case, and
none in the other runs), against the rule of the Interface
chapter, section 'Partition ports', that ``ob_data`` and ``ob_hdr`` are zero in
such a cycle. The top cannot give such a
reset, because the partition's ``rst_n`` is low for as many cycles as the top
samples ``rst_n`` low, at least 16.
