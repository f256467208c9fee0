# CLOCK NET RULES BEFORE AN ECO ROUTE
# The tree builder gives 338 clock nets of the top a non-default rule of double spacing. A router session that starts
# from the routed database held their wires to that rule again and found 1,702 to 2,752 spacing markers on M1 and
# M2 after its first iteration, where the flow's own route had ended clean; with the rules cleared and nothing
# changed, the same first iteration found none. The rules come off before each ECO route, so that the wires keep
# their shapes and the nets that the round touches are routed at the technology's spacing, to which sign-off holds
# every net.
proc eco_clear_net_rules {block} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  utl::info FLW 939 "Cleared the non-default rule of $cleared nets before the ECO route."
}
