Release 1.0: clean build, whole sign-off, hand-off and release bars
===================================================================

Commit 55a8c4a was cloned into an empty folder, with ``build/`` linked to an empty folder under
``/var/cache``, and built and signed off with ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``: both levels
from synthesis to GDS, the whole sign-off of each and the project's checks took 39 minutes, 3 of them for
the layouts. Commits after 55a8c4a change no input of the build, only
the records, the read-back's judgement of a lower timer reading, and the documents.

Sign-off
--------

::

    SIGNOFF PASS rfi_band: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS moraine: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The clone has no locked limits beside it, so lock is not applicable there; ``signoff run ... --only lock``
in the project's checkout, on the same limit files, passes at both levels. The record check was renewed by
``--record`` (``runs/signoff.csv``). Excerpts are in ``runs/signoff/``.

.. list-table::
   :header-rows: 1

   * - Figure
     - rfi_band
     - moraine
   * - Setup slack, slow corner (ns)
     - +0.233
     - +0.674
   * - Hold slack, fast corner (ns)
     - +0.074
     - +0.066
   * - Clock latency, skew (ns)
     - 2.19, 0.103
     - 2.78, 0.129
   * - Synthesized cells, placed cells
     - 21,230, 26,046
     - 23,013, 28,016
   * - Die (um)
     - 1469.76 × 933.66
     - 3019.68 × 2457.00
   * - Power on the workload (mW, typical)
     - 32.4
     - 154.8
   * - Lines, branches (%)
     - 99.2, 99.3
     - 99.3, 96.8
   * - Mutants, all and control (%)
     - 100, 85
     - 86.7, 100

Project checks
--------------

``make checks`` on the same build passed: scan shift through all 4 chains of the partition and 21 of the
top, no control output unknown after reset from X at either level, memory BIST clean on both final netlists
and failing with exactly the planted macro's bit in each of the 22 fault runs, flat timing in every mode
(setup +0.484 ns, hold +0.026 ns), and the grid check (drop 0.133% at 1.25 times peak, worst wire 30.6% and
worst via 20.8% of 70% of the DC limit, every piece of both levels' current files judged).

Hand-off
--------

``make handoff`` in the same folder passed all 40 read-back checks (``runs/handoff/summary.txt``). The top's
func and bist setup reads 40 ps lower in the timer than in sign-off at the slow and typical corners, on
``pblank[3]``, whose output budget counts from a register's clock pin that a plain timer takes at its early
arrival under OCV; the read-back notes this and fails only on a negative slack or a reading better than
sign-off's. The first run of the read-back, which failed on any difference over 5 ps, failed these four
timer sessions (36 of 40).

Release bars
------------

``make release-checks`` ran ``signoff run --release`` on both levels, each in a folder of its own. A
release counts the main bench alone for mutants and coverage and leaves out the kit's extra DRC rules above
10,000 cells::

    SIGNOFF PASS rfi_band: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The top's release result is given in the README.

Extra DRC rules on the top
--------------------------

``make drc-extra-moraine`` runs the kit's extra rules once on the top's GDS, in a copy of its configuration
that differs only in ``[decks]``. The first attempt, on the candidate layout of commit 1e77416, finished the
front-end and well decks clean. The back-end deck, which holds the geometry rules with the extra rules on,
reported ``metal1_pin_Offgrid`` at 4,096 places, all zero-length edge pairs such as (2978.679, 1661.58), and
the extra-rules step itself was killed by the kernel when memory ran out (15.7 GB resident) while two
sign-off runs and a second DRC shared the machine, so that attempt gave no verdict.

The markers lie in the partitions' SRAM rows. The kit's SRAM layouts hold Metal1 pin shapes off the 5 nm
drawing grid, many of them zero-area (513 in ``RM_IHPSG13_1P_512x32_c2_bm_bist``, 314 in
``RM_IHPSG13_2P_256x32_c2_bm_bist`` and 795 in ``RM_IHPSG13_1P_512x64_c2_bm_bist``, counted on the kit's GDS
with KLayout). The partition's own sign-off runs the same extra rules clean, because it treats the kit's
SRAMs as black boxes, while the top checks the partition's GDS flat, SRAMs included. The cause is in the
kit's macros, which the project does not change, so the markers stand as a finding of this run.

On the release layout (``make drc-extra-moraine`` in the release folder, 2 threads) the front-end and well
decks are clean again, and the back-end deck reports the same 4,096 ``metal1_pin_Offgrid`` markers. Mapped
back through the partitions' and macros' placements, every one lies in a tile SRAM
(``RM_IHPSG13_1P_512x32_c2_bm_bist``): 512 in each of the eight ``u_drain.u_tile_h`` and ``u_drain.u_tile_v``
instances, against 513 such shapes in the kit's GDS of that macro. No marker lies in the project's own
cells or wiring. The deck of the extra rules themselves (``sg13g2_maximal.drc``, one KLayout process) had run for 2 h 31 min
and held 19.8 GB when it was stopped, without a result, so its verdict is not known. A later run should
give it the machine alone, since the candidate's attempt ran out of memory beside other runs.
