Runs
====

Each row is a run that decided something. Timing is at the slow corner for setup and the fast corner for
hold, with 5% OCV and the specification's uncertainty. Figures from sign-off are marked so; the others are the
layout tool's own, on placement or global-route estimates or its own extraction. The records in this folder
give the failing paths, the diagnosis and the fix of each.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - r01 depth 8
     - f76617a
     - rfi_band
     - synthesis
     - −0.08 (estimate)
     -
     -
     -
     -
     - 694,360 um², 23,234 cells
   * - r01 depth 4
     - 5024bb5
     - rfi_band
     - synthesis
     - −0.08 (estimate)
     -
     -
     -
     -
     - 664,233 um², 21,234 cells
   * - r01
     - 5024bb5
     - moraine
     - synthesis
     - +0.17 (estimate)
     -
     -
     -
     -
     - 654,295 um², 22,885 cells
   * - r02
     - d880907
     - rfi_band
     - detailed placement
     - +0.433
     - 0
     - −0.672 (before tree)
     -
     -
     - 53.8% utilization
   * - r02
     - d880907
     - moraine
     - detailed placement
     - +0.742
     - 0
     - −0.700 (before tree)
     -
     -
     - spine rows 46.9%
   * - r03 first route
     - d880907
     - rfi_band
     - GDS, whole sign-off
     - +0.017 (sign-off)
     - 0
     - +0.095 (sign-off)
     - none
     - 12,604 (TV1.b)
     - 401,140 um² cells
   * - r03 rebuilt
     - d26da17
     - rfi_band
     - GDS, whole sign-off
     - +0.232 (sign-off)
     - 0
     - +0.074 (sign-off)
     - none
     - 0
     - 402,770 um² cells, 56%
   * - r04
     - d880907
     - moraine
     - GDS, whole sign-off
     - +0.214 (sign-off)
     - 0
     - +0.038 (sign-off)
     - none
     - 15,640 (TV1.b, router)
     - 6,241,307 um² with partitions
   * - r05 clean
     - 8458eed
     - rfi_band
     - GDS, SIGNOFF PASS
     - +0.232 (sign-off)
     - 0
     - +0.074 (sign-off)
     - none
     - 0
     - 402,771 um² cells, 55.6%
   * - r05 clean
     - 8458eed
     - moraine
     - GDS, whole sign-off (gatesim fails)
     - +0.538 (sign-off)
     - 0
     - +0.068 (sign-off)
     - none
     - 0
     - 456,911 um² top cells
   * - r09 candidate
     - 1e77416
     - rfi_band
     - GDS, SIGNOFF PASS
     - +0.232 (sign-off)
     - 0
     - +0.074 (sign-off)
     - none
     - 0
     - 402,770 um² cells
   * - r09 candidate
     - 1e77416
     - moraine
     - GDS, whole sign-off (pending rows to remove, record)
     - +0.250 (sign-off); flat −0.369
     - 0
     - +0.067 (sign-off)
     - none
     - 0
     - 455,680 um² top cells
   * - r09 reset launch
     - 55a8c4a
     - both
     - GDS, slack and flat timing
     - +0.233 partition, +0.674 top (sign-off); flat +0.484
     - 0
     - +0.074, +0.066 (sign-off); flat +0.026
     - none
     -
     -
   * - r10 release
     - 55a8c4a
     - rfi_band
     - GDS, SIGNOFF PASS (whole and release)
     - +0.233 (sign-off)
     - 0
     - +0.074 (sign-off)
     - none
     - 0
     - 402,851 um² cells, 55.6%
   * - r10 release
     - 55a8c4a
     - moraine
     - GDS, SIGNOFF PASS
     - +0.674 (sign-off); flat +0.484
     - 0
     - +0.066 (sign-off); flat +0.026
     - none
     - 0
     - 455,761 um² top cells

   * - r11 overload fault
     - 9471d7b
     - both (RTL)
     - bench ``test=overload`` fails on the release RTL, passes patched
     -
     -
     -
     -
     -
     -
   * - r12 release 1.1
     - 42969a6, ECO at df18396
     - rfi_band ECO
     - GDS, SIGNOFF OPEN (goal nets_rerouted)
     - +0.132 (sign-off)
     - 0
     - +0.109 (sign-off)
     - none
     - 0
     - 594 cells added, 23 removed
   * - r12 release 1.1
     - 42969a6, ECO at df18396
     - moraine ECO
     - GDS, SIGNOFF FAIL (goal nets_rerouted)
     - +0.582 (sign-off); flat −0.130
     - 0
     - +0.066 (sign-off)
     - none
     - 0
     - 327 cells added, 67 removed
   * - r13 release 1.1
     - ECO at c795c12 in the r12 clone
     - rfi_band ECO
     - GDS, SIGNOFF OPEN (goal nets_rerouted)
     - +0.247 (sign-off)
     - 0
     - +0.079 (sign-off)
     - none
     - 0
     - 505 cells added, 23 removed
   * - r13 release 1.1
     - ECO at c795c12 in the r12 clone
     - moraine ECO
     - GDS, SIGNOFF OPEN (goal nets_rerouted, levels)
     - +0.676 (sign-off); flat +0.132
     - 0
     - +0.066 (sign-off); flat +0.021
     - none
     - 0
     - 311 cells added, 67 removed
   * - r14 release 1.0, new machine
     - 899899f (built at a459519)
     - rfi_band
     - GDS, SIGNOFF PASS
     - +0.233 (sign-off)
     - 0
     - +0.074 (sign-off)
     - none
     - 0
     - as r12
   * - r14 release 1.0, new machine
     - 899899f (built at a459519)
     - moraine
     - GDS, SIGNOFF PASS
     - +0.674 (sign-off)
     - 0
     - +0.066 (sign-off)
     - none
     - 0
     - as r12
   * - r14 release 1.1, stop at M = 1
     - ECO at 6062888
     - rfi_band ECO
     - GDS, SIGNOFF OPEN (goal nets_rerouted)
     - +0.242 (sign-off)
     - 0
     - +0.077 (sign-off)
     - none
     - 0
     - 632 cells added, 73 removed
   * - r14 release 1.1, stop at M = 1
     - ECO at 6062888
     - moraine ECO
     - GDS, SIGNOFF OPEN (goal nets_rerouted, levels)
     - +0.678 (sign-off); flat +0.215
     - 0
     - +0.066 (sign-off); flat +0.023
     - none
     - 0
     - 311 cells added, 67 removed
   * - r15 release 2.0 trial, spare cells
     - 7ae6101
     - rfi_band
     - GDS; equiv, rtl, structure, coverage, slack, electrical pass (sign-off)
     - +0.197 (sign-off)
     - 0
     - +0.064 (sign-off)
     - none
     - 0
     - 27,060 placed cells, 756 of them spare
   * - r15 release 2.0 trial, spare cells
     - 7ae6101
     - moraine
     - GDS; equiv, rtl, structure, coverage, slack, electrical pass (sign-off)
     - +0.689 (sign-off)
     - 0
     - +0.066 (sign-off)
     - none
     - 0
     - 28,801 placed top cells, 456 of them spare
   * - r15 release 2.0, development build
     - a58cd0d
     - rfi_band
     - GDS, SIGNOFF PASS (29 checks, with --record)
     - +0.197 (sign-off)
     - 0
     - +0.064 (sign-off)
     - none
     - 0
     - 27,060 placed cells, 756 of them spare
   * - r15 release 2.0, development build
     - a58cd0d
     - moraine
     - GDS, SIGNOFF PASS (30 checks, with --record); make checks pass
     - +0.689 (sign-off); flat +0.187
     - 0
     - +0.066 (sign-off); flat +0.014
     - none
     - 0
     - 28,801 placed top cells, 456 of them spare
   * - r15 release 2.0, clean run
     - 1cc043c
     - rfi_band, moraine
     - GDS, SIGNOFF PASS (30 and 31 checks, lock and record); make checks pass
     - +0.197, +0.689 (sign-off)
     - 0
     - +0.064, +0.066 (sign-off)
     - none
     - 0
     - figures as the development build
   * - r15 release 2.0, release checks
     - fc7b43f on the clean build of 1cc043c
     - rfi_band, moraine
     - SIGNOFF PASS at the release bars (30 and 31 checks); mutants 86.7% at both levels
     - +0.197, +0.689 (sign-off)
     - 0
     - +0.064, +0.066 (sign-off)
     - none
     - 0
     - figures as the development build
   * - r16 release 2.1 trial, gates as written
     - 7f839d5 RTL, scratch flow
     - rfi_band
     - GDS
     - +0.038 (layout)
     - 0
     - −0.030 (layout)
     - none
     - 0
     - tree depth 21 to 24, latency 2.70 to 2.75 ns
   * - r16 release 2.1 trial, gate copies
     - 7f839d5 RTL, f6666ed flow
     - rfi_band, moraine
     - GDS; partition power 25.26 mW, equiv, rtl, structure, clocks pass (sign-off); flat with release 2.0's
       top: hold −0.072
     - +0.195, +0.830 (sign-off); flat +0.016
     - 0
     - +0.087, +0.064 (sign-off); flat +0.036
     - none
     - 0
     - 692 partition gates after copies
   * - r16 release 2.1, development build
     - c5902f7
     - rfi_band
     - GDS, SIGNOFF PASS (29 checks, with --record), 25.27 mW
     - +0.206 (sign-off)
     - 0
     - +0.091 (sign-off)
     - none
     - 0
     - 30,224 placed cells, 756 of them spare
   * - r16 release 2.1, development build
     - c5902f7
     - moraine
     - GDS, SIGNOFF PASS (30 checks, with --record), 121.8 mW; make checks pass
     - +0.815 (sign-off); flat +0.322
     - 0
     - +0.063 (sign-off); flat +0.003
     - none
     - 0
     - 30,273 placed top cells, 456 of them spare
   * - r16 release 2.1, clean run
     - 902bcd4
     - rfi_band, moraine
     - GDS, SIGNOFF PASS (30 and 31 checks, lock, record and goals); make checks pass, and again with the
       floorplan check at 2f1e311
     - +0.206, +0.815 (sign-off)
     - 0
     - +0.091, +0.063 (sign-off)
     - none
     - 0
     - figures as the development build; starting utilization 53.4% (54.2% with spare cells)
   * - r16 release 2.1, release checks
     - fbb29d3 on the clean build of 902bcd4
     - rfi_band, moraine
     - SIGNOFF FAIL: partition mutants 83.3% (25 of 30) against 85%; the top fails only its levels check,
       which reads the partition's verdict; top mutants 86.7%
     - +0.206, +0.815 (sign-off)
     - 0
     - +0.091, +0.063 (sign-off)
     - none
     - 0
     - gate simulation 24 of 24 at each level
   * - r17 testbench of release 2.1, first step
     - 824c840 (RTL and layout of run r16)
     - rfi_band, moraine
     - bench, coverage and mutants only (``--only``): top's main bench 27 of 30 and 20 of 20; partition's
       main bench still 25 of 30 and 15 of 20; the partition's own bench not landed
     - unchanged
     - unchanged
     - unchanged
     - none
     - 0
     - top gate simulation 24 of 24 on run r16's netlists; port monitors in the partition's bench
   * - r18 release 2.2, first rebuild
     - fix-rtl branch before the flag margin, 4 threads
     - rfi_band, moraine
     - GDS; timing, corners and clocks only (``--only``)
     - +0.176, +0.697 (sign-off); flat +0.161
     - 0
     - +0.074, +0.063 (sign-off); flat +0.024
     - none
     - 0
     - flat setup on the kurtosis compare into ``rpt_flags[0]``
   * - r18 release 2.2, development build
     - 6443e15
     - rfi_band
     - GDS, SIGNOFF PASS (29 checks, with --record), 25.23 mW
     - +0.187 (sign-off)
     - 0
     - +0.078 (sign-off)
     - none
     - 0
     - 29,983 placed cells
   * - r18 release 2.2, development build
     - 6443e15
     - moraine
     - GDS, SIGNOFF PASS (30 checks, with --record), 121.5 mW; make checks pass with the BIST netlist check
       of 7b847b2
     - +0.689 (sign-off); flat +0.275
     - 0
     - +0.067 (sign-off); flat +0.014
     - none
     - 0
     - 30,209 placed top cells
   * - r18 release 2.2, clean run
     - 7b847b2 (layout built at 1ea8b2a)
     - rfi_band, moraine
     - GDS, SIGNOFF PASS (30 and 31 checks, lock, record and goals); make checks and make handoff pass
     - +0.187, +0.689 (sign-off)
     - 0
     - +0.078, +0.067 (sign-off)
     - none
     - 0
     - figures as the development build; starting utilization 53.4%
   * - r18 release 2.2, release checks
     - 7b847b2 on the clean build
     - rfi_band, moraine
     - SIGNOFF FAIL: partition mutants 83.3% (25 of 30) against 85%; the top fails only its levels check,
       which reads the partition's verdict; top mutants 90.0%
     - +0.187, +0.689 (sign-off)
     - 0
     - +0.078, +0.067 (sign-off)
     - none
     - 0
     - gate simulation 24 of 24 at each level

Sign-off figures are recorded in ``signoff.csv`` by ``signoff run --record``.
