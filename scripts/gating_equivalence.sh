#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# gating_equivalence.sh    Gated against open-gate RTL, port by port
# ---------------------------------------------------------------------------
#
# Usage: scripts/gating_equivalence.sh
# GATING_SEEDS (default "1 2 3 4") and GATING_CYCLES (clk_core cycles a
# seed, default 1000000) set the runs.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${GATING_EQUIVALENCE_DIR:-$root/build/gating_equivalence}
seeds=${GATING_SEEDS:-1 2 3 4}
cycles=${GATING_CYCLES:-1000000}
run_limit=900

fail() {
  echo "gating_equivalence: $*"
  echo "GATING EQUIVALENCE FAIL"
  exit 1
}

for tool in verilator python3 yosys timeout cmp; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ "$cycles" =~ ^[0-9]+$ ]] && [ "$cycles" -ge 1000 ] || fail "GATING_CYCLES must be at least 1000"
[ -n "${seeds// /}" ] || fail "no seeds"

rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

python3 "$root/scripts/cell_models.py" "$out/asap7_cells.v" > "$out/cell_models.log" 2>&1 \
  || { cat "$out/cell_models.log"; fail "cell models"; }

rtl=$(python3 "$root/flow/rtl_files.py" "$root") || fail "RTL file list"
gate="$root/rtl/clock_gate.sv"
[[ " $rtl " == *" $gate "* ]] || fail "$gate is not in the RTL file list"
open_rtl=${rtl/$gate/$root/tb/clock_gate_open.sv}

# ---------------------------------------------------------------------------
# Builds
# ---------------------------------------------------------------------------

# Unknown values become random ones, so a register that only its clock gate
# keeps from reloading holds different contents in the two builds.
build() {
  local name=$1
  shift
  if ! verilator --binary --timing -j 3 --x-assign unique --x-initial unique \
      -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --top-module gating_equivalence_tb \
      -Mdir "$out/$name" -o simulation \
      "$root/tb/gating_equivalence_tb.sv" "$@" "$root"/models/*.v "$out/asap7_cells.v" \
      > "$out/build_$name.log" 2>&1; then
    tail -30 "$out/build_$name.log"
    fail "build of the $name RTL"
  fi
}

# shellcheck disable=SC2086
build gated $rtl
# shellcheck disable=SC2086
build open $open_rtl
echo "gating_equivalence: built in $((SECONDS - start)) s"

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

run() {
  local name=$1 seed=$2
  local folder="$out/seed_$seed"
  timeout "$run_limit" "$out/$name/simulation" +seed="$seed" +cycles="$cycles" \
    +core_trace="$folder/${name}_core.txt" +cfg_trace="$folder/${name}_cfg.txt" \
    +verilator+seed+"$seed" +verilator+rand+reset+2 > "$folder/$name.log" 2>&1
}

# first differing line of two traces
first_mismatch() {
  local clock=$1 gated=$2 open=$3 line
  line=$(cmp "$gated" "$open" 2>&1 | sed -n 's/.* line \([0-9]*\).*/\1/p' || true)
  if [ -z "$line" ]; then
    line=$(( $(wc -l < "$gated") < $(wc -l < "$open") ? $(wc -l < "$gated") + 1 : $(wc -l < "$open") + 1 ))
  fi
  if [ "$clock" = core ]; then
    echo "first mismatch on clk_core (cycle, m_axis_tvalid, m_axis_tdata, scan_out)"
  else
    echo "first mismatch on clk_cfg (cycle, cfg_ack, cfg_rdata)"
  fi
  echo "  gated: $(sed -n "${line}p" "$gated")"
  echo "  open:  $(sed -n "${line}p" "$open")"
}

total=0
for seed in $seeds; do
  folder="$out/seed_$seed"
  mkdir -p "$folder"
  seed_start=$SECONDS

  run gated "$seed" &
  gated_job=$!
  run open "$seed" &
  open_job=$!
  gated_status=0
  open_status=0
  wait "$gated_job" || gated_status=$?
  wait "$open_job" || open_status=$?

  # each run must have finished its traces
  for name in gated open; do
    status=${name}_status
    log="$folder/$name.log"
    [ "${!status}" -eq 0 ] || { tail -20 "$log"; fail "seed $seed: $name run exited with ${!status}"; }
    grep -q '^GATING TRACE DONE$' "$log" || { tail -20 "$log"; fail "seed $seed: $name run did not finish"; }
    lines=$(wc -l < "$folder/${name}_core.txt")
    [ "$lines" -eq $((cycles - 2)) ] || fail "seed $seed: $name clk_core trace has $lines lines, not $((cycles - 2))"
    [ -s "$folder/${name}_cfg.txt" ] || fail "seed $seed: $name clk_cfg trace is empty"
  done

  # port traces
  for clock in core cfg; do
    if ! cmp -s "$folder/gated_$clock.txt" "$folder/open_$clock.txt"; then
      first_mismatch "$clock" "$folder/gated_$clock.txt" "$folder/open_$clock.txt"
      fail "seed $seed: port traces differ"
    fi
  done

  # The open build must hold gates open, and the stimulus must close and open
  # every gate of the gated build and pass samples, resets and table writes.
  gates=$(grep -c '^GATE ' "$folder/gated.log" || true)
  held_open=$(grep -c '^clock gate held open: ' "$folder/open.log" || true)
  kept=$(grep -c '^clock gate kept: ' "$folder/open.log" || true)
  [ "$gates" -gt 0 ] || fail "seed $seed: no gate activity reported"
  [ "$held_open" -gt 0 ] && [ $((held_open + kept)) -eq "$gates" ] \
    || fail "seed $seed: $held_open gates held open and $kept kept, of $gates"
  idle_gates=$(awk '/^GATE / && ($4 == 0 || $6 == 0) { print $2 }' "$folder/gated.log")
  [ -z "$idle_gates" ] || fail "seed $seed: gates never closed or never open: $idle_gates"
  nonzero=$(sed -n 's/.*out nonzero \([0-9]*\).*/\1/p' "$folder/gated.log")
  table_writes=$(sed -n 's/.*table writes \([0-9]*\).*/\1/p' "$folder/gated.log")
  core_resets=$(sed -n 's/^resets clk_core \([0-9]*\), clk_cfg [0-9]*$/\1/p' "$folder/gated.log")
  cfg_resets=$(sed -n 's/^resets clk_core [0-9]*, clk_cfg \([0-9]*\)$/\1/p' "$folder/gated.log")
  [ "${nonzero:-0}" -gt 0 ] && [ "${table_writes:-0}" -gt 0 ] \
    && [ "${core_resets:-0}" -gt 0 ] && [ "${cfg_resets:-0}" -gt 0 ] \
    || fail "seed $seed: too little activity (nonzero outputs ${nonzero:-none}, table writes ${table_writes:-none}, resets ${core_resets:-none} and ${cfg_resets:-none})"

  cfg_cycles=$(($(wc -l < "$folder/gated_cfg.txt") + 2))
  echo "gating_equivalence: seed $seed: $cycles clk_core and $cfg_cycles clk_cfg cycles equal," \
       "$nonzero nonzero outputs, $table_writes table writes, $core_resets clk_core and $cfg_resets clk_cfg resets," \
       "$held_open of $gates gates held open ($((SECONDS - seed_start)) s)"
  rm -f "$folder"/*_core.txt "$folder"/*_cfg.txt
  total=$((total + cycles))
done

echo "GATING EQUIVALENCE PASS ($total clk_core cycles over seeds $seeds, $((SECONDS - start)) s)"
