# Options of the place-and-route tool's own, by stage

# The tree builder trades skew for slack, up to a tenth of the period, unless a
# limit binds it. Sign-off holds the registers on port paths to 30 ps of their
# mean arrival.
proc hook_cts {} {
  lappend ::tree_options -max_skew 25
}
