// ----------------------------------------------------------------
// hazard_table.sv  Keys of puts in flight, one-cycle match
// ----------------------------------------------------------------

module hazard_table
  import otaru_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             wr_valid,
  input  logic [KEY_W-1:0] wr_key,
  output logic [TAG_W-1:0] wr_tag,
  output logic             room,

  input  logic             match_valid,
  input  logic [KEY_W-1:0] match_key,
  output logic             match_hit,

  input  logic             rel_valid,
  input  logic [TAG_W-1:0] rel_tag,

  output logic [HAZARD_ENTRIES-1:0] valid_mask
);

  localparam int ENTRIES = HAZARD_ENTRIES;

  // ================================================================
  // Root clock gate
  // ================================================================

  logic gated_clk;

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (wr_valid | rel_valid | match_valid | match_hit | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ================================================================
  // Allocation
  // ================================================================

  logic [ENTRIES-1:0]   entry_valid;
  logic [KEY_W-1:0]     entry_key [ENTRIES];
  logic [5:0]           used_count;
  logic [ENTRIES-1:0]   write_select;
  logic [ENTRIES-1:0]   release_select;

  // Lowest free entry
  always_comb begin
    wr_tag = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (!entry_valid[index])
        wr_tag = TAG_W'(index);
    end
  end

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      write_select[index]   = wr_valid && (wr_tag == TAG_W'(index));
      release_select[index] = rel_valid && (rel_tag == TAG_W'(index));
    end
  end

  // At least three free after this cycle's write
  assign room = wr_valid ? (used_count <= 6'd28) : (used_count <= 6'd29);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      entry_valid <= '0;
      used_count  <= '0;
    end else begin
      entry_valid <= (entry_valid | write_select) & ~release_select;
      if (wr_valid != rel_valid)
        used_count <= wr_valid ? used_count + 6'd1 : used_count - 6'd1;
    end
  end

  for (genvar index = 0; index < ENTRIES; index++) begin : g_key
    always_ff @(posedge gated_clk) begin
      if (write_select[index])
        entry_key[index] <= wr_key;
    end
  end

  assign valid_mask = entry_valid;

  // ================================================================
  // Match
  // ================================================================

  // The entry written this cycle takes part, so a key is seen from
  // the cycle of its write
  logic [ENTRIES-1:0] entry_hit;
  logic               write_hit;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++)
      entry_hit[index] = entry_valid[index] && (entry_key[index] == match_key);
  end

  assign write_hit = wr_valid && (wr_key == match_key);

  always_ff @(posedge gated_clk) begin
    if (rst)
      match_hit <= 1'b0;
    else
      match_hit <= match_valid && ((|entry_hit) || write_hit);
  end

  // ================================================================
  // Assertions
  // ================================================================

  property no_write_when_full;
    @(posedge clk) disable iff (rst)
      wr_valid |-> !(&entry_valid);
  endproperty

  property no_release_of_free_entry;
    @(posedge clk) disable iff (rst)
      rel_valid |-> entry_valid[rel_tag];
  endproperty

  assert_write_free : assert property (no_write_when_full)
    else $error("hazard_table: write with every entry valid");

  assert_release_valid : assert property (no_release_of_free_entry)
    else $error("hazard_table: release of a free entry");

endmodule
