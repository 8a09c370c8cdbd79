#!/usr/bin/env bash
# Four-state simulation in Icarus after reset; a second run without reset must fail.
set -euo pipefail
cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build}/four_state
mkdir -p "$build"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "${DESIGN_JSON:-design.json}")
iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$build/sim" \
  tb/models/sg13g2_io_pads.v tb/models/sg13g2_slgcp_1.v \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  $rtl tests/four_state/four_state_tb.sv 2> "$build/compile.log"

vvp -n "$build/sim" +reset_cycles=8 | tee "$build/reset.log"
grep -q "^FOUR-STATE PASS$" "$build/reset.log"

# Without a reset the outputs must read unknown, or the check shows nothing.
vvp -n "$build/sim" +reset_cycles=0 > "$build/no_reset.log"
if ! grep -q "^FOUR-STATE FAIL$" "$build/no_reset.log"; then
  echo "four-state: the run without reset did not fail"
  exit 1
fi
echo "four-state: the run without reset fails as it must"
