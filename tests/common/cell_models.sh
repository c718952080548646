# ------------------------------------------------------------------
# cell_models.sh          Kit cell models for netlist simulation
# ------------------------------------------------------------------

# Sourced by the scan shift and start state checks. Each function
# prints its problem and returns 1 on failure.

# Usage: write_cell_models FOLDER
# Writes FOLDER/cells.v from the kit's Liberty functions and
# FOLDER/clock_gates.v. Yosys skips the clock gates, whose statetable
# it cannot read, so they are written here.
write_cell_models() {
  local folder=$1
  local liberty_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
  local liberty_files=()
  local vt group found file

  for vt in RVT LVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
      found=($liberty_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)
      if [ ${#found[@]} -ne 1 ] || [ ! -f "${found[0]}" ]; then
        echo "no single Liberty file for $group $vt in $liberty_dir"
        return 1
      fi
      liberty_files+=("${found[0]}")
    done
  done

  local read_commands=""
  for file in "${liberty_files[@]}"; do
    read_commands+="read_liberty -ignore_miss_func $file; "
  done
  if ! TMPDIR=/tmp timeout 1200 yosys -q -l $folder/cells.log \
       -p "$read_commands write_verilog -noattr $folder/cells.v" > /dev/null 2>&1; then
    echo "yosys could not write cell models, see $folder/cells.log"
    return 1
  fi

  # Every clock gate of the kit latches ENA or SE while CLK is low.
  for file in "${liberty_files[@]}"; do
    if [[ $file == */asap7sc7p5t_SEQ_* ]]; then
      zcat -f "$file"
    fi
  done | awk '
    /^ *cell *\(/ { cell = $0; gsub(/^ *cell *\( *| *\).*$/, "", cell) }
    /clock_gating_integrated_cell/ {
      if ($0 !~ /latch_posedge_precontrol/) {
        print "clock gate " cell " is not latch_posedge_precontrol"
        exit 1
      }
      print cell
    }' > $folder/clock_gates.txt
  if [ ${PIPESTATUS[1]} -ne 0 ]; then
    tail -n1 $folder/clock_gates.txt
    return 1
  fi
  sort -u $folder/clock_gates.txt | while read -r cell; do
    printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n' "$cell"
    printf '  reg enabled;\n'
    printf '  always @* if (!CLK) enabled = ENA | SE;\n'
    printf '  assign GCLK = CLK & enabled;\n'
    printf 'endmodule\n'
  done > $folder/clock_gates.v
  if [ ! -s $folder/clock_gates.v ]; then
    echo "no clock gate found in the kit's Liberty"
    return 1
  fi
}

# Usage: copy_netlist NETLIST COPY
# Fillers, taps and decaps have no pins and are left out.
copy_netlist() {
  if ! grep -v -E '^ [A-Za-z_][A-Za-z0-9_]* [^ ]+ \(\);$' "$1" > "$2"; then
    echo "cannot read $1"
    return 1
  fi
}
