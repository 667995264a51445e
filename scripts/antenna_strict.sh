#!/bin/bash
# Strict antenna check: the kit's antenna deck, made stricter so that a driver or diode counts
# only from the metal that joins it, on the whole GDS with the metal and gates inside the macros
# ('signoff help closing', ihp-sg13g2). Sign-off's antenna check and the kit's deck as it stands
# pass nets that this copy shows.
#   bash scripts/antenna_strict.sh [GDS] [OUT] [TOP]

set -uo pipefail
cd "$(dirname "$0")/.."
design=${1:-build/gomti_tcu/6_final.gds}
out=${2:-build/own_checks/antenna_strict}
top=${3:-gomti_tcu}
# An item up to this ratio may stand ('signoff help closing': this copy gives no diode credit
# at all); an item above the kit's own limit is listed either way.
stand=${ANTENNA_STAND_RATIO:-220}

fail() {
  echo "antenna_strict: $*"
  echo "antenna_strict: FAIL"
  exit 1
}

[ -f "$design" ] || fail "no layout at $design"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail "no antenna deck at $decks"
command -v klayout >/dev/null || fail "no klayout"
rm -rf "$out"
mkdir -p "$out"
# KLayout's deck takes a relative report path from the input's folder
design=$(realpath "$design")
out=$(realpath "$out")
echo "antenna_strict: $design ($top)"

# the stricter copy: no diode flag, and a layer's metal counts as nothing where a diode or
# driver joins the gate's net up to that layer
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" >"$out/strict.drc"
# each edit must have taken, or the copy is the kit's deck
changed=$(diff "$decks/antenna.drc" "$out/strict.drc" | grep -c '^>')
[ "$changed" -eq 4 ] || fail "the deck's copy has $changed changed lines, not 4: the kit's deck differs from the one this check was written for"

start=$(date +%s)
timeout 5400 klayout -b -r "$out/strict.drc" -rd input="$design" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  >"$out/klayout.log" 2>&1
status=$?
echo "antenna_strict: KLayout took $(( $(date +%s) - start )) s, exit $status"
[ $status -eq 0 ] || fail "KLayout failed or timed out (exit $status, $out/klayout.log)"
grep -q "Executing rule Ant.i" "$out/klayout.log" || fail "the deck did not reach its last rule ($out/klayout.log)"
if grep -qi "^ERROR\|error:" "$out/klayout.log"; then
  fail "errors in $out/klayout.log"
fi
[ -f "$out/antenna.lyrdb" ] || fail "no report"
python3 scripts/antenna_strict.py "$out/antenna.lyrdb" "$stand" ${ANTENNA_DEF:+--def "$ANTENNA_DEF"}
