// ----------------------------------------------------------------
// validity_bitmap.sv  Half-segment window of granule bits
// ----------------------------------------------------------------

module validity_bitmap
  import otaru_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Lookup, bit two cycles later
  input  logic         lookup_valid,
  input  logic [16:0]  lookup_granule,
  output logic         lookup_bit,

  // Window load, one line per cycle
  input  logic         load_valid,
  input  logic [8:0]   load_line,
  input  logic [255:0] load_data
);

  // ================================================================
  // Root clock gate
  // ================================================================

  logic gated_clk;
  logic gate_enable;
  logic looked_up;

  assign gate_enable = lookup_valid | load_valid | looked_up | lookup_bit | rst;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ================================================================
  // Banks
  // ================================================================

  // Bank {line[8], quarter} holds bits 64*quarter+63:64*quarter of its lines
  logic [2:0]  lookup_bank;
  logic [7:0]  bank_ce;
  logic [7:0]  bank_we;
  logic [7:0]  bank_addr [8];
  logic [63:0] bank_rdata [8];

  assign lookup_bank = {lookup_granule[16], lookup_granule[7:6]};

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic load_hit;
    logic lookup_hit;

    assign load_hit        = load_valid & (load_line[8] == bank[2]);
    assign lookup_hit      = lookup_valid & (lookup_bank == 3'(bank));
    assign bank_ce[bank]   = load_hit | lookup_hit;
    assign bank_we[bank]   = load_hit;
    assign bank_addr[bank] = load_valid ? load_line[7:0] : lookup_granule[15:8];

    // Each bank has a gate of its own on the root's enable, because the
    // layout places it beside the macro, far from the root gate
    logic bank_clk;

    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    sram_bitmap u_sram (
      .clk   (bank_clk),
      .ce    (bank_ce[bank]),
      .we    (bank_we[bank]),
      .addr  (bank_addr[bank]),
      .wdata (load_data[64*bank[1:0] +: 64]),
      .rdata (bank_rdata[bank])
    );
  end

  // ================================================================
  // Bit select
  // ================================================================

  logic [7:0]  select_bank;
  logic [63:0] select_bit;
  logic [7:0]  bank_bits;
  logic        selected;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      looked_up  <= 1'b0;
      lookup_bit <= 1'b0;
    end else begin
      looked_up  <= lookup_valid & ~load_valid;
      lookup_bit <= looked_up & selected;
    end
  end

  // One-hot selects keep the path from the macro outputs to an AND-OR tree
  always_ff @(posedge gated_clk) begin
    if (lookup_valid) begin
      select_bank <= 8'b1 << lookup_bank;
      select_bit  <= 64'b1 << lookup_granule[5:0];
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_select
    assign bank_bits[bank] = select_bank[bank] & |(bank_rdata[bank] & select_bit);
  end

  assign selected = |bank_bits;

endmodule
