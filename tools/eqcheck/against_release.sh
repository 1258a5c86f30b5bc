#!/usr/bin/env bash
# usage: tools/eqcheck/against_release.sh GOLDEN.json CANDIDATE.json CANDIDATE_NETLIST.v, from the
# repository root, with the variables that tools/checks.mk sets. Proves the synthesized netlist of a
# gated RTL equal to the RTL of the release it replaces, each library clock gate read as the load
# enable of the registers behind it (clock_gates: as_enables). The candidate's own RTL is proved
# equal to the same netlist by tools/eqcheck/run.sh, so the two proofs chain the RTLs.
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
golden_design=${1:?golden design file}
candidate_design=${2:?candidate design file}
netlist=${3:?candidate netlist}
[ -f "$golden_design" ] || fail "no design file $golden_design"
[ -f "$candidate_design" ] || fail "no design file $candidate_design"
[ "$netlist" = from-stages ] || [ -f "$netlist" ] || fail "no netlist $netlist"

files() {
  python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$golden_design")
clocks=$(python3 -c 'import json, sys; print(", ".join(repr(c["port"]) for c in json.load(open(sys.argv[1]))["clocks"]))' "$golden_design")
golden_sources=$(files "$golden_design")
candidate_sources=$(files "$candidate_design")
# a self-test reads the candidate's files from a changed copy, and proves that copy's own netlist
if [ -n "${SOURCES_COPY:-}" ]; then
  prefix=$(dirname "$(dirname "$(echo "$candidate_sources" | cut -d' ' -f1)")")
  candidate_sources=$(echo "$candidate_sources" | sed "s#$prefix/#$SOURCES_COPY/#g")
fi
for source in $golden_sources $candidate_sources; do
  [ -f "$source" ] || fail "no source $source"
done

# the checker refuses a path through a symbolic link and inputs in its own folder
work=${EQUIVALENCE_DIR:-build/txeq_lp/equivalence_release}
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
rm -f "$work/report.json" "$work/eqcheck.log" "$work/run.log"
mkdir -p "$work/in"
echo "eqcheck: $netlist of $candidate_design against the RTL of $golden_design, clock gates as load enables"

lib_options=""
for lib in $SYNTH_LIB_FILES; do
  lib_options="$lib_options --lib $lib"
done
gatesyn ref --top "$top" $lib_options --remove-port scan_out --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" $golden_sources > "$work/ref.log" 2>&1 || { tail -5 "$work/ref.log"; fail "no reference (log $work/ref.log)"; }

# inner stages of the candidate's synthesis, which guide the search where the RTLs agree
SYNTH_THREADS=4 gatesyn tools/eqcheck/synth_stages.tcl "$work/in/stages" "$top" "$work/in/stages.v" \
  constraints/txeq_flow.sdc $candidate_sources > "$work/synth.log" 2>&1 \
  || { tail -5 "$work/synth.log"; fail "no stages (log $work/synth.log)"; }
if [ "$netlist" = from-stages ]; then
  netlist=$work/in/stages.v
  echo "eqcheck: the netlist is that of the stages' synthesis run"
elif cmp -s "$work/in/stages.v" "$netlist"; then
  echo "eqcheck: stages from a synthesis run that gives $netlist"
else
  echo "eqcheck: stages from a synthesis run whose netlist differs from $netlist"
fi

python3 - "$netlist" "$work/in/net.v" <<'EOF' || fail "scan_out could not be taken off $netlist"
import re, sys
text = open(sys.argv[1]).read()
text, ports = re.subn(r',\s*scan_out\b(?=\s*[,)])|\bscan_out\s*,\s*', '', text, count=1)
text, declarations = re.subn(r'\boutput(\s*\[\d+:\d+\]\s*scan_out\s*;)', r'wire\1', text, count=1)
if ports != 1 or declarations != 1:
    sys.exit('scan_out found %d times in the port list and %d times as an output' % (ports, declarations))
open(sys.argv[2], 'w').write(text)
EOF

# the macro clock gates stand before black boxes, where no register takes their enable, so the top
# proof reads them as buffers and tools/eqcheck/wrappers.sh proves each wrapper with its macro's model
if [ -n "${MACRO_GATES:-}" ]; then
  python3 tools/eqcheck/gates_as_buffers.py "$work/in/net.v" "$MACRO_GATES" \
    || fail "the macro gates could not be read as buffers"
fi

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " $SYNTH_LIB_FILES | sed 's/, $//')]"
  echo "clock: [$clocks]"
  echo "control_rule: off"
  echo "constants: {scan_en: 0, test_mode: 0, test_tx_capture: 0, test_fb_capture: 0}"
  echo "mode: replace"
  echo "coarse_cells: true"
  echo "golden_x: dont_care"
  echo "clock_gates: as_enables"
  echo "hints: ['in/stages']"
  echo "threads: ${EQCHECK_THREADS:-4}"
  echo "budget_wall_s: ${EQCHECK_WALL_S:-1800}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
result=$?
seconds=$(( $(date +%s) - start ))
grep -h "Verdict:" "$work/run.log" | sed "s/^.*Verdict: /eqcheck: /"
echo "eqcheck: exit $result after $seconds s (log $work/run.log)"

# only exit 0 is a proof: 2 means no answer, which a real difference can also give
if [ "${EXPECT_DIFFERENCE:-0}" = 1 ]; then
  if [ "$result" = 1 ] && grep -q "Verdict: NOT-EQUIVALENT" "$work/run.log"; then
    echo "EQCHECK SELF-TEST PASS: the netlist is found different from the release's RTL"
    exit 0
  fi
  fail "self-test: no difference found (exit $result)"
fi
[ "$result" = 0 ] || fail "the netlist is not proved equal to the release's RTL"
echo "EQCHECK PASS"
