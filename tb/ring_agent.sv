// -----------------------------------------------------------------------------
// ring_agent.sv
// Ring bus driver and protocol monitor
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module ring_agent
  import bight_sync_tb_pkg::*;
(
  input  logic        clk_ring,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data
);

  // Inputs arrive 16 ns after the edge, outputs are taken 16 ns before the next one
  localparam real INPUT_DELAY_NS  = 16.0;
  localparam real OUTPUT_STROBE_NS = 24.0;
  localparam int  BURST_DEPTH = 64;

  // ---- Burst buffers ----

  logic [31:0] burst_word   [0:BURST_DEPTH-1];
  logic        burst_valid  [0:BURST_DEPTH-1];
  logic [31:0] answer_word  [0:BURST_DEPTH-1];
  logic        answer_valid [0:BURST_DEPTH-1];

  // ---- Monitor state ----

  int unsigned edges_since_release = 0;
  logic        sampled_valid       = 1'b0;
  logic [31:0] sampled_word        = '0;
  logic        hold_known          = 1'b0;
  logic [31:0] hold_data           = '0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    for (int i = 0; i < BURST_DEPTH; i++) begin
      burst_word[i]   = '0;
      burst_valid[i]  = 1'b0;
      answer_word[i]  = '0;
      answer_valid[i] = 1'b0;
    end
  end

  function automatic bit addressed_here(input logic [31:0] word);
    return word[31:30] <= 2'd1 && word[29:24] == NODE_ID;
  endfunction

  // ---- Protocol monitor ----

  // A word sampled on an edge that the port accepts comes out on that edge, changed only when it
  // is a request for this node. The port accepts from the third edge after ring_rst_n rises,
  // and the output data is 0 from the reset to the first output word.
  always @(posedge clk_ring) begin
    logic accepting;
    logic [31:0] word;

    sampled_valid = ring_in_valid;
    sampled_word  = ring_in_data;
    if (!ring_rst_n)
      edges_since_release = 0;
    else if (edges_since_release < 1000)
      edges_since_release++;
    accepting = ring_rst_n && edges_since_release >= 3;
    word = sampled_word;

    #(OUTPUT_STROBE_NS);

    if (!ring_rst_n) begin
      if (ring_out_valid || ring_out_data != '0)
        bight_sync_tb.mismatch($sformatf("ring output %b %h in ring reset", ring_out_valid, ring_out_data));
      hold_known = 1'b1;
      hold_data  = '0;
    end else if (!accepting) begin
      if (ring_out_valid)
        bight_sync_tb.mismatch($sformatf("ring answered %h before the third edge after ring reset", word));
      else if (hold_known && ring_out_data != hold_data)
        bight_sync_tb.mismatch($sformatf("ring output data %h after ring reset", ring_out_data));
    end else if (sampled_valid) begin
      if (!ring_out_valid) begin
        bight_sync_tb.mismatch($sformatf("ring word %h got no output word", word));
      end else if (!addressed_here(word)) begin
        if (ring_out_data != word)
          bight_sync_tb.mismatch($sformatf("ring word %h forwarded as %h", word, ring_out_data));
      end else begin
        if (ring_out_data[31:30] != (word[31:30] == 2'd0 ? 2'd2 : 2'd3) || ring_out_data[29:16] != word[29:16])
          bight_sync_tb.mismatch($sformatf("ring request %h answered as %h", word, ring_out_data));
        if (word[23:16] == 8'h00 && ring_out_data[15:0] != 16'hB5C1)
          bight_sync_tb.mismatch($sformatf("ring ID access %h answered %h", word, ring_out_data));
        if (word[23:16] > 8'h0D && ring_out_data[15:0] != 16'h0000)
          bight_sync_tb.mismatch($sformatf("ring access %h to an unused address answered %h", word, ring_out_data));
      end
      hold_known = 1'b1;
      hold_data  = ring_out_data;
    end else begin
      if (ring_out_valid)
        bight_sync_tb.mismatch("ring output valid without an input word");
      else if (hold_known && ring_out_data != hold_data)
        bight_sync_tb.mismatch($sformatf("idle ring output changed from %h to %h", hold_data, ring_out_data));
      hold_known = 1'b1;
      hold_data  = ring_out_data;
    end
  end

  // ---- Driver ----

  // Sends burst_word[0..count-1] on consecutive edges and records each word's output. With
  // immediate set the first word is driven at once, so that the caller picks its edge.
  task automatic send_burst(input int count, input bit immediate = 1'b0);
    if (!immediate) begin
      @(posedge clk_ring);
      #(INPUT_DELAY_NS);
    end
    ring_in_valid = burst_valid[0];
    ring_in_data  = burst_word[0];
    for (int i = 0; i < count; i++) begin
      @(posedge clk_ring);
      #(INPUT_DELAY_NS);
      if (i + 1 < count) begin
        ring_in_valid = burst_valid[i + 1];
        ring_in_data  = burst_word[i + 1];
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data  = $urandom;
      end
      #(OUTPUT_STROBE_NS - INPUT_DELAY_NS);
      answer_valid[i] = ring_out_valid;
      answer_word[i]  = ring_out_data;
    end
  endtask

  task automatic request(input logic [31:0] word, output logic valid, output logic [31:0] answer);
    burst_word[0]  = word;
    burst_valid[0] = 1'b1;
    send_burst(1);
    valid  = answer_valid[0];
    answer = answer_word[0];
  endtask

  task automatic read(input logic [7:0] address, output logic [15:0] value);
    logic valid;
    logic [31:0] answer;
    request(ring_packet(2'd0, NODE_ID, address, 16'h0000), valid, answer);
    value = answer[15:0];
    if (!valid)
      bight_sync_tb.mismatch($sformatf("ring read of %h not answered", address));
  endtask

  task automatic write(input logic [7:0] address, input logic [15:0] data, output logic [15:0] held);
    logic valid;
    logic [31:0] answer;
    request(ring_packet(2'd1, NODE_ID, address, data), valid, answer);
    held = answer[15:0];
    if (!valid)
      bight_sync_tb.mismatch($sformatf("ring write of %h to %h not answered", data, address));
  endtask

  // Idle cycles with garbage on the data lines
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk_ring);
      #(INPUT_DELAY_NS);
      ring_in_valid = 1'b0;
      ring_in_data  = $urandom;
    end
  endtask

endmodule
