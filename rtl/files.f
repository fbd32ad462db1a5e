// ============================================================================
// files.f    RTL sources in compile order
// ============================================================================

// Package
rtl/mnt_pkg.sv

// Cells, crossings and memories
rtl/mnt_sync.sv
rtl/mnt_reset_sync.sv
rtl/mnt_clock_gate.sv
rtl/mnt_sram_128x64.sv
rtl/mnt_sram_256x32.sv
rtl/mnt_regfile_128x64.sv

// Tracking datapath
rtl/mnt_ecc_encode.sv
rtl/mnt_ecc_decode.sv
rtl/mnt_divider.sv
rtl/mnt_samples.sv
rtl/mnt_lane.sv
rtl/mnt_fold.sv
rtl/mnt_stats.sv

// Engines, refresh and tap stream
rtl/mnt_multiplier.sv
rtl/mnt_recip_seed.sv
rtl/mnt_reciprocal.sv
rtl/mnt_engine.sv
rtl/mnt_refresh.sv
rtl/mnt_taps.sv

// Control and test
rtl/mnt_regs_port.sv
rtl/mnt_regs_core.sv
rtl/mnt_regs.sv
rtl/mnt_jtag.sv
rtl/mnt_bist.sv

// Top level
rtl/urtite_mnt.sv
