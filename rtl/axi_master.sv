// ----------------------------------------------------------------
// axi_master.sv  Window exchanges over AXI4, both clock sides
// ----------------------------------------------------------------

module axi_master
  import otaru_pkg::*;
(
  input  logic         clk_core,
  input  logic         core_rst,
  input  logic         clk_fab,
  input  logic         fab_rst,
  input  logic         scan_en,

  // Window requests from the relocator
  input  logic         win_req,
  input  logic         win_write,
  input  logic [39:0]  win_addr,
  output logic         win_done,
  output logic         win_error,
  output logic         win_restart,

  // Lines into the bitmap
  output logic         load_valid,
  output logic [8:0]   load_line,
  output logic [255:0] load_data,

  // AXI4 write address
  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,

  // AXI4 write data
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,

  // AXI4 write response
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,

  // AXI4 read address
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready,

  // AXI4 read data
  input  logic [3:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready
);

  localparam int BURSTS     = 32;
  localparam int DATA_DEPTH = 4;

  // Core-side states
  localparam logic [2:0] A_IDLE    = 3'd0;
  localparam logic [2:0] A_READ    = 3'd1;
  localparam logic [2:0] A_WRITE   = 3'd2;
  localparam logic [2:0] A_DONE    = 3'd3;
  localparam logic [2:0] A_LOST    = 3'd4;
  localparam logic [2:0] A_RELEASE = 3'd5;

  // ================================================================
  // Reset crossings
  // ================================================================

  logic fab_rst_core;
  logic core_rst_fab;
  logic core_fifo_rst;
  logic fab_fifo_rst;

  sync_cell u_fab_reset_sync (
    .clk (clk_core),
    .d   (fab_rst),
    .q   (fab_rst_core)
  );

  sync_cell u_core_reset_sync (
    .clk (clk_fab),
    .d   (core_rst),
    .q   (core_rst_fab)
  );

  // Both pointer sets are held while either side is in reset
  assign core_fifo_rst = core_rst | fab_rst_core;
  assign fab_fifo_rst  = fab_rst | core_rst_fab;

  // ================================================================
  // Root clock gates
  // ================================================================

  logic       core_clk;
  logic       fab_clk;
  logic       core_enable;
  logic       fab_enable;
  logic [2:0] core_state;
  logic       restart_pulse;
  logic       data_valid;
  logic       response_valid;
  logic       command_valid;
  logic       fab_busy;
  logic       address_valid;
  logic       write_valid;

  assign core_enable = core_rst | fab_rst_core | win_req | (core_state != A_IDLE) | load_valid
                     | restart_pulse | data_valid | response_valid;
  assign fab_enable  = fab_rst | core_rst_fab | fab_busy | command_valid | address_valid | write_valid;

  clock_gate u_core_gate (
    .clk         (clk_core),
    .enable      (core_enable),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  clock_gate u_fab_gate (
    .clk         (clk_fab),
    .enable      (fab_enable),
    .test_enable (scan_en),
    .gated_clk   (fab_clk)
  );

  // ================================================================
  // Crossing FIFOs
  // ================================================================

  logic         command_push;
  logic [1:0]   command_level;
  logic         command_pop;
  logic [26:0]  command_data;
  logic         data_push;
  logic [256:0] data_entry;
  logic [2:0]   data_level;
  logic         data_pop;
  logic [256:0] data_head;
  logic         response_push;
  logic         response_entry;
  logic         response_pop;
  logic         response_head;

  axi_master_fifo #(
    .WIDTH (27),
    .DEPTH (2)
  ) u_command_fifo (
    .write_clk      (core_clk),
    .write_clk_free (clk_core),
    .write_rst      (core_fifo_rst),
    .write_push     (command_push),
    .write_data     ({win_write, win_addr[39:14]}),
    .write_level    (command_level),
    .read_clk       (fab_clk),
    .read_clk_free  (clk_fab),
    .read_rst       (fab_fifo_rst),
    .read_pop       (command_pop),
    .read_valid     (command_valid),
    .read_data      (command_data)
  );

  axi_master_fifo #(
    .WIDTH (257),
    .DEPTH (DATA_DEPTH)
  ) u_data_fifo (
    .write_clk      (fab_clk),
    .write_clk_free (clk_fab),
    .write_rst      (fab_fifo_rst),
    .write_push     (data_push),
    .write_data     (data_entry),
    .write_level    (data_level),
    .read_clk       (core_clk),
    .read_clk_free  (clk_core),
    .read_rst       (core_fifo_rst),
    .read_pop       (data_pop),
    .read_valid     (data_valid),
    .read_data      (data_head)
  );

  axi_master_fifo #(
    .WIDTH (1),
    .DEPTH (4)
  ) u_response_fifo (
    .write_clk      (fab_clk),
    .write_clk_free (clk_fab),
    .write_rst      (fab_fifo_rst),
    .write_push     (response_push),
    .write_data     (response_entry),
    .write_level    (),
    .read_clk       (core_clk),
    .read_clk_free  (clk_core),
    .read_rst       (core_fifo_rst),
    .read_pop       (response_pop),
    .read_valid     (response_valid),
    .read_data      (response_head)
  );

  // ================================================================
  // Core side
  // ================================================================

  logic [8:0] line_count;
  logic [4:0] burst_count;
  logic       exchange_error;

  assign command_push = (core_state == A_IDLE) & win_req & ~fab_rst_core & (command_level == 2'd0);
  assign data_pop     = (core_state == A_READ) & data_valid & ~fab_rst_core;
  assign response_pop = (core_state == A_WRITE) & response_valid & ~fab_rst_core;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_state     <= A_IDLE;
      line_count     <= 9'd0;
      burst_count    <= 5'd0;
      exchange_error <= 1'b0;
      load_valid     <= 1'b0;
      restart_pulse  <= 1'b0;
    end else begin
      load_valid    <= data_pop;
      restart_pulse <= 1'b0;
      case (core_state)
        A_IDLE: begin
          if (command_push) begin
            core_state     <= win_write ? A_WRITE : A_READ;
            line_count     <= 9'd0;
            burst_count    <= 5'd0;
            exchange_error <= 1'b0;
          end
        end
        A_READ: begin
          if (fab_rst_core) begin
            core_state <= A_LOST;
          end else if (data_pop) begin
            line_count <= line_count + 9'd1;
            if (data_head[256])
              exchange_error <= 1'b1;
            if (data_head[256] || (line_count == 9'd511))
              core_state <= A_DONE;
          end
        end
        A_WRITE: begin
          if (fab_rst_core) begin
            core_state <= A_LOST;
          end else if (response_pop) begin
            burst_count <= burst_count + 5'd1;
            if (response_head)
              exchange_error <= 1'b1;
            if (burst_count == 5'd31)
              core_state <= A_DONE;
          end
        end
        A_DONE: begin
          if (!win_req)
            core_state <= A_IDLE;
        end
        A_LOST: begin
          if (!fab_rst_core) begin
            core_state    <= A_RELEASE;
            restart_pulse <= 1'b1;
          end
        end
        A_RELEASE: begin
          if (!win_req)
            core_state <= A_IDLE;
        end
        default: begin
          core_state <= A_IDLE;
        end
      endcase
    end
  end

  // Loaded in every read cycle to keep the wide enable off the pop path.
  // load_valid marks the cycles that carry a line.
  always_ff @(posedge core_clk) begin
    if (core_state == A_READ) begin
      load_line <= line_count;
      load_data <= data_head[255:0];
    end
  end

  assign win_done    = (core_state == A_DONE) & ~exchange_error;
  assign win_error   = (core_state == A_DONE) & exchange_error;
  assign win_restart = restart_pulse;

  // ================================================================
  // Fab side: bursts
  // ================================================================

  logic        fab_write;
  logic        fab_drain;
  logic        discard;
  logic [25:0] fab_base;
  logic [5:0]  issued;
  logic [5:0]  completed;
  logic [30:0] address;
  logic        address_ready;
  logic        address_handshake;
  logic        can_issue;
  logic [5:0]  outstanding;

  assign discard           = fab_drain | core_rst_fab;
  assign outstanding       = issued - completed;
  assign address_ready     = fab_write ? axi_awready : axi_arready;
  assign address_handshake = address_valid & address_ready;
  assign can_issue         = fab_busy & ~discard & (issued != 6'(BURSTS)) & (outstanding < 6'd2)
                           & ~address_valid;
  assign command_pop       = ~fab_busy & command_valid & ~core_rst_fab;

  // Write data
  logic       write_handshake;
  logic [3:0] write_beat;
  logic [5:0] write_sent;
  logic       write_strobe;
  logic       write_more;

  assign write_handshake = write_valid & axi_wready;
  assign write_more      = (issued != write_sent + 6'd1);

  // Read data and responses
  logic       read_handshake;
  logic [3:0] read_beat;
  logic       read_ready;
  logic       response_handshake;
  logic       read_error;
  logic       burst_complete;
  logic       exchange_over;

  assign read_handshake     = axi_rvalid & axi_rready;
  assign response_handshake = axi_bvalid & axi_bready;
  assign read_error         = (axi_rresp != 2'b00) | (axi_rid != 4'd0)
                            | (axi_rlast != (read_beat == 4'd15));
  assign burst_complete     = fab_write ? response_handshake
                                        : (read_handshake & (axi_rlast | (read_beat == 4'd15)));
  assign exchange_over      = fab_drain ? ((completed == issued) & ~address_valid & ~write_valid)
                                        : (completed == 6'(BURSTS));

  assign data_push      = read_handshake & fab_busy & ~fab_write & ~discard;
  assign data_entry     = {read_error, axi_rdata};
  assign response_push  = response_handshake & fab_busy & fab_write & ~discard;
  assign response_entry = (axi_bresp != 2'b00) | (axi_bid != 4'd0);

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      fab_busy      <= 1'b0;
      fab_drain     <= 1'b0;
      fab_write     <= 1'b0;
      issued        <= 6'd0;
      completed     <= 6'd0;
      address_valid <= 1'b0;
      write_valid   <= 1'b0;
      write_beat    <= 4'd0;
      write_sent    <= 6'd0;
      read_beat     <= 4'd0;
      read_ready    <= 1'b1;
    end else begin
      if (command_pop) begin
        fab_busy   <= 1'b1;
        fab_write  <= command_data[26];
        issued     <= 6'd0;
        completed  <= 6'd0;
        write_sent <= 6'd0;
        read_beat  <= 4'd0;
      end else if (fab_busy && exchange_over) begin
        fab_busy  <= 1'b0;
        fab_drain <= 1'b0;
      end

      // A core reset lets issued bursts finish and drops their results. An
      // exchange that ends under the reset leaves no drain behind, since the
      // next exchange would otherwise issue nothing.
      if (core_rst_fab && fab_busy && !exchange_over)
        fab_drain <= 1'b1;

      // The first line in error ends the load on the core side, so the bursts
      // still outstanding are drained and no further burst is issued
      if (data_push && read_error && !exchange_over)
        fab_drain <= 1'b1;

      if (can_issue)
        address_valid <= 1'b1;
      else if (address_handshake)
        address_valid <= 1'b0;
      if (address_handshake)
        issued <= issued + 6'd1;

      if (burst_complete)
        completed <= completed + 6'd1;

      if (read_handshake)
        read_beat <= axi_rlast ? 4'd0 : read_beat + 4'd1;

      if (!write_valid) begin
        if (fab_busy && fab_write && (issued != write_sent)) begin
          write_valid <= 1'b1;
          write_beat  <= 4'd0;
        end
      end else if (write_handshake) begin
        if (write_beat == 4'd15) begin
          write_sent  <= write_sent + 6'd1;
          write_beat  <= 4'd0;
          write_valid <= write_more;
        end else begin
          write_beat <= write_beat + 4'd1;
        end
      end

      read_ready <= discard | ({1'b0, data_level} + {3'd0, data_push} < 4'(DATA_DEPTH));
    end
  end

  // Strobes are chosen as each beat is presented and held until it is taken
  always_ff @(posedge fab_clk) begin
    if (!write_valid || write_handshake)
      write_strobe <= ~discard;
  end

  always_ff @(posedge fab_clk) begin
    if (command_pop)
      fab_base <= command_data[25:0];
  end

  // Windows are 16 KiB aligned, so a burst address needs no adder. Reset
  // because it drives the address ports directly.
  always_ff @(posedge fab_clk) begin
    if (fab_rst)
      address <= '0;
    else if (can_issue)
      address <= {fab_base, issued[4:0]};
  end

  // ================================================================
  // AXI4 outputs
  // ================================================================

  assign axi_awid    = 4'd0;
  assign axi_awaddr  = {address, 9'd0};
  assign axi_awlen   = 8'd15;
  assign axi_awsize  = 3'd5;
  assign axi_awburst = 2'b01;
  assign axi_awvalid = address_valid & fab_write & ~fab_rst;

  assign axi_wdata  = '0;
  assign axi_wstrb  = {32{write_strobe}};
  assign axi_wlast  = (write_beat == 4'd15);
  assign axi_wvalid = write_valid & ~fab_rst;

  assign axi_bready = ~fab_rst;

  assign axi_arid    = 4'd0;
  assign axi_araddr  = {address, 9'd0};
  assign axi_arlen   = 8'd15;
  assign axi_arsize  = 3'd5;
  assign axi_arburst = 2'b01;
  assign axi_arvalid = address_valid & ~fab_write & ~fab_rst;

  assign axi_rready = read_ready & ~fab_rst;

endmodule
