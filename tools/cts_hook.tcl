# the layout tool's tree builder spends skew on data paths unless it is bounded
lappend cts_options -max_skew $skew_target
# clock latencies set on pins ahead of the tree are built as skew and then removed
lappend cts_options -latency_as_skew
