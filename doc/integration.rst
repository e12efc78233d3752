Moraine-RFI integration guide
=============================

Moraine-RFI is delivered to the chip as one hard block, ``moraine``, built in IHP SG13G2 at 115.2 MHz. The
block contains four copies of the band partition ``rfi_band`` around a horizontal spine that holds the top's
own logic and its two 512x64 SRAMs. Its signal pins sit on the die edges, its supply enters through its own
TopMetal2 straps, and it is timed as a black box through its Liberty views. This guide gives what you need to
place, power, clock, constrain and test the block. Ports, packets and registers are specified in the
Moraine-RFI interface document, and behaviour in the Moraine-RFI specification.

Figures in this guide are those of release 1.0 and come from run r10, the release run of a clean clone of
commit 55a8c4a, whose whole sign-off gives ``SIGNOFF PASS`` for the partition and for the top, where no later
run changed them. Releases 2.0 to 2.2 keep that die, core and pins. Figures that depend on the layout, such
as timing, power, drop and chain lengths, come from run r16 (``runs/r16_release_2_1.rst``), the build of
release 2.1, or from run r18 (``runs/r18_release_2_2.rst``), the build of release 2.2, and each names its run.

Release 2.2
-----------

Release 2.2 is release 2.1 with two faults of its RTL mended and both levels rebuilt. Two behaviours change
at the block's ports:

* With bands at different time widening (WIDEN's Wt), a record is no longer dropped while the east stream
  keeps up. The top now holds ``rei_ready`` of a band whose next value would open a record while no result
  half is empty, also while ``RUN`` is set, and drops the record only when both halves hold complete records
  that wait for the east stream. With L = 1 and Wt of 2 in one band and 0 in the others, release 2.1
  dropped 2 of the 9 records of a nine-slot run with ``res_ready`` always high (run r18). A held east stream still
  keeps the first two records and drops the later ones while ``RUN`` is set.
* A core reset during memory BIST no longer changes a macro's BIST enable next to an access. The BIST enable
  now falls at the first ``clk`` edge in reset, so keep ``clk`` running while ``rst_n`` is low, as the
  reset's 200 ns minimum already implies.

The register map, ports, pins, constraints, power goals and scan chains' number and pins are release 2.1's.
Replace every layout view of both levels: the GDS, netlists, LEF abstracts, timing views and parasitics.
The state of release 2.2 is in the README's table of targets and in run r18's record.

Release 2.1
-----------

Release 2.1 lowers the power of the block without changing what it does or how it is integrated. Release
2.0's registers were clocked in every cycle, though many of them hold useful data in a small part of each
2,048-cycle slot. Release 2.1 gates the clocks of the partition's tester stages, BIST engines, drain queue
and flag captures, and of the top's fusion lanes, BIST engine, long integration and result buffer, each by
the condition on which its registers load. Both levels are rebuilt from the RTL of commit 7f839d5.

.. list-table::
   :header-rows: 1

   * - Figure, workload at the typical corner
     - Release 2.0 (r15)
     - Release 2.1 (r16)
   * - Partition power
     - 33.1 mW
     - 25.3 mW
   * - Top power with its four partitions
     - 158.4 mW
     - 121.8 mW
   * - Drop of both levels added, 1.25 times peak
     - 0.127%
     - 0.106%

Plan your supply with release 2.1's power and drop. The register map, the ports and pins, the constraints in
``constraints/``, the scan chains' number, pins and lengths, and the behaviour at the block's ports are those
of release 2.0, and the testbench of release 2.0 passes on release 2.1 unchanged. At the partition's ports,
``rpt_power`` and ``rpt_flags[1:0]`` now hold their last entry while ``rpt_valid`` is low, as the interface
document states, and ``rpt_flags[2]`` is valid only with ``rpt_valid``, as before. Inside the partition, the
BIST engines keep their reset state until their first start. Neither change shows at the block's ports,
since the top reads the reports only while they are valid.

What you must replace: the top's GDS, netlist, LEF abstract and timing views, the partition's GDS, LEF
abstract and timing views, and the parasitics of both levels. The SDC is unchanged. The clock tree now has a
copy of a clock gate near every four gated registers, and the partition's insertion delay is 2.34 to 2.45 ns
at the slow corner against 2.08 to 2.15 ns in release 2.0, which the partition's timing views carry.

State of release 2.1 (run r16): a clean clone with an empty build folder gives ``SIGNOFF PASS`` at both
levels with the power goals, and ``make checks``, ``make handoff`` (40 of 40 read back) and the top's extra
DRC rules pass on that build. ``make release-checks`` fails: the partition's main bench alone catches 25 of
30 mutants against the release bar of 85%, and the top's run fails only where it reads the partition's
verdict. The testbench is no longer locked. The interface document now gives the partition's port rules and
its reset window, which the partition's bench checks in every cycle (run r17). Release 2.2 replaces release
2.1, whose RTL holds the two faults that release 2.2 mends.

Release 2.0
-----------

Release 2.0 is a full rebuild of both levels from the RTL of commit 2e2e553, which holds the stop fixes that
release 1.1 made as an ECO. In release 1.0 an M below the specified 16, written by mistake, could leave
``BUSY`` set until a core reset, in an overloaded run at M below 8 and at M = 1 with silent, short or resuming
sample streams (design review rows R17 to R21 and R23 to R29). Release 1.1 fixed these cases by an ECO on
release 1.0's routed databases, but it missed its goals on rerouted nets and is not signed off. Release
2.0 places and routes the fixed logic afresh and adds spare cells to both levels, so that a later small fix
can be made in the metal layers alone (see Spare cells).

For M from 16 to 1,024 the behaviour that the specification gives is unchanged, and the bench's in-range runs
pass on release 1.0's RTL and on the fixed RTL alike (run r14, where the fixed RTL was release 1.1's ECO). An
M from 1 to 15 is still outside the specified range and gives unspecified sums, but every run now stops. With
``res_ready`` held high, ``BUSY`` falls within M · 128 + 27,648 cycles of the write that clears ``RUN``, as the
specification's section on late slots derives, and ``LATE_SLOTS`` counts the slots that left late. The rule
of release 1.0, that software must keep M from 16 to 1,024 so that a run can be stopped, is therefore lifted.
Keep M in that range when you need sums that the specification defines.

The block looks the same from outside:

* The die, the core and every pin position are those of release 1.0. Run r15's record compares the LEF
  outline, the pins and the top's ports with release 1.0. The grid script places the TopMetal2 straps and
  the supply taps from the core and die sizes. ``make integration-tables`` on run r15's layout writes the
  tables of this guide unchanged, and the hand-off's port budgets equal release 1.0's.
* The ports of ``moraine`` and ``rfi_band`` are unchanged in the RTL since commit 55a8c4a.
* The register map is unchanged. Since commit 55a8c4a the Moraine-RFI interface document has changed only the
  descriptions of M in ``TOP_INTEGRATION`` and of ``LATE_SLOTS``, which now state the behaviour above. Every
  address, field, reset value and access is as in release 1.0.
* The constraints in ``constraints/`` are unchanged since commit 55a8c4a, and with them the port budgets.
  ``git log 55a8c4a.. -- constraints/`` lists no commit.
* The scan chains keep their number and their pins. Their lengths change, because the registers of the fixes
  and the spare flops are stitched into them: 733 and 734 flops in each partition chain, 873 in each of the
  top's four chains and 83 in its last (run r15).

What you must replace:

.. list-table::
   :header-rows: 1

   * - View
     - Release 2.0
   * - Top GDS
     - new, merged with the new partitions
   * - Top netlist and timing views
     - new, from the rebuilt top, whose long integration changed
   * - Top LEF abstract
     - written again from the new layout, with the outline and pins of release 1.0
   * - Partition GDS, LEF abstract and timing views
     - new, for the rebuilt ``rfi_band``
   * - Parasitics
     - new, from the new layouts
   * - Constraints (``sdc/`` of the hand-off)
     - unchanged in ``constraints/``. The hand-off's files name the clock reference pins of the layout, so
       replace your copy only if they differ from release 1.0's.

Release 2.0 is signed off. A clean clone with an empty build folder gives ``SIGNOFF PASS`` at both levels,
``make checks`` passes on it, both levels pass the release bars (``make release-checks``), and ``make handoff``
passes its read-back (run r15). Release 1.1 is replaced by release 2.0, and its views can be built only from
an older checkout (commit 6062888, the ECO stages of run r14).

Outline and orientation
-----------------------

The block is a rectangle with every layer from Metal1 to TopMetal2 obstructed over its whole area. Its
abstract declares no symmetry, so place it in orientation N, for which the pin edges below hold. The
partitions sit in two rows of two, with 40 um channels between them and a 20 um margin to the die edge,
and the spine runs east to west between the rows.

.. generated outline begin
.. Written by scripts/handoff_tables.py from the routed top's DEF and the top's sign-off configuration; do not edit by hand.

The die is 3,019.68 × 2,457.00 um, with its origin at the south-west corner. The hard instances are placed as follows (origin of the placed instance, in um).

.. list-table::
   :header-rows: 1
   :widths: 30 40 12 12 12

   * - Instance
     - Master
     - x
     - y
     - Orientation
   * - ``u_band0``
     - ``rfi_band``
     - 20.16
     - 1500.66
     - N
   * - ``u_band1``
     - ``rfi_band``
     - 20.16
     - 22.68
     - FS
   * - ``u_band2``
     - ``rfi_band``
     - 1529.76
     - 1500.66
     - FN
   * - ``u_band3``
     - ``rfi_band``
     - 1529.76
     - 22.68
     - S
   * - ``u_datapath.u_long_integration.u_memory.u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2205.04
     - 966.34
     - FS
   * - ``u_datapath.u_result_buffer.u_memory.u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2205.04
     - 1299.32
     - N

.. generated outline end

Pins
----

Every signal pin is on Metal2 to Metal5, at a minimum spacing of 0.84 um. The sample streams and pulse-blank
outputs are on the west edge, next to the channelizers, and the result stream is on the east edge. The clock,
reset, register ring, test port and scan pins come in at the south edge through the channel between
``u_band1`` and ``u_band3``. Coordinates below are the pin centres along the edge, in um from the die's
south-west corner.

.. generated pins begin
.. Written by scripts/handoff_tables.py from the routed top's DEF and the top's sign-off configuration; do not edit by hand.

.. list-table::
   :header-rows: 1
   :widths: 10 30 10 10 12 12

   * - Edge
     - Pins
     - Dir
     - Layer
     - From (um)
     - To (um)
   * - east
     - ``res_data[63:0]``
     - output
     - Metal3, Metal5
     - 1193.64
     - 1278.48
   * - east
     - ``res_last``
     - output
     - Metal3
     - 1242.36
     - 1242.36
   * - east
     - ``res_valid``
     - output
     - Metal3
     - 1245.72
     - 1245.72
   * - east
     - ``res_ready``
     - input
     - Metal3
     - 1246.56
     - 1246.56
   * - south
     - ``rng_in_data[7:0]``
     - input
     - Metal2, Metal4
     - 1492.80
     - 1503.36
   * - south
     - ``scan_in[20:0]``
     - input
     - Metal2, Metal4
     - 1493.76
     - 1523.52
   * - south
     - ``scan_out[20:0]``
     - output
     - Metal2, Metal4
     - 1498.56
     - 1519.68
   * - south
     - ``rng_in_valid``
     - input
     - Metal4
     - 1501.44
     - 1501.44
   * - south
     - ``scan_en``
     - input
     - Metal4
     - 1504.32
     - 1504.32
   * - south
     - ``rng_rst_n``
     - input
     - Metal2
     - 1505.28
     - 1505.28
   * - south
     - ``clk``
     - input
     - Metal2
     - 1509.12
     - 1509.12
   * - south
     - ``rng_clk``
     - input
     - Metal4
     - 1510.08
     - 1510.08
   * - south
     - ``rng_out_valid``
     - output
     - Metal2
     - 1510.08
     - 1510.08
   * - south
     - ``rst_n``
     - input
     - Metal2
     - 1511.04
     - 1511.04
   * - south
     - ``test_mode``
     - input
     - Metal4
     - 1511.04
     - 1511.04
   * - south
     - ``tck``
     - input
     - Metal2
     - 1519.68
     - 1519.68
   * - south
     - ``tdi``
     - input
     - Metal4
     - 1520.64
     - 1520.64
   * - south
     - ``tdo``
     - output
     - Metal2
     - 1520.64
     - 1520.64
   * - south
     - ``tms``
     - input
     - Metal4
     - 1521.60
     - 1521.60
   * - south
     - ``trst_n``
     - input
     - Metal2
     - 1521.60
     - 1521.60
   * - south
     - ``rng_out_data[7:0]``
     - output
     - Metal2, Metal4
     - 1524.48
     - 1527.36
   * - west
     - ``smp1_data[15:0]``
     - input
     - Metal3, Metal5
     - 966.84
     - 974.40
   * - west
     - ``smp3_data[15:0]``
     - input
     - Metal3, Metal5
     - 966.84
     - 981.96
   * - west
     - ``pblank[3:0]``
     - output
     - Metal3, Metal5
     - 967.68
     - 1490.16
   * - west
     - ``smp1_first``
     - input
     - Metal5
     - 973.56
     - 973.56
   * - west
     - ``smp1_valid``
     - input
     - Metal5
     - 974.40
     - 974.40
   * - west
     - ``smp3_first``
     - input
     - Metal5
     - 981.12
     - 981.12
   * - west
     - ``smp3_valid``
     - input
     - Metal5
     - 981.96
     - 981.96
   * - west
     - ``smp2_first``
     - input
     - Metal5
     - 1475.04
     - 1475.04
   * - west
     - ``smp2_valid``
     - input
     - Metal3
     - 1475.04
     - 1475.04
   * - west
     - ``smp2_data[15:0]``
     - input
     - Metal3, Metal5
     - 1475.88
     - 1481.76
   * - west
     - ``smp0_first``
     - input
     - Metal5
     - 1482.60
     - 1482.60
   * - west
     - ``smp0_valid``
     - input
     - Metal3
     - 1482.60
     - 1482.60
   * - west
     - ``smp0_data[15:0]``
     - input
     - Metal3, Metal5
     - 1483.44
     - 1489.32

.. generated pins end

The tables in this guide that come from the layout are written by ``make integration-tables``, which reads
``$(BUILD)/moraine/final.def`` and the top's sign-off configuration. They were generated from the layout of
run r10, and the layouts of release 2.0 (run r15) and release 2.1 (run r16) give the same tables.

Power
-----

The block has one supply (``VDD``) and one ground (``VSS``) at 1.2 V. Inside it, each partition has Metal5
horizontal straps, denser over its accumulator SRAMs, and TopMetal1 vertical straps that cover at least 20%
of its width per rail. The top adds Metal1 rails and Metal5 straps for the spine's cells, a Metal5 grid over
its two SRAMs and TopMetal1 straps in the spine, channels and margins. Horizontal TopMetal2 straps run across
the whole die and join every TopMetal1 strap that they cross. These TopMetal2 straps are the block's supply
pins.

.. generated supply begin
.. Written by scripts/handoff_tables.py from the routed top's DEF and the top's sign-off configuration; do not edit by hand.

.. list-table::
   :header-rows: 1
   :widths: 8 12 8 10 10 18 18

   * - Rail
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - Centres, y (um)
     - Span, x (um)
   * - ``VDD``
     - TopMetal2
     - 20
     - 20.00
     - 122.44
     - 95.90 to 2422.26
     - 0.00 to 3019.68
   * - ``VSS``
     - TopMetal2
     - 20
     - 20.00
     - 122.44
     - 34.68 to 2361.04
     - 0.00 to 3019.68

.. generated supply end

You must bring each rail to five taps on the outermost TopMetal2 straps, three on the north strap and two on
the south strap. These are the points that sign-off used as ideal sources, so your grid must land on them
directly. TopMetal2 is the top metal of the process, so your supply straps join the
block's on TopMetal2 itself and overlap the strap at each tap. The straps also reach the west and east die
edges, but a connection there was not analysed.

.. generated taps begin
.. Written by scripts/handoff_tables.py from the routed top's DEF and the top's sign-off configuration; do not edit by hand.

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15

   * - Rail
     - Layer
     - x (um)
     - y (um)
   * - ``VDD``
     - TopMetal2
     - 503.28
     - 2422.26
   * - ``VDD``
     - TopMetal2
     - 1509.84
     - 2422.26
   * - ``VDD``
     - TopMetal2
     - 2516.40
     - 2422.26
   * - ``VDD``
     - TopMetal2
     - 754.92
     - 95.90
   * - ``VDD``
     - TopMetal2
     - 2264.76
     - 95.90
   * - ``VSS``
     - TopMetal2
     - 503.28
     - 2361.04
   * - ``VSS``
     - TopMetal2
     - 1509.84
     - 2361.04
   * - ``VSS``
     - TopMetal2
     - 2516.40
     - 2361.04
   * - ``VSS``
     - TopMetal2
     - 754.92
     - 34.68
   * - ``VSS``
     - TopMetal2
     - 2264.76
     - 34.68

.. generated taps end

The specification's drop limit is 2% per rail at 1.25 times the peak power of the full-rate workload,
counted from the taps inward. The block shares it between its levels as 1.2% for the top and 0.4% for a
partition at peak power, which is 2% in all at 1.25 times peak. The drop of your own grid up to the taps is
not part of it, and is yours to budget. The measured drops are below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Worst static drop, top, 1.25 times peak
     - 0.084% (1.01 mV)
     - r16
   * - Worst static drop, partition, 1.25 times peak
     - 0.022% (0.26 mV)
     - r16
   * - Drop of both levels added, 1.25 times peak
     - 0.106% (1.27 mV), against 2%
     - r16
   * - Worst wire current density, 1.25 times peak
     - 33.1% of 70% of the DC limit (top, ``VDD``, Metal1 cell rail)
     - r16
   * - Worst via current density, 1.25 times peak
     - 16.3% of 70% of the DC limit (top, ``VSS``, TopVia2 next to a supply tap)
     - r16
   * - Power on the workload, typical corner
     - 121.8 mW for the top with its SRAMs and partitions, 25.3 mW for each partition
     - r16

Keep-outs
---------

The block's abstract obstructs Metal1 to TopMetal2 over the whole die, so you must not route over it. Leave
the pin edges free of blockages so that each pin can be reached on its own layer. Inside the block, the
placed cells keep a 10 um halo around every SRAM and partition. No keep-out reaches outside the die.

Clocks and resets
-----------------

The three clocks are asynchronous to each other and must run without stopping. In shift mode the tester
drives ``clk`` and ``rng_clk`` at the test clock's rate.

.. list-table::
   :header-rows: 1

   * - Clock
     - Function and BIST
     - Shift
     - Domain
   * - ``clk``
     - 8.68 ns (115.2 MHz)
     - 50 ns
     - Partitions, core registers, fusion, long integration, results, memory BIST
   * - ``rng_clk``
     - 40 ns (25 MHz)
     - 50 ns
     - Register ring node
   * - ``tck``
     - 50 ns (20 MHz)
     - 50 ns
     - Test access port

The constraints give every clock 260 ps of setup uncertainty and 50 ps of hold uncertainty, with 5% OCV on
cells and nets. Port budgets count from the mean clock arrival at the block's registers, so your own clock
tree only has to deliver each clock to its pin.

Each reset is active low, asserts asynchronously and is released through a two-stage synchronizer in its
own domain. Every reset must be held low for at least 200 ns, which is four periods of ``tck``. The reset
wire inside the block is bounded to 4.3 ns from the pin (25 ns in shift mode). In test mode the raw reset
pins drive every register's clear directly, so the tester controls them.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
     - What it resets alone
   * - ``rst_n``
     - ``clk``, and every partition through its own synchronizer
     - 200 ns
     - Core registers, partitions, result stream and a running BIST
   * - ``rng_rst_n``
     - ``rng_clk``
     - 200 ns
     - Register ring node
   * - ``trst_n``
     - ``tck``
     - 200 ns
     - Test access port

Port budgets
------------

Each budget is the external delay that the block's constraints assume at the pin, counted from the mean
clock arrival at its registers. Your side must deliver inputs no later than the input delay and take outputs
no earlier than the period minus the output delay. The budgeted inputs of each mode are assumed to be driven
by an ``sg13g2_buf_2`` (the sample, result-ready, ring and test-port inputs in function and BIST modes, and
the test-port, scan enable, test mode and scan inputs in shift mode), every other input by an
``sg13g2_buf_4``, and every output drives 20 fF.

.. list-table:: Top ports in function and BIST modes
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``smpB_valid``, ``smpB_first``, ``smpB_data``
     - ``clk``
     - 5.6
     -
   * - ``pblank``
     - ``clk``
     -
     - 5.6
   * - ``res_ready``
     - ``clk``
     - 3.9
     -
   * - ``res_valid``, ``res_data``, ``res_last``
     - ``clk``
     -
     - 3.9
   * - ``rng_in_valid``, ``rng_in_data``
     - ``rng_clk``
     - 20
     -
   * - ``rng_out_valid``, ``rng_out_data``
     - ``rng_clk``
     -
     - 20
   * - ``tms``, ``tdi``
     - ``tck``
     - 25
     -
   * - ``tdo``
     - ``tck``
     -
     - 25
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - ``clk``
     - 4.34
     - 4.34
   * - ``scan_in[20]``, ``scan_out[20]``
     - ``rng_clk``
     - 20
     - 20

In shift mode ``scan_in`` and ``scan_out`` get 25 ns, the ring ports get 25 ns of the 50 ns shift period
and the other ports keep the delays above. The resets have no budget of their own. Each is timed from the
edge of its own clock and bounded to 4.3 ns inside the block.

``tdo`` is launched on the rising edge of ``tck``, half a cycle earlier than IEEE 1149.1 asks, so that the
25 ns output budget leaves half a period. Capture it on the next rising edge.

The partition ports are inside the block and need no action from you. They are listed so that you can judge
the crossings of the spine. The sample inputs reach the block's pins 5.6 ns after the edge, and ``pblank``
must leave them 5.6 ns before the next, which leaves 3.08 ns, or 35% of the period, for each crossing of the
spine and the partition's port logic. The top takes 1.6 ns of it for up to 2.4 mm of buffered wire, and the
partition keeps 1.48 ns. Every other partition port is registered on both sides and gets half a period.

.. list-table:: Partition ports
   :header-rows: 1

   * - Ports
     - Input delay (ns)
     - Output delay (ns)
     - Left inside the partition (ns)
   * - ``smp_valid``, ``smp_first``, ``smp_data``
     - 7.2
     -
     - 1.48
   * - ``pblank``
     -
     - 7.2
     - 1.48
   * - ``cfg_``, ``run``, ``slot_strobe``, ``fus_``, ``rei_ready``, ``bist_start``
     - 4.3
     -
     - 4.38
   * - ``cfg_ack``, ``cfg_rdata``, ``rpt_``, ``rei_``, ``bist_done``, ``bist_fail``
     -
     - 4.3
     - 4.38
   * - ``scan_in``, ``scan_out`` (shift mode)
     - 25
     - 25
     - 25

The hand-off holds both tables port by port and mode by mode, with drivers and loads, as
``budgets/moraine_ports.txt`` and ``budgets/rfi_band_ports.txt``.

Scan
----

Every flop is on a scan chain except those of the test access port. Each chain holds flops of one clock and
one edge, and shifts on the rising edge. The clock gates are the library's latch-based ``sg13g2_slgcp_1``,
with ``scan_en`` on their test enable.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each chain
   * - 0 to 15, chain 4B+i being chain i of ``u_bandB``
     - ``clk``
     - 733, 734, 733, 734 for chains i = 0 to 3 of every partition
   * - 16 to 19
     - ``clk``
     - 873, 873, 873, 873
   * - 20
     - ``rng_clk``
     - 83

The chain lengths are those of run r16 (release 2.1, equal to release 2.0's), read from the scan stitching
log of each level, spare flops included. The longest chain takes 873 shift cycles, 43.65 us at 20 MHz.

To shift, hold ``test_mode`` and ``scan_en`` high and drive ``clk`` and ``rng_clk`` at 20 MHz.
``test_mode`` selects the raw reset pins over the synchronizers and holds every SRAM enable low, so the
SRAMs are neither read nor written. It is static and must change only while the design is idle. For
function and BIST, hold both low.

Memory BIST
-----------

Memory BIST runs March C- with two data backgrounds on all 18 SRAMs, and adds a pass on each two-port SRAM
that writes one address while it reads another. You control it through the test access port. Before you
start it, stop any run (``RUN`` low) and wait for ``BUSY`` to fall, and keep ``test_mode`` low, because a BIST
run in test mode fails every macro.

#. Reset the TAP with ``trst_n`` or five ``tck`` cycles with ``tms`` high.
#. Shift 0x8 (BIST_START) into the 4-bit instruction register.
#. Shift a single 1 into the data register and pass Update-DR. This requests the run.
#. Wait at least eight ``tck`` cycles, then shift 0x9 (BIST_STATUS) into the instruction register.
#. Capture and shift out the 21-bit status, least significant bit first, until DONE is set.

Each partition's engine takes 31,258 ``clk`` cycles from its start to its done, about 271 us at 115.2 MHz,
and all four run at once beside the top's engine. The status register holds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [0]
     - DONE, set when every engine has finished
   * - [1]
     - REFUSED, set when the start came while ``BUSY`` was set or a BIST run was active
   * - [2]
     - ACTIVE
   * - [20:3]
     - FAIL[17:0], one bit for each SRAM

FAIL bit 4B+0 is band B's S1 accumulator SRAM, 4B+1 its S2 accumulator SRAM, 4B+2 its V tile SRAM and 4B+3
its H tile SRAM. FAIL bit 16 is the long-integration SRAM and bit 17 the result SRAM. A set bit means that
the SRAM read a value other than the one expected. A refused start leaves DONE and FAIL of the previous run.
March C- overwrites every SRAM, which is harmless because a run writes every entry before it reads it.

Views
-----

The hand-off is built with ``make handoff`` after ``make signoff``, from the same build folder
(``BUILD``, ``build`` by default). It is written to ``$(BUILD)/handoff/`` and takes the parasitics and
constraints from the sign-off folders under ``SIGNOFF_OUT`` (``build/signoff`` by default). You can name
other sign-off folders with ``HANDOFF_SIGNOFF_RFI_BAND`` and ``HANDOFF_SIGNOFF_MORAINE``. The corners are
slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, −40 C).

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made by
   * - ``gds/moraine.gds``
     - Top layout merged with the four partition copies, as sign-off checked it
     - ``make backend-moraine``
   * - ``lef/moraine.lef``
     - Abstract of the top
     - ``make views-moraine``
   * - ``lib/moraine_CORNER.lib``
     - Timing view of the top, function mode
     - ``make views-moraine``
   * - ``lef/rfi_band.lef``, ``lib/rfi_band_CORNER.lib``
     - Abstract and timing views of the partition, as the top's sign-off read them
     - ``make backend-rfi_band``
   * - ``netlist/moraine.v``, ``netlist/rfi_band.v``
     - Final netlists of both levels
     - ``make backend-moraine backend-rfi_band``
   * - ``spef/LEVEL_CORNER.spef``
     - Sign-off's extracted parasitics of each level and corner
     - ``make signoff``
   * - ``sdc/LEVEL_MODE_CORNER.sdc``
     - The constraints of each mode as sign-off read them at each corner
     - ``make signoff``
   * - ``budgets/LEVEL_ports.txt``, ``.csv``
     - Port budgets of each level, port by port and mode by mode
     - ``make handoff``
   * - ``ir_em/ir_em_check.txt``
     - Drop of both levels and current density at 1.25 times peak
     - ``make handoff``
   * - ``ir_em/LEVEL/NET.log``, ``.voltage.csv``, ``.current.csv``
     - Sign-off's drop report, node voltages and segment currents at peak
     - ``make signoff``
   * - ``summary.txt``, ``readback/``
     - The read-back of every view and its figures
     - ``make handoff``

The timing views are written from the routed layouts with extracted parasitics, one corner per layout
session, and without driving cells on the inputs. The constraints files are sign-off's own, with the clock
reference pins of this layout resolved. Their capacitances are in fF and their times in ns, so set your
timer's command units to match before you read them (``set_cmd_units -capacitance fF -time ns`` in OpenSTA).

``make handoff`` reads every view back and fails on any mismatch. It checks that the partition's abstract and
timing views are byte for byte those that the top's sign-off recorded, that the stream and both DEFs are the
files that sign-off checked, that each abstract and timing view has the netlist's ports and the die size,
and that delays fall from the slow to the fast view. It then times each level at each corner and mode in a
layout session of its own, and fails on a loaded net without parasitics, a constraint message, a negative
worst slack, or a worst slack more than 5 ps better than sign-off's. A reading below sign-off's is noted. Each mode has a session of its own, because the timer has no command
that drops constraints and a second mode's file would add to the first. ``make handoff-selftest`` shows the
read-back failing on a spoiled copy of the hand-off.

The read-back of run r10 passed every check (40 of 40). The worst slacks matched sign-off's within 2 ps at
both levels, every corner and every mode, except the top's setup in the func and bist modes at the slow and
typical corners, which reads 40 ps lower in the timer (+0.634 ns against +0.674 ns at the slow corner). The
path is the output ``pblank[3]``, whose budget is counted from a register's clock pin, and a plain timer
takes that reference pin at its early clock arrival under the 5% OCV derate.

Estimates and open items
------------------------

* The top's sign-off reads the partitions through their timing views. Flat timing across the hierarchy on
  the layouts of run r16 gives +0.322 ns of setup and +0.003 ns of hold slack in every mode (release 2.0:
  +0.187 and +0.014 ns). The setup margin is in the partition's tester, on a kurtosis bound adder, and the
  hold margin is on the top's ``res_ready`` input.
* The top's timing views are for function mode. They leave out the bounds between clocks, which the model
  cannot hold, so they can be tighter than the layout on those paths.
* The power figures are at the typical corner on the workload, and the drop scales them by 1.25.
* The top's sign-off leaves out the kit's extra DRC rules on its 3 mm die, as a release run does above
  10,000 cells. Density rules are not checked, and the block holds no metal fill, so your fill must reach
  over it if the chip's density rules require it.
* The grid check gives some via rows of the current files one cut where the analysis merged nodes, which
  errs high.
* The top engine's BIST run time is not given in the specification. Memory BIST passes in simulation of the
  final netlists of both levels, clean and with a fault in each of the 18 macros (``make check-bist``, run r16).
* ``TOP_INTEGRATION`` accepts M below the specified 16. With release 1.0, keep M from 16 to 1,024. With
  release 2.0 an M from 1 to 15 gives unspecified sums, and every run stops within the bound above.

Spare cells
-----------

From release 2.0 both levels carry spare cells for a metal-only fix, in groups of twelve cells over two
adjacent rows. Every instance of a group is named ``spare_<group>_<member>``, such as ``spare_17_nand2`` or
``spare_17_flop``, with groups numbered from 0 in each level. Inside the top the partition's spares keep
their names under ``u_band0`` to ``u_band3``. The partition has 63 groups, so that every point of its rows
lies within 100 um of a group, and the top has 38 in the spine, within 150 um. The specification's section
on spare cells derives these figures (run r15).

.. list-table::
   :header-rows: 1

   * - Member
     - Cell
     - Connections as placed
   * - ``tie_low_a``, ``tie_low_b``
     - ``sg13g2_tielo``
     - drive the nets ``spare_<group>_low_a`` and ``spare_<group>_low_b``
   * - ``tie_high``
     - ``sg13g2_tiehi``
     - drives the net ``spare_<group>_high``
   * - ``inv``, ``buf``
     - ``sg13g2_inv_2``, ``sg13g2_buf_2``
     - input on a tie net, output open
   * - ``nand2``, ``nor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - inputs on tie nets, output open
   * - ``a21oi``, ``o21ai``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - inputs on tie nets, output open
   * - ``xor2``, ``mux2``
     - ``sg13g2_xor2_1``, ``sg13g2_mux2_1``
     - inputs on tie nets, output open
   * - ``flop``
     - ``sg13g2_sdfrbp_1``
     - D on ``spare_<group>_low_a``, RESET_B on ``spare_<group>_high``, CLK on a leaf of the ``clk`` tree,
       SCE on ``scan_en``, SCD and Q in a scan chain

To use a gate, move its inputs from the tie nets to the nets of the fix and connect its output. To use the
flop, move D to its new logic and RESET_B to the level's synchronized core reset, and take the new signal
from Q or Q_N. Leave Q on its scan chain and SCD and SCE as they are, so that the chain and the scan test
stay unchanged. The gates and tie cells are marked do-not-touch in the layout database. The flop is not,
because the clock tree builder leaves such a register off the tree.

To find the free spares nearest to the logic that you change, load ``flow/spare_nearest.tcl`` in a layout
session that has read the level's final database. Its procedure ``spare_nearest`` takes a cell, a point in
um and a count, and lists the nearest free spares of that cell with their distance and centre in um. A gate
counts as free while its output has no net, and a flop while its D is still on its tie net. For example, on
the partition of run r15::

    read_db build/rfi_band/final.odb
    source flow/spare_nearest.tcl
    spare_nearest sg13g2_nand2_1 700 500 4

which prints::

    {spare_28_nand2 67.42 632.64 497.07} {spare_29_nand2 74.30 774.24 497.07} ...

A fix of up to 32 gates and four registers finds them in the four groups nearest to any point, within
260 um in the partition. A change of release 1.1's size does not fit in the spares and needs new base
layers.
