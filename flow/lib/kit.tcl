# =============================================================================
# kit.tcl
# IHP SG13G2 views for each corner
# =============================================================================

set kit_ref   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef  $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef  $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# The cells are timed on the flow platform's copy of their Liberty (revision
# 0.1.3), which the sign-off reads. The kit's revision 0.1.4 reads 0.21 ns
# slower on the lane's worst path over the same parasitics.
set cell_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib

set sram_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

# The SRAMs are characterized at -55 C for the fast corner, the cells at -40 C.
array set cell_corner {
  slow sg13g2_stdcell_slow_1p08V_125C
  fast sg13g2_stdcell_fast_1p32V_m40C
  typ  sg13g2_stdcell_typ_1p20V_25C
}
array set sram_corner {
  slow slow_1p08V_125C
  fast fast_1p32V_m55C
  typ  typ_1p20V_25C
}

# Capacitance of each corner against the nominal extraction, as the
# sign-off's RC corners take it (maximum RC at slow, minimum at fast)
array set rc_scale {
  slow 1.12
  fast 0.88
  typ  1.0
}

# Share by which the router's extraction reads above the sign-off's on the
# same wires, which each level's hook sets from its own layout
set extraction_excess 1.0

proc rc_factor {corner} {
  return [expr {$::rc_scale($corner) / $::extraction_excess}]
}

proc cell_lib {corner} {
  return $::cell_libs/$::cell_corner($corner).lib
}

proc sram_lef {master} {
  return $::kit_ref/sg13g2_sram/lef/$master.lef
}

proc sram_lib {master corner} {
  return $::kit_ref/sg13g2_sram/lib/${master}_$::sram_corner($corner).lib
}

# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------

# A hardened block's views are NAME.lef and NAME_CORNER.lib beside each other.
proc read_lefs {block_views} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach master $::sram_masters {
    read_lef [sram_lef $master]
  }
  foreach view $block_views {
    read_lef $view.lef
  }
}

# With several corners in one session, each library is tagged with its corner.
proc read_libs {corner block_views {tagged 0}} {
  set tag [expr {$tagged ? [list -corner $corner] : {}}]
  read_liberty {*}$tag [cell_lib $corner]
  foreach master $::sram_masters {
    read_liberty {*}$tag [sram_lib $master $corner]
  }
  foreach view $block_views {
    set earliest ${view}_${corner}_min.lib
    if {[file exists $earliest]} {
      read_liberty {*}$tag -max ${view}_$corner.lib
      read_liberty {*}$tag -min $earliest
    } else {
      read_liberty {*}$tag ${view}_$corner.lib
    }
  }
}

# -----------------------------------------------------------------------------
# Cells kept out of repair
# -----------------------------------------------------------------------------

# Clock gates come only from the clock_gate wrapper, and sighold is no logic.
set dont_use_cells {
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_IOPad*
}
