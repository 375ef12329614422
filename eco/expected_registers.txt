# RELEASE 1.4 REGISTERS
# new REGISTER: a register the patched netlist adds; names without the synthesis suffix.
# read REGISTER SOURCE...: a register of the read path whose support may gain the new registers named after it.
new u_intake.link_status[0]
new u_intake.link_status[1]
new u_intake.link_status[2]
new u_cnt_core.snapshot[80]
new u_cnt_core.snapshot[81]
new u_cnt_core.snapshot[82]
new u_ring.u_counter_ring.copy[80]
new u_ring.u_counter_ring.copy[81]
new u_ring.u_counter_ring.copy[82]
read u_ring.ring_out_data[0] u_ring.u_counter_ring.copy[80]
read u_ring.ring_out_data[1] u_ring.u_counter_ring.copy[81]
read u_ring.ring_out_data[2] u_ring.u_counter_ring.copy[82]
