#!/bin/bash
# usage: tests/netlist_bench.sh sky130|ihp NETLIST [RUN...]
# a RUN is the plusargs of one testbench run; without any, all runs of the
# design description are made
set -u
cd "$(dirname "$0")/.."

kit=${1:?kit: sky130 or ihp}
netlist=${2:?netlist}
shift 2
case $kit in
  sky130) period=11.765 ;;
  ihp) period=8.333 ;;
  *) echo "unknown kit $kit"; exit 1 ;;
esac
test -s "$netlist" || { echo "no netlist at $netlist"; exit 1; }

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi
# BENCH_LOGS moves the logs and BENCH_EXTRA adds plusargs to every run
logs=${BENCH_LOGS:-build/reference/bench/$kit}
mkdir -p "$logs"

# the quiet memory models are made once, before the runs start in parallel
make -s build/reference/models/sky130_sram_2kbyte_1rw1r_32x512_8.v build/reference/models/sky130_sram_1kbyte_1rw1r_32x256_8.v || exit 1

run_name() {
  local test seed
  test=$(sed -n 's/.*+test=\([^ ]*\).*/\1/p' <<< "$1")
  seed=$(sed -n 's/.*+seed=\([0-9]*\).*/\1/p' <<< "$1")
  echo "${test:-workload}_${seed:-1}"
}

one_run() {
  local run=$1 name start
  name=$(run_name "$run")
  start=$(date +%s)
  make -s netlist-run KIT="$kit" NETLIST="$netlist" LOG="$logs/$name.log" \
    RUN="$run +period_ns=$period ${BENCH_EXTRA:-}" > "$logs/$name.out" 2>&1
  echo $? > "$logs/$name.status"
  echo "$name $(( $(date +%s) - start )) s" > "$logs/$name.time"
}

# four runs at a time
for run in "${runs[@]}"; do
  while [ "$(jobs -r | wc -l)" -ge 4 ]; do
    wait -n
  done
  one_run "$run" &
done
wait

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(run_name "$run")
  line=$(grep -E '^(BENCH|FIGURE)' "$logs/$name.log" 2>/dev/null | tr '\n' ' ')
  if [ "$(cat "$logs/$name.status" 2>/dev/null)" = 0 ] && grep -q '^BENCH PASS' "$logs/$name.log"; then
    passed=$((passed + 1))
    echo "PASS $(cat "$logs/$name.time") $line"
  else
    failed=$((failed + 1))
    echo "FAIL $(cat "$logs/$name.time" 2>/dev/null) ${line:-no result, see $logs/$name.log}"
  fi
done
echo "$kit netlist bench: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
