Release 2.1: power recovery by clock gating
==========================================

Release 2.1 takes back the power of registers that are clocked every cycle but hold useful data for a small
part of each 2,048-cycle slot. It keeps release 2.0's outlines, pins, register map, constraints, grid,
spare-cell plan and testbench, so the workload that sets the power is the one that release 2.0 was measured on
(``test=workload``, M = 16, L = 2, dense interference in all four bands).

Release 2.0 breakdown
---------------------

Sign-off's power check writes the power of every instance from the routed layout, the typical corner's
parasitics and the workload's activity. ``make power-breakdown`` sums that table by unit and by class. Flat
synthesis names only registers and macros after their unit, so a logic cell or clock buffer is given the unit
of the cells that it drives, and a clock buffer whose sinks span several units is counted as the trunk. The
release 2.0 figures come from the sign-off folders of the clean run of commit 1cc043c (run r15)::

    make power-breakdown SIGNOFF_OUT=<clean build of 1cc043c>/signoff

Partition, 33.129 mW (mW; registers column is the count, the rest dynamic power of each class)::

    unit                           regs  clock network      registers          logic         macros   leakage     total
    u_accumulator                   207          0.174          1.345          0.204         10.546    0.0006    12.270
    u_tester                        967          1.058          5.502          2.251          0.000    0.0022     8.812
    u_drain                        1071          1.028          2.716          0.093          0.533    0.0018     4.372
    (clock trunk)                     0          3.566          0.000          0.005          0.000    0.0002     3.571
    u_detector                      140          0.104          0.998          0.541          0.000    0.0003     1.643
    u_bist                          261          0.202          1.300          0.012          0.000    0.0003     1.514
    u_slot                           78          0.036          0.371          0.006          0.000    0.0001     0.413
    u_regs                          206          0.075          0.205          0.001          0.000    0.0002     0.282
    (unattributed)                    2          0.002          0.012          0.225          0.000    0.0004     0.240
    u_reset_sync                      2          0.000          0.012          0.000          0.000    0.0000     0.012
    total                          2934          6.244         12.460          3.340         11.080    0.0061    33.129
    registers: internal 12.023 mW (clock and data pins), output switching 0.437 mW

Top's own logic, 25.883 mW, to which sign-off adds the four partitions for 158.4 mW::

    unit                           regs  clock network      registers          logic         macros   leakage     total
    fusion lanes                   2063          2.626          8.907          0.895          0.000    0.0034    12.432
    u_datapath.u_long_integration    579          0.351          2.734          0.257          1.417    0.0011     4.760
    u_datapath.u_result_buffer      416          0.384          2.010          0.028          1.376    0.0009     3.799
    (clock trunk)                     0          2.421          0.000          0.000          0.000    0.0001     2.421
    u_top_bist                      181          0.083          0.898          0.001          0.000    0.0002     0.982
    (unattributed)                    0          0.050          0.000          0.592          0.000    0.0003     0.642
    u_core_regs                     190          0.032          0.297          0.004          0.000    0.0002     0.333
    u_datapath.u_fusion              56          0.020          0.255          0.001          0.000    0.0001     0.276
    u_tap                            92          0.032          0.098          0.000          0.000    0.0001     0.130
    u_ring_node                      81          0.025          0.043          0.001          0.000    0.0001     0.068
    total                          3669          6.022         15.281          1.780          2.793    0.0066    25.883

Registers carry 38% of the partition and 59% of the top's own logic, and the clock network another 19% and
23%. Leakage is under 7 uW at the typical corner at both levels. The registers' internal power is almost all
clock pin, since their data pins see the workload's activity and the clock pin sees every edge. The
accumulator's two-port SRAMs (10.5 mW) read and write every cycle of the workload and stay as they are, as
do the SRAM enables, which already rise only on an access.

The tester (967 registers, 8.8 mW) and the BIST engines (261 registers, 1.5 mW) are the partition's largest
candidates: the tester holds valid entries for 128 cycles of each slot and the engines never run in function
mode. At the top, the fusion lanes (2,063 registers, 12.4 mW), the long integration and result buffer (995
registers, 8.6 mW) and the BIST engine (181 registers, 1.0 mW) hold the candidates. The targets need 4.1 mW
off the partition and 2.9 mW off the top's own logic (139.0 mW less four partitions at 29.0 mW).

RTL changes
-----------

Every gate goes through the ``clock_gate`` wrapper (the kit's latch-based gate with its test enable on
``scan_en``), and every gated register keeps its whole load condition inside its own ``always_ff``, so that
a gate only repeats it. Synchronizers, handshakes, status and valid bits, pulses, counters and the
registers that drive ports stay on the free-running clock. ``scripts/gated_registers.py`` counts the
registers behind each gate in the synthesized netlists::

    python3 scripts/gated_registers.py build/rfi_band/synth/rfi_band.v
    python3 scripts/gated_registers.py build/moraine/synth/moraine.v

.. list-table::
   :header-rows: 1

   * - Unit
     - Bank
     - Registers
     - Enable
   * - tester
     - stage 1: S1 partial products, M · S2 products, power and flag pipe
     - 159
     - ``entry_valid[1]``
   * - tester
     - stage 2: ``s1_square``, ``s2_scaled``, pipe
     - 122
     - ``entry_valid[2]``
   * - tester
     - stage 3: ``moment_product``, ``high_partial``, ``low_partial``, pipe
     - 329
     - ``entry_valid[3]``
   * - tester
     - stage 4: ``moment_product_late``, ``high_bound``, ``low_bound``, pipe
     - 233
     - ``entry_valid[4]``
   * - partition BIST
     - accumulator engine, tile engine
     - 139, 103
     - ``start || bist_hold``
   * - drain
     - output queue, tile write data
     - 168, 32
     - ``fifo_push``, ``tp_valid``
   * - flagger
     - ``time_flags``, ``final_flags``
     - 64, 64
     - ``capture_slots``, ``capture_channels``
   * - fusion lane (each of four)
     - held V entry and slot number; neighbour window
     - 65; 138
     - ``entry_valid``; ``window_event``
   * - top BIST
     - March engine
     - 135
     - ``bist_hold``
   * - long integration
     - stage values; memory port and hand-over values
     - 80; 148
     - ``grant_phase``; ``take || late_valid``
   * - result buffer
     - output queue
     - 130
     - ``read_valid_2 || (queue_count != 0)``

The partition goes from 17 gates over 609 of its 2,864 synthesized registers (21.3%) to 27 gates over
2,022 (70.6%), and the top from 8 gates over 428 of 3,631 (11.8%) to 20 gates over 1,733 (47.7%). The
tester's stages loaded every cycle in release 2.0. Their new load condition adds a hold path in front of
each flop, which synthesis maps to 1,904 more cells (21,465 to 23,369, area +2.5%).

Two behaviours differ from release 2.0, both inside the block. The partition's ``rpt_power`` and
``rpt_flags`` ports now hold the last tested entry while ``rpt_valid`` is low, where release 2.0 let them
follow the accumulator's reads; in every cycle with ``rpt_valid`` high they are equal (a scratch
cycle-by-cycle comparison of both RTLs on the runs ``workload``, ``bist``, ``stop`` and ``records``, not
kept). The top's fusion lanes read them only with ``rpt_valid``. The BIST engines of both levels keep
their reset state until the first start, where release 2.0 moved their address and expectation registers
within three cycles of reset; that reaches only the SRAMs' BIST pins while BIST is off.

Mutants on the first gated RTL
------------------------------

Before the layout, ``signoff run ... --only lock,design,bench,coverage,mutants -j 4`` ran on the gated RTL of
each level (the partition's alone, and the top with both levels gated):

.. list-table::
   :header-rows: 1

   * - Level
     - Both benches, all and control
     - Main bench alone, all (release bar 85%)
     - Main bench alone, control (bar 70%)
   * - rfi_band
     - 28 of 30, 17 of 20
     - 25 of 30 (83.3%), below the bar
     - 15 of 20 (75.0%)
   * - moraine
     - 26 of 30, 20 of 20
     - 26 of 30 (86.7%)
     - 20 of 20

The partition's survivors are 15 (``time_flags`` never reset, new), 28 (``passed_ahead`` distance bit,
release 2.0's 25) and control 98, 99 and 107 (release 2.0's 97, 98 and 106). The main bench alone also
misses 3, 9 and 19 (release 2.0's 3 and 9, and 17 renumbered) and control 91 and 105, all caught by the
partition's own bench. Survivor 15 comes from the flagger's capture, which now sits in an ``always_ff`` of its
own behind its gate, and the draw takes each expression's own text. Nothing reads ``time_flags`` before
``capture_slots`` has loaded it, so the lost reset cannot reach a pin by reading the RTL, and sign-off's proof
left it undecided. The bench is locked in this release, so survivor 15 stays, and neither the design nor the
draw is changed for it: the partition misses the release bar on the main bench by one mutant. No gate
enable survived; the one drawn (12, ``u_flagger.g_row[3]`` enable stuck at 1) was proved inert.

The top's survivors are 1, 9, 12 and 27, release 2.0's 0, 9, 13 and 27 renumbered.

Clock trees
-----------

A first trial build of the gated partition put each gate high in the tree with a subtree below it: path
depth 21 to 24 against 15 to 17 in release 2.0, latency 2.70 to 2.75 ns, the registers 528 ps apart by the
timer, and after routing setup +0.038 ns and hold −0.030 ns. ``flow/clone_gates.tcl`` now gives every gate
a copy for each cluster of up to four registers, placed at the cluster and sharing the gate's clock, enable
and test enable, so that each copy takes the place of a buffer near its registers. The partition's tree
also leaves out the size-1 buffer, which the builder had used for the repeaters from the clock port.

.. list-table::
   :header-rows: 1

   * - Partition trial
     - Gates
     - Depth
     - Latency (ns)
     - Setup, hold after routing (ns)
   * - gates as written
     - 27
     - 21 to 24
     - 2.70 to 2.75
     - +0.038, −0.030
   * - a copy for every 8 registers
     - 420
     - 17
     - 2.66 to 2.74
     - +0.057, +0.082
   * - a copy for every 4 registers
     - 692
     - 15 to 16
     - 2.50 to 2.61
     - +0.112, +0.048
   * - every 4, no size-1 buffers
     - 692
     - 16 to 17
     - 2.34 to 2.45
     - +0.148, +0.055

Sign-off's structure, equiv, rtl and clocks checks passed on the copies before they went into the flow.
The latency stays 0.23 to 0.30 ns above release 2.0's 2.08 to 2.15 ns. The gate copy drives its registers
through a small buffer that the builder adds below it, so a gated branch has one cell more than a free one,
and the tree delays the free branches to match. The top's tree follows the partitions' views and absorbs
the difference in its delay chain.

Flat check on the first gated partition
---------------------------------------

The first gated partition (trial build, the RTL above and the clone step) was timed flat with release
2.0's top (``make check-flat-timing`` with ``TOP_FINAL`` and ``TOP_SIGNOFF`` of the clean run of release 2.0)::

    flat timing: moraine func  slow setup wns    0.016 ns tns      0.000 ns unannotated 0
    flat timing: moraine func  fast hold  wns   -0.072 ns tns     -0.990 ns unannotated 0

Hold fails on ``res_data[62]``, whose budget counts from the partition's registers: release 2.0's top delays
its own tree to a partition latency that is now 0.3 ns short. The top was rebuilt against the new views
before any top sign-off. Setup was +0.016 ns, on the stage-1 partial product ``s1_cross`` of the tester,
which also read +0.016 ns with the rebuilt top.

The flat reading and sign-off's differ by the library, not by the hierarchy. Timed alone on its sign-off
parasitics, the ``s1_cross`` path reads +0.337 ns with the flow platform's copy of the slow Liberty
(revision 0.1.3), which sign-off reads, and +0.017 ns with the kit's own (revision 0.1.4), which synthesis,
the flow and the flat check read. The same holds for run r15's kurtosis product (+0.522 ns alone in
sign-off, +0.187 ns flat), so run r15's reading, which put the gap on the top's clock path, was wrong.
Synthesis did map that product's first stages to size-1 cells with fanouts of four to seven, and repair left
them above its margin. Both partition repairs now ask 0.90 ns of setup uncertainty at the tester's
stage-1 and kurtosis product registers (364 registers); views and sign-off keep the clock's own 0.26 ns.
On release 2.0's tree stage this took the product's worst post-tree slack from +0.23 to +0.88 ns. With it the
trial's flat setup rose to +0.322 ns, and no other endpoint lay below +0.35 ns.

Build and record
----------------

Both levels were built from commit c5902f7 (the RTL of commit 7f839d5) and recorded with ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` in the development build (95 min, beside the mutant runs above). Its
excerpts are ``runs/signoff/rfi_band_r16_record.txt`` and ``runs/signoff/moraine_r16_record.txt``::

    PASS  power        3 of 3 items passed, 1332 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS rfi_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  power        5 of 5 items passed, 1237 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS moraine: 30 passed; not applicable: frozen, rebuilt, faults, record
    scan shift: PASS, 21 chains of moraine, lengths [733, 734, ..., 873, 873, 873, 873, 83]
    xprop: PASS, no control output of moraine unknown in 400 cycles after a 200 ns reset
    bist: PASS, clean runs and 22 fault runs on moraine, rfi_band
    flat timing: moraine func  slow setup wns    0.322 ns tns      0.000 ns unannotated 0
    flat timing: moraine shift fast hold  wns    0.003 ns tns      0.000 ns unannotated 0
    ir/em: drop of all levels 0.106% (1.27 mV) at 1.25 times peak, within the 2% limit
    ir/em: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - rfi_band 2.0 (r15)
     - rfi_band 2.1
     - moraine 2.0 (r15)
     - moraine 2.1
   * - Power on the workload, typical corner (goal)
     - 33.1 mW
     - 25.3 mW (29.0)
     - 158.4 mW
     - 121.8 mW (139.0)
   * - Setup, hold, sign-off (ns)
     - +0.197, +0.064
     - +0.206, +0.091
     - +0.689, +0.066
     - +0.815, +0.063
   * - Flat timing, setup and hold, every mode (ns)
     -
     -
     - +0.187, +0.014
     - +0.322, +0.003
   * - Clock latency, sign-off's mean (ns)
     - 2.11
     - 2.44
     - 2.71
     - 3.00
   * - Synthesized cells; placed cells, spares and diodes included
     - 21,461; 27,060
     - 23,365; 30,224
     - 23,272; 28,801
     - 23,467; 30,273
   * - Drop at 1.25 times peak
     - 0.028%
     - 0.022%
     - 0.099%
     - 0.084%
   * - Worst wire, worst via (share of 70% of the DC limit)
     - 27.5%, 4.4%
     - 21.1%, 2.5%
     - 22.5%, 21.2%
     - 33.1%, 16.3%
   * - Lines, branches (main bench)
     - 99.2%, 99.3%
     - 99.2%, 96.7%
     - 99.3%, 96.8%
     - 99.3%, 95.3%

The timing targets of release 2.1 hold: setup at least +0.15 ns at the partition and +0.60 ns at the top,
hold at least the 0.05 ns repair margin at each level, and flat setup at least +0.30 ns with flat hold
above zero in every mode. The worst flat setup path is now the tester's bound adder (``high_partial[1][1]``
to ``high_bound[67]``, +0.322 ns), the stage-1 and kurtosis products having moved up with the repair above.
The worst flat hold path is the top's ``res_ready`` input into ``res_valid`` (+0.008 ns in function mode,
+0.003 ns in shift mode), a budget path of the top's own, where release 2.0's was the ``res_data`` outputs
(+0.014 ns); it is thin, and above zero as the target asks. The top's worst wire rose to 33.1% of the
allowed share on a Metal1 cell rail of ``VDD``, with the new clock-gate copies near it, and stays under the
limit. The grid is the same as in release 2.0.

Breakdown after
---------------

``make power-breakdown`` on the development build. Partition, 25.268 mW::

    unit                           regs  clock network      registers          logic         macros   leakage     total
    u_accumulator                   212          0.286          1.329          0.178         10.550    0.0006    12.344
    u_drain                        1068          1.523          1.390          0.051          0.533    0.0019     3.499
    (clock trunk)                     0          3.426          0.000          0.005          0.000    0.0002     3.432
    u_tester                        971          1.257          0.903          0.856          0.000    0.0026     3.018
    u_detector                      142          0.166          1.013          0.560          0.000    0.0003     1.738
    u_slot                           74          0.047          0.349          0.007          0.000    0.0001     0.403
    u_regs                          202          0.110          0.185          0.000          0.000    0.0002     0.295
    u_bist                          261          0.159          0.109          0.018          0.000    0.0003     0.287
    (unattributed)                    2          0.004          0.011          0.226          0.000    0.0004     0.241
    u_reset_sync                      2          0.000          0.011          0.000          0.000    0.0000     0.011
    total                          2934          6.976          5.300          1.901         11.084    0.0065    25.268

Top's own logic, 20.742 mW (121.8 mW with four partitions)::

    unit                           regs  clock network      registers          logic         macros   leakage     total
    fusion lanes                   2066          2.970          4.741          0.177          0.000    0.0036     7.891
    u_datapath.u_long_integration    579          0.764          2.125          0.284          1.417    0.0012     4.591
    u_datapath.u_result_buffer      415          0.403          1.392          0.034          1.376    0.0009     3.206
    (clock trunk)                     0          3.144          0.000          0.000          0.000    0.0001     3.144
    (unattributed)                    0          0.050          0.000          0.539          0.000    0.0003     0.588
    u_core_regs                     189          0.164          0.291          0.005          0.000    0.0003     0.461
    u_top_bist                      181          0.085          0.230          0.001          0.000    0.0003     0.316
    u_datapath.u_fusion              55          0.029          0.250          0.004          0.000    0.0001     0.284
    total                          3669          7.689          9.210          1.044          2.793    0.0069    20.742

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - rfi_band 2.0
     - rfi_band 2.1
     - moraine own 2.0
     - moraine own 2.1
   * - Clock network, gates and buffers
     - 6.244
     - 6.976
     - 6.022
     - 7.689
   * - Registers (internal, mostly clock pin, and output switching)
     - 12.460
     - 5.300
     - 15.281
     - 9.210
   * - Logic
     - 3.340
     - 1.901
     - 1.780
     - 1.044
   * - Macros
     - 11.080
     - 11.084
     - 2.793
     - 2.793
   * - Leakage
     - 0.006
     - 0.007
     - 0.007
     - 0.007

The registers give back 7.2 mW in the partition and 6.1 mW at the top, and the logic behind the held
stages 1.4 and 0.7 mW. The clock network itself costs 0.7 and 1.7 mW more: every gate copy's clock pin
switches in every cycle, and the top's delay chain grew from 7 to 12 buffers to match the partitions' later
arrival.
Every change that was made shows a saving in its unit, so none was taken out. The tester falls from 8.8 to
3.0 mW, the BIST engines from 1.5 to 0.3 mW, the lanes from 12.4 to 7.9 mW and the top's BIST engine from
1.0 to 0.3 mW. The long integration saves least (4.76 to 4.59 mW), since its stage values load every other
cycle and its gate copies' clock power eats most of what the registers give back.

The routed pictures ``runs/rfi_band_routed.png`` and ``runs/moraine_routed.png`` are from this build, and
so is ``runs/moraine_small.png`` in the README, drawn at commit 2f1e311 by the rule added there.

Hand-off
--------

``make handoff THREADS=2`` on the development build passed its read-back, 40 of 40, beside the clean run's
sign-off rather than on an idle machine. ``runs/handoff/summary.txt`` and ``runs/handoff/ir_em.txt`` are
from this run. The port budgets of both levels equal release 2.0's line for line (``runs/handoff/*_ports.txt``
stand as written in run r15), and the views' delay tables grew with the partition's later clock, for
example the partition's slow view from a sum of 43,315 to 46,533.

Clean run
---------

Commit 902bcd4, which records the figures above, was cloned beside the locked limits with ``build/`` linked
to an empty folder under ``/var/cache``, and ``make signoff THREADS=8`` ran there without ``--record`` (83 min
43 s, beside the hand-off and the top's extra DRC rules on the development build). Its excerpts are
``runs/signoff/rfi_band_r16.txt`` and ``runs/signoff/moraine_r16.txt``::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rfi_band: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS moraine: 31 passed; not applicable: frozen, rebuilt, faults
    scan shift: PASS, 21 chains of moraine, lengths [733, 734, ..., 873, 873, 873, 873, 83]
    xprop: PASS, no control output of moraine unknown in 400 cycles after a 200 ns reset
    bist: PASS, clean runs and 22 fault runs on moraine, rfi_band
    flat timing: moraine func  slow setup wns    0.322 ns tns      0.000 ns unannotated 0
    flat timing: moraine shift fast hold  wns    0.003 ns tns      0.000 ns unannotated 0
    ir/em: PASS

Lock, record and the power goals passed at both levels, so every recorded figure repeated from an empty
build folder (power 25.268 and 121.812 mW, setup +0.206 and +0.815 ns, hold +0.091 and +0.063 ns), and
``make checks`` passed.

Landing CI and the floorplan check
----------------------------------

The CI run on commit 342c8ed, which landed the records above, failed at one step of its 11, the partition's
floorplan check on the stitched stage that CI lays out itself::

    FAIL: utilization 54.2% at the floorplan, target 52% within 2 points
    ci: 10 passed, 1 failed in 1095 s

The figure counted the 756 spare cells (10,859 um²), which the floorplan has placed since release 2.0 and
which came after the check was written. The specification defines the starting utilization as the design's
cells, scan flops included, and macros over the core. Without spare cells the partition stands at 53.4%
(release 2.0: 52.2%). Comparing the two releases' scan-swap databases by cell type, release 2.1 adds about
15,300 um², mostly in the tester's load conditions (``o21ai``, ``a22oi``, ``nand2`` and inverters) and ten
more gates. Commit 1b9aa19 judges the figure without spare cells and prints the one with them, unjudged; the
check still fails on its bad floorplan (3107.8%). ``make checks`` had not run the floorplan check, so the
clean run did not see it; it now runs the check on both placed levels, and ``make checks-selftest`` runs the
bad case.

``make checks THREADS=8`` then ran again in the clean clone, brought to commit 2f1e311 (no layout input
changed, so every stage stood), and passed in 689 s, alone on the machine::

    pass: starting utilization 53.4% at the floorplan without spare cells, target 52% within 2 points
    info: 54.2% with the 756 spare cells (10859 um2), not judged
    ir/em: PASS

CI
--

``.ci/run`` in a fresh clone of commit 1b9aa19 with an empty HOME, alone on the machine, passed its 11
steps in 1,198 s (about 20 minutes, the aim of this release)::

    ci: 15 cores, 4 threads for layout, 5 simulation jobs for each level
    == layout: floorplan-rfi_band passed in 5 s
    == moraine: signoff-moraine passed in 1046 s
    == rfi_band: signoff-rfi_band passed in 1198 s
    ci: 11 passed, 0 failed in 1198 s

The partition's mutants (1,196 s) set the time; the layout lane ends within 4 minutes.

The same run on a fresh clone of commit 5d1962a, which adds only records and the release-checks target, passed
its 11 steps in 1,173 s, alone on the machine.

Release checks
--------------

The clean clone was brought to commit fbb29d3, which changes no input of either layout, so every stage of
the clean build of 902bcd4 stood. ``make release-checks`` stopped after the partition's run when that run
failed, so the top's never ran; commit fbb29d3 runs both levels and fails if either does. ``make
release-checks THREADS=8`` then ran both levels at the release bars (4,017 s, alone on the machine). Its
excerpts are ``runs/signoff/rfi_band_release_r16.txt`` and ``runs/signoff/moraine_release_r16.txt``::

    PASS  gatesim      24 of 24 items passed, 1672 s
    FAIL  mutants      1 of 2 items passed, 2038 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 2 set aside)
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL rfi_band (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
    PASS  gatesim      24 of 24 items passed, 1596 s
    PASS  mutants      2 of 2 items passed, 1967 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail rfi_band: build/signoff/rfi_band-release/report.json says FAIL
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL moraine (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

The partition's main bench catches 25 of 30 mutants (83.3%, bar 85%) and 15 of 20 of the control set (75.0%,
bar 70%), as the run on the first gated RTL found: survivors 3, 9, 15, 19 and 28, and control 91, 98, 99, 105
and 107. The top meets both of its bars, 26 of 30 (86.7%) and 20 of 20, with survivors 1, 9, 12 and 27, and
fails only its levels check, which reads the partition's release verdict. Every other check passes at both
levels at the release bars, with gate simulation of all 24 runs on the final netlists. The main bench's runs
took 41 s and 47 s there, over the 40 s that sign-off suggests. Release 2.1 is therefore not released; it
misses the release bar by one mutant at the partition, and the locked bench cannot change in this release.

Top's extra DRC rules
---------------------

The run of ``make drc-extra-moraine`` on the development build, started beside the clean run, ended with the
session before it gave a verdict, so it counts as not run. ``make drc-extra-moraine THREADS=12`` then ran on
the top's GDS of the clean build, alone on the machine (``runs/signoff/moraine_extra_drc_r16.txt``)::

    PASS  drc          3 of 3 items passed, 2715 s
            note: black boxes, not checked inside: rfi_band (passed in /var/cache/rel21-build/signoff/rfi_band/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

The run took 45 min 20 s. As in release 2.0, the top's run reads the partitions and the kit's SRAMs as black
boxes; inside the partition, the clean run's sign-off ran the kit's rules with the extra decks and passed.

Hand-off on the clean build
---------------------------

``make handoff THREADS=4`` in the clean clone at commit fbb29d3 passed its read-back, 40 passed and 0 failed
in 411 s, alone on the machine. Its summary, port budgets and grid report lines equal those of the
development build in ``runs/handoff/`` line for line.

Not run or open
---------------

* Release 2.1 misses the release bar at the partition: its main bench alone catches 25 of 30 mutants (83.3%)
  against 85%, and ``make release-checks`` fails there and, through its levels check, at the top. The miss
  cannot stand in ``signoff/pending``: a row there fails the ordinary sign-off, whose mutants check passes on
  both benches, and a release run accepts no pending row. The bench is locked, and neither the design nor
  the draw changes to remove a survivor, so no attempt at the bar is open in this release.
* Flat hold is +0.003 ns (shift mode), on the top's ``res_ready`` input.
* The partition's clock latency is 0.23 to 0.30 ns above release 2.0's.
* The partition's starting utilization is 53.4% without spare cells, 1.2 points above release 2.0's, within
  the floorplan check's 2 points of 52%.
* No proof of equal behaviour at the block's ports was run. The locked bench, gate simulation of every run
  on both netlists and the cycle-by-cycle comparison of the partition's ports stand in for it.
