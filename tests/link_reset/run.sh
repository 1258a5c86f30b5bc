#!/usr/bin/env bash
set -u

usage() {
  echo "usage: tests/link_reset/run.sh [--netlist FILE] [--seeds \"1 2 3 4\"] [--no-skew] [--changing-only]" \
    "[--checks LIST] [--trials N] [--phases N] [--jobs N] [--self-test]" >&2
  exit 2
}

root=$(pwd)
out=$root/${LINK_RESET_OUT:-build/txeq/link_reset}
netlist=$root/build/txeq/layout/synth.v
seeds="1 2 3 4"
skew=1
changing_only=
checks=
trials=
phases=
jobs=4
self_test=0
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$(realpath "${2:?}") || exit 2; shift 2 ;;
    --seeds) seeds=${2:?}; shift 2 ;;
    --no-skew) skew=0; shift ;;
    --changing-only) changing_only=--changing-only; shift ;;
    --checks) checks=${2:?}; shift 2 ;;
    --trials) trials=${2:?}; shift 2 ;;
    --phases) phases=${2:?}; shift 2 ;;
    --jobs) jobs=${2:?}; shift 2 ;;
    --self-test) self_test=1; shift ;;
    *) usage ;;
  esac
done

if [ ! -f "$root/design.json" ]; then
  echo "LINK RESET FAIL: run from the repository root"
  exit 1
fi
if [ ! -f "$netlist" ]; then
  echo "LINK RESET FAIL: no netlist $netlist (make CONFIGURATION=txeq synth writes it)"
  exit 1
fi

# the four-state simulator's command and its netlist options are kept with the other tool settings
if [ -f "$root/tools/sim.env" ]; then
  . "$root/tools/sim.env"
fi
if [ -z "${FOUR_STATE_SIM:-}" ] || [ -z "${NETLIST_SIM_OPTIONS:-}" ]; then
  echo "LINK RESET FAIL: FOUR_STATE_SIM or NETLIST_SIM_OPTIONS is not set (tools/sim.env)"
  exit 1
fi

# kit models under every threshold voltage's cell names, made at run time
platform=${PLATFORM_DIR:-${FLOW_HOME:?FLOW_HOME must name the flow scripts folder}/platforms/asap7}
mkdir -p "$out/cells"
for flavour in L R SL; do
  for model in asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_OA_RVT_TT_201020 \
               asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_SIMPLE_RVT_TT_201020 empty; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$platform/verilog/stdcell/$model.v" \
      > "$out/cells/${model}_$flavour.v" || exit 1
  done
done

# a copy whose link resets ignore hresetn must fail capture_abort_h: fb then finishes the capture
# that hresetn abandoned, and its capture-done ends the next capture early
if [ "$self_test" = 1 ]; then
  broken=$out/self_test
  rm -rf "$broken"
  mkdir -p "$broken"
  gates=$(python3 - "$netlist" "$broken/links_without_hresetn.v" <<'EOF2'
import re, sys
text = open(sys.argv[1]).read()
count = 0
def cut(match):
    global count
    nets = set(re.findall(r"\.\w+\(([^()]*)\)", match.group(0)))
    if "hresetn" in nets and nets & {"tx_rst_n", "fb_rst_n"}:
        count += 1
        return match.group(0).replace("(hresetn)", "(1'b1)")
    return match.group(0)
text = re.sub(r"^  \S+ (?:\\\S+|\w+)\s*\(\n.*?\n  \);\n", cut, text, flags=re.M | re.S)
open(sys.argv[2], "w").write(text)
print(count)
EOF2
  )
  if [ "$gates" != 2 ]; then
    echo "LINK RESET SELF-TEST FAIL: expected the two link reset gates that take hresetn, found ${gates:-none}"
    exit 1
  fi
  LINK_RESET_OUT=${broken#$root/} bash "$0" --netlist "$broken/links_without_hresetn.v" --no-skew --seeds "$seeds" \
    --checks capture_abort_h --jobs "$jobs" > "$broken/self_test.log" 2>&1
  status=$?
  grep "^capture_abort_h:" "$broken/self_test.log"
  grep -h -m 2 "^FAIL: capture_abort_h" "$broken"/no_skew/seed*/bench.log | cut -c1-240
  verdict=$(tail -1 "$broken/self_test.log")
  echo "links without hresetn: $verdict (exit $status)"
  if [ "$status" != 0 ] && [[ $verdict == "LINK RESET FAIL: capture_abort_h"* ]]; then
    echo "LINK RESET SELF-TEST PASS: the check rejects links that ignore hresetn"
    exit 0
  fi
  echo "LINK RESET SELF-TEST FAIL: the check passed links that ignore hresetn (log $broken/self_test.log)"
  exit 1
fi

tx_ps=$(python3 -c 'import json; c = [c for c in json.load(open("design.json"))["clocks"] if c["port"] == "tx_clk"]; print(round(c[0]["period_ns"] * 1000, 3))') || exit 1
if [ "$skew" = 1 ]; then
  runs=$out/skew
  echo "netlist $netlist, register inputs delayed by 0 to 45% of tx_clk's $tx_ps ps"
else
  runs=$out/no_skew
  echo "netlist $netlist as synthesized, without delays"
fi
plusargs="+tx_ps=$tx_ps ${checks:++checks=$checks} ${trials:++trials=$trials} ${phases:++phases=$phases}"

# one simulation per seed, each on one thread
run_seed() {
  local seed=$1
  local folder=$runs/seed$seed
  local design=$netlist
  rm -rf "$folder"
  mkdir -p "$folder"
  if [ "$skew" = 1 ]; then
    design=$folder/skewed.v
    if ! python3 "$root/tests/link_reset/skew_netlist.py" "$netlist" "$design" --seed "$seed" --period-ps "$tx_ps" \
         --models "$out"/cells/*.v "$root"/macros/*.v --table "$folder/delays.csv" $changing_only > "$folder/skew.log" 2>&1; then
      echo "skew_netlist.py failed" >> "$folder/skew.log"
      return
    fi
  fi
  (cd "$folder" && timeout 3600 $FOUR_STATE_SIM "$root/tests/link_reset/link_reset_tb.sv" "$design" "$root"/macros/*.v \
     "$out"/cells/*.v --top link_reset_tb $NETLIST_SIM_OPTIONS --threads 1 --build-threads 1 +seed="$seed" $plusargs \
     > "$folder/bench.log" 2>&1)
  echo $? > "$folder/status"
}

start=$(date +%s)
for seed in $seeds; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_seed "$seed" &
done
wait

passed=0
failed=0
for seed in $seeds; do
  folder=$runs/seed$seed
  status=$(cat "$folder/status" 2>/dev/null || echo none)
  [ -f "$folder/skew.log" ] && sed -n 's/^skew: seed [0-9]*, /skew: /p' "$folder/skew.log" | head -1 | sed "s/^/seed $seed: /"
  grep -h "^calibration" "$folder/bench.log" 2>/dev/null | sed "s/^/seed $seed: /"
  grep -h "^check " "$folder/bench.log" 2>/dev/null | cut -c1-400 | sed "s/^/seed $seed: /"
  if [ "$status" = 0 ] && grep -q "^LINK RESET BENCH PASS" "$folder/bench.log" && ! grep -q "^FAIL" "$folder/bench.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "seed $seed: FAIL (exit $status, log $folder/bench.log)"
    grep -h "skew_netlist\|calibration FAIL\|watchdog\|rror" "$folder/skew.log" "$folder/bench.log" 2>/dev/null | head -4
  fi
done

# trials and failures of each check over the seeds
summary=$(cat "$runs"/seed*/bench.log 2>/dev/null | awk '
  /^check / {
    name = $2; sub(":", "", name); trials[name] += $3; failures[name] += $5; order[name] = ++count
  }
  END {
    for (name in trials) {
      printf "%s: %d trials, %d failed\n", name, trials[name], failures[name]
    }
  }' | sort)
echo "$summary"
echo "$passed passed, $failed failed, $(( $(date +%s) - start )) s"
failing=$(echo "$summary" | awk '$4 != 0 {sub(":", "", $1); printf "%s%s", sep, $1; sep = ", "}')
if [ "$failed" = 0 ] && [ "$passed" -gt 0 ]; then
  echo "LINK RESET PASS"
  exit 0
fi
echo "LINK RESET FAIL: ${failing:-a run did not finish} (logs in $runs)"
exit 1
