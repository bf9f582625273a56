Switching windows on release 2.1
================================

Release 2.2 judges crosstalk against each net's switching windows. The
windowed form was run on release 2.1's routed layouts, its sign-off runs and
its merged extraction (ffc1064), with release 2.1's constraints, beside the
form that release 2.1 holds.

Crosstalk bound
---------------

The bound first times release 2.1's form (coupling at twice its value late
and at zero early, OCV with clock reconvergence pessimism removed) and takes
each net's windows from that session, so that the windows already hold the
widening that crosstalk causes. Each side of a coupling then takes 2 late and
0 early where an aggressor's window meets the victim's modulo the clock's
period, and its extracted value where the two cannot meet. A clock net is
judged as a victim at its rising edge only and counts as an aggressor at both
edges. Nets without a window, resets ahead of their synchronizers, nets of
the other clock of an asynchronous pair (``clk`` and ``reg_clk``,
specification section 'Clocking') and nets whose largest aggressor is more
than twice as fast switch at any time. The factors are written to
``factors_MODE_CORNER.tsv`` and folded into a copy of the parasitics for each
side, which the timer then reads into the named late and early sets. The
input proof compares the timer's load on every net of the worst paths with
the file's ground capacitance plus each coupling times the factor in that
report, and the factors themselves are checked once more against the windows
file alone. The windows are in ``windows_MODE_CORNER.tsv`` of each level's
output folder, in the format that the glitch check reads.

The checks were run with ``make xtalk-part`` and ``xtalk-plane``, and
``scripts/xtalk_check.py --level flat`` with the merged extraction of
release 2.1, on 4 threads each. No known misses were given, so every
endpoint below 0 is listed as a fault.

.. list-table:: Worst slack in ps and endpoints below 0, release 2.1's form
   against the windowed form
   :header-rows: 1

   * - level, group
     - setup at SS
     - hold at SS
     - hold at FF
   * - partition
     - -10.0 (2), -2.0 (1)
     - -0.7 (1), +14.5
     - -6.0 (106), +3.1
   * - top
     - -105.9 (478), -76.2 (181)
     - -15.2 (17), +29.1
     - -47.7 (698), -11.8 (25)
   * - flat, ``u_part0``
     - -164.3 (352), -116.3 (162)
     - +19.2, +29.4
     - -4.8 (25), +2.8
   * - flat, ``u_part1``
     - -20.0 (10), -9.1 (1)
     - +19.5, +30.4
     - -5.4 (22), +2.5
   * - flat, ``u_part2``
     - -46.6 (47), -9.1 (1)
     - +19.6, +30.5
     - -5.2 (21), +2.7
   * - flat, ``u_part3``
     - -174.3 (371), -126.1 (211)
     - +19.7, +29.9
     - -5.4 (20), +2.5
   * - flat, top's own paths
     - -111.4 (200), -56.4 (82)
     - -38.2 (146), +15.9
     - -57.9 (803), -18.3 (54)

Shift mode passes setup in both forms and repeats the functional mode's
holds to within 1.6 ps (flat at FF, 53 of the top's endpoints are below 0
in shift and 54 in functional mode). The input proof was clean in all 36 sessions, release
2.1's form, the windowed form and the nominal reading, at every level.

Gone under windows
~~~~~~~~~~~~~~~~~~

Every hold miss of the partition and of the copies, the top's hold at SS,
and most of the top's hold at FF were alignment. The victims on those
paths are clock nets, whose rising edge arrives long before the data that
the same edge launches. In the partition's functional session at SS, 58% of
the coupling on the clock tree nets (``clknet*`` and ``clk``) is taken at
its own value, against 5% of all coupling (65% and 1% at the top, 54% and 2%
flat). The data nets' windows are wide (the partition's inbound data nets
switch from about 170 to 840 ps of an 869 ps period), so nearly every data
victim keeps 2 and 0. On release 2.0's layouts the clock carried 52 to 60% of
the partition's hold loss and 57 to 80% of the top's (run record 'Crosstalk
bound on release 2.0'). With most of the clock's coupling at its own value
the partition's FF hold rises from -6.0 to +3.1 ps.

Most of the partition's setup loss was alignment as well. Its worst
endpoint, ``gen_column[1].u_column.read_hdr[3]``, rises from -10.0 to
-2.0 ps, and its worst path now starts at ``outstanding[2]`` instead of
``not_empty`` of a column FIFO. Flat, ``u_part1`` and ``u_part2`` fall from
10 and 47 endpoints below 0 to one each, the same ``read_hdr[3]``.

What stays
~~~~~~~~~~

Three groups of misses stay, each with fewer endpoints.

* The partition's column read path ``outstanding[2]`` to
  ``gen_column[1].u_column.read_hdr[3]`` at -2.0 ps (-9.1 ps in the copies
  ``u_part1`` and ``u_part2`` of the merged extraction). Every data net of
  the path overlaps its neighbours. The largest, ``_08086_``, carries 5.4 fF
  of coupling at 2 and none at its own value.
* The inbound bus from the lanes into the copies, at the top and flat.
  The top's worst path runs from lane 7's ``ib_hdr[8]`` to
  ``u_part0/ib_hdr[120]`` at -76.2 ps, and flat to
  ``u_part0/gen_input[7].u_inbound.header[8]`` at -116.3 ps and from lane 1's
  ``ib_data[11]`` into ``u_part3`` at -126.1 ps. Its segments (``net18134`` to
  ``net18137``) couple 6 to 11 fF each, all but 0.07 fF of it to nets that
  switch within their windows (``net18136`` has a fast aggressor and switches
  at any time), so they keep 2 and 0. This is the design review's finding S1,
  which windows do not remove.
* The top's input paths into the tables. At SS the worst is ``in_sop[0]``
  into ``g_input[0].u_table.table_done`` (-56.4 ps flat), and at FF
  ``in_hdr[39]`` into the table SRAM's ``addr_in[5]`` (-11.8 ps at the top)
  and ``in_sop[4]`` into its ``we_in`` (-18.3 ps flat). The clock nets of
  these paths take their own value beside most of their aggressors, and the
  port's budget reference is still taken late on a setup path and early on
  a hold path with no common clock to credit (specification section 'Signal
  integrity').

The endpoints below 0 are listed per level in ``below.tsv`` of the output
folder, one known-miss item each with its figure rounded down: 1 in the
partition, 231 at the top and 564 flat.

Windows
~~~~~~~

.. list-table:: Nets of the windows files, functional mode at SS (at FF
   where it differs)
   :header-rows: 1

   * - level
     - nets
     - timed
     - clock nets
     - reset
     - untimed
     - fast aggressor
   * - partition
     - 18,208
     - 15,774 (16,053)
     - 313
     - 2
     - 1,225
     - 1,207 (928)
   * - top
     - 40,864
     - 37,068 (37,737)
     - 364
     - 4
     - 332
     - 3,460 (2,791)
   * - flat
     - 110,124
     - 96,879 (98,679)
     - 1,612
     - 4
     - 5,232
     - 8,009 (6,209)

The untimed nets include the tie cells' outputs (on the SRAMs' write masks,
for example), which switch at any time under the rule although they never
switch.
The transitions that decide a fast aggressor come from release 2.1's form
of the bound (late, at the drivers), not from nominal timing as in release
2.1's report.

Run time
~~~~~~~~

.. list-table:: Run time of each level, the flat check beside the partition
   and the top
   :header-rows: 1

   * - level
     - whole check
     - release 2.1's form, with the windows' arrivals
     - windows, factors and folded parasitics
     - windowed and nominal sessions
   * - partition
     - 124 s
     - 35 s
     - 20 s
     - 62 s
   * - top
     - 234 s
     - 70 s
     - 47 s
     - 101 s
   * - flat
     - 1,016 s
     - 334 s
     - 142 s
     - 479 s

Release 2.1's own flat check took about 6 minutes. The windows and the two
folded copies of the merged parasitics (315 MB) per session take about 2
minutes flat, and each session now reads its parasitics twice (see below).
An earlier run of the same check that read them once took 87 s, 185 s and
722 s, with the same figures.

Current constraints
~~~~~~~~~~~~~~~~~~~

The partition's budget file now sets a load on each output group. With
those constraints the input proof failed on the partition's output nets in
both forms (``ob_data[40]`` held 1.88 fF early and 0 fF late where the
parasitics give 0.18 and 0.56 fF), because the loads were set after the
parasitics had been read. The bound now reads the parasitics again after the
constraints, as sign-off does, and the proof is clean. With the current
constraints the partition's setup at SS is -2.3 ps nominal, -19.0 ps (35
endpoints) in release 2.1's form and -15.7 ps (28 endpoints) windowed, 26 of
them on the outbound ports (``ob_valid[1]`` worst). Its holds are those of
release 2.1's constraints.

Not checked
~~~~~~~~~~~

The figures of the tables use release 2.1's constraints, which the top and
the flat check still read unchanged. Release 2.1's form of the bound no longer
prints the transition table of its report, since a net with a fast
aggressor now switches at any time in the windows. The read of the levels'
own parasitics per copy (``xtalk-flat-levels``) is gone, because the windows
need one parasitics file for the whole design.

Glitch
------

The glitch check now adds, on each victim, only the aggressors that can
switch together at one instant of the victim's sensitive time. It was run
with ``make glitch-part``, ``glitch-plane`` and ``glitch-flat`` (check at
67952e8) on the same sign-off runs and merged extraction, with the window
files of the bound above for both modes at SS and FF. The window files were
copied into the check's own build folder once the bound had written them, so
that all three levels read one set. Each run reports release 2.1's form,
with every neighbour switching at once, beside the windowed form, and only
the windowed form is held to the bars.

A data pin is sensitive from one period before its setup required time to
its hold required time. The window file gives both at the net's loads,
already moved back by the least and greatest delay to the registers, so a
net ahead of a register needs no delay of its own. A clock gate enable adds
the open phase of the gate's latch, from the fall of the gate's clock pin to
its rise. Clock nets and asynchronous resets are sensitive all the time. An
aggressor's part of the peak is counted in full from half a ramp before its
earliest arrival to half a ramp after its latest, and then decays with the
victim's holding resistance and capacitance.

.. list-table:: Nets over their bar and worst peak in % of the supply,
   release 2.1's form against the windowed form
   :header-rows: 1

   * - level
     - coupled nets
     - 20% bar
     - 30% bar
     - all bars
   * - partition
     - 18,154
     - 60 (38.3), 45 (37.2)
     - 799 (58.9), 46 (46.6)
     - 859, 91
   * - top
     - 40,617
     - 106 (50.4), 106 (49.7)
     - 2,404 (57.5), 288 (48.9)
     - 2,510, 394
   * - flat
     - 109,995
     - 353 (52.4), 305 (52.1)
     - 5,937 (59.5), 843 (49.9)
     - 6,290, 1,148

Release 2.1's form repeats the counts of release 2.1's own reports. Every
coupled net of each extraction has rows in the windows, so no aggressor was
taken as switching at any time for lack of a window.

Alignment
~~~~~~~~~

Of the nets over a bar at release 2.1, 768 of 859 in the partition, 2,116
of 2,510 at the top and 5,142 of 6,290 flat are under their bars once the
windows are applied. Nearly all of these are register nets.

.. list-table:: Release 2.1's nets over a bar, and those that stay over
   :header-rows: 1

   * - class
     - partition
     - top
     - flat
   * - register
     - 740, 16
     - 2,363, 264
     - 5,639, 677
   * - clock gate enable
     - 60, 45
     - 103, 103
     - 349, 301
   * - macro pin
     - 59, 30
     - 41, 24
     - 298, 166
   * - scan enable
     - none
     - 3, 3
     - 3, 3
   * - clock
     - none
     - none
     - 1, 1

Release 2.1's worst nets are held by the partition's AO32 and AO332 drivers
of about 9.4 kohm, and their aggressors switch in a window that ends long
before the capture edge. ``_09718_`` falls from 58.9% to 9.9% of the supply,
because its three largest aggressors (``_04321_``, ``_04331_``,
``_04316_``) arrive between 335 and 428 ps, while the net is sensitive from
780 to 122 ps of the next cycle (period 869 ps, functional mode at SS). The
same holds for ``_09757_`` in every copy of the merged plane (59.5% to 9.0%)
and for the top's worst, ``_09925_`` (57.5% to 5.2%).

What stays over
~~~~~~~~~~~~~~~

The nets that stay over are buses whose neighbours are launched by the same
clock edge, so their windows coincide with the victim's sensitive time.

::

  net | class | windowed % | aligned % | bar % | session | held | sink | span ps | at ps | counted | main aggressors (points of the supply, weight)
  _05523_ | macro pin | 46.61 | 46.89 | 30 | func/FF | high | hold6432/A | clk 818+181/869 | 118 | 14+0/17 | _05486_ 20.7 (1.00), _05512_ 9.7 (1.00), _05513_ 6.6 (1.00)
  net5191 | clock gate enable | 52.14 | 52.36 | 20 | func/FF | high | u_part3/input2511/A | clk 393+632/869 | 393 | 35+3/38 | net7168 15.4 (1.00), net9770 13.7 (1.00), net9785 8.1 (1.00)
  net1409 | register | 49.86 | 49.95 | 30 | func/SS | high | load_slew9673/A | clk 605+430/869 | 605 | 27+1/28 | net11815 8.9 (1.00), net18822 7.4 (1.00), net7257 6.5 (1.00)

* The partition's SRAM inputs (``_05523_`` and its neighbours, driven by
  INVx3 into the hold buffers ahead of the SRAM pins) and their 166 copies
  flat. The bits arrive together between about 130 and 195 ps at FF, and
  the span ends at the hold required time of about 129 ps. The aggressors
  are counted from half a ramp before their earliest arrival, which is what
  brings them inside the span.
* The inbound bus into the partitions' clock gate enables, at the top and
  flat (``ib_sop[7]`` into ``u_part3``, 52.1%). Its largest aggressors
  (``net7168`` and ``net9770``) arrive between about 250 and 470 ps, and the
  gate's open phase of about half a period makes the span 632 ps long. Of
  the partition's 45 enables that stay, 22 are sensitive for the whole
  cycle.
* Top register nets whose delays to their registers differ widely
  (``net1409``, 49.9%, driven by an INVx1), so that the span covers half the
  cycle.

No clock net is over its bar in the windowed form but the top trunk
``clknet_2_0_0_clk`` in the merged plane (20.07% at FF against 20.20%), which
is sensitive all the time and keeps its known miss. The three scan enable
nets of the top (``net4266`` at 41.6% flat) have no required time in the
windows and are judged over the whole cycle.

Known misses
~~~~~~~~~~~~

The known misses still hold release 2.1's class entries, which the check now
refuses, so each level fails on them (11 entries) and on every net over its
bar that has no entry of its own. The check writes ``entries.tsv`` beside
each report with one entry for each net over its bar at its windowed
figure: 91 in the partition, 394 at the top and 1,148 flat, the last among
them the existing entry for ``clknet_2_0_0_clk``.

Run time
~~~~~~~~

The windowed check took 92 s for the partition, 127 s for the top and
544 s flat on one thread, each with four sessions (both modes at SS and
FF). The slews and net tables took 40 s for the partition and 4 min 34 s for
the top and the merged plane together.

Limits of the run
~~~~~~~~~~~~~~~~~

The bound writes a net with a fast aggressor, and an untimed one, with the
clock ``*`` and its loads' required times. For such a victim the check takes
the clocks of the timed nets that reach its driver through the parasitics'
connections, up to six nets back. Six victims in the partition found none and
were judged over the whole cycle, one of them over its bar. A gate clock that
the bound gives as switching at any time takes the longest open phase of the
clock nets of its period. Where a victim reached several clocks, the worst
span was kept.

The counting from half a ramp before the earliest arrival is pessimistic by
up to one ramp, because the glitch peaks at the end of the aggressor's
ramp. It was not narrowed, since the glitch rises faster than linearly and a
narrower form would need to be shown not to miss a peak inside the ramp.

The Liberty lists of the release runs name the SRAM and partition views at
the place where release 2.1 was built, so the lists were taken from release
2.1's glitch reports with those views read from the release's own copy.
Shift mode was judged with functional mode's net classes and aggressor
ramps.
