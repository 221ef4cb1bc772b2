# Clock trees and the scan chains in clock order
source flow/backend.tcl
load_backend_stage $build/3_place.odb
set block [ord::get_db_block]
set_layers
read_mode func
set_wire_parasitics

# Trees start at the root muxes. The nets ahead of them are a few microns long, and the
# split clock gates drive their clusters directly. The root nets take plain names, which the
# tree builder's net list can match.
set clock_nets {}
foreach {domain root} {mclk u_mclk_occ.u_root_mux.u_mux uclk u_uclk_occ.u_root_mux.u_mux hclk u_hclk_mux.u_mux} {
  set net [[[$block findInst $root] findITerm Y] getNet]
  if {[$net getName] ne "${domain}_root"} {
    $net rename ${domain}_root
  }
  lappend clock_nets ${domain}_root
}

source flow/clock_prep.tcl
source flow/clock_tree.tcl
set builder_nets {}
foreach net $clock_nets {
  if {[string range $net 0 end-5] ni $scripted_tree_domains} {
    lappend builder_nets $net
  }
}
repair_clock_inverters

# The controllers now stand at the clock pins, away from the tie cells that hold some of their
# pins, so every tie load gets a tie cell of its own beside it.
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 0.5 $tie
}

# The builder drives the leaf cells of the other domains. Without
# -no_insertion_delay it would delay the registers' branches to match the gates' subtrees,
# which added twelve delay buffers (200 ps) to the mclk insertion. A buffer every 60 um in
# place of one at each branching level took the mclk path from six tree buffers to four.
clock_tree_synthesis -clk_nets $builder_nets -buf_list $clock_buffers -root_buf $clock_tree_root_buffer \
  -distance_between_buffers $clock_buffer_distance -repair_clock_nets -no_insertion_delay

source flow/scan_reorder.tcl

# The repairs run in a session of their own. In this one, after the reorder had removed its
# buffers, repair_design stopped on signal 11 in dbNetwork::findFlatDbNet, and the same steps
# on the written database ran clean.
write_db $build/4_0_tree.odb
