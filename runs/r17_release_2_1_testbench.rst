Release 2.1 at the release bars: the testbench
==============================================

Release 2.1 was signed off in run r16 but not released, since the partition's main bench, the top's bench
with the partition tested where it stands, caught 25 of 30 mutants where the release bar asks 26. This run
strengthens the testbench on release 2.1's RTL (frozen at commit 7f839d5), constraints and layout, which do
not change. The partition's own bench becomes its main bench and checks the partition at its ports with the
model, the interface document states the partition's port rules and its reset window, and the top's bench
gets back the cases that release 2.0 had cut from it.

Port rules and reset window
---------------------------

The interface document's section on the partition's ports now gives, for each group of ports, the rules
that hold outside reset, and a table of what each port does from the fall of ``rst_n`` to the third rising
edge of ``clk`` after its rise. The window follows from the partition's two-stage reset synchronizer: the
internal reset ends at the second edge at which ``rst_n`` is high, so the third edge takes the first inputs,
and every output but ``scan_out`` is a register, so none changes before the fourth. In test mode the raw
reset bypasses the synchronizer and the window ends at the first edge.

Release 2.1 changed one behaviour at the ports. ``rpt_power`` and ``rpt_flags[1:0]`` hold the values of the
last entry while ``rpt_valid`` is low, where release 2.0 let them follow the accumulator. Run r16 had written
this for all of ``rpt_flags``, which is not what the design does: ``rpt_flags[2]`` is registered from the
incomplete mark of the latest slot to end and changes while ``rpt_valid`` is low, about 7 cycles before that
slot's first entry (release 2.0 does the same). The document now states the hold for ``rpt_power`` and
``rpt_flags[1:0]``, and ``rpt_flags[2]`` as valid only with ``rpt_valid``.

Port monitors
-------------

``tb/rfi_band_monitors.sv`` checks these rules in every cycle of every run of the partition's bench, both what
the bench drives and what the partition answers. The monitors arm at the third edge after each rise of
``rst_n`` and never before the first fall of ``rst_n`` after time zero, so the random starts of gate
simulation are not judged. ``+monitor_check=NAME`` corrupts once what one monitor sees, and each monitor was
seen to fail that way (from a scratch build of the bench, ``+test=late``, ``+test=bist`` for the two BIST
monitors):

.. list-table::
   :header-rows: 1

   * - Monitor
     - Rule of the interface document
     - Message on its failing case
   * - ``blank``
     - ``pblank`` high from edge n + 2 through n + 2 + ``BLANK_HOLD`` after a sample above the threshold, low
       at other times
     - ``monitor blank: pblank is 0, expected 1``
   * - ``config``
     - one request an edge, answered by ``cfg_ack`` for one cycle from edge n + 1
     - ``monitor config: no cfg_ack two cycles after the request to 0x00``
   * - ``settings``
     - ``cfg_rdata`` is the value on a read, the old value on a write, zero at unmapped addresses
     - ``monitor settings: cfg_rdata 0x00000011 for 0x00, expected 0x00000010``
   * - ``status``
     - the counts read zero after a reset until ``run`` rises, clear two edges after the rise, never fall
       between clears
     - ``monitor status: 0x10 answers 1 before run has risen since the reset``
   * - ``strobe``
     - ``run`` rises with a strobe, strobes every M · 128 cycles and at no other edge
     - ``monitor strobe: no slot_strobe 2048 cycles after the previous one``
   * - ``idle``
     - ``run`` rises and ``bist_start`` comes only while the partition is idle
     - ``monitor idle: bist_start while the partition was not idle (run 1, 0 of 1 slot numbers left)``
   * - ``report``
     - test pass entries in order, 128 a pass with one slot number at M of 16 or more
     - ``monitor report: entry 8 follows entry 8``
   * - ``hold``
     - ``rpt_power`` and ``rpt_flags[1:0]`` hold while ``rpt_valid`` is low
     - ``monitor hold: rpt_power or rpt_flags[1:0] changed while rpt_valid was low``
   * - ``fused``
     - 64 fused flags on consecutive edges, channel 0 to 63, one slot number
     - ``monitor fused: slot 0 channel 5 follows slot 0 channel 3``
   * - ``handshake``
     - ``rei_valid`` and every ``rei_`` field hold while ``rei_ready`` is low
     - ``monitor handshake: rei_ word changed while it waited for rei_ready``
   * - ``drain``
     - slots leave in order, 128 values in order or a short slot's two flagged values, after their test pass
     - ``monitor drain: rei_ slot 1, expected slot 0``
   * - ``drain_data``
     - at M of 16 or more each ``rei_power`` equals the reported ``rpt_power`` of its entry, unless slot
       n + 4's test pass has begun
     - ``monitor drain_data: slot 0 entry 4: rei_power 19881, reported 19880``
   * - ``bist_pulse``
     - ``bist_start`` lasts one cycle
     - ``monitor bist_pulse: bist_start high in two consecutive cycles``
   * - ``bist``
     - done and fail zero after a start, done at edge n + 31,258, starts during a run ignored, both held
       outside a run
     - ``monitor bist: bist_done not high 31258 edges after the start``
   * - ``reset``
     - outputs zero in the window, and ``rst_n`` not released at a clock edge
     - ``monitor reset: an output left its reset value in the reset window, with rst_n low``
   * - ``test_mode``
     - ``test_mode`` steady from the rise of ``rst_n`` and changed only while idle or in reset
     - ``monitor test_mode: test_mode changed to 1 while the partition was not idle``

A run in which the monitors never armed ends with an error of its own. The simulator stops at the first
error, so a failing run names only the first rule broken. Not monitored: ``scan_en`` (the bench ties it low),
and that every slot number of a run leaves, which is judged only at the next rise of ``run`` or BIST start.

Before the partition's bench was rewritten, the monitors ran in its seven runs of that time on the RTL and
on both netlists from four starts each (a scratch configuration with that bench as the main bench), and
inside all four partitions of the top's twelve runs at the RTL (a scratch bind, not kept). None fired.

The top's bench
---------------

The top's bench keeps every run and check, and its workload run and stimulus are unchanged: its log equals
release 2.0's but for source line numbers and wall time, and ``bench_cycles`` stays 27,717. Run r15 had cut
its list from 55 s to 30 s and named the places where it became weaker. These were restored:

* The reset sweeps take every offset again, 44 over a ring write and 42 over a BIST start (15 and 16 in
  release 2.0), and the combined sweeps all of theirs, 24 and 22 (12 and 12).
* The BIST sweep reads status a second time 3 us after the first again, not after 1 us.
* Each read of ``DROPPED_RECORDS`` in the backlog case is timed so that its answer comes just before the next
  slot boundary, where a new slot number can first count. All 92 reads are judged and 9 see the backlog of
  14, where 41 of 79 were judged and 4 saw 14 before. Starting the run 40 ns to 2 us later (12 shifts) gave
  the same figures. The case still fails on a wrong design (the partition's mutant 14: backlog 15 where 14
  is expected).
* Each test has a watchdog of about 1.5 times its measured simulated length, summed over the tests that a
  run names (workload 241 us against 0.4 ms, resets 2.74 ms against 4.2 ms).

The wrap test still compares record counts at M = 4. The same wrap compared on data at M = 16 took 16.6 to
33.7 s alone, which would take the list to about 55 s at best. Summing does not depend on the slot number,
and the top's counter of L = 10 across slot 255 is judged by the record counts, so the wrap on data runs in
the partition's bench, as does M = 1,024. Other cuts of release 2.0 that run r15 did not list as weak stay
(config stops in slot 4, the overloads at M = 6, 8 and 15 run 16, 8 and 4 slots, the short-spectra case 48
slots).

Both records runs used to put their stuck tile cell at address 301, which a tile depth of 4 never uses, so
only BIST saw it. ``+sram_fault_address`` now places it at position 0, channel 45 of band 0's V macro
(L = 1) and position 2, channel 38 of its H macro (L = 3), as the specification's tile address {position,
channel} maps them. The model clears that bit in the power that re-integration reads for every slot at that
position, so the records are still compared word for word, and the run fails if the cell changed no
unflagged value (3 and 6 values change). The design passes with the cell at 12 used addresses of each macro.
This test came out of reading survivor 27, and it rests on the specification's address map alone.

Run times, least of three tries on a machine under a load of 2 to 8 from other work (s):

.. list-table::
   :header-rows: 1

   * - Run
     - Release 2.0's list
     - This list
   * - workload
     - 0.69
     - 0.69
   * - records, L = 1 and L = 3
     - 1.56, 2.14
     - 1.57, 2.22
   * - stop, bands, config
     - 2.00, 1.67, 2.42
     - 2.65, 1.67, 2.43
   * - bist, bist with fault 9
     - 2.94, 1.19
     - 1.49, 1.56
   * - resets
     - 5.42
     - 8.19
   * - overload and silent stop
     - 10.07
     - 10.47
   * - backpressure, wrap
     - 1.96, 4.60
     - 1.58, 4.27
   * - total
     - 36.7
     - 38.8

Only the resets run grew, from 1.56 to 2.74 ms simulated.

Mutants, coverage and gate simulation of the top
------------------------------------------------

``signoff run signoff/moraine.toml --only lock,design,bench,coverage,mutants -j 4`` on the changed top bench
(the top has no extra bench, so its figures are the main bench's alone). The draw equals run r16's.

.. list-table::
   :header-rows: 1

   * - Level
     - Run r16, all and control
     - This bench, all and control
   * - moraine
     - 26 of 30 (86.7%), 20 of 20
     - 27 of 30 (90.0%), 20 of 20

Only 27 changed, caught by the records run with L = 1 through the tile address map above. The survivors stay
by reading, not by proof:

* 1 (band 2's ``capture_channels`` stuck at 1): the final flags are captured again from ``time_flags``,
  ``force_flags`` and the widening setting, none of which changes while a slot is read out, and the top
  refuses setting writes while ``BUSY`` is set.
* 9 (lane 2's ``entry_product[1]`` stuck at 1): ``v_scaled`` is ``{4'd0, v_power, 4'd0}``, so the comparison
  depends only on ``entry_product[33:4]``. Sign-off's proof does not finish within its minute.
* 12 (band 2's BIST fail bit 2 set while idle): the top copies the bands' fail bits in the first cycle in
  which every band's done is high. The partitions take 31,258 cycles and the top's own engine about 20,500,
  so the copy always takes the V tile's result.

Coverage stays at 99.29% of lines (1,674 of 1,686) and 95.31% of branches (691 of 725). Gate simulation of
the changed list on run r16's netlists (``--only gatesim -j 4``, with ``-D build`` on the development build)
passes 24 of 24 items, 96 simulations in 875 s. The records runs saw 3 and 6 values changed by the stuck
cell on both netlists.

The partition with the monitors
-------------------------------

With the monitors in the partition's own bench, which is still an extra bench, and the top's changed bench
as the partition's main bench, ``signoff run signoff/rfi_band.toml --only lock,design,bench,coverage,mutants
-j 8`` passes in 11 min 24 s: bench 15 of 15 (191 s), coverage 99.2% of lines and 96.7% of branches by the
main bench alone, mutants 28 of 30 and 17 of 20 on both benches. The main bench alone still catches 25 of 30
(83.3%) and 15 of 20 (75.0%), below the release bar at the partition, as in run r16.

The top's bench as the partition's extra bench
----------------------------------------------

Sign-off's ``[[extra_bench]]`` has no ``instance`` key, so it was not clear that the top's bench could stay
beside the partition once the partition's own bench is its main bench. A scratch configuration (not kept)
with ``rfi_band_tb`` and the monitors as the main bench (``late``, ``rerun`` and ``bist``) and ``moraine_tb``
with the top's RTL as an extra bench (``+test=workload``) was run with ``--only design,bench`` and ``--only
design,coverage``. Both pass: the design check counts the main bench's three runs, the bench check finds
``rfi_band`` once as ``rfi_band_tb.dut``, and the coverage check builds and runs the top's bench as its
second bench (99.5% of lines and 96.3% of branches together, 98.5% and 94.6% by the main bench alone). The
mutants check was not run on that form.

Not landed and not run
----------------------

The partition's own bench, grown into a full bench of the partition at its ports (workload, records,
settings, BIST with fault runs, resets over every phase, overload and stop at M = 1, backpressure, late
slots and reruns, M = 1,024 and a wrap compared on data), has not landed. Its first version built into one
simulation process of about 70,000 lines of C++, which took the compiler about 15 minutes at sign-off's
optimization, since the simulator inlines every task into the process that calls it. Running each test in a
``fork`` of its own splits that process, and a scratch build of the same bench then took 2 min 38 s in
all. Until that bench lands as the partition's main bench, the partition's release bar stays missed.

CI: ``.ci/run`` in a fresh clone of commit dd105f1 with an empty HOME passed 11 of 11 steps in 1,170 s, with
one compile of other work beside it on the machine. The partition's lane set the time (1,170 s) and the
top's took 1,040 s.

Not run in this step: ``make release-checks``, the record of the partition's power on its own workload, the
clean run and ``make handoff``. The layout is unchanged: a clean clone of commit
ba73864 with an empty build folder rebuilt both levels with ``make backend-rfi_band backend-moraine
THREADS=8`` in 4 min 29 s, and both final DEFs and the partition's final netlist equal the development
build's byte for byte.
