#!/usr/bin/env bash
# usage: tools/eqcheck/run.sh [LAYOUT.def | NETLIST.v] [--self-test], from the repository root, with
# the variables that tools/checks.mk sets. With --self-test the first AND2x2 of the layout becomes an
# OR2x2, and the run passes only if the layout proof finds the netlists different. An ECO's netlist
# is proved against its patched RTL with DESIGN_JSON set to the ECO's design file and
# REFERENCE_NETLIST to the synthesized netlist of that RTL.
set -u

fail() {
  echo "EQCHECK FAIL: $*"
  exit 1
}

root=$(pwd)
[ -f "$root/design.json" ] || fail "run from the repository root"
for name in SYNTH_LIB_FILES SYNTH_LEF_FILES TECH_LEF DONT_USE_CELLS PLATFORM_DIR; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
input=${1:-build/txeq/layout/place.def}
self_test=0
[ "${2:-}" = --self-test ] && self_test=1
[ -f "$input" ] || fail "no netlist or layout $input"
shown=$input
input=$(realpath "$input")
design=${DESIGN_JSON:-design.json}
reference_netlist=${REFERENCE_NETLIST:-build/txeq/layout/synth.v}
reference_shown="the flow's netlist"
[ -n "${REFERENCE_NETLIST:-}" ] && reference_shown=$REFERENCE_NETLIST
[ -f "$design" ] || fail "no design file $design"
[ -z "${REFERENCE_NETLIST:-}" ] || [ -f "$REFERENCE_NETLIST" ] || fail "no reference netlist $REFERENCE_NETLIST"
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design")
sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
clocks=$(python3 -c 'import json, sys; print(", ".join(repr(c["port"]) for c in json.load(open(sys.argv[1]))["clocks"]))' "$design")
for source in $sources; do
  [ -f "$source" ] || fail "no source $source of $design"
done

# the checker refuses a path through a symbolic link and inputs in its own folder
work=${EQUIVALENCE_DIR:-build/txeq/equivalence}
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
for step in rtl layout; do
  rm -f "$work/report_$step.json" "$work/eqcheck_$step.log" "$work/run_$step.log"
done
mkdir -p "$work/in"
echo "eqcheck: $shown against the RTL of $top${DESIGN_JSON:+ in $design}"

# reference, without the scan outputs that the RTL ties low
lib_options=""
for lib in $SYNTH_LIB_FILES; do
  lib_options="$lib_options --lib $lib"
done
gatesyn ref --top "$top" $lib_options --remove-port scan_out --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" $sources > "$work/ref.log" 2>&1 || { tail -5 "$work/ref.log"; fail "no reference (log $work/ref.log)"; }

# inner stages of the flow's synthesis, which guide the search
SYNTH_THREADS=4 gatesyn tools/eqcheck/synth_stages.tcl "$work/in/stages" "$top" "$work/in/synth.v" \
  constraints/txeq_flow.sdc $sources > "$work/synth.log" 2>&1 || { tail -5 "$work/synth.log"; fail "no stages (log $work/synth.log)"; }
if cmp -s "$work/in/synth.v" "$reference_netlist"; then
  echo "eqcheck: stages from a synthesis run that gives $reference_shown"
else
  echo "eqcheck: stages from a synthesis run whose netlist differs from $reference_netlist"
fi

# the candidate, written from the layout
case $input in
  *.def)
    {
      echo "read_lef $TECH_LEF"
      for lef in $SYNTH_LEF_FILES; do
        echo "read_lef $lef"
      done
      echo "read_def $input"
      echo "write_verilog $work/layout.v"
    } > "$work/def_to_verilog.tcl"
    openroad -no_splash -exit "$work/def_to_verilog.tcl" > "$work/def_to_verilog.log" 2>&1 && [ -s "$work/layout.v" ] \
      || fail "$input could not be written as Verilog (log $work/def_to_verilog.log)"
    ;;
  *)
    cp "$input" "$work/layout.v"
    ;;
esac

if [ $self_test = 1 ]; then
  python3 - "$work/layout.v" <<'EOF' || fail "no AND2x2 to change in the layout"
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r'\bAND2x2_ASAP7_75t_(\w)\b', r'OR2x2_ASAP7_75t_\1', text, count=1)
if count != 1:
    sys.exit('no AND2x2 in the netlist')
open(sys.argv[1], 'w').write(text)
EOF
  echo "eqcheck: self-test, one AND2x2 of the layout changed to OR2x2"
fi

# copies without the scan outputs, which become inner wires
remove_scan_out() {
  python3 - "$1" "$2" <<'EOF' || fail "scan_out could not be taken off $1"
import re, sys
text = open(sys.argv[1]).read()
text, ports = re.subn(r',\s*scan_out\b(?=\s*[,)])|\bscan_out\s*,\s*', '', text, count=1)
text, declarations = re.subn(r'\boutput(\s*\[\d+:\d+\]\s*scan_out\s*;)', r'wire\1', text, count=1)
if ports != 1 or declarations != 1:
    sys.exit('scan_out found %d times in the port list and %d times as an output' % (ports, declarations))
open(sys.argv[2], 'w').write(text)
EOF
}
remove_scan_out "$work/in/synth.v" "$work/in/synth_core.v"
remove_scan_out "$work/layout.v" "$work/in/net.v"

# two proofs, chained through the synthesized netlist. The RTL against that netlist needs the free
# registers and the stage hints. The layout against it is proved register by register, because the
# layout's buffers, tie cells and scan flops lead the free search astray (no relation found in 900 s).
job_head() {
  echo "input_paths:"
  echo "  - ['$1', 'in/ref.v.boxes']"
  echo "  - ['$2', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " $SYNTH_LIB_FILES | sed 's/, $//')]"
  echo "clock: [$clocks]"
  echo "control_rule: off"
  echo "constants: {scan_en: 0, test_mode: 0, test_tx_capture: 0, test_fb_capture: 0}"
  echo "threads: 4"
  echo "budget_wall_s: 900"
}

# RTL against the synthesized netlist
{
  job_head in/ref.v in/synth_core.v
  echo "mode: replace"
  echo "coarse_cells: true"
  # the reference holds x where the RTL reads past a word or leaves a case open (findings: x), and
  # synthesis may give such a bit any value
  echo "golden_x: dont_care"
  echo "hints: ['in/stages']"
  echo "report_json: report_rtl.json"
  echo "log_file: eqcheck_rtl.log"
} > "$work/job_rtl.yaml"

# synthesized netlist against the layout, with every register paired
{
  job_head in/synth_core.v in/net.v
  echo "registers: paired"
  echo "golden_x: free"
  echo "report_json: report_layout.json"
  echo "log_file: eqcheck_layout.log"
} > "$work/job_layout.yaml"

status=0
for step in rtl layout; do
  start=$(date +%s)
  (cd "$work" && eqcheck --config job_$step.yaml > run_$step.log 2>&1)
  result=$?
  seconds=$(( $(date +%s) - start ))
  grep -h "Verdict:" "$work/run_$step.log" | sed "s/^.*Verdict: /eqcheck $step: /"
  echo "eqcheck $step: exit $result after $seconds s (log $work/run_$step.log)"
  [ "$result" = 0 ] || status=$result
  [ $step = layout ] && layout_result=$result
done

if [ $self_test = 1 ]; then
  if [ "$layout_result" = 1 ] && grep -q "Verdict: NOT-EQUIVALENT" "$work/run_layout.log"; then
    echo "EQCHECK SELF-TEST PASS: the changed gate is found"
    exit 0
  fi
  fail "self-test: the changed gate is not found (layout proof exit $layout_result)"
fi

# only exit 0 is a proof: 2 means no answer, which a real difference can also give
if [ "$status" != 0 ]; then
  fail "the netlist is not proved equal to the RTL"
fi
echo "EQCHECK PASS"
