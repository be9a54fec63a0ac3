# Reproduces the layout tool's stop in its buffer-site map (the tools' notes, section Known faults)
# on the route stage, by forcing the two choices of the design repair that lead to the whole-core
# plan, from the second call of the stage on (the calls inside the routed repair). The addresses are
# those of laypnr 0.25.0 (source a6fef608b6be) and hold for no other build:
#   0x3e6bb70  entry of the buffer planner of the design repair; its fourth argument (ecx) is the mode
#   0x3e6d9d9  the store of "no plan of all nets anew" (cl), which is cleared here
#   0x3e433f1  the site search's filing of fixed cells into the core's rows
# Run from a build whose 5_route.odb was removed:
#   make route run_layout="gdb -batch -x tools/site_map_fault.gdb --args laypnr -threads 8 -no_splash -exit"
# The stage log then counts the forced calls and the maps built, and make's status is the tool's.
set pagination off
set confirm off
set $calls = 0
set $maps = 0
break *0x3e6bb70
commands
silent
set $calls = $calls + 1
if $calls > 1
  printf "forced: design repair call %d takes mode 0\n", $calls
  set $rcx = 0
end
continue
end
break *0x3e6d9d9
commands
silent
if $calls > 1
  set $rcx = 0
end
continue
end
break *0x3e433f1
commands
silent
set $maps = $maps + 1
printf "site map %d over the core\n", $maps
continue
end
run
printf "design repair calls %d, site maps %d, exit status %d\n", $calls, $maps, $_exitcode
quit $_exitcode
