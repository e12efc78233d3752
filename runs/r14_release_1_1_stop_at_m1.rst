Release 1.1: every run at M = 1 stops, and the ECO again
========================================================

Run r13 left one hang open in both releases (design review R23): at M = 1 a run cleared while the sample
streams are silent never dropped ``BUSY``. Three more faults at M = 1 stood beside it (R24 to R26). This run
fixed them in the ECO patch, had the fix read for faults, and redid the ECO and its sign-off from a clean
build of release 1.0.

The faults
----------

At M = 1 the strobes come every 128 cycles, so a window without ``smp_first`` reaches its forced boundary in
the cycle of the next strobe. The partition dropped that boundary and started the window again, so on a silent
stream no slot closed, the open slot kept an old number, and the last slot never carried the top's last
number. Spectra of 126 or 127 samples cut each test pass short, and the drain, which counted a slot only at the
end of its pass, then saw dozens of numbers at once (R26). The lines below are the new bench cases on the first
release 1.1 patch (commit a459519's ``eco/rtl.patch``), and for fall first on the fix before R27:

::

    BENCH FAIL: silent stop: BUSY still set 111307 cycles after the write that cleared RUN, bound 27776
    BENCH FAIL: carried stop: BUSY still set 111308 cycles after the write that cleared RUN, bound 27776
    BENCH FAIL: fall first: BUSY still set 111303 cycles after the write that cleared RUN, bound 27776
    BENCH FAIL: short spectra: BUSY fell 34040 cycles after the write that cleared RUN, bound 27776
    BENCH FAIL: long silence: BUSY fell 52833 cycles after the write that cleared RUN, bound 27776
    BENCH FAIL: long silence: band 3 INCOMPLETE_SLOTS (target 7 address 0x10) reads 0x00000000, expected 0x00000037

Each case ran alone there (``+case=NAME``), since the first failure ends a run.

The fix
-------

* ``band_slot``: a forced boundary that meets a strobe or the fall of ``run`` is carried one cycle (the window
  count is loaded with 128). It ends the open slot and begins the new strobe's slot; if ``run`` fell, it begins
  the last slot and the final window starts again. A ``smp_first`` in the cycle in which ``run`` falls on that
  boundary is no boundary (R27, found by reading the fix).
* ``band_drain``: a number counts when its test pass ends and, if not yet counted, when the next pass begins.
  The count is written as one sum beside the test of its sign; written as a step behind that test, the ECO
  layout's worst setup slack was −2.0 ns before repair and −0.67 ns after, and as one sum +0.17 ns before
  repair. A scratch proof (Yosys ``equiv_induct``) showed both forms of the drain equal.
* ``band_flagger``: ``passed_ahead`` looks at most D − 1 rows ahead (R25).
* The specification states the carried boundary, the cut test pass and the stop bound, now M · 128 + 27,648
  cycles derived as a sum of upper estimates (R24, R28), and that the number of a test pass's last entry counts
  when the pass ends (R29).

A reading of the first fix against the requirements and the specification hunted faults at limits, errors
and mode changes, and found R27 and R28. The rows of the design review give each case and what ran.

The bench's ``test=silent_stop`` now holds five cases at M = 1, each followed by an in-range run checked
against the model, and joins the overload entry of both levels' bench lists, since sign-off allows twelve
runs. On the patched RTL (``make check-eco-silent-stop``):

::

    silent stop: BUSY fell 12847 cycles after RUN was cleared, bound 27776
    carried stop: BUSY fell 13676 cycles after RUN was cleared, bound 27776
    fall first: BUSY fell 18100 cycles after RUN was cleared, bound 27776
    short spectra: BUSY fell 18930 cycles after RUN was cleared, bound 27776
    long silence: BUSY fell 18930 cycles after RUN was cleared, bound 27776
    BENCH PASS

The run
-------

The machine had been replaced since r13, and no build folder survived. Commit a459519 was cloned beside the
locked limits, with ``build/`` linked to an empty folder under ``/var/cache``, and ``make signoff THREADS=8``
rebuilt both levels of release 1.0 from synthesis to GDS there and signed them off:

::

    SIGNOFF PASS rfi_band: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS moraine: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN rfi_band_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

The third line is the first patch's partition ECO. The record check compared every figure of each with
``runs/signoff.csv`` and passed, so the new machine repeats r12 and r13. That run was stopped in the top's ECO sign-off, which belonged to the first patch, once the fix was
ready. The clone was updated to commit 899899f, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran
there. Release 1.0's inputs had not changed, so make rebuilt none of its stages and signed it off again with
``--record``. Before the ECO stages began, the clone was updated to 6062888, which adds the bench's case of
R27, so the ECO, its sign-off and ``make checks-eco`` ran at 6062888. The release-bar runs of the ECO
configurations were started by hand beside it, with the command lines of ``make release-checks-eco`` and 4
and 3 threads. Later commits change the patched specification's text (R29), the sign-off excerpt script,
records and documents, and no input of a layout.

Sign-off
--------

::

    SIGNOFF PASS rfi_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS moraine: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF OPEN rfi_band_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN moraine_eco (not signed off): 29 passed; open: levels, goals; not applicable: rebuilt, faults, record

Release 1.0 passes with lock judged, every figure as in r12. Each ECO configuration passes every check but
its goal on rerouted nets, and the top's levels check is open behind the partition's verdict. Frozen passes
at both levels with the 72 swept cells of the partition under ``except``. The bench, gate simulation of the
ECO'd netlists (``test=overload,silent_stop`` among them), coverage (partition 99.2% of lines and 99.3% of
branches), equiv against the resynthesized patched RTL, rtl against the patched RTL, DRC and LVS pass at both
levels. ``make checks-eco`` passed every check: scan shift through all 25 chains, reset from X, BIST with
its 22 fault runs, flat timing in every mode (setup +0.215 ns, hold +0.023 ns), and drop 0.133% with the worst
wire at 30.6% and the worst via at 20.9% of the allowed share. Excerpts are in ``runs/signoff/`` and the ECO
reports in ``runs/eco/``; the routed pictures were drawn again from this run's layouts.

The ECO
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - rfi_band
     - moraine
   * - Registers changed, added, removed
     - 28 (10 of the drain as in the first patch and 18 of ``u_slot``; 14 with a witness, 14 undecided and
       patched), 18, 1
     - 6 (undecided, patched), 12, 0
   * - Cells the change stage copies
     - 552 gates and 18 registers
     - 292 gates and 12 registers
   * - Cells added, removed, resized (sign-off)
     - 632, 73, 0
     - 311, 67, 0
   * - Release cells moved
     - 0
     - 0
   * - Nets rerouted (sign-off, goal)
     - 1,299 (1,140)
     - 625 (602)
   * - Setup slack, sign-off, release 1.0 → 1.1 (ns)
     - +0.233 → +0.242
     - +0.674 → +0.678
   * - Hold slack, sign-off, release 1.0 → 1.1 (ns)
     - +0.074 → +0.077
     - +0.066 → +0.066
   * - Power on the workload (mW)
     - 32.4 → 32.5
     - 154.8 → 155.5

The first patch changed 10 registers and 475 cells; this one changes the window and boundary logic of
``u_slot`` as well (``window_open``, ``window_final``, two bits of ``window_count``, and the pass tags, slot state
and accumulator strobe whose cones read the boundary), so the change stage copies 570 cells. The goals were
set from that figure by the rules of r12 before this run, and the frozen ``except`` list takes the 72 cells that
the change stage sweeps. The layout tool read setup +0.177 ns and hold +0.008 ns after the ECO's repair, and
sign-off +0.242 and +0.077 ns. About 316 release nets beside the new cells moved (the patch's own nets come to
986), so the goal on rerouted nets is missed by 159, as the first patch's was by 12; the three ways of routing
tried in r13 are unchanged, and the row stays in ``signoff/pending``. The top's patch is the one of r12, and
its ECO gave the figures of r13 on the new partition views.

Mutants at the release bars
---------------------------

The fix of R25 removed r13's survivors 17 and 24, and the new draw leaves two others to the main bench,
again 25 of 30 (83.3%, bar 85%):

::

    survivor 14 (all): band_drain.sv:238: u_drain.slot_step[7] stuck at 0 in '!slot_step[7]', in the logic of u_drain.slot_tested
    survivor 25 (all): band_flagger.sv:165: bit 0 of 'distance[r] - 8'(k + 1)' stuck at 0, in the logic of u_drain.u_flagger.passed_ahead

Survivor 25 adds rows at distance D to ``passed_ahead``. A row that far ahead has its flags only once D + 1
tested slots wait, when the slot is late anyway, and 130 scratch runs with the mutant made the same decisions
as the design cycle for cycle. Survivor 14 lets a test pass's first entry count a number that the previous
pass's tail already counted, which happens only at M = 1 where boundaries come exactly 128 cycles apart. The
count then dips by one for a pass. A scratch monitor inside the partition sees it at the short-slot
threshold, but the bench may not reach inside the partition, and at the top's pins 512 patterns of silent and
whole spectra over nine slots gave the same decisions, while a continuous one-band run differed only in the
number of records dropped, by one, and in the time ``BUSY`` took to fall, which the specification leaves open at
that M. The search also found that the specification's count lagged the design's there (design review R29,
fixed in the text). The row stays under its own key in ``signoff/pending``.

Release bars, hand-off and extra DRC rules
------------------------------------------

The two command lines of ``make release-checks-eco`` ran by hand in the clone, beside the ECO's sign-off
(the top's once the partition's sign-off had written its verdict):

::

    SIGNOFF FAIL rfi_band_eco (not signed off): 29 passed; failed: mutants, goals; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL moraine_eco (not signed off): 30 passed; failed: levels, goals; not applicable: rebuilt, faults

At the release bars nothing may stand open, so the goals fail there, and the partition's main bench catches
83.3% of the mutant draw. The top passes its other 30 checks, its mutants among them, and fails only its goal
and levels behind the partition, as in r13. ``make handoff-eco`` collected and read back the views of both
ECO'd levels: 40 checks pass, and the timer on the handed-off netlists, parasitics and constraints reads within
0.05 ns of sign-off in every mode and corner, never above it (``runs/handoff/eco_summary.txt``).

``make drc-extra-moraine-eco`` ran on the ECO'd top's GDS of the development build. Its ECO used the same RTL
patch, its DEF equals the clone's byte for byte, and its GDS differs only in the dates of its library and
structure records. Every deck was clean, in 50 min 20 s at 4 threads beside the sign-off runs, with 2.8 GB at most
(``runs/signoff/moraine_eco_extra_drc_r14.txt``). Sign-off reads the partitions and the kit's SRAMs there as
black boxes, as in r13.

CI (``.ci/run`` in a fresh clone of a291bd2 with an empty HOME) passed 14 of 14 steps in 42 min 43 s, on a
machine that the sign-off and release-bar runs of this record shared for its first half; the landing of r13's
commits had taken 21 min 40 s on its own. Either way it is over the 20-minute aim.

Not run or not checked
----------------------

* The ECO configurations are not signed off: the goals on rerouted nets (both levels) and the partition's
  mutants at the release bars stand in ``signoff/pending`` with their figures and causes.
* The bound of M · 128 + 27,648 cycles rests on a derivation and on over 1,000 scratch runs, not on a proof.
  The scratch benches, monitors and sweeps are not kept in the repository.
* The R27 case ran at the bench's default seeds only; the bench times it from the strobes that it observes.
* A core reset during a run at M = 1 was not run.
* The extra DRC rules ran on the development build's GDS of the same layout, not on the clone's file.
