# Excerpt of build/eco/rfi_band/eco_report.txt from run r13 (r12 clone, ECO stages at commit c795c12)
Partition ECO report

release layout: build/rfi_band/final.def
ECO layout: build/eco/rfi_band/final.def

Summary (fill cells aside)
  cells added: 505
  cells removed: 23
  cells resized: 0
  release cells moved: 0
  fill cells placed anew or changed: 457
  nets rerouted (release nets whose wires changed): 437
  release nets with other pins: 209
  nets added: 504
  nets removed: 22
  nets left without wires that had them: 0

Layout tool's timing after each step (setup and hold worst slack, ns)
  eco_route func_slow  setup wns   -0.660 tns    -0.660   hold wns   -0.167 tns    -0.474
  eco_route func_fast  setup wns    0.775 tns     0.000   hold wns   -0.115 tns    -0.341
  eco_route shift_slow setup wns   18.860 tns     0.000   hold wns   -0.167 tns    -0.474
  eco_route shift_fast setup wns   22.487 tns     0.000   hold wns   -0.115 tns    -0.341
  eco_skew func_slow  setup wns   -0.339 tns    -0.339   hold wns   -0.167 tns    -0.475
  eco_skew func_fast  setup wns    0.779 tns     0.000   hold wns   -0.115 tns    -0.341
  eco_skew shift_slow setup wns   18.860 tns     0.000   hold wns   -0.167 tns    -0.475
  eco_skew shift_fast setup wns   22.487 tns     0.000   hold wns   -0.115 tns    -0.341
  eco_repair func_slow  setup wns    0.182 tns     0.000   hold wns    0.212 tns     0.000
  eco_repair func_fast  setup wns    0.779 tns     0.000   hold wns    0.046 tns     0.000
  eco_repair shift_slow setup wns   18.857 tns     0.000   hold wns    0.212 tns     0.000
  eco_repair shift_fast setup wns   22.485 tns     0.000   hold wns    0.046 tns     0.000
  eco func_slow  setup wns    0.182 tns     0.000   hold wns    0.212 tns     0.000
  eco func_fast  setup wns    0.779 tns     0.000   hold wns    0.046 tns     0.000
  eco shift_slow setup wns   18.860 tns     0.000   hold wns    0.212 tns     0.000
  eco shift_fast setup wns   22.487 tns     0.000   hold wns    0.046 tns     0.000

Changed registers of the partition ECO

release netlist: build/rfi_band/synth/rfi_band.v
patched netlist: build/eco/rfi_band/synth/rfi_band.v

Method: every input pin of a register, latch, clock gate or macro, and every output port, is a
compare point; its cone ends at ports, constants and such cells' outputs, matched by instance name
without the synthesis suffix. Equal cones (same functions on the same leaves, buffers passed) are
unchanged. The others are simulated on 16384 random leaf vectors; a differing
vector is the witness of a change. A point with neither result is undecided and is patched.

compare points: release 9672, patched 9723
unchanged by structure: 5263
unchanged by proof (every vector, or SAT sweeping): 4396
changed with a witness: 10
undecided, patched: 0
registers added: 18
registers removed: 1

changed points
  u_drain.force_flags/D  witness: seq:u_drain.force_flags:Q=1, seq:u_drain.late_pending:Q=0, seq:u_drain.leave_slot[0]:Q=0, seq:u_drain.leave_slot[1]:Q=0, seq:u_drain.leave_slot[2]:Q=0, seq:u_drain.leave_slot[3]:Q=0, seq:u_drain.leave_slot[4]:Q=0, seq:u_drain.leave_slot[5]:Q=1, seq:u_drain.leave_slot[6]:Q=1, seq:u_drain.leave_slot[7]:Q=0, seq:u_drain.state[0]:Q=1, seq:u_drain.state[1]:Q=0 and 22 more
  u_drain.late_slot/D  witness: seq:u_drain.late_pending:Q=0, seq:u_drain.leave_slot[0]:Q=0, seq:u_drain.leave_slot[1]:Q=0, seq:u_drain.leave_slot[2]:Q=0, seq:u_drain.leave_slot[3]:Q=0, seq:u_drain.leave_slot[4]:Q=0, seq:u_drain.leave_slot[5]:Q=1, seq:u_drain.leave_slot[6]:Q=1, seq:u_drain.leave_slot[7]:Q=0, seq:u_drain.state[0]:Q=1, seq:u_drain.state[1]:Q=0, seq:u_drain.state[2]:Q=0 and 21 more
  u_drain.read_index[1]/D  witness: seq:u_drain.outstanding[2]:Q=0, seq:u_drain.read_index[0]:Q=0, seq:u_drain.read_index[1]:Q=0, seq:u_drain.read_index[2]:Q=0, seq:u_drain.read_index[3]:Q=0, seq:u_drain.read_index[4]:Q=0, seq:u_drain.read_index[5]:Q=0, seq:u_drain.read_index[6]:Q=0, seq:u_drain.short_slot:Q=1, seq:u_drain.state[0]:Q=0, seq:u_drain.state[1]:Q=0, seq:u_drain.state[2]:Q=1 and 3 more
  u_drain.read_index[2]/D  witness: seq:u_drain.outstanding[2]:Q=0, seq:u_drain.read_index[0]:Q=0, seq:u_drain.read_index[1]:Q=0, seq:u_drain.read_index[2]:Q=0, seq:u_drain.read_index[3]:Q=0, seq:u_drain.read_index[4]:Q=0, seq:u_drain.read_index[5]:Q=0, seq:u_drain.read_index[6]:Q=0, seq:u_drain.short_slot:Q=1, seq:u_drain.state[0]:Q=0, seq:u_drain.state[1]:Q=0, seq:u_drain.state[2]:Q=1 and 3 more
  u_drain.read_index[3]/D  witness: seq:u_drain.outstanding[2]:Q=0, seq:u_drain.read_index[0]:Q=0, seq:u_drain.read_index[1]:Q=0, seq:u_drain.read_index[2]:Q=0, seq:u_drain.read_index[3]:Q=0, seq:u_drain.read_index[4]:Q=0, seq:u_drain.read_index[5]:Q=0, seq:u_drain.read_index[6]:Q=0, seq:u_drain.short_slot:Q=1, seq:u_drain.state[0]:Q=0, seq:u_drain.state[1]:Q=0, seq:u_drain.state[2]:Q=1 and 3 more
  u_drain.read_index[4]/D  witness: seq:u_drain.outstanding[2]:Q=0, seq:u_drain.read_index[0]:Q=0, seq:u_drain.read_index[1]:Q=0, seq:u_drain.read_index[2]:Q=0, seq:u_drain.read_index[3]:Q=0, seq:u_drain.read_index[4]:Q=0, seq:u_drain.read_index[5]:Q=0, seq:u_drain.read_index[6]:Q=0, seq:u_drain.short_slot:Q=1, seq:u_drain.state[0]:Q=0, seq:u_drain.state[1]:Q=0, seq:u_drain.state[2]:Q=1 and 3 more
  u_drain.read_index[5]/D  witness: seq:u_drain.outstanding[2]:Q=0, seq:u_drain.read_index[0]:Q=0, seq:u_drain.read_index[1]:Q=0, seq:u_drain.read_index[2]:Q=0, seq:u_drain.read_index[3]:Q=0, seq:u_drain.read_index[4]:Q=0, seq:u_drain.read_index[5]:Q=0, seq:u_drain.read_index[6]:Q=0, seq:u_drain.short_slot:Q=1, seq:u_drain.state[0]:Q=0, seq:u_drain.state[1]:Q=0, seq:u_drain.state[2]:Q=1 and 3 more
  u_drain.read_index[6]/D  witness: seq:u_drain.outstanding[2]:Q=0, seq:u_drain.read_index[0]:Q=0, seq:u_drain.read_index[1]:Q=0, seq:u_drain.read_index[2]:Q=0, seq:u_drain.read_index[3]:Q=0, seq:u_drain.read_index[4]:Q=0, seq:u_drain.read_index[5]:Q=0, seq:u_drain.read_index[6]:Q=0, seq:u_drain.short_slot:Q=1, seq:u_drain.state[0]:Q=0, seq:u_drain.state[1]:Q=0, seq:u_drain.state[2]:Q=1 and 3 more
  u_drain.state[0]/D  witness: seq:u_drain.late_pending:Q=0, seq:u_drain.leave_slot[0]:Q=0, seq:u_drain.leave_slot[1]:Q=1, seq:u_drain.leave_slot[2]:Q=0, seq:u_drain.leave_slot[3]:Q=1, seq:u_drain.leave_slot[4]:Q=1, seq:u_drain.leave_slot[5]:Q=1, seq:u_drain.leave_slot[6]:Q=1, seq:u_drain.leave_slot[7]:Q=0, seq:u_drain.outstanding[2]:Q=1, seq:u_drain.read_index[0]:Q=0, seq:u_drain.read_index[1]:Q=1 and 30 more
  u_drain.state[1]/D  witness: seq:u_drain.late_pending:Q=0, seq:u_drain.leave_slot[0]:Q=0, seq:u_drain.leave_slot[1]:Q=1, seq:u_drain.leave_slot[2]:Q=0, seq:u_drain.leave_slot[3]:Q=1, seq:u_drain.leave_slot[4]:Q=1, seq:u_drain.leave_slot[5]:Q=1, seq:u_drain.leave_slot[6]:Q=1, seq:u_drain.leave_slot[7]:Q=0, seq:u_drain.outstanding[2]:Q=1, seq:u_drain.read_index[0]:Q=0, seq:u_drain.read_index[1]:Q=1 and 30 more
undecided points
registers added
  u_drain.short_slot
  u_drain.tested_slot[0]
  u_drain.tested_slot[1]
  u_drain.tested_slot[2]
  u_drain.tested_slot[3]
  u_drain.tested_slot[4]
  u_drain.tested_slot[5]
  u_drain.tested_slot[6]
  u_drain.tested_slot[7]
  u_drain.u_flagger.leave_blocked
  u_drain.waiting[0]
  u_drain.waiting[1]
  u_drain.waiting[2]
