# Options of the place-and-route tool's own for the deep derivative's top:
# the shared hooks, and wire estimates from the extraction rules at the clock
# tree and routing stages

source tools/hooks.tcl

# The tool prices clock trunks by the layers it expects to route them on and
# ignores set_wire_rc -clock. On the deep top that estimate put the top's mean
# arrival 45 ps later than extraction did, and the partition pins 15 to 23 ps
# later, so the branches were balanced against the wrong mean. With the rules
# read, its estimates foretell extraction.
if {![llength [info procs shared_hook_cts]]} {
  rename hook_cts shared_hook_cts
}
proc hook_cts {} {
  shared_hook_cts
  set_extraction_rules_file $::platform_dir/rcx_patterns.rules
}

# After the global route the repairs judged a 560 um scan enable wire to a
# spare group in the east end strip by the tool's estimate, which gave it a
# slew under the 320 ps limit. Extracted, it had 452 ps.
proc hook_route {} {
  set_extraction_rules_file $::platform_dir/rcx_patterns.rules
}
