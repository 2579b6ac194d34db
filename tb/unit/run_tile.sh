#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit/tile"
mkdir -p "$build"

vectors="$root/tests/cases/setup.vec.hex"
if [ ! -f "$vectors" ]; then
  echo "missing $vectors"
  exit 1
fi

units="$root/rtl/fqu_clock_gate.sv $root/rtl/fqu_ctx_rf.sv $root/rtl/fqu_walker.sv $root/rtl/fqu_raster.sv"
units="$units $root/rtl/fqu_tile_return.sv $root/rtl/fqu_tile_queue.sv"
rtl="$units $(ls "$root"/rtl/fqu_setup*.sv) $root/rtl/fqu_tile.sv"
cell="$root/tb/cells/ICGx1_ASAP7_75t_L.sv"

# The scan inputs stay open until the chains are stitched.
for top in fqu_ctx_rf fqu_walker fqu_raster fqu_tile_return fqu_tile_queue; do
  verilator --lint-only -Wall --top-module $top $units $cell
done
verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module fqu_tile $rtl $cell

# The register file size moves area, and every allowed size must keep the rate.
: > "$build/sim.log"
for entries in 16 12 24; do
  verilator --binary --timing -j 2 --timescale 1ns/10ps -GENTRIES=$entries \
    --top-module fqu_tile_tb -Mdir "$build/obj_$entries" \
    $rtl $cell "$root/tb/unit/fqu_tile_tb.sv" > "$build/build_$entries.log"
  "$build/obj_$entries/Vfqu_tile_tb" +vectors="$vectors" | tee "$build/sim_$entries.log"
  grep -q '^[0-9][0-9]* passed, 0 failed$' "$build/sim_$entries.log"
done
