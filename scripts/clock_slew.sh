#!/bin/bash
# Clock tree slew check

set -uo pipefail
cd "$(dirname "$0")/.."
signoff_out=build/signoff/full
design=${1:-$signoff_out/layout/final.odb}
parasitics=${2:-$signoff_out/parasitics}
out=${3:-build/own_checks/clock_slew}
modes="func:${OWN_SDC_FUNC:-flow/sdc/gomti_tcu_func.sdc} shift:${OWN_SDC_SHIFT:-flow/sdc/gomti_tcu_shift.sdc}"
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"

fail() {
  echo "clock_slew: $*"
  echo "clock_slew: FAIL"
  exit 1
}

# check the inputs
[ -f "$design" ] || fail "no layout at $design"
for entry in $modes; do
  [ -f "${entry#*:}" ] || fail "no constraints at ${entry#*:}"
done
for corner in $corners; do
  [ -f "$parasitics/$corner.spef" ] || fail "no parasitics at $parasitics/$corner.spef"
done
rm -rf "$out"
mkdir -p "$out"
echo "clock_slew: $design, parasitics $parasitics"

# measure each mode at each corner, one session each
failed=""
summary=""
for entry in $modes; do
  mode=${entry%%:*}
  sdc=${entry#*:}
  for corner in $corners; do
    echo "clock_slew: $mode at $corner with $sdc"
    log=$out/${mode}_$corner.log
    CLOCK_DESIGN=$design CLOCK_CORNER=$corner CLOCK_MODE=$mode CLOCK_SDC=$sdc CLOCK_PARASITICS=$parasitics \
      CLOCK_TABLE=$out/${mode}_$corner.tsv \
      timeout 1800 openroad -no_init -exit -threads 2 scripts/clock_slew.tcl >"$log" 2>&1
    status=$?
    grep -E "^(clock_slew|note):" "$log"

    # A net of the parasitics that the layout lacks leaves its pins without wire load.
    unmatched=$(grep -c "\.spef line" "$log")
    if [ "$unmatched" -gt 0 ]; then
      echo "clock_slew: $mode $corner: $unmatched lines of the parasitics match nothing in the layout"
      status=1
    fi

    # take the session's last line as its result
    result=$(grep -E "^clock_slew: $mode $corner: [0-9]+ clock tree pins" "$log")
    if [ -z "$result" ]; then
      grep -E "Error|ERROR" "$log"
      echo "clock_slew: $mode $corner: the session measured nothing (exit $status, $log)"
      failed="$failed $mode/$corner"
      continue
    fi
    summary="$summary${result#clock_slew: }"$'\n'
    [ $status -eq 0 ] || failed="$failed $mode/$corner"
  done
done

echo "clock_slew: worst pin of each mode and corner, tables in $out"
printf "%s" "$summary" | sed 's/^/clock_slew:   /'
[ -z "$failed" ] || fail "a pin over its limit, a clock without a limit, or a session that did not finish:$failed"
echo "clock_slew: PASS"
