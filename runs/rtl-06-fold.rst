Release 2.3 RTL fold
====================

Release 2.3 changes the RTL of release 2.2 (b3c8981) in two lines. The credit
check in ``rtl/xbar_credit_return.sv`` counts a restore that the lane presents
in the same cycle as available credit, and ``REVISION`` in
``rtl/xbar_reg_core.sv`` goes from 0x00000202 to 0x00000203, with
``tests/cases/revision.hex`` holding the new value. ``git diff b3c8981 --
rtl/`` shows these two lines and the comment above the first.

``make fold-equiv`` rebuilds release 2.2 from commit b3c8981 in the build
folder and makes the two changes in that copy, each with one ``sed`` edit that
fails unless exactly one line changed. Each proof runs both ways::

    make fold-equiv THREADS=4

.. list-table:: Proofs of release 2.3 against release 2.2 (4 threads, commit abd8ba9's RTL)
   :header-rows: 1

   * - proof
     - compared
     - verdict
     - wall time
   * - partition RTL
     - 2,934 points, 4,401 register and clock gate outputs, 186 output bits
     - equivalent both ways (0.9 s each)
     - 3 s
   * - top RTL, partitions as black boxes
     - 4,146 points, 4,870 register and clock gate outputs, 902 output bits
     - equivalent both ways (1.1 and 1.2 s)
     - 5 s

Each proof was also run on a bad release side, and each bad run ends with
``fold-equiv: 1 proofs failed``:

* ``FOLD_BAD=revision`` (the value edit left out): the partition's proofs
  pass, since it holds no register core, and the top's proof finds a
  difference at ``reg_rdata[0]``, with one differing point.
* ``FOLD_BAD=credit`` (the credit edit left out): the partition's proofs pass
  and the top's proof finds a difference at ``u_part0.ib_dest[5]``, with 576
  differing points.
* ``FOLD_BAD=operator`` (a planted fault in a crosspoint): the partition's
  proof fails and the top's proofs pass.
