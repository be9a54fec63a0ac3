# the layout tool's tree builder spends skew on data paths unless it is bounded
lappend cts_options -max_skew $skew_target

# the leaves keep the edges that the libraries' own pace gives, 92.5 ps at the registers; the clock
# transition limit of the constraints would otherwise become the aim
lappend cts_options -max_slew 0.0925
