#!/usr/bin/env bash
# Withdrawn SRAM shape check
set -euo pipefail
cd "$(dirname "$0")/.."

shape=fakeram_256x128
out=build/checks/no_256x128
mkdir -p "$out"

# The synthesized netlist comes from the flow, the final views from its timing ECO
results=build/flow/results/asap7/agave_rce
if [ $# -eq 0 ]; then
  set -- "$results/base/1_2_yosys.v" "$results/eco/6_final.v" "$results/eco/6_final.def" "$results/eco/6_final.odb" \
    "$results/eco/6_final.gds" build/platform/asap7
fi

failures=0
fail() {
  echo "no_256x128: FAIL $1"
  failures=$((failures + 1))
}

# Write the database and GDS readers
cat > "$out/list_masters.tcl" <<'EOF'
# Written by scripts/check_no_256x128.sh
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "no block in $::env(CHECK_DB)"
}
set used {}
foreach inst [$block getInsts] {
    dict incr used [[$inst getMaster] getName]
}
puts "INSTANCES [llength [$block getInsts]]"
dict for {name count} $used {
    puts "USED $name $count"
}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        puts "LIBRARY [$lib getName] [$master getName]"
    }
}
EOF
cat > "$out/list_cells.py" <<'EOF'
# Written by scripts/check_no_256x128.sh
import sys
import klayout.db

layout = klayout.db.Layout()
layout.read(sys.argv[1])
print("TOP", " ".join(cell.name for cell in layout.top_cells()))
for cell in layout.each_cell():
    print("CELL", cell.name)
EOF

for path in "$@"; do
  if [ ! -e "$path" ]; then
    fail "$path is missing"
    continue
  fi
  case "$path" in

    # Netlists, DEF and the text views are searched as text
    *.v|*.def|*.lef|*.lib|*.sdc|*.spef)
      count=$(grep -c -w "$shape" "$path" || true)
      echo "no_256x128: $path has $count lines naming $shape"
      [ "$count" -eq 0 ] || fail "$path names $shape"
      ;;

    # List the database's instances and library masters in OpenROAD
    *.odb)
      log="$out/$(basename "$path").log"
      if ! CHECK_DB="$path" openroad -exit -no_splash -threads 1 "$out/list_masters.tcl" > "$log" 2>&1; then
        fail "OpenROAD could not read $path, see $log"
        continue
      fi
      instances=$(awk '$1 == "INSTANCES" {print $2}' "$log")
      masters=$(grep -c '^LIBRARY ' "$log" || true)
      if [ -z "$instances" ] || [ "$masters" -eq 0 ]; then
        fail "no instances or masters listed from $path, see $log"
        continue
      fi
      found=$(grep -E "^(USED|LIBRARY) " "$log" | grep -c -w "$shape" || true)
      echo "no_256x128: $path has $instances instances and $masters library masters, $found naming $shape"
      [ "$found" -eq 0 ] || fail "$path holds $shape"
      ;;

    # List the GDS cells with KLayout
    *.gds|*.gds.gz)
      log="$out/$(basename "$path").log"
      if ! "${PYTHON_EXE:?PYTHON_EXE must name a Python with the klayout module}" "$out/list_cells.py" "$path" > "$log" 2>&1; then
        fail "KLayout could not read $path, see $log"
        continue
      fi
      cells=$(grep -c '^CELL ' "$log" || true)
      top=$(awk '$1 == "TOP" {print $2}' "$log")
      if [ "$cells" -eq 0 ] || [ -z "$top" ]; then
        fail "no cells listed from $path, see $log"
        continue
      fi
      found=$(grep '^CELL ' "$log" | grep -c "$shape" || true)
      echo "no_256x128: $path has $cells cells under $top, $found named $shape"
      [ "$found" -eq 0 ] || fail "$path holds a cell named $shape"
      ;;

    # Search every file of the platform copy, compressed ones too
    *)
      if [ ! -d "$path" ]; then
        fail "$path is neither a netlist, DEF, LEF, Liberty, SDC, SPEF, database, GDS nor platform folder"
        continue
      fi
      missing=0
      for view in lef lib gds verilog lef/fakeram_256x64.lef lib/NLDM/fakeram_256x64.lib verilog/fakeram_256x64.v; do
        if [ ! -e "$path/$view" ]; then
          fail "$path/$view is missing"
          missing=1
        fi
      done
      [ "$missing" -eq 0 ] || continue
      files=0
      named=()
      while IFS= read -r -d '' file; do
        files=$((files + 1))
        case "$file" in
          *"$shape"*)
            named+=("$file")
            continue
            ;;
        esac
        if [[ "$file" == *.gz ]]; then
          if ! gzip -t "$file" 2> /dev/null; then
            fail "$file cannot be read"
            continue
          fi
          count=$(zcat "$file" | grep -a -c "$shape" || true)
        else
          count=$(grep -a -c "$shape" "$file" || true)
        fi
        [ "$count" -eq 0 ] || named+=("$file")
      done < <(find "$path" -type f -print0)
      echo "no_256x128: $path has $files files, ${#named[@]} naming $shape"
      for file in "${named[@]}"; do
        fail "$file names $shape"
      done
      ;;
  esac
done

if [ "$failures" -ne 0 ]; then
  echo "no_256x128: FAIL $failures findings in $# inputs"
  exit 1
fi
echo "no_256x128: PASS no $shape in $# inputs"
