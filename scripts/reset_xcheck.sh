#!/usr/bin/env bash
# Four-state reset check in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xcheck
mkdir -p "$out"
mode=${1:-check}

# Flatten the RTL to plain Verilog with Yosys, kit cells as black boxes
lib_dir="$FLOW_HOME/platforms/asap7/lib/NLDM"
seq_lib="$out/seq_lvt_tt.lib"
cat "$lib_dir"/asap7sc7p5t_SEQ_LVT_TT_nldm_*.lib > "$seq_lib"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
echo "xcheck: reading the RTL with Yosys"
yosys -q -l "$out/yosys.log" -p "read_liberty -lib $lib_dir/fakeram_256x64.lib; read_liberty -lib $seq_lib; read_slang $files --top agave_rce; hierarchy -top agave_rce; proc; opt_clean; write_verilog -noattr $out/agave_rce_rtl.v"

# Take the SRAM model from the kit, without its specify block, which Icarus rejects
kit_ram_model="$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v"
[ -f "$kit_ram_model" ] || { echo "xcheck: SRAM model $kit_ram_model not found"; exit 1; }
ram_model="$out/fakeram_256x64.v"
sed '/specify/,/endspecify/d' "$kit_ram_model" > "$ram_model"

echo "xcheck: compiling with Icarus"
iverilog -g2012 -o "$out/xcheck.vvp" tests/reset_xcheck/reset_xcheck_tb.v tests/reset_xcheck/icg_model.v "$ram_model" "$out/agave_rce_rtl.v"

# Run the check, or show that it fails without a reset
if [ "$mode" = selftest ]; then
  if vvp -n "$out/xcheck.vvp" +no_reset > "$out/selftest.log" 2>&1; then
    cat "$out/selftest.log"
    echo "xcheck: self-test FAILED, the check passed a design left without reset"
    exit 1
  fi
  grep -q "XCHECK FAIL" "$out/selftest.log" || { cat "$out/selftest.log"; echo "xcheck: self-test did not reach the check"; exit 1; }
  grep "XCHECK FAIL" "$out/selftest.log"
  echo "xcheck: self-test passed, the check fails without a reset"
else
  vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
  grep -q "^XCHECK PASS" "$out/xcheck.log"
fi
