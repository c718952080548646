#!/bin/bash
# ------------------------------------------------------------------
# vrc_reassemble.sh       The routed top with the changed partition
# ------------------------------------------------------------------

# Run from the project's root. The change touches the partition's
# compositor alone, so the top keeps its netlist, cells and wires: its
# database is read again from the frozen top's DEF with the changed
# partition's abstract (eco/vrc_reassemble.tcl), its parasitics and
# netlist are copied, and the GDS is merged again with the changed
# partition's layout. The script stops when the changed partition's
# abstract differs from the one that the top was routed with, or when
# the patch touches a file outside the partition's RTL.
set -eu

frozen_dir=build/vrc
frozen_lef=build/vrc_pipe/views/vrc_pipe.lef
eco_pipe=build/eco/vrc_pipe
out=build/eco/vrc
patch_file=eco/early_termination.patch

for file in "$frozen_dir/6_final.odb" "$frozen_dir/6_final.def" "$frozen_dir/6_final.spef" \
            "$frozen_dir/1_synth.v" "$frozen_dir/klayout.lyt" "$frozen_lef" \
            "$eco_pipe/views/vrc_pipe.lef" "$eco_pipe/6_final.gds" "$patch_file"; do
  [ -e "$file" ] || { echo "vrc_reassemble: $file not found"; exit 1; }
done
command -v klayout > /dev/null || { echo "vrc_reassemble: klayout is not installed"; exit 1; }
command -v openroad > /dev/null || { echo "vrc_reassemble: openroad is not installed"; exit 1; }

# The abstracts must agree in everything but their comment lines.
if ! cmp -s <(grep -v '^#' "$frozen_lef") <(grep -v '^#' "$eco_pipe/views/vrc_pipe.lef") 2>/dev/null; then
  echo "vrc_reassemble: the changed partition's LEF differs from $frozen_lef; the top must be routed again"
  exit 1
fi

# Only the partition's RTL may change.
outside=$(grep '^+++ ' "$patch_file" | awk '{print $2}' | grep -v '^b/rtl/pipe/' || true)
if [ -n "$outside" ]; then
  echo "vrc_reassemble: the patch changes $outside, outside the partition; the top must be synthesised again"
  exit 1
fi

mkdir -p "$out/logs"
rm -f "$out/6_final.odb" "$out/6_final.def"
cp "$frozen_dir/6_final.spef" "$frozen_dir/1_synth.v" "$out/"
BLOCK=vrc openroad -no_init -exit eco/vrc_reassemble.tcl > "$out/logs/6_final_odb.log" 2>&1 \
  || { echo "vrc_reassemble: the database was not written, see $out/logs/6_final_odb.log"; exit 1; }

# The DEF written back from the new database, the parasitics and the
# netlist stay the frozen top's byte for byte; sign-off's frozen check
# compares the database itself with the frozen one.
for name in 6_final.def 6_final.spef 1_synth.v; do
  [ -s "$out/$name" ] || { echo "vrc_reassemble: $out/$name not written"; exit 1; }
  cmp -s "$frozen_dir/$name" "$out/$name" || { echo "vrc_reassemble: $out/$name differs from $frozen_dir/$name"; exit 1; }
done
[ -s "$out/6_final.odb" ] || { echo "vrc_reassemble: $out/6_final.odb not written"; exit 1; }
echo "vrc_reassemble: DEF, SPEF and netlist equal the frozen top's"

# The same cell layouts as the top's own finishing stage: LVT and SLVT.
platform_gds="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/gds"
cells="$platform_gds/asap7sc7p5t_28_L_220121a.gds $platform_gds/asap7sc7p5t_28_SL_220121a.gds $(pwd)/$eco_pipe/6_final.gds"
for file in $cells; do
  [ -e "$file" ] || { echo "vrc_reassemble: $file not found"; exit 1; }
done
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=vrc -rd in_def="$out/6_final.def" -rd in_files="$cells" \
  -rd layer_map= -rd seal_file= -rd out_file="$out/6_final.gds" -rd tech_file="$frozen_dir/klayout.lyt" \
  -rm "$FLOW_HOME/util/def2stream.py" > "$out/logs/6_final_gds.log" 2>&1 \
  || { echo "vrc_reassemble: GDS merge failed, see $out/logs/6_final_gds.log"; exit 1; }
[ -s "$out/6_final.gds" ] || { echo "vrc_reassemble: no GDS written"; exit 1; }
python3 flow/lib/gds_untimed.py "$out/6_final.gds" >> "$out/logs/6_final_gds.log" 2>&1 \
  || { echo "vrc_reassemble: GDS dates not cleared, see $out/logs/6_final_gds.log"; exit 1; }
echo "reassembled top in $out with $eco_pipe/6_final.gds"
