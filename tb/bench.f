// ----------------------------------------------------------------
// bench.f  Testbench files in compile order
// ----------------------------------------------------------------
model/otaru_model.sv
tb/otaru_tb_pkg.sv
tb/otaru_tb_axi.sv
tb/otaru_tb.sv
