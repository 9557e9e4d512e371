#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL, last lines of build/ci/$name.log:"
    tail -25 "build/ci/$name.log" | sed 's/^/   /'
  fi
}

step kit-cells bash tests/check_kit_cells.sh
step kit-cells-case bash -c '! bash tests/check_kit_cells.sh tests/cases/kit_cell_outside_wrapper.v'
step design-140 bash -c 'touch design.json && make -s design_140.json && git diff --exit-code design_140.json'
step signoff-function bash -c 'signoff run signoff/halftone_engine.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff_ci | tee build/ci/signoff_function.out; tail -1 build/ci/signoff_function.out | grep -q "^SIGNOFF PARTIAL"'
step four-state make xcheck
step flow make flow-ci
step scan-shift make scan-shift

if ((failed > 0)); then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
