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


# Loose logic, which synthesis names after no unit, joins the group that
# holds most of its neighbours, and the central logic's group where it ties
# with others. A cell split evenly between other groups stays loose, and so
# does a cell at a partition's pin, which placement then puts beside the
# pin: the select of the four banks' next pointers, held in the central box
# or one bank's box, sent the dequeue loop 100 um out of its way. The floorplan stage takes in a loose cell only where
# all its neighbours lie in one group. The rest, such as the selects over
# the four banks' words and the register block's handshake, were kept out
# of every fence: with most rows of the south arm fenced they gathered in
# the column beside it, and the register block's stretched to the west
# edge.
set joined 0
foreach pass {1 2} {
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set votes [dict create]
    set partition_pin 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set group [[$other getInst] getGroup]
        if {[[[$other getInst] getMaster] isBlock] && ![string match fake* [[[$other getInst] getMaster] getName]]} {
          set partition_pin 1
        } elseif {[$other getInst] ne $inst && $group ne "NULL"} {
          dict incr votes [$group getName]
        }
      }
    }
    if {$partition_pin} {
      continue
    }
    set best ""
    set most 0
    set tied 0
    dict for {name count} $votes {
      if {$count > $most} {
        lassign [list $name $count 0] best most tied
      } elseif {$count == $most} {
        set tied 1
        if {$name eq "central"} {
          set best central
        }
      }
    }
    if {$best ne "" && (!$tied || $best eq "central")} {
      [$block findGroup $best] addInst $inst
      incr joined
    }
  }
}
puts "aqm_top: $joined loose cells joined the group of most of their neighbours"
