# =============================================================================
#  place_before_global.tcl  --  cell buses of cw2 and cw3 kept unbuffered
# =============================================================================

# The tree stage rebuilds every bit of cw2 and cw3 as a chain of planned
# repeaters and removes whatever buffers placement put on it. Left open,
# placement cut these bits with about 8,300 buffers along the short way
# through the column, which pushed the logic of banks 0 and 1 into the
# channels. The bits are kept from placement and its repair until then.
set block [ord::get_db_block]
set held {}
foreach bus {2 3} {
  foreach iterm [[$block findInst u_slice$bus] getITerms] {
    if {[string match cw_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend held [[$iterm getNet] getName]
    }
  }
}
set_dont_touch [get_nets [lmap name $held {string map {[ \\[ ] \\]} $name}]]
puts "aqm_top: [llength $held] bits of cw2 and cw3 kept unbuffered until the tree stage"

