# ------------------------------------------------------------------------------
# ocotillo_eco.toml    Sign-off configuration of the release 1.1 ECO
# ------------------------------------------------------------------------------

include = "signoff/ocotillo.limits.toml"
design  = "eco/design.json"

[files]
synth = "build/eco/synth/ocotillo_spliced.v"
odb   = "build/eco/flow/9_final.odb"
gds   = "build/eco/flow/9_final.gds"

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

# Sign-off's RTL comparison paired the recoded packet-type register on the
# 1.0 netlist unaided, but on the ECO netlist it reported u_framer.packet_type[0]
# as differing, packet_type[1] without a partner and 57 registers behind them
# as unmatched (the framer is the same RTL and, by the frozen and equiv checks,
# the same gates as in 1.0); with the two bits listed every register but the
# 97 Booth product bits is proved
[[retimed]]
registers = ["u_framer.packet_type*"]
reason = "synthesis recodes the framer's packet-type state machine one-hot and keeps only its TYPE_DATA bit, u_framer.packet_type[0]$_DFF_PN1_ with reset 1, so the RTL's two packet_type bits have no register partner in the netlist"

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
# ECO
# ------------------------------------------------------------------------------

# The 1.0 database is the start. Outline, ports, pads and their order stay,
# and no 1.0 cell moves.
[frozen]
start  = "build/flow/9_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 is a functional ECO on the routed 1.0 database"
# Exceptions, generated by eco/frozen_except.py from the ECO run
# The dead cells of the changed cones and their antenna diodes are removed,
# setup repair resized 1.0 cells on paths through the ECO logic and moved
# those that the wider size no longer let stay in place, and the
# added and spare registers and any leaf buffer added for them are new
# sinks and cells of the clk tree
except = [
  "_42395_",
  "_42400_",
  "_42401_",
  "_42402_",
  "_42403_",
  "_42405_",
  "_42406_",
  "_42407_",
  "_42408_",
  "_42409_",
  "_42410_",
  "_42411_",
  "_42412_",
  "_42413_",
  "_42416_",
  "_42418_",
  "_42419_",
  "_42420_",
  "_42421_",
  "_42422_",
  "_42423_",
  "_42424_",
  "_42425_",
  "_42426_",
  "_42427_",
  "_42428_",
  "_42430_",
  "_42433_",
  "_42434_",
  "_42435_",
  "_42436_",
  "_42437_",
  "_42438_",
  "_42439_",
  "_42440_",
  "_42441_",
  "_42442_",
  "_42444_",
  "_42445_",
  "_64515_",
  "_64516_",
  "_64532_",
  "_64533_",
  "_64538_",
  "_64539_",
  "_64541_",
  "_64542_",
  "_64544_",
  "_64545_",
  "_64546_",
  "_64547_",
  "_64549_",
  "_64550_",
  "_64551_",
  "_64552_",
  "_64553_",
  "_64554_",
  "_64561_",
  "_64562_",
  "_64563_",
  "_64564_",
  "_64573_",
  "_64582_",
  "_64591_",
  "_64600_",
  "_64601_",
  "_64602_",
  "_64603_",
  "_64604_",
  "_64605_",
  "_64643_",
  "_64644_",
  "_64645_",
  "_64646_",
  "_64647_",
  "_64648_",
  "_64649_",
  "_64651_",
  "_64652_",
  "_64653_",
  "_64655_",
  "_64656_",
  "_64669_",
  "_64676_",
  "_64687_",
  "_64688_",
  "_64705_",
  "_64706_",
  "_64707_",
  "_64712_",
  "_64713_",
  "_64714_",
  "_64715_",
  "_64716_",
  "_64717_",
  "_64718_",
  "_64719_",
  "_64720_",
  "_64721_",
  "_64723_",
  "place13738",
  "_39703_",
  "_39745_",
  "reg_address[0]$_DFF_PN0_",
  "u_preamble_correlator.held[0]$_DFFE_PN0P_",
  "u_preamble_correlator.held[1]$_DFFE_PN0P_",
  "u_preamble_correlator.held[2]$_DFFE_PN0P_",
  "u_preamble_correlator.tilt[0]$_DFFE_PN0P_",
  "u_preamble_correlator.tilt[1]$_DFFE_PN1P_",
  "u_preamble_correlator.tilt[2]$_DFFE_PN1P_",
  "spare_0_flop",
  "spare_4_flop",
  "spare_8_flop",
  "spare_12_flop",
  "spare_16_flop",
  "spare_20_flop",
  "spare_24_flop",
  "spare_28_flop",
  "spare_32_flop",
  "spare_36_flop",
  "spare_40_flop",
  "spare_44_flop",
  "eco_clock_leaf_*",
]
# End of the generated exceptions

# ------------------------------------------------------------------------------
# Targets of release 1.1
# ------------------------------------------------------------------------------

# Highest tilt of the bench's CENELEC-B cases with no CENELEC-A event
[[goal]]
figure = "bench_tilt_db"
min    = 10
