// ----------------------------------------------------------------
// reset_sync.sv  Reset synchronizer, asynchronous assertion
// ----------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst,
  output logic rst_now
);

  logic stage1;
  logic stage2;
  logic rst_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Port handshakes fall with the pin, without a clock edge
  assign rst_now = ~stage2;

  // The logic takes a registered copy, so the pin's asynchronous edge ends
  // at one flop and never reaches the logic cones. Test mode holds it off,
  // so that scan alone sets every register.
  always_ff @(posedge clk) begin
    rst_q <= ~stage2 & ~scan_mode;
  end

  assign rst = rst_q;

endmodule
