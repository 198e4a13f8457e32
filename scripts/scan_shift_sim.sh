#!/usr/bin/env bash
# Scan shift simulation of the final netlist
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/results/asap7/agave_rce/eco/6_final.v}
def=${SCAN_DEF:-build/flow/results/asap7/agave_rce/eco/6_final.def}
out=${SCAN_SHIFT_DIR:-build/checks/scan_shift}
platform=build/platform/asap7
cells=$platform/verilog/stdcell
mkdir -p "$out"

fail() {
  echo "scan_shift: FAIL $1"
  exit 1
}

# Check the inputs
for file in "$netlist" "$def" "$platform/verilog/fakeram_256x64.v" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"; do
  [ -f "$file" ] || fail "$file not found"
done
for tool in openroad iverilog vvp perl; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# Trace the chains through SI and QN
echo "scan_shift: tracing the chains of $netlist"
if ! SCAN_NETLIST="$netlist" SCAN_DEF="$def" SCAN_PLATFORM="$platform" SCAN_CHAINS_OUT="$out/chains.vh" \
  openroad -exit -no_splash -threads 1 tests/scan_shift/trace_chains.tcl > "$out/trace.log" 2>&1; then
  grep "^scan_trace" "$out/trace.log" || tail -5 "$out/trace.log"
  fail "the chain trace failed, see $out/trace.log"
fi
grep "^scan_trace" "$out/trace.log"
[ "$(grep -c '_LENGTH' "$out/chains.vh")" -eq 8 ] || fail "the trace gave no length for every chain"

# Derive the cell models
# The kit models the RVT cells only, and the other flavours differ in name
# alone. Without their specify blocks the delayed_* inputs are undriven, so
# they are assigned from the pins. Flop outputs get 50 ps so that, with every
# clock buffer at zero delay, a flop deeper in the tree cannot take its
# neighbour's new value on the same edge.
models="$out/models"
mkdir -p "$models"
echo "scan_shift: deriving LVT and SLVT models from the kit's RVT models"
awk 'BEGIN { print "// Derived by scripts/scan_shift_sim.sh from the kit models" }
     /^primitive/ { keep = !($2 in seen); seen[$2] = 1 }
     /^primitive/, /^endprimitive/ { if (keep) print }' \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" > "$models/primitives.v"
[ "$(grep -c '^primitive' "$models/primitives.v")" -gt 0 ] || fail "no primitives found in the kit models"
sources=()
for part in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
  source_file="$cells/asap7sc7p5t_$part.v"
  [ -f "$source_file" ] || fail "$source_file not found"
  perl -ne '
    print "// Derived by scripts/scan_shift_sim.sh from $ARGV\n" if $. == 1;
    $skip = 1 if /^primitive\b/ || /^\s*specify\b/;
    if ($skip) { $skip = 0 if /^endprimitive\b/ || /^\s*endspecify\b/; next; }
    s/^(\s*buf\s*)\((QN?,)/$1#0.05 ($2/;
    print;
    if (/^\s*wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;/) {
      for my $copy (split /\s*,\s*/, $1) {
        next if $copy =~ /__/;
        (my $input = $copy) =~ s/^delayed_//;
        print "\tassign $copy = $input;\n";
      }
    }' "$source_file" > "$models/${part}.v"
  grep -q '^module' "$models/${part}.v" || fail "no modules derived from $source_file"
  for flavour in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$models/${part}.v" > "$models/${part/RVT/${flavour}VT}.v"
  done
  sources+=("$models/${part}.v" "$models/${part/RVT/LVT}.v" "$models/${part/RVT/SLVT}.v")
done
{
  echo "// Derived by scripts/scan_shift_sim.sh from $platform/verilog/fakeram_256x64.v"
  sed '/specify/,/endspecify/d' "$platform/verilog/fakeram_256x64.v"
} > "$models/fakeram_256x64.v"

# Compile and run
echo "scan_shift: compiling with Icarus"
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb -I "$out" \
  tests/scan_shift/scan_shift_tb.sv "$models/primitives.v" "${sources[@]}" "$models/fakeram_256x64.v" "$netlist" \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "Icarus could not compile the netlist, see $out/compile.log"; }
echo "scan_shift: simulating"
status=0
vvp -n "$out/scan_shift.vvp" "+seed=${SCAN_SHIFT_SEED:-1}" 2>&1 | tee "$out/scan_shift.log" | grep --line-buffered "^scan_shift:" || status=$?
if grep -q "^scan_shift: PASS" "$out/scan_shift.log"; then
  [ "$status" -eq 0 ] || fail "the simulator ended with status $status after passing, see $out/scan_shift.log"
  exit 0
fi
grep -q "^scan_shift: FAIL" "$out/scan_shift.log" || fail "the simulation ended without a verdict, see $out/scan_shift.log"
exit 1
