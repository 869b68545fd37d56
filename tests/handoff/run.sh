#!/bin/sh
# Hand-off views read as the SoC's integration reads them
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
self_test=0
if [ "$1" = "--self-test" ]; then
  self_test=1
  shift
fi
views=${1:-build/handoff}
build=${BUILD_DIR:-build/handoff-check}
openroad=${OPENROAD:-openroad}
klayout_python=${PYTHON_EXE:-python3}
limits=${HANDOFF_LIMITS:-signoff/scu.limits.toml}
reference_lef=${HANDOFF_REFERENCE_LEF:-}
cd "$root"
mkdir -p "$build"
build=$(cd "$build" && pwd)

if [ ! -d "$views" ]; then
  echo "handoff-check: FAIL no views at $views"
  exit 1
fi
views=$(cd "$views" && pwd)

report() {
  echo "handoff-check: $*" | tee -a "$out/verdicts.txt"
}

# Run one step, keep its verdicts, and fail it when it crashes or stops early
run_step() {
  label=$1
  log=$2
  shift 2
  echo "handoff-check: $label"
  step_status=0
  "$@" > "$log" 2>&1 || step_status=$?
  grep '^handoff-check: ' "$log" | grep -v ' step finished$' | tee -a "$out/verdicts.txt" || true
  if [ "$step_status" -ne 0 ]; then
    report "FAIL $label ended with status $step_status, see $log"
  elif ! grep -q '^handoff-check: .* step finished$' "$log"; then
    report "FAIL $label stopped early, see $log"
  fi
}

check_step() {
  env CHECK_STEP="$1" CHECK_VIEWS="$views" CHECK_OUT="$out" CHECK_CORNER="$2" CHECK_MODE="$2" \
    CHECK_REFERENCE_LEF="$reference_lef" \
    "$openroad" -no_init -no_splash -exit "$here/check.tcl" < /dev/null
}

# Check one folder of views, writing into another
check_views() {
  views=$1
  out=$2
  mkdir -p "$out"
  : > "$out/verdicts.txt"

  # Fail every view that is missing
  for view in scu.gds scu.lef scu.v scu_physical.v scu_ss.spef scu_ff.spef scu_ss.lib scu_ff.lib \
    scu_func.sdc scu_shift.sdc; do
    if [ ! -s "$views/$view" ]; then
      report "FAIL $view missing or empty"
    fi
  done

  # Take the clocks and port budgets of the functional mode from the specification's limits
  run_step "reading the budgets in $limits" "$out/budgets.log" \
    python3 - "$limits" "$out/budgets.tcl" <<'PYTHON'
import sys
import tomllib

limits, output = sys.argv[1:3]
with open(limits, "rb") as file:
    timing = tomllib.load(file)["timing"]


def ps(pair):
    return " ".join(f"{value * 1000:g}" for value in pair)


clocks = [f"{clock['name']} {{{ps([clock['period_ns']])} {ps(clock['uncertainty_ns'])}}}"
          for clock in timing["clock"] if "func" in clock["modes"]]
ports = [f"{{{{{' '.join(port['name'])}}} {{{ps(port['input_ns'])}}} {{{ps(port['output_ns'])}}}}}"
         for port in timing["port"] if "func" in port["modes"]]
with open(output, "w") as file:
    file.write(f"set budget_clocks {{{' '.join(clocks)}}}\n")
    file.write(f"set budget_ports {{{' '.join(ports)}}}\n")
print(f"handoff-check: {len(clocks)} clocks and {len(ports)} port budgets in {limits}")
print("handoff-check: budgets step finished")
PYTHON

  run_step "reading the abstract" "$out/abstract.log" check_step abstract
  if [ -n "$reference_lef" ]; then
    run_step "comparing the abstract with $reference_lef" "$out/reference.log" check_step reference
  fi
  run_step "comparing the abstract with the GDS" "$out/gds.log" "$klayout_python" "$here/gds.py" "$views" "$out" < /dev/null
  for mode in func shift; do
    run_step "reading scu_$mode.sdc against the netlist" "$out/sdc_$mode.log" check_step sdc "$mode"
  done
  for corner in ss ff; do
    run_step "timing the netlist flat at $corner" "$out/netlist_$corner.log" check_step netlist "$corner"
  done
  for corner in ss ff; do
    run_step "timing the $corner model against the port budgets" "$out/model_$corner.log" check_step model "$corner"
  done

  passed=$(grep -c '^handoff-check: PASS' "$out/verdicts.txt" || true)
  failed=$(grep -c '^handoff-check: FAIL' "$out/verdicts.txt" || true)
  echo "handoff-check: $passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
}

# Move a pin to the far edge, or drop it, in a copy of the abstract
make_fault() {
  awk -v fault="$1" -v pin="$2" '
    $1 == "SIZE" { width = $2 }
    $0 == "  PIN " pin { inside = 1 }
    inside && fault == "missing" { if ($0 == "  END " pin) inside = 0; next }
    inside && $1 == "RECT" {
      size = $4 - $2
      $2 = sprintf("%.3f", width - size)
      $4 = sprintf("%.3f", width)
      $0 = "        " $0
    }
    $0 == "  END " pin { inside = 0 }
    { print }
  '
}

if [ "$self_test" -eq 0 ]; then
  check_views "$views" "$build"
  exit
fi

# Show that the check fails on each fault, and for that pin
good=$views
faults=tests/cases/handoff/faults.tsv
if ! grep -q -v '^#' "$faults"; then
  echo "handoff-check: FAIL self-test: no faults in $faults"
  exit 1
fi
status=0
grep -v '^#' "$faults" | while IFS='	' read -r fault pin; do
  case_dir=$build/$fault
  rm -rf "$case_dir"
  mkdir -p "$case_dir/views"
  for view in "$good"/*; do
    if [ -f "$view" ] && [ "$(basename "$view")" != scu.lef ]; then
      ln -s "$view" "$case_dir/views/"
    fi
  done
  make_fault "$fault" "$pin" < "$good/scu.lef" > "$case_dir/views/scu.lef"
  if cmp -s "$good/scu.lef" "$case_dir/views/scu.lef"; then
    echo "handoff-check: FAIL self-test: the $fault fault left scu.lef as it was"
    exit 1
  fi
  echo "handoff-check: self-test, $fault pin $pin"
  if check_views "$case_dir/views" "$case_dir" > "$case_dir/check.log" 2>&1; then
    echo "handoff-check: FAIL self-test: the views with a $fault pin $pin pass"
    exit 1
  fi
  grep '^handoff-check: FAIL' "$case_dir/check.log" | sed 's/^handoff-check: /  /'
  if ! grep '^handoff-check: FAIL' "$case_dir/check.log" | grep -qF "$pin"; then
    echo "handoff-check: FAIL self-test: the views with a $fault pin $pin fail, but not on $pin"
    exit 1
  fi
  echo "handoff-check: PASS self-test: the $fault pin $pin fails the check"

  # Show that the comparison with the reference fails on the pin too
  if [ -n "$reference_lef" ]; then
    if ! grep '^handoff-check: FAIL' "$case_dir/reference.log" | grep -qF "$pin"; then
      echo "handoff-check: FAIL self-test: the comparison with $reference_lef misses the $fault pin $pin"
      exit 1
    fi
    echo "handoff-check: PASS self-test: the $fault pin $pin fails the comparison with $reference_lef"
  fi
done || status=1
if [ "$status" -eq 0 ]; then
  echo "handoff-check: self-test passed"
fi
exit $status
