Release history
===============

Releases 1.0 to 1.5 of the plane run the core clock at 1.06 GHz (0.943 ns),
and releases 2.0 to 2.5 at 1.15 GHz (0.869 ns). Each was signed off at both
levels with the release bars. Each release builds from its own commit.
Release 1.2, with its ECO, builds from 851fee9, whose ``make signoff``
rebuilds release 1.1 and applies the ECO, release 1.4 from 0718205, whose
``make signoff`` rebuilds release 1.3 and applies its ECO, and releases 2.4
and 2.5 from their own commits, whose ``make signoff`` rebuilds release 2.2's
top and applies the ECO of release 2.4.

Release 1.0
-----------

The release commit is 7a4d322. On it, ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout passed every step in 49 minutes at 4 threads, with
SIGNOFF PASS for ``xbar_part`` (29 checks passed) and for ``xbar_plane`` (30
passed), and ``make handoff`` built the hand-off set (run record 'Release
1.0').

Closed in this release: the fixed partition outline with its utilization
check, the unicast ingress figure, the rule-breaking partner in the errors
run (100% line and branch coverage), a complete RTL proof of the top after
the CRC change, constraints that read only the signed-off budgets, the top's
abstract and timing views, stand-alone SDC of each mode, and the documents
built in CI. What stayed open is listed in 'Design review', section 'Open
items'. The hand-off views come from ``make handoff`` on the release commit,
and its MANIFEST names each file with its checksum. Nothing in it is
committed.

Release 1.1
-----------

The release commit is 264e3fa. On it, ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout passed every step in 59 minutes at 4 threads, with
SIGNOFF PASS for ``xbar_part`` (29 checks passed) and for ``xbar_plane`` (30
passed), and ``make handoff`` built the hand-off set (run record 'Release
1.1').

Release 1.1 recovers area of the top. The group tables leave the middle of
the ingress, where they closed M2 and M4 across the lanes and the inbound
bus, and stand upright in two groups of four at the bottom of the strip,
beside the ingress. The strip falls from 73.44 to 48.6 um and the die from
551.232 x 172.53 um (95,104 um2) to 551.232 x 147.69 um (81,412 um2). The
top's repair no longer buffers against coupling noise, which no limit asks
for, and its placed cells fall from 50,086 to 36,013.

The RTL, the partition and its signed-off constraint set are those of
release 1.0, and flat timing of the new top with the released partition
passes at every group, so no budget changed. The cause, the layouts tried and
the chosen height are in the run records 'Top strip: what sets its height'
and 'Top strip replanned', and the release run in 'Release 1.1'. The sign-off
configuration of the top has a goal on its die area of at most 85,000 um2.

Release 1.2
-----------

The release commit is 851fee9. Release 1.2 adds the ``REPLICA[r][w]`` read
window onto every group table replica, as a functional ECO on the routed top
of release 1.1. On 851fee9, ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout passed every step in 54 minutes at 4 threads, with SIGNOFF PASS
for ``xbar_part`` (29 checks passed) and for the top after the ECO,
``xbar_plane_eco`` (31 passed), and ``make handoff`` built the hand-off set of
the top after the ECO (run record 'Release 1.2').

The ECO copies the cones of the 51 registers whose next state changes, keeps
the register read mux of release 1.1 with 37 of its pins moved, and is proved
equal to the patched RTL. Against the release 1.1 top no cell moved, 707
cells were added and 43 removed, and 1,208 nets were routed again (run record
'Release 1.2 ECO'). The pins, the power grid, the partition and its
constraint set are those of release 1.1, and the register map is the only
change for chip integration. Release 1.1 stays buildable from its own commit.

Release 1.3
-----------

The release commit is 7170ce5. On it, ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout passed every step in 59 min 37 s at 4 threads, with
SIGNOFF PASS for ``xbar_part`` (29 checks passed) and ``xbar_plane`` (30
passed), and ``make handoff`` built the hand-off set (run record 'Release
1.3').

Release 1.3 writes the read window into the RTL, holds the partition's
assertions until their reset, adds spare cells to both levels and a repair
stage on the routed top, and rebuilds and signs off both levels. The RTL of
both levels is proved equal to release 1.2's RTL with its patch applied, and
the synthesized partition to release 1.2's partition netlist (``make
fold-equiv``, run record 'Release 1.3 RTL'). The partition's assertions now
wait until their reset has been seen, so the latency run passes from 40 of 40
random start states. The spare cells are planned in 'Specification', section
'Spare cells', and the top's table address margin rose from +3.6 to +25.3 ps
(run record 'Top table address margin'). The pins, outlines, layers, power
grid, register map and the partition's constraint set are those of release
1.2.

The ECO stage (``make eco-route`` and the targets around it) stays for the
next change and starts from the release 1.3 top, whose spare cells such a
change is meant to use. Release 1.3 runs no ECO, and ``eco/`` holds no patch.
The stage was last run at release 1.2, for the read window.

Release 1.4
-----------

The release commit is 0718205. Release 1.4 adds the ``REVISION`` register as
a metal-only ECO on spare cells of the release 1.3 top. On 0718205, ``make
signoff SIGNOFF_FLAGS=--release`` from a clean checkout passed every step in
61 minutes at 4 threads, with SIGNOFF PASS for ``xbar_part`` (29 checks
passed) and for the top after the ECO, ``xbar_plane_eco`` (31 passed), and
``make handoff`` built the hand-off set of the top after the ECO (run record
'Release 1.4').

The ECO rewires five spare cells of the register core and register port
clusters into the decode of 0x023A and the read data bits 2 and 8, and routes
14 nets again. Against the release 1.3 top, no cell was added, removed, moved
or resized. The top's setup slack at SS went from +25.33 to +25.28 ps and its
hold slack at FF from +9.09 to +9.10 ps, both through coupling of rerouted
nets to a clock net, and workload power and IR drop are unchanged (run record
'Release 1.4 ECO'). The testbench, model and cases are patched in ``eco/``
with ``REVISION`` checks, among them one of the acknowledge that can still
rise on the first register clock edges of a register reset. The pins,
outlines, power grid, the partition and its constraint set are those of
release 1.3, and the register map is the only change for chip integration.
Release 1.3 stays buildable from its own commit.

Release 1.5
-----------

The release commit is 00f28f6. Release 1.5 writes the read-only register
``REVISION`` (0x023A), which release 1.4 added in metal, into the RTL with the
value 0x00000105, folds the testbench checks of release 1.4 into the
testbench, and rebuilds both levels. The partition is the same as release
1.4's, file for file, and the top's 27 spare clusters are complete again (run
records 'Release 1.5 RTL', 'Release 1.5 testbench' and 'Release 1.5').

On 00f28f6, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
passed every step in 60 min 39 s at 4 threads, and ``make handoff`` built the
hand-off set in 1 min 37 s (run record 'Release 1.5').

.. list-table::
   :header-rows: 1

   * - level
     - sign-off verdict
   * - ``xbar_part``
     - SIGNOFF PASS, release bars
   * - ``xbar_plane``
     - SIGNOFF PASS, release bars, with the partition's run on the same GDS
   * - flat timing, both levels
     - PASS, every group of every copy in both modes at SS and FF

``REVISION`` stays at 0x023A, where release 1.4 software finds it, and reads
0x00000105. The RTL of both levels is proved equal to release 1.4's RTL with
its patch applied and only that value changed, and the synthesized partition
to release 1.3's partition netlist (``make fold-equiv``, run record 'Release
1.5 RTL'). The testbench reads its cases from ``tests/cases/`` of the
checkout, and the release number that it and the model expect is kept once,
in ``tests/cases/revision.hex`` (run record 'Release 1.5 testbench'). A review
of these tests against the specification found six faults, which are fixed
('Design review', section 'Review of the release 1.5 tests'). The five
surviving mutants were studied and stay listed (run record 'Bench: the five
surviving mutants').

The partition's netlist, layout, views and constraint set equal release
1.4's, the top is placed and routed again with the released scripts, and its
pins and outline are unchanged. The ECO stages stay for the next change and
start from the release 1.5 top, and ``eco/`` holds no patch.

Release 2.0
-----------

Release 2.0 is the 1.15 GHz grade: both levels run ``clk`` at 0.869 ns with
the function, ports, cycle timing at every port, protocol, outlines and SRAMs
of release 1.5. The release commit is 686ba92. On it, ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout passed every step in 60 min 9 s at
4 threads, and ``make handoff`` built the hand-off set in 1 min 34 s (run record
'Release 2.0').

.. list-table::
   :header-rows: 1

   * - level
     - sign-off verdict
   * - ``xbar_part``
     - SIGNOFF PASS, release bars
   * - ``xbar_plane``
     - SIGNOFF PASS, release bars, with the partition's run on the same GDS
   * - flat timing, both levels
     - PASS, every group of every copy in both modes at SS and FF, with the
       top's side of every partition budget met

The RTL changes only in ``REVISION``, which reads 0x00000200, and is proved
equal to release 1.5's with that value alone changed (``make fold-equiv``, run
record 'Release 2.0 RTL fold'). The plan of the grade and its review are in
'Specification', section 'The 1.15 GHz grade', and 'Design review', section
'Review of the 1.15 GHz plan (release 2.0)'. The partition budgets were
derived again at 0.869 ns and rebudgeted once from flat timing (run record
'Partition port budgets'), and the top's repair on its routed layout takes
out hold buffers of the earlier stages where their path misses the setup
margin (run record 'Timing at 0.869 ns'). A loop check with the
specification's partner and receiver shows both credit loops at line rate
(run record 'Credit loop check'), and a period check holds every statement of
the clock to the limits. The top signed off with +20.3 ps of setup and
+10.3 ps of hold, the partition with +48.7 ps and +12.5 ps, and the plane
draws 169.0 mW on the workload.

Release 1.5 stays buildable from 00f28f6, and is the signed-off release at
1.06 GHz.

Release 2.1
-----------

Release 2.1 adds the project's crosstalk bound and glitch check to release
2.0's 1.15 GHz grade, with the same function, ports, pins, cycle timing,
protocol, outlines and SRAMs. The release commit is ffc1064. On it, ``make
signoff SIGNOFF_FLAGS=--release`` from a clean checkout passed every step in
77 min 36 s at 4 threads, and ``make handoff`` built the hand-off set in
1 min 19 s (run record 'Release 2.1').

.. list-table::
   :header-rows: 1

   * - level
     - sign-off verdict
   * - ``xbar_part``
     - SIGNOFF PASS, release bars
   * - ``xbar_plane``
     - SIGNOFF PASS, release bars, with the partition's run on the same GDS
   * - flat timing, group margins, crosstalk bound and glitch check
     - PASS, with the known misses of ``flow/known_misses.tsv``

The RTL changes only in ``REVISION``, which reads 0x00000201, and is proved
equal to release 2.0's with that value alone changed (run record 'Release 2.1
RTL fold'). The bound, the glitch check and the merged extraction they run on
are described in 'Specification', section 'Signal integrity', with the plan,
its review ('Design review', section 'Review of the signal integrity plan
(release 2.1)') and its result. The inbound clock gate enables have a budget
of their own, and every budget was set again, twice (run record 'Partition
port budgets'). Every clock net of both levels routes at twice the layers'
spacing, the partition's repairs hold 15 ps of setup, and the top's routed
repair aims for 30 ps of setup and 3 ps of hold. The top signed off with
+25.7 ps of setup and +7.4 ps of hold, the partition with +45.9 ps and
+12.6 ps, and the plane draws 169.6 mW on the workload. The bound misses at
both levels and flat, the glitch check finds nets over their bars at every
level, and the outbound group at ``u_part2`` leaves the top 3.5 ps of margin;
each is a known miss with its figure (run record 'Crosstalk bound: layout
attempts').

Release 2.0 stays buildable from 686ba92.

Release 2.2
-----------

Release 2.2 holds the project's crosstalk bound and glitch check in their
windowed form on release 2.1's 1.15 GHz grade, with the same function, ports,
pins, cycle timing, protocol, outlines and SRAMs. The release commit is
b3c8981. On it, ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout passed every step in 125 min 12 s at 4 threads, and ``make handoff`` built
the hand-off set in 1 min 21 s (run record 'Release 2.2').

.. list-table::
   :header-rows: 1

   * - level
     - sign-off verdict
   * - ``xbar_part``
     - SIGNOFF PASS, release bars
   * - ``xbar_plane``
     - SIGNOFF PASS, release bars, with the partition's run on the same GDS
   * - flat timing and group margins
     - PASS, with no known miss
   * - crosstalk bound and glitch check, windowed
     - PASS, with the known misses of ``flow/known_misses.tsv``, so their
       aims are not met

The RTL changes only in ``REVISION``, which reads 0x00000202, and is proved
equal to release 2.1's with that value alone changed (run record 'Release 2.2
RTL fold'). The switching windows of both checks, the plan and its result are
in 'Specification', section 'Signal integrity', and the plan's review, whose
three findings are fixed, in 'Design review', section 'Review of the
switching-window plan (release 2.2)'. The partition's budget constraints
carry the top's loads and transitions, the top's repairs hold the copies'
pins to the budgets, and every group keeps at least 15 ps of setup and 10 ps
of hold (run record 'Partition port budgets', section 'Release 2.2'). Both
levels' setup repairs time crosstalk by the windows, the partition's with
30 ps of setup kept (run record 'Windowed bound: layout attempts'). The top
signed off with +27.1 ps of setup and +6.7 ps of hold, the partition with
+20.4 ps and +13.3 ps, and the plane draws 171.5 mW on the workload. The
windowed bound leaves 647 endpoints below 0 and the windowed glitch check
1,119 nets over their bar, each a known miss with its figure.

Release 2.2's hand-off failed at b3c8981 and was built at 801b0a8, which fixes
the hand-off SDC script alone. Release 2.2 was not released, and release 2.3
takes its place.

Release 2.3
-----------

Release 2.3 is release 2.2 with its credit check mended. The copy of a
partner's count takes a drop's restore one edge after the lane presents it,
and the credit check of a start beat in that cycle now counts the restore as
available. A correct cell on the edge after a cell whose header was damaged on
the line is stored, as 'Interface', section 'Ingress credits', requires. The
release commit is ae60f65. On it, ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout passed every step in 99 min 17 s at 4 threads, and
``make handoff`` built the hand-off set in 1 min 24 s (run record 'Release 2.3').

.. list-table::
   :header-rows: 1

   * - level
     - sign-off verdict
   * - ``xbar_part``
     - SIGNOFF PASS, release bars
   * - ``xbar_plane``
     - SIGNOFF PASS, release bars, with the partition's run on the same GDS
   * - flat timing and group margins
     - PASS, with no known miss
   * - crosstalk bound and glitch check, windowed
     - PASS, with the known misses of ``flow/known_misses.tsv``, so their
       aims are not met

The RTL changes in the credit check and in ``REVISION``, which reads
0x00000203, and is proved equal to release 2.2's with those two lines alone
changed (run record 'Release 2.3 RTL fold'). A bench beside the released
testbench sends the damaged cell and the correct cell in four forms, and fails
each on release 2.2's RTL (run record 'Bench: a damaged header and the
correct cell after it'). The partition is release 2.2's, file for file, and
the top is laid out again. The release run's floorplan, chain and scan shift
checks read the routed partition, and ``make signoff`` starts with the
four-state resets run. The top signed off with +4.0 ps of setup, under the
table address aim of +15 ps, and +5.1 ps of hold, the partition with +20.4 ps
and +13.3 ps, and the plane draws 171.6 mW on the workload. The windowed bound
leaves 479 endpoints below 0 and the windowed glitch check 1,081 nets over
their bar, each a known miss with its figure.

Release 2.4
-----------

Release 2.4 is release 2.3's logic on release 2.2's routed top. The top's
stages up to the repair on the routed layout are built from release 2.2's RTL
(b3c8981) and give its layout byte for byte, and a metal-only ECO brings the
credit check of release 2.3 and its ``REVISION`` value onto 130 of the top's
spare cells; no cell is added, removed, moved or resized, and sign-off proves
the layout equal to the RTL in ``rtl/`` (run record 'Release 2.4 ECO'). The
release commit is 75c295e. On it, ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout passed every step in 105 min 54 s at 4 threads, and ``make
handoff`` built the hand-off set in 1 min 25 s (run record 'Release 2.4').

.. list-table::
   :header-rows: 1

   * - level
     - sign-off verdict
   * - ``xbar_part``
     - SIGNOFF PASS, release bars
   * - ``xbar_plane``
     - SIGNOFF PASS, release bars, with the partition's run on the same GDS
   * - flat timing, group margins and table address aim
     - PASS, with no known miss
   * - crosstalk bound and glitch check, windowed
     - PASS, with the known misses of ``flow/known_misses.tsv``, so their
       aims are not met

The RTL, the testbench and its cases are release 2.3's, and ``REVISION``
reads 0x00000203 as in release 2.3. The partition is release 2.2's, file for
file. The top signed off with +26.9 ps of setup, over the table address aim
of +15 ps that the release checks now hold, and +6.4 ps of hold, the partition
with +20.4 ps and +13.3 ps, and the plane draws 171.5 mW on the workload. The
ECO moved the register from whose clock pin the port budgets count, so the
top's input paths differ from release 2.2's by up to 2 ps. The windowed bound
leaves 746 endpoints below 0 and the windowed glitch check 1,118 nets over
their bar, each a known miss with its figure; 1,120 of these entries are
release 2.2's as they stood.

Release 2.5
-----------

Release 2.5 is release 2.4's design and layout with one more testbench run.
The latereset run meets a beat on every input with four core resets and reads
the stray, crc, cut and credit counters after each. It fails on an ingress
lane whose port register leaves its valid bit out of the core reset, which
passed every run of release 2.4 (run record 'Bench: a core reset that meets a
beat'). Sign-off's bench takes twelve runs at most, so the run stands beside
it: ``make signoff`` runs it on the RTL after the four-state resets run, and
CI runs it with ``make bench-kills``, which checks that it fails on that
mutant. The RTL is release 2.4's, and ``REVISION`` reads 0x00000203.

The release commit is 3896898. On it, ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout passed every step in 185 min 21 s at 4 threads, and
``make handoff`` built the hand-off set in 2 min 13 s (run record 'Release
2.5').

.. list-table::
   :header-rows: 1

   * - level
     - sign-off verdict
   * - ``xbar_part``
     - SIGNOFF PASS, release bars
   * - ``xbar_plane``
     - SIGNOFF PASS, release bars, with the partition's run on the same GDS
   * - flat timing, group margins and table address aim
     - PASS, with no known miss
   * - crosstalk bound and glitch check, windowed
     - PASS, with the known misses of ``flow/known_misses.tsv``, so their
       aims are not met

Both levels' final DEFs equal release 2.4's byte for byte, as rebuilt from
75c295e on the same machine, and so do the partition's GDS and, apart from the
creation dates in its headers, the top's. Every figure of release 2.4 stands:
the top signed off with +26.9 ps of setup and +6.4 ps of hold, the
partition with +20.4 ps and +13.3 ps, and the plane draws 171.5 mW on
the workload.
