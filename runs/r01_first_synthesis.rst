First synthesis and tile depth
==============================

Both levels were synthesized at full size from the RTL of commit f76617a, at the slow corner with the
technology LEF for wire estimates and registers kept as written. The partition came to 23,234 cells at a
tile depth of 8, against the plan's 17,000. The flag map and its widening multiplexers grow with the depth,
so the partition was synthesized again at depth 4.

.. list-table::
   :header-rows: 1

   * - Level
     - Depth
     - Cells
     - Registers
     - Buffers
     - Area (um²)
     - Estimated slack (ns)
   * - rfi_band
     - 8
     - 23,234
     - 3,159
     -
     - 694,360
     - −0.08
   * - rfi_band
     - 4
     - 21,234
     - 2,854
     - 802
     - 664,233
     - −0.08
   * - moraine (own cells)
     - 4
     - 22,885
     - 3,596
     - 764
     - 654,295
     - +0.17

Depth 4 is nearest the plan, so the package sets it (commit 5024bb5). Both levels stay under the locked
ceilings (34,000 and 28,000). The estimated miss at the partition is on the ``pblank`` output path, whose
flop sits at the port, and went away at placement. The top's own cells are 60% over the plan, mostly in the
four fusion lanes (about 4,700 cells each), whose frequency test multiplies a 27-bit sum by the ratio.
