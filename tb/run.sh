#!/usr/bin/env bash
# Kantele-VCache testbench runner
set -u
cd "$(dirname "$0")/.."

# Settings: source list, build folder, core clock period, compile jobs, seeds
# With SEEDS empty every run takes the simulator's default seed, otherwise each run is repeated
# once for each seed given (SEEDS="2 3 4 5").
FILELIST=${FILELIST:-tb/vcache_tb.f}
BUILD_DIR=${BUILD_DIR:-build/tb/sim}
PERIOD_NS=${PERIOD_NS:-0.909}
JOBS=${JOBS:-3}
SEEDS=${SEEDS:-}
ALL_RUNS="workload latency eviction exhaustion conflicts backpressure axi_error registers invalidate draws resets bist"
RUNS=${*:-$ALL_RUNS}

# Build and run with Verilator, as sign-off does
# Compile without optimization: the bench's own initial process becomes one generated file of
# about 60 MB, which took over 45 minutes at Verilator's default and over 10 at -O1.
bench_build() {
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module vcache_tb \
    -j "$JOBS" --Mdir "$BUILD_DIR" -o vcache_tb --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" $(grep -v '^#' "$FILELIST")
}

bench_run() {
  "$BUILD_DIR/vcache_tb" "$@"
}

# Let another simulator replace both steps
if [ -n "${BENCH_SIM_HOOK:-}" ]; then
  source "$BENCH_SIM_HOOK"
fi

mkdir -p "$BUILD_DIR/logs"
echo "build: $FILELIST -> $BUILD_DIR"
start=$(date +%s.%N)
if ! bench_build > "$BUILD_DIR/logs/build.log" 2>&1; then
  tail -30 "$BUILD_DIR/logs/build.log"
  echo "build failed, see $BUILD_DIR/logs/build.log"
  exit 1
fi
echo "build: done in $(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)") s"

passed=0
failed=0
total=0
for seed in ${SEEDS:-default}; do
  for run in $RUNS; do
    if [ "$seed" = default ]; then
      name=$run
      seed_args=()
    else
      name=$run.seed$seed
      seed_args=("+seed=$seed")
    fi
    log="$BUILD_DIR/logs/$name.log"
    start=$(date +%s.%N)
    bench_run "+test=$run" "${seed_args[@]}" "+period_ns=$PERIOD_NS" > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
    figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|^%Error' "$log"; then
      printf 'PASS %-20s %6.2f s  %s\n' "$name" "$seconds" "$figures"
      passed=$((passed + 1))
    else
      printf 'FAIL %-20s %6.2f s  %s\n' "$name" "$seconds" "$(grep -m1 'ERROR\|%Error' "$log")"
      failed=$((failed + 1))
    fi
  done
done
printf 'runs took %.1f s together\n' "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
