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
