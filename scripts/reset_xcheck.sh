#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# reset_xcheck.sh    Four-state reset check of the control outputs
# ---------------------------------------------------------------------------
#
# Usage: scripts/reset_xcheck.sh [+reset_held_off]
# The plusarg keeps both resets off, which must fail.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${RESET_XCHECK_DIR:-$root/build/reset_xcheck}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$out"

# compile
rtl=$(python3 "$root/flow/rtl_files.py" "$root")
if ! iverilog -g2012 -s reset_xcheck -o "$out/reset_xcheck.vvp" \
    "$root/tb/reset_xcheck.sv" $rtl "$root"/models/*.v "$cells" > "$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  echo "RESET XCHECK FAIL (compile)"
  exit 1
fi

# simulate
vvp -n "$out/reset_xcheck.vvp" "$@" | tee "$out/run.log"
if [ "$(grep -c '^RESET XCHECK PASS$' "$out/run.log")" -ne 1 ]; then
  exit 1
fi
