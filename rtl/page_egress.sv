// ----------------------------------------------------------------
// page_egress.sv  Sealed frames out on the page stream
// ----------------------------------------------------------------

module page_egress
  import otaru_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // Page stream
  output logic [BEAT_W-1:0]  page_tdata,
  output logic [PUSER_W-1:0] page_tuser,
  output logic               page_tlast,
  output logic               page_tvalid,
  input  logic               page_tready,

  // Frame pool
  input  logic               egr_valid,
  output logic               egr_ready,
  input  logic [PUSER_W-1:0] egr_paddr,
  output logic               egr_rd_en,
  output logic [8:0]         egr_rd_beat,
  input  logic [BEAT_W-1:0]  egr_rd_data,
  output logic               egr_low_done,
  output logic               egr_frame_done
);

  // Beats from the read decision to the transfer, so reads never wait
  // on a full queue while page_tready stays high
  localparam int QUEUE_DEPTH = 4;
  localparam int CREDITS     = QUEUE_DEPTH + 1;

  // ================================================================
  // Root clock gate
  // ================================================================

  logic gclk;
  logic gate_enable;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  // ================================================================
  // Declarations
  // ================================================================

  logic               frame_active;
  logic [8:0]         next_beat;
  logic [PUSER_W-1:0] frame_paddr;
  logic [2:0]         credit_count;

  logic               rd_en_q;
  logic [8:0]         rd_beat_q;
  logic [PUSER_W-1:0] rd_user_q;
  logic               data_valid_q;
  logic               data_last_q;
  logic [PUSER_W-1:0] data_user_q;

  logic [BEAT_W-1:0]  queue_data [QUEUE_DEPTH];
  logic               queue_last [QUEUE_DEPTH];
  logic [PUSER_W-1:0] queue_user [QUEUE_DEPTH];
  logic [1:0]         queue_rd_ptr;
  logic [1:0]         queue_wr_ptr;
  logic [2:0]         queue_count;

  logic               out_valid;
  logic [BEAT_W-1:0]  out_data;
  logic               out_last;
  logic [PUSER_W-1:0] out_user;
  logic               frame_done_q;

  // ================================================================
  // Read issue
  // ================================================================

  logic               issue;
  logic               transfer;
  logic [8:0]         issue_beat;
  logic [PUSER_W-1:0] issue_user;

  assign egr_ready  = ~frame_active;
  assign issue      = (frame_active | egr_valid) & (credit_count < 3'(CREDITS));
  assign issue_beat = frame_active ? next_beat : 9'd0;
  assign issue_user = frame_active ? frame_paddr : egr_paddr;
  assign transfer   = out_valid & page_tready;

  always_ff @(posedge gclk) begin
    if (rst) begin
      frame_active <= 1'b0;
      rd_en_q      <= 1'b0;
      credit_count <= '0;
    end else begin
      rd_en_q      <= issue;
      credit_count <= credit_count + 3'(issue) - 3'(transfer);
      if (issue)
        frame_active <= issue_beat != 9'd511;
      else if (egr_valid)
        frame_active <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (issue)
      next_beat <= issue_beat + 9'd1;
    else if (!frame_active)
      next_beat <= '0;
  end

  always_ff @(posedge gclk) begin
    if (!frame_active && egr_valid)
      frame_paddr <= egr_paddr;
  end

  always_ff @(posedge gclk) begin
    if (issue) begin
      rd_beat_q <= issue_beat;
      rd_user_q <= issue_user;
    end
  end

  assign egr_rd_en    = rd_en_q;
  assign egr_rd_beat  = rd_beat_q;
  assign egr_low_done = rd_en_q & (rd_beat_q == 9'd255);

  // ================================================================
  // Read data capture
  // ================================================================

  always_ff @(posedge gclk) begin
    if (rst)
      data_valid_q <= 1'b0;
    else
      data_valid_q <= rd_en_q;
  end

  always_ff @(posedge gclk) begin
    if (rd_en_q) begin
      data_last_q <= rd_beat_q == 9'd511;
      data_user_q <= rd_user_q;
    end
  end

  // ================================================================
  // Skid queue and output register
  // ================================================================

  logic out_load;
  logic queue_pop;

  assign out_load  = ~out_valid | page_tready;
  assign queue_pop = out_load & (queue_count != '0);

  // SRAM read data goes straight into a queue entry
  always_ff @(posedge gclk) begin
    if (data_valid_q) begin
      queue_data[queue_wr_ptr] <= egr_rd_data;
      queue_last[queue_wr_ptr] <= data_last_q;
      queue_user[queue_wr_ptr] <= data_user_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      queue_rd_ptr <= '0;
      queue_wr_ptr <= '0;
      queue_count  <= '0;
      out_valid    <= 1'b0;
      frame_done_q <= 1'b0;
    end else begin
      if (data_valid_q)
        queue_wr_ptr <= queue_wr_ptr + 2'd1;
      if (queue_pop)
        queue_rd_ptr <= queue_rd_ptr + 2'd1;
      queue_count  <= queue_count + 3'(data_valid_q) - 3'(queue_pop);
      if (out_load)
        out_valid <= queue_count != '0;
      frame_done_q <= transfer & out_last;
    end
  end

  always_ff @(posedge gclk) begin
    if (queue_pop) begin
      out_data <= queue_data[queue_rd_ptr];
      out_last <= queue_last[queue_rd_ptr];
      out_user <= queue_user[queue_rd_ptr];
    end
  end

  assign egr_frame_done = frame_done_q;

  // Outputs are known after reset even before the first page
  assign page_tvalid = out_valid & ~rst;
  assign page_tdata  = out_valid ? out_data : '0;
  assign page_tuser  = out_valid ? out_user : '0;
  assign page_tlast  = out_valid & out_last;

  // ================================================================
  // Clock gate enable
  // ================================================================

  assign gate_enable = rst | frame_active | egr_valid | rd_en_q | data_valid_q
                     | (queue_count != '0) | out_valid | frame_done_q;

endmodule
