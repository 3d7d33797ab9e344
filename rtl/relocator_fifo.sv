// ----------------------------------------------------------------
// relocator_fifo.sv  Small register FIFO inside the relocator
// ----------------------------------------------------------------

module relocator_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   flush,
  input  logic                   stage,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [WIDTH-1:0]       head_data,
  output logic [$clog2(DEPTH):0] count
);

  localparam int ADDR_W = $clog2(DEPTH);

  logic [WIDTH-1:0]  entries [DEPTH];
  logic [ADDR_W-1:0] write_index;
  logic [ADDR_W-1:0] read_index;

  // Stage writes the free entry, push commits it
  always_ff @(posedge clk) begin
    if (stage)
      entries[write_index] <= push_data;
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push)
        write_index <= write_index + 1'b1;
      if (pop)
        read_index <= read_index + 1'b1;
      count <= count + (ADDR_W + 1)'(push) - (ADDR_W + 1)'(pop);
    end
  end

  assign head_valid = (count != '0);
  assign head_data  = entries[read_index];

endmodule
