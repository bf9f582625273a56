Credit loop check
=================

The specification gives each credit loop as 8 cycles, for a partner that
sends a beat on the cycle after it registers a credit and a receiver that
launches its credit from a register on the edge after it registers the last
beat ('Specification', sections 'Credit loop' and 'Egress credits'). At 8
slots and a credit limit of 8, a single flow of single-beat cells then runs at
exactly line rate, so one cycle more in either loop takes it to 8/9. The
testbench's partner launches a beat on the edge at which it first sees a
credit, and its receiver returns a credit on the edge of the last beat. Both
of its loops are therefore 7 cycles, and its rate run still reads 1.000 with
one cycle added to either loop.

The loop bench in ``tests/loop/`` drives the top with a partner and a receiver
of the specification's timing. One flow of single-beat unicast cells runs from
input 2 to output 5 at the reset values of 8 slots and credit limit 8. Each
run starts from a core reset of 16 cycles, reads ``CREDIT_LIMIT[5]`` through
the register port (8 expected), waits 200 cycles after the first cell reaches
the output, and counts ``out_valid[5]`` over 500 cycles. The partner then
stops, and after 64 cycles every cell must have arrived and every credit must
be back at the partner. The receiver checks each cell's header, data and
regenerated CRC against its sequence number, and the bench fails on any
``in_credit_drop`` pulse, any credit of another crosspoint and any beat on
another output.

.. list-table:: Runs of the loop bench
   :header-rows: 1

   * - run
     - partner
     - receiver
     - loop that limits the flow
   * - ingress
     - registers ``in_credit``
     - credit on the edge of the last beat
     - ingress (8 cycles against 7)
   * - egress
     - beat on the edge of the credit
     - registers the last beat
     - egress (8 cycles against 7)
   * - both
     - registers ``in_credit``
     - registers the last beat
     - either

A run passes only at 500 beats in 500 cycles. ``make loop-check`` passes only
with the PASS line of all three runs and ``LOOP PASS`` as the bench's last
line. ``make loop-check-selftest`` applies each of ``ingress_slip.patch`` and
``egress_slip.patch`` to a copy of ``rtl/`` in the build folder with no fuzz,
runs the check on the copy, and requires it to fail on the patched loop and to
pass on the other. A patch that no longer applies fails the selftest. The
ingress patch registers ``slot_free`` once more in the credit return, and the
egress patch registers ``out_credit`` once more ahead of ``ob_credit``.

Results
-------

Both targets were run from a clean clone of commit 3e71df4 with a build
folder of their own, in 4.6 s together. The include line of ``tools/loop.mk``
was added to the clone's ``Makefile``, because it was not yet committed
there. The RTL passes all three runs, and each patch fails its own loop alone.
The testbench's rate run (``make bench-rate`` with ``BENCH_DESIGN`` set to
the patched copy) passed on both patched copies.

.. list-table:: Single flow rate, of line rate, over 500 cycles
   :header-rows: 1

   * - RTL
     - ingress run
     - egress run
     - both
     - testbench's rate run
   * - as committed
     - 1.000
     - 1.000
     - 1.000
     - 1.000
   * - ingress slip
     - 0.890
     - 1.000
     - 0.888
     - 1.000
   * - egress slip
     - 1.000
     - 0.888
     - 0.888
     - 1.000

The rate with a slip is 444 or 445 beats in 500 cycles, which is 8/9 of the
window, as the phase of the 9-cycle loop against the window's start falls.

::

    loop ingress: 500 beats in 500 cycles, rate 1.000 of line rate, PASS
    loop egress: 500 beats in 500 cycles, rate 1.000 of line rate, PASS
    loop both: 500 beats in 500 cycles, rate 1.000 of line rate, PASS
    loop check: PASS (rtl)
      ingress slip: loop ingress: 445 beats in 500 cycles, rate 0.890 of line rate, FAIL
      ingress slip: loop egress: 500 beats in 500 cycles, rate 1.000 of line rate, PASS
      ingress slip: LOOP FAIL
    loop selftest ingress: PASS, the check fails on the ingress loop alone
      egress slip: loop ingress: 500 beats in 500 cycles, rate 1.000 of line rate, PASS
      egress slip: loop egress: 444 beats in 500 cycles, rate 0.888 of line rate, FAIL
      egress slip: LOOP FAIL
    loop selftest egress: PASS, the check fails on the egress loop alone
    loop selftest: PASS, 2 of 2 patches caught

With one context line of ``ingress_slip.patch`` changed, the selftest stopped
with ``Hunk #1 FAILED at 18`` and ``loop selftest ingress: FAIL,
tests/loop/ingress_slip.patch does not apply``, and exited with status 2. The
bench also passed all three runs in the simulator's four-state mode, which no
target runs.

Not covered
-----------

The check runs one flow, between one input and one output, with single-beat
cells. Multi-beat cells, slot counts other than 8, other credit limits and
several flows into one output are not run, and neither is a netlist. The
targets are not part of CI.
