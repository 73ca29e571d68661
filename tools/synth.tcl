# =============================================================================
# synth.tcl
# Synthesis of one level with gatesyn
# =============================================================================
# gatesyn tools/synth.tcl -top T -out DIR -sdc FILE [-blackbox M].. [-threads N] -- FILES..

set blackboxes {}
set threads 4
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -top      { set argv [lassign $argv top] }
        -out      { set argv [lassign $argv out_dir] }
        -sdc      { set argv [lassign $argv sdc_file] }
        -blackbox { set argv [lassign $argv module]; lappend blackboxes $module }
        -threads  { set argv [lassign $argv threads] }
        --        { break }
        default   { error "synth.tcl: unknown word $word" }
    }
}
set sources $argv

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# Slow corner first, since the first Liberty sets the units; macros last.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# Scan flops come in after the floorplan, and the only clock gate is the one
# with a test enable that the clock_gate wrapper places.
set_dont_use {
    sg13g2_sdf*
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_dlygate*
    sg13g2_antennanp
}
unset_dont_use sg13g2_slgcp_1

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------
# Every register of the RTL keeps its name and polarity, so that the netlist
# pairs with the RTL register by register in equivalence and sign-off checks.
set_design_rules -same_polarity
set_reset_inputs rst_n
set_register_policy keep
set_keep_registers
set_thread_count $threads

# -----------------------------------------------------------------------------
# Design and constraints
# -----------------------------------------------------------------------------
set rtl_options [list -top $top]
foreach module $blackboxes {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# Late paths are built 5% slower than layout times them, for the wires and
# repair that layout adds.
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay  1.10

# -----------------------------------------------------------------------------
# Build and write
# -----------------------------------------------------------------------------
file mkdir $out_dir
synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
report_self_check > $out_dir/self_check.txt
