#!/bin/sh
set -e
cd "$(dirname "$0")/../.."

build=build/unit/top/stream
mkdir -p "$build"
verilator --quiet --binary --timing -j 2 -Wno-fatal --top-module fqu_top_unit_stream --Mdir "$build" -o sim \
  tb/unit/fqu_top_unit_stream.sv rtl/fqu_ingest.sv rtl/fqu_wave_buffer.sv rtl/fqu_feeder.sv \
  rtl/fqu_sram_64x256.sv rtl/fqu_clock_gate.sv tb/macros/fakeram7_64x256.sv tb/cells/ICGx1_ASAP7_75t_L.sv
"$build/sim"
