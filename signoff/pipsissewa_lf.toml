include = "signoff/pipsissewa_lf.limits.toml"
design = "designs/pipsissewa_lf.json"
patience = 4

[files]
synth = "build/pipsissewa_lf/synth/pipsissewa.v"
odb = "build/pipsissewa_lf/layout/signoff.odb"
gds = "build/pipsissewa_lf/layout/final.gds"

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
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Coefficient commits against fields in use, sets that alternate, and
# commits during stalls, from the interface specification's Staging and
# commit
[[extra_bench]]
top = "coefficient_tb"
files = ["tb/coefficient_tb.sv"]
plusargs = ["+test=commit +seed=1 +period_ns=7.5", "+test=sets +seed=2 +period_ns=7.5", "+test=stalls +seed=3 +period_ns=7.5"]

# The SHOTS count carried past 65,535, since the main bench's twelve runs
# are taken
[[extra_bench]]
top = "pipsissewa_tb"
files = ["tb/pipsissewa_tb.sv"]
plusargs = ["+test=counters +seed=3 +period_ns=7.5"]

# Power over fields 2 and 3 of the workload, where the FIFO and the shot
# queue are in steady use
[power]
workload = "test=workload,period_ns=7.5"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
# The power analysis counts a memory access at the product of the enable
# pins' duties, well under the access rate. Each instance gets the rest of
# its access energy at the window's rates: the typical corner's read and
# write energy times the accesses counted in fields 2 and 3, less what the
# analysis already gives (the plan, Peak workload). The coefficient
# memories are read once a field, which adds under 0.005 mW, so they get
# no entry. scripts/power_breakdown.py --check-config holds these entries
# to a run.
macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist = 1.09
macro_mw.RM_IHPSG13_1P_1024x64_c2_bm_bist = 2.52

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
# Each shot-queue bank is read over two cycles into its own capture register
vars = { QUEUE_READ_CYCLES = "2" }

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

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_mosi", "spi_cs_n"]
to = ["core.registers.sclk_sync.first_stage", "core.registers.mosi_sync.first_stage", "core.registers.cs_n_sync.first_stage"]
reason = "SPI pins, oversampled in clk through synchronisers of equal depth"

[[crossing]]
scheme = "synchroniser"
from = ["dac_ready"]
to = ["core.dac_port.ready_sync.first_stage"]
gated_by = ["core.resets.stretched_reset"]
reason = "the DAC board's ready, asynchronous to clk"

[[crossing]]
scheme = "synchroniser"
from = ["core.receiver.write_gray"]
to = ["core.receiver.write_pointer_sync.first_stage"]
gated_by = ["core.receiver.port_open", "core.resets.datapath_clear"]
reason = "Gray-coded host FIFO write pointer; the host side clears it only while the core side is closed, when these stages are held"

[[crossing]]
scheme = "synchroniser"
from = ["core.receiver.read_gray"]
to = ["core.receiver.read_pointer_sync.first_stage"]
gated_by = ["core.receiver.phase_sync.data_out", "core.receiver.answer_phase", "core.receiver.host_wants", "core.resets.host_reset_sync.data_out"]
reason = "Gray-coded host FIFO read pointer; the core side clears it only after the host side has answered a flush request, while these stages are held"

[[crossing]]
scheme = "synchroniser"
from = ["core.receiver.flush_phase", "core.receiver.answer_phase", "core.receiver.host_wants"]
to = ["core.receiver.phase_sync.first_stage", "core.receiver.answer_sync.first_stage", "core.receiver.wants_sync.first_stage"]
gated_by = ["core.resets.datapath_clear", "core.resets.host_reset_sync.data_out"]
reason = "flush handshake of the host FIFO: a two-bit Gray phase each way and the host side's request for a flush; the core side takes an answer only once it has held for two cycles"

[[crossing]]
scheme = "synchroniser"
from = ["core.receiver.port_open"]
to = ["core.receiver.open_sync.first_stage"]
gated_by = ["core.receiver.phase_sync.data_out", "core.receiver.answer_phase", "core.receiver.host_wants", "core.resets.host_reset_sync.data_out"]
reason = "the core side's end of the flush into host_clk, which lets host_ready rise"

[[crossing]]
scheme = "other"
from = ["core.receiver.port_gate"]
to = ["host_ready"]
reason = "port gate of host_ready, a copy of port_open: it closes the port at a reset or datapath_reset whether or not host_clk runs, so its fall is asynchronous to host_clk by design; it rises only while ready_register is 0, which the flush handshake proof holds, so host_ready rises only at a host_clk edge"

[[crossing]]
scheme = "other"
from = ["core.registers.held_bit", "core.resets.core_reset_sync.data_out"]
to = ["core.registers.spi_miso"]
reason = "the core changes the held MISO bit only in the clk cycles after it has seen a rising edge of spi_sclk, tens of ns before the next one; the testbench assertion held_bit_stable checks it in every run"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core.resets.core_reset_sync.first_stage", "core.resets.host_reset_sync.first_stage"]
modes = ["func"]
reason = "chip reset pin into the reset synchronisers of clk and host_clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the domain resets come from rst_n directly, so that the tester controls them; rst_n is 1 in shift"
