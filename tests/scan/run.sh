#!/usr/bin/env bash
# Scan shift simulation of a placed maule_trg database in Icarus.
#
#   tests/scan/run.sh [--odb DATABASE] [--break CHAIN]
#
# The database defaults to build/maule_trg/4_gplace.odb. To see the check fail, run it with --break 7:
# the netlist copy then has one SCD connection of chain 7 moved past a flop, and chain 7 must be reported
# one cycle short with SCAN FAIL.
set -euo pipefail
cd "$(dirname "$0")/../.."

odb=build/maule_trg/4_gplace.odb
broken=""
while [ $# -gt 0 ]; do
    case $1 in
        --odb) odb=$2; shift 2 ;;
        --break) broken=$2; shift 2 ;;
        *) echo "unknown option $1"; exit 2 ;;
    esac
done
[ -f "$odb" ] || { echo "SCAN FAIL: no database $odb"; exit 1; }

out=build/checks/scan${broken:+_break$broken}
rm -rf $out
mkdir -p $out
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
for file in $cells/primitives.v $cells/sky130_fd_sc_hd.v $sram; do
    [ -f $file ] || { echo "SCAN FAIL: no $file"; exit 1; }
done

# chains and netlist
SCAN_ODB=$odb SCAN_OUT=$out SCAN_BREAK=$broken timeout 600 openroad -no_init -exit tests/scan/chains.tcl > $out/chains.log 2>&1 ||
    { grep "^scan:" $out/chains.log; tail -n 5 $out/chains.log; echo "SCAN FAIL: chain trace on $odb"; exit 1; }
grep "^scan:" $out/chains.log

# Run-time copy of the SRAM model without its access printout, whose forward reference to the memory
# array Icarus refuses.
sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' -e 's/\$display(.*);/;/' $sram > $out/sram_model.v

# Flops and latches get 1 ns from the clock, while gates stay at zero delay. With zero delay everywhere, a
# flop deeper in the clock tree than its chain neighbour could take the neighbour's new value in the same edge.
timeout 600 iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o $out/scan.vvp -s scan_tb \
    tests/scan/scan_tb.v $out/netlist.v $out/sram_model.v $cells/primitives.v $cells/sky130_fd_sc_hd.v \
    > $out/iverilog.log 2>&1 || { tail -n 20 $out/iverilog.log; echo "SCAN FAIL: iverilog"; exit 1; }

timeout 1200 vvp -n $out/scan.vvp +chains=$out/chains.hex > $out/run.log 2>&1 ||
    { tail -n 20 $out/run.log; echo "SCAN FAIL: simulation did not finish"; exit 1; }
grep -E "^(chain|SCAN)" $out/run.log
grep -q "^SCAN PASS" $out/run.log
