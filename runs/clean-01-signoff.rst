Clean-checkout sign-off
=======================

``make signoff`` was run twice from a fresh clone of main, each time with an
empty build folder outside the checkout and 4 threads: run A at 6c24150 (the
pinned partition outline and the new limits) and run B at aa37b34 (with the
testbench's ingress figure and the CRC change). Run B passed ``--record`` to
both sign-off runs, and its ``runs/signoff.csv`` was committed.

.. list-table:: Steps, wall time and verdict
   :header-rows: 1

   * - step
     - run A
     - run B
   * - partition layout, GDS and views
     - pass, 36 s
     - pass, 43 s
   * - sign-off of ``xbar_part``
     - PASS, 632 s
     - PASS, 806 s
   * - top layout, GDS and bump feed points
     - pass, 149 s
     - pass, 107 s
   * - sign-off of ``xbar_plane``
     - FAIL (goals), 2,025 s
     - PASS, 2,005 s
   * - flat timing of both levels
     - pass, 413 s
     - pass, 365 s
   * - scan shift of both levels
     - pass, 8 s
     - pass, 6 s
   * - floorplan checks
     - FAIL, 2 s
     - FAIL, 2 s
   * - SLVT and IR checks
     - pass, 0 s
     - pass, 0 s
   * - total
     - 54 min 25 s
     - 55 min 34 s

Run B's sign-off of the partition overlapped the end of run A's top sign-off,
which explains most of its longer time.

Failures
--------

Two classes failed, each fixed at its cause.

Run A's top sign-off failed its goal on the unicast ingress figure, which the
testbench did not yet print::

    ERROR goals        2 of 3 items passed, 0 s
            error bench_unicast_ingress_gbps: this run measured no figure bench_unicast_ingress_gbps

The rate run now measures it (542.95 Gb/s), and run B passed all three goals.

Both runs failed the partition's floorplan check, because its floorplan-stage
DEF was made only by the CI target::

    FAIL cannot run: cannot read build/part/2_floorplan.def: [Errno 2] No such file or directory

The floorplan and SLVT checks now depend on the DEFs that they read
(0b4dba8). The same checks, run with that fix on run A's build, passed
(partition 27 of 27 items, top 23 of 23). The release run repeats the whole
sequence on the fixed flow (run record 'Release 1.0').

Verdicts of run B
-----------------

::

    SIGNOFF PASS xbar_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xbar_plane: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat timing: PASS
    scan shift xbar_part: PASS, 4 of 4 chains pass
    scan shift xbar_plane: PASS, 5 of 5 chains pass
    PASS ir/VDD: 0.368% in the partition and 1.239% at the top, 1.608% together (at most 3%)
    PASS ir/VSS: 0.374% in the partition and 1.360% at the top, 1.733% together (at most 3%)

The top's RTL check no longer notes an incomplete proof: every register's
next state is proved equal to the RTL (4,846 of 4,846), where the last signed-off
top left 418 of 18,607 compare points on 20,000 random cycles.

Figures that moved
------------------

The partition's layout is the same as in its last signed-off pass, and every
one of its figures is unchanged. The top's moved with the CRC change.

.. list-table::
   :header-rows: 1

   * - figure
     - before (plane-05-signoff)
     - run B
   * - top synthesized cells
     - 22,861
     - 24,925
   * - top placed cells
     - 48,486
     - 50,086
   * - top cell area
     - 6,168 um2
     - 6,317 um2
   * - top setup slack, SS
     - +35.4 ps
     - +38.0 ps
   * - top hold slack, FF
     - +3.6 ps
     - +9.7 ps
   * - top power on the workload
     - 159.2 mW
     - 159.3 mW
   * - RTL compare points left to random cycles
     - 418
     - 0
   * - line and branch coverage of the top's bench
     - 99.0%, 98.9%
     - 100%, 100%
   * - flat timing, least setup and hold slack
     - 58.9 ps, 70.3 ps
     - 60.9 ps, 52.1 ps

The least flat hold slack is now the scan input of ``u_part0`` at FF, whose
path from the top's last chain flop changed with the top's placement. The
mutant scores (28 of 30, 19 of 20) and the three survivors are unchanged.
