#!/bin/sh
set -e
cd "$(dirname "$0")/../.."

build=build/unit/top/resp
mkdir -p "$build"
verilator --quiet --binary --timing -j 2 -Wno-fatal --top-module fqu_top_unit_resp --Mdir "$build" -o sim \
  tb/unit/fqu_top_unit_resp.sv rtl/fqu_resp_buffer.sv rtl/fqu_rf_128x64.sv rtl/fqu_clock_gate.sv \
  tb/macros/fakeregfile_128x64.sv tb/cells/ICGx1_ASAP7_75t_L.sv
"$build/sim"
