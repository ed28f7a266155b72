# ============================================================================
# flat_timing.tcl  --  flat timing of the top and its six slices
# ============================================================================

# The kit's libraries give timing groups on some output pins, and its fast
# RVT library has arcs that the slow one lacks. Those notices say nothing
# about the design and are held back.
suppress_msg 1212 1111 1140

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat_timing: $name is not set"
  }
  return $::env($name)
}

proc need {path} {
  if {![file isfile $path]} {
    error "flat_timing: $path is missing"
  }
}

set corner        [setting CORNER]
set mode          [setting MODE]
set top_netlist   [setting TOP_NETLIST]
set top_spef      [setting TOP_SPEF]
set slice_netlist [setting SLICE_NETLIST]
set slice_spef    [setting SLICE_SPEF]
set reports       [setting REPORTS]
set libs_tcl      [setting FLAT_LIBS]
set sdc           constraints/dmu_top_$mode.sdc
set copies        {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5}

set inputs [list $libs_tcl $top_netlist $slice_netlist $slice_spef $sdc]
if {$top_spef ne "none"} {
  lappend inputs $top_spef
}
foreach path $inputs {
  need $path
}

# ============================================================================
# Libraries
# ============================================================================

# The kit's libraries by corner, with its flip-flop libraries replaced by
# copies whose clock gates pass the clock in shift (flow/clock_gates.py)
source $libs_tcl

switch $corner {
  SS      { set libraries $gate_libs_slow }
  FF      { set libraries $gate_libs_fast }
  default { error "flat_timing: CORNER is SS or FF, not $corner" }
}
foreach library $libraries {
  need $library
  read_liberty $library
}

# ============================================================================
# Netlists
# ============================================================================

read_verilog $top_netlist
read_verilog $slice_netlist

# Every instance must resolve to a cell or a module, so a missing slice
# netlist stops the link instead of leaving black boxes
link_design -no_black_boxes dmu_top

foreach copy $copies {
  set cell [get_cells -quiet $copy]
  if {$cell eq "" || [get_property $cell ref_name] ne "dmu_slice"} {
    error "flat_timing: $copy is not a linked dmu_slice"
  }
}
set slice_cells [get_cells -filter "ref_name == dmu_slice" *]
if {[llength $slice_cells] != [llength $copies]} {
  error "flat_timing: the top holds [llength $slice_cells] dmu_slice copies, not [llength $copies]"
}

# ============================================================================
# Parasitics
# ============================================================================

if {$top_spef eq "none"} {
  set top_parasitics "left out"
} else {
  read_spef $top_spef
  set top_parasitics $top_spef
}
foreach copy $copies {
  read_spef -path $copy $slice_spef
}

# A driver counts as unannotated when its net has a load on the same level
# and no parasitics. Floating outputs (unused SRAM bits, dummy clock loads)
# have no load and are left out, and nets that cross a slice's edge are
# listed as partly annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set groups [concat dmu_top $copies]
foreach group $groups {
  set unannotated($group) 0
  set partial($group)     0
}
set section unannotated
foreach line [split $annotation "\n"] {
  if {[string match "Found * partially *" $line]} {
    set section partial
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set group dmu_top
  regexp {^(u_slice\d)/} $name -> group
  if {$section eq "partial"} {
    incr partial($group)
    continue
  }
  if {$group eq "dmu_top" && $top_spef eq "none"} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set nets [get_nets -quiet $name]
  } else {
    set nets [get_nets -quiet -of_objects $pin]
  }
  foreach net $nets {
    if {$net eq "NULL"} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] > 0} {
      incr unannotated($group)
      break
    }
  }
}

set annotation_faults {}
foreach group $groups {
  if {$group eq "dmu_top" && $top_spef eq "none"} {
    continue
  }
  if {$unannotated($group) > 0} {
    lappend annotation_faults "$group has $unannotated($group) unannotated drivers"
  }
}

# ============================================================================
# Constraints
# ============================================================================

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $sdc

# The SRAMs sit inside the slices, whose constraints derate their typical-only
# views by 10% at every corner. The top's constraints name no SRAM, so the
# slices' derate is repeated here.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late  1.10 $sram_cells

# ============================================================================
# clk_pix arrival by level
# ============================================================================

# Mean of early and late arrival at each register's clock pin, as the port
# budgets measure it. SRAMs and clock gates are left out.
set skipped {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram* || ref_name =~ ICG*" *] {
  dict set skipped [get_full_name $cell] 1
}
foreach group $groups {
  set arrival_sum($group)   0.0
  set arrival_count($group) 0
  set unclocked($group)     0
}
foreach pin [all_registers -clock_pins -clock clk_pix] {
  set name [get_full_name $pin]
  if {[dict exists $skipped [file dirname $name]]} {
    continue
  }
  set group dmu_top
  regexp {^(u_slice\d)/} $name -> group
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {abs($early) > 1e6 || abs($late) > 1e6} {
    incr unclocked($group)
    continue
  }
  set arrival_sum($group)   [expr {$arrival_sum($group) + ($early + $late) / 2.0}]
  incr arrival_count($group)
}
foreach group $groups {
  if {$arrival_count($group) == 0} {
    error "flat_timing: no register of $group is clocked by clk_pix"
  }
  set register_mean($group) [expr {$arrival_sum($group) / $arrival_count($group)}]
}

# Arrival at each slice's clock pin, read at the first cells inside it
foreach copy $copies {
  set inside [get_pins -of_objects [get_nets $copy/clk_pix] -filter "direction == input"]
  set pin    [lindex $inside 0]
  set clock_pin($copy) [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# The SDC's reference is the mean over every register, the slices' too. The
# top's own sign-off counts its own registers only, so the DR-12 paths are
# also given against that mean. Should a register still go unclocked, the
# top's mean is not taken.
set reference_mean [mean_clock_arrival clk_pix]
set offset         [expr {$reference_mean - $register_mean(dmu_top)}]
set own_mean       [expr {$unclocked(dmu_top) == 0}]

# ============================================================================
# Slack
# ============================================================================

if {$corner eq "SS"} {
  set sides {max min}
} else {
  set sides {min}
}
set check_name(max) setup
set check_name(min) hold

foreach side $sides {
  set wns($side)       [sta::worst_slack -$side]
  set tns($side)       [sta::total_negative_slack -$side]
  set violators($side) [sta::endpoint_violation_count $side]
}

# ============================================================================
# DR-12 paths
# ============================================================================

proc bus_bits {bus low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$bus\[$bit\]"
  }
  return $bits
}

set stripe_out   [get_ports [concat {pix_out_valid[0]} [bus_bits pix_out_data 0 23]]]
set stripe_in    [get_ports [concat {pix_in_valid[2] pix_in_sof[2] pix_in_eol[2]} [bus_bits pix_in_data 72 107]]]
set stripe_ready [get_ports {pix_in_ready[2]}]

# Name, the sign of an input (1) or an output (-1), and the path's bounds
set dr12_paths [list \
  [list "stripe 0 out"   -1 -from [get_cells u_slice0/*] -to $stripe_out] \
  [list "stripe 2 in"     1 -from $stripe_in -to [get_cells u_slice2/*]] \
  [list "stripe 2 ready" -1 -from [get_cells u_slice2/*] -to $stripe_ready] \
]

# Launch and capture latency are read at the last register clock pin of each
# half of the expanded path, the reference register for a port's budget.
set dr12_rows    {}
set dr12_reports {}
set dr12_faults  {}
set dr12_summary {}
foreach path $dr12_paths {
  set bounds [lassign $path name sign]
  foreach side $sides {
    sta::redirect_string_begin
    report_checks -path_delay $side {*}$bounds -format full_clock_expanded -digits 1
    set text [sta::redirect_string_end]
    append dr12_reports "$name, $check_name($side)\n$text\n"

    if {![regexp {Startpoint: (\S+)} $text -> startpoint]
        || ![regexp {Endpoint: (\S+)} $text -> endpoint]
        || ![regexp {(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
      error "flat_timing: no $check_name($side) path for $name"
    }
    set edge_times  {}
    set clock_times {}
    foreach line [split $text "\n"] {
      if {![regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(.*)$} $line -> delay time description]} {
        continue
      }
      if {[regexp {^clock \S+ \((rise|fall) edge\)} $description]} {
        lappend edge_times  $time
        lappend clock_times $time
      } elseif {[regexp {/CLK \(} $description]} {
        lset clock_times end $time
      }
    }
    if {[llength $edge_times] != 2} {
      error "flat_timing: cannot read the launch and capture clocks of $name"
    }
    set latency [lmap edge_time $edge_times clock_time $clock_times {expr {$clock_time - $edge_time}}]

    # Taking the budget from the top's own mean moves the reference by the
    # offset, which an input's setup slack gains and an output's loses, and
    # hold the other way
    set turn       [expr {$side eq "max" ? $sign : -$sign}]
    set own_slack  [expr {$own_mean ? $slack + $turn * $offset : $slack}]
    set own_column [expr {$own_mean ? [format %.1f $own_slack] : "-"}]
    lappend dr12_rows [format "%-16s %-6s %9.1f %9.1f %9.1f %12s   %s -> %s" \
      $name $check_name($side) $slack {*}$latency $own_column $startpoint $endpoint]
    if {$slack < 0.0 || $own_slack < 0.0} {
      lappend dr12_faults "$name $check_name($side)"
    }
    lappend dr12_summary [format "%s %s %.1f ps" $name $check_name($side) [expr {min($slack, $own_slack)}]]
  }
}

# ============================================================================
# Report
# ============================================================================

file mkdir $reports
set report $reports/flat_${corner}_$mode.txt

set lines [list \
  "Flat timing of dmu_top with its six dmu_slice copies" \
  "" \
  [format "%-16s %s" "Corner"        "$corner ([file tail [lindex $libraries 0]] and the kit's other libraries)"] \
  [format "%-16s %s" "Mode"          "$mode ($sdc)"] \
  [format "%-16s %s" "Top netlist"   $top_netlist] \
  [format "%-16s %s" "Top SPEF"      $top_parasitics] \
  [format "%-16s %s" "Slice netlist" $slice_netlist] \
  [format "%-16s %s" "Slice SPEF"    "$slice_spef, read for u_slice0 to u_slice5"] \
  "" \
  "Drivers with a load and no parasitics, and drivers partly annotated" \
  "" \
  [format "%-10s %12s %12s" Level Unannotated Partly] \
]
foreach group $groups {
  if {$group eq "dmu_top" && $top_spef eq "none"} {
    lappend lines [format "%-10s %12s %12s" $group "left out" $partial($group)]
  } else {
    lappend lines [format "%-10s %12d %12d" $group $unannotated($group) $partial($group)]
  }
}

lappend lines "" "clk_pix arrival in ps, mean of early and late" ""
lappend lines [format "%-10s %10s %10s %10s %10s %10s" Level Registers Unclocked "Clock pin" Mean Insertion]
foreach group $groups {
  if {$group eq "dmu_top"} {
    lappend lines [format "%-10s %10d %10d %10s %10.1f %10s" $group $arrival_count($group) $unclocked($group) \
      "" $register_mean($group) ""]
  } else {
    lappend lines [format "%-10s %10d %10d %10.1f %10.1f %10.1f" $group $arrival_count($group) $unclocked($group) \
      $clock_pin($group) $register_mean($group) [expr {$register_mean($group) - $clock_pin($group)}]]
  }
}
lappend lines "" \
  [format "%-44s %8.1f ps" "Port budget reference, every register" $reference_mean] \
  [format "%-44s %8.1f ps" "Mean of the top's own registers" $register_mean(dmu_top)] \
  [format "%-44s %8.1f ps" "Reference less the top's own mean" $offset]
if {!$own_mean} {
  lappend lines "The top's mean leaves out $unclocked(dmu_top) registers without an arrival and is not used."
}

lappend lines "" "Slack in ps" ""
lappend lines [format "%-8s %10s %12s %10s" Check WNS TNS Violators]
foreach side $sides {
  lappend lines [format "%-8s %10.1f %12.1f %10d" $check_name($side) $wns($side) $tns($side) $violators($side)]
}

lappend lines "" "DR-12 paths in ps, worst of each, with the slack against the top's own registers' mean" ""
lappend lines [format "%-16s %-6s %9s %9s %9s %12s   %s" Path Check Slack Launch Capture "Top's mean" "Startpoint -> Endpoint"]
lappend lines {*}$dr12_rows

set channel [open $report w]
puts $channel [join $lines "\n"]
puts $channel ""
puts $channel $dr12_reports
close $channel

foreach side $sides {
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 >> $report
}

# ============================================================================
# Verdict
# ============================================================================

set faults $annotation_faults
foreach group $groups {
  if {$unclocked($group) > 0} {
    lappend faults "$group has $unclocked($group) registers without a clk_pix arrival, whose paths go untimed"
  }
}
foreach side $sides {
  if {$wns($side) < 0.0} {
    lappend faults "$check_name($side) WNS [format %.1f $wns($side)] ps"
  }
}
foreach path $dr12_faults {
  lappend faults "DR-12 $path"
}

set figures {}
foreach side $sides {
  lappend figures [format "%s %.1f ps, %d violators" $check_name($side) $wns($side) $violators($side)]
}
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
set summary "flat_timing $corner $mode: [join $figures {, }]; [join $dr12_summary {, }]; top SPEF $top_parasitics: $verdict"

set channel [open $report a]
puts $channel ""
foreach fault $faults {
  puts $channel "Fault: $fault"
}
puts $channel $summary
close $channel

foreach fault $faults {
  puts "flat_timing: $fault"
}
puts $summary
if {[llength $faults]} {
  exit 1
}
