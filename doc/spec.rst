Moraine-RFI specification
=========================

Moraine-RFI finds and removes radio-frequency interference in four bands of channelizer output. Each band
is handled by a hardened partition, ``rfi_band``, placed four times (``u_band0`` to ``u_band3``) under the
top level, ``moraine``. A partition measures the power of every sample, accumulates power and power
squared over short integrations, tests each channel for non-Gaussian and excess power, keeps the channel
powers of recent slots in a tile buffer and streams the unflagged power to the top once every flag that
touches it is known. The top fuses the partitions' flags across polarization, frequency and band, returns
one fused flag per cell, sums the unflagged power over long integrations and sends the results east. The
design runs at 115.2 MHz in IHP SG13G2. Ports, packets and registers are in the Moraine-RFI interface
document.

Terms
-----

.. list-table::
   :header-rows: 1

   * - Term
     - Meaning
   * - spectrum
     - 128 consecutive valid samples, channel 0 V first, channel 63 H last
   * - M
     - Short integration length, 16 to 1,024 spectra
   * - slot
     - One short integration of one band, numbered from 0 at the rise of ``run``, carried as 8 bits
   * - cell
     - One slot of one channel; its flag applies to both polarizations
   * - L
     - Long integration length, 1 to 255 slots
   * - D
     - Tile depth, the number of slots that the tile buffer holds, 4 (accepted range 4 to 8, see Size)
   * - Wt, Wf
     - Flag widening in slots and in channels, each 0 to 2
   * - S1, S2
     - Per (channel, polarization) and slot, S1 = ΣP and S2 = Σ round(P² / 2^k)

Run control
-----------

You set the integration settings while ``BUSY`` is low, then set ``RUN``. The top then raises the
partitions' ``run`` and gives the first slot strobe in the same cycle, and gives a strobe every M·128
cycles after that. Strobe j opens slot j. The partition of a band that ``BAND_ENABLE`` leaves out sees
``run`` low throughout.

When you clear ``RUN``, ``STOPPING`` is set and the top lets the current slot run to its end. At the cycle in
which the next strobe would come it lowers the partitions' ``run`` instead. Every enabled band therefore ends
on the same slot, the last slot. Each partition tests it and drains every tested slot, and the top sends
every complete long integration and discards a partial one. ``BUSY`` is set when ``RUN`` is accepted and
cleared when the long integration has taken the last slot of every enabled band and both result halves have
left the east stream. While ``BUSY`` is set,
every setting write and a write that sets ``RUN`` are refused. While memory BIST is active, a write that
sets ``RUN`` is refused.

Partition
---------

Slot boundaries
~~~~~~~~~~~~~~~

After a strobe, or after its ``run`` falls, the partition looks for ``smp_first`` in the 128 cycles that
start with the cycle in which it sees the strobe. The first ``smp_first`` in that window is the slot
boundary, and the sample that carries it is the first of the new slot. If none comes, the boundary is
forced at the end of the window, and the new slot is incomplete. At a boundary after a strobe, the
previous slot ends and slot j begins. At the boundary after ``run`` falls, the last slot ends and no new
slot begins. Because every band's boundary follows the same strobe within one spectrum, every enabled band
produces every slot, and the bands stay within 128 cycles of each other.

A slot is complete when its boundary came from ``smp_first``, it holds exactly M spectra, and every
spectrum in it holds exactly 128 valid samples (each ``smp_first`` comes after exactly 128 valid samples
since the previous one, and the next boundary comes after exactly 128 valid samples of the last spectrum).
The samples before the slot's boundary do not count against it.
Otherwise it is incomplete: every channel of it is flagged, and ``INCOMPLETE_SLOTS`` counts it when it
ends, the last slot of a run included.

The window holds the samples that arrive together with the strobe (or with the fall of ``run``) and in the
127 cycles after it. Only a valid sample counts as ``smp_first``. A forced boundary falls in the cycle after
the window, and a sample in that cycle is the first of the new slot even if it carries ``smp_first``. A
forced boundary makes only the slot that it opens incomplete. A strobe while ``run`` is low is ignored, and a
strobe during an open window starts the window again, so the slot takes the later strobe's number.

At M = 1, which is outside the specified range, the next strobe comes in exactly the cycle in which a forced
boundary falls. The boundary is then carried to the cycle after the strobe. It ends the open slot, begins the
slot of the new strobe and closes that strobe's window. On a silent stream every second slot number therefore
begins no slot, and the partition leaves that number late (see late slots). If ``run`` falls in the cycle of
the forced boundary, the carried boundary begins the last slot, and the window that follows the fall of
``run`` starts again in the cycle of the carried boundary. A ``smp_first`` in the cycle in which ``run`` falls
is then no boundary, and its sample belongs to the slot that the carried boundary ends. The last slot then
ends at most 129 cycles after ``run`` falls.

Samples are integrated only inside a slot. Samples that arrive after ``run`` falls and before the boundary
that follows belong to the last slot, and samples before the first boundary of a run or after the last are
not integrated. The first spectrum of a slot runs from its boundary to the next ``smp_first``. A sample's
channel and polarization come from the number of valid samples since the last ``smp_first``, modulo 128.

Detector
~~~~~~~~

The port register captures each sample. The next stage forms I² and Q², and the stage after adds them to
P and compares P with ``PULSE_THRESHOLD``. P² is formed from P in the stages that follow. The blank register is set by a valid sample whose P is above the
threshold, and a counter, which each such sample reloads with the ``BLANK_HOLD`` that applies to it, then keeps it
set for that many more cycles. The
blank register drives ``pblank`` with no logic after it, which gives the four-cycle latency of the interface
document.

Accumulator
~~~~~~~~~~~

Two two-port 256x32 SRAMs hold S1 and S2, addressed by {bank, channel, polarization}. Slot n fills bank
n mod 2. Port A reads and port B writes, each once a cycle. In the first spectrum of a slot every sample
writes its P and round(P² / 2^k) without reading. Later samples read the entry, add and write it back. The
same entry comes back only 128 samples later, so the read-add-write pipeline needs no bypass. S2
saturates at 2^32 − 1; S1 needs 26 bits and never overflows. Rounding is
round(x / 2^k) = (x + 2^(k−1)) >> k for k of 1 or more, and x for k of 0.

Test pass
~~~~~~~~~

When slot n ends, its test pass reads bank n mod 2 on port A for 128 consecutive cycles, one
(channel, polarization) a cycle in spectrum order, on a counter of its own. It starts in the cycle after the
boundary is registered, and the first ``rpt_`` entry leaves nine cycles after the boundary sample's port
register. It runs while the first spectrum of slot n+1 writes without reading, so port A is free. An
accumulation read that loses port A to the test pass is not repeated and the sum that it writes is
undefined. Such a slot is always flagged incomplete. For each entry, with S1 of 26 bits, S2 of
32 bits and M, k, K_hi and K_lo from the registers:

* A = M · S2 · 2^k · 4096 and B = S1².
* The kurtosis flag is set when A > K_hi · B or A < K_lo · B (exact integer arithmetic).
* The power flag is set when S1 > ``POWER_THRESHOLD``.
* The incomplete flag is set when the slot is incomplete.

For Gaussian noise M·S2·2^k/S1² is close to 2, so K_hi and K_lo sit on either side of 2 · 4096. The tester
is fully pipelined. It sends each entry on ``rpt_`` with the slot number and writes S1 to the tile
buffer.

Tile buffer
~~~~~~~~~~~

Two single-port 512x32 SRAMs, one for V and one for H, hold S1 of D slots, addressed by
{position, channel}. The position is a counter that steps once a slot, modulo D, and is cleared when the
partition's ``run`` rises. V and H entries alternate in a test pass, so each macro is written on every other
cycle of it, and re-integration reads on the free cycles.

Cluster flagger
~~~~~~~~~~~~~~~

The flag map, in flops, holds one fused flag per channel for the D tested slots and for the two slots that
left last, with a mark for each slot whose 64 fused flags have all arrived. Rows are cleared when ``run``
rises. The top returns 64 fused flags for each slot on ``fus_``, and each is stored in the row of its slot
number.

A slot's fused flags count as arrived when the flag of its channel 63 has been stored. The final flags of a
slot are formed when it starts to leave, from the fused flags stored then. The final flag of cell (n, c) is
the OR of the fused flags of cells (n', c') with ``|n' − n| ≤ Wt`` and
``|c' − c| ≤ Wf``, for the slots n' of this run that are tested, and for channels 0 to 63. Slots before slot 0 and
after the last slot count as clear.

Re-integration
~~~~~~~~~~~~~~

Slot n may leave when the fused flags of slots n to n + Wt have all arrived, counting slots after the last
slot as arrived. Re-integration then reads its 128 S1 values from the tile buffer in spectrum order and sends
each on ``rei_`` with its final flag, under ``rei_ready``. Slots leave in order. With Wt at most D − 2 and the
top's fusion latency of under 600 cycles, a slot always becomes free to leave before the end of the test pass
of slot n + D − 1. A slot leaves within 1,024 cycles when the top serves the four bands, and the window before
its tile position is written again is at least (M − 1) · 128 = 1,920 cycles.

Late slots
~~~~~~~~~~

Slot n is late if it has not started to leave when the test pass of slot n + D − 1 ends, that is, once D
tested slots wait. It is also late when one of the slots n to n + Wt that it needs can no longer get its fused
flags, because the flags of a later slot, at most slot n + D − 1, arrived first. A slot further on is not
looked at, because its test pass has already made slot n late. A late slot leaves as soon as the slot before
it has been read, without waiting for flags, and every value that it sends carries the flag. ``LATE_SLOTS``
counts each late slot once, when it starts to leave. A flagged value adds nothing to a long integration, so a
record holds the sums and counts of the slots that were on time. A band's part of a record whose slots all
left late as whole slots has zero in every count.

With M in the specified range no slot is ever late. An M from 1 to 15 is accepted, gives unspecified sums, and
can make slots late, because with four bands enabled the top takes a band's 128 values of a slot in up to
1,024 cycles, which is more than a slot at M below 8. A partition then falls further behind with every slot,
and each slot that it has not started when D tested slots wait leaves late. The tile position of a waiting
slot can be written again before it is read, which is why its sums are unspecified.

To keep the backlog bounded, a late slot that starts while 16 or more tested slots wait is a short slot. It
sends only its first and last values (channel 0 of V and channel 63 of H), both flagged, which open the band's
part of a record and step the band's position. Every band therefore still moves on by every slot, and the
top holds a band that gets three records ahead (see long integration). A band's part of a record that holds a
short slot has unspecified values, and ``LATE_SLOTS`` counts a short slot like any other late slot.

At M = 1 a slot number can pass without a test pass. This happens to every second number on a silent stream
(see slot boundaries), and to a number whose window found no ``smp_first`` when the next window finds one in
its first cycle. At M = 1 a test pass can also be cut short, when spectra shorter than 128 samples bring the
next boundary less than 128 cycles after the previous one. The next test pass then begins at once, and the
report of the earlier slot stops where it was cut. Where boundaries come exactly 128 cycles apart at M = 1,
the last entries of a test pass carry the next slot's number. A slot counts as tested when its test pass ends,
and so does the number that the last entry carries. When a test pass begins, every earlier number that has not
counted yet counts as well, whether it had no test pass or its pass was cut short. The partition leaves every number that counts, so that every band leaves every
slot number of the run. A number without a test pass gets no fused flags and leaves late.

A whole slot starts only while at most 15 tested slots wait, itself among them, and leaves within 1,024
cycles, during which at most ⌈1,024 / (M · 128)⌉ strobes come. A number counts only after the next strobe,
and at the latest when the test pass of a slot that begins within three strobes of its own begins, which a
silent stream at M = 1 can take. Up to three more numbers than strobes can therefore count while a whole slot
leaves, and at most 17 + ⌈1,024 / (M · 128)⌉ tested slots wait, 25 at M = 1.

At M = 1 with spectra back to back, a partition falls behind even when its band is the only one enabled,
because the top takes a value from a band at most every other cycle, so a whole slot takes far longer to
leave than the 128 cycles between strobes. Once 16 tested slots wait, the late slots that start are short until 15
wait, and a whole slot starts each time exactly 15 wait, itself among them. From then until ``RUN`` is
cleared, 14 tested slots wait at the start of every whole slot and never fewer.

If you hold the east stream (``res_ready`` low) from the rise of ``RUN``, both result halves keep the first
two records of the run, and every later record is dropped at its first handover while ``RUN`` is set. With
L = 1, ``DROPPED_RECORDS`` + 2 is then the number of slots whose first value has been handed over to the
result buffer.

With ``res_ready`` held high, ``BUSY`` falls within M · 128 + 27,648 cycles of the write that clears ``RUN``,
for M from 1 to 2,047 (M = 0 gives slots of 2,048 spectra and counts as 2,048 here). The bound is a sum of
upper estimates. The partitions' ``run`` falls within M · 128 + 2 cycles of the write, and the last slot ends
at most 128 cycles later, or 129 at M = 1. Its test pass and fused flags take under 500 more: 128 cycles of
test pass, the tester's pipeline and at most 280 cycles of fusion. At most 25 slots then wait in a band. Each
is counted as a whole slot that leaves within 1,024 cycles (25,600), although a slot that starts while 16 or
more wait is short, and that allowance also covers the cycles in which the top holds a band that is three
records ahead or waits for a result half. The last record leaves the east stream within 1,320 cycles. The sum
is M · 128 + 27,551.

Test mode
~~~~~~~~~

While ``test_mode`` is high, every SRAM enable is held low and the raw reset pins replace the
synchronizers. The memories are then neither read nor written and their read registers keep the last word
read, so results formed in test mode carry no meaning. The east stream then repeats the last word that it
read from the result memory for every word of an enabled band. A memory BIST run in test mode fails every
macro. ``test_mode`` is static and is changed only while the design is idle.

Registers and reset
~~~~~~~~~~~~~~~~~~~

A ``cfg_req`` is answered by ``cfg_ack`` with ``cfg_rdata`` two cycles later. For a write, ``cfg_rdata``
holds the register's value from before the write. Writes to the counters are ignored. The partition synchronizes
``rst_n`` with two stages of its own. ``test_mode`` selects the raw pin instead.

Top
---

Fusion
~~~~~~

The top has one fusion lane per band. A lane takes the band's report of a slot from ``rpt_`` and forms, for
each channel c, with V = S1 of (c, V), H = S1 of (c, H) and Q(c) = V + H:

* own(c): any ``rpt_flags`` bit of either polarization.
* xpol(c): 16·V > XPOL_RATIO·H or 16·H > XPOL_RATIO·V.
* xfreq(c): 16·n(c)·Q(c) > XFREQ_RATIO·N(c), where N(c) is the sum of Q over the existing channels among c−2,
  c−1, c+1 and c+2 and n(c) is their number.
* lane flag(c) = own(c) OR xpol(c) OR xfreq(c).

When every enabled band has reported slot n, the cross-band flag of slot n is set when the number of set lane
flags over all enabled bands is above ``XBAND_LIMIT``. The fused flag of a cell is its lane flag OR the
cross-band flag. The top then sends the 64 fused flags of slot n on ``fus_`` to every enabled band, channel 0
first, one a cycle. The fused flags go band by band, in band order, 64 consecutive cycles for each enabled
band, and the last band's flags end within 280 cycles of the last report of the slot. The fusion matches
reports by slot number, and a band gets the fused flags of a slot only after its own report of that slot. A
lane holds the flags of the latest slot that its band reported, and a newer report replaces a slot not yet
fused. It needs no time-out, because every enabled band reports every slot within
a spectrum of the others.

Long integration
~~~~~~~~~~~~~~~~

The long-integration memory, one single-port 512x64 SRAM, holds for each (band, channel, polarization) a
48-bit sum in [47:0] and a 16-bit count in [63:48]. The top takes one ``rei_`` value each two cycles,
round robin over the bands with a value waiting. An unflagged value adds its power and one to the count. A
flagged value adds zero to both.

Each band has a position counter, modulo L, that is cleared when ``RUN`` is accepted and steps after the
band's 128th value of a slot. A value at position 0 writes its entry without reading it. A value at position
L − 1 reads the entry, adds itself and hands the total to the result buffer without writing back. Other values
read, add and write. With L of 1 every value goes straight to the result buffer. A record thus depends only on
its own slots.

The result buffer tells a band's records apart by a two-bit tag, so the bands must stay within three records
of each other. A band whose next value would open a record while it has already completed three records more
than another enabled band waits until that band catches up. A band leaves slot n once the fused flags of
slots n to n + Wt have arrived, so in normal operation bands with the same Wt leave each slot within a slot of
each other, and a band with a larger Wt leaves it later by up to the difference in slots. The hold on the
result halves below then keeps every band within two records of the last, and the three-record hold acts
only when records are dropped or during an overload (see late slots).

Result buffer and east stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The result memory, one single-port 512x64 SRAM, is two halves of 256 words. A record fills one half: each
handover writes the V or the H half of word (band, channel) with the memory's bit mask, as count (saturated
to 8 bits) and sum shifted right by ``OUTPUT_SHIFT`` (saturated to 24 bits). A record is complete when every
enabled band has handed over its 128 values. The east stream then sends the half, with zero for the words
of disabled bands, and the half is empty again after word 255 has moved. A record's first handover is the first value at position L − 1 of any enabled band, and the
record needs an empty half then. If there is none, the top holds ``rei_ready`` low for each band whose next
value would be that handover, until a half is empty. Other bands go on. While ``RUN`` is set and both halves
hold complete records that wait for the east stream, the record is dropped whole instead, and
``DROPPED_RECORDS`` counts it. Records are therefore dropped only when the east stream falls behind, and
none at a stop. A record is dropped at most once.

Register ring node
~~~~~~~~~~~~~~~~~~

The ring node works on ``rng_clk``. A request that it takes for a core register is passed to ``clk`` by a
four-phase handshake: the node holds address, data and write enable in registers without reset and raises a
request level. The core synchronizes the level, performs the access once, holds the answer in registers
without reset and raises an acknowledge level. The node synchronizes the acknowledge, takes the answer and
drops its request, and the core then drops its acknowledge. A falling request never starts an access, and
the held fields never change while a request is raised, so a reset on either side can neither invent nor
replay an access nor let the core capture changing data.

Memory BIST
~~~~~~~~~~~

A BIST start comes from the test port on ``tck`` as a request level that the core acknowledges, in the same
four-phase form. The core accepts it only while ``BUSY`` is low, and otherwise sets REFUSED in BIST_STATUS.
The core also refuses a start while ACTIVE is set. An accepted start clears DONE, REFUSED and FAIL, sets ACTIVE and starts every engine: one in each partition and one
at the top. ``DONE``, ``ACTIVE`` and ``FAIL`` reach the test port through two-stage synchronizers. They change
only at the start and at the end of a run.

Each engine tests its macros one after the other with March C- and two data backgrounds, 0x00000000 and
0x55555555 (repeated to the word width): ⇕(w0) ⇑(r0,w1) ⇑(r1,w0) ⇓(r0,w1) ⇓(r1,w0) ⇕(r0), where 0 is the
background and 1 its complement, and every operation takes one cycle. Each two-port macro then gets a
concurrent pass: for each address a from 0 upward, port B writes a with {4{a}} while port A reads a − 1
(modulo the size), and a final cycle reads the last address. At a = 0 port A reads the last address, which
still holds the second background, and that is the value expected. A read that differs from the value
expected sets the macro's FAIL bit. A partition tests S1, S2, V and H in that order and keeps the BIST
enable high from before the first macro to after the last. Its run takes 31,258 cycles from ``bist_start``
to ``bist_done``. The top tests the long-integration macro and then the result macro. The functional and BIST enables of a macro are held low from one cycle before to
one cycle after each change of its BIST enable. At a core reset the enables fall at once and the BIST enable
falls at the first ``clk`` edge in reset. March C- overwrites every memory, which is harmless because
a run writes every entry before it reads it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 8.68 ns
     - Partitions, core registers, fusion, long integration, results, BIST
   * - ``rng_clk``
     - 40 ns
     - Ring node
   * - ``tck``
     - 50 ns
     - Test access port

The three clocks are asynchronous to each other and run without stopping. Each reset asserts
asynchronously and releases through a two-stage synchronizer in its own domain. Every reset must be held low
for at least 200 ns, four periods of ``tck``, the slowest clock. That covers two periods of the slowest clock
on the far side of each crossing, so that the other domain sees the reset and withdraws a pending request
before the reset ends, plus the release of the synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does alone
   * - ``rst_n``
     - Every core register returns to its reset value. ``RUN``, ``BUSY`` and ``pblank`` go low, the result
       halves are emptied and ``res_valid`` goes low. A running BIST stops and DONE, REFUSED, ACTIVE and
       FAIL are cleared. While the ring node sees the core in reset it answers core accesses with CORE_RESET, and the
       test port withdraws a pending BIST start.
   * - ``rng_rst_n``
     - The ring node returns to idle, packet framing restarts with the next valid byte and a response in
       progress is lost. Core registers keep their values. A core access already started completes once,
       and none is started by the reset.
   * - ``trst_n``
     - The TAP goes to Test-Logic-Reset with IDCODE selected and a pending BIST start is withdrawn. A BIST
       run already accepted goes on, and its status can be read afterwards. BIST_STATUS keeps its bits.

Partition port budgets
----------------------

Budgets are counted from the mean clock arrival at the registers. The sample inputs arrive at the top's
pins 5.6 ns after the edge and ``pblank`` must leave them 5.6 ns before the next. Of the 3.08 ns left, the top
takes 1.6 ns for each crossing, which covers about 2.4 mm of buffered wire, and the partition keeps the rest.
Every other partition port is registered on both sides and gets half a period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Partition budget
   * - ``smp_*`` input
     - 7.2 ns input delay
   * - ``pblank`` output
     - 7.2 ns output delay
   * - ``cfg_*``, ``run``, ``slot_strobe``, ``fus_*``, ``rei_ready``, ``bist_start`` inputs
     - 4.3 ns input delay
   * - ``cfg_*``, ``rpt_*``, ``rei_*``, ``bist_*`` outputs
     - 4.3 ns output delay
   * - ``scan_*`` in shift mode
     - 25 ns

Floorplan
---------

Outline
~~~~~~~

Both levels keep the outline of release 1.0, which has been the specification's outline goal since the RTL
freeze. The floorplans take the die and the place, layer and size of every pin from tables written from
release 1.0's own views, the partition's routed abstract and the top's final DEF, and no longer size the core
from cell area. A change in cell count therefore moves neither the outline nor the pins that the top and the
partitions meet at. ``make check-outline`` compares the partition's abstract and the top's DEF with these
tables and fails on any difference.

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Standard-cell area
     - Signal pins
   * - ``rfi_band``
     - 1,469.76 × 933.66 um
     - core 1,465.92 × 926.10 um, inside a margin of four sites and one row
     - 217, on the south edge east of the tile SRAMs
   * - ``moraine``
     - 3,019.68 × 2,457.00 um
     - spine 2,979.36 × 544.32 um between the two rows of partitions
     - 214, samples and blank west, results east, the rest south

The starting utilization is the area of the cells, with scan flops in place of plain ones, and of the macros
over the core. At the top it is the top's own cells and SRAMs over the spine, whose height is set by the SRAM
stack (two macros of 191.34 um, four halos of 10 um and a pin channel of 120 um) and not by the top's cells,
which would need 460 um at 52%.

.. list-table::
   :header-rows: 1

   * - Level
     - Without spare cells
     - With spare cells
   * - ``rfi_band``
     - 52.2%
     - 53.0%
   * - ``moraine`` (spine)
     - 43.9%
     - 44.4%

These figures come from the floorplan logs of run r15. The partition stays within two points of its 52%
target.

Spare cells
~~~~~~~~~~~

Each level carries groups of spare cells, so that a small logic fix can be made in the metal layers alone.
The groups are placed at the floorplan, before placement and scan stitching, and are fixed there. Every group
holds the same twelve cells in two adjacent rows, 25.44 um wide and 7.56 um high, which fits the 40 um
channels between macros.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
     - Use in a fix
   * - ``sg13g2_inv_2``
     - 1
     - inversion, a weak buffer
   * - ``sg13g2_buf_2``
     - 1
     - buffering, delay
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - two-input logic
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - AND-OR and OR-AND terms, inverted
   * - ``sg13g2_xor2_1``
     - 1
     - compare, parity
   * - ``sg13g2_mux2_1``
     - 1
     - select, or hold a register beside the spare flop
   * - ``sg13g2_sdfrbp_1``
     - 1
     - register with asynchronous reset, the scan flop that the flow uses
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 2, 1
     - ties of the group's inputs

Every input of a group is tied, at most eight to a tie cell, because the kit allows a fanout of eight. The
flop's D and most gate inputs are tied low, and the flop's reset and the last gate inputs high. Gate outputs
are left open. The flop is clocked from ``clk`` and built into its clock tree, its scan enable is on
``scan_en``, and it is stitched into a scan chain like every other flop, so it shifts in test and loads a
constant low in function. The gates and tie cells are kept from sizing and removal by repair. The flop is
not, because the clock tree builder leaves a kept register off the tree.

A group is within a stated reach of every point of the rows, measured in a straight line to the group's
centre: 100 um in the partition and 150 um at the top. A wire of 100 um on Metal2 to Metal5 adds about 20 fF,
which a drive-1 cell charges in well under 0.1 ns, small against the partition's setup slack of release 1.0
(+0.233 ns). The top has more slack (+0.674 ns), so its reach is 150 um.
The groups are set on a square lattice of pitch √2 times the reach, which leaves every point of a lattice
cell within one reach of a corner, and each is moved to the nearest free pair of rows. Where a lattice point
falls on a macro, a group is added at the free span nearest to each row point still out of reach.

The partition's rows cover about 0.95 mm² (the core less the four macros and their halos), or 47 lattice
cells of 0.02 mm². Groups along the macro edges bring the count to 63. The top's spine, less its SRAM stack,
takes 38 groups in three rows.

.. list-table::
   :header-rows: 1

   * - Level
     - Reach
     - Groups
     - Cells
     - Farthest row point from a group
     - Farthest row point from its fourth group
   * - ``rfi_band``
     - 100 um
     - 63
     - 756
     - 99.5 um
     - 259.2 um
   * - ``moraine``
     - 150 um
     - 38
     - 456
     - 148.4 um
     - 548.3 um

The figures come from the floorplan logs of run r15. The spare cells are 2.8% of the partition's 27,060
placed cells and 1.6% of the top's 28,801 in that run.

The four groups nearest to any point of the partition hold 32 gates and four registers, so a fix of a few
tens of gates and a few registers can be made anywhere in the core. A change of release 1.1's size, 552
gates and 18 registers, does not fit: it is more than the 504 spare gates of the whole partition, and its
registers alone would take 18 groups spread over about 0.36 mm², a third of the rows, with wires of several
hundred micrometres. Such a change needs new base layers.

Size
----

Both levels are synthesized flat, and sign-off counts the cells of that netlist. The partition has 23,365
cells at D = 4, against the estimate of 17,000 in the Moraine-RFI requirements, and the top has 23,467 cells
of its own, against 14,000. SRAM macros are not counted as cells. Both levels stay within their locked cell
limits.

The flat netlist does not tell which unit a gate belongs to, so ``make size-breakdown`` synthesizes each
level a second time with every module kept and writes ``runs/size_breakdown.csv``. That run optimizes across
module borders as the flat run does and only then groups the cells by module, and it leaves the sign-off
netlist as it is. It also checks that both netlists hold the same registers under the same names. Each
level's spare cells, which the floorplan adds, stand in a row of their own (``spare_*``) after the sign-off
netlist. They belong to no unit and are not counted against the size estimates. The tables below come from
that run on the RTL of release 2.1 (commit 7f839d5, run r16), whose flat netlists are those of the build.
Share is a unit's part of the sum of units, and cell area is the standard-cell area in the
slow-corner Liberty, without macros.

.. list-table:: Partition ``rfi_band`` by unit, D = 4
   :header-rows: 1

   * - Unit
     - Content
     - Cells
     - Buffers
     - Flops
     - Cell area (um²)
     - Share
   * - ``u_tester``
     - Kurtosis and power tests
     - 14,308
     - 467
     - 947
     - 172,406
     - 61.0%
   * - ``u_drain/u_flagger``
     - Flag map and widening
     - 3,546
     - 303
     - 605
     - 56,373
     - 15.1%
   * - ``u_drain``
     - Tile buffer control and re-integration
     - 1,498
     - 115
     - 369
     - 28,162
     - 6.4%
   * - ``u_detector``
     - Power, power squared and pulse blank
     - 1,264
     - 27
     - 138
     - 17,541
     - 5.4%
   * - ``u_bist``
     - Memory BIST with two March C- engines
     - 1,049
     - 46
     - 255
     - 19,793
     - 4.5%
   * - ``u_accumulator``
     - S1 and S2 accumulation, with both SRAM wrappers
     - 634
     - 67
     - 200
     - 13,791
     - 2.7%
   * - ``u_regs``
     - Configuration and status registers
     - 455
     - 17
     - 166
     - 10,903
     - 1.9%
   * - ``u_slot``
     - Slot boundaries and completeness
     - 318
     - 4
     - 72
     - 5,765
     - 1.4%
   * - ``rfi_band``
     - Input port registers and links between units
     - 285
     - 53
     - 53
     - 4,173
     - 1.2%
   * - ``u_drain/u_tile_v``, ``u_drain/u_tile_h``
     - Tile SRAM wrappers with their read registers
     - 94
     - 24
     - 64
     - 3,366
     - 0.4%
   * - ``u_reset_sync``
     - Reset synchronizer
     - 2
     - 0
     - 2
     - 98
     - 0.0%
   * - Sum of units
     -
     - 23,453
     - 1,123
     - 2,871
     - 332,371
     - 100%
   * - Sign-off netlist
     -
     - 23,365
     - 1,036
     - 2,871
     - 331,734
     -

.. list-table:: Top ``moraine`` by unit, own cells
   :header-rows: 1

   * - Unit
     - Content
     - Cells
     - Buffers
     - Flops
     - Cell area (um²)
     - Share
   * - ``u_datapath/g_lane[0..3].u_lane``
     - Four fusion lanes of 4,085 to 4,164 cells
     - 16,477
     - 452
     - 2,040
     - 233,799
     - 70.0%
   * - ``u_datapath/u_long_integration``
     - Long integration, with its SRAM wrapper
     - 2,214
     - 102
     - 572
     - 42,870
     - 9.4%
   * - ``u_datapath/u_result_buffer``
     - Result double buffer and east stream, with its SRAM wrapper
     - 1,867
     - 158
     - 414
     - 33,115
     - 7.9%
   * - ``u_core_regs``
     - Top registers and run control
     - 840
     - 52
     - 188
     - 15,264
     - 3.6%
   * - ``u_top_bist``
     - BIST control and its March C- engine
     - 837
     - 51
     - 178
     - 14,864
     - 3.6%
   * - ``u_datapath/u_fusion``
     - Cross-band test and flag return
     - 444
     - 12
     - 55
     - 6,372
     - 1.9%
   * - ``u_tap``
     - Test access port
     - 274
     - 12
     - 92
     - 6,066
     - 1.2%
   * - ``u_ring_node``
     - Register ring node
     - 271
     - 2
     - 81
     - 5,769
     - 1.2%
   * - ``u_datapath``
     - Links between the datapath units
     - 178
     - 37
     - 1
     - 1,354
     - 0.8%
   * - ``moraine``
     - Links between units
     - 101
     - 32
     - 0
     - 796
     - 0.4%
   * - ``u_ring_bridge``
     - Core side of the ring crossing
     - 7
     - 0
     - 4
     - 223
     - 0.0%
   * - ``u_core_reset_sync``, ``u_ring_reset_sync``, ``u_tap_reset_sync``
     - Reset synchronizers
     - 6
     - 0
     - 6
     - 294
     - 0.0%
   * - Sum of units
     -
     - 23,516
     - 910
     - 3,631
     - 360,787
     - 100%
   * - Sign-off netlist
     -
     - 23,467
     - 862
     - 3,631
     - 360,433
     -

The units add up to 88 more cells than the partition's sign-off netlist and 49 more than the top's. Of
these, 87 and 48 are buffers that the run by unit places at the ports of kept modules. The one other cell at
each level was not traced, so each unit's figure is its part of the sign-off netlist to within its border
buffers and a cell. The count without buffers in the RTL freeze section also leaves out the two tie cells of
each level. The tester's stages load only on a valid entry since release 2.1, and the hold paths that this
adds in front of their flops account for most of its 1,846 cells over the tester of releases 1.0 and 2.0.

The partition is over its estimate because of the tester, which alone holds 14,308 cells, over four
fifths of the estimate for the whole partition. It tests one (channel, polarization) in every cycle of the
test pass, so no product can share hardware across cycles, and the exact comparison of M · S2 · 2^k · 4096
with K_hi · S1² and K_lo · S1² needs wide products. These are S1² from three 13 by 13 bit products, M · S2
from two 11 by 16 bit products, and K_hi · S1² and K_lo · S1² from four 16 by 13 bit products each, about
2,500 partial-product bits in all, two thirds of them in the two bounds. A 70-bit shift and two 70-bit
compares follow. The flag map and its widening come second and are the units that D moves. At D = 8 the
first synthesis counted 2,000 more cells (run r01), so D is 4, the smallest accepted depth. The window rule
Wt ≤ D − 2 still allows the full widening of two slots. The tester does not depend on D, so no accepted depth
brings the partition down to 17,000.

The top is over its estimate because of the fusion lanes, whose 16,477 cells alone are more than the
estimate for the whole top. Each lane takes one report entry a cycle at the full 26-bit width of S1 and holds
510 flops: the report registers, each entry's 34-bit cross-polarization product, the V entry held for its H,
a window of five 27-bit channel sums for the neighbours at ±2, the 29-bit neighbour sum and centre multiple,
and the store of 64 flags. Each lane also has an 8 by 26 bit multiplier for the cross-polarization test, an
8 by 29 bit multiplier for the cross-frequency test and three compares of 34 to 37 bits. Long integration
and the result buffer add 4,081 cells around their SRAMs, for the registers of the four ``rei_`` streams, the
48-bit sums and 16-bit counts and the scaling and saturation of each result half. The cross-band test,
registers, BIST, the test port, the ring and the links hold the other 2,958 cells.

RTL freeze
----------

Release 1.0 is built from the RTL frozen at commit 762d488, which is also the RTL of its release commit
55a8c4a. The figures of that freeze, from the whole sign-off of the clean build, are:

.. list-table::
   :header-rows: 1

   * - Figure
     - rfi_band
     - moraine (own cells)
   * - Synthesized cells (without buffers)
     - 21,230 (20,426)
     - 23,013 (22,207)
   * - Placed cells, with scan, tree, repair and port buffers
     - 26,033
     - 28,018
   * - Core at 52% starting utilization
     - 1,465.92 × 926.10 um
     - spine 2,979.36 × 544.32 um
   * - Die
     - 1,469.76 × 933.66 um
     - 3,019.68 × 2,457.00 um

The four partitions and the top hold 103,911 cells in all. The top's die follows from two partitions side by
side with a 40 um channel and 20 um margins, and from the spine between the two rows.

The RTL of release 2.0 is frozen at commit 2e2e553. The freeze moved because release 1.0's RTL does not stop
every run below the specified range. On it, ``test=overload`` and ``test=silent_stop`` fail with ``BUSY``
still set more than 108,000 cycles after the write that clears ``RUN`` (runs r11 and r13). Commit 2e2e553
takes the stop fixes of release 1.1 into the RTL (rows R17 and R23 to R29 of the Moraine-RFI design review,
with R18 to R21, which came up in the fix of R17). Its RTL equals release 1.0's with the patch of release 1.1
at commit 6062888 applied, which is the RTL of the ECO in run r14. Later RTL changes again need a reason from
a sign-off report, a review or a failing test.

Release 2.0 keeps release 1.0's die, core and pin positions at both levels, so the outlines in the table above
still hold. The die areas that sign-off allows were set from them, 1,372,300 um² for the partition and
7,420,000 um² for the top. The floorplans of release 2.0 take this outline as given instead of deriving it
from the cell area at 52%, so the starting utilization follows from the cell count. Run r15 gives it with and
without spare cells: 52.2% and 53.0% for the partition. In release 2.1 the clock gates and the load
conditions that they repeat add about 15,300 um² of cells to the same core, for 53.4% without spare cells and 54.2%
with them (run r16). The floorplan check in CI and in ``make checks`` judges the figure as defined above,
without the spare cells, against 52% within 2 points, and prints the figure with them.

The RTL of release 2.1 is frozen at commit 7f839d5. The freeze moved for power. The workload drew 33.1 mW a
partition and 158.4 mW for the top in release 2.0, and the breakdown of that run by unit and class (run r16)
showed most of it in registers that are clocked in every cycle but hold useful data in a small part of each
slot: the tester's stages, the BIST engines, the drain's queue, the fusion lanes' held entries and windows,
and the long integration's and result buffer's stages. Commit 7f839d5 gates their clocks by the load
conditions that they already have, or by the new load condition of the tester's stages, and changes no
register map entry, port or pin. The partition synthesizes to 23,365 cells and places to 30,224 with spare
cells, antenna diodes and 665 copies of its 27 clock gates (run r16); the die, core and pins stay those of
release 1.0.
