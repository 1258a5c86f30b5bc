#!/usr/bin/env bash
set -u

root=$(pwd)
out=$root/${OCC_OUT:-build/txeq/occ}
cells=$out/cells
mkdir -p "$cells"

# the four-state simulator's command, FOUR_STATE_SIM, is kept with the other tool settings
if [ -f "$root/tools/sim.env" ]; then
  . "$root/tools/sim.env"
fi

# kit models under the LVT cell names, made at run time
kit=${FLOW_HOME:?FLOW_HOME must name the flow scripts folder}/platforms/asap7/verilog/stdcell
for model in asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_SIMPLE_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020; do
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$kit/$model.v" > "$cells/${model/RVT/LVT}.v" || exit 1
done

sources="$root/tests/occ/occ_tb.sv $root/rtl/txeq_occ.sv $root/rtl/txeq_cdc_sync.sv
  $root/rtl/txeq_clock_gate.sv $root/rtl/txeq_clock_mux.sv $cells/*.v"

passed=0
failed=0

record() {
  if [ "$1" = 0 ]; then
    passed=$((passed + 1))
    echo "pass: $2"
  else
    failed=$((failed + 1))
    echo "FAIL: $2"
  fi
}

# arguments: name, fast period in ps, synchronizer stages
build() {
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --x-assign unique --x-initial unique \
    --top-module occ_tb -GFAST_PS=$2 -GSYNC_STAGES=$3 -Mdir "$out/$1" -o occ_tb $sources \
    > "$out/$1.build.log" 2>&1
}

# cases outside the protocol, each with the findings that its run must report
outside="scan_en_high:scan.leg.enable.changed:runt
fast_en_high:fast.leg.enable.changed:runt
stale_to_scan:edges:
stale_to_fast:both.leg.enables:
entry_no_pulse:both.leg.enables:
exit_no_pulse:both.leg.enables:edges"

# a run outside the protocol counts only if it failed with every finding named for it
flagged() {
  local log=$1 status=$2 finding
  shift 2
  [ "$status" != 0 ] || return 1
  grep -q "OCC FAIL" "$log" || return 1
  grep -q "watchdog" "$log" && return 1
  for finding in "$@"; do
    [ -z "$finding" ] && continue
    grep -q "ERROR .*: $finding" "$log" || return 1
  done
  return 0
}

# the controllers' fast periods in ps; a speed grade sets its own
tx_ps=${TX_PS:-833}
fb_ps=${FB_PS:-1250}

for config in "tx $tx_ps 3" "fb $fb_ps 2"; do
  set -- $config
  name=$1
  if ! build "$name" "$2" "$3"; then
    record 1 "$name build (see $out/$name.build.log)"
    continue
  fi
  for seed in 1 2 3 4; do
    log=$out/$name.seed$seed.log
    "$out/$name/occ_tb" +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1
    status=$?
    grep -q "OCC PASS" "$log" && [ $status = 0 ]
    record $? "$name seed $seed, two-state"
  done
  for case in $outside; do
    IFS=: read -r breach first second <<< "$case"
    log=$out/$name.$breach.log
    "$out/$name/occ_tb" +seed=1 +outside=$breach +verilator+rand+reset+2 +verilator+seed+1 > "$log" 2>&1
    status=$?
    flagged "$log" $status "$first" "$second"
    record $? "$name outside the protocol ($breach) fails, two-state"
  done
done

if [ -z "${FOUR_STATE_SIM:-}" ]; then
  record 1 "four-state runs: FOUR_STATE_SIM is not set"
else
  for config in "tx $tx_ps 3 5" "fb $fb_ps 2 6"; do
    set -- $config
    name=$1
    log=$out/$name.four_state.log
    $FOUR_STATE_SIM $sources --top occ_tb -GFAST_PS=$2 -GSYNC_STAGES=$3 +seed=$4 > "$log" 2>&1
    status=$?
    grep -q "OCC PASS" "$log" && [ $status = 0 ]
    record $? "$name seed $4, four-state"
  done
  for case in $outside; do
    IFS=: read -r breach first second <<< "$case"
    log=$out/tx.four_state.$breach.log
    $FOUR_STATE_SIM $sources --top occ_tb -GFAST_PS=$tx_ps -GSYNC_STAGES=3 +seed=7 +outside=$breach > "$log" 2>&1
    status=$?
    flagged "$log" $status "$first" "$second"
    record $? "tx outside the protocol ($breach) fails, four-state"
  done
fi

echo "$passed passed, $failed failed"
if [ "$failed" = 0 ]; then
  echo "OCC PASS"
  exit 0
fi
echo "OCC FAIL (logs in $out)"
exit 1
