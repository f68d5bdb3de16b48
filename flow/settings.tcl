# ------------------------------------------------------------------------------
# settings.tcl    Flow settings of the Ocotillo-DFE chip
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Design and paths
# ------------------------------------------------------------------------------

set design_top     ocotillo
set project_root   [file normalize [file join [file dirname [info script]] ..]]
set design_json    $project_root/design.json
set synth_dir      $project_root/build/synth
set flow_dir       [expr {[info exists ::env(STAGE_DIR)] ? $::env(STAGE_DIR) : "$project_root/build/flow"}]
set synth_netlist  $synth_dir/ocotillo.v
set thread_count   [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

set platform_dir   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set sram_masters {
  RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
}

set tech_lef       $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef]
foreach master $sram_masters {
  lappend cell_lefs $sram_dir/lef/$master.lef
}

# Corner names follow the kit's Liberty file names
set corners {slow fast typ}
set corner_suffix(slow,cell) slow_1p08V_125C
set corner_suffix(slow,pad)  slow_1p08V_3p0V_125C
set corner_suffix(slow,sram) slow_1p08V_125C
set corner_suffix(fast,cell) fast_1p32V_m40C
set corner_suffix(fast,pad)  fast_1p32V_3p6V_m40C
set corner_suffix(fast,sram) fast_1p32V_m55C
set corner_suffix(typ,cell)  typ_1p20V_25C
set corner_suffix(typ,pad)   typ_1p2V_3p3V_25C
set corner_suffix(typ,sram)  typ_1p20V_25C

proc corner_libs {corner} {
  global platform_dir sram_dir sram_masters corner_suffix
  set libs [list \
    $platform_dir/lib/sg13g2_stdcell_$corner_suffix($corner,cell).lib \
    $platform_dir/lib/sg13g2_io_$corner_suffix($corner,pad).lib]
  foreach master $sram_masters {
    lappend libs $sram_dir/lib/${master}_$corner_suffix($corner,sram).lib
  }
  return $libs
}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Pads are never logic, and the rest is the kit's own list
set dont_use_cells {
  sg13g2_IOPad*
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
}
set tie_high_cell  {sg13g2_tiehi L_HI}
set tie_low_cell   {sg13g2_tielo L_LO}
# ABC maps for delay and sizes, but buffers nothing: fanout is buffered after
# placement, where the wires are known
set abc_script     "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The die is frozen at the size that gave 53% utilization over the whole
# core, keep-out included, with the growth shares below. The floorplan stops
# when the planned utilization leaves the band.
set die_size           2334.0
set utilization_band   {52.0 54.0}

# Standard-cell area grows from the scan-replaced synthesis to the final
# layout. Both shares are measured on the first full pass, where placement
# added 4.1% and the tree, scan stitching, repair and routing another 15.6%
# (897,177 um2 of cells on the routed database).
set scan_flop_area     68.9472
set growth_to_place    0.041
set growth_after_place 0.156

# Ring of the die, from the die edge inwards
set sealring_width     70.0
set bondpad_size       70.0
set pad_height         180.0
set pad_width          80.0
set ring_gap           40.0
set core_margin        [expr {$sealring_width + $bondpad_size + $pad_height + $ring_gap}]

# Tracks on Metal1 to Metal5
set track_pitch_x      0.48
set track_pitch_y      0.42

# Northeast keep-out of the process monitor
set keepout_size       250.0

# Macro row and stacks, named by their wrapper instances
set macro_gap_north    40.0
set macro_channel      80.0
set macro_halo         4.0
set north_row          {u_hist_a u_hist_b u_hist_c u_coef}
set southwest_stack    {u_delay_a u_delay_b u_delay_c}
set southeast_stack    {u_band_a u_band_b u_band_c}

# ------------------------------------------------------------------------------
# Pad ring
# ------------------------------------------------------------------------------

# Pad order per side, west and east from bottom to top, north and south from
# left to right. Supply slots name the pad type.
set pad_order(west) {
  IOVSS detect[2] detect[1] VDD VSS detect[0] rst_n IOVDD
  refclk adc_sclk adc_conv VDD VSS adc_data[0] adc_data[1] adc_data[2]
}
set pad_order(north) {
  hclk hvalid hdata[0] VDD VSS hdata[1] hdata[2] hdata[3]
  IOVDD bist_done bist_fail VDD VSS IOVSS IOVDD IOVSS
}
set pad_order(east) {
  VDD VSS IOVDD
  ldata[0] ldata[1] ldata[2] ldata[3] lvalid lclk ldata[4] ldata[5] ldata[6] ldata[7]
  IOVSS VDD VSS
}
set pad_order(south) {
  IOVDD test_mode scan_en VDD VSS scan_in[0] scan_in[1] scan_in[2]
  scan_in[3] scan_out[0] scan_out[1] VDD VSS scan_out[2] scan_out[3] IOVSS
}

set supply_masters {
  VDD   sg13g2_IOPadVdd
  VSS   sg13g2_IOPadVss
  IOVDD sg13g2_IOPadIOVdd
  IOVSS sg13g2_IOPadIOVss
}

set io_fillers {
  sg13g2_Filler10000
  sg13g2_Filler4000
  sg13g2_Filler2000
  sg13g2_Filler1000
  sg13g2_Filler400
  sg13g2_Filler200
}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# TopMetal2 lines wider than 5 um need 5 um to a long parallel neighbour,
# so the ring keeps 5 um spacing and the straps stay at 5 um or less.
set ring_width         10.0
set ring_spacing       5.0
set ring_offset        5.0
set strap_width        5.0
set strap_spacing      5.0
set strap_pitch        100.0
set followpin_width    0.44
set macro_strap_width  2.0
set macro_strap_pitch  20.0

# ------------------------------------------------------------------------------
# Placement and routing
# ------------------------------------------------------------------------------

set signal_layers      {Metal1 Metal5}
set route_layers       {Metal2 Metal5}
set place_density      0.60

# Fanout trees of the weakest buffer cost up to 0.4 ns a level at the slow
# corner, so repair builds them from buf_2 and larger
set repair_dont_use    {sg13g2_buf_1}

# Setup repair at placement, left out of the quick run in CI
set place_repair_timing  [expr {[info exists ::env(PLACE_REPAIR_TIMING)] ? $::env(PLACE_REPAIR_TIMING) : 1}]
set repair_timing_passes 5

# Chains are stitched after detailed placement, in their own stage
set scan_stitched      0
set scan_chain_count   4

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The Liberty fanout limit of 8 holds on clock nets too, so leaf clusters
# stay at 8 sinks and long root wires are buffered every 100 um
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer      sg13g2_buf_16
set cts_cluster_size     8
set cts_cluster_diameter 60
set cts_buffer_distance  100
set cts_max_fanout       8

# A clock gate drives at most this many registers, as the notch state gates
# do, within this half-perimeter in um, and a larger one is copied by location
set gate_sink_limit      64
set gate_span_limit      400

# A branch gets one buffer a round while its registers' mean clock arrival
# is this far ahead of the median register. The step is half the buffer's
# 0.08 ns at the slow corner, so a branch ends within 0.04 ns of the median.
# Leaves this far behind the median get a repeater.
set balance_buffer       sg13g2_buf_4
set balance_step         0.04
set balance_rounds       12
set late_leaf_margin     0.10

set flag_delay_ports     {adc_conv detect* bist_done bist_fail}
set flag_delay_cell      sg13g2_dlygate4sd3_1

set setup_margin         0.05
set hold_margin          0.08
set hold_buffer_percent  10
set route_hold_margin    0.15
set eco_hold_margin      0.05

# The routed database is repaired on the kit's extraction rules, with wider
# margins than before routing, because sign-off's slews on the SRAM inputs
# read up to half as much again as the flow's own estimate
set extraction_rules     $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set eco_slew_margin      25
set eco_pin_buffer       sg13g2_buf_4
set eco_net_buffer       sg13g2_buf_8
set eco_cap_margin       25
set slew_margin          10
set cap_margin           10

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Metal2 is kept open for pin access, which halves detailed routing. Metal4
# and Metal5 carry a tenth of their tracks, and at 0.15 the pin channels of
# the delay-line stack kept 7 to 9 gcells over and the antenna reroutes ran
# for many minutes, against none over and 28 s at 0.05.
set layer_adjustments {
  Metal2 0.65
  Metal3 0.50
  Metal4 0.05
  Metal5 0.05
}
set antenna_diode      sg13g2_antennanp
set antenna_iterations 5
set antenna_margin     15
set route_antenna_rounds 3

# Decap cells take every gap of four sites or more. They are placed ahead of
# detailed routing, because the router's Metal1 next to a decap added later
# breaks M1.b.
set fill_cells         {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The flow times functional and BIST paths together
set sdc_flow           $project_root/constraints/ocotillo.sdc
set timing_corner      slow
