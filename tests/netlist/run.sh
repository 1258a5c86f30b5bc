#!/usr/bin/env bash
set -u

usage() {
  echo "usage: tests/netlist/run.sh [--self-test]   (make netlist-pulses sets the layout's files)" >&2
  exit 2
}

self_test=0
case ${1:-} in
  "") ;;
  --self-test) self_test=1 ;;
  *) usage ;;
esac

root=$(pwd)
out=$root/${NETLIST_OUT:-build/txeq/netlist}
if [ ! -f "$root/design.json" ]; then
  echo "NETLIST FAIL: run from the repository root"
  exit 1
fi
for name in NETLIST DEF SPEF LEF_FILES LIB_FILES PLATFORM_DIR OPENROAD; do
  if [ -z "${!name:-}" ]; then
    echo "NETLIST FAIL: $name is not set (make netlist-pulses sets it)"
    exit 1
  fi
done
for file in "$NETLIST" "$DEF" "$SPEF"; do
  if [ ! -f "$file" ]; then
    echo "NETLIST FAIL: no $file"
    exit 1
  fi
done

# the four-state simulator's command and its netlist options are kept with the other tool settings
if [ -f "$root/tools/sim.env" ]; then
  . "$root/tools/sim.env"
fi
if [ -z "${FOUR_STATE_SIM:-}" ] || ! declare -F sdf_options > /dev/null; then
  echo "NETLIST FAIL: FOUR_STATE_SIM or sdf_options is not set (tools/sim.env)"
  exit 1
fi
mkdir -p "$out/cells"

# delays of the routed layout, and the far flops of its clock trees
export DEF SPEF LEF_FILES LIB_FILES PLATFORM_DIR
export SDC=$root/constraints/txeq_func.sdc CORNER=SS SDF=$out/final.sdf INCLUDE=$out/txeq_far_flops.svh
if ! "$OPENROAD" -no_splash -exit "$root/scripts/write_sdf.tcl" > "$out/sdf.log" 2>&1 || [ ! -s "$SDF" ]; then
  echo "NETLIST FAIL: no SDF from $DEF (log $out/sdf.log)"
  exit 1
fi
if ! "$OPENROAD" -no_splash -exit "$root/scripts/far_clock_flops.tcl" > "$out/far_flops.log" 2>&1; then
  grep "^far flops:" "$out/far_flops.log"
  echo "NETLIST FAIL: the far flops could not be found (log $out/far_flops.log)"
  exit 1
fi
grep "^far flops:" "$out/far_flops.log"
flops=$(sed -n 's/^localparam int FAR_FLOPS = \([0-9]*\);$/\1/p' "$INCLUDE")

# the run names the flops of this layout; the committed list is that of the handed-off one
committed=${FAR_FLOPS_FILE:-tb/txeq_far_flops.svh}
if ! cmp -s "$INCLUDE" "$root/$committed"; then
  echo "note: $committed differs from the list of $DEF, which this run uses; make far-flops rewrites it"
fi

# kit models under every threshold voltage's cell names, made at run time
for flavour in L R SL; do
  for model in asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_OA_RVT_TT_201020 \
               asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_SIMPLE_RVT_TT_201020 empty; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$PLATFORM_DIR/verilog/stdcell/$model.v" \
      > "$out/cells/${model}_$flavour.v" || exit 1
  done
done

# the bench of the design file named by DESIGN_JSON, which an ECO sets to its own
design=${DESIGN_JSON:-design.json}
bench_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
sources=""
for file in $bench_files; do
  sources="$sources $root/$file"
done
sources="$sources $NETLIST $root/macros/*.v $out/cells/*.v"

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

# arguments: name, then options of the run. A run passes on its last line BENCH PASS with no
# BENCH FAIL, and with a count line for each domain in each of the 9 capture windows.
run() {
  local name=$1
  shift
  local log=$out/$name.log
  (cd "$out" && $FOUR_STATE_SIM $sources --top txeq_tb +define+TXEQ_FAR_FLOPS -I "$out" $NETLIST_SIM_OPTIONS "$@" \
     +test=scan_capture +period_ns="$period" > "$log" 2>&1)
  local status=$?
  local counts
  counts=$(grep -c "far flops, edges" "$log")
  grep "far flops, edges" "$log" | sed "s/^/$name: /"
  grep -m 1 "^note: scan chains stitched" "$log" | sed "s/^/$name: /"
  [ "$status" = 0 ] && [ "$(grep -v '^\[\|^- \|^$' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log" \
    && [ "$counts" = 18 ]
}

if [ "$self_test" = 0 ]; then
  run delays $(sdf_options "$SDF" txeq_tb.dut)
  record $? "test=scan_capture on $(basename "$NETLIST") with the routed delays, $flops far flops (log $out/delays.log)"
  run zero_delay
  record $? "test=scan_capture on $(basename "$NETLIST") without delays (log $out/zero_delay.log)"
else
  # a bench that expects three pulses at speed must fail on every far flop of a selected domain
  run expect_three $(sdf_options "$SDF" txeq_tb.dut) +pulses_at_speed=3 > /dev/null
  grep -m 2 "expected 3 (" "$out/expect_three.log"
  grep "errors in .* checks" "$out/expect_three.log"
  grep -q "edges at the clock pin of .*, expected 3" "$out/expect_three.log" && ! grep -q "^BENCH PASS" "$out/expect_three.log"
  record $? "a run that expects three pulses at speed fails on the count (log $out/expect_three.log)"
fi

echo "$passed passed, $failed failed"
if [ "$failed" = 0 ]; then
  echo "NETLIST PASS"
  exit 0
fi
echo "NETLIST FAIL (logs in $out)"
exit 1
