Release 1.5 testbench
=====================

Release 1.4 kept the testbench side of ``REVISION`` (0x023A) as a patch that
was applied to a copy of the sources in the build folder. Release 1.5 writes
it into ``tb/``, ``model/xbar_model.py``, ``tests/gen_cases.py`` and
``tests/cases/``. The patch of release 1.4 (0718205) applied cleanly with
``patch -p1`` from the repository root, and the result was checked to equal a
copy of 0718205 with the patch applied, file for file, before anything else
was changed. Every run below used 4 threads.

Case path
---------

The bench finds ``tests/cases/`` from the name that the simulator gives its
own package source (``__FILE__``), as the patched bench of release 1.4 did,
and a run fails if that name does not end in ``tb/xbar_tb_pkg.sv``. Both
design files now list ``tests/cases/*.hex`` as bench data, and the bench
targets of make depend on those files alone, so no run needs a copy of the
sources in the build folder. The make targets compile the bench with relative
names and read ``tests/cases/``. Sign-off's bench, coverage and mutant runs
compile it with absolute names and read ``tests/cases/`` of the checkout, as
every one of their logs shows::

    BENCH REVISION expected as 00000105 from /work/main/tests/cases/revision.hex

Release number
--------------

The release number that ``REVISION`` reads is kept once, in
``tests/cases/revision.hex`` (``00000105``). The model and the bench read that
file, and the RTL keeps its own constant, which the bench never reads. A
missing file or a zero word stops the model with an error, and fails a
bench run as it loads its case (``... holds no release number``).

No generated case holds the number. A command on 0x023A that expects the
read data of ``REVISION`` has its expected words zero and bit 32 of its third
word set, and one that writes the complement has its write data zero and bit
33 set. The bench puts the number from the file into those fields as it
fetches the command. The generator sets the bits wherever a command on 0x023A
carries the number or its complement, which 36 commands of five runs do.

Changes against release 1.4
---------------------------

The reference is 0718205 with ``eco/bench.patch`` applied. No check was
removed, and every check compares with the same value as before, now taken
from the file.

.. list-table::
   :header-rows: 1

   * - file
     - change
     - checks
   * - ``tb/xbar_tb_pkg.sv``
     - ``load`` reads ``revision.hex`` from the case folder into
       ``revision`` and fails on a zero or unknown word
     - one check added
   * - ``tb/xbar_tb.sv``
     - the constant ``REVISION`` (0x00000104) is replaced by ``revision``
       in the check of an acknowledge on the first edges of a register
       reset and in its message
     - the same check, against the file's number
   * - ``tb/xbar_tb.sv``
     - the sequencer fills in the expected words or the write data of a
       command with bit 32 or 33 of its third word set, before it decodes it
     - every read, sweep, reset and interrupted access checks the same
       value as before
   * - ``tb/xbar_tb.sv``
     - one line prints the number and the file it came from
     - none
   * - ``model/xbar_model.py``
     - ``REVISION`` is read from ``tests/cases/revision.hex`` in place of the
       constant 0x00000104
     - none in the model, which the generator runs
   * - ``tests/gen_cases.py``
     - ``Case.command`` writes bit 32 or 33 in place of the number or its
       complement on 0x023A
     - the same commands, in the same order

The other bench files, every ``*_cells.hex`` file and the scripts of the seven
runs that never address 0x023A are byte for byte those of release 1.4. The
five scripts that do (limit, regreset, resets, readback and readwait) differ
in the 36 commands alone. Decoded with 0x00000104 put back into the flagged
fields and the flags cleared, every script equals release 1.4's word for word
(0 mismatches). The same comparison with 0x00000105 put back reports 36
mismatches and exits 1.

Revision kept in one file
-------------------------

Two scratch copies of the working tree were run. In the first,
``revision.hex`` and the RTL constant both hold 0x00000106, and
``tests/gen_cases.py`` regenerated cases equal to the committed ones byte for
byte. In the second, only ``revision.hex`` was changed.

.. list-table::
   :header-rows: 1

   * - copy
     - result
   * - file and RTL at 0x00000106
     - ``make bench``: 12 of 12 runs pass, 43 and 2 acknowledges in a
       register reset, each with 0x00000106. ``make bench-random-start``: 40
       of 40. ``make bench-fourstate``: pass
   * - file alone at 0x00000106
     - ``make bench``: 7 runs pass and the five runs that address 0x023A
       fail (limit, regreset, resets, readback, readwait)
   * - file removed
     - ``make bench-limit`` fails

The failures include the check in the register reset window, which failed
4 times in the resets run and twice in the readwait run::

    BENCH FAIL 141700 ns edge 151: register 023a reads 00000105, expected 00000106
    BENCH FAIL 39597700 ns edge 41992: read of 023a with the reset at offset 0 gave 00000105, expected 00000106
    BENCH FAIL 44757700 ns edge 47464: read of 023a raised in the core reset gave 00000105, expected 00000106
    BENCH FAIL 19701700 ns edge 20894: REVISION read acknowledged with 00000105 (reg_ack 1) on reg_clk edge 2 of a register reset, expected 00000106
    BENCH FAIL 0 ns edge 1: tests/cases/revision.hex holds no release number

With the file removed the generator also stops, with ``FileNotFoundError``.

After these runs, the review of the release 1.5 tests ('Design review',
section 'Review of the release 1.5 tests') added reads and writes to the
limit, readback and errors runs and the check on bits 31 to 16 of the release
number, so those three scripts now differ from release 1.4's in more than the
flagged commands. Every check listed above is kept.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - command
     - release 1.4
     - release 1.5
   * - egress, unicast ingress
     - ``make bench`` and sign-off's bench check
     - 542.95 Gb/s, 542.95 Gb/s
     - 542.95 Gb/s, 542.95 Gb/s
   * - latency
     - the same
     - 8 cycles
     - 8 cycles
   * - latency run from random start states
     - ``make bench-random-start``
     - 40 of 40
     - 40 of 40
   * - four-state resets run
     - ``make bench-fourstate``
     - pass, 44 acknowledges in a register reset
     - pass, 44 acknowledges in a register reset
   * - ``REVISION`` acknowledges in a register reset, resets and readwait
       runs, at sign-off's seed
     - sign-off's bench check, both levels
     - 41 and 2
     - 41 and 2
   * - the same, as make runs them
     - ``make bench``
     - 43 and 2
     - 43 and 2
   * - coverage, top (lines, branches)
     - sign-off's coverage check
     - 100% of 432, 100% of 186
     - 100% of 432, 100% of 186
   * - coverage, partition
     - the same
     - 100%, 100%
     - 100% of 155, 100% of 56
   * - mutants caught, top (all, control)
     - sign-off's mutant check
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - mutants caught, partition
     - the same
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

The release 1.5 column comes from ``make bench``, ``make bench-random-start``
and ``make bench-fourstate`` with a build folder outside the checkout, and
from ``signoff run signoff/xbar_plane.toml --only
lock,design,bench,coverage,mutants -j 4`` and the same for
``signoff/xbar_part.toml``, each with its ``--out`` folder outside the
checkout. Every one of those checks passed (6 min 34 s and 3 min 15 s). The
release 1.4 column is taken from run record 'Release 1.4', except the make
figures, which come from ``make bench``, ``make bench-random-start`` and
``make bench-fourstate`` on a copy of 0718205 with both of its patches
applied and the bench data of release 1.5 in ``tools/sim.mk``, all of which
passed. Make and sign-off start the simulator with different seeds, so the
resets run meets a different number of acknowledges in the two.

The survivors are those of release 1.4: top mutants 7, 12 and 100, and
partition mutants 96 and 109, in logic that this change does not touch.

Gate-level runs
---------------

``signoff run signoff/xbar_part.toml --only gatesim -j 4`` ran the twelve
runs on the partition's synthesized and routed netlists from three random
starts and from all ones. All 96 runs passed (24 of 24 items, 244 s), each
reading its cases from the checkout. The resets run met 40 or 41
acknowledges in a register reset, and the readwait run 2.

Not checked
-----------

The top's gate-level runs were not made, because its netlists were being
rebuilt by a layout run at the time. Its bench is the same, and finds its
cases in the same way, but no run shows it.
