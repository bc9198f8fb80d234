# ============================================================================
# ldg_chip.toml
# Sign-off configuration of the flat chip
# ============================================================================

include = ["signoff/ldg_chip.limits.toml", "signoff/ldg_chip.sources.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/ldg_chip/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/ldg_chip/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/ldg_chip/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

# ----------------------------------------------------------------------------
# Corners: pad cells on top of the kit's standard cells
# ----------------------------------------------------------------------------
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# The kit characterizes its SRAMs fast at -55 C only, which stands in for the
# -40 C fast corner. Every simulation takes the bench's SRAM models, which
# behave as the kit's functional models and let a test plant a stuck bit.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/ldg_fault_pkg.sv", "tb/ldg_sram_fault.sv"]
lib  = { slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/ldg_fault_pkg.sv", "tb/ldg_sram_fault.sv"]
lib  = { slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/ldg_fault_pkg.sv", "tb/ldg_sram_fault.sv"]
lib  = { slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/ldg_fault_pkg.sv", "tb/ldg_sram_fault.sv"]
lib  = { slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

# ----------------------------------------------------------------------------
# Ports beyond the specification's budgets
# ----------------------------------------------------------------------------
# Every input is driven from the board by a buffer of drive 4.
[[timing.port]]
name   = "*"
driver = "sg13g2_buf_4"

# Board loads in every mode: 10 pF on the DAC and ring pins, 5 pF on the test
# and status pins.
[[timing.port]]
name    = "dac*"
load_ff = 10000

[[timing.port]]
name    = "ring_dout"
load_ff = 10000

[[timing.port]]
name    = "scan_out*"
load_ff = 5000

[[timing.port]]
name    = "stat_*"
load_ff = 5000

# Scan pins at speed carry no shift data. Inputs change 40% of the clk period
# (3.2552 ns) after its edge, and outputs get a fifth of the period.
[[timing.port]]
name     = "scan_in*"
modes    = ["func", "bist"]
input_ns = [3.2552, 3.2552]

[[timing.port]]
name      = "scan_out*"
modes     = ["func", "bist"]
output_ns = [0.0, 1.628]

# The tester changes inputs a fifth of the shift period, or 40% of the capture
# period, after the edge at the clock pin, and strobes outputs a fifth of the
# period before it.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [8.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name      = "*"
modes     = ["capture"]
input_ns  = [3.2552, 3.2552]
output_ns = [0.0, 1.628]

# ----------------------------------------------------------------------------
# Board loads on the output pads
# ----------------------------------------------------------------------------
# The specification's 10 pF DAC and ring loads, and 5 pF on the test and
# status pins, lie above the pads' Liberty limits but inside their tables.
[[timing.macro_pin]]
name   = ["u_pad_dac*/pad", "u_pad_ring_dout/pad", "u_pad_scan_out*/pad", "u_pad_stat_*/pad"]
reason = "board load of a bond pad, held to the SDC's set_load within the pad's delay tables"

# ----------------------------------------------------------------------------
# Crossings and asynchronous pins
# ----------------------------------------------------------------------------
# In test mode rst_n reaches every flop through the reset bypass, so the reset
# scheme is judged in the functional mode alone.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "asserted asynchronously, released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers and the tester holds rst_n high through shift and capture"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_clkrst.tdm_rst_q"]
reason = "TDM soft reset from the clk side, released through the TDM domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["trig"]
reason = "start trigger from the board, resynchronized by ldg_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_tdm_rx.hold_toggle", "u_core.u_ring.req_toggle_q", "u_core.u_ring.overrun_toggle_q", "u_core.u_ring.ack_toggle_q"]
reason = "hand-off toggles of the TDM slots, ring frames, overruns and responses, each through ldg_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_tdm_rx.hold_data", "u_core.u_tdm_rx.hold_chan", "u_core.u_tdm_rx.hold_valid"]
reason = "TDM slot held for 32 bit clocks after its toggle and copied once the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ring.frame_q"]
reason = "ring frame held until acknowledged and copied once the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ring.resp_q"]
reason = "response held until the next frame and loaded once the synchronized acknowledge toggle changes"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow"

[[allow]]
what   = "latch"
names  = ["ldg_scan_lockup_*"]
reason = "lockup latches between clock domains in the scan chains"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The workload run loads tables and fills the filters first; its power window
# is the stretch with all channels at full scale and adaptation running.
[power]
from_ns = "workload_from_ns"
to_ns   = "workload_to_ns"
