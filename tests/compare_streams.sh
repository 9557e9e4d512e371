#!/bin/bash
# usage: tests/compare_streams.sh [IHP_NETLIST]
#        tests/compare_streams.sh --logs SKY130_LOG IHP_LOG
set -u
cd "$(dirname "$0")/.."

# the accepted output beats of one run, as the testbench prints them under +print_output
extract() {
  grep '^OUTPUT ' "$1" | tr 'A-F' 'a-f' > "$2"
  if grep -qiE '^OUTPUT .*[xz]' "$2"; then
    echo "$1: unknown bits in $(grep -ciE '^OUTPUT .*[xz]' "$2") beats, such as $(grep -iE '^OUTPUT .*[xz]' "$2" | head -1)"
    return 1
  fi
  if grep -qvE '^OUTPUT [0-7] [01] [0-9a-f]{16}$' "$2"; then
    echo "$1: malformed OUTPUT line: $(grep -vE '^OUTPUT [0-7] [01] [0-9a-f]{16}$' "$2" | head -1)"
    return 1
  fi
  if [ ! -s "$2" ]; then
    echo "$1: no OUTPUT lines"
    return 1
  fi
  grep -q '^BENCH ' "$1" || { echo "$1: the run did not finish"; return 1; }
}

# one run: both streams must exist and agree beat by beat
compare() {
  local name=$1 reference=$2 ported=$3 folder=$4
  extract "$reference" "$folder/$name.sky130.stream" || return 1
  extract "$ported" "$folder/$name.ihp.stream" || return 1
  if cmp -s "$folder/$name.sky130.stream" "$folder/$name.ihp.stream"; then
    echo "SAME $name: $(wc -l < "$folder/$name.sky130.stream") beats"
    return 0
  fi
  echo "DIFFER $name: sky130 $(wc -l < "$folder/$name.sky130.stream") beats, ihp $(wc -l < "$folder/$name.ihp.stream") beats, first difference:"
  diff "$folder/$name.sky130.stream" "$folder/$name.ihp.stream" | head -6
  return 1
}

streams=build/reference/streams
mkdir -p "$streams"

if [ "${1:-}" = "--logs" ]; then
  compare "$(basename "${3:?two logs}" .log)" "$2" "$3" "$streams"
  exit
fi

ihp_netlist=${1:-build/flow/synth/halftone_engine.v}
reference_netlist=build/reference/synth.v
rm -rf "$streams/sky130" "$streams/ihp"

# every run of the testbench on both netlists, each kit at its own period
BENCH_LOGS=$streams/sky130 BENCH_EXTRA=+print_output tests/netlist_bench.sh sky130 "$reference_netlist" | tail -1
BENCH_LOGS=$streams/ihp BENCH_EXTRA=+print_output tests/netlist_bench.sh ihp "$ihp_netlist" | tail -1

same=0
differ=0
for log in "$streams"/sky130/*.log; do
  name=$(basename "$log" .log)
  if compare "$name" "$log" "$streams/ihp/$name.log" "$streams"; then
    same=$((same + 1))
  else
    differ=$((differ + 1))
  fi
done
echo "stream comparison of $reference_netlist and $ihp_netlist: $same passed, $differ failed"
[ "$same" -gt 0 ] && [ "$differ" -eq 0 ]
