Release 1.3 RTL
===============

Release 1.3 writes the read window of release 1.2 into ``rtl/`` and holds the
partition's assertions off until their reset has been seen. The testbench,
model, case generator and cases are release 1.2's, with the bench patch of
the ECO folded into ``tb/``, ``model/`` and ``tests/``, and the lock check
compares them with their locked copies.

The fold
--------

The ECO patch kept two nets of its own (``replica_read_data`` at the top and
``replica_done`` in the register core) so that the routed read mux of release
1.1 could stay in place. Written into the RTL, the replica's read data is an
AND-OR of the eight read data words on ``table_rdata`` itself, and the done
flag is the OR of the eight done flags, with no kept net. Every other line of
the patch went in as it was.

Proofs
------

``make fold-equiv`` rebuilds release 1.2 from commit 851fee9 in the build
folder, applies its RTL patch there, and runs three proofs. Each RTL proof
runs both ways, with each release once the reference, because the
equivalence tool reads word-level logic only on that side (see the tools'
README).

.. list-table:: Proofs of release 1.3 against release 1.2
   :header-rows: 1

   * - proof
     - compared
     - verdict
   * - partition RTL
     - 2,934 points, 4,253 registers and 148 clock gates, 186 output bits,
       the 16 SRAMs at their pins
     - equivalent both ways
   * - top RTL, partitions as black boxes
     - 4,146 points, 4,846 registers and 24 clock gates, 902 output bits, the
       four partitions and eight tables at their pins
     - equivalent both ways
   * - partition netlist of the release 1.3 flow against release 1.2's
     - 11,440 points, 4,253 registers and 148 clock gates, 186 output bits
     - equivalent

The three proofs take 15 s together at 4 threads. The top's jobs run with the
control rule off for its two clocks, so glitches on clocks and resets are not
checked there. The new ``reset_seen`` registers are in neither design of a
proof: nothing but the assertions reads them, so the reference writer and
synthesis both drop them. The partition netlist of release 1.3 is the same
file, byte for byte, as release 1.2's (5,528.1 um2).

Each proof was seen to fail on a copy of release 1.2 with one decode bit
inverted (``target[0]`` of the inbound write in ``xbar_inbound`` and the credit
limit index in ``xbar_reg_core``)::

    Found difference for PO: gen_input[2].gen_output[0].u_crosspoint.u_sram.u_mem.wen_in
    Verdict: NOT-EQUIVALENT (exit 1)
    Found difference for PO: u_part2.cfg_credit_limit[9]
    Verdict: INCONCLUSIVE (exit 2)
    Found difference for PO: gen_input[7].u_inbound.target[0]$_DFF_P_:data
    Verdict: NOT-EQUIVALENT (exit 1)

Assertions before reset
-----------------------

At release 1.2 the latency run stopped on a partition assertion in 5 of 40
random start states (``make bench-random-start``), because the reset reaches
the partition through four flops that start unknown and the assertions'
disable term could read 1 for up to three edges. Each module with an
assertion now keeps a register, ``reset_seen``, that starts at 0, is set on
the first edge at which ``reset_n`` is low, and is read only by the disable
terms. Synthesis finds no load on it and drops it, so the netlist gains no
cell (same area and cell list). The simulator takes the initial value of 0 in
every random start.

.. list-table:: Testbench on the release 1.3 RTL
   :header-rows: 1

   * - run
     - release 1.2
     - release 1.3
   * - latency run from 40 random start states
     - 35 of 40 pass
     - 40 of 40 pass
   * - the twelve runs, sign-off's bench check
     - pass (on the patched copy)
     - pass at both levels
   * - egress, unicast ingress, latency
     - 542.95 Gb/s, 542.95 Gb/s, 8 cycles
     - 542.95 Gb/s, 542.95 Gb/s, 8 cycles
   * - line and branch coverage, partition
     - 100%, 100%
     - 100% (155 lines), 100% (56 branches)
   * - line and branch coverage, top
     - 100%, 100%
     - 100% (430 lines), 100% (184 branches)
   * - mutants caught, partition (all, control)
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - mutants caught, top (all, control)
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The survivors are the five of release 1.2, each in logic that the fold does
not touch: at the top a clock pin of a FIFO entry's gate inverted, the reset
term of an inbound data gate's enable inverted, and a crosspoint's
``free_any`` stuck at 1; in the partition's own draw the output gate of a
column through its reset term and an inbound data gate, both enables held at
1. None is seen at the pins, for the reasons given in 'Design review',
section 'Mutants and coverage'. The testbench is locked, so no better test was
written for them in this release.
