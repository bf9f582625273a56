Release 2.1 RTL fold
====================

Release 2.1 changes the RTL of release 2.0 (686ba92) in one line: the value of
``REVISION`` in ``rtl/xbar_reg_core.sv`` goes from 0x00000200 to 0x00000201,
and ``tests/cases/revision.hex`` holds the new value. ``git diff 686ba92 --
rtl/`` shows that line alone. No other RTL change was made, because no report
of the release called for one.

``make fold-equiv`` now rebuilds release 2.0 from commit 686ba92 in the build
folder and changes the value in that copy with one ``sed`` edit, which fails
unless exactly one line changed. Each RTL proof runs both ways, as in run
record 'Release 2.0 RTL fold'::

    make fold-equiv BUILD=/var/cache/r21/foldb THREADS=4

.. list-table:: Proofs of release 2.1 against release 2.0 (4 threads, empty folder)
   :header-rows: 1

   * - proof
     - compared
     - verdict
     - wall time
   * - partition RTL
     - 2,934 points, 4,401 register and clock gate outputs, 186 output bits
     - equivalent both ways (1.2 s and 1.1 s)
     - 4 s
   * - top RTL, partitions as black boxes
     - 4,146 points, 4,870 register and clock gate outputs, 902 output bits
     - equivalent both ways (1.3 s and 1.2 s)
     - 6 s

With ``FOLD_BAD=revision`` (the value edit left out) the partition's proofs
still pass, since the partition holds no register core, and the top's proof
ends undecided on bit 0 of the register core's read data, the one bit in
which 0x200 and 0x201 differ (exit 2, a failure). With ``FOLD_BAD=operator``
(a planted fault in a crosspoint) the partition's proof finds a trace to
``xp_free[0]`` (exit 1) and the top's proofs pass. Each bad run ends with
``fold-equiv: 1 proofs failed``.
