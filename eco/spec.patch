diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -316,7 +316,7 @@
      - [10:0] M, [23:16] L
      - M 16, L 1
      - setting
-     - Short integration length M (16 to 1,024 spectra) and long integration length L (1 to 255 slots). A write of M also writes M of every partition.
+     - Short integration length M (16 to 1,024 spectra) and long integration length L (1 to 255 slots). A write of M also writes M of every partition. An M from 1 to 15 gives unspecified results, and every run can still be stopped within the time that the specification's section on late slots gives.
    * - 0x05
      - OUTPUT_SHIFT
      - [5:0]
@@ -429,7 +429,7 @@
      - [15:0]
      - 0
      - RO
-     - Slots flagged whole because their fused flags came too late, saturating, cleared likewise
+     - Late slots, counted when they start to leave, saturating, cleared likewise
 
 Test access port
 ----------------
diff -ruN a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -150,13 +150,43 @@
 
 Slot n may leave when the fused flags of slots n to n + Wt have all arrived, counting slots after the last
 slot as arrived. Re-integration then reads its 128 S1 values from the tile buffer in spectrum order and sends
-each on ``rei_`` with its final flag, under ``rei_ready``. Slots leave in order. If at the end of the test pass
-of slot n + D − 1 slot n has not started to leave, it is marked late and leaves with every flag set as soon
-as slot n − 1 has been read. ``LATE_SLOTS`` counts it. With Wt of 1 or more, a slot whose flags never come
-also holds back the slots before it that need them, so they are late too. With Wt at most D − 2 and the top's fusion latency of under 600 cycles, a
-slot always becomes free to leave before that point. A slot leaves within 1,024 cycles when the top serves the
-four bands, and the window before its tile position is written again is at least (M − 1) · 128 = 1,920
-cycles.
+each on ``rei_`` with its final flag, under ``rei_ready``. Slots leave in order. With Wt at most D − 2 and the
+top's fusion latency of under 600 cycles, a slot always becomes free to leave before the end of the test pass
+of slot n + D − 1. A slot leaves within 1,024 cycles when the top serves the four bands, and the window before
+its tile position is written again is at least (M − 1) · 128 = 1,920 cycles.
+
+Late slots
+~~~~~~~~~~
+
+Slot n is late if it has not started to leave when the test pass of slot n + D − 1 ends, that is, once D
+tested slots wait. It is also late when one of the slots n to n + Wt that it needs can no longer get its fused
+flags, because the flags of a later slot arrived first. A late slot leaves as soon as the slot before it has
+been read, without waiting for flags, and every value that it sends carries the flag. ``LATE_SLOTS`` counts
+each late slot once, when it starts to leave. A flagged value adds nothing to a long integration, so a record
+holds the sums and counts of the slots that were on time. A band's part of a record whose slots all left late
+as whole slots has zero in every count.
+
+With M in the specified range no slot is ever late. An M from 1 to 15 is accepted, gives unspecified sums, and
+can make slots late, because with four bands enabled the top takes a band's 128 values of a slot in up to
+1,024 cycles, which is more than a slot at M below 8. A partition then falls further behind with every slot,
+and each slot that it has not started when D tested slots wait leaves late. The tile position of a waiting
+slot can be written again before it is read, which is why its sums are unspecified.
+
+To keep the backlog bounded, a late slot that starts while 16 or more tested slots wait is a short slot. It
+sends only its first and last values (channel 0 of V and channel 63 of H), both flagged, which open the band's
+part of a record and step the band's position. Every band therefore still moves on by every slot, and the
+top holds a band that gets three records ahead (see long integration). At most 16 + ⌈1,024 / (M · 128)⌉
+tested slots wait, 24 at M = 1. A band's part of a record that holds a short slot has unspecified values, and
+``LATE_SLOTS`` counts a short slot like any other late slot.
+
+At M = 1 a slot window can restart before it closes, so a slot number can pass without a test pass. The
+partition still leaves that number, late, so that every band leaves every slot number of the run.
+
+With ``res_ready`` held high, ``BUSY`` falls within M · 128 + 26,624 cycles of the write that clears ``RUN``,
+for M from 1 to 2,047 (M = 0 gives slots of 2,048 spectra and counts as 2,048 here). The last slot ends
+within M · 128 + 128 cycles, and its test pass and fused flags take under 600 more. At most 24 slots then wait
+in a band, each of which leaves within 1,024 cycles (24,576), and the last record leaves the east stream
+within the remaining 1,320 cycles.
 
 Test mode
 ~~~~~~~~~
@@ -213,6 +243,11 @@
 read, add and write. With L of 1 every value goes straight to the result buffer. A record thus depends only on
 its own slots.
 
+The result buffer tells a band's records apart by a two-bit tag, so the bands must stay within three records
+of each other. A band whose next value would open a record while it has already completed three records more
+than another enabled band waits until that band catches up. This happens only during an overload (see late
+slots), because in normal operation every band leaves each slot within a slot of the others.
+
 Result buffer and east stream
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
 
