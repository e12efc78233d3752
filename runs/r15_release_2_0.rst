Release 2.0: the stop fixes rebuilt, the held outline and spare cells
=====================================================================

Release 2.0 rebuilds both levels from RTL that carries the release 1.1 stop fixes, 231 more cells in the
partition and 259 at the top. This run held both floorplans to release 1.0's outline and pins, added the
spare cells of the specification's floorplan section, and built both levels to GDS (``make backend-rfi_band
backend-moraine THREADS=4``) on commit 7ae6101. It then ran equivalence, the sign-off checks that spare
cells can upset, the scan and floorplan checks and a timing look. For comparison, release 1.0 was rebuilt
from a clone of commit 55a8c4a in a folder of its own with the same command. That build gives the figures of
run r10: a die of 1,469.76 × 933.66 um and 3,019.68 × 2,457.00 um, and 26,046 and 28,016 placed cells.

Outline and pins
----------------

With the core sized from cell area at 52%, the partition would have gained a row (core 1,465.92 × 929.88 um, a
die of about 1,377,800 um² against the goal's maximum of 1,372,300 um²), and the top would have grown to about
7,442,000 um² against 7,420,000 um². The
floorplans now read the die and every pin shape from ``flow/rfi_band/outline.txt`` and
``flow/moraine/outline.txt``, which ``make outline-tables`` wrote from release 1.0's routed partition
abstract and final top DEF. ``make check-outline`` on this build, and the same script run straight against
release 1.0's own files::

    outline check: build/rfi_band/routed/rfi_band.lef against flow/rfi_band/outline.txt (219 pins, 327 shapes)
    outline check: PASS, die 1469.76 x 933.66 um and every pin shape equal
    outline check: build/moraine/final.def against flow/moraine/outline.txt (216 pins, 334 shapes)
    outline check: PASS, die 3019.68 x 2457.00 um and every pin shape equal
    outline check: build/rfi_band/routed/rfi_band.lef against .../rfi_band/routed/rfi_band.lef (219 pins, 327 shapes)
    outline check: PASS, die 1469.76 x 933.66 um and every pin shape equal
    outline check: build/moraine/final.def against .../moraine/final.def (216 pins, 334 shapes)
    outline check: PASS, die 3019.68 x 2457.00 um and every pin shape equal

The shapes include the supply pins. The four partitions sit at the same origins as in release 1.0.
``make check-outline-bad`` moves ``clk`` by one site in a copy of the top's DEF::

    FAIL: pin clk shapes differ: reference has [('Metal2', 1509020, 0, 1509220, 720)], candidate has [('Metal2', 1509500, 0, 1509700, 720)]
    outline check: FAIL, 1 difference
    selftest: PASS: the outline check failed on the moved port, as it must

Spare cells
-----------

From the floorplan logs::

    floorplan: starting utilization 52.2% without spare cells
    spare cells: 63 groups of 12 cells, 756 cells in all
    spare cells: every row within 99.5 um of a group and 259.2 um of four
    floorplan: starting utilization 53.0% with 10859 um2 of spare cells

    floorplan: starting utilization of the spine 43.9% without spare cells
    spare cells: 38 groups of 12 cells, 456 cells in all
    spare cells: every row within 148.4 um of a group and 548.3 um of four
    floorplan: starting utilization of the spine 44.4% with 6550 um2 of spare cells

Every spare survives to the final netlists: 63 of each gate and flop in the partition, 38 at the top. The
spare flops sit on leaves of the ``clk`` tree with SCE on a ``scan_en`` buffer, and stitching took them into
the chains (partition 733, 734, 733, 734 flops; top chains 16 to 19 of 873).

Two faults found by the trial
-----------------------------

The first trial build named each tie net after its tie cell. Sign-off could not read the final netlist, so
structure, equiv and rtl failed before any check::

    ERROR rtl          0 of 1 items passed, 10 s
            error run: yosys exited with 1: .../layout/final.v:98370: ERROR: Cannot add cell `\spare_0_tie_high'
            because a signal with the same name was already created at .../layout/final.v:23484.7-23484.23!

The tie nets are now ``spare_<group>_low_a``, ``_low_b`` and ``_high``.

The second build passed the partition's slack, but the top's failed on the partitions' timing view::

    fail min_period/func/slow_1p08V_125C: -0.01678 ns (at least 0), u_band0/clk; 4 of 4 endpoints miss

The view's minimum period is the partition's own worst register path in the layout's extraction, which had
fallen to −0.017 ns. A scratch build of the same RTL without spares gave +0.145 ns. The tree builder had
joined the lone spare flops to far clusters and built the partition's tree another way, so the timer put the
registers 465 ps apart against 304 ps. Sink clusters of the partition's tree now span at most 60 um.

.. list-table::
   :header-rows: 1

   * - Partition build
     - Register spread at the tree
     - Setup after routing (layout's extraction)
     - Hold, fast corner
     - Top's min_period in sign-off
   * - 2.0 RTL, no spares (scratch)
     - 304 ps
     - +0.145 ns
     - +0.058 ns
     - not run
   * - With spares (commit 7edeaab)
     - 465 ps
     - −0.017 ns
     - −0.002 ns
     - −0.017 ns, fail
   * - With spares, clusters of 60 um (commit 7ae6101)
     - 324 ps
     - +0.168 ns
     - +0.043 ns
     - pass

Trial results
-------------

On commit 7ae6101, each sign-off run in a folder of its own. The build of commit 751fa79, which changes only
the spare row of the size table, gives byte-identical final DEFs, netlists, partition abstract and streams.

.. list-table::
   :header-rows: 1

   * - Check
     - rfi_band
     - moraine
   * - ``make equivalence-LEVEL``
     - EQUIVALENT (exit 0)
     - EQUIVALENT (exit 0)
   * - equiv, sign-off
     - PASS, 6 of 6
     - PASS, 6 of 6
   * - rtl, sign-off
     - PASS, 7 of 7 (364 of 9,644 points by random cycles)
     - PASS, 7 of 7 (116 of 11,885 points by random cycles)
   * - structure, sign-off
     - PASS, 7 of 7
     - PASS, 6 of 6
   * - coverage, sign-off
     - PASS, lines 99.2%, branches 99.3%
     - PASS
   * - ``make check-scan``
     - SCAN SHIFT PASS, 4 chains
     - SCAN SHIFT PASS, 21 chains
   * - ``make check-floorplan``
     - passed, 53.0% at the floorplan, 2,934 scan flops all on chains
     - passed, 3,575 scan flops all on chains
   * - slack, electrical, sign-off
     - PASS, 60 of 60 and 28 of 28
     - PASS, 69 of 69 and 28 of 28

The spares needed no ``[[allow]]`` or other entry in either sign-off configuration: structure passed with
the spare gates' inputs tied and outputs open, and equiv and rtl passed with the spare flops in the
netlists.

.. list-table::
   :header-rows: 1

   * - Figure
     - rfi_band 1.0 (r10)
     - rfi_band 2.0 (r15)
     - moraine 1.0 (r10)
     - moraine 2.0 (r15)
   * - Setup slack, slow corner, sign-off
     - +0.233 ns
     - +0.197 ns
     - +0.674 ns
     - +0.689 ns
   * - Hold slack, fast corner, sign-off
     - +0.074 ns
     - +0.064 ns
     - +0.066 ns
     - +0.066 ns
   * - Synthesized cells
     - 21,230
     - 21,461
     - 23,013
     - 23,272
   * - Placed cells, without fill
     - 26,046
     - 27,060, of them 756 spare
     - 28,016
     - 28,801, of them 456 spare
   * - Die
     - 1,469.76 × 933.66 um
     - 1,469.76 × 933.66 um
     - 3,019.68 × 2,457.00 um
     - 3,019.68 × 2,457.00 um

What the trial did not run
--------------------------

This trial ran none of the other sign-off checks (bench, gate simulation, mutants, crossings, placement,
grid, routing, antennas, power and drop, DRC, LVS, clocks, constraints, goals), nor the reset-from-X, BIST,
flat timing and drop checks of ``make checks``, nor the hand-off. The drop and power with the spare cells are
not measured. The scratch builds without spares and with the first cluster bound are not kept.

Release build
-------------

The development build then ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at commit a58cd0d, which
holds every input of the layout at its final content (later commits change the size table's spare row, the
outline check and documents only). Its figures are in ``runs/signoff.csv`` and its excerpts in
``runs/signoff/``.

::

    SIGNOFF PASS rfi_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS moraine: 30 passed; not applicable: frozen, rebuilt, faults, record
    scan shift: PASS, 21 chains of moraine, lengths [733, 734, 733, 734, ..., 873, 873, 873, 873, 83]
    bist: PASS, clean runs and 22 fault runs on moraine, rfi_band
    flat timing: moraine func  slow setup wns    0.187 ns tns      0.000 ns unannotated 0
    flat timing: moraine func  fast hold  wns    0.014 ns tns      0.000 ns unannotated 0
    ir/em: drop of all levels 0.127% (1.53 mV) at 1.25 times peak, within the 2% limit
    ir/em: PASS

Lock passes here because the checkout lies beside the locked limits. The record check is not applicable in a
run with ``--record``, so it is judged by the clean run. The whole command took 75 min 48 s at 8 threads,
the layouts a few minutes of it.

.. list-table::
   :header-rows: 1

   * - Figure
     - rfi_band 1.0 (r10)
     - rfi_band 2.0
     - moraine 1.0 (r10)
     - moraine 2.0
   * - Setup, hold, sign-off (ns)
     - +0.233, +0.074
     - +0.197, +0.064
     - +0.674, +0.066
     - +0.689, +0.066
   * - Synthesized cells; placed cells, spares included
     - 21,230; 26,046
     - 21,461; 27,060 (756 spare)
     - 23,013; 28,016
     - 23,272; 28,801 (456 spare)
   * - Power on the workload, typical corner
     - 32.4 mW
     - 33.1 mW
     - 154.8 mW
     - 158.4 mW
   * - Drop at 1.25 times peak
     - 0.031%
     - 0.028%
     - 0.102%
     - 0.099%
   * - Worst wire, worst via (share of 70% of the DC limit)
     - 21.6%, 4.3%
     - 27.5%, 4.4%
     - 30.6%, 20.8%
     - 22.5%, 21.2%
   * - Flat timing, setup and hold (ns)
     - 
     - 
     - +0.484, +0.026
     - +0.187, +0.014
   * - Lines, branches (main bench)
     - 99.2%, 99.3%
     - 99.2%, 99.3%
     - 99.3%, 96.8%
     - 99.3%, 96.8%

Unit rows of the cells are in ``runs/size_breakdown.csv``, with the spare cells in a row of their own.
The routed pictures ``runs/rfi_band_routed.png`` and ``runs/moraine_routed.png`` are from this build.

Clean run
---------

Commit 1cc043c, which records the figures above, was cloned beside the locked limits with ``build/`` linked
to an empty folder under ``/var/cache``, and ``make signoff THREADS=8`` ran there without ``--record``
(80 min 37 s, beside CI and bench runs). Its excerpts are ``runs/signoff/rfi_band.txt`` and
``runs/signoff/moraine.txt``::

    SIGNOFF PASS rfi_band: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS moraine: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  record       20 of 20 items passed, 0 s
    scan shift: PASS, 4 chains of rfi_band, lengths [733, 734, 733, 734]
    bist: PASS, clean runs and 22 fault runs on moraine, rfi_band
    ir/em: PASS

Lock and record passed at both levels, so every recorded figure repeated from an empty build folder, and
``make checks`` passed (scan, reset from X, BIST, flat timing in all six sessions, drop and current density).
The bench runs took 52 s and 58 s there.

``.ci/run`` in a fresh clone of 1cc043c with an empty HOME passed its 11 steps in 3,076 s (51 min 16 s),
beside the clean run and the bench's runs at a load of about 16 on 15 cores, against an aim of 20 minutes.

Worst paths
-----------

The worst setup paths of the partition are the sample inputs against their 7.2 ns port budget, in both
releases (1.0: ``smp_data[10]`` to ``u_detector.sample_data[10]``, +0.233 ns; 2.0: ``smp_data[2]`` to
``u_detector.sample_data[2]``, +0.197 ns). The 36 ps come from the clock tree at the port registers, which the
spare flops and the 60 um cluster bound rebuilt. The worst hold path moved from ``smp_first`` (+0.074 ns) to
``cfg_wdata[10]`` into its port register (+0.064 ns), again an input budget against the tree's insertion at
the port.

Flat timing fell from +0.484 to +0.187 ns of setup. To find why, the flat check's script ran again on release
1.0's layouts (the build of commit 55a8c4a above, with parasitics from its own sign-off slack run), function
mode at the slow and fast corners, and the same register path of the partition was reported on both
releases' sign-off layouts and parasitics in a scratch timing session::

    release 1.0, flat:   u_datapath.g_lane[2].u_lane.window_exist[0] to .sum_neighbours[27]   +0.484 ns
                         u_band1/u_tester.s1_square[41] to low_partial[3][27]                 +0.486 ns
    release 2.0, flat:   u_band0/u_tester.s1_square[41] to high_partial[3][27]                +0.187 ns
    partition alone, s1_square[41] to high_partial[3][27]:  1.0 +1.104 ns, 2.0 +0.522 ns

The worst flat path of release 2.0 is the tester's kurtosis product (a 29 × 13 multiply of ``kurtosis_high``
by a slice of ``s1_square``), which sat 2 ps behind the top's lane path in release 1.0. The tester's RTL is the
same in both releases, but synthesis mapped the changed partition afresh. In 2.0 the product's first stages
drive fanouts of 4, 5 and 7 from size-1 cells (``xor2_1``, ``nand2b_1``, ``inv_1``) with slews of 0.29 to
0.34 ns, where 1.0 had split the same nets with an inverter and a buffer from timing repair. The data path
grew from 6.85 to 7.46 ns in the partition alone. Repair works only on paths inside its margin, and this one
ended at +0.168 ns in the layout's own extraction, so it was left as mapped. Flat timing then adds the top's
clock path, which puts 0.35 ns between launch and capture against 0.23 ns in the partition alone. The
partition's views are written one corner a session (``flow/rfi_band/routed_views.tcl``), and the views of
this build hold each corner's own delays (median clock to output 2.55 ns slow, 1.61 ns typical, 1.09 ns
fast). Hold moved from +0.026 to +0.014 ns, on the result stream's outputs in both releases (``res_data[46]``
in 1.0, ``res_data[62]`` in 2.0).

Mutants and bench
-----------------

The partition's draw is the one of release 1.1's ECO run: 28 of 30 caught with the partition bench
(93.3%, control 85.0%), and 25 of 30 (83.3%) by the main bench alone in the build above, below the release
bar of 85%. The bench runs took 55 s at the partition and 46 s at the top there, over the 40 s that sign-off
asks for gate simulation and mutants.

After the build, the bench was changed (commits a958d6e to 7049d4b, merged in 34287b1); the RTL and the
layout are not touched. Survivor 14 makes the drain count a test pass's own number a second time at M = 1,
so one more slot always waits. The specification's section on late slots now states the backlog at M = 1
with spectra back to back (14 tested slots wait at the start of every whole slot once the band has fallen
behind) and what ``DROPPED_RECORDS`` counts with the east stream held, the model predicts both, and the new
case ``+case=backlog`` of the overload run compares each read with the model: the design reads a backlog of
14 to 18, the mutant 15 to 19, and the run fails on the mutant. ``+case=reset`` resets the core 20 slots into
a run at M = 1, checks every status, setting and counter against its reset value and the east stream silent
for 3,000 cycles, and then runs an in-range run at M = 16 against the model; it passes. The longest runs
were shortened so that both lists run under 40 s.

``signoff run ... --only lock,design,bench,coverage,mutants -j 6`` on the changed bench (without
``--release``, which refuses ``--only``):

.. list-table::
   :header-rows: 1

   * - Level
     - Main bench alone, all (before, after)
     - Control (before, after)
     - Bench runs, sign-off's figure
   * - rfi_band
     - 25 of 30 (83.3%), 26 of 30 (86.7%)
     - 75.0%, 75.0%
     - 55 s, 30.0 s alone and 39.85 s at a load of 16
   * - moraine
     - 26 of 30 (86.7%), 26 of 30 (86.7%)
     - 100%, 100%
     - 46 s, 32.4 s alone and 29.0 s in the combined run

The margin is one mutant over the bar at each level. A whole run lists only the mutants that escape both
benches: 25 of the draw and 97, 98 and 106 of the control set. Each stays by reading the RTL, unproved: 25
(rows D numbers ahead in ``passed_ahead`` matter only once the slot is late anyway), 97 (tile V enabled in
test mode, while every other macro is held off), 98 (``sample_count`` not reset, which differs only before the
first ``smp_first``, in a slot flagged whole) and 106 (samples outside slots land in a bank that the next slot
rewrites). The release run below lists what the main bench alone misses, which adds 3, 9 and 17 of the draw
and 91 and 104 of the control set, all caught by the partition's own bench. At the top, 0, 9, 13 and 27
survive as in run r08.

The shorter bench is weaker in places: the wrap test runs one band at M = 4 and compares record counts
only, no run reaches M = 1,024 any more (the stress run ends at M = 16), the reset sweeps take every third
offset and the combined sweeps half of theirs, the BIST sweep reads status after 1 us instead of 3 us, and
the backlog case needs at least one read while exactly 14 slots wait (4 of 42 reads did on the design), so a
change in the bench's timing could fail it on a correct design. Gate simulation has not yet run the changed
bench, and no release run has judged it.

Release checks
--------------

The clean clone was brought to commit fc7b43f, which adds the bench of 34287b1, the model and documents to
commit 1cc043c and changes no input of either layout, so every stage of the clean build stood. ``make
release-checks THREADS=8`` then ran both levels at the release bars on that build (53 min, the machine
otherwise idle but for scratch timing sessions of two threads). Its excerpts are
``runs/signoff/rfi_band_release.txt`` and ``runs/signoff/moraine_release.txt``::

    PASS  gatesim      24 of 24 items passed, 1195 s
    PASS  mutants      2 of 2 items passed, 1567 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rfi_band: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  gatesim      24 of 24 items passed, 1142 s
    PASS  mutants      2 of 2 items passed, 1581 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS moraine: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Level
     - Main bench alone, all (bar 85%)
     - Control (bar 70%)
     - Survivors of the main bench
   * - rfi_band
     - 26 of 30 (86.7%)
     - 15 of 20 (75.0%)
     - 3, 9, 17, 25; control 91, 97, 98, 104, 106
   * - moraine
     - 26 of 30 (86.7%)
     - 20 of 20 (100%)
     - 0, 9, 13, 27

The partition's main-bench survivors 3, 9, 17, 91 and 104 are caught by the partition's own bench, so they
were read once more for a case on the main bench, which drives the partition only through the top. None was
found that the specification supports, and the bench is unchanged:

* 3 (the start clears ``fail`` in the wrong state): the top clears its own FAIL bits when it takes a start and
  loads the partitions' bits only at the end, and it starts only an idle partition.
* 9 (``bist_start_port`` not reset): the top's start to the partitions is reset by the same ``rst_n``, so the
  register takes a 0 on the first clock inside the reset. A probe that reset the core one cycle at a time
  around the start, then ran, passed on the design and on a copy of the mutant alike.
* 17 (a row of the flagger always valid): the stale row matters only if fused flags for a slot arrive before
  the band has reported it, and the top's fusion waits for every enabled band's report.
* 104 (``capture_channels`` stuck at 1): it shows only if WIDEN changes while a slot is read out, and the top
  refuses setting writes while ``BUSY``.
* 91 (``tile_h_enable``): it shows only when a read-out starts from an empty queue during a test pass. From
  M = 16 a read-out starts within about 410 cycles of the pass's end and the next pass is at least 1,920
  cycles later. A probe at M = 2 with bands 1 to 3 starting 60 cycles late showed it, but the design itself
  differs from the model there, where the specification leaves the sums open.

These readings rest on the RTL and on probe runs outside the repository, not on a proof.

This is a whole run of both levels with the changed bench, so the bench, gate simulation of the final
netlists, mutants and record checks all judged it, and lock and record passed again. The bench check gave no
note on the runs' length, which the clean run's did at 52 s and 58 s. The partition's pending row for the
release bar is closed.

Extra DRC rules on the top
--------------------------

``make drc-extra-moraine THREADS=12`` then ran the kit's extra rules on the top's GDS of the clean build,
with the machine otherwise idle (``runs/signoff/moraine_extra_drc_r15.txt``)::

    PASS  drc          3 of 3 items passed, 3011 s
            note: black boxes, not checked inside: rfi_band (passed in build/signoff/rfi_band/report.json)
            note: density was not checked

The run took 50 min 11 s, most of it in one single-threaded deck. The top's run reads the partitions as
black boxes. Inside the partition, the clean run's sign-off ran the kit's rules with the extra decks (862
rules) and passed; the partition's release run leaves the extra decks out, as a release does above 10,000
cells.

CI
--

The landing CI of commit fc7b43f took 2,737 s, most of it in the two levels' sign-off steps one after the
other. Commit 4a4aab4 runs those two steps side by side, each with 5 simulation jobs, beside a third lane of
the self-tests and layout steps at 4 pinned threads. ``.ci/run`` in a fresh clone of that commit with an
empty HOME, alone on the machine::

    ci: 15 cores, 4 threads for layout, 5 simulation jobs for each level
    == layout: floorplan-bad-case passed in 1 s
    PASS  mutants      2 of 2 items passed, 938 s
    PASS  mutants      2 of 2 items passed, 1139 s
    ci: 11 passed, 0 failed in 1142 s

The layout lane ends within 4 minutes, and the partition's mutants set the time. With both levels simulating
at once, the top's bench runs took 43 s in sign-off's note, over the 40 s that it suggests.

Hand-off on the clean build
---------------------------

``make handoff THREADS=4`` in the clean clone at commit 1f60e2e passed its read-back, 40 passed and 0 failed
in 7 min 48 s. Its summary, port budgets and grid report lines equal those of the development build in
``runs/handoff/``.

Not run
-------

The development build's final DEFs and netlists are byte-identical to the clean build's, and its GDS files
equal them record by record apart from the library and structure dates (a scratch comparison of both
levels). The release run's bench time is not given by sign-off below 40 s, so the lists' own time
in that run is not known. Density rules and metal fill are not checked at either level.
