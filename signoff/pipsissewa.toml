include = "signoff/pipsissewa.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/pipsissewa.v"
odb = "build/layout/signoff.odb"
gds = "build/layout/final.gds"

# Pad Liberty per corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Kit memories
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out"]
stage = "layout"
reason = "scan flops and the chain are inserted after the floorplan; in RTL scan_out is tied low and scan_in is unread"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches of the scan chain where it changes clock tree; transparent only while the launching clock is low"

# Capture runs at the tester's 25 MHz, as shift does
[[timing.clock]]
name = ["clk"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Output pads into the board
[[timing.macro_pin]]
name = ["pad_dac_clk.io_cell/pad", "pad_dac_valid.io_cell/pad", "pad_dac_x*.io_cell/pad", "pad_dac_y*.io_cell/pad", "pad_dac_dwell*.io_cell/pad", "pad_host_ready.io_cell/pad", "pad_spi_miso.io_cell/pad", "pad_scan_out.io_cell/pad"]
reason = "every output drives a 10 pF board load, above the pad's own 2.1 pF and 1.2 ns limits at the slow corner; its tables reach 15 pF at all three corners and give about 3.8 ns of slew at 10 pF"

# The kit's extra rules run on one core and take over an hour on a 9 mm2
# die; a release run of over 10,000 cells leaves them out too.
[decks]
extra_rules = false
