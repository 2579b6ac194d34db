#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit/apb"
mkdir -p "$build"

rtl="$root/rtl/fqu_sync.sv $root/rtl/fqu_reset_sync.sv $root/rtl/fqu_apb.sv $root/rtl/fqu_desc_table.sv"

# Address bits 1:0 and two bits of the descriptor word are unused by design.
verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module fqu_apb $rtl
verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module fqu_desc_table $rtl
verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module fqu_reset_sync $rtl

verilator --binary --timing -j 2 --sched-zero-delay --timescale 1ps/1ps \
  --top-module fqu_apb_tb -Mdir "$build/obj" \
  $rtl "$root/tb/unit/fqu_apb_tb.sv" > "$build/build.log"

"$build/obj/Vfqu_apb_tb" | tee "$build/sim.log"

grep -q '^[0-9][0-9]* passed, 0 failed$' "$build/sim.log"
