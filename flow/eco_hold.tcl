# ============================================================================
# eco_hold.tcl  --  hold repair after the slew stage (the top, ECO round 5)
# ============================================================================

source flow/open.tcl

# The slew stage's buffer on the clk_axi port drives the root of the slices'
# branch and the delay chain of the top's own registers alike, but it moves
# the branches apart: the port's net no longer runs 125 um from the port's
# driving cell to the slices' root, so that branch, which holds most of the
# domain's registers and so sets its mean arrival, gains on the chain. The
# AXI inputs' budgets count from that mean, and on R45's top the hold of
# axi_rdata into the read master's beat registers, on the chain, fell from
# +21.4 to -13.3 ps at SS and from +8.7 to -5.2 ps at FF once routed and
# extracted (R46). This round repairs hold on the slew stage's extracted
# parasitics, as the rounds do, and routes the changed nets in
# flow/eco_route.tcl.
set round $::env(ECO_ROUND)
lassign [eco_round_names $round] stem out tag
file delete $reports/${tag}_unreached.txt

read_db $build/$stem.odb
set ::clock_tree_built 1
read_constraints
read_wire_values
source flow/clock_rc.tcl
set_routing_layers \
  -signal [join $kit_layers($level,signal) -] \
  -clock  [join $kit_layers($level,clock) -]
set_dont_use $kit_dont_use

set block [ord::get_db_block]
foreach corner $corners {
  read_spef -corner $corner $build/$stem.spef
}
# Read again on the extracted parasitics, since the port budgets count from
# the registers' mean arrival, which the constraints take when read
read_constraints
set setup_before [sta::worst_slack -max -scene slow]
set hold_before  [sta::worst_slack -min -scene fast]
set hold_before_slow [sta::worst_slack -min -scene slow]

# Cells as routed, to find what the repair adds, resizes or moves
set routed [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
}

# The rounds' hold margin and hold buffers
global_route -start_incremental
unset_dont_use $kit_hold_buffers
repair_timing -hold -hold_margin 10.0
set_dont_use $kit_dont_use
set setup_repaired [sta::worst_slack -max -scene slow]
set hold_repaired  [sta::worst_slack -min -scene fast]

# Only new and resized cells move in legalization, within the rounds' reach
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[dict exists $routed $name] && [dict get $routed $name] eq \
      [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement -max_displacement {60 90}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# The nets of the changed cells are routed again; a pin that the router
# cannot reach frees its neighbours' nets in the route session's restart
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion_$tag.rpt
puts "eco_hold: [llength $changed] cells added or resized, [dict size $nets] nets routed again"

write_db $build/${out}_repaired.odb
set feed_lines [list [format "Worst hold slack, SS, before %.1f ps" $hold_before_slow]]
set channel [open $reports/${tag}_repair.tcl w]
foreach name {setup_before hold_before setup_repaired hold_repaired feed_lines} {
  puts $channel [list set $name [set $name]]
}
puts $channel [list set changed_count [llength $changed]]
puts $channel [list set nets_count [dict size $nets]]
close $channel
