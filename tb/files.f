// ============================================================================
// files.f    Testbench sources in compile order
// ============================================================================

tb/mnt_tb_pkg.sv
tb/urtite_mnt_tb.sv
