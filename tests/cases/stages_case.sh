#!/usr/bin/env bash
# Test of scripts/stages.py on a small tree of its own: outputs are kept while their inputs keep
# their content, whatever their dates, and removed with every later stage once an input's content
# changes.
set -eu
cd "$(dirname "$0")/../.."
root=build/cases/stages
rm -rf "$root"
for path in rtl/common rtl/slice rtl/macros rtl/top flow/oce_slice flow/oce_top flow/scripts eco flow/eco tb; do
    mkdir -p "$root/$path"
    echo "$path" > "$root/$path/file.txt"
done
mkdir -p "$root/constraints" "$root/scripts"
for path in constraints/oce_slice_func.sdc constraints/oce_slice_shift.sdc constraints/oce_top_func.sdc \
        constraints/oce_top_shift.sdc scripts/flat_timing.tcl flow/eco.mk flow/eco/eco_steps.tcl \
        flow/oce_top/route_repair.tcl flow/oce_top/route_repair_extract.tcl flow/oce_top/route_repair_route.tcl \
        flow/oce_top/hold_trim.tcl flow/oce_top/clock_trim.tcl flow/oce_top/flat_boundary.tcl \
        flow/oce_top/flat_swap.tcl flow/oce_top/boundary_repeat.tcl flow/oce_top/top_vt_swap.tcl \
        flow/oce_top/top_vt_shift.tcl flow/oce_top/vt_twin.tcl; do
    echo "$path" > "$root/$path"
done
top_base="$root/build/oce_top/results/asap7/oce_top/base"
outputs() {
    mkdir -p "$root/build/oce_slice/results/asap7/oce_slice/base" "$top_base" \
        "$root/build/oce_slice/results/asap7/oce_slice/b0" "$root/build/oce_top/results/asap7/oce_top/b0" "$root/build/b0"
    touch "$top_base/3_place.odb" "$top_base/5_route.odb" "$top_base/5_4_round1.odb" "$top_base/5_4_repaired.txt" \
        "$top_base/6_final.odb"
}
fail() { echo "stages case: FAIL: $*"; exit 1; }

# No key kept: every output goes
outputs
python3 scripts/stages.py sync --root "$root" > "$root.log"
[ ! -e "$root/build/oce_slice" ] && [ ! -e "$root/build/oce_top" ] && [ ! -e "$root/build/b0" ] \
    || fail "outputs kept with no key"
# Same content, new dates: every output stays
outputs
touch "$root/rtl/slice/file.txt" "$root/flow/oce_top/file.txt"
python3 scripts/stages.py sync --root "$root" >> "$root.log"
[ -d "$root/build/oce_slice" ] && [ -d "$root/build/oce_top/results/asap7/oce_top/base" ] && [ -d "$root/build/b0" ] \
    || fail "outputs removed although no input changed"
[ "$(stat -c %Y "$root/rtl/slice/file.txt")" = 946684800 ] || fail "an input file was not dated"
# A changed final swap script: the rounds stay, the swaps' end mark, the final views and the B0 top go
echo changed >> "$root/flow/oce_top/top_vt_swap.tcl"
python3 scripts/stages.py sync --root "$root" >> "$root.log"
[ -f "$top_base/5_4_round1.odb" ] && [ -f "$top_base/5_route.odb" ] || fail "a round went for a change of the final swaps"
[ ! -e "$top_base/5_4_repaired.txt" ] && [ ! -e "$top_base/6_final.odb" ] && [ ! -e "$root/build/oce_top/results/asap7/oce_top/b0" ] \
    || fail "the final views or the B0 top were kept after a change of the final swaps"
[ -d "$root/build/oce_slice/results/asap7/oce_slice/b0" ] || fail "the B0 slice was removed for a change of the final swaps"
outputs
# A changed repair script: the rounds, the final views and the B0 top go, the top's earlier stages
# and the B0 slice stay
echo changed >> "$root/flow/oce_top/route_repair_route.tcl"
python3 scripts/stages.py sync --root "$root" >> "$root.log"
[ -f "$top_base/3_place.odb" ] && [ -f "$top_base/5_route.odb" ] || fail "the top's earlier stages went for a change of its repair"
[ ! -e "$top_base/5_4_round1.odb" ] && [ ! -e "$top_base/6_final.odb" ] && [ ! -e "$root/build/oce_top/results/asap7/oce_top/b0" ] \
    || fail "a round, the final views or the B0 top were kept after a change of the repair"
[ -d "$root/build/oce_slice/results/asap7/oce_slice/base" ] || fail "the slice was removed for a change of the top's repair"
[ -d "$root/build/oce_slice/results/asap7/oce_slice/b0" ] && [ -d "$root/build/b0" ] \
    || fail "the B0 slice was removed for a change of the top's repair"
outputs
# A changed top input: the top and the B0 top go, the slice and the B0 slice stay
echo changed >> "$root/flow/oce_top/file.txt"
python3 scripts/stages.py sync --root "$root" >> "$root.log"
[ -d "$root/build/oce_slice/results/asap7/oce_slice/base" ] || fail "the slice was removed for a change of the top"
[ ! -e "$root/build/oce_top" ] || fail "the top or the B0 top was kept after a change of the top"
[ -d "$root/build/oce_slice/results/asap7/oce_slice/b0" ] && [ -d "$root/build/b0" ] \
    || fail "the B0 slice was removed for a change of the top"
# A changed slice input: the slice and both B0 stages go too
outputs
echo changed >> "$root/rtl/slice/file.txt"
python3 scripts/stages.py sync --root "$root" >> "$root.log"
[ ! -e "$root/build/oce_slice" ] && [ ! -e "$root/build/oce_top" ] && [ ! -e "$root/build/b0" ] \
    || fail "outputs kept after a change of the slice"
# A missing input cannot be hashed
rm -r "$root/eco"
if python3 scripts/stages.py sync --root "$root" >> "$root.log" 2>&1; then
    fail "sync ran without an input folder"
fi
grep -q "stages: cannot run: no input eco" "$root.log" || fail "no message for the missing input"
echo "stages case: kept on dates, removed on content, the repair alone on its scripts, the rounds kept for the final swaps, the B0 slice kept for the top, stopped on a missing input: PASS"
