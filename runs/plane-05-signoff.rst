Top sign-off on the rebuilt partition
=====================================

After the rebudget the partition was rebuilt from synthesis and signed off
again (``runs/part-08-signoff.txt``), and the top was rebuilt from synthesis
on the new partition views: floorplan, grid, scan, placement, clock tree,
routing, GDS merge and bump feed points (``make plane-final plane-gds
plane-power``, about four minutes). The routed top reported setup +32.3 ps
at SS and hold +4.9 ps at FF on its own extraction.

First run
---------

The full sign-off of the top (``signoff run signoff/xbar_plane.toml
--record``) passed 28 checks and failed one::

  FAIL  levels       0 of 1 items passed, 0 s
          fail xbar_part: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL xbar_plane (not signed off): 28 passed; failed: levels

The partition's own sign-off of the same GDS was still running when the top's
run started, so its report was not there when the top looked for it. It
passed a few minutes later. Nothing in the layout changed, and the top was
run again.

.. list-table:: First run, figures
   :header-rows: 1

   * - figure
     - value
   * - setup, SS (in_hdr[55] to a group table's address)
     - +35.4 ps
   * - hold, FF (in_hdr[121] to a port register)
     - +3.6 ps
   * - shift mode setup, SS
     - +5.50 ns
   * - static IR drop, VDD / VSS (at most 2.25%)
     - 0.72% / 0.50%
   * - power on the workload, partitions included
     - 35.2 mW at the top, each partition 31.0 mW
   * - clock skew, latency and slew at the top's registers
     - 26 ps, 317 ps, 26.1 ps at TT
   * - cells, synthesized / placed
     - 22,861 / 48,486
   * - router violations, DRC
     - 0, passed

Second run
----------

The second run, on the same layout, passed every check::

  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS xbar_plane: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It found the partition's report and counted each partition with its own
31.0 mW, so the workload power of the plane is 159.2 mW and the static drop
at the top rose to 1.24% on VDD and 1.36% on VSS (at most 2.25%), worst over
the partitions. The first run had counted the partitions with no power, so
its 0.72% and 0.50% left their current out. With the partition's own 0.37%
the two levels sum to 1.61% and 1.73% (``make check-ir``, at most 3%).

.. list-table:: Second run, figures
   :header-rows: 1

   * - figure
     - value
   * - setup, SS / hold, FF
     - +35.4 ps / +3.6 ps
   * - static IR drop, VDD / VSS
     - 1.24% / 1.36%
   * - power on the workload, partitions included
     - 159.2 mW
   * - cells of both levels (the partition's four times)
     - 64,011 synthesized
   * - mutants caught, all modules / control logic
     - 28 of 30 / 19 of 20
   * - lines and branches covered
     - 99.0% / 98.9%

The report's excerpt is in ``runs/plane-05-signoff.txt``. The scan shift
check passes on the final netlists of both levels (chains of 5,446, 5,446,
5,446, 5,433 and 87 flops at the top), and the floorplan, SLVT and IR-sum
checks pass.
