#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit/setup"
mkdir -p "$build"

vectors=${SETUP_VECTORS:-$root/tests/cases/setup.vec.hex}
rtl="$root/rtl/fqu_clock_gate.sv $root/rtl/fqu_setup_multiplier.sv $root/rtl/fqu_setup_round.sv $root/rtl/fqu_setup.sv"

verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module fqu_setup \
  $rtl "$root/tb/cells/ICGx1_ASAP7_75t_L.sv"

verilator --binary --timing -j 2 --timescale 1ps/1ps \
  --top-module fqu_setup_tb -Mdir "$build/obj" \
  $rtl "$root/tb/cells/ICGx1_ASAP7_75t_L.sv" "$root/tb/unit/fqu_setup_tb.sv" > "$build/build.log"

"$build/obj/Vfqu_setup_tb" +vectors="$vectors" | tee "$build/sim.log"

grep -q '^[1-9][0-9]* passed, 0 failed$' "$build/sim.log"
