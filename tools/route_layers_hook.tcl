# the trunk nets keep to Metal5 where they can; with Metal4 open to them as well, the router left a
# 1.05 um taper at single width where the trunk leaves the first trunk buffer's output pin
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    set_net_routing -layers Metal5 [$net getName]
  }
}
