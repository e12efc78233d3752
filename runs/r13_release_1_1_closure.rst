Release 1.1: closing the ECO's misses, and the top's extra DRC rules
====================================================================

Run r12 left three misses on release 1.1: the goals on rerouted nets at both levels, flat timing on the new
``leave_slot`` to ``leave_blocked`` path, and the main bench's share of the mutant draw at the release bars.
This run reworked the ECO's route and repair, reran the ECO stages and their sign-off, and ran the kit's extra
DRC rules on the top of both releases.

Run r13 used the clone of run r12 (beside the locked limits, so lock is judged), updated to commit c795c12
for the ECO stages and to 53e4a48 for the pending rows. Release 1.0's inputs did not change, so make rebuilt
none of its stages, and its r12 sign-off (``SIGNOFF PASS`` at both levels) stands. ``make eco`` and
``make signoff-eco THREADS=8 SIGNOFF_FLAGS=--record`` ran there, the latter with ``make checks-eco``.

Extra DRC rules on the top
--------------------------

The first step of this run, with no other run on the machine, was the kit's extra rules on the release 1.1
top of run r12 (commands of ``make drc-extra-moraine-eco``, 15 threads). Sign-off splits them into six
decks beside the front-end, back-end and well decks, and every deck came back clean:

.. list-table::
   :header-rows: 1

   * - Deck
     - Markers
     - Time (s)
     - Largest process (GB)
   * - front-end
     - 0
     - 166
     - 1.6
   * - back-end
     - 0
     - 185
     - 1.5
   * - wells
     - 0
     - 183
     - 1.1
   * - extra rules, parts 0 to 5
     - 0 in each
     - 1,159, 223, 351, 345, 760, 286
     - 1.8 at most

The whole check took 26 min 47 s, and no process held more than 2.8 GB (``runs/signoff/moraine_eco_extra_drc.txt``).
``make drc-extra-moraine`` on release 1.0's top, at 4 threads while the ECO experiments below ran, was clean
in every deck as well, in 24 min 40 s (``runs/signoff/moraine_extra_drc.txt``). Both verdicts had been open
since run r10. Sign-off reads each partition as a black box whose own run passed (its extra rules included)
and the kit's SRAMs as black boxes at both levels, so the 4,096 Metal1 pin shapes off grid inside the kit's
512x32 SRAM that run r10 found by a flat check are not seen here; that finding on the kit's macro stands.

The top's GDS changed with this run's ECO, so the same check ran again on it after sign-off, at 11 threads
with simulation runs of 4 threads beside it: every deck clean again, 22 min 59 s, 2.8 GB at most
(``runs/signoff/moraine_eco_extra_drc_r13.txt``).

Rerouted nets
-------------

In run r12 the router moved release wires near the new cells to make way, and promoted late nets to faster
layers, so every such net counted as rerouted. Three ways to keep release wires were tried on the partition,
each a full ECO stage in a scratch folder on r12's inputs:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets rerouted (partition)
     - Nets rerouted (top)
   * - r12: free route, late nets moved to faster layers
     - 1,153
     - 660
   * - Untouched release nets held (``set_dont_touch``), no layer promotion (committed)
     - 962 (r13 sign-off)
     - 625 (r13 sign-off)
   * - As above, and every wire away from the touched pins fixed (bins of 2, 5 and 20 um)
     - 1,020 to 1,041
     - 622
   * - Every release wire fixed
     - stopped: 85 pins of new cells had no access
     -

Held nets cut the count by 191 and 35. What remains is the patch's own nets (504 added, 209 rewired and 22
removed in the partition; 311, 139 and 67 at the top) and about 230 and 110 release nets beside the new cells,
which the router must move to reach pins placed under existing wiring: 216 of the partition's 232 moved nets
cross a new cell. Fixing wires further away gained nothing. Both goals stay in ``signoff/pending`` with these
figures.

Flat timing
-----------

The path ``u_drain.leave_slot[0]`` to ``u_drain.u_flagger.leave_blocked`` runs through 18 ECO gates, and the
new register had been hung on the nearest leaf buffer with room, whose clock came 0.19 ns before that of
``leave_ready``, its neighbour in the same stage. The layout tool read that path 0.30 ns better than flat timing
did in r12 (+0.17 against −0.130 ns), and the repair stopped at its margin of 0.05 ns. The ECO script now
moves a new register whose setup slack is under 0.4 ns to the clock net of a like register within 150 um
whose clock comes later, if the paths from it keep their slack and its hold keeps 0.15 ns. The repair's setup
margin is 0.35 ns, to cover the gap to flat timing:

::

    eco: u_drain.u_flagger.leave_blocked$_DFF_PP0_ moves to clknet_leaf_194_port_net4132, clock 0.174 ns later, setup slack -0.660 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r13
   * - leave_blocked setup, layout tool (ns)
     - +0.17
     - +0.41
   * - Flat timing setup, func and bist (ns)
     - −0.130
     - +0.132 (same path)
   * - Flat timing hold, every mode (ns)
     - +0.024
     - +0.021
   * - Partition sign-off setup / hold (ns)
     - +0.132 / +0.109
     - +0.247 / +0.079
   * - Top sign-off setup / hold (ns)
     - +0.582 / +0.066
     - +0.676 / +0.066

The flat_timing row left ``signoff/pending``. A setup margin of 0.3 ns with logic rewriting allowed, on the
free route of r12 (scratch run), gave +1.05 ns on that path in the layout tool, but added 685 cells and
rerouted about 1,300 nets, so it was not taken.

Sign-off
--------

::

    SIGNOFF OPEN rfi_band_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN moraine_eco (not signed off): 29 passed; open: levels, goals; not applicable: rebuilt, faults, record

The first sign-off of the partition in this run read ``SIGNOFF FAIL``: the release-bar mutant row of r12 was
keyed to the whole run, whose mutants check passes, and sign-off fails a pending row under which nothing
fails. The row now has a key of the project's own, and the second run is the one above. Frozen passes at
both levels, with the moved clock sink of ``leave_blocked`` inside its ``except`` entry. The ECO added 505
cells and removed 23 in the partition (r12: 594 and 23), and 311 and 67 at the top (327 and 67); power is
32.5 and 155.4 mW. ``make checks-eco`` passes: scan shift through all 25 chains, reset from X, BIST with the
22 fault runs, flat timing in every mode, and drop 0.133% with worst wire 30.6% and worst via 20.9% of the
allowed share. Excerpts are in ``runs/signoff/`` and the ECO reports in ``runs/eco/``; the routed pictures
were drawn again.

Mutants at the release bars
---------------------------

Survivors 17 and 24 of the partition's draw lie in the compare ``(distance[r] - 8'(k + 1)) < 8'd127`` behind
``passed_ahead``. Worked through by hand, either differs from the design only where a valid flag-map row with
its flags in stands 128 to 130 slots from the leaving slot (the case distance = k of mutant 17 is masked by
``arrived_ahead``). The main bench does not reach that, and the row stays under its own key in
``signoff/pending``.

Release bars and hand-off
-------------------------

After the bench patch gained ``test=silent_stop`` (commit 6ada1e9, outside the run lists, so no run of
sign-off changed), ``make eco`` redid only the patched sources and design descriptions, and ``make
release-checks-eco`` and ``make handoff-eco`` ran in the same clone:

::

    SIGNOFF FAIL rfi_band_eco (not signed off): 29 passed; failed: mutants, goals; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL moraine_eco (not signed off): 30 passed; failed: levels, goals; not applicable: rebuilt, faults

The partition's main bench alone catches 25 of 30 mutants (83.3%, bar 85%), as in r12; at the release bars
nothing may stand open, so the goal fails there too. The make rule stopped after the partition, and the top's
release-bar run was started by hand with the same command line as the rule's: 30 checks pass, and it fails only
its goal and levels behind the partition. ``make handoff-eco`` collected
and read back the views of both ECO'd levels: the timer on the handed-off netlists, parasitics and constraints
reads within 0.05 ns of sign-off in every mode and corner, never above it
(``runs/handoff/eco_summary.txt``).

CI (``.ci/run`` in a fresh clone of 6ada1e9 with an empty HOME) passed 14 of 14 steps in 25 min 10 s, over
the 20-minute aim.

A hang found afterwards
-----------------------

The search for a bench run that reaches those mutants found a hang that both releases share (design review
R23). At M = 1 the strobes come every 128 cycles, so a band's boundary window restarts before it can close on
a silent stream, and the open slot keeps its old number. A run cleared while the streams are silent then never
delivers the top's last slot number, and ``BUSY`` stays set. The bench patch now has ``test=silent_stop``
(outside the run lists), and ``make check-eco-silent-stop`` runs it on the patched RTL; on release 1.0's RTL
it fails the same way:

::

    silent stop: RUN cleared at slot 12
    BENCH FAIL: overload: BUSY still set 108201 cycles after the write that cleared RUN, bound 26752
    silent stop: FAIL, BUSY did not fall within its bound (design review R23)

The same search saw ``BUSY`` take 77,362 cycles, over the stated bound, where slot numbers were skipped at
M = 1 (R24), and, by reading, that a row 128 or more numbers behind counts as ahead (R25). None of the three is
fixed. From M = 2 on, a slot lasts at least 256 cycles, so the window closes before the next strobe and R23
does not arise.

A fix of R23 was tried in a scratch copy of the patch: a boundary that a new strobe forces is carried into the
window that starts with it, so slots close in number order on a silent stream. ``test=silent_stop`` then
passed (``BUSY`` fell 12,754 cycles after the write), both benches passed, and ten in-range tests gave the east
stream and ``BUSY`` cycle of release 1.0. It changes 38 registers of ``u_slot``, far more than this ECO's goals
were set for, so it is not part of release 1.1; design review R23 records it. The same scratch runs found R26:
at M = 1, spectra of 126 or 127 cycles take ``BUSY`` up to 37,206 cycles, over the bound, in release 1.1 as
well.
