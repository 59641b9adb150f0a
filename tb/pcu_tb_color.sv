// ============================================================================
// pcu_tb_color.sv : color bus stimulus and two-cycle delay checker
// ============================================================================

`timescale 1ns / 1ps

module pcu_tb_color (
  input  logic         clk,
  input  logic         sparse,
  input  real          drive,
  output logic         color_in_valid,
  output logic [255:0] color_in_data,
  input  logic         color_out_valid,
  input  logic [255:0] color_out_data,
  output longint       color_words
);

  logic [256:0] stage_one;
  logic [256:0] stage_two;
  logic [256:0] seen;
  int           history;
  longint       edges;
  logic         next_valid;

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32*i +: 32] = $urandom;
    end
    return word;
  endfunction

  initial begin
    history        = 0;
    edges          = 0;
    color_words    = 0;
    stage_one      = '0;
    stage_two      = '0;
    color_in_valid = 1'b0;
    color_in_data  = random_word();
  end

  // The bus has no reset, so the check runs from the third edge of every run,
  // through both resets and every stall.
  always @(posedge clk) begin
    edges = edges + 1;
    seen  = {color_out_valid, color_out_data};

    if (history >= 2) begin
      assert (seen === stage_two)
        else $error("color bus at edge %0d (%0t): expected %h, seen %h", edges, $realtime, stage_two, seen);
      if (seen[256]) begin
        color_words = color_words + 1;
      end
    end

    stage_two = stage_one;
    stage_one = {color_in_valid, color_in_data};
    if (history < 2) begin
      history = history + 1;
    end

    // next word
    next_valid = ($urandom_range(3, 0) != 0);
    color_in_valid <= #(drive) next_valid;
    if (next_valid || !sparse) begin
      color_in_data <= #(drive) random_word();
    end
  end

endmodule
