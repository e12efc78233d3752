Surviving mutants and the main bench
====================================

The mutant bars passed in run r05 (partition 28 of 30 and 16 of 20, top 26 of 30 and 20 of 20), but each
survivor needs a better test, and a release run counts the main bench alone for mutants and coverage. The
runs below are sign-off's bench, coverage and mutants checks in folders of their own (``mut-rfi_band``,
``mut-moraine``) on the final run list; the draw of mutants did not change.

Run list
--------

Sign-off takes at most twelve runs from ``bench.plusargs``. To make room, the ring and BIST reset sweeps are
one run, ``test=resets``. The new ``test=late`` runs BIST with a fault in band 0's S1 macro and then an
8-slot run with M = 4. At that M the long integration cannot keep up, so slots miss their deadline (1, 2, 2
and 2 late slots in bands 0 to 3 in the run seen). Sums are undefined under that overload, so the run checks
record counts only: each band's part of each record equals the model's counts or is wholly flagged,
``LATE_SLOTS`` equals the number of flagged parts, and it clears at the next RUN. Both records runs carry a
stuck cell in band 0's V and H tile macros at address 301, which D = 4 never uses, so the BIST runs of the
list find a fault in each kind of macro (S1, S2, V, H) while the records are still compared. Every BIST run
reads the status 31,000 cycles after the start (DONE low) and at 31,700 (DONE high); the bounds come from the
RTL and were not measured cycle by cycle.

Note that M = 4 lies below the specified range of 16 to 1,024, and the register accepts it. A 16-slot run at
M = 4 did not clear BUSY; reading the RTL, a second deadline during a late slot is counted while that slot
leaves with its flags unforced, and a slot whose flag-map row was reused can never leave. The specification
defines no behaviour outside the range, so the frozen RTL is not changed; it stands in the design review's
open items and the README.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Now
   * - rfi_band 3
     - BIST fail bits not cleared by a start
     - Caught by the partition bench only. The top copies the band fail bits when all bands are done, and
       every bit has been rewritten by then.
   * - rfi_band 9
     - ``bist_start_port`` never reset
     - Caught by the partition bench, which holds ``bist_start`` high through reset. At the top the start
       comes through a synchronizer reset by the same ``rst_n`` and is low whenever the partition is in reset.
   * - rfi_band 14, 23, 90, 96, 108
     - Late-slot logic
     - Caught by the main bench's ``test=late``
   * - rfi_band 101
     - BIST skips the V macro
     - Caught by the main bench's BIST length check
   * - rfi_band 16
     - Row 4 of the flag map always valid
     - Caught by the partition bench, which sends flags for a slot before its report. At the top fused flags
       reach a band only after its own report, so row 4 can only mirror that row.
   * - rfi_band 103, moraine 0
     - Final flags recaptured every cycle
     - Caught by the partition bench's WIDEN write during a drain. At the top the inputs are constant while a
       slot is read, because settings are refused while BUSY.
   * - rfi_band 91
     - Tile H enable
     - Caught by the partition bench only. The wrong word needs three back-to-back reads during a test pass,
       and at the top a drain starts 70 to 330 cycles after the band's test pass ends.
   * - rfi_band 97
     - Tile V used in test mode
     - Survives. In test mode the top's macros are held off too, so the east stream repeats the held word,
       and after test mode every tile entry is written before it is read.
   * - rfi_band 98
     - ``sample_count`` never reset
     - Survives. It differs only before the first ``smp_first`` after reset; a slot opened then is forced,
       incomplete and flagged whole, and its writes go to a bank that the next slot rewrites.
   * - rfi_band 105
     - Samples accumulated outside slots
     - Survives. Writes before the first boundary land in a bank that the next slot rewrites, and after the
       last boundary the test pass reads each entry before a later sample can touch it. This rests on the
       RTL's structure and on every stop in the bench, and is not proved.
   * - moraine 9
     - Bit 1 of ``entry_product`` stuck at 1 in ``v_scaled > entry_product``
     - Equivalent: ``v_scaled`` is ``{4'd0, v_power, 4'd0}``, so the comparison equals
       ``v_power > entry_product[33:4]`` and bit 1 never decides. Sign-off's proof did not finish in its minute.
   * - moraine 13
     - Band 2's fail bit 2 set on idle cycles
     - No output changes. The top copies band fail bits in the first cycle in which all four bands are done,
       when the bit still holds the V result.
   * - moraine 27
     - Tile V address bit 0 inverted
     - No output changes. Writes and reads are reordered alike and every entry read was written in the same
       run; BIST uses its own address pins.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - Before (r05)
     - After
   * - rfi_band
     - Mutants, all, main bench alone
     - 83.3%
     - 90.0%
   * - rfi_band
     - Mutants, control, main bench alone
     - 55.0%
     - 75.0%
   * - rfi_band
     - Mutants with the partition bench
     - 28 of 30, 16 of 20
     - 30 of 30, 17 of 20
   * - rfi_band
     - Lines, branches, main bench alone
     - 99.0%, 98.6%
     - 99.2%, 99.3%
   * - moraine
     - Mutants, all and control
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - moraine
     - Lines, branches
     - 99.15%, 96.47%
     - 99.27%, 96.76%

Not run here: the new runs on the gate netlists (the release run's gatesim does that), and a release
run, which cannot be limited to these checks.
