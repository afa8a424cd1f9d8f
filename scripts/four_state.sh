#!/usr/bin/env bash
# Four-state reset simulation of the top in Icarus Verilog

set -euo pipefail
cd "$(dirname "$0")/.."

# Take --netlist, which runs the synthesized netlists of both levels in place of the RTL
netlist=0
if [ "${1:-}" = "--netlist" ]; then
    netlist=1
    shift
fi

# Take --swap DESIGN_FILE CASE_FILE, which builds a bad input, and pass the rest to the simulation
if [ "$netlist" -eq 1 ]; then
    out=${FOUR_STATE_DIR:-build/four_state_netlist}
else
    out=${FOUR_STATE_DIR:-build/four_state}
fi
swap_file=""
swap_case=""
if [ "${1:-}" = "--swap" ]; then
    swap_file=$2
    swap_case=$3
    shift 3
fi
mkdir -p "$out"
rm -f "$out/run.log" "$out/oce_reset_x_tb.vvp"
echo "four-state: building in $out"

# Take the kit's SRAM model with a replacing write and without its specify block
# The kit's model ORs a write into the stored word, so a word that starts unknown would stay
# unknown, and Icarus refuses the model's edge-sensitive path declaration.
kit_verilog=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
kit_model=$kit_verilog/fakeram_256x128.v
sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/^ *specify/,/^ *endspecify/d' "$kit_model" \
    > "$out/fakeram_256x128.v"
if ! grep -q 'mem\[addr_in\] <= wd_in;' "$out/fakeram_256x128.v"; then
    echo "four-state: FAIL, the write in $kit_model is not the one this script corrects"
    exit 1
fi

# List the top's RTL from its design description, or the netlists of both levels
# FOUR_STATE_DESIGN and FOUR_STATE_SOURCE name another revision's description and its copy of
# rtl/ and tb/ (B0's patched copy).
design=${FOUR_STATE_DESIGN:-design.json}
source_dir=${FOUR_STATE_SOURCE:-.}
for file in "$design" "$source_dir/tb/oce_reset_x_tb.sv" "$source_dir/rtl/macros/fakeram7_128x64.sv"; do
    if [ ! -f "$file" ]; then
        echo "four-state: FAIL, $file is missing"
        exit 1
    fi
done
echo "four-state: design $design, bench and memory model from $source_dir"
if [ "$netlist" -eq 1 ]; then
    top_netlist=${FOUR_STATE_TOP_NETLIST:-build/oce_top/results/asap7/oce_top/base/1_2_yosys.v}
    slice_netlist=${FOUR_STATE_SLICE_NETLIST:-build/oce_slice/results/asap7/oce_slice/base/1_2_yosys.v}
    design_files=("$top_netlist" "$slice_netlist")
else
    mapfile -t design_files < <(python3 -c 'import json; print("\n".join(json.load(open("'"$design"'"))["files"]))')
fi

# Swap in the bad input if asked
files=()
swapped=0
for file in "${design_files[@]}"; do
    if [ "$file" = "$swap_file" ]; then
        files+=("$swap_case")
        swapped=1
        echo "four-state: $swap_case in place of $file"
    else
        files+=("$file")
    fi
done
if [ -n "$swap_file" ] && [ "$swapped" -ne 1 ]; then
    echo "four-state: FAIL, $swap_file is not among the design files"
    exit 1
fi

# Stop on a missing design file
for file in "${files[@]}"; do
    if [ ! -f "$file" ]; then
        echo "four-state: FAIL, $file is missing"
        exit 1
    fi
done

# Build the kit's cell models for each Vt flavor the netlists use
# The kit ships RVT models only, and the LVT and SLVT cells have the same functions. The specify
# blocks are dropped, and plain assigns drive the delayed inputs that the timing checks would.
cells=()
if [ "$netlist" -eq 1 ]; then
    kit_cells=("$kit_verilog"/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v
               "$kit_verilog"/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v)
    for file in "${kit_cells[@]}"; do
        if [ ! -f "$file" ]; then
            echo "four-state: FAIL, the cell model $file is missing"
            exit 1
        fi
    done
    for flavor in R L SL; do
        FLAVOR=$flavor perl -ne '
            next if /^\s*specify\b/ .. /^\s*endspecify\b/;
            s/_ASAP7_75t_R\b/_ASAP7_75t_$ENV{FLAVOR}/g;
            print;
            if (/^\s*wire (delayed_\w+(?:, delayed_\w+)*);/ && !/__bar/) {
                print "\tassign $_ = ", s/^delayed_//r, ";\n" for split /, /, $1;
            }' "${kit_cells[@]}" > "$out/cells_$flavor.v"
        cells+=("$out/cells_$flavor.v")
    done
    echo "four-state: cell models for R, L and SL built from ${#kit_cells[@]} kit files"
fi

# Compile and run
echo "four-state: compiling ${#files[@]} design files with iverilog -g2012"
if ! iverilog -g2012 -o "$out/oce_reset_x_tb.vvp" -s oce_reset_x_tb "${cells[@]}" "${files[@]}" \
        "$source_dir/rtl/macros/fakeram7_128x64.sv" "$out/fakeram_256x128.v" "$source_dir/tb/oce_reset_x_tb.sv" \
        > "$out/compile.log" 2>&1; then
    grep -v "sorry: constant selects" "$out/compile.log" || true
    echo "four-state: FAIL, Icarus did not compile the design; see $out/compile.log"
    exit 1
fi
echo "four-state: compiled, $(grep -c "sorry: constant selects" "$out/compile.log" || true) notes on wider sensitivity in $out/compile.log"

# Run, keeping the RTL's assertion reports out of the console
start=$SECONDS
set +e
vvp -n "$out/oce_reset_x_tb.vvp" "$@" 2>&1 | tee "$out/run.log" | grep -v -e '^ERROR: ' -e '^       Time: '
status=${PIPESTATUS[0]}
set -e
echo "four-state: simulation took $((SECONDS - start)) s, exit status $status"

# Count the RTL's own assertions, which Icarus reports but does not stop on
assertions=$(grep -c "^ERROR: " "$out/run.log" || true)
echo "four-state: $assertions RTL assertions failed"
if [ "$status" -ne 0 ] || [ "$assertions" -ne 0 ] || ! grep -qx "FOUR-STATE PASS" "$out/run.log"; then
    echo "four-state: FAIL; see $out/run.log"
    exit 1
fi
echo "four-state: PASS"
