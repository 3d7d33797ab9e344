// ----------------------------------------------------------------
// reset_x_gate.sv  Unknown start state for each clock-gate latch
// ----------------------------------------------------------------

`timescale 1ns/1ps

// One probe for each clock-gate master of the netlist, bound into every
// instance. The latch output is forced unknown from time 0 to just after
// the gate's first rising clock edge, when the latch has closed on its
// enable, because the kit's latch follows a known enable while the clock
// is low and would otherwise start known in some gates.
`define RESET_X_GATE(cell) \
  module reset_x_``cell; \
    initial begin \
      force cell.int_fwire_IQ = 1'bx; \
      #0.01; \
      if ($isunknown(cell.int_fwire_IQ)) \
        reset_x_tb.gates_unknown++; \
      reset_x_tb.gates_total++; \
      @(posedge cell.CLK); \
      #0.01; \
      release cell.int_fwire_IQ; \
    end \
  endmodule

`RESET_X_GATE(ICGx1_ASAP7_75t_R)
`RESET_X_GATE(ICGx2_ASAP7_75t_R)
`RESET_X_GATE(ICGx3_ASAP7_75t_R)
`RESET_X_GATE(ICGx4_ASAP7_75t_R)
`RESET_X_GATE(ICGx5_ASAP7_75t_R)
