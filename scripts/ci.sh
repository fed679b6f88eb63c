#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

logs=build/ci/logs
results=build/ci/results
rm -rf "$results"
mkdir -p "$logs" "$results"
started=$SECONDS

step() {
  local name=$1
  shift
  local start=$SECONDS
  local verdict=pass
  "$@" > "$logs/$name.log" 2>&1 || verdict=FAIL
  echo "$verdict $((SECONDS - start))" > "$results/$name"
  echo "ci step $name: $verdict ($((SECONDS - start)) s)"
}

# Lanes run side by side with their threads pinned, 15 in all. Their lengths
# come from each step timed alone at three threads: ha_order's placement and
# the top's mutants set the pace, and the rest is packed to end near them.
lane_order_flow() {
  local threads=3
  step place-ha_order make place-ha_order NUM_CORES=$threads
  step early-ha_order signoff run signoff/ha_order.toml -j $threads \
    --early build/ha_order/3_3_place_gp.odb --out build/ci/ha_order.early
}

lane_top_function() {
  local threads=4
  step function-ha_top signoff run signoff/ha_top.toml -j $threads \
    --only lock,design,bench,coverage,mutants --out build/ci/ha_top.function
}

lane_slice_flow() {
  local threads=3
  step place-ha_slice make place-ha_slice NUM_CORES=$threads
  step early-ha_slice signoff run signoff/ha_slice.toml -j $threads \
    --early build/ha_slice/3_3_place_gp.odb --out build/ci/ha_slice.early
  step floorplan-ha_slice make check-floorplan-ha_slice NUM_CORES=$threads
  step entries make entries BENCH_THREADS=$threads
}

lane_partition_function() {
  local threads=3
  step lock signoff lock
  for level in ha_slice ha_order; do
    step "function-$level" signoff run "signoff/$level.toml" -j $threads \
      --only lock,design,bench,coverage,mutants --out "build/ci/$level.function"
  done
  step synth-ha_top make synth-ha_top NUM_CORES=$threads
  step early-ha_top signoff run signoff/ha_top.toml -j $threads \
    --early build/ha_top/1_synth.v --out build/ci/ha_top.early
  step fourstate make fourstate
}

lane_top_bench() {
  local threads=2
  step model-check python3 scripts/model_check.py --threads $threads
  step bench-cases make bench-cases BENCH_THREADS=$threads
  step a1-markers make a1-markers
}

lanes=(lane_order_flow lane_top_function lane_slice_flow lane_partition_function lane_top_bench)
for lane in "${lanes[@]}"; do
  "$lane" &
done
wait

# every step of every lane, in a fixed order
steps=(lock function-ha_slice function-ha_order function-ha_top model-check entries fourstate bench-cases
  place-ha_slice place-ha_order synth-ha_top early-ha_slice early-ha_order early-ha_top floorplan-ha_slice a1-markers)
passed=0
failed=0
failures=()
for name in "${steps[@]}"; do
  if [ -f "$results/$name" ] && read -r verdict seconds < "$results/$name" && [ "$verdict" = pass ]; then
    passed=$((passed + 1))
    continue
  fi
  failed=$((failed + 1))
  failures+=("$name")
  if [ ! -f "$results/$name" ]; then
    echo "ci step $name: FAIL, it did not run"
    continue
  fi
  echo "ci step $name: FAIL, last lines of $logs/$name.log:"
  tail -n 25 "$logs/$name.log" | sed 's/^/    /'
done

echo "ci: $passed passed, $failed failed ($((SECONDS - started)) s)"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
