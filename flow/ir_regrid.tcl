# =============================================================================
#  ir_regrid.tcl  --  a routed top with another power grid, for IR studies
# =============================================================================

# The static drop depends on the grid and the cells' power, not on the signal
# wires, so a grid can be judged on a routed layout before it is built into
# the flow. The supply wires and pins are removed and the grid script laid
# again; signal wires under new straps are left as they are, so the DEF is
# for sign-off's drop check alone (signoff run --only ir -D layout=DEF).

read_db $::env(LAYOUT)
source $::env(PLAN)
set flow_dir [file dirname [file normalize [info script]]]
set block [ord::get_db_block]

# Old grid
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# New grid
source $::env(GRID)
write_def $::env(DEF)
