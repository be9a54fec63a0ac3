# the layout tool's tree builder spends skew on data paths unless it is bounded
lappend cts_options -max_skew $skew_target
