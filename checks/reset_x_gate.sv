// ----------------------------------------------------------------
// reset_x_gate.sv  Unknown start state for each clock-gate latch
// ----------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_gate;

  // Bound into every clock-gate cell. The latch is forced unknown from time
  // 0 to just after its first rising clock edge, then released, so that it
  // keeps the unknown value until its enable is evaluated again.
  initial begin
    force ICGx1_ASAP7_75t_R.enable_latch = 1'bx;
    #0.01;
    if ($isunknown(ICGx1_ASAP7_75t_R.enable_latch))
      reset_x_tb.gates_unknown++;
    reset_x_tb.gates_total++;
    @(posedge ICGx1_ASAP7_75t_R.CLK);
    #0.01;
    release ICGx1_ASAP7_75t_R.enable_latch;
  end

endmodule
