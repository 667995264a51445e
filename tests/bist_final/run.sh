#!/bin/bash
# BIST run on the final netlist

set -uo pipefail
cd "$(dirname "$0")/../.."
netlist=${1:-build/gomti_tcu/6_final.v}
out=${2:-build/h_bist/clean}
fault=${3:-}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
pads=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "bist_final: $*"
  echo "bist_final: FAIL"
  exit 1
}

# check the inputs
[ -f "$netlist" ] || fail "no netlist at $netlist"
for model in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$pads" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"; do
  [ -f "$model" ] || fail "no model at $model"
done
rm -rf "$out"
mkdir -p "$out/models"
echo "bist_final: netlist $netlist ($(stat -c %s "$netlist") bytes, $(date -r "$netlist" '+%F %T'))"
echo "bist_final: SRAM models of $sram"

# copy the models that need a delay, and plant the fault
python3 tests/bist_final/models.py "$cells" "$sram" "$out/models" "$fault" || fail "models not prepared"

# compile
echo "bist_final: compiling with Icarus"
timeout 900 iverilog -g2012 -DFUNCTIONAL -o "$out/sim" -s bist_final_tb -I "$out/models" \
  "$out/models/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$pads" "$out/models/stubs.v" \
  "$out/models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$out/models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$netlist" tests/bist_final/bist_port_monitor.sv tests/bist_final/bist_final_tb.sv >"$out/compile.log" 2>&1 \
  || { grep -i error "$out/compile.log" | head -20; fail "compile failed ($out/compile.log)"; }

# simulate
echo "bist_final: simulating"
timeout 1800 vvp -n "$out/sim" 2>&1 | tee "$out/sim.log"
# name the failing macros
failing=$(grep -E "^bist_final: macro [0-9] .* FAIL" "$out/sim.log" | sed -E 's/^bist_final: macro [0-9] +//; s/ +FAIL, first failing address/ at/' | paste -sd, -)
[ -z "$failing" ] || fail "failing macros: $failing"
grep -q "^BIST FINAL PASS$" "$out/sim.log" || fail "a check of the run failed, or the run did not finish"
echo "bist_final: PASS"
