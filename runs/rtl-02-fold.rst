Release 1.5 RTL
===============

Release 1.5 writes the ``REVISION`` patch of release 1.4 into
``rtl/xbar_reg_core.sv``, with the value 0x00000105. Every line of the patch
went in as it was, apart from that value and a comment naming the release.
No other file in ``rtl/`` changes, and the partition does not contain the
register core.

Proofs
------

``make fold-equiv`` rebuilds release 1.4 from commit 0718205 in the build
folder, applies its RTL patch there, and changes the value of ``REVISION`` in
that copy to 0x00000105 with one ``sed`` edit. The edit fails unless exactly
one line of the file changed, so no other change can enter the release side.
Release 1.4 did not synthesize the partition again, so the partition netlist
of this checkout is proved against release 1.3's, which the target builds from
commit 7170ce5 with that release's own make rules. Each RTL proof runs both
ways, as for release 1.3 (run record 'Release 1.3 RTL').

.. list-table:: Proofs of release 1.5 against releases 1.4 and 1.3 (``make fold-equiv``, 4 threads)
   :header-rows: 1

   * - proof
     - compared
     - verdict
     - wall time
   * - partition RTL against release 1.4
     - 2,934 points, 4,401 register and clock gate outputs, 186 output bits
     - equivalent both ways (1.3 s and 1.5 s)
     - 5 s
   * - top RTL against release 1.4 with 0x00000105, partitions as black boxes
     - 4,146 points, 4,870 register and clock gate outputs, 902 output bits
     - equivalent both ways (1.6 s and 1.8 s)
     - 8 s
   * - partition netlist against release 1.3's
     - 11,440 points, 4,401 register and clock gate outputs, 186 output bits
     - equivalent (0.8 s)
     - 3 s

The wall times in the last column are those of ``proofs.txt`` and include
writing both sides of a proof. The whole target took 15.7 s with an empty
``fold`` folder. The proof sizes are those of release 1.3's proofs, because
``REVISION`` adds no register and its value enters the next state of
``u_reg_core.access_rdata``. The two partition netlists are the same file,
byte for byte (5,528.105 um2).

::

    fold/part/by_release: EQUIVALENT, 2934 points compared, 4401 register and clock gate outputs, 186 output bits, 1.3 s
    fold/part/by_current: EQUIVALENT, 2934 points compared, 4401 register and clock gate outputs, 186 output bits, 1.5 s
    fold/plane/by_release: EQUIVALENT, 4146 points compared, 4870 register and clock gate outputs, 902 output bits, 1.6 s
    fold/plane/by_current: EQUIVALENT, 4146 points compared, 4870 register and clock gate outputs, 902 output bits, 1.8 s
    fold/part_netlist: EQUIVALENT, 11440 points compared, 4401 register and clock gate outputs, 186 output bits, 0.8 s

The release's own make call gets none of the variables from this make's
command line. They are taken off ``MAKEFLAGS`` and also off the environment,
because make exports command-line variables to its recipes and the release's
``?=`` settings would take them from there. None of the variables of these
runs would have changed the release's partition netlist.

Bad copies
----------

``FOLD_BAD`` plants one fault on the release side, in its own folder
(``build/fold_revision`` and so on). Each fault failed its own proof, and the
other two proofs passed. Each proof stops at its first failing direction, so
only the direction with the release as the reference ran.

.. list-table:: Proofs on bad copies (``make fold-equiv FOLD_BAD=...``)
   :header-rows: 1

   * - ``FOLD_BAD``
     - fault
     - proof that failed
     - exit
   * - ``revision``
     - value left at 0x00000104
     - top RTL
     - 2, inconclusive
   * - ``operator``
     - ``beat_end && beat_good`` made ``beat_end || beat_good`` in the
       ``push`` term of ``xbar_crosspoint``
     - partition RTL
     - 1, not equivalent
   * - ``gate``
     - first ``AND2x2_ASAP7_75t_R`` of release 1.3's netlist (``_11332_``) made
       ``OR2x2_ASAP7_75t_R``
     - partition netlist
     - 1, not equivalent

::

    diagnosis: points that differ, with registers paired by name or behaviour (1): _14176_[0]:data
    Verdict: INCONCLUSIVE (exit 2): unmatched-registers _14176_[0]:data differs, with registers that no name pairs
    Found difference for PO: xp_free[0] (index 0)
    Verdict: NOT-EQUIVALENT (exit 1): unmatched-registers names do not pair all registers, and a trace differs whatever the designs power up in, by the prover's word
    Found difference for PO: gen_input[7].gen_output[0].u_crosspoint.u_sram.u_mem.waddr_in[0] (index 0)
    Verdict: NOT-EQUIVALENT (exit 1)

The register ``_14176_`` is ``u_reg_core.access_rdata``, and bit 0 is the one
bit in which 0x00000104 and 0x00000105 differ. The tool found that point but
no trace and ended with exit 2, which fails the proof because only exit 0
passes.

The one-line edit was seen to fail twice, with ``FOLD_REVISION_EDIT`` set on
the command line and a build folder of its own: once on an edit that matched
no line (0x00000105 looked for in the release 1.4 copy), and once on an edit
that also moved the credit limit decode from ``13'h0020`` to ``13'h0021``.
Both stopped before any proof with the file's differences and::

    fold/src/rtl/xbar_reg_core.sv: the edit must change exactly one line

Not checked
-----------

* The top's jobs run with the control rule off for its two clocks, so
  glitches on clocks and resets and the crossings are not checked there.
* The testbench, model and cases were not run on the release 1.5 RTL in
  these runs, and the proofs do not cover them.
* The synthesized and routed top of release 1.5 is not compared with release
  1.4's top after the ECO, and the routed partition is not part of these
  proofs.
* The edit check counts changed lines only. An edit that changed one wrong
  line would pass it and is left to the proofs.
