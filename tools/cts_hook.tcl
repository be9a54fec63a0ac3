# the layout tool's tree builder spends skew on data paths unless it is bounded
lappend cts_options -max_skew $skew_target

# the leaves keep the edges that the libraries' own pace gives, 92.5 ps at the registers; the clock
# transition limit of the constraints would otherwise become the aim
lappend cts_options -max_slew 0.0925

# buffers by stage of the tree, found in the libraries by query: the trunk from the pad takes the 16x
# buffer, the branches the 8x or 16x, and the leaves that drive the registers and macros the 4x or 8x,
# each by its load. Left to itself the builder took the 8x for 964 of the 1,099 leaves and the clock
# network drew 11.62 mW at the workload (release 4.0: 1,219 8x, 104 4x and 155 16x buffers). With the
# 4x and 8x alone on every stage below the trunk, the macros' branches came out up to 0.18 ns after
# their capture registers, and one trial's branches with the 16x alone overflowed global routing by
# one edge (run 26)
proc library_buffers {drives} {
  set names {}
  foreach drive $drives {
    set found [lsort -unique [lmap cell [get_lib_cells -quiet */sg13g2_buf_$drive] {get_name $cell}]]
    if {[llength $found] != 1} {
      error "no clock buffer of drive $drive in the libraries"
    }
    lappend names {*}$found
  }
  return $names
}
lappend cts_options -root_buf [library_buffers 16] -tree_buf [library_buffers {8 16}] \
  -sink_clustering_buffer [library_buffers {4 8}]
