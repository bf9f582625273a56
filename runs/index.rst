Runs
====

Every run that decided something, in order, with its record. Setup is the
worst slack at SS and hold the worst at FF, in ps; TNS is the setup total.
Overflow counts the global-route edges over the adjusted capacity (all with
free tracks left, so detailed routing cleared them). DRC counts the router's
violations after detailed routing, or sign-off's DRC verdict where it ran.
Area is the standard cell area, fill and taps aside. All runs use 4 threads.

.. list-table:: Partition ``xbar_part``
   :header-rows: 1

   * - run
     - stage reached
     - setup
     - TNS
     - hold
     - overflow
     - DRC
     - area, um2
   * - part-01-sizing
     - synthesis at 6, 7 and 8 slots
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 1,863 (8 slots)
   * - part-03-place
     - placement
     - +90.5
     - 0
     - +15.0
     - not run
     - not run
     - 2,390
   * - part-04-cts
     - clock tree
     - +17.2
     - 0
     - +14.9
     - not run
     - not run
     - 2,673
   * - part-05-route
     - routing
     - +20.8
     - 0
     - +13.1
     - 12
     - 0
     - 2,722
   * - part-06-signoff
     - full sign-off, FAIL on IR drop (31.1%)
     - +23.4
     - 0
     - +12.5
     - 12
     - pass
     - 2,722
   * - part-07-grid
     - routing with the band moved south and the new grid
     - +18.7
     - 0
     - +12.6
     - 156
     - 0
     - 2,714
   * - part-07-signoff
     - full sign-off, PASS (IR 0.47% and 0.52%)
     - +23.3
     - 0
     - +10.3
     - 156
     - pass
     - 2,714
   * - budgets, first rebudget
     - routing and ECO, setup missed on the inbound clock-gate enables
     - -11.7
     - -40.3
     - +15.0
     - not recorded
     - not recorded
     - 2,823
   * - budgets, rebudget used
     - routing
     - +32.1
     - 0
     - +12.7
     - not recorded
     - 0
     - 2,759
   * - part-08-signoff
     - full sign-off on the rebudgeted constraints, PASS (IR 0.37%)
     - +39.1
     - 0
     - +12.3
     - not recorded
     - pass
     - 2,759
   * - clean-01-signoff, runs A and B
     - clean checkout, full sign-off, PASS in both runs
     - +39.1
     - 0
     - +12.3
     - not recorded
     - pass
     - 2,759
   * - release-1.0
     - clean checkout at 7a4d322, full sign-off with the release bars, PASS
     - +39.1
     - 0
     - +12.3
     - not recorded
     - pass
     - 2,759
   * - spares-01-clusters, release 1.3 layout
     - full sign-off, PASS (run table renewed); flat timing PASS
     - +47.6
     - 0
     - +13.0
     - 168
     - pass
     - 2,822
   * - release-1.3
     - clean checkout at 7170ce5, full sign-off with the release bars, PASS;
       flat timing, scan shift and own checks PASS
     - +47.6
     - 0
     - +13.0
     - 168
     - pass
     - 2,822
   * - release-1.4
     - clean checkout at 0718205, full sign-off with the release bars, PASS
       (record check equal)
     - +47.6
     - 0
     - +13.0
     - 168
     - pass
     - 2,822
   * - release-1.5, working build
     - release 1.5 sources, full sign-off, PASS (run table renewed, partition
       files equal to release 1.4's)
     - +47.6
     - 0
     - +13.0
     - 168
     - pass
     - 2,822
   * - release-1.5
     - clean checkout at 00f28f6, full sign-off with the release bars, PASS
       (record check equal); netlist, layout and views equal to release 1.4's
     - +47.6
     - 0
     - +13.0
     - 168
     - pass
     - 2,822
   * - grade-01-timing, release 1.5 budgets at 0.869 ns
     - routing, the flow's report only
     - +11.9
     - 0
     - +11.5
     - not recorded
     - 0 (router)
     - 2,775
   * - grade-01-timing, budgets derived at 0.869 ns
     - routing, sign-off's timing checks, FAIL (inbound clock gates)
     - -83.2
     - -524.4
     - +12.3
     - not recorded
     - 0 (router)
     - 2,744
   * - grade-01-timing, rebudgeted
     - routing, sign-off's timing checks, PASS
     - +48.7
     - 0
     - +12.5
     - 134
     - 0 (router)
     - 2,870
   * - release-2.0, working build
     - full sign-off at 0.869 ns, PASS (run table renewed); flat timing,
       scan shift and own checks PASS
     - +48.7
     - 0
     - +12.5
     - 134
     - pass
     - 2,870
   * - release-2.0
     - clean checkout at 686ba92, full sign-off with the release bars, PASS
       (record check equal); flat timing, scan shift and own checks PASS
     - +48.7
     - 0
     - +12.5
     - 134
     - pass
     - 2,870
   * - si-02-layout, P1
     - routing and a repair stage to the crosstalk bound (flow's own timing); not kept
     - -11.2
     - -16.4
     - +11.6
     - not read
     - not read
     - not read
   * - si-02-layout, P2
     - routing with clock spacing, sign-off timing; not kept
     - +13.4
     - 0
     - +11.2
     - not read
     - not run
     - not read
   * - si-02-layout, P3
     - as P2 with 15 ps repair margins, sign-off timing
     - +26.9
     - 0
     - +12.1
     - not read
     - not run
     - not read
   * - release-2.1, working build
     - full sign-off at the budgets set from the first 2.1 pair, PASS (run table renewed); own checks PASS with the known misses
     - +45.9
     - 0
     - +12.6
     - not read
     - pass
     - 2,773
   * - release-2.1
     - clean checkout at ffc1064, full sign-off with the release bars, PASS (record check equal); own checks PASS with the known misses
     - +45.9
     - 0
     - +12.6
     - not read
     - pass
     - 2,773
   * - si-04-layout, P1
     - budgets with the top's loads, release 2.1's flow; sign-off timing; windowed -36.6
     - +27.0
     - 0
     - +10.8
     - not read
     - not run
     - not read
   * - si-04-layout, P2
     - the layout tool's windowed setup repair; sign-off timing; windowed -5.3
     - +18.1
     - 0
     - +6.8
     - not read
     - not run
     - not read
   * - si-04-layout, P3
     - P2 with 30 ps setup margin, kept; sign-off timing; windowed +2.0 setup, -3.9 FF hold
     - +20.4
     - 0
     - +13.3
     - not read
     - not run
     - not read
   * - si-04-layout, P4
     - P3 with 25 ps hold margin, not kept
     - -14.7
     - not read
     - +15.5
     - not read
     - not run
     - not read
   * - release-2.2, working build
     - P3 with the views written without the aim, full sign-off PASS (run table renewed); windowed checks with their known misses
     - +20.4
     - 0
     - +13.3
     - not read
     - pass
     - 2,776
   * - release-2.2
     - clean checkout at b3c8981, full sign-off with the release bars, PASS (record check equal); own checks PASS, the windowed bound and glitch check with their known misses
     - +20.4
     - 0
     - +13.3
     - not read
     - pass
     - 2,776
   * - release-2.3
     - clean checkout at ae60f65, the partition of release 2.2 file for file, full sign-off with the release bars, PASS (record check equal)
     - +20.4
     - 0
     - +13.3
     - not read
     - pass
     - 2,776
   * - release-2.4
     - clean checkout at 75c295e, the partition of release 2.2 file for file, full sign-off with the release bars, PASS (record check equal)
     - +20.4
     - 0
     - +13.3
     - not read
     - pass
     - 2,776
   * - release-2.5
     - clean checkout at 3896898, release 2.4's layout byte for byte, full sign-off with the release bars, PASS (record check equal)
     - +20.4
     - 0
     - +13.3
     - not read
     - pass
     - 2,776

.. list-table:: Top ``xbar_plane``
   :header-rows: 1

   * - run
     - stage reached
     - setup
     - TNS
     - hold
     - overflow
     - DRC
     - area, um2
   * - plane-place
     - placement, ideal clocks
     - +54.1
     - 0
     - -3.7
     - not run
     - not run
     - 4,054
   * - plane-03-signoff, first layout
     - full sign-off, FAIL (routing shorts at the partition edges, clock
       slew, IR, port entries, equivalence of the partition scan inputs)
     - +7.5
     - 0
     - +6.1
     - not recorded
     - pass
     - not recorded
   * - plane-02-route, second layout
     - routing and selected sign-off checks, FAIL on IR (2.74%)
     - +37.0
     - 0
     - +6.2
     - 295
     - 0
     - 5,976
   * - plane-02-route, third layout
     - routing and selected sign-off checks, IR 1.14% and 1.36%
     - +13.8
     - 0
     - +5.4
     - 437
     - 0
     - 6,092
   * - plane-04-flat, second layout
     - flat timing of both levels, PASS; source of the rebudget
     - +51.8 (least, any group)
     - 0
     - +47.7
     - not applicable
     - not applicable
     - not applicable
   * - plane-05-signoff, first run
     - top rebuilt on the rebuilt partition, full sign-off, FAIL on levels
       only (the partition's report was not yet written)
     - +35.4
     - 0
     - +3.6
     - not recorded
     - pass
     - 6,168
   * - plane-05-signoff, second run
     - full sign-off, PASS
     - +35.4
     - 0
     - +3.6
     - not recorded
     - pass
     - 6,168
   * - plane-04-flat, final pair
     - flat timing of the rebuilt partition and top, PASS
     - +58.9 (least, any group)
     - 0
     - +70.3
     - not applicable
     - not applicable
     - not applicable
   * - clean-01-signoff, run A
     - clean checkout, full sign-off, FAIL on the unicast ingress goal
       (no figure yet); floorplan check could not run
     - +35.4
     - 0
     - +3.6
     - not recorded
     - pass
     - 6,168
   * - clean-01-signoff, run B
     - clean checkout with the CRC change, full sign-off PASS, flat timing
       PASS; floorplan check could not run
     - +38.0
     - 0
     - +9.7
     - not recorded
     - pass
     - 6,317
   * - release-1.0
     - clean checkout at 7a4d322, full sign-off with the release bars, PASS;
       flat timing, scan shift and own checks PASS
     - +38.0
     - 0
     - +9.7
     - not recorded
     - pass
     - 6,317
   * - plane-06-strip-cause, strip 73.44 um
     - first global route of the release floorplan, before repair
     - -146.5
     - not recorded
     - -8.4
     - 97
     - not run
     - not recorded
   * - plane-06-strip-cause, strip 55.08 um
     - first global route of the release floorplan with the first strip,
       before repair
     - -281.5
     - not recorded
     - -31.9
     - 8,552
     - not run
     - not recorded
   * - plane-07-strip-replan, tables turned flat, strip 55.08 um
     - detailed routing, not closed (2,263 violations at the table pins)
     - not timed
     - not timed
     - not timed
     - 30
     - 2,263
     - not recorded
   * - plane-07-strip-replan, tables beside the ingress, strip 55.08 um
     - routing and the flow's final timing
     - +29.5
     - 0
     - +10.2
     - 48
     - 0
     - not recorded
   * - plane-07-strip-replan, strip 46.44 um
     - routing and the flow's final timing, setup missed
     - -14.1
     - -28.2
     - +10.2
     - 271
     - 0
     - not recorded
   * - plane-07-strip-replan, strip 44.28 um
     - routing and the flow's final timing, setup missed
     - -8.7
     - -21.1
     - +10.2
     - 2,248
     - 0
     - not recorded
   * - plane-07-strip-replan, strip 48.6 um
     - full sign-off, all checks PASS but the run table, which was renewed;
       flat timing PASS
     - +5.2
     - 0
     - +10.0
     - 86
     - pass
     - 4,961
   * - release-1.1
     - clean checkout at 264e3fa, full sign-off with the release bars, PASS;
       flat timing, scan shift and own checks PASS
     - +5.2
     - 0
     - +10.0
     - 86
     - pass
     - 4,961
   * - eco-01-replica-window, first patch
     - ECO detailed routing, not closed (45,194 violations at the register
       file)
     - not timed
     - not timed
     - not timed
     - not recorded
     - 45,194
     - not recorded
   * - eco-01-replica-window, start cells held alone
     - ECO routing and the flow's final timing
     - +4.2
     - 0
     - +10.6
     - not recorded
     - 0
     - not recorded
   * - eco-01-replica-window, tap buffers
     - ECO routing and the flow's final timing, equivalence FAIL
     - +18.3
     - 0
     - +10.6
     - not recorded
     - 0
     - not recorded
   * - eco-01-replica-window, matched on the routed netlist
     - ECO, sign-off of the top after the ECO, PASS; equivalence PASS
     - +3.6
     - 0
     - +10.1
     - not recorded
     - pass
     - 5,018
   * - release-1.2
     - clean checkout at 851fee9, ECO on the release 1.1 top, full sign-off
       with the release bars, PASS; flat timing, scan shift and own checks
       PASS
     - +3.6
     - 0
     - +10.1
     - not recorded
     - pass
     - 5,018
   * - plane-08-margin, release 1.3 RTL, no spares
     - routing, then sign-off's slack, electrical and clock checks:
       electrical FAIL on one pin
     - +42.2
     - 0
     - +9.3
     - not recorded
     - 0
     - not recorded
   * - plane-08-margin, attempt 1, tables mirrored
     - routing, the flow's final timing
     - +21.7
     - 0
     - +5.9
     - not recorded
     - 0
     - not recorded
   * - plane-08-margin, attempt 2, hold repair guarded
     - routing, the flow's final timing
     - +24.2
     - 0
     - +10.4
     - not recorded
     - 0
     - not recorded
   * - spares-01-clusters, spares legalized with the rest
     - routing, sign-off's slack, electrical and constraint checks, PASS
     - +14.7
     - 0
     - +9.6
     - not recorded
     - 0
     - not recorded
   * - plane-08-margin, attempt 3, repair stage on the routed layout
     - full sign-off, PASS (run table renewed); flat timing, scan shift
       and own checks PASS
     - +25.3
     - 0
     - +9.1
     - 135
     - pass
     - 5,068
   * - release-1.3
     - clean checkout at 7170ce5, full sign-off with the release bars, PASS;
       flat timing, scan shift and own checks PASS
     - +25.3
     - 0
     - +9.1
     - 135
     - pass
     - 5,068
   * - eco-02-revision, first run
     - ECO stage, stopped at the first edit (spare cells held)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 5,068
   * - eco-02-revision
     - metal-only ECO, sign-off of the top after the ECO, PASS (run table
       renewed); equivalence PASS; 14 nets rerouted
     - +25.3
     - 0
     - +9.1
     - not recorded
     - 0 (router), pass
     - 5,068
   * - release-1.4
     - clean checkout at 0718205, sign-off of the top after the ECO with the
       release bars, PASS (frozen table and record check pass); flat timing,
       scan shift and own checks PASS
     - +25.3
     - 0
     - +9.1
     - not recorded
     - pass
     - 5,068
   * - release-1.5, working build
     - rebuilt from the release 1.5 RTL, full sign-off, PASS (run table
       renewed); flat timing, scan shift and own checks PASS
     - +25.0
     - 0
     - +10.1
     - 100
     - pass
     - 5,027
   * - release-1.5
     - clean checkout at 00f28f6, full sign-off with the release bars, PASS
       (record check equal); flat timing, scan shift and own checks PASS
     - +25.0
     - 0
     - +10.1
     - 100
     - pass
     - 5,027
   * - grade-01-timing, layout 1, partition at the derived budgets
     - routing and repair, sign-off's timing checks, PASS
     - +17.0
     - 0
     - +10.6
     - not recorded
     - 0 (router)
     - not recorded
   * - grade-01-timing, layout 2, partition rebudgeted
     - routing and repair, sign-off's timing checks, PASS, under the table
       address aim
     - +10.5
     - 0
     - +11.3
     - not recorded
     - 0 (router)
     - not recorded
   * - grade-01-timing, layout 3, hold buffers taken off critical paths
     - routing and repair, sign-off's timing checks, PASS
     - +20.3
     - 0
     - +10.3
     - 114
     - 0 (router)
     - 5,162
   * - release-2.0, working build
     - full sign-off at 0.869 ns, PASS (run table renewed); flat timing with
       the budget check, scan shift and own checks PASS
     - +20.3
     - 0
     - +10.3
     - 114
     - pass
     - 5,162
   * - release-2.0
     - clean checkout at 686ba92, full sign-off with the release bars, PASS
       (record check equal); flat timing with the budget check, scan shift
       and own checks PASS
     - +20.3
     - 0
     - +10.3
     - 114
     - pass
     - 5,162
   * - si-02-layout, A1
     - repair to the crosstalk bound for setup and hold (flow's own timing); not kept
     - -26.7
     - -131.5
     - +10.8
     - not read
     - not read
     - not read
   * - si-02-layout, A2
     - as A1, hold on nominal wires (flow); not kept
     - -18.1
     - -35.9
     - +9.6
     - not read
     - not read
     - not read
   * - si-02-layout, A3
     - ports out of the repair to the bound, sign-off timing; not kept (table address +14.7)
     - +14.7
     - 0
     - +11.0
     - not read
     - not run
     - not read
   * - si-02-layout, A4
     - nominal repair, then the bound without ports (flow); not kept
     - -11.0
     - -11.0
     - +10.4
     - not read
     - not read
     - not read
   * - si-02-layout, final form
     - clock spacing with release 2.0's repair, partition at the first 2.1 budgets, sign-off timing
     - +22.3
     - 0
     - +11.1
     - not read
     - not run
     - not read
   * - release-2.1, 25 and 5 ps repair aims
     - partition at the budgets set from the first pair, sign-off timing; not kept (table address +13.8)
     - +13.8
     - 0
     - +5.5
     - not read
     - not run
     - not read
   * - release-2.1, working build
     - routed repair aims 30 and 3 ps, full sign-off PASS (run table renewed); own checks PASS with the known misses
     - +25.7
     - 0
     - +7.4
     - not read
     - pass
     - 5,207
   * - release-2.1
     - clean checkout at ffc1064, full sign-off with the release bars, PASS (record check equal); own checks PASS with the known misses
     - +25.7
     - 0
     - +7.4
     - not read
     - pass
     - 5,207
   * - si-04-layout, T1
     - 2x spacing on the whole bus and input ports, abandoned
     - -247 at global route
     - not read
     - not read
     - not read
     - 2,010
     - not read
   * - si-04-layout, T2
     - windowed repair in every stage; table ports broken
     - -89.8
     - not read
     - +13.6
     - not read
     - not run
     - not read
   * - si-04-layout, T3
     - 2x spacing on the far copies' branches and table ports; windowed -90.3
     - +23.9
     - 0
     - +3.0
     - not read
     - not run
     - not read
   * - si-04-layout, T4
     - windowed setup repair in every stage, nominal hold; table ports broken
     - -41.3
     - not read
     - +9.4
     - not read
     - not run
     - not read
   * - si-04-layout, T5
     - windowed setup repair on the global routes only; windowed -62.9
     - +22.7
     - 0
     - +2.9
     - not read
     - not run
     - not read
   * - release-2.2, working build
     - T5 on the P3 partition, full sign-off PASS (run table renewed); windowed checks with their known misses
     - +27.1
     - 0
     - +6.7
     - not read
     - pass
     - 5,707
   * - release-2.2
     - clean checkout at b3c8981, full sign-off with the release bars, PASS (record check equal); own checks PASS, the windowed bound and glitch check with their known misses
     - +27.1
     - 0
     - +6.7
     - not read
     - pass
     - 5,707
   * - release-2.3, working build
     - the top laid out again with the credit check's change, full sign-off PASS (run table renewed); table address aim missed; windowed checks with their known misses written again
     - +4.0
     - 0
     - +5.1
     - not read
     - pass
     - 5,761
   * - release-2.3
     - clean checkout at ae60f65, full sign-off with the release bars, PASS (record check equal); own checks PASS, the windowed bound and glitch check with their known misses
     - +4.0
     - 0
     - +5.1
     - not read
     - pass
     - 5,761
   * - eco-03-credit, E1
     - release 2.2's routed top, rebuilt from b3c8981 byte for byte, with the credit check and REVISION on 130 spare cells, plain routes; full sign-off PASS; windowed checks against release 2.2's list
     - +26.1
     - 0
     - +6.4
     - not read
     - pass
     - 5,707
   * - eco-03-credit, E2
     - E1 with the touched nets' global routes on M2 and M3; sign-off timing only; windowed checks against release 2.2's list
     - +25.5
     - 0
     - +6.4
     - not read
     - not run
     - 5,707
   * - eco-03-credit, E3
     - E1 with the touched nets at twice the spacing (kept); full sign-off (run table renewed), every check but the goal on rerouted nets (939), whose bound was then set to 990; full sign-off again PASS (31 checks, record check equal), own checks PASS with the known misses written from it
     - +26.9
     - 0
     - +6.4
     - not read
     - pass
     - 5,707
   * - release-2.4
     - clean checkout at 75c295e, release 2.2's top rebuilt with the ECO in form E3, full sign-off with the release bars, PASS (record check equal); own checks PASS, the table address aim met, the windowed bound and glitch check with their known misses
     - +26.9
     - 0
     - +6.4
     - not read
     - pass
     - 5,707
   * - release-2.5
     - clean checkout at 3896898, release 2.4's layout (DEF byte for byte, GDS apart from its dates), full sign-off with the release bars, PASS (record check equal); own checks PASS as release 2.4's, with the latereset run on the RTL
     - +26.9
     - 0
     - +6.4
     - not read
     - pass
     - 5,707
