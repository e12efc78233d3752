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
@@ -79,6 +79,15 @@
 forced boundary makes only the slot that it opens incomplete. A strobe while ``run`` is low is ignored, and a
 strobe during an open window starts the window again, so the slot takes the later strobe's number.
 
+At M = 1, which is outside the specified range, the next strobe comes in exactly the cycle in which a forced
+boundary falls. The boundary is then carried to the cycle after the strobe. It ends the open slot, begins the
+slot of the new strobe and closes that strobe's window. On a silent stream every second slot number therefore
+begins no slot, and the partition leaves that number late (see late slots). If ``run`` falls in the cycle of
+the forced boundary, the carried boundary begins the last slot, and the window that follows the fall of
+``run`` starts again in the cycle of the carried boundary. A ``smp_first`` in the cycle in which ``run`` falls
+is then no boundary, and its sample belongs to the slot that the carried boundary ends. The last slot then
+ends at most 129 cycles after ``run`` falls.
+
 Samples are integrated only inside a slot. Samples that arrive after ``run`` falls and before the boundary
 that follows belong to the last slot, and samples before the first boundary of a run or after the last are
 not integrated. The first spectrum of a slot runs from its boundary to the next ``smp_first``. A sample's
@@ -150,13 +159,60 @@
 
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
+flags, because the flags of a later slot, at most slot n + D − 1, arrived first. A slot further on is not
+looked at, because its test pass has already made slot n late. A late slot leaves as soon as the slot before
+it has been read, without waiting for flags, and every value that it sends carries the flag. ``LATE_SLOTS``
+counts each late slot once, when it starts to leave. A flagged value adds nothing to a long integration, so a
+record holds the sums and counts of the slots that were on time. A band's part of a record whose slots all
+left late as whole slots has zero in every count.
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
+top holds a band that gets three records ahead (see long integration). A band's part of a record that holds a
+short slot has unspecified values, and ``LATE_SLOTS`` counts a short slot like any other late slot.
+
+At M = 1 a slot number can pass without a test pass. This happens to every second number on a silent stream
+(see slot boundaries), and to a number whose window found no ``smp_first`` when the next window finds one in
+its first cycle. At M = 1 a test pass can also be cut short, when spectra shorter than 128 samples bring the
+next boundary less than 128 cycles after the previous one. The next test pass then begins at once, and the
+report of the earlier slot stops where it was cut. Where boundaries come exactly 128 cycles apart at M = 1,
+the last entries of a test pass carry the next slot's number. A slot counts as tested when its test pass ends,
+and so does the number that the last entry carries. When a test pass begins, every earlier number that has not
+counted yet counts as well, whether it had no test pass or its pass was cut short. The partition leaves every number that counts, so that every band leaves every
+slot number of the run. A number without a test pass gets no fused flags and leaves late.
+
+A whole slot starts only while at most 15 tested slots wait, itself among them, and leaves within 1,024
+cycles, during which at most ⌈1,024 / (M · 128)⌉ strobes come. A number counts only after the next strobe,
+and at the latest when the test pass of a slot that begins within three strobes of its own begins, which a
+silent stream at M = 1 can take. Up to three more numbers than strobes can therefore count while a whole slot
+leaves, and at most 17 + ⌈1,024 / (M · 128)⌉ tested slots wait, 25 at M = 1.
+
+With ``res_ready`` held high, ``BUSY`` falls within M · 128 + 27,648 cycles of the write that clears ``RUN``,
+for M from 1 to 2,047 (M = 0 gives slots of 2,048 spectra and counts as 2,048 here). The bound is a sum of
+upper estimates. The partitions' ``run`` falls within M · 128 + 2 cycles of the write, and the last slot ends
+at most 128 cycles later, or 129 at M = 1. Its test pass and fused flags take under 500 more: 128 cycles of
+test pass, the tester's pipeline and at most 280 cycles of fusion. At most 25 slots then wait in a band. Each
+is counted as a whole slot that leaves within 1,024 cycles (25,600), although a slot that starts while 16 or
+more wait is short, and that allowance also covers the cycles in which the top holds a band that is three
+records ahead or waits for a result half. The last record leaves the east stream within 1,320 cycles. The sum
+is M · 128 + 27,551.
 
 Test mode
 ~~~~~~~~~
@@ -213,6 +269,11 @@
 read, add and write. With L of 1 every value goes straight to the result buffer. A record thus depends only on
 its own slots.
 
+The result buffer tells a band's records apart by a two-bit tag, so the bands must stay within three records
+of each other. A band whose next value would open a record while it has already completed three records more
+than another enabled band waits until that band catches up. This happens only during an overload (see late
+slots), because in normal operation every band leaves each slot within a slot of the others.
+
 Result buffer and east stream
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
 
