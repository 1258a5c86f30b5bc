#!/usr/bin/env bash
# usage: tools/eqcheck/run.sh [LAYOUT.def | NETLIST.v], from the repository root, with the variables
# that tools/checks.mk sets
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
input=${1:-build/flow/place.def}
[ -f "$input" ] || fail "no netlist or layout $input"
shown=$input
input=$(realpath "$input")
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
clocks=$(python3 -c 'import json; print(", ".join(repr(c["port"]) for c in json.load(open("design.json"))["clocks"]))')

# the checker refuses a path through a symbolic link and inputs in its own folder
mkdir -p build/eqcheck
work=$(realpath build/eqcheck)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
echo "eqcheck: $shown against the RTL of $top"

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
if cmp -s "$work/in/synth.v" build/flow/synth.v; then
  echo "eqcheck: stages from a synthesis run that gives the flow's netlist"
else
  echo "eqcheck: stages from a synthesis run whose netlist differs from build/flow/synth.v"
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

# a copy without the scan outputs, which become inner wires
python3 - "$work/layout.v" "$work/in/net.v" <<'EOF' || fail "scan_out could not be taken off the netlist"
import re, sys
text = open(sys.argv[1]).read()
text, ports = re.subn(r',\s*scan_out\b(?=\s*[,)])|\bscan_out\s*,\s*', '', text, count=1)
text, declarations = re.subn(r'\boutput(\s*\[\d+:\d+\]\s*scan_out\s*;)', r'wire\1', text, count=1)
if ports != 1 or declarations != 1:
    sys.exit('scan_out found %d times in the port list and %d times as an output' % (ports, declarations))
open(sys.argv[2], 'w').write(text)
EOF

# job: functional mode, every clock, scan held off
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " $SYNTH_LIB_FILES | sed 's/, $//')]"
  echo "mode: replace"
  echo "coarse_cells: true"
  echo "clock: [$clocks]"
  echo "control_rule: off"
  echo "constants: {scan_en: 0, test_mode: 0, test_tx_capture: 0, test_fb_capture: 0}"
  # the reference holds x where the RTL reads past a word or leaves a case open (findings: x), and
  # synthesis may give such a bit any value
  echo "golden_x: dont_care"
  echo "hints: ['in/stages']"
  echo "threads: 4"
  echo "budget_wall_s: 900"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
grep -h "Verdict:" "$work/run.log" | sed 's/^.*Verdict: /eqcheck: /'
echo "eqcheck: exit $status after $seconds s (log $work/run.log)"
# only exit 0 is a proof: 2 means no answer, which a real difference can also give
if [ "$status" != 0 ]; then
  fail "the netlist is not proved equal to the RTL"
fi
echo "EQCHECK PASS"
