# ============================================================================
# clock_feed.tcl  --  balance of the blocks' clk_pix pins on the routed top
# ============================================================================

# The tree stage pads each block's clk_pix pin until the top registers' mean
# arrival at SS lies one block insertion after it (specification, section
# 9.2), on its estimate of the clock wires. The routed top's register tree
# came out 67 ps slower than that estimate and the trunk and pads as
# estimated (run R12), so the pins led the registers by more than a block
# insertion, and the inputs that cross a slice row to a slice missed setup.
# The ECO stage pads the pins again on the extracted parasitics.

# Block insertion at SS: the largest clk_pix register mean of the views
proc block_clock_lead {} {
  set lead 0.0
  foreach view $::env(BLOCK_VIEWS) {
    set channel [open ${view}_slow.clocks]
    foreach {clock arrival} [read $channel] {
      if {$clock eq "clk_pix"} {
        set lead [expr {max($lead, $arrival)}]
      }
    }
    close $channel
  }
  return $lead
}

# clk_pix arrival at SS at a pin, midway between early and late, as the port
# budgets take the registers' mean
proc block_clock_arrival {name} {
  sta::worst_slack -max
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk_pix slow]]
}

# Delay cells ahead of each block's clock driver until its pin lies within
# the tolerance of the registers' mean less the block insertion. A pin that
# arrives late is reported and left. Returns one line a block.
proc pad_block_clocks {tolerance} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set lead   [block_clock_lead]
  set target [expr {[mean_clock_arrival clk_pix slow] - $lead}]
  set masters {}
  foreach view $::env(BLOCK_VIEWS) {
    lappend masters [file tail $view]
  }
  set lines {}
  set pads 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set pin    [$inst getName]/clk_pix
    set driver [$block findInst "block_clock_driver_[$inst getName]"]
    if {$driver eq "NULL"} {
      error "clock_feed: [$inst getName] has no clock driver"
    }
    set before [block_clock_arrival $pin]
    set added  0
    lassign [$driver getLocation] x y
    while {$target - [block_clock_arrival $pin] > $tolerance} {
      set name "block_clock_eco_pad_$pads"
      set pad  [odb::dbInst_create $block $master $name]
      set net  [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      set input [[$driver findITerm A] getNet]
      [$driver findITerm A] disconnect
      [$pad findITerm A] connect $input
      [$pad findITerm Y] connect $net
      [$driver findITerm A] connect $net
      incr pads
      incr added
    }
    lappend lines [format "  %-20s %8.1f %8.1f %4d" $pin $before [block_clock_arrival $pin] $added]
  }
  return [list [format "Block clock pins against %.1f ps (registers' mean %.1f ps less %.1f ps): before, after, pads" \
    $target [expr {$target + $lead}] $lead] {*}$lines]
}
