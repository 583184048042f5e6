#!/usr/bin/env bash
# Sustained workload on RTL and on the routed netlist, held to the throughput and latency bounds
set -euo pipefail
cd "$(dirname "$0")/.."

target=both
netlist=build/maule_trg/7_final.v
seed=1
judge_only=""
while [ $# -gt 0 ]; do
    case $1 in
        rtl | gates | both) target=$1; shift ;;
        --netlist) netlist=$2; shift 2 ;;
        --seed) seed=$2; shift 2 ;;
        --log) judge_only=$2; shift 2 ;;
        *)
            echo "usage: scripts/sustained.sh [rtl | gates | both] [--netlist FILE] [--seed N], or --log FILE"
            echo "SUSTAINED FAIL: unknown argument $1"
            exit 2
            ;;
    esac
done

# bounds
throughput_min=100.00
latency_max=48

judge() {
    local name=$1
    local log=$2
    local throughput
    local latency
    if [ ! -s "$log" ]; then
        echo "SUSTAINED FAIL $name: no log $log"
        return 1
    fi
    throughput=$(awk '$1 == "FIGURE" && $2 == "throughput_pct" { print $3 }' "$log" | tail -n 1)
    latency=$(awk '$1 == "FIGURE" && $2 == "latency_cycles" { print $3 }' "$log" | tail -n 1)
    echo "$name: throughput_pct ${throughput:-missing}, latency_cycles ${latency:-missing}"
    if ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
        grep -m 5 -E "^(FAIL|BENCH FAIL)" "$log" || true
        echo "SUSTAINED FAIL $name: the testbench did not pass"
        return 1
    fi
    if [ -z "$throughput" ] || [ -z "$latency" ]; then
        echo "SUSTAINED FAIL $name: throughput or latency not found in $log"
        return 1
    fi
    if ! awk -v value="$throughput" -v limit=$throughput_min 'BEGIN { exit !(value + 0 >= limit + 0) }'; then
        echo "SUSTAINED FAIL $name: throughput ${throughput}% is below ${throughput_min}%"
        return 1
    fi
    if ! awk -v value="$latency" -v limit=$latency_max 'BEGIN { exit !(value + 0 <= limit + 0 && value ~ /^[0-9]+$/) }'; then
        echo "SUSTAINED FAIL $name: latency $latency cycles is beyond $latency_max"
        return 1
    fi
}

# log of an earlier run
if [ -n "$judge_only" ]; then
    judge log "$judge_only" || exit 1
    echo "SUSTAINED PASS"
    exit 0
fi

# kit models
out=build/sustained
mkdir -p $out
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
for file in $cells/primitives.v $cells/sky130_fd_sc_hd.v $sram; do
    [ -f $file ] || { echo "SUSTAINED FAIL: no $file"; exit 1; }
done

# The SRAM model prints a line for every access unless VERBOSE is 0, so a run-time copy sets it.
sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $sram > $out/sram_model.v

rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Two-state and zero-delay, with every variable and memory started from random values, as in the
# sign-off's bench and gate simulation.
simulate() {
    local name=$1
    shift
    local folder=$out/$name
    local started=$SECONDS
    rm -rf $folder
    mkdir -p $folder
    if ! timeout 5400 verilator --binary --timing --timescale 1ns/1ps -j 2 \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
        -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
        --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        --Mdir $folder/obj --top-module maule_trg_tb -o bench \
        "$@" $bench_files > $folder/build.log 2>&1; then
        tail -n 20 $folder/build.log
        echo "SUSTAINED FAIL $name: the Verilator build failed or timed out"
        return 1
    fi
    echo "$name: built in $((SECONDS - started)) s"

    started=$SECONDS
    timeout 3600 $folder/obj/bench +verilator+rand+reset+2 +verilator+seed+$seed \
        +test=workload +period_ns=$period > $folder/run.log 2>&1 || true
    echo "$name: ran in $((SECONDS - started)) s"
    grep -E "^- Verilator: (\\\$finish|walltime)" $folder/run.log || true
    judge $name $folder/run.log
}

failed=0

# RTL
if [ $target != gates ]; then
    simulate rtl $cells/primitives.v $cells/sky130_fd_sc_hd.v $out/sram_model.v $rtl_files || failed=1
fi

# The physical cells (fill, tap, decap, antenna diode) have no function. Leaving them out of the run-time
# copy of the netlist saves 341,000 empty instances in the build.
if [ $target != rtl ]; then
    if [ -f "$netlist" ]; then
        grep -v -E '^\s*sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd|diode)_[0-9]+ .*;$' "$netlist" > $out/netlist.v
        simulate gates $cells/primitives.v $cells/sky130_fd_sc_hd.v $out/sram_model.v $out/netlist.v || failed=1
    else
        echo "SUSTAINED FAIL gates: no netlist $netlist"
        failed=1
    fi
fi

if [ $failed -ne 0 ]; then
    echo "SUSTAINED FAIL"
    exit 1
fi
echo "SUSTAINED PASS"
