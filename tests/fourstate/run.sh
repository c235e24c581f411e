#!/bin/bash
# Four-state reset run of qrd_top in Icarus Verilog
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/fourstate}
shift $(( $# > 0 ? 1 : 0 ))

# FOURSTATE_RTL runs the bench on a modified copy of rtl/
rtl=${FOURSTATE_RTL:-$root/rtl}

verdict() {
  echo "FOURSTATE FAIL $1"
  exit 1
}

# Icarus 13 or later, with its own vvp
icarus=$(command -v iverilog) || verdict "iverilog not found"
version=$("$icarus" -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -1)
if [ -z "$version" ] || [ "$version" -lt 13 ]; then
  verdict "$icarus is version ${version:-unknown}, 13 or later is needed"
fi
vvp=$(dirname "$icarus")/vvp
[ -x "$vvp" ] || verdict "no vvp beside $icarus"

mkdir -p "$build" || verdict "cannot create $build"

# Compile
# The adder tree and the prefix adder are replaced by sum models, because
# Icarus needs more than five minutes to elaborate them in 16 tiles and a
# few seconds for everything else.
sources=("$rtl"/qrd_pkg.sv "$rtl"/common/*.sv)
for file in "$rtl"/tile/*.sv; do
  case $(basename "$file") in
    qrd_dadda_tree.sv | qrd_prefix_adder.sv) ;;
    *) sources+=("$file") ;;
  esac
done
sources+=(
  "$rtl"/top/*.sv
  "$rtl"/models/*.v
  "$root"/tests/fourstate/qrd_dadda_tree_model.sv
  "$root"/tests/fourstate/qrd_prefix_adder_model.sv
  "$root"/tests/fourstate/qrd_fourstate_monitor.sv
  "$root"/tests/fourstate/qrd_fourstate_tb.sv
)
rm -f "$build/fourstate.vvp"
timeout 300 "$icarus" -g2012 -o "$build/fourstate.vvp" -s qrd_fourstate_tb "${sources[@]}" > "$build/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$build/fourstate.vvp" ]; then
  grep -v "sorry: constant selects\|cannot be synthesized\|must compare against a constant" "$build/compile.log"
  verdict "build: iverilog exit $status, log in $build/compile.log"
fi

# Simulate
# vvp -N turns the bench's $stop on a failure into exit code 1.
timeout 300 "$vvp" -N "$build/fourstate.vvp" +cases="$root/tests/cases" "$@" 2>&1 | tee "$build/sim.log"
status=${PIPESTATUS[0]}
line=$(grep '^FOURSTATE ' "$build/sim.log" | tail -1)
[ -n "$line" ] || verdict "no verdict from the simulation (vvp exit $status)"
if [ "$line" = "FOURSTATE PASS" ]; then
  [ $status -eq 0 ] || verdict "vvp exit $status after the pass line"
  echo "$line"
  exit 0
fi
echo "$line"
exit 1
