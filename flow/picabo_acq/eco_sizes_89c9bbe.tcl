# =============================================================================
# eco_sizes_89c9bbe.tcl
# The top's ECO cell list of the layout of commit 89c9bbe
# =============================================================================
#
# Not read by the build or by CI. At commit 89c9bbe this list stood in
# flow/picabo_acq/setup.tcl, and the top's ECO stage sized these cells of
# that commit's netlist after the routed repair; the names belong to that
# netlist and layout alone.
#
# Cells sized after the routed repair, each given with its new cell. The
# routed repair judges its rounds by the worst path under the lanes' budget
# views, an output of u_lane3 that it cannot mend, and so kept none of its
# rounds on the shared transform's multiplier, which ended 0.014 ns short
# on the lanes' real views in the final timing of the layout of commit
# 9f03264 (run 27 record, section 4). These cells lie on the paths from the
# twiddle and operand registers into imag_lower[16] and their shared tail.
set eco_sizes {
  _44588_      sg13g2_nor2_2
  rebuffer2647 sg13g2_buf_4
  _47178_      sg13g2_nand2b_2
  rebuffer9616 sg13g2_buf_4
  rebuffer1876 sg13g2_buf_4
  rebuffer1877 sg13g2_buf_4
  rebuffer9109 sg13g2_inv_2
  remap11566   sg13g2_a21o_2
  _47388_      sg13g2_a21o_2
  _47623_      sg13g2_a21o_2
  _47399_      sg13g2_nand2_2
}
