#!/usr/bin/env bash
set -u

usage() {
  echo "usage: tests/scan/run.sh [NETLIST.v|LAYOUT.def] [--chains FILE] [--self-test]" >&2
  exit 2
}

root=$(pwd)
out=$root/${SCAN_OUT:-build/txeq/scan}
netlist=""
chains=""
self_test=0
while [ $# -gt 0 ]; do
  case $1 in
    --chains) chains=$(realpath "${2:?}") || exit 2; shift 2 ;;
    --self-test) self_test=1; shift ;;
    -*) usage ;;
    *) netlist=$(realpath "$1") || exit 2; shift ;;
  esac
done

if [ ! -f "$root/design.json" ]; then
  echo "SCAN FAIL: run from the repository root"
  exit 1
fi

# the flow stitches the chains after global placement, so its newest layout from then on
if [ -z "$netlist" ]; then
  layout=$root/build/txeq/layout
  netlist=$(ls -t "$layout/final.def" "$layout/route.def" "$layout/cts.def" "$layout/place.def" 2>/dev/null | head -1)
fi
if [ -z "$netlist" ] || [ ! -f "$netlist" ]; then
  echo "SCAN FAIL: no stitched netlist in build/txeq/layout; give its path"
  exit 1
fi
if [ -n "$chains" ] && [ ! -f "$chains" ]; then
  echo "SCAN FAIL: no chain description $chains"
  exit 1
fi

# the four-state simulator's command, FOUR_STATE_SIM, is kept with the other tool settings
if [ -f "$root/tools/sim.env" ]; then
  . "$root/tools/sim.env"
fi
if [ -z "${FOUR_STATE_SIM:-}" ]; then
  echo "SCAN FAIL: FOUR_STATE_SIM is not set (tools/sim.env)"
  exit 1
fi

# kit models under every threshold voltage's cell names, made at run time
platform=${FLOW_HOME:?FLOW_HOME must name the flow scripts folder}/platforms/asap7
mkdir -p "$out/cells"
for flavour in L R SL; do
  for model in asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_OA_RVT_TT_201020 \
               asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_SIMPLE_RVT_TT_201020 empty; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$platform/verilog/stdcell/$model.v" \
      > "$out/cells/${model}_$flavour.v" || exit 1
  done
done

# a layout is written out as a Verilog netlist first
to_verilog() {
  case $1 in
    *.def)
      local lefs="$platform/lef/asap7_tech_1x_201209.lef"
      for flavour in L R SL; do
        lefs="$lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef"
      done
      for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
        lefs="$lefs $platform/lef/$macro.lef"
      done
      SCAN_LEFS=$lefs SCAN_DEF=$1 SCAN_VERILOG=$2 \
        openroad -no_splash -exit "$root/tests/scan/def_to_verilog.tcl" > "$2.log" 2>&1 && [ -s "$2" ]
      ;;
    *)
      cp "$1" "$2"
      ;;
  esac
}

# arguments: Verilog netlist, work folder
check() {
  local work=$2
  rm -rf "$work"
  mkdir -p "$work"
  if ! python3 "$root/tests/scan/chains.py" trace "$1" --cells "$out/cells" --out "$work" \
       ${chains:+--chains "$chains"} > "$work/trace.log" 2>&1; then
    tail -5 "$work/trace.log"
    echo "SCAN FAIL: the netlist could not be traced"
    return 1
  fi
  local cycles
  cycles=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["cycles"])' "$work/chains.json")
  (cd "$work" && $FOUR_STATE_SIM "$root/tests/scan/scan_tb.sv" "$1" "$root"/macros/*.v "$out"/cells/*.v \
     --top scan_tb +cycles="$cycles" +stimulus=stimulus.mem > sim.log 2>&1)
  local status=$?
  python3 "$root/tests/scan/chains.py" judge "$work/chains.json" "$work/sim.log"
  local verdict=$?
  if [ "$status" != 0 ]; then
    echo "SCAN FAIL: the simulation ended with exit $status (log $work/sim.log)"
    return 1
  fi
  return $verdict
}

echo "netlist: $netlist"
if ! to_verilog "$netlist" "$out/netlist.v"; then
  echo "SCAN FAIL: $netlist could not be written as Verilog (log $out/netlist.v.log)"
  exit 1
fi

if [ "$self_test" = 0 ]; then
  check "$out/netlist.v" "$out/run"
  exit $?
fi

# broken copies of the netlist must fail, or the check proves nothing
check "$out/netlist.v" "$out/run" > "$out/self_test.log" 2>&1
echo "unchanged netlist: $(tail -1 "$out/self_test.log")"
rejected=0
for fault in swap cut; do
  work=$out/self_test/$fault
  mkdir -p "$work"
  if ! python3 "$root/tests/scan/chains.py" break "$out/run/chains.json" "$out/netlist.v" "$work.v" $fault; then
    echo "SCAN SELF-TEST FAIL: no broken copy made for $fault"
    exit 1
  fi
  check "$work.v" "$work" > "$work.log" 2>&1
  status=$?
  grep "^FAIL" "$work.log" | head -3
  echo "$fault: $(tail -1 "$work.log") (exit $status)"
  if [ "$status" != 0 ] && grep -q "^SCAN FAIL" "$work.log"; then
    rejected=$((rejected + 1))
  fi
done
if [ "$rejected" = 2 ]; then
  echo "SCAN SELF-TEST PASS: both broken netlists are rejected"
  exit 0
fi
echo "SCAN SELF-TEST FAIL: a broken netlist passed (logs in $out/self_test)"
exit 1
