# ============================================================================
# handoff_sdc.tcl  --  a level's constraints of one mode, with the reference
#                      register of each port budget named, for hand-off
# ============================================================================

# The level's constraints take their port budgets from the registers' mean
# clock arrival through the sign-off command's helper (at_mean_arrival),
# which an integrator's tools do not hold. This session reads the finished
# level at the one corner that CORNER names, with its parasitics, and the
# constraints of HANDOFF_MODE, and writes them as read: each port budget
# then names the clock pin of its reference register, the one nearest that
# corner's mean arrival, and nothing is sourced.
#
# With HANDOFF_READ set, it reads that written file instead. Both sessions
# write the slack they read to HANDOFF_FIGURES, and with HANDOFF_COMPARE
# naming the first session's figures, the second fails unless they agree.

foreach name {LEVEL BUILD CORNER GATE_LIBS HANDOFF_MODE HANDOFF_FIGURES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff_sdc: $name is not set"
  }
}
set level  $::env(LEVEL)
set build  $::env(BUILD)
set corner $::env(CORNER)
if {$corner ni {slow typical fast}} {
  error "handoff_sdc: CORNER is slow, typical or fast, not $corner"
}

# The kit's libraries of the corner, with its flip-flop libraries replaced
# by copies whose clock gates pass the clock in shift (flow/clock_gates.py):
# with the kit's own, OpenSTA passes no edge through a gate whose test
# enable is held at 1, so shift would take its means from the free
# registers alone. Then the hardened blocks' views of the corner.
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
source $::env(GATE_LIBS)
foreach library [set gate_libs_$corner] {
  read_liberty $library
}
if {[info exists ::env(BLOCK_VIEWS)]} {
  foreach view $::env(BLOCK_VIEWS) {
    read_liberty ${view}_$corner.lib
  }
}

set mode    $::env(HANDOFF_MODE)
set figures $::env(HANDOFF_FIGURES)
set constraints constraints/${level}_$mode.sdc
if {[info exists ::env(HANDOFF_READ)] && $::env(HANDOFF_READ) ne ""} {
  set constraints $::env(HANDOFF_READ)
}
foreach path [list $build/7_final.odb $build/final.spef $constraints] {
  if {![file isfile $path]} {
    error "handoff_sdc: $path is missing"
  }
}

read_db $build/7_final.odb
read_spef $build/final.spef

# The tree is built, so port budgets count from its mean arrival
set ::clock_tree_built 1
read_sdc $constraints

if {![info exists ::env(HANDOFF_READ)] || $::env(HANDOFF_READ) eq ""} {
  if {![info exists ::env(HANDOFF_WRITE)] || $::env(HANDOFF_WRITE) eq ""} {
    error "handoff_sdc: HANDOFF_WRITE or HANDOFF_READ is needed"
  }
  write_sdc -no_timestamp -digits 4 $::env(HANDOFF_WRITE)
}

# Slack by side: the worst of each clock, and the worst path at every
# endpoint of an input port and at every output port, which each port
# budget's reference moves
proc path_lines {side label args} {
  set lines {}
  foreach path [find_timing_paths -path_delay $side {*}$args -group_path_count 1000000 -endpoint_path_count 1] {
    lappend lines [format "%s %s %s %s %.4f" $side $label [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return [lsort $lines]
}
set lines {}
foreach side {max min} {
  lappend lines [format "%s wns %.4f tns %.4f violators %d" $side \
    [sta::worst_slack -$side] [sta::total_negative_slack -$side] [sta::endpoint_violation_count $side]]
  foreach clock [lsort [lmap object [all_clocks] {get_full_name $object}]] {
    foreach path [find_timing_paths -path_delay $side -to [get_clocks $clock] -group_path_count 1] {
      lappend lines [format "%s %s %s %.4f" $side $clock \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
  }
  lappend lines {*}[path_lines $side from_input -from [all_inputs]]
  lappend lines {*}[path_lines $side to_output -to [all_outputs]]
}
set channel [open $figures w]
puts $channel [join $lines "\n"]
close $channel
puts "handoff_sdc: $level $mode $corner, [lindex $lines 0]"

# Reading the written file must give the slack that the level's own
# constraints gave, within the 0.01 ps that its four digits can round away
if {[info exists ::env(HANDOFF_COMPARE)] && $::env(HANDOFF_COMPARE) ne ""} {
  set channel [open $::env(HANDOFF_COMPARE)]
  set expected [split [string trim [read $channel]] "\n"]
  close $channel
  set faults {}
  if {[llength $expected] != [llength $lines]} {
    lappend faults "[llength $lines] lines of figures, where the level's constraints gave [llength $expected]"
  } else {
    foreach want $expected got $lines {
      set same [expr {[llength $want] == [llength $got]}]
      foreach a $want b $got {
        if {!$same} break
        if {[string is double -strict $a] && [string is double -strict $b]} {
          set same [expr {abs($a - $b) <= 0.01}]
        } else {
          set same [expr {$a eq $b}]
        }
      }
      if {!$same} {
        lappend faults "read '$got' where the level's constraints gave '$want'"
      }
    }
  }
  foreach fault $faults {
    puts "handoff_sdc: $fault"
  }
  if {[llength $faults]} {
    puts "handoff_sdc: $level $mode $corner: the written constraints do not time the level as its own do"
    exit 1
  }
  puts "handoff_sdc: $level $mode $corner: the written constraints time the level as its own do"
}
