Release 2.2: two design faults mended, both levels rebuilt
=========================================================

Release 2.2 is release 2.1 with two faults of its RTL mended at their causes and both levels rebuilt from the
mended RTL by the same flow. Each fault has a test in the project's testbench that fails on release 2.1's RTL
and passes on the mended one. The register map, ports, pins, constraints, grid, spare-cell plan, locked
limits and power goals are release 2.1's.

Records dropped with unequal widening
-------------------------------------

With L = 1, band 0 at Wt = 2 and bands 1 to 3 at Wt = 0, band 0 lets slot n leave only after the fused flags
of slots n to n + 2 have arrived, about two slots after the other bands. Records n and n + 1 then still hold
both result halves, waiting for band 0, when bands 1 to 3 hand over the first value of slot n + 2, and the
result buffer dropped that record with ``res_ready`` high in every cycle. The long integration held such a
first handover only while stopping.

The new ``widen`` test (run ``test=bands,widen`` at both levels) sets up exactly that case from a core reset
and expects all nine records of an 8.5-slot run, each compared with the model, and ``DROPPED_RECORDS`` = 0.
On release 2.1's RTL (commit 9be1067)::

    widen: 7 of 9 records left the east stream, DROPPED_RECORDS 2
    BENCH FAIL: widen: 2 of 9 records missing with res_ready high, first is record 2
    BENCH FAIL: widen: DROPPED_RECORDS 2 with res_ready high, expected 0

The long integration now holds a record's first handover while running as well, until a half is empty,
unless both halves hold complete records that wait for the east stream; only then is the record dropped and
counted. The result buffer reports that state (``halves_full``). A held east stream still keeps the first
two records and drops the later ones while ``RUN`` is set, which the test's second part checks with band 0 at
Wt = 2: records 0, 1 and 5 come out, 2 to 4 are dropped and ``DROPPED_RECORDS`` reads 3. On the mended RTL
(dev build, run ``test=bands,widen``)::

    widen: 9 of 9 records left the east stream, DROPPED_RECORDS 0
    widen: 3 records left the east stream after the hold, 3 missing from record 2, last record 5, DROPPED_RECORDS 3

The specification's Long integration and Result buffer sections and the interface's table of resources now
say when a record is held and when it is dropped, and that bands with different Wt leave a slot up to that
difference apart.

BIST enable at a core reset
---------------------------

The partition's and the top's BIST controllers cleared ``bist_enable`` in their asynchronous reset branch, at
the same instant as the engine state that drives the memory enables. A core reset during BIST therefore
dropped A_BIST_EN (or B_BIST_EN) in the cycle after an edge with A_BIST_MEN high, which the kit's SRAM
operation tables forbid. The SRAM wrappers' checks rested while ``rst_n`` was low and for two cycles after,
and the bench switched the SRAM models' check off around every core reset, so neither saw it.

The bench now keeps the models' check armed across core resets, and a new ``bist_reset`` test (run
``test=bist,bist_reset``) drops ``rst_n`` between two edges 16,000 cycles into a BIST run, when every
partition's engine is on its V tile macro and the top's on the result macro. The partition's bench resets
the core in mid-BIST in its ``test=bist`` run. On release 2.1's RTL (commit 38b1eb6)::

    %Error: RM_IHPSG13_1P_512x64_c2_bm_bist.sv:80: Assertion failed in
    moraine_tb.dut.u_datapath.u_result_buffer.u_memory.u_macro: enabled in the cycle before or after A_BIST_EN changed
    [955560000] %Error: RM_IHPSG13_1P_512x32_c2_bm_bist.sv:82: Assertion failed in
    rfi_band_tb.dut.u_drain.u_tile_v.u_macro: enabled in the cycle before or after A_BIST_EN changed

The existing ``resets`` run fails there too, at its core reset 20 us into BIST, on the long-integration
macro. Both controllers now clear ``bist_enable`` synchronously at the first ``clk`` edge in reset, one edge
after the enables have fallen. Test mode holds every macro enable low, so scan is unaffected, and the reset
synchronizer keeps the core in reset for at least two edges.

The wrappers' checks now hold across every reset. Seen failing once: with release 2.1's two BIST
controllers put back into a scratch copy of release 2.2, the simulator runs ``test=bist,bist_reset`` with the
models' errors above and, at the same edge, the wrappers' new ``quiet_before_bist_change`` in the result
macro and all four V tile macros::

    ERROR: rtl/lib/sram_1p_512x64.sv:67: [ProcAssertFail] concurrent assertion failed
    ERROR: rtl/lib/sram_1p_512x32.sv:66: [ProcAssertFail] concurrent assertion failed

The simulator then exits with 1 while the bench's last line still reads ``BENCH PASS``, because the bench
does not count the models' or the wrappers' errors among its failures. Sign-off fails such a run on the
error itself, and the netlist checks read the exit code, so the bench's own count is a weakness, not a gap.

 They are written so that at power-up they look back only
over edges at which the reset holds every enable low. In two-state simulation an asynchronous reset acts only
on a falling edge, and a synchronizer that started low passed none on, so the core ran from its random start
state for the first 220 ns of every run with random initial values, and the wrappers' checks failed there at
the first edge (runs ``resets`` and ``overload,silent_stop``). Both benches now start with test mode high, drop
the resets 1 ns in and leave test mode before the first edge, so every register with a reset is reset from
the first edge, as the low level does in silicon.

Layout
------

Both faults change logic at both levels, so both levels were rebuilt from the mended RTL with release 2.1's
flow instead of an ECO on its routed databases. The partition's netlist differs only in its BIST controller,
but synthesis and placement of the whole partition move with it. On this machine, release 2.1 (commit
eb24859) rebuilt from an empty folder first gave run r16's figures again (partition setup +0.206 ns and hold
+0.091 ns, flat setup +0.322 ns and hold +0.003 ns), so the differences below come from the rebuild.

The first rebuild of the mended RTL (4 threads) passed every timing check, but its flat setup fell to
+0.161 ns on the kurtosis compare inside each partition::

    Startpoint: u_band0/u_tester.moment_product_late[2]$_DFFE_PP0P_
    Endpoint: u_band0/u_tester.rpt_flags[0]$_DFF_PP0_
       0.662   11.004 v u_band0/remap11296/X (sg13g2_or4_2)
               0.161   slack (MET)

The compare of the 70-bit product with its bounds is as long as the product stages, which run r16 found
about 0.3 ns slower in the kit's Liberty that the flat check reads than in the copy that sign-off and the
repairs read, and which the repairs already time with 0.90 ns of setup uncertainty. The compare's endpoint,
``u_tester.rpt_flags``, was not among those registers. The repairs now include its three flag registers
(367 registers in all). The rebuild at 8 threads with that margin, which the development build and the
clean run repeat exactly, no longer shows the compare among the worst paths. Its flat setup is +0.275 ns,
on ``pblank[1]``::

    flat timing: moraine func  slow setup wns    0.275 ns tns      0.000 ns unannotated 0
    flat timing: moraine func  fast hold  wns    0.014 ns tns      0.000 ns unannotated 0
    flat timing: moraine shift fast hold  wns    0.041 ns tns      0.000 ns unannotated 0

Timed flat in the same way, release 2.1's ``pblank`` outputs read +0.488 to +0.878 ns and release 2.2's
+0.275 to +0.670 ns. On ``pblank[1]`` the partition's tree reaches the detector's ``pblank`` register at
3.375 ns against 3.139 ns, a repair buffer was added after it, and the top's hold repair leaves 0.74 ns of
delay cells on the port (0.70 ns in release 2.1). Sign-off's top run times the same path at +0.73 ns through
the partition's timing view. The miss of 0.025 ns against the +0.30 ns target stays open in
``signoff/pending``. Read from the two paths, a further attempt would have to move the hold delay on that
port rather than speed up the partition's side, since the top's hold repair sets the port's window.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Release 2.1 (r16)
     - First rebuild, 4 threads
     - Release 2.2, 8 threads with the flag margin
   * - Partition setup, sign-off
     - +0.206
     - +0.176
     - +0.187
   * - Partition hold, sign-off
     - +0.091
     - +0.074
     - +0.078
   * - Top setup, sign-off
     - +0.815
     - +0.697
     - +0.689
   * - Top hold, sign-off
     - +0.063
     - +0.063
     - +0.067
   * - Flat setup
     - +0.322
     - +0.161
     - +0.275
   * - Flat hold
     - +0.003
     - +0.024
     - +0.014

The two rebuild columns differ by the thread count as well as by the margin, so the middle column only
shows where the compare stood. The partition's worst
sign-off path is now the sample input ``smp_first`` (+0.187 ns), since its clock latency rose from 2.44 to
2.64 ns. The top's worst is the long integration's read data into ``handover_sum[47]`` (+0.689 ns).

Development build
-----------------

``make backend-rfi_band backend-moraine THREADS=8`` and then ``make signoff THREADS=14
SIGNOFF_FLAGS=--record`` at commit 6443e15 gave ``SIGNOFF PASS`` for ``rfi_band`` (29 checks) and
``moraine`` (30), lock and the power goals included, and recorded the figures at commit 1ea8b2a. Its
excerpts are ``runs/signoff/rfi_band_r18_record.txt`` and ``runs/signoff/moraine_r18_record.txt``::

    PASS  mutants      2 of 2 items passed, 1296 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS rfi_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  mutants      2 of 2 items passed, 1259 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS moraine: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (r16)
     - Release 2.2 (r18)
   * - Partition power, workload, typical corner
     - 25.27 mW
     - 25.23 mW
   * - Top power with its four partitions
     - 121.81 mW
     - 121.53 mW
   * - Cells, synthesized (partition, top)
     - 23,365 and 23,467
     - 23,344 and 23,510
   * - Wire length (partition, top)
     - 1.578 and 1.846 m
     - 1.549 and 1.828 m
   * - Coverage, lines and branches (partition; top)
     - 99.2% and 96.7%; 99.3% and 95.3%
     - 98.7% and 96.4%; 99.2% and 95.2%
   * - Mutants, both benches (partition; top)
     - 93.3% and 85.0%; 86.7% and 100%
     - 93.3% and 85.0%; 90.0% and 100%
   * - Drop of both levels, 1.25 times peak
     - 0.106%
     - 0.129%

The record's ``make checks`` stopped at the BIST netlist check: every partition run failed to compile
(``no module ... named rfi_band_monitors``), because the check still built the partition's bench without the
port monitors that it instantiates since run r17. With the monitors' file in its list (commit 7b847b2) all 24
runs pass on these netlists, and the checks after it pass too: flat timing as above, drop 0.129% of the
supply at 1.25 times peak with the worst wire at 32.9% and the worst via at 16.2% of their current share, the
floorplan and scan targets at both levels, and a starting utilization of 53.4%.

Clean run
---------

A fresh clone beside the locked limits, with ``build/`` linked to an empty folder under ``/var/cache``, built
both levels at commit 1ea8b2a with ``make backend-rfi_band backend-moraine THREADS=8`` (3 min 36 s), and its
final DEFs and netlists came out equal to the development build's. The clone then moved to commit 7b847b2,
which changed only the BIST netlist check and so left every stage standing, and ran ``make signoff
THREADS=14`` without ``--record`` (55 min 38 s with ``make checks``). Both levels give ``SIGNOFF PASS`` with
lock, record and the power goals, so every recorded figure repeated, and ``make checks`` passes. Its
excerpts are ``runs/signoff/rfi_band_r18.txt`` and ``runs/signoff/moraine_r18.txt``::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rfi_band: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS moraine: 31 passed; not applicable: frozen, rebuilt, faults
    scan shift: PASS, 21 chains of moraine, lengths [733, 734, ..., 873, 873, 873, 873, 83]
    xprop: PASS, no control output of moraine unknown in 400 cycles after a 200 ns reset
    bist: PASS, clean runs and 22 fault runs on moraine, rfi_band
    flat timing: moraine func  slow setup wns    0.275 ns tns      0.000 ns unannotated 0
    flat timing: moraine func  fast hold  wns    0.014 ns tns      0.000 ns unannotated 0
    ir/em: drop of all levels 0.129% (1.55 mV) at 1.25 times peak, within the 2% limit

Release checks and hand-off
---------------------------

``make release-checks THREADS=14`` then ran both levels at the release bars on the clean build (44 min 26 s,
with the hand-off beside it for its first 9 minutes). Its excerpts are
``runs/signoff/rfi_band_release_r18.txt`` and ``runs/signoff/moraine_release_r18.txt``::

    PASS  gatesim      24 of 24 items passed, 1113 s
    FAIL  mutants      1 of 2 items passed, 1291 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 2 set aside)
    SIGNOFF FAIL rfi_band (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
    PASS  gatesim      24 of 24 items passed, 851 s
    PASS  mutants      2 of 2 items passed, 1202 s
    FAIL  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL moraine (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

The mended RTL draws the same mutants with the same verdicts as release 2.1. The partition's main bench alone
catches 25 of 30 (83.3%) and 15 of 20 (75.0%), and its survivors are release 2.1's 3, 9, 15, 19 and 28 and
control 91, 98, 99, 105 and 107, of which its own bench catches 3, 9, 19, 91 and 105 in the ordinary run. The
top's bench catches 27 of 30 and 20 of 20, with survivors 1, 9 and 12. The new tests move neither count.
Gate simulation of every run passes on both final netlists.

``make handoff`` on the clean build passes its read-back, 40 of 40, in 9 min 18 s beside the release checks.

CI: ``.ci/run`` in a fresh clone of commit 4eac504 with an empty HOME passed its 11 steps in 1,105 s, alone
on the machine::

    == moraine: signoff-moraine passed in 815 s
    == rfi_band: signoff-rfi_band passed in 1105 s
    ci: 11 passed, 0 failed in 1105 s

Not run in this release: the kit's extra DRC rules on the top (``make drc-extra-moraine``). Still open: flat
setup +0.275 ns against +0.30 ns (above), the partition's release bar, density and fill, and the stop bound,
which rests on a derivation.
