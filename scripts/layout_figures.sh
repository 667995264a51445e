#!/bin/bash
# Layout figures: utilization, clock latency and skew

set -uo pipefail
cd "$(dirname "$0")/.."
signoff_out=build/signoff/full
design=${1:-$signoff_out/layout/final.odb}
parasitics=${2:-$signoff_out/parasitics}
out=${3:-build/own_checks/layout_figures}
modes="func:${OWN_SDC_FUNC:-flow/sdc/gomti_tcu_func.sdc} shift:${OWN_SDC_SHIFT:-flow/sdc/gomti_tcu_shift.sdc}"
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
# the specification's clock tree targets hold at the slow corner
judged=slow_1p08V_125C

fail() {
  echo "layout_figures: $*"
  echo "layout_figures: FAIL"
  exit 1
}

# check the inputs and the skew targets
[ -f "$design" ] || fail "no layout at $design"
for entry in $modes; do
  [ -f "${entry#*:}" ] || fail "no constraints at ${entry#*:}"
done
declare -A targets=([func]=${CLK_SKEW_TARGET_FUNC_NS:-} [shift]=${CLK_SKEW_TARGET_SHIFT_NS:-})
for mode in func shift; do
  [[ "${targets[$mode]}" =~ ^[0-9]+(\.[0-9]+)?$ ]] ||
    fail "no clk skew target for $mode: CLK_SKEW_TARGET_${mode^^}_NS is '${targets[$mode]}'"
done
rm -rf "$out"
mkdir -p "$out"
echo "layout_figures: $design, parasitics $parasitics"
echo "layout_figures: clk skew targets ${targets[func]} ns (func), ${targets[shift]} ns (shift) at $judged"
printf "mode\tcorner\tclock\tfigure\tvalue\n" >"$out/figures.tsv"

# one session a mode and corner, the areas with the first
area=1
failed=""
summary=""
for entry in $modes; do
  mode=${entry%%:*}
  sdc=${entry#*:}
  for corner in $corners; do
    log=$out/${mode}_$corner.log
    target=""
    [ "$corner" != "$judged" ] || target=${targets[$mode]}
    FIGURES_DESIGN=$design FIGURES_CORNER=$corner FIGURES_MODE=$mode FIGURES_SDC=$sdc \
      FIGURES_PARASITICS=$parasitics FIGURES_TABLE=$out/figures.tsv FIGURES_AREA=$area \
      FIGURES_SKEW_TARGET=$target \
      timeout 1800 openroad -no_init -exit -threads 2 scripts/layout_figures.tcl >"$log" 2>&1
    status=$?
    grep -E "^(layout_figures|note):" "$log"

    # A net of the parasitics that the layout lacks leaves its pins without wire load.
    unmatched=$(grep -c "\.spef line" "$log")
    if [ "$unmatched" -gt 0 ]; then
      echo "layout_figures: $mode $corner: $unmatched lines of the parasitics match nothing in the layout"
      status=1
    fi

    # take the clk skew line as the session's result
    result=$(grep -E "^layout_figures: $mode $corner: clk skew " "$log")
    if [ -z "$result" ]; then
      grep -E "Error|ERROR" "$log"
      echo "layout_figures: $mode $corner: no figures (exit $status, $log)"
      failed="$failed $mode/$corner"
      continue
    fi
    summary="$summary${result#layout_figures: }"$'\n'
    [ $status -eq 0 ] || failed="$failed $mode/$corner"
    area=0
  done
done

echo "layout_figures: figures in $out/figures.tsv"
printf "%s" "$summary" | sed 's/^/layout_figures:   /'
[ -z "$failed" ] || fail "clk skew over its target, or no figures:$failed"
echo "layout_figures: PASS"
