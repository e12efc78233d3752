Top back end
============

The top was taken from its placed database through the clock trees, routing and fill to a GDS that holds the
four partition copies in their orientations, and the whole sign-off was run on it.

Clock tree
----------

The stock tree builder read the partitions' insertion delay from their timing views (2.42 ns at the slow
corner) and balanced it, but it hung the partitions five buffers down the trunk and padded the top's own
branch with about twenty small buffers. The top's registers then sat at 3.74 to 3.81 ns, and the reset paths
failed::

    u_core_reset_sync.stage1/RESET_B   recovery, max_delay 4.3 -ignore_clock_latency   -0.44
    u_ring_node.u_core_ready_sync.stage1/D                    max_delay 4.3            -0.43

The reset's input delay counts from the mean clock arrival, so a tree over about 3.2 ns uses up the
4.3 ns bound. The partitions' clk pins now hang on two sg13g2_buf_16 of their own, one for each pair, fed
from the clock port, and delay buffers go in ahead of the top tree's root until its mean arrival meets the
partitions' pins plus their insertion delay. The mean arrival fell to 3.00 ns and the reset paths pass by
0.24 ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
   * - Tree, before repair
     - −0.372
     - −0.95
     - −0.308 (SRAM A_BIST_DIN)
     -
   * - Tree, after repair
     - −0.063 (rst_n)
     - −0.06
     - +0.065
     -
   * - Global route, after repair
     - +0.173
     - 0
     - +0.065
     - none
   * - Sign-off, first layout
     - +0.214
     - 0
     - +0.038
     -

Routing and stream
------------------

Diodes (870) stand beside every partition input and every top gate that a partition output drives,
because the partition's abstract carries no antenna values. Detailed routing of the first layout ended with
no signal violation and 15,640 TopVia1 spacing markers in the spine's Metal5 grid, the same fault as in the
partition. The spine straps now sit midway between rails.

The first stream placed the mirrored partitions off the die, because KLayout resolved a relative LEF path
from the DEF's folder and drew the partition as an empty macro. The stream now takes whole paths and fails
when a partition lies outside the die or on another.

Clean build
-----------

Both levels were then built from an empty folder with these fixes (commit of the top back end, about 15
minutes from RTL to both GDS at 4 threads). Detailed routing ends with no violation at either level.

.. list-table::
   :header-rows: 1

   * - Level
     - Scene
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - moraine
     - func, slow / fast
     - +0.590
     - +0.065 (fast)
   * - moraine
     - shift, slow / fast
     - +17.106
     - +0.065 (fast)
   * - rfi_band
     - func, slow / fast
     - +0.163
     - +0.048 (fast)

Sign-off of the first layout failed on items outside the back end (the bench's file list, unlisted
crossings) and on drc: 66,056 TopVia1 markers (the spine grid and the old partition GDS) and 4,096
``metal1_pin_Offgrid`` markers inside the partitions' 512x32 tile macros. The tile macros' streams share
cell names with the top's 512x64 macros, so the merged GDS keeps one copy of each shared cell. The markers
lie in those cells.
