#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

top_netlist=${1:-build/fqu_top/8_eco.v}
tile_netlist=${2:-build/fqu_tile/8_eco.v}
out=${SCAN_SHIFT_DIR:-build/own_checks/scan}
threads=2
checked_bits=256
mkdir -p "$out"

passed=0
failed=0
verdict() {
  if [ "$1" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS $2"
  else
    failed=$((failed + 1))
    echo "FAIL $2"
  fi
}
finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" = 0 ]
  exit
}

for netlist in "$top_netlist" "$tile_netlist"; do
  if [ ! -s "$netlist" ]; then
    verdict 1 "$netlist exists"
    finish
  fi
done
echo "scan shift: $top_netlist with $tile_netlist"

# CELL MODELS
scripts/cell_models.sh "$out/cells" "$top_netlist" "$tile_netlist" || { verdict 1 "cell models"; finish; }

# SCAN FLOPS
tile_flops=$(grep -cE '^\s*SDFH\w+ ' "$tile_netlist")
top_own_flops=$(grep -cE '^\s*SDFH\w+ ' "$top_netlist")
top_flops=$((top_own_flops + 8 * tile_flops))
echo "scan shift: $tile_flops scan flops in a tile, $top_own_flops in the top's own logic, $top_flops in all"

# SHIFT BOTH LEVELS
# The run shifts for as many cycles as the level has scan flops, plus the
# bits that are checked, so that any chain length up to all flops is found.
# The top verilates the tile once as a hierarchical block, which takes two
# minutes in place of ten with eight inlined copies.
printf '`verilator_config\nhier_block -module "fqu_tile"\n' > "$out/hierarchy.vlt"
declare -A lengths
for level in tile top; do
  if [ $level = top ]; then
    flops=$top_flops
    options="-DTOP_LEVEL --hierarchical $out/hierarchy.vlt"
  else
    flops=$tile_flops
    options=
  fi
  if [ "$flops" = 0 ]; then
    verdict 1 "$level: scan flops present"
    continue
  fi

  rm -rf "$out/obj_$level"
  verilator --binary --timing -j $threads -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique $options --top-module fqu_scan_tb --Mdir "$out/obj_$level" \
    tests/scan/fqu_scan_tb.sv "$top_netlist" "$tile_netlist" tb/macros/*.sv \
    "$out/cells/logic.v" "$out/cells/sequential_two_state.v" > "$out/build_$level.log" 2>&1
  if [ $? -ne 0 ]; then
    grep '%Error' "$out/build_$level.log" | head -n 10
    verdict 1 "$level: bench builds (see $out/build_$level.log)"
    continue
  fi

  "$out/obj_$level/Vfqu_scan_tb" +cycles=$((flops + checked_bits)) \
    +verilator+rand+reset+2 +verilator+seed+7 > "$out/run_$level.log" 2>&1
  chain_lines=$(grep -E "^(PASS|FAIL) chain" "$out/run_$level.log")
  if [ -z "$chain_lines" ]; then
    tail -n 10 "$out/run_$level.log"
    verdict 1 "$level: bench reports its chains"
    continue
  fi

  total=0
  while read -r status word chain length rest; do
    chain=${chain%:}
    verdict $([ "$status" = PASS ]; echo $?) "$level chain $chain: $length $rest"
    if [ "$status" = PASS ]; then
      lengths[$level,$chain]=$length
      total=$((total + length))
    fi
  done <<< "$chain_lines"
  verdict $([ $total = "$flops" ]; echo $?) "$level: chains hold $total of $flops scan flops"
done

# TOP CHAINS THROUGH THE TILES
for chain in 0 1 2 3; do
  tile_length=${lengths[tile,$chain]:-0}
  top_length=${lengths[top,$chain]:-0}
  verdict $([ "$top_length" = $((8 * tile_length)) ] && [ "$tile_length" != 0 ]; echo $?) \
    "top chain $chain: $top_length flops, eight times tile chain $chain"
done

finish
