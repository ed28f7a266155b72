# ============================================================================
# eco_slew.tcl  --  slew repair on the swapped, routed database (the top)
# ============================================================================

source flow/open.tcl

# The last ECO round repairs slew on the parasitics extracted from the round
# before it, and its own legalization and routing can take a pin over the
# limit again. In R45 the second round upsized the sync output register
# pix_out_vsync, which the first round had moved 172 um west beside its clock
# driver, and routed its scan input again: 236 ps of slew at SS where the
# round had read 147 ps. The round also routed the clk_axi port's net again,
# 125 um on M4 to the root buffer of the slices' branch: 214 ps. This stage
# reads the swap stage's database and the parasitics extracted ahead of the
# swap, which the swap keeps valid, and gives each net with a pin over the
# limit a buffer. Its detailed route runs in flow/eco_route.tcl as round 4.
set round $::env(ECO_ROUND)
lassign [eco_round_names $round] stem out tag
file delete $reports/${tag}_unreached.txt

read_db $build/6_4_swap.odb
set ::clock_tree_built 1
read_constraints
read_wire_values
source flow/clock_rc.tcl
set_routing_layers \
  -signal [join $kit_layers($level,signal) -] \
  -clock  [join $kit_layers($level,clock) -]
set_dont_use $kit_dont_use

set block [ord::get_db_block]
global_route -start_incremental
foreach corner $corners {
  read_spef -corner $corner $build/6_4_swap_input.spef
}
read_constraints
set setup_before [sta::worst_slack -max -scene slow]
set hold_before  [sta::worst_slack -min -scene fast]

# ============================================================================
# Pins over the limit
# ============================================================================

# Pins are taken from the timer's own report of slew checks, at the limit
# itself. Nets that the stage does not route again keep their parasitics. A
# margin under the limit took in R45 a net at 198.2 ps whose halfway point
# lies over slice 3: its buffer was legalized 57.6 um away into the edge
# strip, beside its load, where it would not have lowered the slew. Every
# line of the report is read; a line of another form stops the stage.
proc slew_violators {file} {
  report_check_types -max_slew -violators > $file
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set pins {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line] ||
        [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
      error "eco_slew: line not understood in $file: $line"
    }
    lappend pins $pin
  }
  return $pins
}

set over [slew_violators $reports/${tag}_over.txt]

# Nets with their loads over the limit. An output pin over the limit puts
# every load of its net over.
set net_loads [dict create]
foreach name $over {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      error "eco_slew: no pin or port $name"
    }
    # An output port: its net's driver drives it
    set net [get_nets -of_objects $port]
    dict lappend net_loads [get_full_name $net] PORT:$name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    error "eco_slew: pin $name has no net"
  }
  set net_name [get_full_name $net]
  if {[get_property $pin direction] eq "output"} {
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      dict lappend net_loads $net_name [get_full_name $load]
    }
  } else {
    dict lappend net_loads $net_name $name
  }
}

# ============================================================================
# Buffers
# ============================================================================

# A net driven by an input port gets its buffer beside the port, driving
# every load of the net, so that each load keeps the same path from the port:
# on the clk_axi port of R45 the buffer moved both branches by the same delay
# and read hold at FF and SS no lower (+9.0 and +27.3 ps against +8.7 and
# +21.4 ps, with a BUFx16f as the port's driving cell on R45's wires). A net
# driven by a cell gets its buffer halfway between the driver and the loads
# over the limit, driving those loads: a BUFx16f on a clock net, as the
# rounds' clock repair uses, and a BUFx6f or stronger on a signal net, as the
# rounds' slew repair uses.
set clock_master  BUFx16f_ASAP7_75t_L
set signal_master BUFx6f_ASAP7_75t_L
set lines {}
set inserted {}
set wanted [dict create]
set count 0
proc bterm_location {bterm} {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "eco_slew: port [$bterm getName] has no pin shape"
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The core's edges, to bring a location beside a port onto the rows
set core [$block getCoreArea]
proc into_core {x y} {
  global core
  set inset [ord::microns_to_dbu 1.0]
  set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, $x))}]
  set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, $y))}]
  return [list $x $y]
}

dict for {net_name loads} $net_loads {
  set db_net [$block findNet $net_name]
  if {$db_net eq "NULL"} {
    error "eco_slew: no net $net_name in the database"
  }
  if {[lsearch -glob $loads PORT:*] >= 0} {
    error "eco_slew: output port over the limit on $net_name, which this stage does not repair"
  }
  set is_clock [expr {[$db_net getSigType] eq "CLOCK"}]
  set master [expr {$is_clock ? $clock_master : $signal_master}]
  set driver ""
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set port ""
  foreach bterm [$db_net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port $bterm
    }
  }
  if {$port ne ""} {
    lassign [into_core {*}[bterm_location $port]] x y
    set group {}
    foreach iterm [$db_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend group [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    set from "port [$port getName]"
  } elseif {$driver ne ""} {
    # Pin positions, not the cells' origins: a load can be a slice's pin
    lassign [iterm_location $driver] x0 y0
    set sum_x 0
    set sum_y 0
    set group {}
    foreach name [lsort -unique $loads] {
      set pin [get_pins $name]
      lappend group $pin
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL"} {
        error "eco_slew: no pin $name in the database"
      }
      lassign [iterm_location $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {($x0 + $sum_x / [llength $group]) / 2}]
    set y [expr {($y0 + $sum_y / [llength $group]) / 2}]
    set from "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  } else {
    error "eco_slew: net $net_name has no driver"
  }
  set name "slew_buffer_$count"
  while {[$block findInst $name] ne "NULL"} {
    incr count
    set name "slew_buffer_$count"
  }
  set before {}
  foreach pin $group {
    lappend before [format "%.1f" [get_property $pin slew_max]]
  }
  # The buffer takes the name given with a number added, so it is found as
  # the one new cell
  set known [dict create]
  foreach inst [$block getInsts] {
    dict set known [$inst getName] 1
  }
  insert_buffer -buffer_cell $master -load_pins $group \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $name -net_name ${name}_net
  set new {}
  foreach inst [$block getInsts] {
    if {![dict exists $known [$inst getName]]} {
      lappend new [$inst getName]
    }
  }
  if {[llength $new] != 1} {
    error "eco_slew: [llength $new] new cells after the buffer on $net_name, not one"
  }
  lappend inserted {*}$new
  dict set wanted [lindex $new 0] [list $x $y]
  lappend lines [format "  %-40s %-24s %3d loads, %s ps, from %s" $net_name $master [llength $group] \
    [join $before /] $from]
}
lappend lines [format "Nets with a pin over the slew limit: %d" [dict size $net_loads]]
set lines [linsert $lines 0 [lindex $lines end]]
set lines [lrange $lines 0 end-1]
puts [join $lines "\n"]

# ============================================================================
# Legalization and global route of the changed nets
# ============================================================================

# Only the new buffers move in legalization, within the rounds' reach
set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $inserted [$inst getName]] < 0} {
    $inst setPlacementStatus FIRM
    dict set placed [$inst getName] 1
  }
}
detailed_placement -max_displacement {60 90}
foreach name [dict keys $placed] {
  [$block findInst $name] setPlacementStatus PLACED
}
check_placement -verbose
# A buffer legalized far from its place, off its net's route, would not
# lower the slew, and stops the stage
foreach name $inserted {
  lassign [[$block findInst $name] getLocation] x y
  lassign [dict get $wanted $name] wx wy
  set moved [ord::dbu_to_microns [expr {abs($x - $wx) + abs($y - $wy)}]]
  puts [format "eco_slew: %s legalized at %.2f %.2f um, %.1f um from its place" $name \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $moved]
  if {$moved > 20.0} {
    error "eco_slew: $name legalized $moved um from its place"
  }
}

set nets [dict create]
foreach name $inserted {
  foreach iterm [[$block findInst $name] getITerms] {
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
puts "eco_slew: [llength $inserted] buffers added, [dict size $nets] nets routed again"

# The route session reads the repair's figures; slack here is the timer's
# on the swap's parasitics, with no wire on the new nets.
set setup_repaired [sta::worst_slack -max -scene slow]
set hold_repaired  [sta::worst_slack -min -scene fast]
write_db $build/${out}_repaired.odb
set channel [open $reports/${tag}_repair.tcl w]
foreach name {setup_before hold_before setup_repaired hold_repaired} {
  puts $channel [list set $name [set $name]]
}
puts $channel [list set feed_lines $lines]
puts $channel [list set changed_count [llength $inserted]]
puts $channel [list set nets_count [dict size $nets]]
close $channel
