# ==============================================================================
# settings.tcl
# Flow settings for every stage
# ==============================================================================

set design          torne_ats
set platform        $::env(FLOW_HOME)/platforms/asap7
# A scratch build folder may be named in FLOW_BUILD
set build           build/flow
if {[info exists ::env(FLOW_BUILD)]} {
  set build $::env(FLOW_BUILD)
}
set reports         $build/reports
set threads         8

file mkdir $reports

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set tech_lef        $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs       [list \
                      $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                      $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                      $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_masters   {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
set macro_lefs      {}
set macro_libs      {}
foreach master $macro_masters {
  lappend macro_lefs $platform/lef/$master.lef
  lappend macro_libs $platform/lib/NLDM/$master.lib
}

# Yosys and ABC read no compressed Liberty, so packed files are unpacked
# into the build folder on first use.
proc liberty_files {vts corner {groups {AO INVBUF OA SIMPLE SEQ}}} {
  set found {}
  foreach vt $vts {
    foreach group $groups {
      set pattern $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*
      foreach source [lsort [glob $pattern]] {
        if {[file extension $source] eq ".gz"} {
          set target $::build/lib/[file rootname [file tail $source]]
          if {![file exists $target]} {
            file mkdir $::build/lib
            exec gzip -dc $source > $target.part
            file rename -force $target.part $target
          }
          lappend found $target
        } else {
          lappend found $source
        }
      }
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Flops and most logic are LVT. SLVT is offered to ABC beside it and is held
# to 35% of the cells. RVT is read only for the clock gate that the RTL
# instantiates.
set synth_vts       {LVT SLVT}
set synth_flop_lib  [lindex [liberty_files LVT SS SEQ] 0]
set gate_lib        [lindex [liberty_files RVT SS SEQ] 0]
set clock_period    $::env(CORE_PERIOD)
set abc_script      $::env(FLOW_HOME)/scripts/abc_speed.script
set abc_driver      BUFx4_ASAP7_75t_L
set abc_load        4
set slvt_limit      0.35
set tie_high        {TIEHIx1_ASAP7_75t_L H}
set tie_low         {TIELOx1_ASAP7_75t_L L}

# DFFHQx4 has no scan twin, the fractional drives crowd the pins, and scan
# flops and clock gates come only from the RTL and the scan stage.
set dont_use        {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* SDF* ICG* *_R}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set utilization     0.56
set aspect          1.5
set site            asap7sc7p5t
set row_height      0.270
set core_margin     2.16
set tap_master      TAPCELL_ASAP7_75t_L
set tap_distance    25
set macro_halo      2.0
set buffer_strip    2.0
set pin_channel     9.0
set east_channel    24.0
set pin_layer_h     M4
set pin_layer_v     M5

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set rail_width      0.018
set m5_width        0.120
set m5_pitch        5.4
set m6_width        0.288
set m6_pitch        5.4
set m7_width        0.544
set m7_pitch        10.8
set m89_width       1.6
set m89_pitch       21.6
set m67_cut_pitch   0.078
set m89_cut_pitch   0.114
set macro_m5_width  0.120
set macro_m5_pitch  2.16
set macro_m5_offset 0.300

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density   0.62
set selector_pad    2
set scan_chains     16
set min_layer       M2
set max_layer       M7
set clock_layer     M5
