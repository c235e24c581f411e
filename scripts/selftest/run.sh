#!/bin/bash
# Self-test of the own checks: each must pass its good input and fail each bad one for the planned reason
# Run through make checks-selftest, which sets the inputs.

set -u -o pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=$SELFTEST_WORK
inputs=$work/inputs
logs=$work/logs
threads=${SELFTEST_THREADS:-2}
rm -rf "$inputs" "$logs"
mkdir -p "$inputs" "$logs"

openroad_run() {
  timeout 1h openroad -no_init -no_splash -threads "$threads" -exit "$@"
}
sta_run() {
  timeout 1h sta -no_init -no_splash -threads "$threads" -exit "$@"
}

passed=0
failed=0

# expect pass|fail NAME REASON COMMAND...: a failure counts only if its log
# matches REASON, so that a check that fails for another cause is caught.
expect() {
  local want=$1 name=$2 reason=$3
  shift 3
  local log=$logs/$name.log got
  if "$@" > "$log" 2>&1; then got=pass; else got=fail; fi
  if [ "$got" = fail ] && [ "$want" = fail ] && ! grep -Eq "$reason" "$log"; then
    got="fail for another reason"
  fi
  if [ "$got" = "$want" ]; then
    passed=$((passed + 1))
    echo "ok     $name: $want"
  else
    failed=$((failed + 1))
    echo "WRONG  $name: expected $want, got $got ($log)"
    grep -E '^(FAIL|flat|clk|axi_clk|Tile clock)' "$log" | head -n 5 | sed 's/^/         /'
  fi
}

bad_db() {
  BAD_KIND=$1 BAD_IN=$2 BAD_OUT=$3 openroad_run scripts/selftest/bad_db.tcl > "$logs/make_$1.log" 2>&1
}

# Databases
cp "$SELFTEST_TILE_ODB" "$inputs/tile.odb"
cp "$SELFTEST_TOP_ODB" "$inputs/top.odb"
bad_db slvt "$inputs/tile.odb" "$inputs/tile_slvt.odb"
bad_db slvt "$inputs/top.odb" "$inputs/top_slvt.odb"
bad_db crowded "$inputs/tile.odb" "$inputs/tile_crowded.odb"
bad_db no_strip "$inputs/top.odb" "$inputs/top_tiles_only.odb"
bad_db moved_tile "$inputs/top_tiles_only.odb" "$inputs/top_moved_tile.odb"
bad_db detour "$inputs/top_tiles_only.odb" "$inputs/top_detour.odb"

# SLVT share at both levels
vt_share() {
  TILE_ODB=$1 openroad_run scripts/tile_vt_share.tcl
}
expect pass vt_tile "" vt_share "$inputs/tile.odb"
expect fail vt_tile_slvt "SLVT is .* over 28%" vt_share "$inputs/tile_slvt.odb"
expect pass vt_top "" vt_share "$inputs/top.odb"
expect fail vt_top_slvt "SLVT is .* over 28%" vt_share "$inputs/top_slvt.odb"

# Tile utilization, in the tile flow's environment
floorplan() {
  $SELFTEST_MAKE checks-tile-floorplan CHECKS_FLOORPLAN_ODB="$1"
}
expect pass floorplan_tile "" floorplan "$inputs/tile.odb"
expect fail floorplan_tile_crowded "FAIL: utilization" floorplan "$inputs/tile_crowded.odb"

# Tile clock spread, on the slow view's log and on a copy with its latest
# register 5 ps later
spread() {
  python3 scripts/tile_clock_spread.py "$1"
}
cp "$SELFTEST_TILE_VIEW_LOG" "$inputs/abstract_slow.log"
python3 - "$inputs/abstract_slow.log" "$inputs/abstract_slow_wide.log" <<'WIDEN' || { echo "cannot make the wide log"; exit 1; }
import re, sys
text = open(sys.argv[1]).read()
wide = re.sub(r"(Clock insertion at slow: mean [0-9.]+ ps, [0-9.]+ to )([0-9.]+)",
              lambda match: f"{match.group(1)}{float(match.group(2)) + 5:.1f}", text)
if wide == text:
    sys.exit(1)
open(sys.argv[2], "w").write(wide)
WIDEN
expect pass tile_spread "" spread "$inputs/abstract_slow.log"
expect fail tile_spread_wide "FAIL: the tile's clock spread" spread "$inputs/abstract_slow_wide.log"
expect fail tile_spread_missing "FAIL: cannot read" spread "$inputs/none.log"

# Channel crossings. The top as placed may still miss the rule on its
# strip nets, so the good input keeps only the crossings between tiles.
channels() {
  CHANNEL_ODB=$1 openroad_run scripts/channel_check.tcl
}
expect pass channels_tiles_only "" channels "$inputs/top_tiles_only.odb"
expect fail channels_moved_tile "u_tile_12/.* bends 0.216 um" channels "$inputs/top_moved_tile.odb"
expect fail channels_detour "bends 1.000 um" channels "$inputs/top_detour.odb"

# Flat timing and the clock tree, on copies of the netlists and parasitics
for level in top tile; do
  source=$([ $level = top ] && echo "$SELFTEST_FLAT_TOP" || echo "$SELFTEST_FLAT_TILE")
  mkdir -p "$inputs/flat_$level/layout" "$inputs/flat_$level/parasitics"
  cp "$source/layout/final.v" "$inputs/flat_$level/layout/"
  cp "$source/parasitics/SS.spef" "$source/parasitics/FF.spef" "$inputs/flat_$level/parasitics/"
done

# The first standard cell of the tile becomes one that no library holds
mkdir -p "$inputs/unlinked/layout"
ln -sf "$inputs/flat_tile/parasitics" "$inputs/unlinked/parasitics"
awk '!done && /^ [A-Za-z0-9]+_ASAP7_75t_(L|R|SL) / { sub(/^ [A-Za-z0-9]+_ASAP7_75t_(L|R|SL) /, " MISSINGx1_ASAP7_75t_L "); done = 1 }
     { print }' "$inputs/flat_tile/layout/final.v" > "$inputs/unlinked/layout/final.v"
if cmp -s "$inputs/flat_tile/layout/final.v" "$inputs/unlinked/layout/final.v"; then
  echo "cannot make the unlinked netlist"
  exit 1
fi

# Every capacitance of the tile four times larger, which costs setup slack
mkdir -p "$inputs/heavy/parasitics"
ln -sf "$inputs/flat_tile/layout" "$inputs/heavy/layout"
for corner in SS FF; do
  awk '/^\*CAP/ { capacitance = 1; print; next }
       /^\*(RES|END|CONN|D_NET)/ { capacitance = 0 }
       capacitance && /^[0-9]/ { $NF = $NF * 4 }
       { print }' "$inputs/flat_tile/parasitics/$corner.spef" > "$inputs/heavy/parasitics/$corner.spef"
done
# The tile's first net without its parasitics
mkdir -p "$inputs/unannotated/parasitics"
ln -sf "$inputs/flat_tile/layout" "$inputs/unannotated/layout"
for corner in SS FF; do
  awk '/^\*D_NET / && !dropped { skipping = 1; dropped = 1 }
       !skipping { print }
       skipping && /^\*END/ { skipping = 0 }' \
    "$inputs/flat_tile/parasitics/$corner.spef" > "$inputs/unannotated/parasitics/$corner.spef"
done
mkdir -p "$inputs/empty"

flat() {
  FLAT_TOP=$1 FLAT_TILE=$2 FLAT_MODE=func FLAT_CORNER=SS FLAT_CLOCKS=$SELFTEST_FLAT_CLOCKS \
    FLAT_THREADS=$threads FLAT_REPORTS=$work/flat/$3 sta_run scripts/flat_timing.tcl
}
expect pass flat "" flat "$inputs/flat_top" "$inputs/flat_tile" good
expect fail flat_missing "FAIL: cannot read" flat "$inputs/empty" "$inputs/flat_tile" missing
expect fail flat_unlinked "FAIL: cannot link" flat "$inputs/flat_top" "$inputs/unlinked" unlinked
expect fail flat_heavy "FAIL: negative setup slack" flat "$inputs/flat_top" "$inputs/heavy" heavy
expect fail flat_unannotated "FAIL: [0-9]+ drivers lack parasitics" flat "$inputs/flat_top" "$inputs/unannotated" unannotated

# Shift, with scan_en free as constrained and with it held high
flat_shift() {
  FLAT_TOP=$1 FLAT_TILE=$2 FLAT_MODE=shift FLAT_CORNER=SS FLAT_CLOCKS=$SELFTEST_FLAT_CLOCKS FLAT_SDC=$3 \
    FLAT_THREADS=$threads FLAT_REPORTS=$work/flat/$4 sta_run scripts/flat_timing.tcl
}
sed '/^set_case_analysis 1 \[get_ports scan_mode\]/a set_case_analysis 1 [get_ports scan_en]' \
  constraints/qrd_top_scan.sdc > "$inputs/scan_en_held.sdc"
if cmp -s constraints/qrd_top_scan.sdc "$inputs/scan_en_held.sdc"; then
  echo "self-test: could not hold scan_en in a copy of the shift constraints"
  exit 1
fi
expect pass flat_shift "" flat_shift "$inputs/flat_top" "$inputs/flat_tile" constraints/qrd_top_scan.sdc shift
expect fail flat_shift_held "FAIL: [0-9]+ of [0-9]+ scan enable pins" \
  flat_shift "$inputs/flat_top" "$inputs/flat_tile" "$inputs/scan_en_held.sdc" shift_held

clock_tree() {
  FLAT_TOP=$1 FLAT_TILE=$2 FLAT_MODE=func FLAT_CORNER=SS FLAT_THREADS=$threads \
    FLAT_REPORTS=$work/clock/$3 sta_run scripts/clock_tree_check.tcl
}
expect pass clock_tree "" clock_tree "$inputs/flat_top" "$inputs/flat_tile" good
expect fail clock_tree_missing "FAIL: cannot read" clock_tree "$inputs/flat_top" "$inputs/empty" missing
expect fail clock_tree_heavy "FAIL: clk (insertion|skew)" clock_tree "$inputs/flat_top" "$inputs/heavy" heavy

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
