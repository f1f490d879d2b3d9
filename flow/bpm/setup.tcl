# ============================================================================
# setup.tcl  Libraries, layers and wire models for bpm
# ============================================================================

# ----------------------------------------------------------------------------
# Kit files
# ----------------------------------------------------------------------------
set platform    $::env(PLATFORM_DIR)
set lib_folder  $platform/lib/NLDM
set vt_flavours {LVT SLVT}
set macros      {fakeram7_256x256 fakeram7_64x256}

set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour $vt_flavours {
  set tag [string map {VT ""} $flavour]
  lappend lef_files $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
  lappend lef_files $platform/lef/$macro.lef
}

# A saved stage carries its own technology and cells, and a picture needs
# nothing more than these views.
if {![ord::db_has_tech]} {
  foreach lef $lef_files {
    read_lef $lef
  }
}
if {[info exists ::views_only]} {
  return
}

# ----------------------------------------------------------------------------
# Timing libraries by corner
# ----------------------------------------------------------------------------
# RVT buffers are read only as the port drivers that the constraints name.
# A session loads both corners, or the one that FLOW_CORNERS names. Hold is
# repaired in a session of the fast corner alone: with both corners loaded
# the timer takes the common-path credit off the paths that cross from a
# generated clock to its master, and read the core word register's hold
# about 13 ps worse at FF than a session of one corner, as sign-off times
# it (run 31).
set flow_corners [expr {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne "" \
                          ? $::env(FLOW_CORNERS) : {slow fast}}]
foreach corner $flow_corners {
  if {$corner ni {slow fast}} {
    error "FLOW_CORNERS names '$corner', not slow or fast"
  }
}
define_corners {*}$flow_corners

foreach {corner tag} {slow SS fast FF} {
  if {$corner ni $flow_corners} {
    continue
  }
  foreach flavour $vt_flavours {
    foreach family {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [glob $lib_folder/asap7sc7p5t_${family}_${flavour}_${tag}_nldm_*.lib.gz]
    }
    read_liberty -corner $corner $lib_folder/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner [glob $lib_folder/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_*.lib.gz]
  foreach macro $macros {
    read_liberty -corner $corner $lib_folder/$macro.lib
  }
}

# ----------------------------------------------------------------------------
# Threads
# ----------------------------------------------------------------------------
set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Rows, tracks and routing layers
# ----------------------------------------------------------------------------
set site               asap7sc7p5t
set tap_master         TAPCELL_ASAP7_75t_L
set fill_cells         {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set tap_distance       25
set signal_layers      M2-M7
set clock_layers       M4-M7
set pin_layers_across  {M4 M6}
set pin_layers_down    {M5 M7}

# ----------------------------------------------------------------------------
# Wire models
# ----------------------------------------------------------------------------
source $platform/setRC.tcl

# The kit's clock estimate (51 ohm/um) is far above M5's 19, which is where
# the tree's long wires go, so clock nets are estimated on M5.
set_wire_rc -clock -layer M5

# M8 and M9 carry no resistance in the kit's rules, which stops the drop
# analysis: give them the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# Cells kept out of repair
# ----------------------------------------------------------------------------
# RVT cells only model the port drivers, fractional drives crowd the pins,
# the Q-output and set-reset flip-flops have no scan twin, flip-flops stay
# LVT, and latches and clock gates are only placed on purpose. Scan
# flip-flops may be resized within LVT.
set dont_use_cells {
  *_ASAP7_75t_R
  DFF*_ASAP7_75t_SL
  SDF*_ASAP7_75t_SL
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_ASAP7*
  DFFLQx4_ASAP7*
  DFFASRHQNx1_ASAP7*
  ICG*
  DHL*
  DLL*
}
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------
set place_density      0.60
set scan_chains        20
set scan_chain_longest 1000
set scan_enable_cell   BUFx4_ASAP7_75t_L
set scan_gate_cell     AND2x2_ASAP7_75t_L
set scan_enable_leaf   24
set scan_enable_branch 20
set scan_mode_port     scan_mode
set scan_enable_port   scan_en
set test_clocks        {scan_clk scan_half scan_quarter}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup is repaired at the slow corner in a session with both corners loaded
# and hold in a session of the fast corner alone. Each keeps a margin against
# the extracted timing to come. The setup margin is wide because one layout
# serves both grades at the faster grade's periods, and its worst setup
# should stay 40 ps clear there at sign-off.
set setup_margin 45
set hold_margin  5
# The routed ECO stage aims hold 10 ps high, since the sign-off's extraction
# put the SRAM write-data ends 6.4 ps below the flow's at FF (run 23), and
# pads only the ends under that margin where the router's hook says so
# (routed_hold_options, FLOW_HOOKS).
set routed_hold_margin  10
set routed_hold_options {}
# The router's hook may likewise narrow the tree stage's hold repair
# (tree_hold_options, FLOW_HOOKS).
set tree_hold_options   {}
