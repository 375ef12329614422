--- a/tb/fse_table_stage_tb.sv
+++ b/tb/fse_table_stage_tb.sv
@@ -257,6 +257,8 @@
   bit head_split;
   bit head_cut = 0;
   int after_split_config = -1;  // configuration of a split block, which the next block keeps
+  logic [63:0] checked_desc;    // the last block checked: its descriptor and beats
+  beat_group checked_group;
 
   // SEQUENCE DRIVER
   logic [24:0] offer_queue [$];
@@ -267,7 +269,7 @@
       if (offer_queue.size() > 0) begin
         entry = offer_queue.pop_front();
         seq_valid <= !entry[24];
-        seq_data <= entry[24] ? 24'd0 : entry[23:0];
+        seq_data <= entry[23:0];
       end else begin
         seq_valid <= 1'b0;
         seq_data <= 24'd0;
@@ -284,6 +286,11 @@
     for (int index = 0; index < cycles; index++) offer_queue.push_back({1'b1, 24'd0});
   endtask
 
+  // Idle cycles with seq_valid low and data on seq_data
+  task automatic offer_idle_data(int cycles, logic [23:0] data);
+    for (int index = 0; index < cycles; index++) offer_queue.push_back({1'b1, data});
+  endtask
+
   task automatic wait_offered();
     int guard;
     guard = 0;
@@ -306,6 +313,54 @@
     end
   end
 
+  // LINK STATUS
+  // Interface document, Link status: a taken sequence sets flags in the core, and a read of LINK_STATUS whose
+  // data word arrives LINK_DELAY ring_clk cycles or more after the take returns them. Flags from before a core
+  // reset may be read until LINK_DELAY ring_clk cycles after E1, and the ring side's copy may read zero until
+  // LINK_DELAY ring_clk cycles after R1.
+  localparam int LINK_DELAY = 12;
+  localparam realtime LINK_NEVER = 1.0e18;
+  realtime link_time [3] = '{-1.0, -1.0, -1.0};   // the take that set each flag since the core reset
+  logic [2:0] link_old = 3'b000;                   // flags from before the core reset
+  realtime link_old_until = 0.0;
+  realtime link_arrival = 0.0;                     // data word of the last LINK_STATUS read
+  realtime core_release_time = 0.0;                // edge E1 of the last core reset
+  realtime ring_release_time = 0.0;                // edge R1 of the last ring reset
+
+  function automatic void link_take(logic [23:0] data);
+    logic [2:0] flags;
+    flags = link_flags(data);
+    for (int index = 0; index < 3; index++)
+      if (flags[index]) begin
+        if (reset_active) link_old[index] = 1'b1;
+        else if (link_time[index] < 0.0) link_time[index] = $realtime;
+      end
+  endfunction
+
+  // At edge E0 the core's flags become flags from before the reset
+  function automatic void link_reset_entry();
+    if ($realtime > link_old_until) link_old = 3'b000;
+    for (int index = 0; index < 3; index++) begin
+      if (link_time[index] >= 0.0) link_old[index] = 1'b1;
+      link_time[index] = -1.0;
+    end
+    link_old_until = LINK_NEVER;
+  endfunction
+
+  function automatic void check_link_status(logic [15:0] value, realtime arrival);
+    logic [2:0] must;
+    logic [2:0] may;
+    link_arrival = arrival;
+    for (int index = 0; index < 3; index++) begin
+      may[index] = (link_time[index] >= 0.0 && link_time[index] < arrival) ||
+                   (link_old[index] && arrival <= link_old_until);
+      must[index] = link_time[index] >= 0.0 && arrival - link_time[index] >= LINK_DELAY * RING_PERIOD &&
+                    arrival - ring_release_time > (LINK_DELAY + 0.5) * RING_PERIOD;
+    end
+    if (value[15:3] !== 13'd0 || (value[2:0] & ~may) !== 3'b000 || (value[2:0] & must) !== must)
+      fail($sformatf("LINK_STATUS read %04h, expected bits %03b set and none outside %03b", value, must, may));
+  endfunction
+
   // CORE MONITOR
   always @(posedge core_clk) begin
     bit pressure;
@@ -315,10 +370,13 @@
       if (!reset_active) begin
         reset_active = 1;
         reset_start = cycle;
+        link_reset_entry();
       end
     end else if (reset_active) begin
       reset_active = 0;
       reset_end = cycle;
+      core_release_time = $realtime;
+      link_old_until = $realtime + LINK_DELAY * RING_PERIOD;
       config_offer(ring_shadow, cycle, cycle + CONFIG_SETTLE);
     end
     in_window = reset_active ? (cycle >= reset_start + 2) : (reset_end >= 0 && cycle <= reset_end + 1);
@@ -357,6 +415,7 @@
         taken_refused.push_back(close_refused);
         close_refused = -1;
         sequences_taken++;
+        link_take(seq_data);
       end
       if (seq_valid && !seq_ready) begin
         stall_cycles++;
@@ -921,6 +980,8 @@
     end
 
     // RETIRE
+    checked_desc = desc_record[0];
+    checked_group = group;
     history.push_back(record);
     if (record.last_beat > idle_since) idle_since = record.last_beat;
     if (record.desc_cycle > idle_since) idle_since = record.desc_cycle;
@@ -963,6 +1024,7 @@
   logic [15:0] ring_expect_word;
   bit ring_expect_read = 0;
   logic [7:0] ring_expect_address;
+  realtime ring_expect_arrival;
   bit ring_data_next = 0;
   logic [15:0] ring_header;
   logic [15:0] ring_last_header;
@@ -973,6 +1035,7 @@
   function automatic logic [15:0] register_value(logic [7:0] address);
     case (address)
       8'h00: return 16'h5EF7;
+      8'h0F: return 16'h0001;
       8'h01: return {6'd0, ring_shadow.chunk};
       8'h02: return {4'd0, ring_shadow.table_log};
       8'h03: return ring_shadow.penalty;
@@ -1056,6 +1119,7 @@
       if (ring_in_reset) begin
         ring_in_reset = 0;
         ring_release_cycle = cycle;
+        ring_release_time = $realtime;
         if (ring_reset_entry >= 0 && ring_reset_entry < config_latest.size())
           config_latest[ring_reset_entry] = cycle + CONFIG_SETTLE;
         ring_reset_entry = -1;
@@ -1072,6 +1136,7 @@
         if (ring_expect_read) begin
           ring_last_data = ring_out_data;
           if (ring_expect_address >= 8'h10 && ring_expect_address <= 8'h14) check_counter(ring_expect_address, ring_out_data);
+          else if (ring_expect_address == 8'h15) check_link_status(ring_out_data, ring_expect_arrival);
           else if (ring_out_data !== register_value(ring_expect_address))
             fail($sformatf("ring read of %02h returned %04h, expected %04h", ring_expect_address, ring_out_data,
                            register_value(ring_expect_address)));
@@ -1101,6 +1166,7 @@
           else begin
             ring_expect_read = 1;
             ring_expect_address = ring_header[7:0];
+            ring_expect_arrival = $realtime;
           end
         end
       end else if (word[15]) begin
@@ -2504,11 +2570,205 @@
     require(head_config == written, "a block under the word written at edge R1 + 2");
   endtask
 
+  // LINK STATUS AND REVISION
+  // Interface document, Link status and Registers. A sequence taken with a literal-length code above 35, a
+  // match-length code above 52 or a reserved bit set sets its flag in LINK_STATUS, which a read returns from
+  // LINK_DELAY ring_clk cycles after the take; a refused sequence, or a word with seq_valid low, sets nothing.
+  // The flags stay set across blocks, frames and a ring reset until a core reset. Such codes count as 35 and 52,
+  // so their blocks are those of the codes 35 and 52. REVISION reads 1, and writes to both only set done.
+
+  // Waits for the transfer of a sequence, and gives the time of its edge
+  task automatic wait_take(logic [23:0] data, output realtime taken);
+    int guard;
+    guard = 0;
+    do begin
+      @(posedge core_clk);
+      guard++;
+    end while (!(seq_valid === 1'b1 && seq_ready === 1'b1 && seq_data === data) && guard < 20000);
+    require(guard < 20000, $sformatf("the transfer of sequence %06h", data));
+    taken = $realtime;
+  endtask
+
+  // Reads LINK_STATUS with its data word at the first ring_clk edge LINK_DELAY ring_clk cycles or more after since
+  task automatic link_check_after(realtime since, logic [15:0] expected);
+    @(posedge ring_clk);
+    while ($realtime + 3 * RING_PERIOD < since + LINK_DELAY * RING_PERIOD) @(posedge ring_clk);
+    #1;
+    ring_check(8'h15, expected);
+  endtask
+
+  // A core reset, a read just after E1, which may still return the flags from before it, and a read
+  // LINK_DELAY ring_clk cycles after E1, which returns them clear
+  task automatic link_core_reset();
+    logic [15:0] result;
+    core_reset_pulse(20.0);
+    ring_read(8'h15, result);
+    $display("NOTE: LINK_STATUS read %04h with its data word %0.2f ns after E1", result, link_arrival - core_release_time);
+    link_check_after(core_release_time, 16'd0);
+  endtask
+
+  task automatic phase_link_status();
+    logic [15:0] result;
+    logic [23:0] data;
+    logic [23:0] clamped [$];
+    logic [23:0] wide [$];
+    logic [63:0] clamped_desc;
+    beat_group clamped_group;
+    logic [23:0] refused;
+    logic [23:0] single [7];
+    realtime taken;
+    code_mix mix;
+    int guard;
+
+    // REVISION, ID AND WRITES TO THE READ-ONLY REGISTERS
+    wait_offered();
+    ring_check(8'h0F, 16'd1);
+    ring_check(8'h00, 16'h5EF7);
+    ring_check(8'h15, 16'd0);
+    ring_write(8'h0F, 16'h0000);
+    ring_write(8'h15, 16'hFFFF);
+    ring_check(8'h0F, 16'd1);
+    ring_check(8'h15, 16'd0);
+    for (int address = 8'h01; address <= 8'h04; address++) ring_check(8'(address), register_value(8'(address)));
+
+    // CODES ABOVE 35 AND 52 COUNT AS 35 AND 52
+    // Two one-block frames of 250 sequences with the same codes, the first with 35 and 52 where the second has
+    // codes above them, and reserved bits: the same descriptor but its index, and the same beats. The second
+    // holds 36, 63, 53 and 63 and each reserved bit alone.
+    mix = skewed_mix();
+    for (int index = 0; index < 250; index++) begin
+      data = mix.draw_sequence(source);
+      data[17] = (index == 249);
+      clamped.push_back(data);
+      if (index == 0 || index == 1 || source.below(4) == 0) begin
+        data[5:0] = (index == 0) ? 6'd36 : (index == 1) ? 6'd63 : 6'(source.between(36, 63));
+        clamped[index][5:0] = 6'd35;
+      end
+      if (index == 2 || index == 3 || source.below(4) == 0) begin
+        data[11:6] = (index == 2) ? 6'd53 : (index == 3) ? 6'd63 : 6'(source.between(53, 63));
+        clamped[index][11:6] = 6'd52;
+      end
+      data[23:19] = (index >= 4 && index < 9) ? 5'(1 << (index - 4)) : 5'(source.below(32));
+      wide.push_back(data);
+    end
+    foreach (clamped[index]) offer(clamped[index]);
+    drain();
+    clamped_desc = checked_desc;
+    clamped_group = checked_group;
+    require(clamped_group != null, "table beats in the frame of codes 35 and 52");
+    ring_check(8'h15, 16'd0);
+    foreach (wide[index]) offer(wide[index]);
+    drain();
+    if (checked_desc[58:0] !== clamped_desc[58:0])
+      fail($sformatf("descriptor %016h with codes above 35 and 52, expected %016h as with 35 and 52 (index aside)",
+                     checked_desc, clamped_desc));
+    else if (checked_group == null || checked_group.beats.size() != clamped_group.beats.size())
+      fail("table beats with codes above 35 and 52 differ in number from those with 35 and 52");
+    else
+      foreach (clamped_group.beats[index])
+        if (checked_group.beats[index] !== clamped_group.beats[index]) begin
+          fail($sformatf("beat %0d with codes above 35 and 52 is %032h, expected %032h as with 35 and 52", index,
+                         checked_group.beats[index], clamped_group.beats[index]));
+          break;
+        end
+    ring_check(8'h15, 16'd7);
+
+    // STICKY ACROSS BLOCKS, FRAMES AND A RING RESET
+    send(300, typical_mix(1), 0, 1);
+    send(300, far_mix(2), 1, 0);
+    drain();
+    ring_check(8'h15, 16'd7);
+    ring_write(8'h15, 16'h0000);
+    ring_check(8'h15, 16'd7);
+    ring_reset_pulse(35.0);
+    @(posedge ring_clk);
+    #1;
+    ring_read(8'h15, result);
+    $display("NOTE: LINK_STATUS read %04h with its data word %0.0f ring_clk cycles after R1", result,
+             (link_arrival - ring_release_time) / RING_PERIOD);
+    link_check_after(ring_release_time + RING_PERIOD / 2.0, 16'd7);
+    ring_check(8'h0F, 16'd1);
+    ring_check(8'h01, 16'd512);
+    wait_config_settled();
+
+    // CORE RESET IN MID-TRAFFIC
+    send(1200, typical_mix(3), 1, 0);
+    wait_cycles(500);
+    link_core_reset();
+    drain();
+
+    // A WORD NOT OFFERED AND A REFUSED SEQUENCE SET NOTHING
+    // Idle cycles carry codes 63 and 63 and every reserved bit with seq_valid low. Then, with both sinks held, the
+    // third frame's closing sequence needs the table buffer of the first frame, whose stream cannot start, and is
+    // refused (Closing sequence against a busy pipeline). It carries the same bits, and is taken once the sinks
+    // run again.
+    refused = {5'b11111, 2'b01, 5'd3, 6'd63, 6'd63};
+    offer_idle_data(40, refused & ~24'h020000);
+    wait_offered();
+    link_check_after($realtime, 16'd0);
+    pressure_phase = 1;
+    desc_hold = 1;
+    tbl_hold = 1;
+    send(200, skewed_mix(), 1, 0);
+    send(200, skewed_mix(), 1, 0);
+    send(199, skewed_mix(), 0, 0);
+    offer(refused);
+    guard = 0;
+    do begin
+      @(posedge core_clk);
+      guard++;
+    end while (!(seq_valid === 1'b1 && seq_ready === 1'b0 && seq_data === refused) && guard < 5000);
+    require(guard < 5000, "a closing sequence with every flag's bits refused");
+    link_check_after($realtime, 16'd0);
+    @(posedge core_clk);
+    require(seq_valid === 1'b1 && seq_ready === 1'b0 && seq_data === refused, "the closing sequence refused until after the read");
+    desc_hold = 0;
+    tbl_hold = 0;
+    wait_take(refused, taken);
+    pressure_phase = 0;
+    link_check_after(taken, 16'd7);
+    drain();
+
+    // EACH FLAG ALONE
+    // One sequence in a short frame after a core reset, read LINK_DELAY ring_clk cycles after its take. The last
+    // one is offered inside the core reset, so it is taken at edge E1 + 2.
+    foreach (single[index]) single[index] = compose_sequence(5, 20, 3, 0, 0);
+    for (int index = 0; index < 5; index++) single[index][19 + index] = 1'b1;
+    single[5][5:0] = 6'd36;
+    single[6][11:6] = 6'd53;
+    mix = typical_mix(4);
+    foreach (single[index]) begin
+      if (index < 6) begin
+        link_core_reset();
+        send(20, mix, 0, 0);
+        offer(single[index]);
+        send(20, mix, 1, 0);
+      end else begin
+        fork
+          core_reset_pulse(20.0);
+          begin
+            guard = 0;
+            while (!(reset_active && cycle >= reset_start + 3) && guard < 100) begin
+              @(posedge core_clk);
+              guard++;
+            end
+            offer(single[index]);
+            send(20, mix, 1, 0);
+          end
+        join
+      end
+      wait_take(single[index], taken);
+      link_check_after(taken, 16'(link_flags(single[index])));
+      drain();
+    end
+  endtask
+
   task automatic run_phase(string name);
     $display("NOTE: phase %s", name);
     case (name)
       "of_lowprob_repeat": phase_of_lowprob_repeat();
       "reset_boundary": phase_reset_boundary();
+      "link_status": phase_link_status();
       default: fail($sformatf("unknown phase %s", name));
     endcase
   endtask
--- a/tb/fse_table_model.sv
+++ b/tb/fse_table_model.sv
@@ -63,6 +63,12 @@
     return int'(data[16:12]);
   endfunction
 
+  // Link status flags that a taken sequence sets (interface document, Link status): [0] a literal-length code
+  // above 35, [1] a match-length code above 52, [2] a reserved bit set
+  function automatic logic [2:0] link_flags(logic [23:0] data);
+    return {|data[23:19], data[11:6] > 6'd52, data[5:0] > 6'd35};
+  endfunction
+
   function automatic bit is_closing(logic [23:0] data);
     return data[17] || data[18];
   endfunction
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -5,6 +5,7 @@
 # twelve runs; design.json's plusargs carry the same values. BENCH_ALSO_CASE sets the shell variable also from run.
 BENCH_ALSO_repeat := +also=of_lowprob_repeat
 BENCH_ALSO_resets := +also=reset_boundary
+BENCH_ALSO_ring_config := +also=link_status
 BENCH_ALSO_CASE = case $$run in $(foreach run,$(BENCH_RUNS),$(if $(BENCH_ALSO_$(run)),($(run)) also="$(BENCH_ALSO_$(run))";;)) (*) also="";; esac
 BENCH_DIR := build/tb
 BENCH_JOBS ?= 4
