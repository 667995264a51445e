#!/bin/bash
# Gomti-TCU hand-off view step
#
# views_step.sh NAME FILE... -- COMMAND...
# Runs COMMAND with its output in VIEWS_OUT/logs/NAME.log, fails unless it ends well and every
# FILE exists and holds data, and then writes its time and FILEs to NAME.step.

set -o pipefail
name=$1
shift
files=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  files+=("$1")
  shift
done
if [ $# -lt 2 ]; then
  echo "views_step.sh: $name has no command" >&2
  exit 2
fi
shift

logs=$VIEWS_OUT/logs
mkdir -p "$logs"
rm -f "$logs/$name.step" "${files[@]}"

# run the command
echo "views: $name"
start=$(date +%s)
if ! "$@" >"$logs/$name.log" 2>&1; then
  tail -30 "$logs/$name.log"
  echo "views: $name failed, see $logs/$name.log" >&2
  exit 1
fi
seconds=$(($(date +%s) - start))

# A SPEF net that the timer cannot find is left without parasitics.
if grep -q -E "(STA-|Warning )1650\b" "$logs/$name.log"; then
  grep -m 5 -E "(STA-|Warning )1650\b" "$logs/$name.log"
  echo "views: $name read parasitics of nets that the netlist does not have" >&2
  exit 1
fi

# check what it wrote
for file in "${files[@]}"; do
  if [ ! -s "$file" ]; then
    echo "views: $name wrote no $file" >&2
    exit 1
  fi
done
printf "%s\n" "$seconds" "${files[@]}" >"$logs/$name.step"
echo "views: $name took $seconds s"
