# =============================================================================
#  eco_hold.tcl  --  output hold against the whole design's clock
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_clocked_stage 7_eco

# The top's output budgets count from the mean clock arrival at the
# registers. Alone, the top takes that mean over its own registers; timed
# flat, the mean takes in every partition's registers, which the slices'
# trees reach later, and 24 of the top's outputs missed hold by up to
# 11.04 ps at FF in the flat run of the clean clone's layouts while the
# top's own run read +1.0 ps (flat timing record, section 6). This step
# repairs the top's outputs against the later of the two means.
set block [ord::get_db_block]
set reports $out/reports
file mkdir $reports

# Timing reads wires estimated from placement, so that each inserted cell
# is judged as the rest of the layout.
estimate_parasitics -placement

# -----------------------------------------------------------------------------
#  Mean clock arrival of the whole design at FF
# -----------------------------------------------------------------------------

# A register's arrival is the midpoint of its early and late rising arrival
# at the fast corner, as the constraints take it.
proc fast_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "eco_hold: no rising arrival of clk at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Each partition adds its registers at its clock pin's arrival plus their
# mean latency inside it, which its fast view's clock report gives.
proc block_registers {master} {
  foreach view $::env(FAST_BLOCK_LIBS) {
    if {[file tail $view] eq "$master.FF.lib"} {
      set report [file join [file dirname $view] $master.FF.clocks.rpt]
      set stream [open $report]
      set text [read $stream]
      close $stream
      if {[regexp -line {^clk\s+clk\s+registers\s+([0-9]+)\s+([-0-9.]+)} $text -> count mean]} {
        return [list $count $mean]
      }
      error "eco_hold: $report gives no register line"
    }
  }
  error "eco_hold: no fast view of $master"
}

# Register files, descriptor banks, partitions and clock gates are no
# registers of the tree.
set sum 0.0
set top_count 0
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fake* $master] || [string match aqm_* $master] || [string match ICG* $master]} {
    continue
  }
  set sum [expr {$sum + [fast_arrival $pin]}]
  incr top_count
}
set top_mean [expr {$sum / $top_count}]
set count $top_count
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match aqm_* $master]} {
    continue
  }
  lassign [block_registers $master] registers inside
  set pin_arrival [fast_arrival [get_pins [$inst getName]/clk]]
  set sum [expr {$sum + $registers * ($pin_arrival + $inside)}]
  incr count $registers
  puts [format "eco_hold: %-10s clock pin %6.1f ps, %5d registers %6.1f ps inside" \
    [$inst getName] $pin_arrival $registers $inside]
}
set design_mean [expr {$sum / $count}]
set shift [expr {max(0.0, $design_mean - $top_mean)}]
puts [format "eco_hold: mean arrival at FF %.1f ps over the top's %d registers, %.1f ps over all %d" \
  $top_mean $top_count $design_mean $count]

# -----------------------------------------------------------------------------
#  Outputs against that mean
# -----------------------------------------------------------------------------

# The outputs timed on clk take their minimum delay later by the shift and a
# margin of 28 ps. The shift comes short of the flat run's: on the layout of
# 2a7ad67 this step put the whole design's mean 7.7 ps after the top's,
# where the flat run at FF put it 21.2 ps after. There the top's registers
# read 8.5 ps earlier extracted than on placement estimates, and the
# admission partition's 19.1 ps later than its clock pin's arrival plus its
# fast view's mean. With a margin of 8 ps this step read cw0_addr[4] at
# +5.6 ps and the flat run at -5.0 ps, 23 outputs of cw0 and cw1 missing by
# up to that. The flat run on sign-off's parasitics still read cw0_addr[10]
# at -0.5 ps with 20 ps, and cw1_data[21] at -0.09 ps with 24 ps, about
# 2.5 ps worse than on the flow's SPEF. Only this session reads the shifted
# delays.
set hold_margin 28.0
set outputs [get_ports {pkt*_tready cw*_valid cw*_addr[*] cw*_beat[*] cw*_data[*]
  dq_req_ready dq_rsp_* dq_rel_ready dq_enq_* scan_out[0] scan_out[1] scan_out[2]
  scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core [at_mean_arrival clk]
set_output_delay {*}$core -min [expr {-($shift + $hold_margin)}] $outputs
puts [format "eco_hold: output hold shifted by %.1f ps and a margin of %.1f ps on %d outputs" \
  $shift $hold_margin [llength $outputs]]

proc output_report {path} {
  global outputs
  report_checks -path_delay min -scenes fast -to $outputs -group_path_count 40 \
    -endpoint_path_count 1 -format end > $path
  report_checks -path_delay max -scenes slow -to $outputs -group_path_count 40 \
    -endpoint_path_count 1 -format end >> $path
}
output_report $reports/7_eco_hold_before.rpt

# Slack of every output, by name
proc output_slacks {delay scene} {
  global outputs
  with_output_to_variable text [list report_checks -path_delay $delay -scenes $scene -to $outputs \
    -group_path_count [llength $outputs] -endpoint_path_count 1 -format end]
  set slacks [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \(output\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> name slack]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

# -----------------------------------------------------------------------------
#  Delay cells in front of the port buffers
# -----------------------------------------------------------------------------

# Each failing output gets one delay cell in front of its port buffer, the
# smallest whose delay at FF covers the miss: about 12, 19, 27 and 35 ps
# for the four hold buffers between a port buffer's input and a 20 ps
# slew. Repair itself, tried here first, spread 1,111 buffers over the
# inverters and repeaters of the cell buses and left every output 18 ps
# beyond its need. A second and third round add a cell where one is still
# short. An output whose setup at SS would keep less than 20 ps after the
# cell's slow delay, about twice its fast one, is left as it is and listed.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
set delay_cells {
  HB1xp67_ASAP7_75t_R 12.0
  HB2xp67_ASAP7_75t_R 19.0
  HB3xp67_ASAP7_75t_R 27.0
  HB4xp67_ASAP7_75t_R 35.0
}
set setup_keep 20.0

global_route -start_incremental
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getPlacementStatus]
}

set added {}
set touched [dict create]
set skipped {}
for {set round 1} {$round <= 3} {incr round} {
  set hold [output_slacks min fast]
  set setup [output_slacks max slow]
  set count 0
  dict for {name slack} $hold {
    if {$slack >= 0} {
      continue
    }
    set need [expr {-$slack}]
    set choice ""
    foreach {master delay} $delay_cells {
      set choice $master
      set chosen_delay $delay
      if {$delay >= $need} {
        break
      }
    }
    if {[dict exists $setup $name] && [dict get $setup $name] - 2.0 * $chosen_delay < $setup_keep} {
      lappend skipped [format "%s hold %.1f setup %.1f" $name $slack [dict get $setup $name]]
      continue
    }
    set port_net [get_nets -of_objects [get_ports $name]]
    set driver [lindex [get_pins -quiet -of_objects $port_net -filter "direction == output"] 0]
    if {$driver eq ""} {
      lappend skipped "$name has no driving cell"
      continue
    }
    set driver_cell [get_cells -of_objects $driver]
    set load [get_pins -of_objects $driver_cell -filter "direction == input"]
    set inst [$block findInst [get_full_name $driver_cell]]
    lassign [$inst getLocation] x y
    set units [$block getDbUnitsPerMicron]
    set net [[sta::sta_to_db_pin $load] getNet]
    insert_buffer -buffer_cell $choice -load_pins $load \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
      -buffer_name output_hold -net_name output_hold
    dict set touched [$net getName] 1
    dict set touched [[[sta::sta_to_db_pin $load] getNet] getName] 1
    incr count
  }
  puts "eco_hold: round $round, $count delay cells"
  if {!$count} {
    break
  }
  estimate_parasitics -placement
}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added [$inst getName]
  }
}
puts "eco_hold: [llength $added] delay cells, [dict size $touched] nets to route again"
foreach line [lsort -unique $skipped] {
  puts "eco_hold: left as it is: $line"
}
output_report $reports/7_eco_hold_after.rpt
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]

# Only the new buffers move in legalisation.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}

foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# -----------------------------------------------------------------------------
#  Detailed routes and fill
# -----------------------------------------------------------------------------

set drc_report $reports/7_eco_hold_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
proc route_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  return $count
}
for {set call 2} {$call <= 3 && [route_violations $drc_report] > 0} {incr call} {
  puts "eco_hold: [route_violations $drc_report] violations left, call $call"
  detailed_route -output_drc $drc_report -verbose 1
}

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

save_stage 7_eco_hold
