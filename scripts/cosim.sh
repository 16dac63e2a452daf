#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# cosim.sh
# RTL against netlist co-simulation under random inputs
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: cosim.sh [--netlist FILE] [--work DIR] [--cycles N] [--seeds N] [--first-seed N] [--jobs N] [--trace] [--build-only | --run-only]"
netlist=build/flow/results/asap7/davao_scu/base/1_2_yosys.v
work=build/cosim
cycles=100000
seeds=2
first_seed=1
jobs=4
trace=0
build_only=0
run_only=0
while [ $# -gt 0 ]; do
    case $1 in
        --netlist)    netlist=$2; shift 2 ;;
        --work)       work=$2; shift 2 ;;
        --cycles)     cycles=$2; shift 2 ;;
        --seeds)      seeds=$2; shift 2 ;;
        --first-seed) first_seed=$2; shift 2 ;;
        --jobs)       jobs=$2; shift 2 ;;
        --trace)      trace=1; shift ;;
        --build-only) build_only=1; shift ;;
        --run-only)   run_only=1; shift ;;
        *)            echo "$usage"; exit 2 ;;
    esac
done

fail() {
    echo "cosim: $1"
    echo "0 passed, 1 failed"
    exit 1
}

for tool in yosys verilator python3 make; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[ -f "$netlist" ] || fail "$netlist does not exist"
mkdir -p "$work"
work=$(cd "$work" && pwd)

objects=$work/obj
if [ $trace -eq 1 ]; then
    objects=$work/obj_trace
fi

# ============================================================================
# Models
# ============================================================================

sources="$(echo rtl/*_pkg.sv) $(ls rtl/*.sv | grep -v '_pkg\.sv$' | tr '\n' ' ')"
if [ $run_only -eq 0 ]; then
    # Cell functions
    lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
    python3 scripts/cell_models.py --netlist "$netlist" --output "$work/cells.v" \
        $lib/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE}_RVT_TT_*.lib.gz $lib/asap7sc7p5t_SEQ_RVT_TT_*.lib \
        $lib/asap7sc7p5t_{AO,INVBUF}_SLVT_TT_*.lib.gz $lib/asap7sc7p5t_SEQ_SLVT_TT_*.lib \
        || fail "no cell models"

    # Netlist under its own module name
    sed 's/^module davao_scu(/module davao_scu_netlist(/' "$netlist" > "$work/netlist.v"
    grep -q '^module davao_scu_netlist(' "$work/netlist.v" || fail "no module davao_scu in $netlist"

    # RTL registers and wires, and the FSM state registers that synthesis recodes
    blackboxes=""
    for module in ICGx5_ASAP7_75t_SL INVx2_ASAP7_75t_SL AO22x2_ASAP7_75t_SL fakeram7_64x256 fakeregfile_128x64; do
        blackboxes="$blackboxes --blackboxed-module $module"
    done
    timeout 600 yosys -q -l "$work/registers.log" -p "
        read_slang --top davao_scu $blackboxes $sources tests/fourstate/kit_cells.v $(echo macros/*.sv)
        proc; flatten; opt_expr; opt_clean
        tee -q -o $work/rtl_registers.txt select -list t:\$*dff* %co:+[Q] w:* %i
        tee -q -o $work/rtl_wires.txt select -list w:*
        opt -nodffe -nosdff; fsm_detect
        tee -q -o $work/rtl_fsm.txt select -list w:* a:fsm_encoding=auto %i" >/dev/null 2>&1 \
        || fail "Yosys could not elaborate the RTL, see $work/registers.log"

    python3 scripts/cosim_wrapper.py --rtl-top rtl/davao_scu.sv --netlist "$work/netlist.v" \
        --rtl-registers "$work/rtl_registers.txt" --rtl-wires "$work/rtl_wires.txt" \
        --rtl-fsm "$work/rtl_fsm.txt" --wrapper "$work/cosim_top.sv" --names "$work/cosim_names.h" \
        || fail "no wrapper"

    # ========================================================================
    # Build
    # ========================================================================

    # Every variable starts at zero in both designs unless the run asks for
    # a random start. The flop models keep the true value, so a register
    # without reset holds 0 in both until it is first written. A trace
    # leaves out the netlist, which would make it too large to read.
    printf '`verilator_config\ntracing_off -file "*/netlist.v"\ntracing_off -file "*/cells.v"\n' > "$work/trace.vlt"
    trace_flags=""
    [ $trace -eq 1 ] && trace_flags="--trace $work/trace.vlt"
    timeout 1800 verilator --cc --exe --top-module cosim_top $trace_flags \
        -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
        --x-initial unique --no-timing --output-split 20000 -O3 \
        -Mdir "$objects" -o cosim \
        "$work/cosim_top.sv" $sources $(echo macros/*.sv) "$work/cells.v" "$work/netlist.v" \
        scripts/cosim_main.cpp > "$work/verilator.log" 2>&1 \
        || fail "Verilator failed, see $work/verilator.log"

    timeout 3600 make -C "$objects" -f Vcosim_top.mk -j "$jobs" VM_USER_CFLAGS="-O1 -I$work" \
        > "$work/make.log" 2>&1 || fail "the C++ build failed, see $work/make.log"
fi
[ $build_only -eq 1 ] && exit 0
[ -x "$objects/cosim" ] || fail "no $objects/cosim, build it first"

# ============================================================================
# Runs
# ============================================================================

# Clock setups in ticks: bclk period, hclk period, hclk phase. The first
# clocks everything from one source, the next two keep hclk at 2.5 and about
# 2.33 bclk periods as an asynchronous clock would drift, and the last runs
# hclk faster than bclk.
setups=("2 2 0" "4 10 1" "6 14 5" "6 4 3")
modes=("random" "random_resets" "biased" "biased_resets" "biased_random_start")
runs=$work/runs.txt
: > "$runs"
for seed in $(seq "$first_seed" $((first_seed + seeds - 1))); do
    for setup in "${setups[@]}"; do
        read -r bclk hclk phase <<< "$setup"
        for mode in "${modes[@]}"; do
            echo "$seed $bclk $hclk $phase $mode" >> "$runs"
        done
    done
done

run_one() {
    local seed=$1 bclk=$2 hclk=$3 phase=$4 mode=$5 flags=""
    case $mode in
        random_resets)       flags="--reset-rate 0.002" ;;
        biased)              flags="--biased" ;;
        biased_resets)       flags="--biased --reset-rate 0.002" ;;
        biased_random_start) flags="--biased --random-start" ;;
    esac
    "$objects/cosim" --seed "$seed" --cycles "$cycles" --bclk "$bclk" --hclk "$hclk" --hclk-phase "$phase" \
        $flags --log "$work/run_${seed}_${bclk}_${hclk}_${phase}_${mode}.log"
    echo "$seed $bclk $hclk $phase $mode $?" > "$work/run_${seed}_${bclk}_${hclk}_${phase}_${mode}.status"
}
export -f run_one
export objects cycles work
xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' run_one < "$runs"

# Results
passed=0
failed=0
while read -r seed bclk hclk phase mode; do
    name=run_${seed}_${bclk}_${hclk}_${phase}_${mode}
    read -r _ _ _ _ _ status < "$work/$name.status"
    summary=$(grep -h "^SUMMARY" "$work/$name.log" | sed 's/^SUMMARY //')
    if [ "$status" = 0 ] && [ -n "$summary" ]; then
        passed=$((passed + 1))
        echo "PASS $mode $summary"
    else
        failed=$((failed + 1))
        echo "FAIL $mode ${summary:-no summary, status $status}"
        grep -m 5 "^OUTPUT\|^REGISTER" "$work/$name.log"
    fi
done < "$runs"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
