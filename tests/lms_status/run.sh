#!/usr/bin/env bash
set -u

usage() {
  echo "usage: tests/lms_status/run.sh [--rtl DIR] [--design JSON | --files LIST] [--cases \"NAME ...\"] [--self-test]" >&2
  exit 2
}

root=$(pwd)
out=${LMS_STATUS_OUT:-build/txeq/lms_status}
case $out in
  /*) ;;
  *) out=$root/$out ;;
esac
rtl=
design=design.json
list=
cases="passes_after_one passes_after_three discarded_at_last_pass cancelled_at_last_pass row_change_at_pass_two"
self_test=0
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$(cd "${2:?}" && pwd) || exit 2; shift 2 ;;
    --design) design=${2:?}; list=; shift 2 ;;
    --files) list=${2:?}; shift 2 ;;
    --cases) cases=${2:?}; shift 2 ;;
    --self-test) self_test=1; shift ;;
    *) usage ;;
  esac
done

if [ ! -f "$root/design.json" ]; then
  echo "LMS STATUS FAIL: run from the repository root"
  exit 1
fi
mkdir -p "$out"

# each broken copy must fail the cases that its mend serves, or the bench proves nothing
if [ "$self_test" = 1 ]; then
  verdict=0
  for entry in "lms_passes_done_kept.patch:passes_after_one passes_after_three" \
               "lms_outcome_every_pass.patch:discarded_at_last_pass cancelled_at_last_pass row_change_at_pass_two"; do
    name=${entry%%:*}
    expected=${entry#*:}
    broken=$out/broken_${name%.patch}
    rm -rf "$broken"
    mkdir -p "$broken"
    cp -r "${rtl:-$root/rtl}" "$broken/rtl"
    if ! patch -s -p1 -d "$broken" < "$root/tests/cases/$name"; then
      echo "LMS STATUS SELF-TEST FAIL: $name does not apply"
      exit 1
    fi
    inputs=(--design "$design")
    [ -n "$list" ] && inputs=(--files "$list")
    LMS_STATUS_OUT=$broken bash "$0" --rtl "$broken/rtl" "${inputs[@]}" > "$broken/run.log" 2>&1
    for name_case in $expected; do
      if grep -q "^FAIL: $name_case " "$broken/run.log" &&
         grep -qE "^$name_case: FAIL: .*(STATUS|CAPTURE_INFO) 0x|: FAIL: .*(STATUS|CAPTURE_INFO) 0x" "$broken/$name_case.log"; then
        echo "$name: $name_case fails on a register value"
      else
        echo "$name: $name_case does not fail (log $broken/run.log)"
        verdict=1
      fi
    done
  done
  if [ "$verdict" = 0 ]; then
    echo "LMS STATUS SELF-TEST PASS: the bench rejects both broken copies"
    exit 0
  fi
  echo "LMS STATUS SELF-TEST FAIL"
  exit 1
fi

# the four-state simulator's command, FOUR_STATE_SIM, is kept with the other tool settings
if [ -f "$root/tools/sim.env" ]; then
  . "$root/tools/sim.env"
fi
if [ -z "${FOUR_STATE_SIM:-}" ]; then
  echo "LMS STATUS FAIL: FOUR_STATE_SIM is not set (tools/sim.env)"
  exit 1
fi

# the file list from the design JSON or a list file, each file taken from --rtl by its name
if [ -n "$list" ]; then
  files=$(grep -vE '^[[:space:]]*(#|$)' "$list") || { echo "LMS STATUS FAIL: no files in $list"; exit 1; }
else
  files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") ||
    { echo "LMS STATUS FAIL: no file list in $design"; exit 1; }
fi
sources="$root/tests/lms_status/lms_status_tb.sv"
for file in $files; do
  if [ -n "$rtl" ]; then
    file=$rtl/$(basename "$file")
  elif [[ $file != /* ]]; then
    file=$root/$file
  fi
  if [ ! -f "$file" ]; then
    echo "LMS STATUS FAIL: $file is missing"
    exit 1
  fi
  sources="$sources $file"
done

# kit models under the LVT cell names, made at run time
mkdir -p "$out/cells"
kit=${FLOW_HOME:?FLOW_HOME must name the flow scripts folder}/platforms/asap7/verilog/stdcell
for model in asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_SIMPLE_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020; do
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$kit/$model.v" > "$out/cells/${model/RVT/LVT}.v" || exit 1
done
sources="$sources $root/macros/*.v $out/cells/*.v"

echo "rtl: ${rtl:-as listed in ${list:-$design}}"
passed=0
failed=()
for name in $cases; do
  log=$out/$name.log
  start=$(date +%s%N)
  timeout 120 $FOUR_STATE_SIM $sources --top lms_status_tb +case="$name" > "$log" 2>&1
  status=$?
  seconds=$(( ($(date +%s%N) - start) / 1000000 ))
  seconds=$(printf "%d.%03d" $((seconds / 1000)) $((seconds % 1000)))
  if [ "$status" = 0 ] && grep -q "^case $name: PASS" "$log"; then
    passed=$((passed + 1))
    echo "pass: $name ($seconds s)"
  else
    failed+=("$name")
    [ "$status" = 124 ] && echo "FAIL: $name timed out after 120 s"
    echo "FAIL: $name (exit $status, $seconds s, log $log)"
    grep -E ": FAIL: |^case $name: |rror" "$log" | head -8
  fi
done

echo "$passed passed, ${#failed[@]} failed"
if [ "${#failed[@]}" = 0 ] && [ "$passed" -gt 0 ]; then
  echo "LMS STATUS PASS"
  exit 0
fi
echo "LMS STATUS FAIL: ${failed[*]:-no case ran} (logs in $out)"
exit 1
