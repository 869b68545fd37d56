#!/bin/sh
# Targets that signoff does not measure
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
database=${1:-build/scu/final.odb}
placed=${2:-build/scu/5_place.odb}
build=${BUILD_DIR:-build/measure}
mkdir -p "$build"
verdicts="$build/verdicts.txt"
: > "$verdicts"

cd "$root"
for file in "$database" "$placed"; do
  if [ ! -f "$file" ]; then
    echo "measure: FAIL no database at $file"
    exit 1
  fi
done
for corner in placed slow typical fast; do
  if [ "$corner" = placed ]; then measured=$placed; else measured=$database; fi
  MEASURE_DB=$measured MEASURE_CORNER=$corner MEASURE_VERDICTS=$verdicts \
    openroad -no_init -no_splash -exit "$here/measure.tcl" > "$build/$corner.log" 2>&1 || {
      tail -5 "$build/$corner.log"; echo "FAIL session at $corner" >> "$verdicts"; }
  grep '^measure: ' "$build/$corner.log" || true
done

passed=$(grep -c '^PASS' "$verdicts" || true)
failed=$(grep -c '^FAIL' "$verdicts" || true)
echo "measure: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
