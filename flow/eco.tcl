# ============================================================================
# eco.tcl  --  timing repair on the routed database
# ============================================================================

source flow/open.tcl

# Rounds, each on the parasitics extracted from the one before. The
# first round's repeaters and hold buffers are sized on estimates for their
# new nets, and 95 pins of them read over the slew limit once extracted
# (run R13), so the second round repairs on their extracted wires.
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

# Hold is repaired on the extracted parasitics with a margin, since the
# sign-off command reads each corner alone and within a few ps of this, and
# flat timing across both levels' netlists read hold on the top's own ring
# and AXI inputs up to 10.2 ps at SS and 4.8 ps at FF below zero, where the
# sign-off command on the slice views read +4.5 and +4.9 ps (run R19). Setup keeps a small margin for the legalizer's moves of the
# resized cells.
set eco_hold_margin 10.0
set eco_setup_margin 5.0
global_route -start_incremental

# Clock nets over the slew limit get a buffer and the port registers of
# clk_pix move to the clock net nearest the registers' mean. The blocks'
# clock pins are then padded to the registers' extracted arrival, as the
# tree stage padded them to its estimate, since pads only add delay and
# the two steps before move the mean.
# The slice's tree passes its clock checks as built, so only the top's
# clocks are edited here.
source flow/clock_feed.tcl
set feed_lines {}
set clock_nets {}
if {$level eq "dmu_top"} {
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
}

# Slew first: on the routed top of R11, 53 pins read over the 200 ps limit at
# SS, mostly FIFO entries whose output runs to a distant scan input, where
# the route stage's estimate had read them within it. The margin is the
# route stage's 25 ps. With parasitics from the SPEF the resizer has no
# estimate for the nets it creates (EST-0027) and takes their wires as
# free, and estimates made alongside the SPEF stop it (EST-0104). Its
# BUFx2 repeaters then drove 33.7 fF at 170 ps in R19, so new repeaters
# are BUFx6f or stronger.

# At the top, the nets of paths within 100 ps of failing take a repeater
# only when they are over the limit itself. A repeater that falls over a
# slice is legalized into the spine or a channel, off the net's route. In
# R38 one went onto the crossing of pix_in_sof[2] for the margin alone,
# lengthened its route by 66 um and took it from +97.4 ps to +22.6 ps.
set critical_nets {}
if {$level eq "dmu_top"} {
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 100.0] {
    foreach pin [[$path_end path] pins] {
      foreach net [get_nets -quiet -of_objects $pin] {
        if {$net ne "NULL"} {
          dict set critical_nets [get_full_name $net] $net
        }
      }
    }
  }
  set critical_nets [dict values $critical_nets]
  puts "eco: [llength $critical_nets] nets on paths within 100 ps kept from the slew margin"
}

set weak_buffers [get_lib_cells {*/BUFx2_* */BUFx3_* */BUFx4_* */BUFx4f_* */BUFx5_*}]
set_dont_use $weak_buffers
if {[llength $critical_nets] > 0} {
  set_dont_touch $critical_nets
}
repair_design -slew_margin 25
if {[llength $critical_nets] > 0} {
  unset_dont_touch $critical_nets
}
repair_design
unset_dont_use $weak_buffers

# Setup is repaired by sizing alone. A repeater or a clone splits an
# extracted net into new nets without wire, and the slack that the repair
# then reads is not the one that extraction gives: in R20 the second round
# read +5.9 ps on the crossing of pix_in_valid[5] into stripe 5, and its
# three new repeaters made the crossing 25 ps slower once routed (-26.1 ps
# in sign-off). A resized cell keeps its nets and their extracted wires.
repair_timing -setup -setup_margin $eco_setup_margin \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
if {[info exists ::env(BLOCK_VIEWS)]} {
  lappend feed_lines {*}[skew_block_clocks 10.0]
  read_constraints
}

# The ring's inputs are repaired against a tighter hold budget. Their
# budgets count from the mean clk_ring arrival, which the top's sign-off
# takes over the top's own registers. Flat timing across both levels'
# netlists takes it over the slices' clk_ring registers too, which sit
# earlier, and read the ring head's inputs 7.9 ps at SS and 3.4 ps at FF
# below zero where sign-off read them met (run R26). Their minimum input
# delay is taken 25 ps lower for the hold repair alone, and the constraints
# are read again after it.
set ring_hold_extra 25.0
if {$level eq "dmu_top"} {
  set_input_delay {*}[at_mean_arrival clk_ring] -min [expr {-$ring_hold_extra}] \
    [get_ports {ring_in_valid ring_in_sop ring_in_data* ring_out_ready}]
}
set_dont_use $kit_dont_use
unset_dont_use $kit_hold_buffers
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $kit_dont_use
if {$level eq "dmu_top"} {
  read_constraints
}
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
# Handover to the route session
# ============================================================================

# The detailed route runs in a session of its own, which can be started
# again from this database (flow/eco_route.tcl)
write_db $build/${out}_repaired.odb
set channel [open $reports/${tag}_repair.tcl w]
foreach name {setup_before hold_before setup_repaired hold_repaired feed_lines} {
  puts $channel [list set $name [set $name]]
}
puts $channel [list set changed_count [llength $changed]]
puts $channel [list set nets_count [llength $nets]]
close $channel
