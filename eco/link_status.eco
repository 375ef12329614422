# Release 1.4 logic on the spare cells, one cell a line: kind, name, then pin=net. A net is an ECO net (a plain
# name), or a net of the base layout found by query:
#   port:P       the output of input port P's buffer      pin:P        the port's own net
#   d:R qn:R clk:R   the D, QN or CLK net of register R, by its RTL name
#   reset:D      the synchronized reset of domain D (core, ring), high when in reset; reset_n:D is its inverse
#   leaf_of:R    a clock net of the registers named by pattern R; the ECO takes the one nearest a free spare
# rewire R D=net moves register R's D pin to net, and d:R then names the net that the pin leaves.
# The spare flip-flops have QN only, so a register's own value comes back through an inverter.

# LINK STATUS FLAGS
# The intake's port register takes d:u_intake.in_valid, which is take with the reset applied.
nor2  ll_43_n       A=port:seq_data[4] B=port:seq_data[3] Y=ll_43_n
inv   ll_43         A=ll_43_n Y=ll_43
oai21 ll_over_n     A1=port:seq_data[2] A2=ll_43 B=port:seq_data[5] Y=ll_over_n
inv   ll_over       A=ll_over_n Y=ll_over
nand2 ll_take_n     A=d:u_intake.in_valid B=ll_over Y=ll_take_n
oai21 ll_next       A1=reset:core A2=flag_ll_n B=ll_take_n Y=flag_ll_next
dff   flag_ll       D=flag_ll_next CLK=clk:u_intake.in_valid QN=flag_ll_n

nor2  ml_10_n       A=port:seq_data[7] B=port:seq_data[6] Y=ml_10_n
inv   ml_10         A=ml_10_n Y=ml_10
aoi21 ml_low_n      A1=port:seq_data[8] A2=ml_10 B=port:seq_data[9] Y=ml_low_n
nand2 ml_54_n       A=port:seq_data[11] B=port:seq_data[10] Y=ml_54_n
nor2  ml_over       A=ml_54_n B=ml_low_n Y=ml_over
nand2 ml_take_n     A=d:u_intake.in_valid B=ml_over Y=ml_take_n
oai21 ml_next       A1=reset:core A2=flag_ml_n B=ml_take_n Y=flag_ml_next
dff   flag_ml       D=flag_ml_next CLK=clk:u_intake.in_valid QN=flag_ml_n

# Bits 23 to 19 had no port buffer, since nothing read them.
buf   reserved_19   A=pin:seq_data[19] Y=reserved_19
buf   reserved_20   A=pin:seq_data[20] Y=reserved_20
buf   reserved_21   A=pin:seq_data[21] Y=reserved_21
buf   reserved_22   A=pin:seq_data[22] Y=reserved_22
buf   reserved_23   A=pin:seq_data[23] Y=reserved_23
nor2  reserved_a_n  A=reserved_19 B=reserved_20 Y=reserved_a_n
nor2  reserved_b_n  A=reserved_21 B=reserved_22 Y=reserved_b_n
nand2 reserved_ab   A=reserved_a_n B=reserved_b_n Y=reserved_ab
nor2  reserved_n    A=reserved_ab B=reserved_23 Y=reserved_n
inv   reserved      A=reserved_n Y=reserved
nand2 rsv_take_n    A=d:u_intake.in_valid B=reserved Y=rsv_take_n
oai21 rsv_next      A1=reset:core A2=flag_rsv_n B=rsv_take_n Y=flag_rsv_next
dff   flag_rsv      D=flag_rsv_next CLK=clk:u_intake.in_valid QN=flag_rsv_n

# SNAPSHOT BITS 80 TO 82
inv   flag_ll_q     A=flag_ll_n Y=flag_ll
inv   flag_ml_q     A=flag_ml_n Y=flag_ml
inv   flag_rsv_q    A=flag_rsv_n Y=flag_rsv
dff   snap_ll       D=flag_ll CLK=leaf_of:u_cnt_core.snapshot* QN=snap_ll_n
dff   snap_ml       D=flag_ml CLK=leaf_of:u_cnt_core.snapshot* QN=snap_ml_n
dff   snap_rsv      D=flag_rsv CLK=leaf_of:u_cnt_core.snapshot* QN=snap_rsv_n

# RING COPY BITS 80 TO 82
# The copy loads on the synchronized request while the acknowledge is low, and clears in the ring's reset.
inv   ring_ack      A=qn:u_ring.u_counter_ring.ack Y=ring_ack
nor2  copy_take     A=qn:u_ring.u_counter_ring.u_request_sync.stage2 B=ring_ack Y=copy_take
inv   copy_keep     A=copy_take Y=copy_keep
oai22 copy_ll_mux   A1=copy_keep A2=snap_ll_n B1=copy_take B2=copy_ll_n Y=copy_ll_load
inv   copy_ll_inv   A=copy_ll_load Y=copy_ll_load_n
nor2  copy_ll_next  A=copy_ll_load_n B=reset:ring Y=copy_ll_next
dff   copy_ll       D=copy_ll_next CLK=leaf_of:u_ring.u_counter_ring.copy* QN=copy_ll_n
oai22 copy_ml_mux   A1=copy_keep A2=snap_ml_n B1=copy_take B2=copy_ml_n Y=copy_ml_load
inv   copy_ml_inv   A=copy_ml_load Y=copy_ml_load_n
nor2  copy_ml_next  A=copy_ml_load_n B=reset:ring Y=copy_ml_next
dff   copy_ml       D=copy_ml_next CLK=leaf_of:u_ring.u_counter_ring.copy* QN=copy_ml_n
oai22 copy_rsv_mux  A1=copy_keep A2=snap_rsv_n B1=copy_take B2=copy_rsv_n Y=copy_rsv_load
inv   copy_rsv_inv  A=copy_rsv_load Y=copy_rsv_load_n
nor2  copy_rsv_next A=copy_rsv_load_n B=reset:ring Y=copy_rsv_next
dff   copy_rsv      D=copy_rsv_next CLK=leaf_of:u_ring.u_counter_ring.copy* QN=copy_rsv_n

# READ PATH
# A read's data word (valid, expected, addressed here, not a write, out of reset) at 0x0F or 0x15. The old read
# value of both addresses is zero, so the new value is ORed into ring_out_data bits 2 to 0.
nor2  read_eh       A=qn:u_ring.expect_data B=qn:u_ring.hit Y=read_eh
nand2 read_valid_n  A=port:ring_in_valid B=read_eh Y=read_valid_n
nand2 read_idle     A=qn:u_ring.hit_write B=reset_n:ring Y=read_idle
nor2  read_strobe   A=read_valid_n B=read_idle Y=read_strobe
nand2 address_76    A=qn:u_ring.hit_address[7] B=qn:u_ring.hit_address[6] Y=address_76
nor2  address_20    A=qn:u_ring.hit_address[2] B=qn:u_ring.hit_address[0] Y=address_20
nand2 address_520_n A=qn:u_ring.hit_address[5] B=address_20 Y=address_520_n
nor2  address_high  A=address_76 B=address_520_n Y=address_high
nor2  address_31    A=qn:u_ring.hit_address[3] B=qn:u_ring.hit_address[1] Y=address_31
nand2 address_0f_n  A=qn:u_ring.hit_address[4] B=address_31 Y=address_0f_n
nand2 address_31_n  A=qn:u_ring.hit_address[3] B=qn:u_ring.hit_address[1] Y=address_31_n
nor2  address_15    A=qn:u_ring.hit_address[4] B=address_31_n Y=address_15
nand2 read_high_n   A=read_strobe B=address_high Y=read_high_n
nor2  read_0f       A=read_high_n B=address_0f_n Y=read_0f
inv   address_15_n  A=address_15 Y=address_15_n
nor2  read_15       A=read_high_n B=address_15_n Y=read_15

rewire u_ring.ring_out_data[0] D=out_0_next
inv   copy_ll_q     A=copy_ll_n Y=copy_ll
nor2  out_0_rest_n  A=d:u_ring.ring_out_data[0] B=read_0f Y=out_0_rest_n
nand2 out_0_status  A=read_15 B=copy_ll Y=out_0_status_n
nand2 out_0         A=out_0_rest_n B=out_0_status_n Y=out_0_next

rewire u_ring.ring_out_data[1] D=out_1_next
inv   copy_ml_q     A=copy_ml_n Y=copy_ml
aoi21 out_1_n       A1=read_15 A2=copy_ml B=d:u_ring.ring_out_data[1] Y=out_1_next_n
inv   out_1         A=out_1_next_n Y=out_1_next

rewire u_ring.ring_out_data[2] D=out_2_next
inv   copy_rsv_q    A=copy_rsv_n Y=copy_rsv
aoi21 out_2_n       A1=read_15 A2=copy_rsv B=d:u_ring.ring_out_data[2] Y=out_2_next_n
inv   out_2         A=out_2_next_n Y=out_2_next
