#!/usr/bin/env bash
# Four-state reset simulation in Icarus on the elaborated RTL; extra arguments go to the simulation.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/fourstate
mkdir -p $out
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

# Icarus reads no unpacked array parameters, so Yosys elaborates the RTL first.
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
yosys -q -p "read_liberty -lib $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib; read_liberty -lib $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib; read_slang --top maule_trg $files; hierarchy -top maule_trg; proc; opt_clean; write_verilog -noattr $out/rtl.v" > $out/yosys.log 2>&1

# Run-time copy of the SRAM model without its access printout, whose forward
# reference to the memory array Icarus refuses.
sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' -e 's/\$display(.*);/;/' $sram > $out/sram_model.v

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -o $out/fourstate.vvp -s fourstate_tb \
    tests/fourstate/fourstate_tb.v $out/rtl.v $out/sram_model.v $cells/primitives.v $cells/sky130_fd_sc_hd.v > $out/iverilog.log 2>&1
vvp -n $out/fourstate.vvp "$@" | tee $out/run.log
grep -q "^FOURSTATE PASS" $out/run.log
