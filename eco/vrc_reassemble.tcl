# ------------------------------------------------------------------
# vrc_reassemble.tcl      The frozen top's layout on the changed abstract
# ------------------------------------------------------------------

# Run by eco/vrc_reassemble.sh from the project's root, with BLOCK=vrc.
# The top's database is built again from the frozen top's DEF, with the
# changed partition's abstract in place of the frozen one, and written
# back as DEF, which the script compares with the frozen DEF.

source flow/lib/session.tcl

set frozen_def   build/vrc/6_final.def
set out_dir      build/eco/vrc
set partition_views build/eco/vrc_pipe/views

foreach file [list $frozen_def $partition_views/$partition.lef] {
  if {![file readable $file]} {
    error "vrc_reassemble: $file not found"
  }
}

read_physical_views
read_partition_lef
read_def $frozen_def
write_db  $out_dir/6_final.odb
write_def $out_dir/6_final.def
