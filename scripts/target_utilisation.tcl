# ------------------------------------------------------------------
# target_utilisation.tcl  Starting utilisation of a partition floorplan
# ------------------------------------------------------------------

# Run from the project's root as make targets-vrc_pipe does, with
# DATABASE naming the partition's floorplan.

source scripts/target_report.tcl
source flow/lib/asap7.tcl
source flow/$block_name/setup.tcl
set_thread_count 1

# Specification target, with the spread that rounding the core to
# whole sites and rows leaves
set target_utilisation 52.0
set utilisation_margin 1.0

proc um2 {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# The cells as they are placed, each plain flop at the area of its scan
# twin, over the rows, which cover the core less the macros and their
# keep-outs. Taps, fill and macros are not counted.
measure utilisation "$target_utilisation +/- $utilisation_margin %" {
  if {[info exists partition]} {
    error "$block_name holds partitions, and the target is a partition's"
  }
  read_db [input_file DATABASE]
  set block [ord::get_db_block]

  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }
  if {$row_area <= 0} {
    error "the database has no rows"
  }

  set cell_area 0.0
  set cells 0
  set twins 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || ![string match CORE* [$master getType]]} {
      continue
    }
    if {[regexp {^(\w+?)(_ASAP7_75t_\w+)$} [$master getName] -> base suffix] && [dict exists $scan_twins $base]} {
      set twin [[ord::get_db] findMaster [dict get $scan_twins $base]$suffix]
      if {$twin eq "NULL"} {
        error "no scan twin of [$master getName] in the database's libraries"
      }
      set master $twin
      incr twins
    }
    set cell_area [expr {$cell_area + [um2 $master]}]
    incr cells
  }
  if {!$cells} {
    error "the database holds no standard cell"
  }

  set measured [expr {100 * $cell_area / $row_area}]
  target utilisation "$target_utilisation +/- $utilisation_margin %" \
    [format "%.2f %% (%d cells, %.1f um2 on %.1f um2 of rows%s)" $measured $cells $cell_area $row_area \
      [expr {$twins ? ", $twins flops at scan width" : ""}]] \
    [expr {abs($measured - $target_utilisation) <= $utilisation_margin}]
}

write_targets
