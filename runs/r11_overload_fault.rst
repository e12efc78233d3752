Overloaded runs that never stop
===============================

Release 1.0 accepts an M below the specified 16. With four bands enabled at M below 8, the top cannot take a
band's 128 values of each slot in time, and a 16-slot run at M = 4 left ``BUSY`` set until a core reset
(design review R17). This record reproduces the fault, traces its cause and describes the patch that release
1.1 applies as an ECO.

Reproduction
------------

The bench of release 1.1 replaces ``test=late`` by ``test=overload`` (eco/bench.patch). After BIST with a stuck
cell in band 0's S1 macro, it overloads all four bands at M = 4 for 20 slots and clears ``RUN`` while late
slots leave, then runs M = 6 (late slots only from mid-run), M = 8, M = 15, a stress run at M = 2 for 48 slots,
and in-range runs at M = 16 and M = 1,024 after them. It requires ``BUSY`` to fall within the specified bound
of M · 128 + 26,624 cycles, ``LATE_SLOTS`` to equal each band's wholly flagged parts, and the in-range records
to equal the model's. On the release RTL (Verilator, the sign-off bench command line) the first overload fails:

::

    BENCH FAIL: overload: BUSY still set 108662 cycles after the write that cleared RUN, bound 27136
    %Error: moraine_model_pkg.sv:56: Assertion failed in moraine_model_pkg.fail: overload: BUSY still set
        108662 cycles after the write that cleared RUN, bound 27136

The simulator gives the same first line. The partition bench's rewritten ``test=late`` fails on the release RTL
with ``late slot 2 waits 3900 cycles after it became late``. On the patched RTL all twelve runs of the list pass
in both simulators (overload: 295,036 cycles, 2.56 ms simulated).

Cause
-----

The drain marked a slot late only on the one cycle in which the test pass of slot n + D − 1 ended, by matching
that slot's number against the oldest slot not yet started. Once the drain had fallen more than one slot
behind, the deadlines of later slots matched nothing, so those slots were neither forced nor counted and
waited for their fused flags. Their flag-map rows had by then been taken by newer slots, so they never became
free to leave, the band never sent the top's last slot, and the long integration never went idle.

Reading the patch against the requirements found four more ways to the same hang (design review R18 to R21):
flags that never come after the last slot, a backlog that grows without bound under a lasting overload,
bands whose records drift four apart once slots leave short, and a slot number that passes without a test
pass at M = 1.

Patch
-----

=========================  ==========================================================================
Unit                       Change
=========================  ==========================================================================
``band_drain``             counts the tested slots that wait (``waiting``, stepped by the tested slot
                           numbers, ``tested_slot``); a slot is late once D slots wait, forced and
                           counted when it starts; a late slot with 16 or more waiting sends only its
                           first and last values (``short_slot``); ``late_pending`` is removed
``band_flagger``           ``leave_blocked``: a needed slot's flags were passed over by a later slot's
``long_integration``       ``record_count`` per band; a band three records ahead of another enabled band
                           waits at the value that would open its next record
=========================  ==========================================================================

The specification gains a section on late slots (eco/spec.patch). In range nothing changes: 39 in-range runs
of a register-port harness (M 16 to 1,500, one to four bands, L 1 and 3, Wt and Wf 0 and 2, ``res_ready`` one
cycle in four) give the same east stream, ``rei_`` words and ``BUSY`` cycle on the release and patched RTL. The
same harness ran 2,304 overload cases (M 1 to 8) and 432 cases with stream pauses at M = 1 without a hang; the
worst ``BUSY`` fall was 18,129 cycles against a bound of 26,752 (M = 1, four bands). The harness replaces the
ring by register ports and is not kept in the repository.

Not checked: the limit of 16 + ⌈1,024 / (M · 128)⌉ waiting slots and M = 1 in the bench itself (only in the
harness), Wt of 1 or more in the bench's overload runs, and M = 0 or above 1,024 against the bound.
