#!/usr/bin/env bash
# Counts generic Yosys cells of dcm with the macros and the clock-gate cell as black boxes.
set -euo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/generic_count}
mkdir -p "$out"

cat > "$out/blackboxes.v" <<'VERILOG'
(* blackbox *) module ICGx1_ASAP7_75t_L(input CLK, input ENA, input SE, output GCLK); endmodule
(* blackbox *) module fakeram_256x128(output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module fakeram7_256x34(output [33:0] rd_out, input [7:0] addr_in, input we_in, input [33:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module fakeram7_256x32(output [31:0] rd_out, input [7:0] addr_in, input we_in, input [31:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module fakeram7_64x256(output [255:0] rd_out, input [5:0] addr_in, input we_in, input [255:0] wd_in, input clk, input ce_in); endmodule
VERILOG

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
yosys -q -l "$out/yosys.log" -p "read_verilog -lib $out/blackboxes.v; read_slang --top dcm $files; synth -flatten -top dcm; tee -o $out/stat.txt stat"
grep -E "cells$" "$out/stat.txt"
