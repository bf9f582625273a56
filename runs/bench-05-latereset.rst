Bench: a core reset that meets a beat
=====================================

One change of a line in ``rtl/xbar_ingress_lane.sv`` passed every test of
``make ci`` at commit 6a1d62c (release 2.4). The line clears the valid bit of
the lane's port register in the core reset::

  old: port_valid <= 1'b0;
  new: ;

With the change the bit keeps, through the whole reset, the value that it
took on the last edge before the reset reached the core. Where that was a
beat, the lane sees a valid beat with ``port_sop`` low (cleared) and no open
cell (cleared) on the first edge after the reset ends, counts a stray beat,
and ``DROP[5][i]`` (0x0228 + i) reads 1 after a reset that must clear it
('Interface', section 'Resets': a core reset clears the drop counters, and
beats are ignored while the core is in reset). Nothing else at the pins
differs: ``ib_valid``, ``ib_sop`` and ``ib_eop`` are formed with the cleared
``port_sop`` and ``cell_open``, so no beat reaches a partition.

Why the twelve runs let it pass
-------------------------------

Read from the testbench and the cases, not probed:

* In a core reset of ``OP_CORE_RESET`` the partners drive their pins idle
  from the first ``clk`` edge after ``rst_n`` falls. The reset passes two
  flops before the core sees it, so the port register takes that idle beat
  on the edge before, and holds 0 in both versions.
* Only the interrupted accesses of the readback and readwait runs let the
  partners hold their pins over the first edges of the reset, while inputs
  stream a beat in every cycle. After them, readback reads the counters only
  after another core reset with idle partners, and readwait reads only the
  busy and empty mask counters.
* After the power-on reset of the four-state run the bit is unknown, and the
  counter's ``if`` takes an unknown condition as false, so nothing is counted.
  The four-state latereset run below shows this on the power-on reads.

The new run
-----------

``tests/gen_cases.py`` writes the case latereset, which ``make bench`` runs
as its thirteenth run. Sign-off's bench takes at most twelve runs: with the
case named in both design descriptions, its design check failed both levels
(``bench/runs: 13 runs (at most 12)``) in the first CI run of the change, so
the descriptions name the twelve runs of release 2.4 and sign-off's bench,
gate-level and mutant checks do not run latereset. CI runs it on the RTL, and
``make signoff`` runs it after the four-state resets run, so that a release
run holds the RTL to it. The case reads ``DROP[5][0..7]`` after
the power-on reset. It then meets a stream on every input with four core
resets. Each stream is a cell to an empty group on every cycle, of one beat or
of eight, so that the reset meets start beats in two of them and middle beats
in the other two. Each reset comes from an interrupted read of ``REVISION``,
whose partners hold their pins until the sixth edge of the reset:

.. list-table::
   :header-rows: 1

   * - reset
     - cells
     - reset falls after
     - read
   * - core reset alone
     - 160 of 1 beat per input
     - 2 ``clk`` cycles of the access
     - acknowledged
   * - core reset alone
     - 20 of 8 beats per input
     - 9 cycles
     - acknowledged
   * - both resets
     - 160 of 1 beat per input
     - 16 cycles
     - abandoned
   * - both resets
     - 20 of 8 beats per input
     - 5 cycles
     - abandoned

After each reset the run drains and reads the stray, crc, cut and credit
counters of every input (``DROP[5]``, ``DROP[0]``, ``DROP[3]`` and
``DROP[1]``), which the model gives as zero. The empty mask counters hold the
cells dropped before the reset reached the core, which depend on its edge,
and are not read.

``make bench-kills`` (``mk/bench_kills.mk``) patches each mutant of
``tests/mutants/`` into a copy of ``rtl/``. It passes only where the named run
fails with the named line; for ``port_valid_unreset.patch`` these are latereset
and a stray counter read as 1. CI runs it.

Results
-------

Run on the RTL of c16a996 (unchanged since release 2.3), with the bench and
cases of that commit and 4 threads, and
the mutant from ``tests/mutants/port_valid_unreset.patch`` on a copy of it:

.. list-table:: Runs bench-05-latereset
   :header-rows: 1

   * - run
     - RTL
     - mutant
   * - ``make bench``, the twelve earlier runs
     - 12 of 12 pass
     - 12 of 12 pass (1 min 25 s)
   * - ``make bench-latereset`` (two-state)
     - PASS, 358 cells sent on each input
     - FAIL: ``DROP[5][0..7]`` read 1 after the first reset and after the
       second, and ``DROP[5][0..3]`` after the third, where the bench stops
       at 20 failures
   * - the latereset run in the simulator's four-state mode
     - PASS, 2.8 s
     - FAIL at the same 20 reads; the 8 power-on reads pass
   * - ``make bench``, all thirteen runs
     - 13 of 13 pass, 1 min 34 s
     - not run
   * - ``make bench-kills``
     - PASS: ``BENCH FAIL 1349700 ns edge 1554: register 0228 reads
       00000001, expected 00000000``
     -

The first failure of the mutant, at edge 1554, is the read of ``DROP[5][0]``
after the first reset.

CI (``.ci/run`` on a fresh clone of 3896898, with an empty home folder and
4 threads, beside a release run) passed in 1,326 s: ``bench latereset: PASS``
and ``bench kills: PASS, 1 of 1 mutants fail their run``. Sign-off's bench,
coverage and mutant checks of both levels, on the twelve runs, passed with
the same five survivors as before (7, 12 and 100 at the top, 96 and 109 in
the partition).

``make bench-kills`` was seen to fail on three bad inputs, given on the
command line:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - the resets run named for the mutant
     - ``bench kill port_valid_unreset: FAIL, the resets run passed on the
       mutant``
   * - the line ``register 0200 reads`` named
     - ``bench kill port_valid_unreset: FAIL, the latereset run failed for
       another reason``
   * - a mutant with no run named
     - ``bench kill nothing: FAIL, no run named for this mutant``, and
       ``bench kills: FAIL, 1 of 2 mutants not shown``

Limits of the run
-----------------

The run shows the change only where a beat is on the pins when the reset
reaches the core. Where the partners drive their pins idle from the first edge
of the reset, as in the other runs, the two versions are equal at the pins.
The power-on read of the stray counters can show the change only from a start
state in which the bit is 1. On the mutant it passes in both the two-state and
the four-state run, which count nothing from their start states. The latency
run from random start states reads no drop counter.
