#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

logs=build/ci/logs
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci step $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci step $name: FAIL ($((SECONDS - start)) s), last lines of $logs/$name.log:"
    tail -n 25 "$logs/$name.log" | sed 's/^/    /'
  fi
}

# function checks of every level
step lock signoff lock
for level in ha_slice ha_order ha_top; do
  step "function-$level" signoff run "signoff/$level.toml" -j 4 --only lock,design,bench,coverage,mutants --out "build/ci/$level.function"
done
step model-check python3 scripts/model_check.py
step entries make entries
step fourstate make fourstate

# flow of the slice through global placement, early checks of every level
step place-ha_slice make place-ha_slice
step place-ha_order make place-ha_order
step synth-ha_top make synth-ha_top
step early-ha_slice signoff run signoff/ha_slice.toml --early build/ha_slice/3_3_place_gp.odb --out build/ci/ha_slice.early
step early-ha_order signoff run signoff/ha_order.toml --early build/ha_order/3_3_place_gp.odb --out build/ci/ha_order.early
step early-ha_top signoff run signoff/ha_top.toml --early build/ha_top/1_synth.v --out build/ci/ha_top.early
step floorplan-ha_slice make check-floorplan-ha_slice

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
