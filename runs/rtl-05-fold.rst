Release 2.2 RTL fold
====================

Release 2.2 changes the RTL of release 2.1 (ffc1064) in one line: the value of
``REVISION`` in ``rtl/xbar_reg_core.sv`` goes from 0x00000201 to 0x00000202,
and ``tests/cases/revision.hex`` holds the new value. ``git diff ffc1064 --
rtl/`` shows that line alone. The crosstalk fixes of this release are made in
the layout, so no report called for another RTL change.

``make fold-equiv`` rebuilds release 2.1 from commit ffc1064 in the build
folder and changes the value in that copy with one ``sed`` edit, which fails
unless exactly one line changed. Each proof runs both ways::

    make fold-equiv THREADS=4

.. list-table:: Proofs of release 2.2 against release 2.1 (4 threads)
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
     - equivalent both ways (1.0 s each)
     - 5 s

With ``FOLD_BAD=revision`` (the value edit left out) the partition's proofs
pass, since the partition holds no register core, and the top's proof finds a
trace at bits 0 and 1 of the register core's read data, the bits in which
0x201 and 0x202 differ (exit 1). With ``FOLD_BAD=operator`` (a planted fault
in a crosspoint) the partition's proof finds traces to 3,363 points, among
them ``xp_free`` and ``ob_hdr``, and the top's proofs pass. Each bad run ends
with ``fold-equiv: 1 proofs failed``.
