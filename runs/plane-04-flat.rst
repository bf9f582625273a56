Flat timing across both levels
==============================

``make plane-flat`` runs ``scripts/flat_timing.tcl`` in ``sta``. It reads the
final netlists of both levels from their sign-off runs, links
``xbar_plane`` with the partition as a module, reads the top's parasitics
and the partition's under each of ``u_part0`` to ``u_part3`` (``read_spef
-path``), and times each mode at SS and at FF in a session of its own, with
the libraries that sign-off used for each level. The partition's slot
memories get the 10% derate of their typical-only view, which the top's
constraints do not set. For every port group of every copy it reports the
worst setup and hold slack through the copy's pins, and it fails on a
negative slack (setup at SS, hold at both corners), on a session that
stops, on a file that is missing, on a line of a session that it cannot
read, on a missing figure and on a loaded net without parasitics. Its table
is ``build/flat/flat_timing.txt`` and its figures for the rebudget
``build/flat/flat_budgets.csv``.

Run
---

The top came from the sign-off run of its second layout
(``build/signoff/xbar_plane_only``), the partition from its own sign-off run
of its layout of 05:44. Each session took about 1.8 minutes::

  flat timing: PASS, table in build/flat/flat_timing.txt

.. list-table:: Worst slack through each copy's pins, functional mode, ps
   :header-rows: 1

   * - group
     - setup SS u_part0 / 1 / 2 / 3
     - hold FF u_part0 / 1 / 2 / 3
   * - inbound
     - 120.7 / 239.1 / 303.0 / 101.8
     - 113.8 / 47.7 / 64.9 / 96.5
   * - slot return
     - 70.5 / 65.3 / 92.7 / 51.8
     - 143.2 / 98.9 / 93.8 / 169.7
   * - outbound
     - 77.5 / 78.5 / 79.7 / 88.0
     - 93.1 / 104.5 / 85.4 / 90.4
   * - egress credit
     - 395.3 / 312.6 / 276.5 / 378.5
     - 96.8 / 131.7 / 130.0 / 90.6
   * - credit limit
     - 295.1 / 205.4 / 278.8 / 333.0
     - 153.9 / 110.0 / 111.7 / 154.6
   * - reset
     - 304.4 / 435.7 / 519.4 / 397.5
     - 214.0 / 148.8 / 115.2 / 174.3
   * - scan in
     - 266.4 / 179.1 / 228.6 / 180.8
     - 56.2 / 213.5 / 182.4 / 191.2
   * - scan out
     - 179.1 / 228.6 / 180.8 / 179.3
     - 213.5 / 182.4 / 191.2 / 220.6

In the shift mode every setup slack is above 5.4 ns and the least hold slack
is 47.7 ps (inbound of ``u_part1`` at FF). The inbound group is tightest at
the far copies for setup (``u_part3``, then ``u_part0``) and at the near
copies for hold (``u_part1``), as the single budget for all four expects.

Bad inputs
----------

The script was seen to fail on two bad inputs. In a scratch copy of the
constraints with the core period cut from 943 to 750 ps it ended with exit
status 1 and 13 faults::

  FAIL func SS u_part0 inbound: setup slack -115.08 ps
  FAIL func SS u_part3 outbound: setup slack -100.61 ps
  flat timing: FAIL, 13 faults

With the partition's run folder misnamed, every session stopped at the first
file and the script failed::

  Error: flat_timing.tcl, 173 missing: build/signoff/xbar_part_missing/timing/func/SS/sta.tcl
  FAIL func SS: the session failed, see build/flat/missing/func.SS.log

Third layout
------------

Flat timing of the third layout (the denser M7 to M9 grid, sign-off run
``build/signoff/xbar_plane``) against the same partition run also passed,
with less slack on the far copies::

  flat timing: PASS, table in build/flat/final/flat_timing.txt

.. list-table:: Worst slack, functional mode, third layout, ps
   :header-rows: 1

   * - group
     - setup SS u_part0 / 1 / 2 / 3
     - hold FF u_part0 / 1 / 2 / 3
   * - inbound
     - 55.6 / 221.7 / 234.4 / 45.9
     - 113.7 / 55.2 / 48.2 / 98.1
   * - slot return
     - 33.0 / 57.6 / 30.3 / 20.2
     - 128.7 / 111.3 / 106.7 / 167.1
   * - outbound
     - 82.2 / 78.1 / 63.5 / 88.3
     - 87.4 / 89.6 / 96.3 / 83.4
   * - egress credit
     - 375.6 / 314.4 / 298.6 / 373.8
     - 100.5 / 136.5 / 112.8 / 106.3
   * - credit limit
     - 283.0 / 244.7 / 262.3 / 326.8
     - 156.3 / 129.4 / 93.4 / 136.7
   * - reset
     - 271.6 / 454.0 / 496.7 / 105.0
     - 238.0 / 154.1 / 112.8 / 282.8

On the third layout the inbound bits reached ``u_part3`` 726 ps after the
mean, 7 ps past the first rebudget's 719 ps, and the reset 675 ps after it,
65 ps past that rebudget's 610 ps (the rebudget finally used is in the run
record 'Partition port budgets').
Both still meet in flat timing because the partition's paths behind those
pins are short. The rebudget was made once, from the second layout, and is
not repeated. These two groups must be brought back within their budgets at
the top, or the partition holds less margin than the rebudget gave it.

Not checked
-----------

Flat timing has not been run on a partition run made with the rebudgeted
constraints. The drivers that the
parasitics leave out (1,296 in the first run, full-adder carry outputs)
drive no load, and no loaded net was left without parasitics.

Final pair
----------

Flat timing was run again on the partition rebuilt on the rebudgeted
constraints (its sign-off of 07:33) and the top rebuilt on its views (the
first sign-off run of 08:00)::

  flat timing: PASS, table in build/flat/flat_timing.txt

.. list-table:: Worst setup slack at SS through each copy's pins, functional mode, ps (u_part0 / 1 / 2 / 3)
   :header-rows: 1

   * - group
     - setup
   * - inbound
     - 82.0 / 139.9 / 156.9 / 116.4
   * - slot return
     - 86.5 / 58.9 / 111.2 / 89.2
   * - outbound
     - 105.7 / 75.0 / 90.4 / 100.5
   * - egress credit
     - 347.5 / 279.5 / 267.4 / 322.9
   * - credit limit
     - 146.8 / 226.3 / 271.5 / 177.9
   * - reset
     - 372.1 / 528.6 / 615.6 / 454.4

The least hold slack at FF over every group and copy is 70.3 ps, and every
shift-mode setup slack is above 5.3 ns. Against the layout that gave the
rebudget, the least setup slack rose from 51.8 to 58.9 ps, and the inbound
group, whose budget fell from 647 to 620 ps, keeps at least 82 ps at every
copy.
