// ----------------------------------------------------------------
// log_head_aligner.sv  Word rotation and residue merge
// ----------------------------------------------------------------

module log_head_aligner
  import otaru_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              step,
  input  logic              pad,
  input  logic [2:0]        words,
  input  logic [1:0]        rotate,
  input  logic              trailer_mode,
  input  logic [63:0]       trailer,
  input  logic [BEAT_W-1:0] beat_data,
  output logic              emit,
  output logic [1:0]        fill,
  output logic [BEAT_W-1:0] merged,
  output logic [BEAT_W-1:0] padded
);

  logic [BEAT_W-1:0] residue;
  logic [BEAT_W-1:0] rotated;
  logic [2:0]        total;

  // Rotate by whole words
  always_comb begin
    if (trailer_mode) begin
      rotated = {4{trailer}};
    end else begin
      case (rotate)
        2'd0:    rotated = beat_data;
        2'd1:    rotated = {beat_data[191:0], beat_data[255:192]};
        2'd2:    rotated = {beat_data[127:0], beat_data[255:128]};
        default: rotated = {beat_data[63:0],  beat_data[255:64]};
      endcase
    end
  end

  // Merge below the fill point
  always_comb begin
    for (int word = 0; word < 4; word++) begin
      merged[64*word +: 64] = (2'(word) < fill) ? residue[64*word +: 64] : rotated[64*word +: 64];
      padded[64*word +: 64] = (2'(word) < fill) ? residue[64*word +: 64] : 64'd0;
    end
  end

  assign total = {1'b0, fill} + words;
  assign emit  = total[2];

  always_ff @(posedge clk) begin
    if (rst)
      fill <= '0;
    else if (pad)
      fill <= '0;
    else if (step)
      fill <= total[1:0];
  end

  always_ff @(posedge clk) begin
    if (step)
      residue <= emit ? rotated : merged;
  end

endmodule
