// Short four-state reset simulation of fse_table_stage, for the RTL and for gate netlists.
//
// Every input is driven to a known value (valid inputs 0, ready inputs 1, data 0, scan_en 0,
// test_mode 0, engine_id 0). core_clk runs at 1.25 ns and ring_clk at 10 ns from time 0, both
// resets are low from time 0 and released after a few cycles of their own clock, and the run
// goes on for some hundreds of core cycles. Outputs are sampled 10 ps before every rising edge
// of either clock, which is the value the neighbour's flops take.
//
// Windows, from the interface document (Resets). E0 is the first rising core_clk edge that
// samples core_rst_n low, E1 the first that samples it high again; R0 and R1 the same for
// ring_rst_n on ring_clk.
//   seq_ready, desc_valid, tbl_valid  known from just after E0 + 1 on, and low up to E1 + 1
//   ring_out_valid                    known from just after R0 + 1 on, and low up to R1 + 2
//   tbl_last                          known from E1 + SETTLE on
// Data outputs are counted (unknown bits) but judged only while their valid is high. The scan
// outputs are test data: in functional mode each shows the last flop of its chain, a data register
// without reset, and the interface defines them only in shift mode, where the scan shift check
// judges them. Here they are counted like data and not judged.
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF    = 0.625;
  localparam real RING_HALF    = 5.0;
  localparam real SAMPLE_AHEAD  = 0.010;
  localparam int  CORE_RESET   = 16;    // core_rst_n rises after this many core edges (E1 = CORE_RESET + 1)
  localparam int  RING_RESET   = 4;     // ring_rst_n rises after this many ring edges (R1 = RING_RESET + 1)
  localparam int  SETTLE       = 4;     // edges after E1 and R1 before the other control outputs are judged
  localparam int  CORE_CYCLES  = 600;   // core edges after E1
  localparam int  E0 = 1, E1 = CORE_RESET + 1, R0 = 1, R1 = RING_RESET + 1;

  reg          core_clk = 1'b0;
  reg          ring_clk = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          ring_rst_n = 1'b0;

  wire         seq_ready;
  wire         desc_valid;
  wire [63:0]  desc_data;
  wire         tbl_valid;
  wire         tbl_last;
  wire [127:0] tbl_data;
  wire         ring_out_valid;
  wire [15:0]  ring_out_data;
  wire [15:0]  scan_out;

  fse_table_stage dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .seq_valid      (1'b0),
    .seq_ready      (seq_ready),
    .seq_data       (24'd0),
    .desc_valid     (desc_valid),
    .desc_ready     (1'b1),
    .desc_data      (desc_data),
    .tbl_valid      (tbl_valid),
    .tbl_ready      (1'b1),
    .tbl_last       (tbl_last),
    .tbl_data       (tbl_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .engine_id      (2'd0),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // CONTROL OUTPUTS
  localparam int CONTROLS = 5;
  string names [CONTROLS];
  int    checked [CONTROLS];
  int    unknown [CONTROLS];
  int    high_in_reset [CONTROLS];
  string first_unknown [CONTROLS];
  int    core_edges = 0;     // rising core_clk edges so far
  int    ring_edges = 0;
  bit    done = 0;

  // DATA OUTPUTS
  int    data_max [4];
  int    data_last [4];
  int    data_judged_bad [4];
  string data_names [4] = '{"desc_data", "tbl_data", "ring_out_data", "scan_out"};

  function automatic int unknown_bits(input logic [127:0] value, input int width);
    int count = 0;
    for (int i = 0; i < width; i++)
      if (value[i] !== 1'b0 && value[i] !== 1'b1)
        count++;
    return count;
  endfunction

  function automatic string pad(input string text);
    string result = text;
    while (result.len() < 15)
      result = {result, " "};
    return result;
  endfunction

  function automatic logic control(input int id);
    case (id)
      0: return seq_ready;
      1: return desc_valid;
      2: return tbl_valid;
      3: return tbl_last;
      default: return ring_out_valid;
    endcase
  endfunction

  // Whether output id is judged before the next core edge (core_edges + 1) or ring edge (ring_edges + 1).
  function automatic bit judged(input int id);
    case (id)
      0, 1, 2: return core_edges + 1 >= E0 + 2;
      4:       return ring_edges + 1 >= R0 + 2;
      default: return core_edges + 1 >= E1 + SETTLE;
    endcase
  endfunction

  // Whether output id must be low: the handshakes while the interface holds them low.
  function automatic bit held_low(input int id);
    case (id)
      0, 1, 2: return core_edges + 1 >= E0 + 2 && core_edges + 1 <= E1 + 1;
      4:       return ring_edges + 1 >= R0 + 2 && ring_edges + 1 <= R1 + 2;
      default: return 1'b0;
    endcase
  endfunction

  task automatic sample(input string clock);
    logic value;
    logic [127:0] data [4];
    logic valid [4];
    data[0] = {64'd0, desc_data};
    data[1] = tbl_data;
    data[2] = {112'd0, ring_out_data};
    valid[0] = desc_valid;
    valid[1] = tbl_valid;
    valid[2] = ring_out_valid;
    data[3] = {112'd0, scan_out};
    valid[3] = 1'b0;
    for (int id = 0; id < CONTROLS; id++) begin
      if (!judged(id))
        continue;
      value = control(id);
      checked[id]++;
      if (value !== 1'b0 && value !== 1'b1) begin
        unknown[id]++;
        if (unknown[id] == 1)
          first_unknown[id] = $sformatf("%s edge %0d at %.3f ns", clock,
                                        (clock == "core") ? core_edges + 1 : ring_edges + 1, $realtime);
      end else if (held_low(id) && value === 1'b1) begin
        high_in_reset[id]++;
      end
    end
    for (int d = 0; d < 4; d++) begin
      int count;
      count = unknown_bits(data[d], d == 0 ? 64 : (d == 1 ? 128 : 16));
      data_last[d] = count;
      if (count > data_max[d])
        data_max[d] = count;
      if (valid[d] === 1'b1 && count != 0)
        data_judged_bad[d]++;
    end
  endtask

  // CLOCKS AND RESETS
  initial begin : core_clock
    forever begin
      #(CORE_HALF - SAMPLE_AHEAD);
      if (!done) sample("core");
      #(SAMPLE_AHEAD);
      core_clk = 1'b1;
      core_edges++;
      #(CORE_HALF);
      core_clk = 1'b0;
      if (core_edges == CORE_RESET)
        core_rst_n = 1'b1;
    end
  end

  initial begin : ring_clock
    forever begin
      #(RING_HALF - SAMPLE_AHEAD);
      if (!done) sample("ring");
      #(SAMPLE_AHEAD);
      ring_clk = 1'b1;
      ring_edges++;
      #(RING_HALF);
      ring_clk = 1'b0;
      if (ring_edges == RING_RESET)
        ring_rst_n = 1'b1;
    end
  end

  // VERDICT
  initial begin : verdict
    int failed;
    string failing;
    for (int id = 0; id < CONTROLS; id++) begin
      names[id] = id == 0 ? "seq_ready" : id == 1 ? "desc_valid" : id == 2 ? "tbl_valid" : id == 3 ? "tbl_last" : "ring_out_valid";
      checked[id] = 0;
      unknown[id] = 0;
      high_in_reset[id] = 0;
    end
    wait (core_edges == E1 + CORE_CYCLES);
    done = 1;
    failed = 0;
    failing = "";
    for (int id = 0; id < CONTROLS; id++) begin
      $display("control %s samples %5d unknown %5d%s%s", pad(names[id]), checked[id], unknown[id],
               unknown[id] ? {" first at ", first_unknown[id]} : "",
               high_in_reset[id] ? $sformatf(" high %0d times while the interface holds it low", high_in_reset[id]) : "");
      if (checked[id] == 0 || unknown[id] != 0 || high_in_reset[id] != 0) begin
        failed++;
        failing = {failing, " ", names[id]};
      end
    end
    for (int d = 0; d < 4; d++)
      $display("data    %s unknown bits: at most %0d, at the end %0d; unknown while valid: %0d samples",
               pad(data_names[d]), data_max[d], data_last[d], data_judged_bad[d]);
    for (int d = 0; d < 4; d++)
      if (data_judged_bad[d] != 0) begin
        failed++;
        failing = {failing, " ", data_names[d], "(while valid)"};
      end
    if (failed == 0) begin
      $display("CHECK reset_x PASS %0d control outputs known, %0d core and %0d ring edges", CONTROLS, core_edges, ring_edges);
    end else begin
      $display("CHECK reset_x FAIL unknown or wrong:%s", failing);
      $error("reset check failed on %0d outputs", failed);
    end
    $finish;
  end

endmodule
