# Excerpt of build/eco/rfi_band/eco_report.txt from run r14 (ECO stages at commit 6062888)
Partition ECO report

release layout: build/rfi_band/final.def
ECO layout: build/eco/rfi_band/final.def

Summary (fill cells aside)
  cells added: 632
  cells removed: 73
  cells resized: 0
  release cells moved: 0
  fill cells placed anew or changed: 630
  nets rerouted (release nets whose wires changed): 599
  release nets with other pins: 283
  nets added: 631
  nets removed: 72
  nets left without wires that had them: 0

Layout tool's timing after each step (setup and hold worst slack, ns)
  eco_route func_slow  setup wns   -0.601 tns    -0.838   hold wns   -0.242 tns    -1.041
  eco_route func_fast  setup wns    0.777 tns     0.000   hold wns   -0.144 tns    -0.824
  eco_route shift_slow setup wns   18.832 tns     0.000   hold wns   -0.242 tns    -1.042
  eco_route shift_fast setup wns   22.473 tns     0.000   hold wns   -0.144 tns    -0.824
  eco_repair func_slow  setup wns    0.178 tns     0.000   hold wns    0.144 tns     0.000
  eco_repair func_fast  setup wns    0.777 tns     0.000   hold wns    0.008 tns     0.000
  eco_repair shift_slow setup wns   18.827 tns     0.000   hold wns    0.144 tns     0.000
  eco_repair shift_fast setup wns   22.471 tns     0.000   hold wns    0.008 tns     0.000
  eco func_slow  setup wns    0.177 tns     0.000   hold wns    0.144 tns     0.000
  eco func_fast  setup wns    0.777 tns     0.000   hold wns    0.008 tns     0.000
  eco shift_slow setup wns   18.831 tns     0.000   hold wns    0.144 tns     0.000
  eco shift_fast setup wns   22.473 tns     0.000   hold wns    0.008 tns     0.000

Changed registers of the partition ECO

release netlist: build/rfi_band/synth/rfi_band.v
patched netlist: build/eco/rfi_band/synth/rfi_band.v

Method: every input pin of a register, latch, clock gate or macro, and every output port, is a
compare point; its cone ends at ports, constants and such cells' outputs, matched by instance name
without the synthesis suffix. Equal cones (same functions on the same leaves, buffers passed) are
unchanged. The others are simulated on 16384 random leaf vectors; a differing
vector is the witness of a change. A point with neither result is undecided and is patched.

compare points: release 9672, patched 9723
unchanged by structure: 5199
unchanged by proof (every vector, or SAT sweeping): 4442
changed with a witness: 14
undecided, patched: 14
registers added: 18
registers removed: 1

changed points
  u_drain.force_flags/D  witness: seq:u_drain.force_flags:Q=1, seq:u_drain.late_pending:Q=0, seq:u_drain.leave_slot[0]:Q=0, seq:u_drain.leave_slot[1]:Q=1, seq:u_drain.leave_slot[2]:Q=1, seq:u_drain.leave_slot[3]:Q=1, seq:u_drain.leave_slot[4]:Q=0, seq:u_drain.leave_slot[5]:Q=1, seq:u_drain.leave_slot[6]:Q=1, seq:u_drain.leave_slot[7]:Q=0, seq:u_drain.state[0]:Q=1, seq:u_drain.state[1]:Q=0 and 22 more
  u_drain.late_slot/D  witness: seq:u_drain.late_pending:Q=0, seq:u_drain.leave_slot[0]:Q=0, seq:u_drain.leave_slot[1]:Q=1, seq:u_drain.leave_slot[2]:Q=1, seq:u_drain.leave_slot[3]:Q=1, seq:u_drain.leave_slot[4]:Q=0, seq:u_drain.leave_slot[5]:Q=1, seq:u_drain.leave_slot[6]:Q=1, seq:u_drain.leave_slot[7]:Q=0, seq:u_drain.state[0]:Q=1, seq:u_drain.state[1]:Q=0, seq:u_drain.state[2]:Q=0 and 21 more
  u_drain.read_index[1]/D  witness: seq:u_drain.outstanding[2]:Q=0, seq:u_drain.read_index[0]:Q=0, seq:u_drain.read_index[1]:Q=0, seq:u_drain.read_index[2]:Q=0, seq:u_drain.read_index[3]:Q=0, seq:u_drain.read_index[4]:Q=0, seq:u_drain.read_index[5]:Q=0, seq:u_drain.read_index[6]:Q=0, seq:u_drain.short_slot:Q=1, seq:u_drain.state[0]:Q=0, seq:u_drain.state[1]:Q=0, seq:u_drain.state[2]:Q=1 and 3 more
  u_drain.read_index[2]/D  witness: seq:u_drain.outstanding[2]:Q=0, seq:u_drain.read_index[0]:Q=0, seq:u_drain.read_index[1]:Q=0, seq:u_drain.read_index[2]:Q=0, seq:u_drain.read_index[3]:Q=0, seq:u_drain.read_index[4]:Q=0, seq:u_drain.read_index[5]:Q=0, seq:u_drain.read_index[6]:Q=0, seq:u_drain.short_slot:Q=1, seq:u_drain.state[0]:Q=0, seq:u_drain.state[1]:Q=0, seq:u_drain.state[2]:Q=1 and 3 more
  u_drain.read_index[3]/D  witness: seq:u_drain.outstanding[2]:Q=0, seq:u_drain.read_index[0]:Q=0, seq:u_drain.read_index[1]:Q=0, seq:u_drain.read_index[2]:Q=0, seq:u_drain.read_index[3]:Q=0, seq:u_drain.read_index[4]:Q=0, seq:u_drain.read_index[5]:Q=0, seq:u_drain.read_index[6]:Q=0, seq:u_drain.short_slot:Q=1, seq:u_drain.state[0]:Q=0, seq:u_drain.state[1]:Q=0, seq:u_drain.state[2]:Q=1 and 3 more
  u_drain.read_index[4]/D  witness: seq:u_drain.outstanding[2]:Q=0, seq:u_drain.read_index[0]:Q=0, seq:u_drain.read_index[1]:Q=0, seq:u_drain.read_index[2]:Q=0, seq:u_drain.read_index[3]:Q=0, seq:u_drain.read_index[4]:Q=0, seq:u_drain.read_index[5]:Q=0, seq:u_drain.read_index[6]:Q=0, seq:u_drain.short_slot:Q=1, seq:u_drain.state[0]:Q=0, seq:u_drain.state[1]:Q=0, seq:u_drain.state[2]:Q=1 and 3 more
  u_drain.read_index[5]/D  witness: seq:u_drain.outstanding[2]:Q=0, seq:u_drain.read_index[0]:Q=0, seq:u_drain.read_index[1]:Q=0, seq:u_drain.read_index[2]:Q=0, seq:u_drain.read_index[3]:Q=0, seq:u_drain.read_index[4]:Q=0, seq:u_drain.read_index[5]:Q=0, seq:u_drain.read_index[6]:Q=0, seq:u_drain.short_slot:Q=1, seq:u_drain.state[0]:Q=0, seq:u_drain.state[1]:Q=0, seq:u_drain.state[2]:Q=1 and 3 more
  u_drain.read_index[6]/D  witness: seq:u_drain.outstanding[2]:Q=0, seq:u_drain.read_index[0]:Q=0, seq:u_drain.read_index[1]:Q=0, seq:u_drain.read_index[2]:Q=0, seq:u_drain.read_index[3]:Q=0, seq:u_drain.read_index[4]:Q=0, seq:u_drain.read_index[5]:Q=0, seq:u_drain.read_index[6]:Q=0, seq:u_drain.short_slot:Q=1, seq:u_drain.state[0]:Q=0, seq:u_drain.state[1]:Q=0, seq:u_drain.state[2]:Q=1 and 3 more
  u_drain.state[0]/D  witness: seq:u_drain.late_pending:Q=0, seq:u_drain.leave_slot[0]:Q=0, seq:u_drain.leave_slot[1]:Q=1, seq:u_drain.leave_slot[2]:Q=0, seq:u_drain.leave_slot[3]:Q=0, seq:u_drain.leave_slot[4]:Q=0, seq:u_drain.leave_slot[5]:Q=1, seq:u_drain.leave_slot[6]:Q=0, seq:u_drain.leave_slot[7]:Q=0, seq:u_drain.outstanding[2]:Q=1, seq:u_drain.read_index[0]:Q=1, seq:u_drain.read_index[1]:Q=1 and 30 more
  u_drain.state[1]/D  witness: seq:u_drain.late_pending:Q=0, seq:u_drain.leave_slot[0]:Q=0, seq:u_drain.leave_slot[1]:Q=1, seq:u_drain.leave_slot[2]:Q=0, seq:u_drain.leave_slot[3]:Q=0, seq:u_drain.leave_slot[4]:Q=0, seq:u_drain.leave_slot[5]:Q=1, seq:u_drain.leave_slot[6]:Q=0, seq:u_drain.leave_slot[7]:Q=0, seq:u_drain.outstanding[2]:Q=1, seq:u_drain.read_index[0]:Q=1, seq:u_drain.read_index[1]:Q=1 and 30 more
  u_slot.window_count[0]/D  witness: seq:run_port:Q=0, seq:slot_strobe_port:Q=0, seq:u_detector.sample_first:Q=0, seq:u_detector.sample_valid:Q=0, seq:u_slot.run_last:Q=1, seq:u_slot.window_count[0]:Q=0, seq:u_slot.window_count[1]:Q=0, seq:u_slot.window_count[2]:Q=0, seq:u_slot.window_count[3]:Q=0, seq:u_slot.window_count[4]:Q=0, seq:u_slot.window_count[5]:Q=0, seq:u_slot.window_count[6]:Q=0 and 3 more
  u_slot.window_count[7]/D  witness: seq:run_port:Q=0, seq:slot_strobe_port:Q=0, seq:u_detector.sample_first:Q=1, seq:u_detector.sample_valid:Q=1, seq:u_slot.run_last:Q=0, seq:u_slot.window_count[0]:Q=0, seq:u_slot.window_count[1]:Q=0, seq:u_slot.window_count[2]:Q=0, seq:u_slot.window_count[3]:Q=0, seq:u_slot.window_count[4]:Q=0, seq:u_slot.window_count[5]:Q=0, seq:u_slot.window_count[6]:Q=0 and 3 more
  u_slot.window_final/D  witness: seq:run_port:Q=0, seq:slot_strobe_port:Q=0, seq:u_detector.sample_first:Q=1, seq:u_detector.sample_valid:Q=1, seq:u_slot.run_last:Q=0, seq:u_slot.window_count[0]:Q=0, seq:u_slot.window_count[1]:Q=0, seq:u_slot.window_count[2]:Q=0, seq:u_slot.window_count[3]:Q=0, seq:u_slot.window_count[4]:Q=0, seq:u_slot.window_count[5]:Q=0, seq:u_slot.window_count[6]:Q=0 and 3 more
  u_slot.window_open/D  witness: seq:run_port:Q=0, seq:slot_strobe_port:Q=0, seq:u_detector.sample_first:Q=1, seq:u_detector.sample_valid:Q=1, seq:u_slot.run_last:Q=0, seq:u_slot.window_count[0]:Q=0, seq:u_slot.window_count[1]:Q=0, seq:u_slot.window_count[2]:Q=0, seq:u_slot.window_count[3]:Q=0, seq:u_slot.window_count[4]:Q=0, seq:u_slot.window_count[5]:Q=0, seq:u_slot.window_count[6]:Q=0 and 3 more
undecided points
  u_slot.acc_valid/D
  u_slot.in_slot/D
  u_slot.incomplete_slot/D
  u_slot.pass_final/D
  u_slot.pass_incomplete/D
  u_slot.pass_slot[0]/D
  u_slot.pass_slot[1]/D
  u_slot.pass_slot[2]/D
  u_slot.pass_slot[3]/D
  u_slot.pass_slot[4]/D
  u_slot.pass_slot[5]/D
  u_slot.pass_slot[6]/D
  u_slot.pass_slot[7]/D
  u_slot.pass_start/D
