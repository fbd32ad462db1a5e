{
 "top": "urtite_mnt",
 "files": [
  "build/eco/src/rtl/mnt_pkg.sv",
  "build/eco/src/rtl/mnt_sync.sv",
  "build/eco/src/rtl/mnt_reset_sync.sv",
  "build/eco/src/rtl/mnt_clock_gate.sv",
  "build/eco/src/rtl/mnt_sram_128x64.sv",
  "build/eco/src/rtl/mnt_sram_256x32.sv",
  "build/eco/src/rtl/mnt_regfile_128x64.sv",
  "build/eco/src/rtl/mnt_ecc_encode.sv",
  "build/eco/src/rtl/mnt_ecc_decode.sv",
  "build/eco/src/rtl/mnt_divider.sv",
  "build/eco/src/rtl/mnt_samples.sv",
  "build/eco/src/rtl/mnt_lane.sv",
  "build/eco/src/rtl/mnt_fold.sv",
  "build/eco/src/rtl/mnt_stats.sv",
  "build/eco/src/rtl/mnt_multiplier.sv",
  "build/eco/src/rtl/mnt_recip_seed.sv",
  "build/eco/src/rtl/mnt_reciprocal.sv",
  "build/eco/src/rtl/mnt_engine.sv",
  "build/eco/src/rtl/mnt_refresh.sv",
  "build/eco/src/rtl/mnt_taps.sv",
  "build/eco/src/rtl/mnt_regs_port.sv",
  "build/eco/src/rtl/mnt_regs_core.sv",
  "build/eco/src/rtl/mnt_regs.sv",
  "build/eco/src/rtl/mnt_jtag.sv",
  "build/eco/src/rtl/mnt_bist.sv",
  "build/eco/src/rtl/urtite_mnt.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.7407,
   "target_ns": 0.7407
  },
  {
   "port": "reg_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "jtag_tck",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "jtag_trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "urtite_mnt_tb",
  "files": [
   "build/eco/src/tb/mnt_tb_pkg.sv",
   "build/eco/src/tb/urtite_mnt_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/engine_cases.hex"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=bist",
   "+test=bist_fault +macro_fault",
   "+test=stream +seed=2",
   "+test=fields +seed=3",
   "+test=clip",
   "+test=ecc +seed=4",
   "+test=regs +seed=5",
   "+test=resets +seed=6",
   "+test=engine",
   "+test=sweep +seed=7"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/tracker.py",
 "macros": [
  "fakeram7_128x64",
  "fakeram7_256x32",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/urtite_mnt.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": [
   "Register Transfer Level Workflow for Application and Evaluation of Soft Error Mitigation Techniques"
  ]
 }
}
