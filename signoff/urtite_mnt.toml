# ============================================================================
# urtite_mnt.toml    Sign-off configuration of the flat block
# ============================================================================

include = ["signoff/urtite_mnt.limits.toml", "flow/bumps.toml"]
design = "design.json"
patience = 3

# Each macro counts as accessed every cycle at the specification's 1.5 mW, on
# top of the little that its Liberty gives, so power and drop are upper bounds.
power.macro_mw.fakeram7_128x64    = 1.5
power.macro_mw.fakeram7_256x32    = 1.5
power.macro_mw.fakeregfile_128x64 = 1.5

# Power and drop over full-rate tracking with every engine refreshing: the
# bench marks fields of one zone, through which the refresh never restarts
# (make engine-busy shows each engine busy 93% of that window).
power.from_ns = "power_start_ns"
power.to_ns   = "power_end_ns"

[files]
synth = "build/flow/results/1_synth.v"
def   = "build/flow/results/6_final.def"
gds   = "build/flow/results/6_final.gds"

# ============================================================================
# Macros: the project's own models (the kit's are missing or wrong)
# ============================================================================

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ============================================================================
# Modes: one SDC, the mode is passed in SIGNOFF_MODE
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/urtite_mnt.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/urtite_mnt.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/urtite_mnt.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/urtite_mnt.sdc"]

[timing]
max_delay_ns = 20.0            # longest crossing bound, one jtag_tck period

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_port.request_level*", "u_regs.u_core.acknowledge_level*", "u_regs.u_core.core_alive*",
          "u_jtag.run_level*", "u_bist.done*"]
reason = "levels of the register-port handshake, the core's reset state, and the BIST run and done, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_port.hold_*", "u_regs.u_core.hold_rdata*", "u_bist.pass*", "u_bist.fail_held*"]
reason = "held words: address, data and write flag are copied once the synchronized request is seen, the read word once the synchronized acknowledge is seen, and the BIST result, which changes only when a run starts or ends, is read only while the synchronized done is high"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n", "jtag_trst_n"]
modes  = ["func", "bist"]
reason = "asynchronous reset ports, each into its own domain's reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "reg_rst_n", "jtag_trst_n"]
modes  = ["shift", "capture"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives each domain's reset directly"

# ============================================================================
# Scan, inserted after placement
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement, and scan_en selects them"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes between core_clk and reg_clk flops"

# ============================================================================
# Release 1.2 goals: power and area recovery against release 1.1
# ============================================================================

# Release 1.1 measured 126.3 mW, 15,722 um2, +11.4 ps setup and +12.6 ps hold.
[[goal]]
figure = "power_mw"
max    = 115.0

[[goal]]
figure = "cell_area_um2"
max    = 15722

[[goal]]
figure = "setup_slack_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_ns"
min    = 0.010
