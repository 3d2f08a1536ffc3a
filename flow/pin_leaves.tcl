# =============================================================================
#  pin_leaves.tcl  --  own clock leaves for the registers behind input pins
# =============================================================================

proc pin_arrival {iterm scene} {
  set name [get_full_name [sta::db_to_sta_pin $iterm]]
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $name]]
  regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  expr {($early + $late) / 2}
}

proc group_arrival {pins scene} {
  set sum 0.0
  foreach iterm $pins {
    set sum [expr {$sum + [pin_arrival $iterm $scene]}]
  }
  expr {$sum / [llength $pins]}
}

# Registers that take an input next to its pin need about 30 ps of path
# against the mean clock for hold at the fast corner, which hold buffers pay
# for three times over at the slow corner. They are clocked a little ahead of
# the mean instead, from a leaf of their own under the parent of their old
# leaf or one level above, whichever comes nearest the aim at the fast corner
# while the slow corner stays within its limit.
proc clock_pin_registers {capture_ports fast_aim slow_limit} {
  global level
  set block [ord::get_db_block]
  set capture_groups [dict create]
  set seen [dict create]
  foreach port $capture_ports {
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 50 -endpoint_path_count 1] {
      set inst [sta::sta_to_db_inst [[get_property $path endpoint] instance]]
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL" || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      set leaf [[net_driver [$clock_pin getNet]] getInst]
      dict lappend capture_groups [[[$leaf findITerm A] getNet] getName] $clock_pin
    }
  }

  set register_mean [dict create]
  dict for {scene pins} [::clock_arrival::sinks clk] {
    dict set register_mean $scene [::clock_arrival::mean $pins]
  }
  puts "$level: register mean [dict get $register_mean slow] ps slow, [dict get $register_mean fast] ps fast"

  # A BUFx4 leaf left 171 clock pins at 75 ps of slew at TT, over the 60 ps
  # that sign-off allows.
  set leaf_masters {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
  set count 0
  # Each group is tried on the parent of its old leaf and one level above.
  dict for {parent_name pins} $capture_groups {
    set parent [$block findNet $parent_name]
    set feeds [list $parent]
    set above [net_driver $parent]
    if {$above ne "" && [string match BUF* [[[$above getInst] getMaster] getName]]} {
      lappend feeds [[[$above getInst] findITerm A] getNet]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $leaf_masters 0]] clkbuf_pin_registers_$count]
    set net [odb::dbNet_create $block clknet_pin_registers_$count]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
      lassign [pin_centre $iterm] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
    $buffer setPlacementStatus PLACED

    set best ""
    foreach feed $feeds {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $feed
      foreach master $leaf_masters {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set fast_ahead [expr {[dict get $register_mean fast] - [group_arrival $pins fast]}]
        set slow_ahead [expr {[dict get $register_mean slow] - [group_arrival $pins slow]}]
        puts [format "$level: %s on %s, %.1f ps ahead fast, %.1f ps slow" $master [$feed getName] $fast_ahead $slow_ahead]
        if {$slow_ahead <= $slow_limit && ($best eq "" || abs($fast_ahead - $fast_aim) < $best_error)} {
          set best [list $feed $master]
          set best_error [expr {abs($fast_ahead - $fast_aim)}]
        }
      }
    }
    if {$best eq ""} {
      set best [list $parent [lindex $leaf_masters 0]]
    }
    lassign $best feed master
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    $buffer swapMaster [[ord::get_db] findMaster $master]
    puts "$level: [llength $pins] pin registers under [$buffer getName] ($master) from [$feed getName]"
    incr count
  }
}
