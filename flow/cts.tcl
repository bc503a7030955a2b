# Clock trees of wrasse_pmv

source [file join [file dirname [info script]] common.tcl]
read_settings cts

load_stage $::build/5_2_place.odb
set block [block]
set_routing_layers -signal $::flow(min_signal_layer)-$::flow(max_signal_layer)

# Build the trees. The kit's fanout limit of 8 binds clock nets too, so leaf
# clusters hold 8 sinks at most and long root wires are buffered every 100 um.
# Each SRAM gets a leaf buffer of its own, whose input can move for the SRAM
# clock lead, from a cluster diameter below the SRAM pitch. A cluster size of
# one instead made the builder close the switched tree into a loop. Dummy loads stay out, since the builder puts them in the strip on
# switched nets.
set_dont_use [get_lib_cells $::flow(dont_use)]
clock_tree_synthesis -root_buf $::flow(clock_root_buffer) -buf_list $::flow(clock_buffers) \
  -sink_clustering_enable -sink_clustering_size $::flow(clock_cluster_size) \
  -sink_clustering_max_diameter $::flow(clock_cluster_diameter) \
  -distance_between_buffers $::flow(clock_buffer_distance) -macro_clustering_max_diameter $::flow(sram_cluster_diameter) \
  -apply_ndr none -repair_clock_nets -dont_use_dummy_load

# Put each tree buffer in the region of its loads
join_new_cells_to_regions
connect_supplies
detailed_placement

save_stage 6_1_cts_tree
