# Excerpt of build/eco/moraine/eco_report.txt from run r14 (ECO stages at commit 6062888)
Top ECO on the ECO'd partition

Timing of the released top on the ECO'd partition
func   slow  setup wns    0.541 tns      0.000   hold wns    0.204 tns      0.000   met
shift  slow  setup wns   19.495 tns      0.000   hold wns    0.220 tns      0.000   met
bist   slow  setup wns    0.541 tns      0.000   hold wns    0.204 tns      0.000   met
func   typ   setup wns    1.446 tns      0.000   hold wns    0.107 tns      0.000   met
shift  typ   setup wns   21.535 tns      0.000   hold wns    0.121 tns      0.000   met
bist   typ   setup wns    1.446 tns      0.000   hold wns    0.107 tns      0.000   met
func   fast  setup wns    1.921 tns      0.000   hold wns    0.056 tns      0.000   met
shift  fast  setup wns   22.738 tns      0.000   hold wns    0.063 tns      0.000   met
bist   fast  setup wns    1.921 tns      0.000   hold wns    0.056 tns      0.000   met

Timing of the ECO'd top
func   slow  setup wns    0.541 tns      0.000   hold wns    0.186 tns      0.000   met
shift  slow  setup wns   19.460 tns      0.000   hold wns    0.220 tns      0.000   met
bist   slow  setup wns    0.541 tns      0.000   hold wns    0.186 tns      0.000   met
func   typ   setup wns    1.448 tns      0.000   hold wns    0.095 tns      0.000   met
shift  typ   setup wns   21.514 tns      0.000   hold wns    0.121 tns      0.000   met
bist   typ   setup wns    1.448 tns      0.000   hold wns    0.095 tns      0.000   met
func   fast  setup wns    1.924 tns      0.000   hold wns    0.050 tns      0.000   met
shift  fast  setup wns   22.725 tns      0.000   hold wns    0.063 tns      0.000   met
bist   fast  setup wns    1.924 tns      0.000   hold wns    0.050 tns      0.000   met

Top's chains after the ECO
scan stitch: chain 16 on clk (rise) holds 860 flops, ends at u_datapath.g_lane\[2\].u_lane.flags\[41\]$_DFF_P_
scan stitch: chain 17 on clk (rise) holds 861 flops, ends at u_datapath.g_lane\[0\].u_lane.report_power\[7\]$_DFF_P_
scan stitch: chain 18 on clk (rise) holds 872 flops, ends at u_datapath.g_lane\[2\].u_lane.sum_neighbours\[22\]$_DFF_P_
scan stitch: chain 19 on clk (rise) holds 861 flops, ends at u_datapath.g_lane\[2\].u_lane.report_power\[21\]$_DFF_P_
scan stitch: chain 20 on rng_clk (rise) holds 83 flops, ends at u_ring_node.held\[9\]$_DFF_P_

Partition ECO report

release layout: build/moraine/final.def
ECO layout: build/eco/moraine/final.def

Summary (fill cells aside)
  cells added: 311
  cells removed: 67
  cells resized: 0
  release cells moved: 0
  fill cells placed anew or changed: 522
  nets rerouted (release nets whose wires changed): 248
  release nets with other pins: 139
  nets added: 311
  nets removed: 67
  nets left without wires that had them: 0

Layout tool's timing after each step (setup and hold worst slack, ns)
  eco_route func_slow  setup wns    0.541 tns     0.000   hold wns    0.136 tns     0.000
  eco_route func_fast  setup wns    1.920 tns     0.000   hold wns    0.009 tns     0.000
  eco_route shift_slow setup wns   19.461 tns     0.000   hold wns    0.136 tns     0.000
  eco_route shift_fast setup wns   22.725 tns     0.000   hold wns    0.009 tns     0.000
  eco_repair func_slow  setup wns    0.541 tns     0.000   hold wns    0.172 tns     0.000
  eco_repair func_fast  setup wns    1.920 tns     0.000   hold wns    0.047 tns     0.000
  eco_repair shift_slow setup wns   19.456 tns     0.000   hold wns    0.220 tns     0.000
  eco_repair shift_fast setup wns   22.723 tns     0.000   hold wns    0.063 tns     0.000
  eco func_slow  setup wns    0.541 tns     0.000   hold wns    0.172 tns     0.000
  eco func_fast  setup wns    1.921 tns     0.000   hold wns    0.047 tns     0.000
  eco shift_slow setup wns   19.460 tns     0.000   hold wns    0.220 tns     0.000
  eco shift_fast setup wns   22.725 tns     0.000   hold wns    0.063 tns     0.000

Changed registers of the partition ECO

release netlist: build/moraine/synth/moraine.v
patched netlist: build/eco/moraine/synth/moraine.v

Method: every input pin of a register, latch, clock gate or macro, and every output port, is a
compare point; its cone ends at ports, constants and such cells' outputs, matched by instance name
without the synthesis suffix. Equal cones (same functions on the same leaves, buffers passed) are
unchanged. The others are simulated on 16384 random leaf vectors; a differing
vector is the witness of a change. A point with neither result is undecided and is patched.

compare points: release 11894, patched 11930
unchanged by structure: 9848
unchanged by proof (every vector, or SAT sweeping): 2040
changed with a witness: 0
undecided, patched: 6
registers added: 12
registers removed: 0
