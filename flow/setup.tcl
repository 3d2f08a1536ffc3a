# =============================================================================
#  setup.tcl  --  libraries and helpers shared by every stage
# =============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
#  Technology, cells and macros
# -----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_2048x39} {
  read_lef $platform/lef/$macro.lef
}
foreach block [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}] {
  read_lef $block
}

# -----------------------------------------------------------------------------
#  Slow corner
# -----------------------------------------------------------------------------

foreach liberty [concat $::env(LIBERTY) [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]] {
  read_liberty $liberty
}

# -----------------------------------------------------------------------------
#  Stage helpers
# -----------------------------------------------------------------------------

source $out/plan.tcl

# The layout stages read the functional constraints with scan_en left free,
# so that repair builds its tree and times the shift paths too. The timing
# report reads them as written. The router's own settings come from the hook
# that the tool layer names.
proc read_constraints {{mode layout}} {
  global platform
  read_sdc $::env(SDC)
  if {$mode eq "layout"} {
    unset_case_analysis [get_ports scan_en]
  }
  source $platform/setRC.tcl
  set_dont_use $::env(DONT_USE)
  if {[info exists ::env(CONSTRAINTS_HOOK)] && $::env(CONSTRAINTS_HOOK) ne ""} {
    uplevel #0 [list source $::env(CONSTRAINTS_HOOK)]
  }
}

# Hold repair alone may take the delay cells. Freed for every repair, they
# served as slew buffers too, one of them 342 ps on a register file's input.
proc repair_hold {args} {
  unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  repair_timing -hold {*}$args
  set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
}

proc load_stage {name {mode layout}} {
  global out plan_routing_layers
  read_db $out/$name.odb
  # Repair keeps every port's buffer, at its pin. Taken out by setup repair
  # and put back after it as a BUFx2, an input's buffer cost about 40 ps.
  set_opt_config -keep_port_buffers 1
  read_constraints $mode
  set_routing_layers -signal $plan_routing_layers -clock $plan_routing_layers
}

# A level may add steps of its own to a stage, in flow/LEVEL/STEP.tcl.
proc level_step {step} {
  global flow_dir level
  set script [file join $flow_dir $level $step.tcl]
  if {[file exists $script]} {
    puts "$level: $step"
    uplevel #0 [list source $script]
  }
}

# Every switching port must meet a buffer. Placement leaves ports whose budget
# the constraints give without one, so ahead of the tree each port net that
# reaches any cell but a buffer gets one. Setup repair later takes some of
# them out again, and then only a port net that reaches no buffer at all gets
# a new one, so that the rebuilt fanout of the others stays. The clock and
# the scan enable are left to the tree and the fanout repair.
proc swap_port_hold_cell {port_net} {
  set delay [lindex [$port_net getITerms] 0]
  set cell [$delay getInst]
  if {![string match HB* [[$cell getMaster] getName]]} {
    return 0
  }
  set middle [[$cell findITerm Y] getNet]
  set loads [$middle getITerms]
  if {[llength $loads] != 2} {
    return 0
  }
  foreach iterm $loads {
    if {[$iterm getInst] ne $cell} {
      set buffer [$iterm getInst]
    }
  }
  if {![string match BUF* [[$buffer getMaster] getName]] || [[$buffer findITerm A] getNet] ne $middle} {
    return 0
  }
  set far [[$buffer findITerm Y] getNet]
  foreach iterm [list [$cell findITerm A] [$cell findITerm Y] [$buffer findITerm A] [$buffer findITerm Y]] {
    $iterm disconnect
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $middle
  [$cell findITerm A] connect $middle
  [$cell findITerm Y] connect $far
  set buffer_place [$buffer getLocation]
  $buffer setLocation {*}[$cell getLocation]
  $cell setLocation {*}$buffer_place
  return 1
}

proc buffer_bare_ports {stage {rule any}} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk scan_en}} {
      continue
    }
    set logic 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
      } else {
        incr logic
      }
    }
    # Hold repair can put its delay cell between an input and the input's
    # buffer. The two cells change places, so that the buffer meets the pin
    # again without a second buffer in the path.
    if {$rule ne "any" && $buffers == 0 && $logic == 1 && [$bterm getIoType] eq "INPUT"
        && [swap_port_hold_cell $net]} {
      continue
    }
    set bare [expr {$rule eq "any" ? $logic > 0 : $buffers == 0}]
    set port_net [get_nets -of_objects [get_ports [$bterm getName]]]
    if {$rule ne "any" && $buffers > 0 && $logic > 0 && [$bterm getIoType] eq "INPUT"} {
      # Setup repair can hang logic on an input's net beside its own
      # buffer, as it did with req_valid[2] and req_valid[3] of the
      # admission partition. Only those loads get the new buffer.
      set loads {}
      foreach pin [get_pins -of_objects $port_net] {
        if {[get_property $pin direction] eq "input"
            && ![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
          lappend loads $pin
        }
      }
      set box [$bterm getBBox]
      set units [[ord::get_db_block] getDbUnitsPerMicron]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
      insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $loads -location $location \
        -buffer_name ${stage}_port_buffer_$count -net_name ${stage}_port_net_$count
      incr count
      continue
    }
    if {!$bare || [llength [$net getITerms]] == 0} {
      continue
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $port_net \
      -buffer_name ${stage}_port_buffer_$count -net_name ${stage}_port_net_$count
    incr count
  }
  puts "$stage: $count ports buffered"
}

proc save_stage {name} {
  global out
  write_db $out/$name.odb
  write_def $out/$name.def
}
