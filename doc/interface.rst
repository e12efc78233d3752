Moraine-RFI interface
=====================

This document gives what you can see at the pins of the top level, ``moraine``, and of the band partition,
``rfi_band``: ports, the register ring's packets, the register map and the test access port. Behaviour
behind the registers is in the Moraine-RFI specification. Every port is active high unless its name ends
in ``_n``. All transfers on ``clk`` are sampled on the rising edge.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - south
     - Core clock, 115.2 MHz (8.68 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - Core reset
   * - ``smpB_valid`` (B = 0 to 3)
     - in
     - 1
     - ``clk``
     - west
     - Sample of band B is valid this cycle
   * - ``smpB_first``
     - in
     - 1
     - ``clk``
     - west
     - Sample is channel 0 V, the first of a spectrum
   * - ``smpB_data``
     - in
     - 16
     - ``clk``
     - west
     - I in [15:8], Q in [7:0], two's complement
   * - ``pblank``
     - out
     - 4
     - ``clk``
     - west
     - Pulse blank, bit B for band B
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - east
     - Result word valid
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - east
     - Packetizer takes the word
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - east
     - Result word
   * - ``res_last``
     - out
     - 1
     - ``clk``
     - east
     - Last word of a record
   * - ``rng_clk``
     - in
     - 1
     -
     - south
     - Register ring clock, 25 MHz
   * - ``rng_rst_n``
     - in
     - 1
     - async
     - south
     - Ring reset
   * - ``rng_in_valid``
     - in
     - 1
     - ``rng_clk``
     - south
     - Ring byte in is valid
   * - ``rng_in_data``
     - in
     - 8
     - ``rng_clk``
     - south
     - Ring byte in
   * - ``rng_out_valid``
     - out
     - 1
     - ``rng_clk``
     - south
     - Ring byte out is valid
   * - ``rng_out_data``
     - out
     - 8
     - ``rng_clk``
     - south
     - Ring byte out
   * - ``tck``
     - in
     - 1
     -
     - south
     - Test clock, 20 MHz
   * - ``trst_n``
     - in
     - 1
     - async
     - south
     - Test port reset
   * - ``tms``, ``tdi``
     - in
     - 1
     - ``tck``
     - south
     - Test mode select and data in, sampled on the rising edge
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - south
     - Test data out, launched on the rising edge
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - south
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - Test mode: raw resets, SRAM enables held low
   * - ``scan_in``
     - in
     - 21
     - ``clk``, ``rng_clk``
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 21
     - ``clk``, ``rng_clk``
     - south
     - Scan chain outputs

Scan chains 0 to 15 are the partitions' (chain 4B+i is chain i of band B), 16 to 19 are the top's chains
on ``clk`` and chain 20 is the top's chain on ``rng_clk``.

Sample stream
~~~~~~~~~~~~~

A spectrum is 128 valid samples: channel 0 V, channel 0 H, channel 1 V and so on to channel 63 H.
``smpB_first`` is high with channel 0 V only. The stream has no ready and is never stalled. A sample with
``smpB_valid`` low is ignored. Power is P = I² + Q² (at most 32,768).

Pulse blank
~~~~~~~~~~~

``pblank[B]`` goes high when a valid sample of band B has P above the band's ``PULSE_THRESHOLD``. If the
channelizer launches such a sample at rising edge 0, ``pblank[B]`` is captured high at rising edge 4 and
stays high through edge 4 + ``BLANK_HOLD`` after the launch of the last such sample, with the ``BLANK_HOLD``
that applied to that sample, and is low at every other time. Blanking works whether or not the design is
running, and ``pblank`` is low while ``rst_n`` is low.

Result stream
~~~~~~~~~~~~~

A word moves when ``res_valid`` and ``res_ready`` are both high. ``res_valid``, ``res_data`` and
``res_last`` hold until the word moves. A record is 256 words: word ``64*B + c`` covers band B and channel
c, band 0 channel 0 first, with ``res_last`` on word 255.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:56]
     - H count of unflagged slots
   * - [55:32]
     - H sum, scaled by ``OUTPUT_SHIFT`` and saturated to 24 bits
   * - [31:24]
     - V count of unflagged slots
   * - [23:0]
     - V sum, scaled and saturated

The words of a band that ``BAND_ENABLE`` leaves out are zero.

Register ring
-------------

The ring is a daisy chain of nodes on ``rng_clk``. Each node takes one byte a cycle while
``rng_in_valid`` is high. Every packet is seven bytes, counted from the first valid byte after reset, and
the bytes of a packet can have idle cycles between them.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 0
     - [7:0]
     - HOP, the number of nodes still to pass
   * - 1
     - [7]
     - WE, 1 for a write
   * - 1
     - [6]
     - RSP, 1 in a response
   * - 1
     - [5:3]
     - STATUS, 0 in a request
   * - 1
     - [2:0]
     - TARGET: 0 top, 1 all four bands (write only), 4 to 7 band 0 to 3
   * - 2
     - [7:0]
     - ADDR, the register address; bits [7:6] must be 0
   * - 3 to 6
     - [7:0]
     - DATA[31:24], DATA[23:16], DATA[15:8], DATA[7:0]

The node takes a request (RSP 0) with HOP 0 for itself. It passes every other packet on, with HOP reduced
by one in a request and unchanged in a response. A packet with HOP above 0 is always treated as a request and
leaves one cycle after each of its bytes arrives. A packet with HOP 0 is held until its byte 1 shows whether
it is a response, so a passing response, and bytes that follow it without an idle cycle, leave two cycles
after they arrive. A byte that the node takes at edge n of ``rng_clk`` is on ``rng_out_data`` from edge n, so the
next node takes it at edge n + 1, or at edge n + 2 when it is held. For a request that it takes, it sends
one response packet of seven consecutive bytes: HOP 0, WE and TARGET and ADDR copied, RSP 1, the status
below, and DATA holding the read data, the DATA of the write request, as sent, or zero after an error. The response starts at most
40 ``rng_clk`` cycles after the request's last byte.

.. list-table::
   :header-rows: 1

   * - STATUS
     - Name
     - Meaning
   * - 0
     - OK
     - Done
   * - 1
     - REFUSED
     - A setting written while ``BUSY``, or ``RUN`` set while ``BUSY`` or ``BIST_ACTIVE``; nothing changed
   * - 2
     - CORE_RESET
     - The core was in reset; nothing changed, or the change was cleared by that reset
   * - 3
     - BAD_ADDRESS
     - Unknown target, ADDR[7:6] not zero, or a read of target 1; nothing changed

The ring master keeps one request outstanding on the ring. A packet whose byte 0 reaches the node while it
sends a response, or while its own request is still being served, is discarded whole. Discarded bytes still
count for packet framing. BAD_ADDRESS takes precedence over REFUSED and CORE_RESET. After ``rng_rst_n`` rises, the node
takes bytes from the third rising edge of ``rng_clk`` on. Reads of unmapped addresses return
zero and writes to unmapped or read-only addresses are ignored, both with status OK, also while ``BUSY``.
A write to a partition target, whatever its address, is a setting.

Top registers (TARGET 0)
------------------------

"Setting" in the access column means that a write while ``BUSY`` is refused with REFUSED. Bits outside a
register's fields read zero.

.. list-table::
   :header-rows: 1

   * - ADDR
     - Name
     - Bits
     - Reset
     - Access
     - Description
   * - 0x00
     - ID
     - [31:0]
     - 0x4D524649
     - RO
     - Design identifier
   * - 0x01
     - CONTROL
     - [0] RUN
     - 0
     - RW
     - Start (1) or stop (0) integration. Setting 1 is refused while ``BUSY`` or ``BIST_ACTIVE``. Writing 0 is always accepted.
   * - 0x02
     - STATUS
     - [0] RUNNING, [1] BUSY, [2] BIST_ACTIVE, [3] STOPPING
     - 0
     - RO
     - RUNNING is high while the partitions' ``run`` is high. STOPPING is set from the write that clears RUN until BUSY falls.
   * - 0x03
     - BAND_ENABLE
     - [3:0]
     - 0xF
     - setting
     - Bands that take part in a run. With 0, a run sends no record.
   * - 0x04
     - INTEGRATION
     - [10:0] M, [23:16] L
     - M 16, L 1
     - setting
     - Short integration length M (16 to 1,024 spectra) and long integration length L (1 to 255 slots). A write of M also writes M of every partition. An M from 1 to 15 gives unspecified results, and every run can still be stopped within the time that the specification's section on late slots gives.
   * - 0x05
     - OUTPUT_SHIFT
     - [5:0]
     - 0
     - setting
     - Right shift of long-integration sums (0 to 47)
   * - 0x06
     - XPOL_RATIO
     - [7:0]
     - 0xFF
     - setting
     - Cross-polarization ratio, in sixteenths
   * - 0x07
     - XFREQ_RATIO
     - [7:0]
     - 0xFF
     - setting
     - Cross-frequency ratio, in sixteenths
   * - 0x08
     - XBAND_LIMIT
     - [8:0]
     - 256
     - setting
     - Cross-band flag when more flagged channels than this
   * - 0x10
     - DROPPED_RECORDS
     - [15:0]
     - 0
     - RO
     - Records dropped because no result half was free, saturating, cleared when RUN is set
   * - 0x11
     - SLOT_COUNT
     - [7:0]
     - 0
     - RO
     - Number of the slot now filling. After a run, the number of its last slot.

Values outside the stated ranges give unspecified results.

Partition registers (TARGET 1, 4 to 7)
--------------------------------------

A write to TARGET 1 writes the register in every partition. All writes to partition registers are settings.

.. list-table::
   :header-rows: 1

   * - ADDR
     - Name
     - Bits
     - Reset
     - Access
     - Description
   * - 0x00
     - M
     - [10:0]
     - 16
     - setting
     - Short integration length, also written by the top's INTEGRATION
   * - 0x01
     - SQUARE_SHIFT
     - [3:0]
     - 0
     - setting
     - k, the right shift of P² before it is summed (0 to 9)
   * - 0x02
     - KURTOSIS_HIGH
     - [15:0]
     - 0xFFFF
     - setting
     - K_hi, unsigned, 12 fraction bits
   * - 0x03
     - KURTOSIS_LOW
     - [15:0]
     - 0
     - setting
     - K_lo, unsigned, 12 fraction bits
   * - 0x04
     - POWER_THRESHOLD
     - [25:0]
     - 0x3FFFFFF
     - setting
     - Channel flagged when S1 is above this
   * - 0x05
     - PULSE_THRESHOLD
     - [15:0]
     - 0xFFFF
     - setting
     - Blank when P is above this
   * - 0x06
     - BLANK_HOLD
     - [7:0]
     - 0
     - setting
     - Extra cycles of ``pblank`` after the last pulse sample
   * - 0x07
     - WIDEN
     - [1:0] Wt, [9:8] Wf
     - 0
     - setting
     - Flag widening in slots (0 to 2) and channels (0 to 2)
   * - 0x10
     - INCOMPLETE_SLOTS
     - [15:0]
     - 0
     - RO
     - Slots flagged whole for missing samples, saturating, cleared when the partition's ``run`` rises
   * - 0x11
     - LATE_SLOTS
     - [15:0]
     - 0
     - RO
     - Late slots, counted when they start to leave, saturating, cleared likewise

Test access port
----------------

The TAP uses the state machine and instruction register of IEEE 1149.1 and has no boundary-scan register,
so EXTEST and SAMPLE/PRELOAD select BYPASS. It also differs from the standard in these ways:

* ``tdo`` changes on the rising edge of ``tck``, half a cycle earlier than the standard asks, and is valid
  whenever the TAP is in Shift-IR or Shift-DR.
* Outside those states ``tdo`` is low.
* Update-IR and Update-DR act on the rising edge that leaves the Update state, half a cycle later than the
  standard.

The instruction register is four bits and captures 0b0001. Test-Logic-Reset selects IDCODE.

.. list-table::
   :header-rows: 1

   * - IR
     - Instruction
     - Data register
   * - 0x1
     - IDCODE
     - 32 bits, 0x14D52001
   * - 0x8
     - BIST_START
     - 1 bit, captures 0. Update-DR with 1 requests a BIST run.
   * - 0x9
     - BIST_STATUS
     - 21 bits, captured: [0] DONE, [1] REFUSED, [2] ACTIVE, [20:3] FAIL[17:0]
   * - 0xF and all others
     - BYPASS
     - 1 bit, captures 0

Data registers shift least significant bit first. BIST status reaches the test port up to eight ``tck``
cycles after it changes in the core, so read BIST_STATUS no sooner than eight ``tck`` cycles after the
Update-DR that requests a run. A refused start leaves DONE and FAIL of the previous run. A second Update-DR
with 1 while a start is still pending is ignored. FAIL bit 4B+0 is band B's S1 accumulator macro, 4B+1
its S2 accumulator macro, 4B+2 its V tile macro and 4B+3 its H tile macro. FAIL bit 16 is the
long-integration macro and bit 17 the result macro.

Partition ports
---------------

Every partition port is on ``clk`` and on the partition's south edge, at its east end, except ``rst_n``,
which is asynchronous. The budgets are in the specification, section Partition port budgets.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock and raw core reset
   * - ``smp_valid``, ``smp_first``, ``smp_data``
     - in
     - 1, 1, 16
     - Sample stream of the band
   * - ``pblank``
     - out
     - 1
     - Pulse blank
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 6, 32
     - Register access, one-cycle request
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - One-cycle answer, two cycles after the request
   * - ``run``, ``slot_strobe``
     - in
     - 1, 1
     - Integration enable and slot strobe
   * - ``rpt_valid``, ``rpt_slot``, ``rpt_chan``, ``rpt_pol``, ``rpt_power``, ``rpt_flags``
     - out
     - 1, 8, 6, 1, 26, 3
     - Test pass report: S1 and own flags of one (channel, polarization)
   * - ``fus_valid``, ``fus_slot``, ``fus_chan``, ``fus_flag``
     - in
     - 1, 8, 6, 1
     - Fused flag of one cell
   * - ``rei_valid``, ``rei_ready``, ``rei_slot``, ``rei_chan``, ``rei_pol``, ``rei_power``, ``rei_flag``
     - out, in, out
     - 1, 1, 8, 6, 1, 26, 1
     - Re-integration stream
   * - ``bist_start``, ``bist_done``, ``bist_fail``
     - in, out, out
     - 1, 1, 4
     - Memory BIST
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - Scan

``rpt_pol`` and ``rei_pol`` are 0 for V and 1 for H. ``rpt_flags`` is [0] kurtosis, [1] power, [2] slot
incomplete.

The partition takes every input at a rising edge of ``clk`` and changes every output at one. Below, edge n is
the edge that takes an input or changes an output, and edge n + k comes k cycles later. The rules of this
section hold outside the reset window (see Reset below), and the top keeps those on the inputs.

Samples and pulse blank
~~~~~~~~~~~~~~~~~~~~~~~

The partition takes a sample at every edge with ``smp_valid`` high and ignores ``smp_first`` and ``smp_data``
at the others. When edge n takes a valid sample with P above ``PULSE_THRESHOLD``, ``pblank`` is high from
edge n + 2. It stays high through edge n + 2 + ``BLANK_HOLD`` after the last such sample, with the
``BLANK_HOLD`` that applied to that sample, and is low at every other time. A write to
``PULSE_THRESHOLD`` or ``BLANK_HOLD`` applies to the samples taken from the edge that takes the write.

Register access
~~~~~~~~~~~~~~~

Every edge with ``cfg_req`` high takes one request, so requests can follow each other on consecutive edges.
A request taken at edge n is answered by ``cfg_ack`` for the one cycle from edge n + 1, and ``cfg_ack`` is
low at every other time. With ``cfg_ack`` high, ``cfg_rdata`` holds the register's value for a read, its value
from before the write for a write, and zero for an unmapped address. The partition performs every write
whatever the state of ``run``, and the next request reads the new value. Refusing settings while ``BUSY`` is
set is the top's job.

``INCOMPLETE_SLOTS`` and ``LATE_SLOTS`` read zero after a reset until ``run`` rises. A rise of ``run`` taken
at edge n clears both at edge n + 2, so a request taken at edge n or n + 1 still answers the count from before
the rise. Between clears neither count decreases, and each stops at 0xFFFF. Bits [31:16] read zero.

Run and slot strobe
~~~~~~~~~~~~~~~~~~~

The partition is idle while ``run`` is low, every slot number of its last run since the reset has left on
``rei_`` and no BIST run is in progress. ``run`` rises only while the partition is idle, and only at an edge
with ``slot_strobe`` high, which gives strobe 0. While ``run`` is high, ``slot_strobe`` is high every M · 128
cycles after the rise and at no other edge. M is the M register as it stands at the rise (0 counts as
2,048), and it also decides below whether a run is in the specified range. ``run`` falls at an edge at which
the next strobe is due.

Test pass reports
~~~~~~~~~~~~~~~~~

A test pass sends its entries on consecutive edges with ``rpt_valid`` high and in spectrum order, so that
{``rpt_chan``, ``rpt_pol``} is 0 in the first entry and one more in each next one. ``rpt_valid`` rises only
with entry 0 and falls only after entry 127. No entry comes before the first rise of ``run`` after a reset.

With M of 16 or more, a pass is exactly 128 entries that carry the same ``rpt_slot`` and ``rpt_flags[2]``, and
the passes of a run carry slot 0, 1, 2 and so on, modulo 256. With M below 16, outside the specified range,
the next pass can cut a pass short, so that entry 0 follows at once, and the last entries of a pass can carry
the next slot's number.

While ``rpt_valid`` is low, ``rpt_power`` and ``rpt_flags[1:0]`` hold the values of the last entry, or zero
after a reset. ``rpt_slot``, ``rpt_chan``, ``rpt_pol`` and ``rpt_flags[2]`` are valid only while ``rpt_valid``
is high.

Fused flags
~~~~~~~~~~~

The top returns the 64 fused flags of a slot on 64 consecutive edges, channel 0 first and channel 63 last,
all with the slot's number on ``fus_slot``.

Re-integration stream
~~~~~~~~~~~~~~~~~~~~~

A word moves at an edge with ``rei_valid`` and ``rei_ready`` both high. While ``rei_valid`` is high and
``rei_ready`` low, ``rei_valid`` and every field hold. You can hold ``rei_ready`` low for any time. The slots
then wait and can leave late, as the specification's section on late slots describes.

After ``run`` rises, slots leave in order, slot 0 first, and every slot number of the run leaves. A slot sends
its 128 values in spectrum order with its number on ``rei_slot``, or, as a short slot, only values 0 and 127,
both flagged. No word comes before the first rise of ``run`` after a reset. With M of 16 or more, slot n leaves
only after its test pass has ended, and each of its values carries the ``rpt_power`` of the same entry of that
pass, unless the test pass of slot n + 4 has begun by the time the value moves. Slot n + 4 writes the same tile
position at the tile depth of 4, and only a slot held back by ``rei_ready`` or by missing fused flags waits
that long.

Memory BIST
~~~~~~~~~~~

``bist_start`` is a one-cycle pulse, and you give it only while the partition is idle. A start taken at edge n
while no BIST run is in progress begins one. ``bist_done`` and ``bist_fail`` are zero from edge n + 1, and
``bist_done`` rises at edge n + 31,258 with the result on ``bist_fail`` (bit 0 the S1 accumulator macro, 1 the
S2 accumulator, 2 the V tile and 3 the H tile). A start taken at edges n + 1 to n + 31,257 is ignored. Outside a
run, ``bist_done`` and ``bist_fail`` hold, and they are zero after a reset.

Reset
~~~~~

``rst_n`` asserts asynchronously, so its fall sets every output to zero at once, and it releases through the
partition's two-stage synchronizer. The internal reset ends at the second rising edge of ``clk`` at which
``rst_n`` is high, so the partition takes its inputs from the third edge on. Every output but ``scan_out`` is
a register, so none can change before the fourth. The reset window therefore runs from the fall of ``rst_n``
to the third rising edge of ``clk`` after its rise.

.. list-table::
   :header-rows: 1

   * - Ports
     - In the reset window
   * - ``smp_valid``, ``smp_first``, ``smp_data``
     - Ignored. The third edge takes the first sample.
   * - ``pblank``
     - Low
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - Ignored. A request taken at the third edge is answered as usual.
   * - ``cfg_ack``, ``cfg_rdata``
     - Zero. A request taken before the fall and not yet answered gets no answer.
   * - ``run``, ``slot_strobe``
     - Ignored. If ``run`` is high at the third edge, the partition sees it rise there.
   * - ``rpt_`` outputs
     - Zero
   * - ``fus_valid``, ``fus_slot``, ``fus_chan``, ``fus_flag``
     - Ignored
   * - ``rei_`` outputs
     - Zero. A word that has not moved is lost.
   * - ``rei_ready``
     - Ignored
   * - ``bist_start``
     - Ignored
   * - ``bist_done``, ``bist_fail``
     - Zero. A BIST run in progress stops.
   * - ``test_mode``
     - Selects the window's length, and must stay steady from the rise of ``rst_n``

A reset clears every register, slot and count, and the settings return to the values of the register map.
Release ``rst_n`` between rising edges of ``clk``, so that the synchronizer meets its recovery and removal
times. ``rst_n`` is the top's core reset, so the top's side of every port starts again with it: ``run`` rises
with a strobe, as above, and fused flags start at channel 0.

Scan and test mode
~~~~~~~~~~~~~~~~~~

``scan_en``, ``scan_in`` and ``scan_out`` serve the tester. Keep ``scan_en`` low in function and BIST. The
chains are stitched after placement, and the RTL ties ``scan_out`` low.

``test_mode`` is static. Change it only while ``rst_n`` is low or while the partition is idle. While it is
high, the raw ``rst_n`` replaces the synchronizer, so the reset window ends at the first rising edge after the
rise, and every SRAM enable is held low. ``rpt_power`` and ``rei_power`` then carry no meaning, and a BIST run
sets all four ``bist_fail`` bits. The other rules of this section hold in test mode.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Accumulator port A
     - Test pass read and accumulation read in one cycle
     - The test pass wins. This happens only in a slot whose first spectrum is short, which is flagged incomplete.
   * - Accumulator port B
     - One write a cycle, from accumulation only
     - No conflict
   * - Tile macro (V or H)
     - Test pass write and re-integration read
     - The write wins, and the read waits a cycle. Each macro is written on every other cycle of a test pass.
   * - Long-integration macro
     - Reads and writes of the four ``rei_`` streams
     - Round robin over bands with a word waiting, one value each two cycles
   * - Result macro
     - Handover write and east-stream read
     - The write wins, and the read waits a cycle
   * - Result halves
     - New record while no half is empty
     - ``rei_ready`` is held low for the bands that would open it until a half is empty. While running with both halves holding complete records that wait for the east stream, the record is dropped whole and counted instead.
   * - Ring request and core reset
     - Access in the same cycles as ``rst_n`` falls
     - Either the normal answer or CORE_RESET. An access is never performed twice and never invented.
   * - Ring request and ring reset
     - ``rng_rst_n`` falls during an access
     - The access is performed once or not at all. No response is sent.
   * - BIST start and run
     - Start while ``BUSY``, or RUN set while ``BIST_ACTIVE``
     - The start is refused (REFUSED in BIST_STATUS), or the write is refused (REFUSED on the ring)
   * - BIST start and RUN write
     - Both in the same ``clk`` cycle
     - The start is accepted and the write is refused
   * - Register writes and run
     - A setting written while ``BUSY``
     - Refused; the setting keeps its value
