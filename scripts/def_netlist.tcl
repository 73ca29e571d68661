# =============================================================================
# def_netlist.tcl
# Verilog netlist of a placed or routed DEF
# =============================================================================
# LAYOUT_DEF and NETLIST_OUT come from the environment, and BLOCK_VIEWS names
# the views of hardened blocks without their suffix. The LEFs are those of the
# layout scripts, so that the DEF's via rules are found.

source [file join [file dirname [info script]] .. flow lib kit.tcl]

set block_views {}
if {[info exists ::env(BLOCK_VIEWS)]} {
    set block_views $::env(BLOCK_VIEWS)
}
read_lefs $block_views

read_def $::env(LAYOUT_DEF)
write_verilog $::env(NETLIST_OUT)
