#!/bin/bash
# usage: tests/scan_shift.sh [NETLIST]
# SIMULATE and RTL_SIMULATE are the simulator's commands for the netlist and for
# the RTL, each up to its file list (tools/checks.mk sets them); SCAN_FOLDER moves
# the work folder and STITCH_LOG the chain lengths
set -u
cd "$(dirname "$0")/.."

netlist=${1:-$(ls build/flow/[3-6]_*.v 2>/dev/null | sort | tail -1)}
folder=${SCAN_FOLDER:-build/checks/scan}
stitch_log=${STITCH_LOG:-build/flow/3_2_scan_stitch.log}
test -n "${SIMULATE:-}" || { echo "FAIL no simulator command in SIMULATE"; exit 1; }
test -s "$netlist" || { echo "FAIL no netlist at '$netlist'"; exit 1; }
test -s "$stitch_log" || { echo "FAIL no stitch log at $stitch_log"; exit 1; }
rm -rf "$folder" && mkdir -p "$folder"
echo "netlist $netlist"

# chain lengths as stitched
grep '^scan chain [0-7]: [0-9]* cells' "$stitch_log" | sed 's/^scan chain \([0-7]\): \([0-9]*\) cells/\1 \2/' > "$folder/stitched.txt"
test "$(wc -l < "$folder/stitched.txt")" -eq 8 || { echo "FAIL $stitch_log gives $(wc -l < "$folder/stitched.txt") of 8 chains"; exit 1; }

# chains as the netlist holds them, from scan_in through every SCD to scan_out
python3 - "$netlist" "$folder/stitched.txt" "$folder" > "$folder/trace.log" <<'EOF'
import re
import sys

netlist, stitched, folder = sys.argv[1], sys.argv[2], sys.argv[3]
expected = dict(tuple(map(int, line.split())) for line in open(stitched))

text = re.sub(r'//[^\n]*|/\*.*?\*/', '', open(netlist).read(), flags=re.S)
identifier = r'(?:\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)'
loads = {}
masters = {}
ports = {}
for statement in text.split(';'):
    statement = statement.strip()
    assign = re.match(r'assign\s+(%s)\s*=\s*(%s)$' % (identifier, identifier), statement)
    if assign:
        target, source = (name.strip().lstrip('\\').replace(' ', '') for name in assign.groups())
        loads.setdefault(source, []).append(('assign', target))
        continue
    instance = re.match(r'(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*)\)$', statement, re.S)
    if not instance:
        continue
    master, name, body = instance.groups()
    name = name.lstrip('\\')
    masters[name] = master
    pins = {}
    for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)', body, re.S):
        net = net.strip().lstrip('\\').replace(' ', '')
        if net:
            pins[pin] = net
    ports[name] = pins
    for pin, net in pins.items():
        loads.setdefault(net, []).append((name, pin))

def passes(master):
    if re.match(r'sg13g2_(buf|dlygate)', master):
        return 'A', 'X', 0
    if master.startswith('sg13g2_inv'):
        return 'A', 'Y', 1
    if master.startswith('sg13g2_dllrq'):
        return 'D', 'Q', 0
    return None

# scan inputs reached from a net through buffers, inverters and lockup latches
def reached(net, parity, seen):
    found = []
    for name, pin in loads.get(net, []):
        if name == 'assign':
            if re.fullmatch(r'scan_out\[\d\]', pin):
                found.append(('port', pin, parity))
            found += reached(pin, parity, seen)
            continue
        master = masters[name]
        if master.startswith('sg13g2_sdf') and pin == 'SCD':
            found.append(('flop', name, parity))
        elif passes(master) and pin == passes(master)[0] and name not in seen:
            seen.add(name)
            source, sink, inverts = passes(master)
            if master.startswith('sg13g2_dllrq'):
                found.append(('latch', name, parity))
            if sink in ports[name]:
                target = ports[name][sink]
                if re.fullmatch(r'scan_out\[\d\]', target):
                    found.append(('port', target, parity ^ inverts))
                found += reached(target, parity ^ inverts, seen)
    return found

failures = 0
flops = sorted(name for name, master in masters.items() if master.startswith('sg13g2_sdf') and not name.startswith('spare_'))
chained = 0
position = {}
for k in range(8):
    net = 'scan_in[%d]' % k
    parity = 0
    count = 0
    latches = []
    members = set()
    ending = None
    while ending is None:
        hops = reached(net, parity, set())
        latches += [hop[1] for hop in hops if hop[0] == 'latch']
        hops = [hop for hop in hops if hop[0] != 'latch']
        if len(hops) != 1:
            ending = 'forks to %d scan inputs at %s' % (len(hops), net) if hops else 'stops at %s' % net
            break
        kind, name, parity = hops[0]
        if kind == 'port':
            ending = name
            break
        if name in members:
            ending = 'loops at %s' % name
            break
        members.add(name)
        count += 1
        position[name] = (k, count, parity)
        net = ports[name].get('Q')
        if net is None:
            ending = 'stops at %s, whose Q is open' % name
    chained += count
    line = 'chain %d: %d cells, %d stitched' % (k, count, expected[k])
    if latches:
        line += ', lockup %s' % ' '.join(latches)
    if ending != 'scan_out[%d]' % k:
        failures += 1
        print('FAIL %s, %s' % (line, ending if ending.startswith(('forks', 'stops', 'loops')) else 'ends at ' + ending))
    elif count != expected[k]:
        failures += 1
        print('FAIL %s' % line)
    elif parity:
        failures += 1
        print('FAIL %s, inverted' % line)
    else:
        print('PASS %s' % line)

print('%s %d of %d scan flops on a chain' % ('PASS' if chained == len(flops) else 'FAIL', chained, len(flops)))
if chained != len(flops):
    failures += 1

# every flop's chain, its place counted from scan_in and the inversions ahead of it
with open(folder + '/chains.txt', 'w') as chains:
    for name in sorted(position):
        chains.write('%s %d %d %d\n' % ((name,) + position[name]))

sys.exit(1 if failures else 0)
EOF
traced=$?
cat "$folder/trace.log"

# clock gates, banks and the flops left out of the capture, with a probe module
# for each simulation; a stub probe keeps the flush running without them
probed=1
if [ "$traced" -eq 0 ]; then
  python3 tests/scan_capture.py probes "$netlist" "$folder" && probed=0
fi
test "$probed" -eq 0 || printf 'module scan_capture_probe;\n  task automatic write_pins(int file);\n  endtask\nendmodule\n' > "$folder/capture_probe.sv"

# the workload on the RTL, every cycle's state written by a second top beside the testbench
models=$PDK_ROOT/ihp-sg13g2/libs.ref
recorded=1
if [ "$probed" -eq 0 ] && [ -z "${RTL_SIMULATE:-}" ]; then
  echo "FAIL no simulator command in RTL_SIMULATE"
elif [ "$probed" -eq 0 ]; then
  start=$(date +%s)
  {
    printf '%s\n' --top halftone_tb --top scan_states "+incdir+$folder"
    printf "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_%s.v\n" 512x64_c2_bm_bist 256x64_c2_bm_bist core_behavioral_bm_bist
    printf '%s\n' "$models"/sg13g2_stdcell/verilog/sg13g2_udp.v "$models"/sg13g2_stdcell/verilog/sg13g2_stdcell.v
    python3 -c 'import json; d = json.load(open("design.json")); b = d["bench"]; print("\n".join(["+incdir+" + f for f in b["inc"] + d["inc"]] + d["files"] + b["files"]))'
    echo tests/scan_states.sv
  } > "$folder/rtl_files.f"
  timeout "${SCAN_TIMEOUT:-1800}" $RTL_SIMULATE "$folder/rtl_files.f" +test=workload "+states=$folder/states.txt" \
    > "$folder/workload.log" 2>&1
  status=$?
  if [ "$status" -eq 0 ] && grep -q '^BENCH PASS' "$folder/workload.log"; then
    python3 tests/scan_capture.py patterns "$folder" && recorded=0
  else
    tail -5 "$folder/workload.log"
    echo "FAIL workload run on the RTL, exit $status"
  fi
  echo "workload states $(( $(date +%s) - start )) s"
fi

# flush through every chain, then the captures; the cell models are the kit's
{
  printf '%s\n' "$models"/sg13g2_stdcell/verilog/sg13g2_udp.v "$models"/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  printf "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_%s.v\n" 512x64_c2_bm_bist 256x64_c2_bm_bist core_behavioral_bm_bist
  printf '%s\n' "$netlist" "$folder/capture_probe.sv" tests/scan_shift_tb.sv
} > "$folder/files.f"
lengths=$(awk '{ printf "+length_%d=%d ", $1, $2 }' "$folder/stitched.txt")
start=$(date +%s)
states=
test "$recorded" -eq 0 && states="+patterns=$folder/patterns.txt +observed=$folder/observed.txt"
rm -f "$folder/observed.txt"
timeout "${SCAN_TIMEOUT:-1800}" $SIMULATE "$folder/files.f" $lengths $states > "$folder/simulation.log" 2>&1
simulated=$?
grep -E '^(PASS|FAIL|chain|scan (shift|capture))' "$folder/simulation.log"
echo "simulation $(( $(date +%s) - start )) s, exit $simulated"

compared=1
if [ "$recorded" -eq 0 ] && [ "$simulated" -eq 0 ]; then
  python3 tests/scan_capture.py compare "$folder" > "$folder/compare.log"
  compared=$?
  cat "$folder/compare.log"
fi

if [ "$traced" -ne 0 ] || [ "$simulated" -ne 0 ] || [ "$compared" -ne 0 ] || ! grep -q '^scan shift passes' "$folder/simulation.log"; then
  grep -qE '^(PASS|FAIL|scan (shift|capture))' "$folder/simulation.log" || tail -20 "$folder/simulation.log"
  echo "scan shift check fails"
  exit 1
fi
echo "scan shift check passes"
