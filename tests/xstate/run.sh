#!/usr/bin/env bash
set -u

usage() {
  echo "usage: tests/xstate/run.sh [--seeds \"1 2 3\"] [--rtl DIR] [--self-test]" >&2
  exit 2
}

root=$(pwd)
out=$root/${XSTATE_OUT:-build/txeq/xstate}
rtl=$root/rtl
seeds="1 2 3 4 5 6 7 8"
self_test=0
while [ $# -gt 0 ]; do
  case $1 in
    --seeds) seeds=${2:?}; shift 2 ;;
    --rtl) rtl=$(cd "${2:?}" && pwd) || exit 2; shift 2 ;;
    --self-test) self_test=1; shift ;;
    *) usage ;;
  esac
done

if [ ! -f "$root/design.json" ]; then
  echo "XSTATE FAIL: run from the repository root"
  exit 1
fi

# the broken copy must make the check fail, or the check proves nothing
if [ "$self_test" = 1 ]; then
  broken=$out/broken
  rm -rf "$broken"
  mkdir -p "$broken"
  cp -r "$root/rtl" "$broken/rtl"
  if ! patch -s -p1 -d "$broken" < "$root/tests/cases/tx_config_without_reset.patch"; then
    echo "XSTATE SELF-TEST FAIL: the patch does not apply"
    exit 1
  fi
  XSTATE_LOGS=$broken bash "$0" --seeds 1 --rtl "$broken/rtl" > "$out/self_test.log" 2>&1
  status=$?
  grep -E "^unknown:" "$out/self_test.log" | head -4
  verdict=$(grep -E "^XSTATE (PASS|FAIL)" "$out/self_test.log" | tail -1)
  echo "broken RTL: $verdict (exit $status)"
  if [ "$status" != 0 ] && [[ $verdict == "XSTATE FAIL"* ]]; then
    echo "XSTATE SELF-TEST PASS: the check rejects RTL with a lost reset"
    exit 0
  fi
  echo "XSTATE SELF-TEST FAIL: the check passed RTL with a lost reset (log $out/self_test.log)"
  exit 1
fi

mkdir -p "$out/cells"

# the four-state simulator's command, FOUR_STATE_SIM, is kept with the other tool settings
if [ -f "$root/tools/sim.env" ]; then
  . "$root/tools/sim.env"
fi
if [ -z "${FOUR_STATE_SIM:-}" ]; then
  echo "XSTATE FAIL: FOUR_STATE_SIM is not set (tools/sim.env)"
  exit 1
fi

# kit models under the LVT cell names, made at run time
kit=${FLOW_HOME:?FLOW_HOME must name the flow scripts folder}/platforms/asap7/verilog/stdcell
for model in asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_SIMPLE_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020; do
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$kit/$model.v" > "$out/cells/${model/RVT/LVT}.v" || exit 1
done

sources="$root/tests/xstate/xstate_tb.sv"
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  sources="$sources $rtl/${file#rtl/}"
done
sources="$sources $root/macros/*.v $out/cells/*.v"

logs=${XSTATE_LOGS:-$out}
passed=0
failed=0
for seed in $seeds; do
  log=$logs/seed$seed.log
  $FOUR_STATE_SIM $sources --top xstate_tb +seed="$seed" > "$log" 2>&1
  status=$?
  if [ "$status" = 0 ] && grep -q "^XSTATE PASS" "$log"; then
    passed=$((passed + 1))
    echo "pass: seed $seed, $(grep '^samples:' "$log")"
  else
    failed=$((failed + 1))
    echo "FAIL: seed $seed (exit $status, log $log)"
    grep -E "^unknown:|XSTATE FAIL|rror" "$log" | head -6
  fi
done

echo "$passed passed, $failed failed"
if [ "$failed" = 0 ] && [ "$passed" -gt 0 ]; then
  echo "XSTATE PASS"
  exit 0
fi
echo "XSTATE FAIL (logs in $logs)"
exit 1
