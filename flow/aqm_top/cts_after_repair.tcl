# =============================================================================
#  cts_after_repair.tcl  --  buffers behind delay cells at heavy slice pins
# =============================================================================

# Hold repair gives most packet inputs a delay cell right at the slice's pin.
# A few of the slice's inputs carry 8 to 16 fF inside the slice (valid, last,
# the user bits and some data bits), and an HB3 or HB4 driving that took up
# to 233 ps at SS, 139 ps more than these paths have. Such a pin gets a
# BUFx4f between the delay cell and the pin.
set heavy_pin_cap 5.0

set block [ord::get_db_block]
set units_per_um [$block getDbUnitsPerMicron]
set buffered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "aqm_slice"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [[$other getInst] getMaster]
      }
    }
    if {$driver eq "" || ![string match HB* [$driver getName]]} {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    set capacitance [get_property [lindex [get_lib_pins "aqm_slice/[string map {[ \\[ ] \\]} $pin_name]"] 0] capacitance]
    if {$capacitance <= $heavy_pin_cap} {
      continue
    }
    set box [$iterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units_per_um}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $units_per_um}]]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins "[$inst getName]/[string map {[ \\[ ] \\]} $pin_name]"] \
      -location $location -buffer_name heavy_pin_buffer_$buffered -net_name heavy_pin_net_$buffered
    incr buffered
  }
}
puts "aqm_top: $buffered heavy slice pins buffered behind their delay cells"
