#!/bin/bash
# Result-order check: the self-checking bench with tests/order/qrd_result_order_check.sv
# bound into the slot tracker, in Verilator.
#
#   tests/order/run.sh BUILD        the check and its negative run
#
# The mixed_modes run must pass the bench, raise no ORDER error, and show
# Cholesky results that overtake a QR group still in flight: otherwise the run
# does not exercise the case it is there for, and the check fails. The qr run,
# whose groups all have one latency, shows no overtaking, so the same judgement
# must fail on it; if it passed there, the check could not fail, and the script
# fails.
#
# ORDER_RTL runs the bench on a modified copy of rtl/ (see naive_strip.py); the
# verdict is then that of the mixed_modes run alone.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/order}
rtl=${ORDER_RTL:-$root/rtl}

verdict() {
  echo "ORDER FAIL $1"
  exit 1
}

command -v verilator > /dev/null || verdict "verilator not found"
command -v python3 > /dev/null || verdict "python3 not found"
mkdir -p "$build" || verdict "cannot create $build"

# Sources as design.json lists them, from $rtl, with the macro models
mapfile -t sources < <(python3 - "$root" "$rtl" <<'EOF'
import json, os, sys
root, rtl = sys.argv[1], sys.argv[2]
design = json.load(open(os.path.join(root, "design.json")))
for name in design["files"]:
    assert name.startswith("rtl/"), name
    print(os.path.join(rtl, name[len("rtl/"):]))
for name in design["bench"]["files"]:
    print(os.path.join(root, name))
EOF
)
[ ${#sources[@]} -gt 10 ] || verdict "no source list from design.json"
for file in "${sources[@]}"; do
  [ -f "$file" ] || verdict "missing source $file"
done

# Build
rm -rf "$build/obj"
timeout 1200 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
  --x-initial unique --x-assign unique --output-split-cfuncs 1000 -j 4 \
  --Mdir "$build/obj" --top-module qrd_tb -o bench \
  "$rtl"/models/*.v "${sources[@]}" "$root/tests/order/qrd_result_order_check.sv" \
  > "$build/build.log" 2>&1
status=$?
[ $status -eq 0 ] && [ -x "$build/obj/bench" ] || verdict "build: verilator exit $status, log in $build/build.log"

# One run: its log, and PASS or a reason on the last line of $build/NAME.verdict
run() {
  local name=$1
  shift
  (cd "$root" && timeout 300 "$build/obj/bench" +verilator+seed+1 "$@" +period_ns=1.01725) \
    > "$build/$name.log" 2>&1
  local status=$?
  local line
  line=$(grep '^ORDER groups' "$build/$name.log" | tail -1)
  if grep -q 'ORDER:' "$build/$name.log"; then
    grep -m1 -o 'ORDER:.*' "$build/$name.log"
  elif [ -z "$line" ]; then
    echo "no ORDER line (bench exit $status)"
  elif ! grep -qx 'BENCH PASS' "$build/$name.log" || grep -q 'BENCH FAIL' "$build/$name.log"; then
    echo "the bench did not pass (exit $status)"
  else
    local over
    over=$(echo "$line" | sed -n 's/.* cholesky_over_qr \([0-9]*\) .*/\1/p')
    if [ -z "$over" ]; then
      echo "unparsed line: $line"
    elif [ "$over" -eq 0 ]; then
      echo "no Cholesky result overtook a QR group ($line)"
    else
      echo "PASS"
    fi
  fi
}

mixed=$(run mixed_modes +test=mixed_modes)
grep '^ORDER groups' "$build/mixed_modes.log" | sed 's/^/mixed_modes: /'
if [ -n "${ORDER_RTL:-}" ]; then
  [ "$mixed" = PASS ] || verdict "mixed_modes on $rtl: $mixed"
  echo "ORDER PASS mixed_modes on $rtl"
  exit 0
fi
[ "$mixed" = PASS ] || verdict "mixed_modes: $mixed"

negative=$(run qr +test=qr +seed=1)
grep '^ORDER groups' "$build/qr.log" | sed 's/^/qr: /'
case $negative in
  "no Cholesky result overtook"*) echo "negative run qr fails as it must: $negative" ;;
  PASS) verdict "the judgement passes a run with no Cholesky group, so it cannot fail" ;;
  *) verdict "negative run qr: $negative" ;;
esac
echo "ORDER PASS"
