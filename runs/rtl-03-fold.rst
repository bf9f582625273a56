Release 2.0 RTL fold
====================

Release 2.0 changes the RTL of release 1.5 (00f28f6) in one line: the value of
``REVISION`` in ``rtl/xbar_reg_core.sv`` goes from 0x00000105 to 0x00000200.
``git diff 00f28f6 -- rtl/`` shows that line alone, so every other RTL file is
release 1.5's, byte for byte. The partition does not contain the register
core.

Proofs
------

``make fold-equiv`` rebuilds release 1.5 from commit 00f28f6 in the build
folder and changes the value of ``REVISION`` in that copy to 0x00000200 with
one ``sed`` edit. The edit fails unless exactly one line of the file changed.
The comment on that line still names release 1.5 on the release side, which
no proof reads. Each RTL proof runs both ways, with each release once the
reference, as in the run records 'Release 1.3 RTL' and 'Release 1.5 RTL'.

The proof of the partition netlist against a released one is dropped. The
partition is synthesized again at the 0.869 ns clock of release 2.0, so its
netlist is not expected to match release 1.5's, and a difference there would
say nothing about the RTL. The target now runs the two RTL proofs only::

    make fold-equiv BUILD=/var/cache/r20/fold THREADS=4

.. list-table:: Proofs of release 2.0 against release 1.5 (4 threads, empty ``fold`` folder)
   :header-rows: 1

   * - proof
     - compared
     - verdict
     - wall time
   * - partition RTL
     - 2,934 points, 4,401 register and clock gate outputs, 186 output bits,
       the 16 SRAMs at their pins
     - equivalent both ways (1.4 s and 1.3 s)
     - 5 s
   * - top RTL, partitions as black boxes
     - 4,146 points, 4,870 register and clock gate outputs, 902 output bits,
       the four partitions and eight tables at their pins
     - equivalent both ways (1.4 s and 1.7 s)
     - 7 s

The wall times in the last column are those of ``proofs.txt`` and include
writing both sides of a proof. The whole target took 11.7 s. The proof sizes
equal release 1.5's, because only a constant changed::

    fold/part/by_release: EQUIVALENT, 2934 points compared, 4401 register and clock gate outputs, 186 output bits, 1.4 s
    fold/part/by_current: EQUIVALENT, 2934 points compared, 4401 register and clock gate outputs, 186 output bits, 1.3 s
    fold/plane/by_release: EQUIVALENT, 4146 points compared, 4870 register and clock gate outputs, 902 output bits, 1.4 s
    fold/plane/by_current: EQUIVALENT, 4146 points compared, 4870 register and clock gate outputs, 902 output bits, 1.7 s
    pass	5 s	fold-equiv-part
    pass	7 s	fold-equiv-plane

Each of the four jobs ended with exit 0. The partition's jobs ran with the
control rule on for ``clk``, and the top's with it off for ``clk`` and
``reg_clk``.

Bad copies
----------

``FOLD_BAD`` keeps two of its three cases. ``revision`` leaves the value edit
out, so the release side reads 0x00000105, and ``operator`` makes
``beat_end && beat_good`` into ``beat_end || beat_good`` in the ``push`` term
of ``xbar_crosspoint``. The ``gate`` case went with the netlist proof. Each
case ran in its own folder, failed the proof that it was meant to fail, and
left the other proof passing::

    make fold-equiv BUILD=/var/cache/r20/fold THREADS=4 FOLD_BAD=revision
    make fold-equiv BUILD=/var/cache/r20/fold THREADS=4 FOLD_BAD=operator

.. list-table:: Proofs on bad copies
   :header-rows: 1

   * - ``FOLD_BAD``
     - proof that failed
     - exit
     - proofs.txt
     - target
   * - ``revision``
     - top RTL
     - 2, inconclusive
     - partition pass 5 s, top FAIL 11 s
     - 15.8 s
   * - ``operator``
     - partition RTL
     - 1, not equivalent
     - partition FAIL 6 s, top pass 6 s
     - 12.1 s

In the revision case the top's proof found four points that differ, bits 0,
2, 8 and 9 of the register ``_14176_``, whose output is
``u_reg_core.access_rdata`` in the release side's reference. Those are the
bits in which 0x00000105 and 0x00000200 differ, so the case failed on
``REVISION`` and nowhere else. The proof found no trace and ended undecided with exit 2, which fails it because
only exit 0 passes. In the operator case the partition's proof found a trace
on the partition output ``xp_free[0]`` and ended with exit 1. Both cases
stopped at the first direction, with the release as the reference. The
equivalence tool's own lines for both cases are quoted in 'Tools', section
'Proofs of the release 2.0 RTL'. The failing lines of ``proofs.txt`` were::

    FAIL	11 s	fold-equiv-plane
    FAIL	6 s	fold-equiv-part

The one-line edit was seen to fail twice, with ``FOLD_REVISION_EDIT`` set on
the command line, ``make fold-sources`` and a build folder of its own: once on
an edit that matched no line (0x00000104 looked for), and once on an edit that
also moved the credit limit decode from ``13'h0020`` to ``13'h0021``. Both
stopped before any proof with the file's differences and::

    fold/src/rtl/xbar_reg_core.sv: the edit must change exactly one line

Not checked
-----------

* The synthesized partition of release 2.0 is not compared with release 1.5's
  netlist, and no netlist or layout of either level is part of these proofs.
* The top's jobs run with the control rule off for its two clocks, so
  glitches on clocks and resets and the crossings are not checked there.
* The testbench, model and cases (``tests/cases/revision.hex``) were not run
  in these runs, and the proofs do not cover them.
* The edit check counts changed lines only. An edit that changed one wrong
  line would pass it and is left to the proofs.
