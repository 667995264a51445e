#!/bin/bash
# IR drop maps of a whole sign-off run

set -uo pipefail
cd "$(dirname "$0")/.."
signoff_out=${1:-build/signoff/full}
label=${2:-}
images=${3:-doc/images}

if [ ! -d "$signoff_out/ir" ]; then
  echo "ir_maps: no ir folder in $signoff_out"
  echo "ir_maps: FAIL"
  exit 1
fi
echo "ir_maps: $signoff_out/ir"
timeout 600 "${IR_MAPS_PYTHON:-python3}" scripts/ir_maps.py "$signoff_out/ir" --images "$images" ${label:+--label "$label"}
