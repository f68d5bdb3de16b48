# ------------------------------------------------------------------------------
# ocotillo_1v3.toml    Sign-off configuration of the release 1.3 layout
# ------------------------------------------------------------------------------

include = "signoff/ocotillo.limits.toml"
design  = "eco/layout_design.json"

[files]
synth = "build/layout/src/build/synth/ocotillo.v"
odb   = "build/layout/eco/9_final.odb"
gds   = "build/layout/eco/9_final.gds"

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# The kit's corners, with the pad cells' Liberty beside the core cells'
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ocotillo_func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/ocotillo_bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ocotillo_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Kit SRAMs, simulated by models that take a stuck bit from a plusarg
[[macro]]
name  = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["tb/sram_model_256x16.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram_model_256x32.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/sram_model_256x48.sv"]

# ------------------------------------------------------------------------------
# Pads
# ------------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_pad_adc_sclk/pad", "u_pad_adc_conv/pad", "u_pad_detect_*/pad",
          "u_pad_bist_done/pad", "u_pad_bist_fail/pad", "u_pad_lclk/pad",
          "u_pad_lvalid/pad", "u_pad_ldata_*/pad", "u_pad_scan_out_*/pad"]
reason = "the board's 10 pF lies above the output pads' Liberty limit of 2.1 pF and within their delay tables"

# ------------------------------------------------------------------------------
# Test pins
# ------------------------------------------------------------------------------

# Scan pins keep a tester budget against refclk at the pin while the chip runs
[[timing.port]]
name      = "scan_in*"
modes     = ["func", "bist"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["func", "bist"]
output_ns = [0.0, 2.0]

# In shift every pin is timed against refclk at 25 MHz
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [1.0, 10.0]
output_ns = [0.0, 10.0]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after detailed placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain or clock edge"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "chip reset, released through a two-stage synchronizer in each domain"

# The Gray pointer registers take the names of the synchronizer inputs they drive
[[crossing]]
scheme = "synchroniser"
from   = ["u_host_rx.u_command_fifo.g_write_pointer_sync*.u_sync.data_in"]
reason = "Gray write pointer of the inbound FIFO into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_host_rx.u_command_fifo.g_read_pointer_sync*.u_sync.data_in"]
reason = "Gray read pointer of the inbound FIFO back into hclk"

[[crossing]]
scheme = "qualified"
from   = ["u_host_rx.u_command_fifo.g_entry*.entry*"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "test pins held for a whole test session"

# ------------------------------------------------------------------------------
# Targets of release 1.3
# ------------------------------------------------------------------------------

# Highest tilt of the bench's CENELEC-B cases with no CENELEC-A event
[[goal]]
figure = "bench_tilt_db"
min    = 10

# Events lost at a clearing write over the bench's clear-race cases
[[goal]]
figure = "bench_lost_events"
max    = 0

# RUN writes at the frame boundary that act in the wrong frame
[[goal]]
figure = "bench_run_boundary_misses"
max    = 0
