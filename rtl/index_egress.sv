// ----------------------------------------------------------------
// index_egress.sv  Index message queue and idx_ port
// ----------------------------------------------------------------

module index_egress
  import otaru_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Index stream
  output logic [127:0]     idx_tdata,
  output logic [1:0]       idx_tuser,
  output logic             idx_tvalid,
  input  logic             idx_tready,

  // Updates
  input  logic             hupd_valid,
  input  logic [KEY_W-1:0] hupd_key,
  input  logic [LOC_W-1:0] hupd_loc,
  input  logic [TAG_W-1:0] hupd_tag,
  input  logic             rupd_valid,
  input  logic [KEY_W-1:0] rupd_key,
  input  logic [LOC_W-1:0] rupd_loc,
  input  logic [LOC_W-1:0] rupd_old,
  output logic             upd_room,

  // Hazard release
  output logic             rel_valid,
  output logic [TAG_W-1:0] rel_tag,

  // Notices
  input  logic             rnot_valid,
  output logic             rnot_ready,
  input  logic [1:0]       rnot_type,
  input  logic [127:0]     rnot_data,
  input  logic             cnot_valid,
  output logic             cnot_ready,
  input  logic [127:0]     cnot_data,

  // Drain
  input  logic             drain_req,
  output logic             drain_done
);

  localparam int DEPTH = 8;

  typedef struct packed {
    logic [127:0]     data;
    logic [1:0]       user;
    logic             host;
    logic [TAG_W-1:0] tag;
  } message_t;

  // ================================================================
  // Root clock gate
  // ================================================================

  logic gated_clk;
  logic unit_busy;

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (unit_busy | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ================================================================
  // Queue write
  // ================================================================

  message_t   queue [DEPTH];
  logic [2:0] wr_ptr;
  logic [2:0] rd_ptr;
  logic [3:0] count;
  logic [3:0] count_next;

  message_t   host_message;
  message_t   reloc_message;
  message_t   notice_message;
  message_t   first_message;
  logic       notice_room;
  logic       notice_write;
  logic       write_first;
  logic       write_second;
  logic       read_queue;

  assign host_message   = '{data: {LOC_HOST, hupd_loc, hupd_key}, user: MSG_UPDATE, host: 1'b1, tag: hupd_tag};
  assign reloc_message  = '{data: {rupd_old, rupd_loc, rupd_key}, user: MSG_UPDATE, host: 1'b0, tag: '0};
  assign notice_message = rnot_valid ? '{data: rnot_data, user: rnot_type, host: 1'b0, tag: '0}
                                     : '{data: cnot_data, user: MSG_NOTICE, host: 1'b0, tag: '0};

  // Notices enter only in a cycle without updates, and leave two entries
  // for updates that upd_room has already let go
  assign notice_room = ~hupd_valid & ~rupd_valid & (count <= 4'(DEPTH - 3));
  assign rnot_ready  = notice_room;
  assign cnot_ready  = notice_room & ~rnot_valid;
  assign notice_write = notice_room & (rnot_valid | cnot_valid);

  // Host first when both updates arrive together
  assign first_message = hupd_valid ? host_message : rupd_valid ? reloc_message : notice_message;
  assign write_first   = hupd_valid | rupd_valid | notice_write;
  assign write_second  = hupd_valid & rupd_valid;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_queue
    always_ff @(posedge gated_clk) begin
      if (write_first && (wr_ptr == 3'(entry)))
        queue[entry] <= first_message;
      else if (write_second && (wr_ptr + 3'd1 == 3'(entry)))
        queue[entry] <= reloc_message;
    end
  end

  // ================================================================
  // Output register
  // ================================================================

  logic             out_valid;
  logic             out_host;
  logic [TAG_W-1:0] out_tag;
  logic             handshake;
  logic             out_load;

  assign handshake  = idx_tvalid & idx_tready;
  assign out_load   = (~out_valid | idx_tready) & (count != '0);
  assign read_queue = out_load;

  assign count_next = count + {3'd0, write_first} + {3'd0, write_second} - {3'd0, read_queue};

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      wr_ptr    <= '0;
      rd_ptr    <= '0;
      count     <= '0;
      upd_room  <= 1'b1;
      out_valid <= 1'b0;
    end else begin
      wr_ptr    <= wr_ptr + 3'(write_first) + 3'(write_second);
      rd_ptr    <= rd_ptr + 3'(read_queue);
      count     <= count_next;
      // Room for two updates now and two in the next cycle
      upd_room  <= count_next <= 4'(DEPTH - 4);
      if (out_load)
        out_valid <= 1'b1;
      else if (idx_tready)
        out_valid <= 1'b0;
    end
  end

  // Port data is reset so that idx_tdata is never unknown at the boundary
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      idx_tdata <= '0;
      idx_tuser <= '0;
    end else if (out_load) begin
      idx_tdata <= queue[rd_ptr].data;
      idx_tuser <= queue[rd_ptr].user;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (out_load) begin
      out_host <= queue[rd_ptr].host;
      out_tag  <= queue[rd_ptr].tag;
    end
  end

  assign idx_tvalid = out_valid & ~rst;
  assign rel_valid  = handshake & out_host;
  assign rel_tag    = out_tag;

  // ================================================================
  // Drain
  // ================================================================

  logic       drain_seen;
  logic [3:0] drain_left;
  logic [3:0] drain_left_next;
  logic       out_valid_next;
  logic [3:0] occupancy_next;

  assign out_valid_next = out_load | (out_valid & ~idx_tready);
  assign occupancy_next = count_next + {3'd0, out_valid_next};

  always_comb begin
    if (drain_req && !drain_seen)
      drain_left_next = occupancy_next;
    else if (handshake && (drain_left != '0))
      drain_left_next = drain_left - 4'd1;
    else
      drain_left_next = drain_left;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      drain_seen <= 1'b0;
      drain_left <= '0;
      drain_done <= 1'b0;
    end else begin
      drain_seen <= drain_req;
      drain_left <= drain_left_next;
      drain_done <= drain_req & (drain_left_next == '0);
    end
  end

  // ================================================================
  // Activity
  // ================================================================

  assign unit_busy = hupd_valid | rupd_valid | rnot_valid | cnot_valid | (count != '0)
                   | out_valid | drain_req | drain_seen | drain_done;

  // ================================================================
  // Assertions
  // ================================================================

  property no_overflow;
    @(posedge clk) disable iff (rst)
      (count + {3'd0, write_first} + {3'd0, write_second}) <= 4'(DEPTH);
  endproperty

  property stable_until_taken;
    @(posedge clk) disable iff (rst)
      (idx_tvalid && !idx_tready) |=> (idx_tvalid && $stable(idx_tdata) && $stable(idx_tuser));
  endproperty

  assert_no_overflow : assert property (no_overflow)
    else $error("index_egress: message queue overflow");

  assert_stable : assert property (stable_until_taken)
    else $error("index_egress: message changed before its handshake");

endmodule
