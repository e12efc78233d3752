Moraine-RFI design review
=========================

The plan was reviewed before design work by passes that had only the requirements and the plan. They worked
concrete cases through it and recomputed its budgets. A second reading of the plan added further cases. The
table keeps each fault that held, with its fix and the bench run or flow run that covers it. Bench runs are
named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At every start the first touch of a long-integration entry sends stale contents (power-up, BIST) east as
       a finished record, and at a stop the last long integration is never sent.
     - wrong behaviour
     - The first value of a long integration writes without reading, and the last reads, adds and hands the
       total over without writing back.
     - ``test=records``: first and last records after reset, after BIST and after a stop, L = 1 and L = 3
   * - R2
     - After a stop, tested slots stay in the tile buffer and a disabled band never writes its words, so no
       record completes and the east stream stalls.
     - wrong behaviour
     - Partitions drain every tested slot in order at a stop. Words of a disabled band read as zero.
     - ``test=stop``: stop in mid long integration, band enable 0111
   * - R3
     - A reset of one domain alone breaks the ring crossing: a held write is replayed on a reset core, a ring
       reset invents an access, and a core reset restarts BIST.
     - blocks a requirement
     - Four-phase request and acknowledge levels, held fields without reset, error answer while the core is in
       reset, BIST start withdrawn on a core reset, minimum reset length of 200 ns.
     - ``test=resets``
   * - R4
     - BIST started while running breaks the macros' rule of no access around a BIST enable change and
       overwrites live sums.
     - wrong behaviour
     - BIST accepted only while not busy. Enables held low around each BIST enable change, checked by an
       assertion in every SRAM wrapper.
     - ``test=bist`` and the wrappers' assertions; BIST passes on the final netlist in gatesim
   * - R5
     - A setting written while running mis-tests a slot, and bands change M at different boundaries.
     - wrong behaviour
     - Settings are refused with REFUSED while busy.
     - ``test=config``
   * - R6
     - A band that starts late lags the others for good and, with 3-bit slot tags, takes another slot's flags.
     - wrong behaviour
     - Slot strobe from the top, 8-bit slot numbers on every interface, fused flags only after the band's own
       report, incomplete slots flagged whole.
     - ``test=bands``: one band silent mid-run, one started 3,000 cycles late
   * - R7
     - The top's grid cannot reach the 512x64 macros, whose supply pins are vertical Metal4.
     - blocks sign-off
     - Metal5 macro grid over both top SRAMs, Metal5 straps and Metal1 rails in the spine.
     - top sign-off, macros and grid checks (runs r04 and the top's whole sign-off)
   * - R8
     - With taps only at the north and south edges, stock partition TopMetal1 straps give about 10 mV of drop
       at mid-die.
     - costly to fix later
     - Partition TopMetal1 at least 20% of the width per rail, drop shared as 1.2% top and 0.4% partition.
     - floorplan check in CI (seen to fail on a partition with less cover); the top's ir check from the five taps per rail
   * - R9
     - The locked cell count was read as the planned 17,000 with a 1.5 margin.
     - none
     - No change. The locked figure is twice the plan.
     - first synthesis cell count
   * - R10
     - A band whose samples stop never sees the ``smp_first`` that ends its slot, so that slot is never tested
       or drained, and the top must wait on a time-out for it.
     - wrong behaviour
     - The partition forces a slot boundary one spectrum after the strobe, so every enabled band reports every
       slot. The fusion needs no time-out.
     - ``test=bands``
   * - R11
     - The 8-bit slot number wraps. With L = 10, slot 256 is taken as a first slot (256 mod 10 is not 0), and
       with D = 5 slots 255 and 256 share a tile position.
     - wrong behaviour
     - Counters modulo L at the top and modulo D in the partition, cleared when the run starts.
     - ``test=wrap``: 264 slots with L = 10, all 26 records match
   * - R12
     - While tested slots still drain after a stop, a new L or a new run is accepted because ``RUN`` is low, and
       alters the data that is still leaving.
     - wrong behaviour
     - ``BUSY`` from the start of a run until the last slot is taken; settings and ``RUN`` refused while it is set.
     - ``test=config``
   * - R13
     - A reset of one domain clears the other domain's handshake flops asynchronously, in the middle of a
       register write.
     - blocks a requirement
     - Four-phase levels: a reset only lowers its own level, held fields are not reset, and the running domain
       sees the change through its synchronizer.
     - ``test=resets``
   * - R14
     - At a stop with M = 1,024 and L = 1, tested slots drain back to back and make records faster than the east
       stream takes them, so complete records are dropped.
     - wrong behaviour
     - While stopping, ``rei_ready`` is held low at a record's first handover until a result half is empty.
     - ``test=backpressure``
   * - R15
     - ``RUN`` set while BIST runs is accepted, and the first spectrum's writes are lost to BIST mode.
     - wrong behaviour
     - ``RUN`` is refused while BIST is active.
     - ``test=bist``
   * - R16
     - If ``RUN`` falls just after a strobe, a band whose ``smp_first`` is early ends the slot and tests it,
       while a later band stops inside it, so the bands stop on different slots.
     - wrong behaviour
     - The partitions' ``run`` falls at the instant of the next strobe, so every band ends the same slot.
     - ``test=stop``
   * - R17
     - An M below the specified 16 is accepted by ``TOP_INTEGRATION``. At M = 4 the long integration falls
       behind, and a 16-slot run did not clear ``BUSY``: a second deadline during a late slot is counted while
       that slot leaves unforced, and a slot whose flag-map row was reused never leaves.
     - hang
     - Closed in release 1.1. The drain counts the tested slots that wait instead of matching one deadline, so
       every slot that D tested slots wait behind is late, forced and counted once when it starts to leave.
       ``LATE_SLOTS`` counts the forced slots exactly.
     - ``test=overload`` (fails on the release RTL: ``BUSY`` still set 108,662 cycles after the clear);
       the partition bench's ``test=late``
   * - R18
     - A slot whose needed fused flags never come (the top skipped its slot under overload) waits for ever
       once no later test pass ends, which happens after the last slot.
     - hang
     - A slot is also late once the flags of a later slot have arrived while one that it needs has none.
     - the partition bench's ``test=late``
   * - R19
     - Under a lasting overload (M below 8, four bands) the backlog grows by up to seven eighths of a slot a
       slot, so the time for ``BUSY`` to fall grows with the run and a backlog counter must wrap.
     - hang
     - A late slot that starts while 16 or more tested slots wait sends only its first and last values, so the
       backlog stays under 16 + ⌈1,024 / (M · 128)⌉ and ``BUSY`` falls within M · 128 + 26,624 cycles.
     - ``test=overload`` (stress run at M = 2); the partition bench's ``test=late`` (short slots)
   * - R20
     - With short slots decided in each band on its own, bands drift four or more records apart. At M = 2,
       L = 1, four bands, Wt = 2 and ``RUN`` cleared in slot 60, the two-bit record tags alias, two records
       wait for bands that have already sent those slots, both result halves stay taken and ``BUSY`` never
       falls (also at M = 1 with bands 0 and 2). No committed run repeats this case.
     - hang
     - The top holds a band whose next value would open a record while it has completed three records more
       than another enabled band.
     - ``test=overload``, whose stress run at M = 2 (four bands, L = 1, Wt = 0) must drop ``BUSY`` within the
       bound, in the bench and gate simulation of run r14; it does not check that a band is held. A scratch
       sweep of 2,304 overload cases in a register-port harness (M 1 to 8, one to four bands, L 1 to 3, Wt 0
       and 2, four stop points) gave no hang, and no committed run repeats it.
   * - R21
     - At M = 1 a stream pause restarts a slot window before it closes, so a slot number passes without a test
       pass. The drain numbers its slots on its own, starts a slot that was never tested, its count wraps and
       the band never sends the top's last slot.
     - hang
     - The backlog counts the step of the tested slot numbers, so the skipped number leaves late, and no slot
       starts while none waits.
     - ``test=silent_stop``, whose silent streams at M = 1 leave numbers that begin no slot. Every number must
       give a record, sent or dropped, and ``BUSY`` must fall within the bound (run r14, bench and gate
       simulation). A scratch sweep of 432 cases of the register-port harness with 200-cycle pauses at M = 1
       gave no hang, and no committed run repeats it.
   * - R22
     - The first text of the late-slot section gave ``BUSY``'s bound for any M, which M = 0 (slots of 2,048
       spectra) breaks, derived the backlog as 17 slots where 24 wait at M = 1, and said that a record of late
       slots has zero counts, which short slots do not give.
     - text
     - The section states M from 1 to 2,047, derives the bound from 16 + ⌈1,024 / (M · 128)⌉ waiting slots and
       limits the zero counts to slots that left whole.
     - review of the text
   * - R23
     - At M = 1 the strobes come every 128 cycles, so a window without ``smp_first`` forces its boundary in the
       cycle of the next strobe, which suppressed it and started the window again. On a silent stream no slot
       closed and the open slot kept its old number, so the bands' last slot never carried the top's last slot
       number and ``BUSY`` stayed set (``test=silent_stop`` in run r13, still set 108,201 cycles after ``RUN``
       was cleared, against the bound of 26,752). Release 1.0 does the same (run r13).
     - hang, outside the range
     - Closed in release 1.1. A forced boundary that meets a window start is carried to the next cycle, where
       it ends the open slot, begins the new strobe's slot and closes that strobe's window. On a silent stream
       every second number begins no slot and leaves late. If ``run`` fell in that cycle, the carried boundary
       begins the last slot and the final window starts again, so the last slot ends within 129 cycles.
     - ``test=silent_stop`` cases silent_stop and carried_stop, in both bench lists. In run r14 they left
       ``BUSY`` set 111,307 and 111,308 cycles after the write on the first release 1.1 patch, and on the
       patched RTL it fell after 12,847 and 13,676 cycles, against 27,776 (bench and gate simulation).
   * - R24
     - Where slot numbers are skipped at M = 1 (streams silent for many strobes), more than 24 slots waited at
       a stop in a scratch run, and ``BUSY`` fell 77,362 cycles after ``RUN`` was cleared, over the bound of
       M · 128 + 26,624 that the section on late slots stated. No committed run repeats it. The long skip came
       from R23, where one slot stays open for the whole silence.
     - text
     - Closed in release 1.1. The fix of R23 removes the long skip. By the derivation, up to 25 slots can still
       wait at M = 1 when a silent stream resumes, one more than the text allowed, so the section now derives
       at most 17 + ⌈1,024 / (M · 128)⌉ waiting slots and states the bound M · 128 + 27,648.
     - ``test=silent_stop`` case long_silence (110 strobes silent). In run r14 ``BUSY`` fell 52,833 cycles after
       the write on the first release 1.1 patch and 18,930 on the patched RTL, against 27,776. The bench does
       not count waiting slots (see R28).
   * - R25
     - The compare behind ``passed_ahead`` takes a valid, arrived flag-map row whose slot lies 128 or more
       numbers behind the leaving slot as a later slot, so after a skip of about 126 numbers a stale row can
       make a slot late that the section on late slots lets wait. Mutants 17 and 24 of the first release 1.1
       draw change only this case, worked through by hand in run r13.
     - wrong behaviour outside the range
     - Closed in release 1.1. A row counts as a later slot only up to D − 1 numbers after the leaving slot. A
       row further on means that D tested slots wait already, so the slot is late without the compare.
     - Reading. A scratch monitor over the bench list and 520 scratch stops saw the old and new compares never
       differ while fewer than D slots waited, and no committed run repeats it. No bench run reaches a stale
       row. Survivors 17 and 24 are gone from the mutant draw of run r14.
   * - R26
     - At M = 1 a stream whose ``smp_first`` comes every 126 or 127 cycles starts a band's next test pass
       before the previous one ends. That pass never reports its end, and the drain counted a slot only there,
       so the tested numbers jumped by dozens. In scratch runs ``BUSY`` fell up to 37,206 cycles after ``RUN``
       was cleared, over the bound of 26,752, and no committed run repeats them.
     - wrong behaviour outside the range
     - Closed in release 1.1. The drain counts every earlier number when a test pass begins, and the pass's
       own slot when it ends, so a slot whose pass was cut counts as the next one begins.
     - ``test=silent_stop`` case short_spectra (spectra of 127 and 126 samples). In run r14 ``BUSY`` fell
       34,040 cycles after the write on the first release 1.1 patch and 18,930 on the patched RTL, against
       27,776.
   * - R27
     - At M = 1, a ``smp_first`` that reaches a partition in the cycle in which its ``run`` falls, while the
       last strobe's window is at its forced boundary, was taken as the final boundary. The run then ended on
       the slot before the last, the last number had no test pass and was never counted, and ``BUSY`` stayed
       set. A scratch run with one 128-sample spectrum every 256 cycles left it set 111,307 cycles after the
       write. Both releases do the same, which no committed run shows.
     - hang, outside the range
     - Closed in release 1.1. A ``smp_first`` in that cycle is no boundary, its sample belongs to the ending
       slot, and the carried boundary of R23 begins the last slot.
     - ``test=silent_stop`` case fall_first, at the bench's default seeds only. In run r14 ``BUSY`` was still
       set 111,303 cycles after the write on the fix before R27, and fell after 18,100 cycles on the patched
       RTL, against 27,776.
   * - R28
     - The derivation of the bound counted the fall of ``run`` from the write without its two register stages,
       counted a number within three strobes of its own where a silent stream at M = 1 adds the tester's
       latency, and took every waiting slot to leave within 1,024 cycles, which a band that the top holds
       does not. The bench still used the old figure.
     - text
     - The section gives the bound once, as a sum of upper estimates (M · 128 + 27,551 against the stated
       M · 128 + 27,648), and the bench uses the specification's figure.
     - Reading. ``test=overload`` and ``test=silent_stop`` hold every stop to M · 128 + 27,648 (run r14). In
       scratch runs with random streams at M = 1, 25 waiting slots were reached and not passed in 75 of 240
       runs, and no committed run repeats them.
   * - R29
     - At M = 1, where boundaries come exactly 128 cycles apart, the last entries of a test pass carry the next
       slot's number, as in release 1.0, and the drain counts that number when the pass ends. The section on
       late slots said that a slot counts when its own test pass ends, so the count that it defined ran one
       behind the design's for about a pass, and a check that follows the text fails the design at the
       short-slot threshold.
     - text, outside the range
     - The section states that the number of the last entry counts when the pass ends.
     - a scratch monitor inside the partition on a continuous one-band run at M = 1; the bench sees only the
       top's pins, where the effect is the timing of records and ``DROPPED_RECORDS``, which the
       specification leaves open

R18 and R19 came up while the patch of release 1.1 was written. The patch was then read against the
requirements and the specification by a pass that hunted faults at limits, errors and mode changes, and R20 to
R22 are its findings on that first version, each fixed in the patch as released. Cases worked through that
held: in-range behaviour unchanged (39 in-range runs of the harness give the same east stream, ``rei_`` words
and ``BUSY`` cycle with the release and patched RTL); BIST requested during an overload is refused while
``BUSY``; a core reset clears the backlog, the drain and the top; a ring reset does not touch the core;
``LATE_SLOTS`` equals the forced starts in every harness run; M = 8 and 15 make no slot late. Examined by
reasoning only: ``RUN`` cleared exactly during a short slot, ``INCOMPLETE_SLOTS`` together with late slots,
and Wf. R23 to R26 were found after release 1.1's first ECO, while a bench run was sought that reaches the two
surviving mutants of ``passed_ahead``. Their fix was read in the same way, and R27 and R28 are that reading's
findings, fixed before the ECO was run again. R29 came up while a bench check was sought for a surviving
mutant of the new count. Cases run in scratch simulations of that reading that held: 104 in-range scenarios at
M = 16, 17, 31 and 1,024 (silent streams, irregular spectra, valid gaps, one and three bands, L of 3 and 255,
a run across the 8-bit wrap, two runs back to back) give the same ``rpt_``, ``fus_``, ``rei_`` and east-stream
transfers, ``BUSY`` edges and counters as release 1.0; ``RUN`` cleared in each write cycle around a slot end
at M = 1; a ring reset during an M = 1 run; BIST requested during the drain is refused and ``BUSY`` still
falls; M = 0 and M = 1,025; 390 random-stream runs at M = 1 to 3 (at most 19,943 cycles against 27,776);
``LATE_SLOTS`` and ``INCOMPLETE_SLOTS`` saturating at 65,535 in a run of 66,001 slots at M = 1. The harness,
the scratch monitors and the scratch runs in this section are not kept in the repository. Where a committed
bench run covers a case, the table names it. Not run: a core reset during a run, and the cases of R27 at other
seeds of the bench's ring timing.

Plan of release 2.0
-------------------

Release 2.0 takes the stop fixes of release 1.1 into the RTL and rebuilds both levels with spare cells. Its
plan was read for faults against the sign-off checks, the limits, mode changes and budgets, with the
repository as it stood at release 1.1. The table keeps each finding with the fix in the plan and the run or
check that must show it. Run r15 is the build run of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The partition's floorplan derives its core from the cell area at 52% starting utilization. The cells
       that the stop fixes add give the core one more row, which takes the die past the area limit of
       1,372,300 um² (release 1.0 leaves 44 um², run r10). The top's die grows with it past 7,420,000 um², and every
       pin is placed again.
     - blocks sign-off
     - Both floorplans take release 1.0's die, core and pin positions as fixed inputs. The starting
       utilization is reported with spare cells and without them.
     - the die-area goals of run r15's sign-off; r15's record compares the LEF outline, the pins and the
       top's ports with release 1.0
   * - S2
     - A spare scan flop whose clock or scan enable is tied cannot be stitched, fails the floorplan check that
       puts every scan flop on a chain, and is a register without a clock for timing.
     - blocks the build
     - Spare flops hang on the core clock's tree with their scan enable on ``scan_en`` and are stitched into
       the chains. Only their data and reset inputs are tied.
     - scan stitching, ``make check-floorplan``, scan shift on the final netlists (``make check-scan``) and
       sign-off's constrained check, in run r15
   * - S3
     - ``make signoff``, ``make release-checks`` and CI still run the ECO steps of release 1.1. Once the patch
       and the ECO configurations leave main those steps fail, or their frozen ``except`` lists match nothing
       in release 2.0.
     - blocks sign-off
     - The patch, both ECO configurations, their steps in ``make signoff``, ``make release-checks`` and CI, and
       the three rows of release 1.1 in ``signoff/pending`` leave main in the same commit.
     - a clean ``make signoff`` and ``make release-checks`` in run r15, and CI
   * - S4
     - Both bench lists already hold twelve runs, the most that sign-off accepts, and take longer than the
       40 s that sign-off suggests. A thirteenth run fails the design check, and longer runs slow the mutants,
       gate simulation and CI.
     - blocks sign-off
     - New cases join existing runs, and the longest runs give back time until the whole list is under 40 s.
       CI time is measured before a change lands.
     - sign-off's design and bench checks in run r15; the CI time in the README
   * - S5
     - A run with ``--record`` does not judge the record check, so a clean run with ``--record`` cannot show
       that its figures repeat.
     - claim without a run
     - The record is made and committed from the development build. The clean run, without ``--record``,
       judges lock and record.
     - the record check of run r15
   * - S6
     - The partition's release bar would rest on a single mutant. Run r14's main bench caught 25 of 30, so
       answering survivor 14 alone gives 26 of 30 against 85%, and a redrawn mutant or a time-out leaves the
       bar open again.
     - blocks the release
     - Survivor 25 and the survivors of release 1.0 get a bench check where a run can reach them, and the
       mutants run at the release bars before the full build.
     - ``make release-checks`` in run r15 (86.7% at both levels). Sign-off refuses ``--release`` with
       ``--only``, so the earlier mutant runs of the changed bench, made after the build and not before it, read
       the main bench's figure from runs without ``--release``
   * - S7
     - Spare cells can fail the structure check (constant outputs), equivalence or the RTL check (registers
       without a match) or coverage, and a full build finds that only at its end.
     - costly to fix later
     - A placed trial with spare cells goes through equivalence and ``--only equiv,rtl,structure,coverage``
       first. Each allowance that these checks need is given with its reason, and none is wider than the
       spare cells.
     - the trial's sign-off excerpt in run r15's record
   * - S8
     - Spare cells of a few percent of a level cannot hold a change of release 1.1's size (552 gates and 18
       registers in the partition's ECO of run r14), so spares sized from release 1.1 would promise more
       than they give.
     - misleading
     - The spares are sized for a small fix of a few tens of gates and a few registers. The specification
       states that a larger change needs new base layers.
     - the specification's floorplan section

Plan of release 2.1
-------------------

Release 2.1 lowers the workload power by clock gating, with the testbench locked as it stands in release
2.0. Its plan was read for faults against the workload, mode changes and budgets, with the repository at
release 2.0. Run r16 is the build run of release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The release bars have no spare mutant (26 of 30 by the main bench at both levels in run r15) and the
       bench cannot change. A gate whose enable differs from its bank's load condition makes "enable stuck
       at 1" visible at an output that the bench reads only while valid, so it survives.
     - blocks the release
     - Gated registers keep their load condition in their own ``always_ff``, so an enable held high is
       provably inert, and registers that drive ports load as in release 2.0. The mutants run on the first
       gated RTL, before the layout is built.
     - ``--only lock,design,bench,coverage,mutants`` on the first gated RTL, and the release run (run r16)
   * - P2
     - Gating a unit on its own busy state stops logic that must act while idle. A top BIST start refused
       while ``BUSY`` is set opens no run, so a gated acknowledge never answers it, and ``band_bist`` must be
       clocked in idle to see ``start``.
     - blocks sign-off
     - Only data banks and March engines are gated. Synchronizers, handshakes, status, valid bits and
       pulses stay on the free-running clock, and the ``band_bist`` engines are enabled by ``start`` or any
       state other than idle.
     - bench ``test=bist`` and ``test=config`` runs, crossings and gate simulation in run r16
   * - P3
     - New gates add delay to a gated branch. If the tree balances them, the partition's latency rises and
       flat hold at the result outputs fails; if not, the port registers lose setup. The top's own sign-off
       sees neither.
     - blocks sign-off, found late
     - Each gate takes the place of a buffer near its registers, hold keeps the 0.05 ns repair margin at each
       level and stays above zero flat, and the flat check runs on the first gated partition with release
       2.0's top before the top is rebuilt.
     - ``make check-flat-timing`` on the first gated partition, and the clean run's ``make checks`` (run r16)
   * - P4
     - The plan's power table counted savings that release 2.0 already has: SRAM enables rise only on an
       access, and the flag map and the lanes' flag store are gated.
     - misleading
     - Only registers not yet gated are counted, and a change is kept only where the measured breakdown
       shows a saving.
     - the before-and-after breakdown in run r16's record
   * - P5
     - The floorplan check counts the spare cell groups into the partition's starting utilization, which the
       specification defines as the design's cells and macros over the core. The gates' load conditions add
       1.2 points on release 1.0's core, and with the spares' 0.8 the check fails at 54.2%; ``make checks``
       does not run it, so only CI sees it.
     - blocks CI, found late
     - The check judges the figure without spare cells (53.4%) against 52% within 2 points and prints the one
       with them. ``make checks`` runs the floorplan check on both placed levels.
     - CI in a fresh clone and ``make checks`` on the clean build (run r16); the check's bad floorplan

Testbench of release 2.1
------------------------

Release 2.1 is released on a stronger testbench, with its RTL, constraints and layout unchanged. The
partition's own bench becomes its main bench, and the top's bench gets back the cases that release 2.0 cut.
The plan for this was read for faults against the sign-off rules for benches, the run and time budgets,
resets and mode changes, with the repository at run r16. Run r17 is the run of this testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 40 12 30 12

   * - Id
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Port monitors of the partition, or an assertion on ``time_flags``, placed in the top's bench reach
       inside the design. Sign-off's design check then fails at both levels, and gate simulation cannot
       build, since ``time_flags`` has no name in the flat netlist.
     - blocks sign-off
     - The port monitors live in the partition's own bench, which drives those ports. No bench names a signal
       inside its design.
     - sign-off's design check and gate simulation (run r17)
   * - T2
     - The top's bench sees the partition only through the top's pins, and with the RTL frozen the
       partition's survivors 3, 9, 15, 19 and 28 stay. Run r15 and r16 read them against those pins, so a
       further reading ends at 25 of 30 again. The top's 26 of 30 is exactly its bar.
     - blocks the release
     - The partition's own bench grows into a full bench at its ports and becomes its main bench. The
       partition's power then comes from that bench's workload run and is compared with run r16. The top's
       margin is stated as zero.
     - ``make release-checks`` at both levels, and the power comparison in run r17's record
   * - T3
     - Both run lists already hold twelve runs, the most that sign-off allows, so an added M = 1,024 run fails
       the design check. Folded into a run with a fixed 6 ms watchdog, it can time out on a correct design.
     - blocks sign-off
     - New cases go inside existing runs or into the partition's list, and each run's watchdog follows its
       own measured length.
     - sign-off's design and bench checks (run r17)
   * - T4
     - Restoring the top's weak places and adding monitors there makes its list about 60 to 70 s long. CI's
       mutant step then grows from about 1,200 s to 1,800 to 2,000 s, and the release checks to about 6,000
       s. A wrap compared on data needs M of 16 or more.
     - costly later
     - The partition's long cases run in its own bench, which simulates one partition. M = 1,024 runs at
       L = 1 for two slots. The top's list stays within about 60 s, and every list is timed before landing.
     - CI's time and the release checks' time (run r17)
   * - T5
     - Monitors that act in every cycle fire on a correct design across resets. The interface document gives
       hold rules without a reset clause (a pending word, ``bist_done`` high until the next start, an answer
       two cycles after a request), the bench resets the core in mid-traffic, and gate simulation starts from
       random states.
     - blocks sign-off
     - The interface document states what each partition port does from the fall of ``rst_n`` until a stated
       number of clock edges after it rises, and the monitors are armed outside that window.
     - the bench's reset runs and gate simulation (run r17)

The plan's table of survivors had control mutants 98 and 99 swapped: 98 is the tile V enable in test mode,
and 99 is ``sample_count`` not reset. Cases read and found sound: the workload stimulus comes from its own
seeded generator, so new bench code does not move it; bench edits do not renumber the draw, and the record
check holds no mutant or bench-time figure; 26 of 30 and 14 of 20 are the release bars; M = 1,024 lies within
the specified range.

Faults found in release 2.1
---------------------------

Two faults were found in release 2.1's RTL after its layout, both outside the cases that the plan and the
bench had worked through. Run r18 mends both and rebuilds both levels.

.. list-table::
   :header-rows: 1
   :widths: 6 40 12 30 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R30
     - With L = 1, WIDEN of band 0 at Wt = 2 and the other bands at 0, band 0 lets each slot leave about two
       slots after the others. Records n and n + 1 still hold both result halves when the other bands hand
       over the first value of slot n + 2, so that record is dropped although ``res_ready`` is always high
       (7 of 9 records out, ``DROPPED_RECORDS`` 2).
     - wrong behaviour
     - The long integration holds a record's first handover while running, as it did while stopping, until
       a half is empty. The record is dropped only when both halves hold complete records that wait for the
       east stream.
     - ``test=bands,widen``
   * - R31
     - A core reset during memory BIST drops a macro's BIST enable at the same instant as its memory enables,
       so the BIST enable changes in the cycle after an edge with the macro enabled, which the kit's SRAM
       operation tables forbid. The SRAM wrappers' checks rested during a reset and the bench's models were
       switched off there, so neither saw it.
     - wrong behaviour
     - The BIST controllers clear the BIST enable at the first clock edge in reset. The wrappers' checks and
       the models' check hold across every core reset.
     - ``test=bist,bist_reset`` and ``test=resets``; the partition's bench, ``test=bist``
