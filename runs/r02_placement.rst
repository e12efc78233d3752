Placement of both levels
========================

Both levels were taken through floorplan, grid, scan swap, global placement, scan stitch by location and
detailed placement (commit d880907 flow, depth 4). Timing is at the slow corner with scan flops, 5% OCV,
260 ps setup and 50 ps hold uncertainty, placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup WNS / TNS (ns)
     - Hold WNS / TNS (ns)
   * - rfi_band
     - func, bist
     - +0.433 / 0
     - −0.672 / −94.4
   * - rfi_band
     - shift
     - +19.129 / 0
     - +0.195 / 0
   * - moraine
     - func, bist
     - +0.742 / 0
     - −0.700 / −86.0
   * - moraine
     - shift
     - +19.898 / 0
     - +0.228 / 0

Setup is met in every mode at both levels, inside the 5% target (−0.43 ns). The hold misses are the SRAM
data and enable pins, whose hold time is 0.92 ns, driven straight from flops with an ideal clock. They are
repaired after the clock tree.

The partition die is 1469.76 × 933.66 um with 52.0% utilization at the floorplan and 53.8% after detailed
placement. Its TopMetal1 straps cover 22% of the width per rail. The top die is 3019.68 × 2457.00 um, with a
spine of 2979.36 × 544.32 um and 39.84 um channels. The partition has four chains of 713 or 714 flops, the top
four clk chains of 854 or 855 and one rng_clk chain of 83. The floorplan check passes on both levels and
fails on the bad case with nine faults. The stitched netlists were proved equal to the RTL at both levels.
