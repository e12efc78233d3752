Partition views from extracted wires, and the reset launch
==========================================================

Views
-----

The partition's abstract and timing views are what the top is built and signed off against. They were
written from the routed database with placement estimates of the wires (``estimate_parasitics
-placement``). The views stage now extracts the routed partition once (``rfi_band.spef``, with the same rules
file as sign-off) and each corner's session reads it before it writes that corner's Liberty. The top was
rebuilt on the new views from its placement on (build ``extracted``, commit c5777c7), and its flow's own
report on extracted wires moved as follows:

.. list-table::
   :header-rows: 1

   * - Top, flow report after fill
     - Partition views from placement estimates (r05)
     - From extraction
   * - Setup, func at the slow corner (ns)
     - +0.590
     - +0.301
   * - Hold, func at the fast corner (ns)
     - +0.065
     - +0.064

Sign-off of the top on the first candidate build of the new views (commit 1e77416) gave setup +0.250 ns
and hold +0.067 ns, with every check passing apart from the two pending rows that it asked to remove and the
recorded setup slack (0.538 before).

Flat timing and the reset launch
--------------------------------

The project's flat timing across the hierarchy (``make check-flat-timing``: both final netlists, sign-off's
SPEF of each level, the top's SDC, one corner and mode a session) then failed setup in the func and bist
modes, on the top's ``rst_n`` into every partition's reset synchronizer::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_band0/u_reset_sync.stage1$_DFF_PN0_ (recovery check against rising-edge clock clk)
       0.000    3.022 ^ input external delay
       0.557    4.089 ^ rebuffer2512/X (sg13g2_buf_1)
       0.357    4.446 ^ u_band0/port_buffer4284/X (sg13g2_buf_2)
       4.300    4.300   max_delay
      -0.222    4.078   library recovery time
      -0.369   slack (VIOLATED)

The resets are bounded by ``set_max_delay -ignore_clock_latency`` to half a core period, so that both stages
of a synchronizer see a reset in the same cycle. Their input delay was given at the clock's mean arrival, as
the clocked ports' budgets are, which put the launch 3.02 ns late in the flat view while the bound ignores
the capture clock's latency. The wire was charged the whole clock insertion delay. The partition's
timing view hides this, because its reset arc is measured against the partition's own clock latency, so
the top's sign-off passed. The resets are now launched at the ideal clock edge at both levels (commit
55a8c4a), and the bound measures the wire as its comment states. Hold stays false on the resets.

.. list-table::
   :header-rows: 1

   * - Flat timing, slack (ns)
     - Reset at the mean arrival (1e77416)
     - At the ideal edge (55a8c4a)
   * - Setup, func and bist, slow
     - −0.369
     - +0.484
   * - Setup, shift, slow
     - +14.456
     - +16.856
   * - Hold, every mode, fast
     - +0.026
     - +0.026

After the change the worst flat setup path runs inside ``u_band1`` from its reset synchronizer's second
stage to the reset of ``u_tester.high_partial[2][9]`` (recovery, +0.484 ns), through a long chain of slew
buffers; it crosses no port budget. The thinnest flat margin is hold on the result stream: from
``u_datapath.u_result_buffer.res_data[46]`` to the output ``res_data[46]`` (+0.026 ns), which crosses the
top's ``res_data`` port budget (output delay −min 0 at the mean clock arrival) and no partition port. The
partition's and top's sign-off slacks on the candidate build were +0.233/+0.074 ns and +0.674/+0.066 ns
(setup/hold). The release run's figures are in the README.
