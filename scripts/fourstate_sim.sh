#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# fourstate_sim.sh
# Four-state simulation of the control outputs after reset
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

# Arguments
usage="usage: fourstate_sim.sh [--patch FILE | --netlist FILE] [--work DIR]"
patch_file=""
netlist=""
work=build/scan/fourstate
while [ $# -gt 0 ]; do
    case $1 in
        --patch)   patch_file=$2; shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --work)    work=$2; shift 2 ;;
        *)         echo "$usage"; exit 2 ;;
    esac
done

fail() {
    echo "fourstate_sim: $1"
    echo "0 passed, 1 failed"
    exit 1
}

# Tools and work directory
for tool in yosys iverilog vvp patch; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
rm -rf "$work"
mkdir -p "$work"

kit_cells=tests/fourstate/kit_cells.v
macros=$(echo macros/*.sv)
models=""

# ============================================================================
# Design under test
# ============================================================================

if [ -n "$netlist" ]; then
    # Netlist on kit cell models
    [ -f "$netlist" ] || fail "$netlist does not exist"
    stdcells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
    models=$(echo "$stdcells"/asap7sc7p5t_*_RVT_TT_*.v)
    [ -f "${models%% *}" ] || fail "no cell models under $stdcells"

    # Repair brings in LVT and SLVT cells, which have no models in the kit.
    # Their functions equal the RVT cells', so the RVT modules are copied
    # under their names, less the primitives and the cells of kit_cells.v.
    defined=$(grep -o '^module [A-Za-z0-9_]*' $kit_cells | cut -d' ' -f2 | tr '\n' ' ')
    rvt_models=$models
    for flavour in L SL; do
        awk -v flavour="$flavour" -v defined="$defined" '
            BEGIN { print "`timescale 1ns / 1ps"; split(defined, names, " "); for (i in names) skip[names[i]] = 1 }
            /^module / { name = $2; sub(/[ (;].*/, "", name); sub(/_ASAP7_75t_R$/, "_ASAP7_75t_" flavour, name); copying = !(name in skip) }
            copying { line = $0; gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" flavour, line); print line }
            /^endmodule/ { copying = 0 }
        ' $rvt_models > "$work/cells_$flavour.v"
        grep -q "^module " "$work/cells_$flavour.v" || fail "no $flavour cell models could be made"
        models="$models $work/cells_$flavour.v"
    done
    design=$netlist
else
    # RTL, patched if asked
    sources=rtl
    if [ -n "$patch_file" ]; then
        mkdir -p "$work/tree"
        cp -r rtl "$work/tree/rtl"
        patch -s -p1 -d "$work/tree" < "$patch_file" || fail "$patch_file does not apply to rtl/"
        sources=$work/tree/rtl
    fi

    # Icarus 13 cannot elaborate a variable select into a multi-dimensional
    # packed array (core_port, snoop_slice, line_buffer), so Yosys elaborates
    # the RTL and Icarus runs what it writes. An unknown select then merges
    # both inputs of a multiplexer where an if statement would take the else
    # branch, which can only add unknowns.
    blackboxes=""
    for module in ICGx5_ASAP7_75t_SL INVx2_ASAP7_75t_SL AO22x2_ASAP7_75t_SL fakeram7_64x256 fakeregfile_128x64; do
        blackboxes="$blackboxes --blackboxed-module $module"
    done
    files="$(echo "$sources"/*_pkg.sv) $(ls "$sources"/*.sv | grep -v '_pkg\.sv$' | tr '\n' ' ')"
    design=$work/davao_scu_rtl.v

    # A bit-wise multiplexer ($bwmux) has no Verilog form that Icarus reads,
    # so it is written as and-or logic, which can only add unknowns.
    timeout 300 yosys -q -l "$work/yosys.log" -p "read_slang --top davao_scu $blackboxes $files $kit_cells $macros; proc; bwmuxmap; opt_clean; write_verilog -noattr $design" \
        >/dev/null 2>&1 || fail "Yosys could not elaborate the RTL, see $work/yosys.log"
fi

# ============================================================================
# Simulation
# ============================================================================

timeout 300 iverilog -g2012 -o "$work/fourstate.vvp" -s fourstate_tb \
    tests/fourstate/fourstate_tb.sv "$design" $kit_cells $macros $models > "$work/iverilog.log" 2>&1 \
    || { grep -v "warning\|sorry: ifnone" "$work/iverilog.log" | head -n 20; fail "Icarus could not compile the bench"; }

timeout 600 vvp -n "$work/fourstate.vvp" > "$work/simulation.log" 2>&1
status=$?
grep -E "^(PASS|FAIL) |^[0-9]+ passed, [0-9]+ failed$" "$work/simulation.log"
[ $status -eq 0 ] || fail "the simulation ended with status $status, see $work/simulation.log"

# Result
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$work/simulation.log" | tail -n 1)
[ -n "$summary" ] || fail "the bench printed no result, see $work/simulation.log"
case $summary in
    *" 0 failed") exit 0 ;;
    *)            exit 1 ;;
esac
