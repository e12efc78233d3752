Release 1.1: the overload ECO on the released databases
========================================================

Commit 42969a6 was cloned beside the locked limits (so lock is judged in the same run) with ``build/`` linked
to an empty folder under ``/var/cache``, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` rebuilt
release 1.0 and signed it off. Its ECO stage then stopped on a fault of the ECO script: the new flops had
plain brackets in their names, so sign-off's parasitics did not match them (63 nets with partial
parasitics, power and drop not run). The fix (commit df18396) and two later commits that change only
configuration rows and the ECO checks were pulled into the same clone, and ``make signoff-eco`` and
``make checks-eco`` ran there on the release 1.0 databases of that build. No input of release 1.0 changed
between these commits, so make rebuilt none of it.

Sign-off
--------

::

    SIGNOFF PASS rfi_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS moraine: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF OPEN rfi_band_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL moraine_eco (not signed off): 29 passed; failed: goals; open: levels; not applicable: rebuilt, faults, record

Release 1.0 passes with lock judged. Each ECO configuration passes every check but its goal on rerouted nets,
which was set before the run from the patch's size (two nets a patch cell): the partition rerouted 1,153 nets
against 950 and the top 660 against 602. The router rips up neighbours of the touched nets, and sign-off
counts those. The top's row was added to ``signoff/pending`` after the run, so a rerun would read OPEN there;
its levels check is open because the partition's run is. Bench, gate simulation (with ``test=overload`` on
the ECO'd netlists), coverage, mutants, equiv against the resynthesized patched RTL, rtl against the patched
RTL, frozen, DRC and LVS pass at both levels. Excerpts are in ``runs/signoff/``, and the ECO reports in
``runs/eco/``.

The ECO
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - rfi_band
     - moraine
   * - Registers changed, added, removed
     - 10, 18, 1
     - 6 (undecided, patched), 12, 0
   * - Cells added, removed, resized
     - 594, 23, 0
     - 327, 67, 0
   * - Release cells moved
     - 0
     - 0
   * - Nets rerouted (sign-off, goal)
     - 1,153 (950)
     - 660 (602)
   * - Setup slack, sign-off, before → after (ns)
     - +0.233 → +0.132
     - +0.674 → +0.582
   * - Hold slack, sign-off, before → after (ns)
     - +0.074 → +0.109
     - +0.066 → +0.066
   * - Power on the workload (mW)
     - 32.4 → 32.5
     - 154.8 → 155.5
   * - Frozen (ports, pins, pin order, outline, clock tree, placement)
     - pass
     - pass

The partition's 18 new flops went into chain 2 (713 to 730 flops) and the top's 12 into chains 18 and 19. The
changed registers were found by comparing the release and patched netlists at every register, macro and
output; each changed point has a witness vector (``runs/eco/``). The routed pictures of both levels are
``runs/rfi_band_eco_routed.png`` and ``runs/moraine_eco_routed.png``.

Checks
------

``make checks-eco``: scan shift passes through every chain (4 in the partition, 21 at the top), reset from X
passes, and memory BIST passes on both ECO'd netlists, clean and with a fault in each of the 18 macros. Flat
timing fails setup in func and bist at the slow corner by 0.130 ns, one path a band:
``u_drain.leave_slot[0]`` to the new ``u_drain.u_flagger.leave_blocked`` through 18 ECO gates, with the
capture clock 0.52 ns earlier than the launch clock. The partition's own sign-off reads +0.132 ns on that
path; why the flat reading is 0.26 ns lower was not found. A setup margin of 0.4 ns in the partition ECO's
repair raised the layout tool's slack on it by 0.108 ns on the development build, which is not yet enough.
The row stands in ``signoff/pending``; hold passes in every mode. The drop and current-density check, run after
it with ``make -k checks-eco``, passes: drop 0.133% at 1.25 times peak (top 0.102%, partition 0.031%), worst
wire 30.6% (top VDD, Metal1) and worst via 20.9% (top VSS, TopVia2) of 70% of the DC limit.

Not done
--------

``make release-checks-eco`` gave ``SIGNOFF FAIL`` for ``rfi_band_eco`` at the release bars: besides the goal,
the main bench alone catches 83.3% of the mutant draw (25 of 30) against 85%. Two survivors lie in the new
``passed_ahead`` compare of the flagger, which the partition bench reaches but the main bench's
``test=overload`` does not, since it runs with Wt of 0 (``runs/signoff/rfi_band_eco_release.txt``). The
make rule stopped there, and the top's release-bar run was started by hand afterwards (``signoff run
signoff/moraine_eco.toml -D partition_run=build/signoff/rfi_band_eco --release``): ``SIGNOFF FAIL``, 30 checks
pass, goals fail on rerouted nets and levels on the partition's verdict (``runs/signoff/moraine_eco_release.txt``). ``make handoff-eco`` was not run. The kit's extra DRC rules were not run on the top of release 1.1: that run needs the machine to
itself for up to four hours, and the runs of this record shared it. Two new mutants in ``passed_ahead`` of the
flagger survive the main bench.
