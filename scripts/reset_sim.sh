#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

top_netlist=${1:-build/fqu_top/8_eco.v}
tile_netlist=${2:-build/fqu_tile/8_eco.v}
out=${RESET_SIM_DIR:-build/own_checks/reset}
mkdir -p "$out"

for netlist in "$top_netlist" "$tile_netlist"; do
  if [ ! -s "$netlist" ]; then
    echo "reset sim: $netlist is missing"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
echo "reset sim: $top_netlist with $tile_netlist"

# CELL MODELS
scripts/cell_models.sh "$out/cells" "$top_netlist" "$tile_netlist" || exit 1

# BUILD
iverilog -g2012 -o "$out/reset.vvp" -s fqu_reset_tb \
  tests/reset/fqu_reset_tb.sv "$top_netlist" "$tile_netlist" tb/macros/*.sv \
  "$out/cells/logic.v" "$out/cells/sequential_four_state.v" > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -i error "$out/build.log" | head -n 20
  echo "reset sim: build failed, see $out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# RUN
vvp -n "$out/reset.vvp" > "$out/run.log" 2>&1
grep -E "^PASS " "$out/run.log" | grep -v -E " (known in|low in reset in) [0-9]+ samples$"
grep -E "^FAIL " "$out/run.log" | head -n 20
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/run.log" | tail -n 1)
if [ -z "$summary" ]; then
  tail -n 20 "$out/run.log"
  echo "reset sim: the run ended without a verdict, see $out/run.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$summary"
[[ $summary == *" 0 failed" ]]
