# ============================================================================
# eco.tcl  --  timing repair on the routed database
# ============================================================================

source flow/open.tcl

# Two rounds, each on the parasitics extracted from the one before. The
# first round's repeaters and hold buffers are sized on estimates for their
# new nets, and 95 pins of them read over the slew limit once extracted
# (run R13), so the second round repairs on their extracted wires.
set round $::env(ECO_ROUND)
set stem  [dict get {1 6_route 2 6_2_eco} $round]
set out   [dict get {1 6_2_eco 2 6_3_eco} $round]
set tag   [dict get {1 eco 2 eco_2} $round]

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

# The port budgets count from the registers' mean arrival, which the
# constraints take when they are read: read again on the extracted
# parasitics, as the sign-off command reads them. Read before them, they
# left an input's hold 1.4 ps short at SS in sign-off that the repair had
# read as met (run R12).
read_constraints
set setup_before [sta::worst_slack -max -scene slow]
set hold_before  [sta::worst_slack -min -scene fast]

# ============================================================================
# Repair
# ============================================================================

# Cells as routed, to find what the repair adds, resizes or moves
set routed [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
}

# Hold is repaired on the extracted parasitics with a small margin, since the
# sign-off command reads each corner alone and within a few ps of this
set eco_hold_margin 5.0
global_route -start_incremental

# Clock nets over the slew limit get a buffer and the port registers of
# clk_pix move to the clock net nearest the registers' mean. The blocks'
# clock pins are then padded to the registers' extracted arrival, as the
# tree stage padded them to its estimate, since pads only add delay and
# the two steps before move the mean.
source flow/clock_feed.tcl
set feed_lines {}
set clock_nets {}
lassign [repair_clock_slew 170.0 BUFx16f_ASAP7_75t_L] lines nets
lappend feed_lines {*}$lines
lappend clock_nets {*}$nets
lassign [balance_port_registers clk_pix 30.0 40.0] lines nets
lappend feed_lines {*}$lines
lappend clock_nets {*}$nets
read_constraints
if {[info exists ::env(BLOCK_VIEWS)]} {
  lappend feed_lines {*}[pad_block_clocks 5.0]
  read_constraints
}
puts [join $feed_lines "\n"]

# Slew first: on the routed top of R11, 53 pins read over the 200 ps limit at
# SS, mostly FIFO entries whose output runs to a distant scan input, where
# the route stage's estimate had read them within it. The repair sizes its
# new repeaters on the kit's wire estimate, which reads the top's wires 13%
# light (RC fit); with a margin of 10 ps, one BUFx2 that it placed drove
# 117 um across a slice row to 223 ps (run R12). The margin is the route
# stage's 25 ps.
repair_design -slew_margin 25
repair_timing -setup -setup_margin 0
unset_dont_use $kit_hold_buffers
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $kit_dont_use
set setup_repaired [sta::worst_slack -max -scene slow]
set hold_repaired  [sta::worst_slack -min -scene fast]

# Only new, resized and moved cells move in legalization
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
set placement_args {}
if {$level eq "dmu_top"} {
  set placement_args {-max_displacement {60 90}}
}
detailed_placement {*}$placement_args
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# The nets of every changed or moved cell are routed again, and those of the
# cells beside them. With their wires kept, the router found no access point
# on a neighbour's pin ten minutes in (DRT-1231, run R10).
set halo [ord::microns_to_dbu 1.0]
set bucket [ord::microns_to_dbu 5.0]
set near [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[dict exists $routed $name] && [dict get $routed $name] eq \
      [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]} {
    continue
  }
  for {set x [expr {([$box xMin] - $halo) / $bucket}]} {$x <= ([$box xMax] + $halo) / $bucket} {incr x} {
    for {set y [expr {([$box yMin] - $halo) / $bucket}]} {$y <= ([$box yMax] + $halo) / $bucket} {incr y} {
      dict lappend near "$x $y" [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
}
set nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set touched 0
  for {set x [expr {[$box xMin] / $bucket}]} {$x <= [$box xMax] / $bucket} {incr x} {
    for {set y [expr {[$box yMin] / $bucket}]} {$y <= [$box yMax] / $bucket} {incr y} {
      if {[dict exists $near "$x $y"]} {
        foreach area [dict get $near "$x $y"] {
          lassign $area x0 y0 x1 y1
          if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            set touched 1
          }
        }
      }
    }
  }
  if {!$touched} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net $clock_nets {
  dict set nets [$net getName] $net
}
set nets [dict values $nets]
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion_$tag.rpt
puts "eco: [llength $changed] cells added or resized, [llength $nets] nets routed again"

# ============================================================================
# Detailed route of the changed nets
# ============================================================================

# A pin of a cell that the ECO left alone can still lose its access point
# (DRT-1231, run R14). The nets of every cell within a few um of it are then
# routed again, and the router runs once more.
proc unrouted_pins {log} {
  set channel [open $log]
  set pins [regexp -all -inline -line {Pin (\S+) does not have access point} [read $channel]]
  close $channel
  set names {}
  foreach {line pin} $pins {
    dict set names $pin 1
  }
  return [dict keys $names]
}

proc free_pin_area {block pins reach} {
  set areas {}
  foreach pin $pins {
    set inst [$block findInst [regsub {/[^/]*$} $pin {}]]
    if {$inst eq "NULL"} {
      error "eco: no cell for the pin $pin that the router could not reach"
    }
    set box [$inst getBBox]
    lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set nets [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach area $areas {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
  }
  global_route -start_incremental
  foreach net [dict values $nets] {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  return [dict size $nets]
}

set retries 0
if {[llength $nets] > 0} {
  set route_log $reports/${tag}_detailed.txt
  set route [list detailed_route -output_drc $reports/${tag}_drc.rpt -verbose 1]
  while {[catch {tee -file $route_log $route} message]} {
    set pins [unrouted_pins $route_log]
    if {![string match *DRT-1231* $message] || [llength $pins] == 0 || $retries == 2} {
      error $message
    }
    incr retries
    set freed [free_pin_area $block $pins [ord::microns_to_dbu 3.0]]
    puts "eco: no access point on [join $pins {, }], $freed nets around them routed again"
    file rename -force $route_log $reports/${tag}_detailed_$retries.txt
  }
  global_connect
}
write_db $build/$out.odb

# The next round reads this round's extracted parasitics. Extraction drops
# the router's patches, so it follows the database.
if {$round == 1} {
  extract_routed $build/$out.spef
}

# ============================================================================
# Report
# ============================================================================

# Slack after repair is the resizer's, on the route's parasitics and
# estimates for the new nets. The finishing stage extracts the result.
set violations 0
if {[file exists $reports/${tag}_drc.rpt]} {
  set channel [open $reports/${tag}_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set summary [join [list \
  [format "%-32s %10.1f ps"    "Worst slack, SS, routed"          $setup_before] \
  [format "%-32s %10.1f ps"    "Worst hold slack, FF, routed"     $hold_before] \
  [format "%-32s %10d"         "Cells added or resized"           [llength $changed]] \
  [format "%-32s %10d"         "Nets routed again"                [llength $nets]] \
  [format "%-32s %10d"         "Router violations"                $violations] \
  [format "%-32s %10d"         "Router restarts (DRT-1231)"       $retries] \
  [format "%-32s %10.1f ps"    "Worst slack, SS, repaired"        $setup_repaired] \
  [format "%-32s %10.1f ps"    "Worst hold slack, FF, repaired"   $hold_repaired] \
  "" \
  {*}$feed_lines \
] "\n"]
set channel [open $reports/$tag.txt w]
puts $channel $summary
close $channel
puts $summary
