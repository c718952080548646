# ------------------------------------------------------------------
# repair.tcl              Timing repair and Vt share
# ------------------------------------------------------------------

# Setup repair may swap cells to SLVT, which stays barred elsewhere.
proc repair_setup {margin} {
  unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  foreach pattern $::dont_use_cells {
    set_dont_use [get_lib_cells */$pattern]
  }
  repair_timing -setup -setup_margin $margin -repair_tns 100 -verbose
  set_cell_rules
}

# SLVT share of the logic cells, taps and fill left out. The stage
# stops above the 35% that the Vt mix allows.
proc check_slvt_share {stage} {
  set cells 0
  set slvt  0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $::tap_cell || [string match FILLER* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {100.0 * $slvt / $cells}]
  set channel [open $::report_dir/${stage}_vt.txt w]
  puts $channel [format "%-14s %d\n%-14s %d\n%-14s %.1f" cells $cells slvt_cells $slvt slvt_pct $share]
  close $channel
  puts [exec cat $::report_dir/${stage}_vt.txt]
  if {$share > 35.0} {
    error "SLVT on [format %.1f $share]% of the cells, above the 35% allowed"
  }
}

# Output port buffers that drive long wires outside the block stand
# apart, so that no short rail piece feeds a cluster of them: packed
# into two rows beside the macro row, they dropped 0.72% of the supply
# where the rest of the partition dropped under 0.43%. The padding
# lives in the session, so each stage that legalises sets it again.
proc pad_output_buffers {} {
  if {![info exists ::padded_outputs] || ![llength $::padded_outputs]} {
    return
  }
  set buffers {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} {
      continue
    }
    set matched 0
    foreach pattern $::padded_outputs {
      if {[string match $pattern [$port getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    foreach pin [[$port getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        lappend buffers [[$pin getInst] getName]
      }
    }
  }
  if {![llength $buffers]} {
    error "no buffer drives an output matching $::padded_outputs"
  }
  set_placement_padding -instances [get_cells $buffers] -left $::output_padding -right $::output_padding
  puts "padding of $::output_padding sites beside [llength $buffers] output buffers"
}
