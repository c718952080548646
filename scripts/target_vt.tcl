# ------------------------------------------------------------------
# target_vt.tcl           SLVT share of a level's logic cells
# ------------------------------------------------------------------

# Run from the project's root as make targets-BLOCK does, with DATABASE
# naming the level's final database.

source scripts/target_report.tcl
set_thread_count 1

# Specification limit, for each level on its own
set slvt_limit 35.0

# ------------------------------------------------------------------
# Cells by threshold voltage
# ------------------------------------------------------------------

# Logic cells are the level's own standard cells. Taps, fill, decap,
# macros and partitions are left out. A cell whose name gives no ASAP7
# flavour (R, L, SL) stops the count, so that no cell is passed unseen.
measure slvt_share "<= $slvt_limit %" {
  read_db [input_file DATABASE]

  set cells 0
  set slvt 0
  set unknown {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || ![string match CORE* [$master getType]]} {
      continue
    }
    incr cells
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      lappend unknown [$master getName]
    } elseif {$flavour eq "SL"} {
      incr slvt
    }
  }
  if {!$cells} {
    error "the database holds no logic cell"
  }
  if {[llength $unknown]} {
    error "cells of no known flavour: [lrange [lsort -unique $unknown] 0 4]"
  }

  set share [expr {100.0 * $slvt / $cells}]
  target slvt_share "<= $slvt_limit %" [format "%.1f %% (%d SLVT of %d cells)" $share $slvt $cells] \
    [expr {$share <= $slvt_limit}]
}

write_targets
