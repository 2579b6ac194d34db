#!/bin/sh
set -e
cd "$(dirname "$0")/../.."

build=build/unit/top/merge
mkdir -p "$build"
verilator --quiet --binary --timing -j 2 -Wno-fatal --top-module fqu_top_unit_merge --Mdir "$build" -o sim \
  tb/unit/fqu_top_unit_merge.sv rtl/fqu_merge.sv rtl/fqu_clock_gate.sv tb/cells/ICGx1_ASAP7_75t_L.sv
"$build/sim"
