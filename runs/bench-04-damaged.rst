Bench: a damaged header and the correct cell after it
=====================================================

Release 2.2 drops a correct cell that starts on the edge after a cell whose
header was damaged on the line. The damaged header names an output whose
crosspoint has only the partner's last credit left. The plane's copy takes
that credit at the damaged cell's start. The drop gives it back one edge
after the next start beat has been judged, so that start finds the copy at 0
and is dropped for no credit. Per 'Interface', sections 'Ingress credits' and
'Dropped cells', the copy is never below the partner's count, and the plane
restores whatever its copy took for a dropped cell. The correct cell must
therefore be stored. Commit c0377fd counts a restore that is presented in the
same cycle as available credit.

The bench in ``tests/damaged/`` drives ``xbar_plane`` at its pins with the
timing of the specification. The partner of input 0 drives its pins from
registers on the edge before the plane samples them. It registers
``in_credit`` and ``in_credit_drop`` and uses them from the next edge. It
reads a drop pulse at edge e as the drop of the cell whose last beat the plane
sampled at edge e-2, and restores the credits that it spent on that cell.
Each receiver registers a cell's last beat and returns the credit on the next
edge. Register accesses use the four-phase handshake on ``reg_clk``. The bench
computes ``in_crc`` itself (CRC-16/CCITT-FALSE, checked on "123456789" to
0x29B1). Edges are counted from the core reset: edge 1 is the first rising
edge of ``clk`` with ``rst_n`` high.

Each variant runs after a core reset of its own. The bench writes
``CREDIT_LIMIT[5]`` = 0 and sends seven good single-beat cells from input 0
to output 5, so the partner holds 1 credit of (0,5) and 8 of every other
crosspoint of row 0. At edge n the damaged cell ends. At edge n+1 a correct
single-beat cell to output 5 starts on the last credit of (0,5). Twenty cycles
later the bench writes ``CREDIT_LIMIT[5]`` = 8 and waits until every cell is
out and every credit is home. It then reads ``DROP[0..6][0]``. A variant
passes only under all of these conditions:

* the correct cell is delivered, after the seven, with its header, data and
  CRC;
* nothing else leaves any output;
* ``in_credit_drop[0]`` pulses exactly once, at n+2;
* the drop counters read as expected;
* no count of the partner goes above 8, and after the drain it holds 8 of
  each crosspoint.

A probe then checks that the plane's copy of each crosspoint of row 0 is
exactly 8, neither below nor above, so that no credit has been doubled. The
bench writes every ``CREDIT_LIMIT`` = 0 and sends 8 cells to each output on
the partner's credits. It then sends one more cell to each output without a
credit. Each of these eight must be dropped for no credit, with one pulse
and ``DROP[1][0]`` 8 higher. After the limits go back to 8, all 64 cells
must be delivered and all credits must come home.

.. list-table:: Variants
   :header-rows: 1

   * - variant
     - damaged cell (built, on the line)
     - expected DROP[0..6][0]
   * - renamed
     - one beat, unicast to 2 (003a), bits 2 to 0 made 5 (003d)
     - 1 0 0 0 0 0 0
   * - flipped
     - one beat, unicast to 1 (0039), bit 2 flipped (003d)
     - 1 0 0 0 0 0 0
   * - multicast
     - one beat, unicast to 2 (02aa), bit 15 set (82aa): multicast group
       0x2AA, whose mask was first written as 0x24 (outputs 2 and 5)
       through ``GROUP[0xAA]`` = 0x00240000
     - 1 0 0 0 0 0 0
   * - long
     - as renamed, but nine beats with no ``in_eop``; ends too long at the ninth
       beat, and its CRC is not checked
     - 0 0 0 0 1 0 0

Results
-------

Both targets were run on the RTL of commit abd8ba9, which holds the mend of
c0377fd, with the bench as committed after it. Release 2.2's form
comes from ``tests/damaged/release22.patch`` applied to a copy of ``rtl/``,
and the patched file is byte for byte that of fd8b7f7. Edges n are 95, 97,
171 and 106 for the variants renamed, flipped, multicast and long. The variants differ in register traffic
before the cells, and in long the damaged cell takes edges 98 to 106.

.. list-table:: Runs bench-04-damaged, mended RTL and release 2.2
   :header-rows: 1

   * - variant
     - release 2.2: drop pulses
     - release 2.2: DROP[0..6][0]
     - release 2.2: result
     - mended: drop pulses
     - mended: DROP[0..6][0]
     - mended: result
   * - renamed
     - 97 (n+2), 98 (n+3)
     - 1 1 0 0 0 0 0
     - FAIL
     - 97 (n+2)
     - 1 0 0 0 0 0 0
     - PASS
   * - flipped
     - 99 (n+2), 100 (n+3)
     - 1 1 0 0 0 0 0
     - FAIL
     - 99 (n+2)
     - 1 0 0 0 0 0 0
     - PASS
   * - multicast
     - 173 (n+2), 174 (n+3)
     - 1 1 0 0 0 0 0
     - FAIL
     - 173 (n+2)
     - 1 0 0 0 0 0 0
     - PASS
   * - long
     - 108 (n+2), 109 (n+3)
     - 0 1 0 0 1 0 0
     - FAIL
     - 108 (n+2)
     - 0 0 0 0 1 0 0
     - PASS

On release 2.2, output 5 delivers only the seven earlier cells in every
variant. The pulse at n+3 is the drop of the correct cell, and the partner
restores its credit of (0,5), so the partner again holds 8 of each after the
drain. On the mended RTL, the correct cell leaves output 5 at edges 145, 148,
222 and 158 (the same order), after the limit is raised. The partner holds
8 credits of every crosspoint of row 0 after the drain in both RTLs. The
probe passes in every variant on both RTLs. It reads ``DROP[1][0]`` 8 higher
than before, gives 8 pulses, and delivers 64 cells. A scratch copy with the
copy's restore added twice failed the probe in all four variants. In renamed,
``probe: 7 drop pulses, expected 8``, because the overdraft of one crosspoint
was taken.

Run times, with the build folder removed first: ``make damaged-check`` took
2.1 s, build included. ``make damaged-check-selftest`` took 2.1 s. Each run
simulates 9.24 us. The bench also gave the same lines in the simulator's
four-state mode (``poppy sim``) on both RTLs, which no target runs. With one
context line of the patch changed in a scratch copy, the selftest stopped
with ``damaged selftest: FAIL, tests/damaged/release22.patch does not
apply``.

::

    damaged renamed: PASS
    damaged flipped: PASS
    damaged multicast: PASS
    damaged long: PASS
    DAMAGED PASS
    damaged check: PASS (rtl)
      release 2.2: damaged renamed: FAIL the correct cell of edge n+1 was never delivered; in_credit_drop[0] pulsed 2 times, at edges 97 (n+2), 98 (n+3), expected once at n+2; the correct cell was dropped; DROP[1][0] = 1, expected 0
      release 2.2: damaged flipped: FAIL the correct cell of edge n+1 was never delivered; in_credit_drop[0] pulsed 2 times, at edges 99 (n+2), 100 (n+3), expected once at n+2; the correct cell was dropped; DROP[1][0] = 1, expected 0
      release 2.2: damaged multicast: FAIL the correct cell of edge n+1 was never delivered; in_credit_drop[0] pulsed 2 times, at edges 173 (n+2), 174 (n+3), expected once at n+2; the correct cell was dropped; DROP[1][0] = 1, expected 0
      release 2.2: damaged long: FAIL the correct cell of edge n+1 was never delivered; in_credit_drop[0] pulsed 2 times, at edges 108 (n+2), 109 (n+3), expected once at n+2; the correct cell was dropped; DROP[1][0] = 1, expected 0
      release 2.2: DAMAGED FAIL 4
    damaged selftest: PASS, release 2.2 fails 4 of 4 variants (renamed flipped multicast long)

Commands::

    export FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk
    make damaged-check THREADS=4
    make damaged-check-selftest THREADS=4

Not covered
-----------

Only input 0 carries cells, the clock is at 0.869 ns, and the correct cell
is a single-beat unicast cell. A damaged cell that is also cut short is not
run. The bench does not run a correct cell on a crosspoint whose copy
is above 1 and so has no collision, or collisions on other inputs at the
same time. It does not run a netlist either. The probe reads the copy only
through a partner that overdraws each crosspoint once, after the drain. Both
targets run in CI.
