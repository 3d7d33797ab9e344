// ----------------------------------------------------------------
// axi_master_fifo.sv  Clock-crossing FIFO with Gray pointers
// ----------------------------------------------------------------

module axi_master_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  // Write side
  input  logic                   write_clk,
  input  logic                   write_clk_free,
  input  logic                   write_rst,
  input  logic                   write_push,
  input  logic [WIDTH-1:0]       write_data,
  output logic [$clog2(DEPTH):0] write_level,

  // Read side
  input  logic                   read_clk,
  input  logic                   read_clk_free,
  input  logic                   read_rst,
  input  logic                   read_pop,
  output logic                   read_valid,
  output logic [WIDTH-1:0]       read_data
);

  localparam int ADDR_W = $clog2(DEPTH);
  localparam int PTR_W  = ADDR_W + 1;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] value);
    logic [PTR_W-1:0] result;
    result[PTR_W-1] = value[PTR_W-1];
    for (int bit_index = PTR_W - 2; bit_index >= 0; bit_index--)
      result[bit_index] = result[bit_index+1] ^ value[bit_index];
    return result;
  endfunction

  // ================================================================
  // Write side
  // ================================================================

  logic [WIDTH-1:0] entries [DEPTH];
  logic [PTR_W-1:0] write_binary;
  logic [PTR_W-1:0] write_gray;
  logic [PTR_W-1:0] read_gray_sync;
  logic [PTR_W-1:0] read_binary;
  logic [PTR_W-1:0] read_gray;
  logic [PTR_W-1:0] write_gray_sync;

  always_ff @(posedge write_clk) begin
    if (write_push)
      entries[write_binary[ADDR_W-1:0]] <= write_data;
  end

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_push) begin
      write_binary <= write_binary + 1'b1;
      write_gray   <= to_gray(write_binary + 1'b1);
    end
  end

  // Pointer synchronizers run on the free clock so that a closed gate sees new entries
  sync_cell #(
    .WIDTH (PTR_W)
  ) u_read_pointer_sync (
    .clk (write_clk_free),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  assign write_level = write_binary - from_gray(read_gray_sync);

  // ================================================================
  // Read side
  // ================================================================

  sync_cell #(
    .WIDTH (PTR_W)
  ) u_write_pointer_sync (
    .clk (read_clk_free),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_pop) begin
      read_binary <= read_binary + 1'b1;
      read_gray   <= to_gray(read_binary + 1'b1);
    end
  end

  assign read_valid = (read_gray != write_gray_sync);
  assign read_data  = entries[read_binary[ADDR_W-1:0]];

endmodule
