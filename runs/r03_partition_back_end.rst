Partition back end
==================

The partition was taken from its placed database through the clock tree, routing and fill to GDS, and the
whole sign-off was run on it.

First routed layout
-------------------

The tree (2,866 sinks, 658 buffers, depth 14 to 16, skew 50 ps) was built with a flat hold margin of 0.1 ns.
Hold repair then put a 0.62 ns delay cell on ``smp_data[0]``, whose 0 ns minimum input delay and 7.2 ns
maximum leave about 1.5 ns of window, and setup fell to 0.009 ns. The margin was cut to 0.05 ns, with 0.1 ns
kept at the SRAM clock pins inside the flow only.

Sign-off of that layout (``SIGNOFF FAIL``) passed slack, clocks, routing, antenna, lvs, equiv and rtl and
failed these items::

    drc rule/TV1.b: 12604 markers, "Min. TopVia1 space: 0.42 um"
    electrical port_buffers: 48 ports met logic directly
    sdc: no [[timing.port]] gives the partition's budgets

The Metal5 straps were placed with an edge on a rail centre, so each strap's TopVia1 array stood 0.26 um
from the rail stack's TopVia1. The straps now sit midway between two rails (offset 13.23 um for 14.02). A
buffer now stands on every port that meets logic, marked don't-touch after a later repair removed the one on
``rst_n``. The port budgets went into the partition's sign-off configuration.

Rebuilt partition
-----------------

The whole partition flow was run again from synthesis with these fixes (4 threads, about four minutes to
GDS).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Router violations
   * - Clock tree
     - +0.124
     - +0.051
     -
   * - Global route, after repair
     - +0.122
     - +0.055
     -
   * - Detailed route (flow extraction)
     - +0.163
     - +0.048
     - 0
   * - Sign-off
     - +0.232
     - +0.074
     - 0

Sign-off then passed lock, size, placement, structure, equiv, rtl, parasitics, corners, electrical,
slack, constrained, clocks, exceptions, sdc, routing, antenna, lvs and drc, 20 checks in all. It failed
only the checks that run the testbench, which was not yet in its final file list, and record, which needs a
recorded row. The clock latency is about 2.4 ns, because the tree balances the clock-gate branches, and the
partition's timing views carry it to the top.
