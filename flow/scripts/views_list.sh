#!/bin/bash
# Gomti-TCU hand-off view list

# List every view with its size and the time of the step that wrote it, in
# VIEWS_OUT/views.txt, and fail on a view that is missing or empty or that no step wrote.
list=$VIEWS_OUT/views.txt
missing=0
{
  printf "%-44s %12s %-24s %8s\n" view bytes step seconds
  for file in "$@"; do
    view=${file#"$VIEWS_OUT"/}
    step=$(grep -l -x -F "$file" "$VIEWS_OUT"/logs/*.step 2>/dev/null | head -1)
    if [ ! -s "$file" ] || [ -z "$step" ]; then
      printf "%-44s %12s\n" "$view" missing
      missing=$((missing + 1))
      continue
    fi
    printf "%-44s %12d %-24s %8d\n" "$view" "$(stat -c %s "$file")" "$(basename "$step" .step)" \
      "$(head -1 "$step")"
  done

  # timing that the views give when read back
  echo
  cat "$VIEWS_OUT"/logs/check_*.log 2>/dev/null | grep "^views_check:" | sed "s|$VIEWS_OUT/||"
} >"$list"
cat "$list"

if [ "$missing" -gt 0 ]; then
  echo "views: $missing of $# views missing or empty" >&2
  exit 1
fi
echo "views: $# views in $VIEWS_OUT"
