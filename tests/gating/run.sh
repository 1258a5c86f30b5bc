#!/usr/bin/env bash
set -u

usage() {
  echo "usage: tests/gating/run.sh [--ref DIR] [--lp DIR] [--manifest FILE] [--bench locked|focused|both]" \
    "[--seed N] [--jobs N] [--self-test]" >&2
  exit 2
}

root=$(pwd)
out=$root/${GATING_OUT:-build/txeq_lp/gating}
ref=$root/build/txeq_eco1/src
lp=$root/build/txeq_lp/src
manifest=$root/lp/clock_gates.json
bench=both
seed=
jobs=3
self_test=0
while [ $# -gt 0 ]; do
  case $1 in
    --ref) ref=$(cd "${2:?}" && pwd) || exit 2; shift 2 ;;
    --lp) lp=$(cd "${2:?}" && pwd) || exit 2; shift 2 ;;
    --manifest) manifest=$(realpath "${2:?}") || exit 2; shift 2 ;;
    --bench) bench=${2:?}; shift 2 ;;
    --seed) seed=${2:?}; shift 2 ;;
    --jobs) jobs=${2:?}; shift 2 ;;
    --self-test) self_test=1; shift ;;
    *) usage ;;
  esac
done

if [ ! -f "$root/design.json" ]; then
  echo "EDGES FAIL: run from the repository root"
  exit 1
fi

# each broken copy must fail at its gate, on the locked bench or else on the focused one
if [ "$self_test" = 1 ]; then
  status=0
  found=0

  # a failure counts only where release 1.5 itself passes
  mkdir -p "$out/self_test"
  GATING_OUT=${out#$root/}/self_test/unchanged bash "$0" --ref "$ref" --lp "$lp" --manifest "$manifest" \
    --jobs "$jobs" ${seed:+--seed "$seed"} > "$out/self_test/unchanged.log" 2>&1
  if [ $? != 0 ]; then
    grep "^FAIL" "$out/self_test/unchanged.log" | head -4
    echo "EDGES SELF-TEST FAIL: the check fails on release 1.5 as it is (log $out/self_test/unchanged.log)"
    exit 1
  fi
  echo "unchanged release 1.5: EDGES PASS"

  for case_patch in "$root"/tests/gating/cases/*.patch; do
    [ -f "$case_patch" ] || continue
    found=$((found + 1))
    name=$(basename "$case_patch" .patch)
    gate=$(sed -n 's/^Gate: *//p' "$case_patch" | head -1)
    broken=$out/self_test/$name
    rm -rf "$broken"
    mkdir -p "$broken"
    cp -r "$lp" "$broken/src"
    if [ -z "$gate" ] || ! patch -s -p1 -d "$broken/src" < "$case_patch"; then
      echo "$name: does not apply to $lp, or names no gate"
      status=1
      continue
    fi
    caught=0
    for kind in locked focused; do
      GATING_OUT=${broken#$root/}/$kind bash "$0" --ref "$ref" --lp "$broken/src" --manifest "$manifest" \
        --bench "$kind" --jobs "$jobs" ${seed:+--seed "$seed"} > "$broken/$kind.log" 2>&1
      result=$?
      verdict=$(grep -E "^EDGES (PASS|FAIL)" "$broken/$kind.log" | tail -1)
      if [ "$result" != 0 ] && [[ $verdict == "EDGES FAIL"* ]] && grep "^FAIL: " "$broken/$kind.log" | grep -qF "($gate)"; then
        echo "$name: caught by the $kind bench at $gate"
        grep "^FAIL: " "$broken/$kind.log" | grep -F "($gate)" | head -2
        caught=1
        break
      fi
      echo "$name: survives the $kind bench ($verdict)"
    done
    [ "$caught" = 1 ] || status=1
  done

  # a manifest without its first group must fail the netlist query
  partial=$out/self_test/partial_manifest
  mkdir -p "$partial"
  removed=$(python3 -c 'import json, sys; m = json.load(open(sys.argv[1])); print(m["groups"][0]["gate"]); m["groups"] = m["groups"][1:]; json.dump(m, open(sys.argv[2], "w"), indent=1)' \
    "$manifest" "$partial/clock_gates.json")
  python3 "$root/tests/gating/edges.py" structure --ref "$ref" --lp "$lp" --manifest "$partial/clock_gates.json" \
    --out "$partial" > "$partial/structure.log" 2>&1
  if [ $? != 0 ] && [ -n "$removed" ] && grep -F "clock gate $removed" "$partial/structure.log" | grep -q "in no manifest entry"; then
    echo "partial manifest: caught, $(grep -F "clock gate $removed" "$partial/structure.log" | head -1 | sed 's/^structure: //')"
  else
    echo "partial manifest: the netlist query did not find the gate of the first group, ${removed:-none} (log $partial/structure.log)"
    status=1
  fi

  if [ "$found" = 0 ]; then
    echo "EDGES SELF-TEST FAIL: no cases in tests/gating/cases"
    exit 1
  fi
  if [ "$status" = 0 ]; then
    echo "EDGES SELF-TEST PASS: $found broken copies and a partial manifest fail"
    exit 0
  fi
  echo "EDGES SELF-TEST FAIL"
  exit 1
fi

for file in "$manifest" "$ref/tb/txeq_tb.sv" "$lp/tb/txeq_tb.sv"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file is missing"
    echo "EDGES FAIL"
    exit 1
  fi
done

# the four-state simulator's command, FOUR_STATE_SIM, is kept with the other tool settings
if [ -f "$root/tools/sim.env" ]; then
  . "$root/tools/sim.env"
fi
if [ -z "${FOUR_STATE_SIM:-}" ]; then
  echo "FAIL: FOUR_STATE_SIM is not set (tools/sim.env)"
  echo "EDGES FAIL"
  exit 1
fi

rm -rf "$out"
mkdir -p "$out/cells"

# kit models under the LVT cell names, made at run time
kit=${FLOW_HOME:?FLOW_HOME must name the flow scripts folder}/platforms/asap7/verilog/stdcell
for model in asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_SIMPLE_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020; do
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$kit/$model.v" > "$out/cells/${model/RVT/LVT}.v" || exit 1
done

# a design file's sources, found in the given copy
listed() {
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(sys.argv[3] + "/" + p.split("/src/", 1)[1] for p in (d["bench"]["files"] if sys.argv[2] == "bench" else d["files"])))' \
    "$1" "$2" "$3"
}
rtl_ref=$(listed eco/txeq_eco1.json files "$ref") || exit 1
rtl_lp=$(listed lp/txeq_lp.json files "$lp") || exit 1
period=$(python3 -c 'import json; print(json.load(open("lp/txeq_lp.json"))["clocks"][0]["period_ns"])')

simulate() {
  local folder=$1 release=$2 files=$3 macros=$4 top=$5 probe=$6 plusargs=$7
  timeout 900 $FOUR_STATE_SIM $files $macros/*.v "$out"/cells/*.v "$probe" \
    --top "$top" --top txeq_edge_probe --threads 1 --build-threads 1 \
    $plusargs ${seed:++seed=$seed} +period_ns="$period" +edge_log="$folder/$release.edges" \
    > "$folder/$release.log" 2>&1
  echo $? > "$folder/$release.status"
}

# both releases with the same plusargs and seed, several runs at once
run_bench() {
  local kind=$1 top=$2 bench_ref=$3 bench_lp=$4
  shift 4
  local plusargs label folder running=0 start
  local labels=()
  mkdir -p "$out/$kind/runs"
  python3 "$root/tests/gating/edges.py" structure --ref "$ref" --lp "$lp" --manifest "$manifest" --out "$out/$kind" \
    --bench-top "$top" | tee "$out/$kind/structure.log"
  start=$(date +%s)
  for plusargs in "$@"; do
    label=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    labels+=("$label|$plusargs")
    folder=$out/$kind/runs/$label
    mkdir -p "$folder"
    simulate "$folder" 1_2 "$rtl_ref $bench_ref" "$ref/macros" "$top" "$out/$kind/probe_1_2.sv" "$plusargs" &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
    simulate "$folder" 1_5 "$rtl_lp $bench_lp" "$lp/macros" "$top" "$out/$kind/probe_1_5.sv" "$plusargs" &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
  done
  wait
  echo "$kind bench: $# runs on both releases in $(( $(date +%s) - start )) s"
  python3 "$root/tests/gating/edges.py" compare --out "$out/$kind" --tests "${labels[@]}" | tee "$out/$kind/report.txt"
  return "${PIPESTATUS[0]}"
}

status=0
if [ "$bench" = locked ] || [ "$bench" = both ]; then
  mapfile -t tests < <(python3 -c 'import json; print("\n".join(json.load(open("lp/txeq_lp.json"))["bench"]["plusargs"]))')
  echo "locked bench"
  run_bench locked txeq_tb "$(listed eco/txeq_eco1.json bench "$ref")" "$(listed lp/txeq_lp.json bench "$lp")" \
    "${tests[@]}" || status=1
fi

# random operations through the ports, for loads that the locked bench never makes
if [ "$bench" = focused ] || [ "$bench" = both ]; then
  echo "focused bench"
  focused=$root/tests/gating/txeq_gating_tb.sv
  run_bench focused txeq_gating_tb "$focused" "$focused" +seed=1 +seed=2 +seed=3 || status=1
fi

if [ "$status" = 0 ]; then
  echo "EDGES PASS"
  exit 0
fi
echo "EDGES FAIL"
exit 1
