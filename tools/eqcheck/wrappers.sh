#!/usr/bin/env bash
# usage: tools/eqcheck/wrappers.sh GOLDEN_SOURCES_DIR CANDIDATE_SOURCES_DIR, from the repository root,
# with the variables that tools/checks.mk sets. Proves each macro wrapper of the candidate, with its
# macro's behavioural model inside, equal to the golden's wrapper and model, each clock gate read as
# the enable of the memory behind it. The top proof reads these gates as buffers.
set -u

fail() {
  echo "EQCHECK FAIL: $*"
  exit 1
}

golden=${1:?golden sources}
candidate=${2:?candidate sources}
[ -n "${SYNTH_LIB_FILES:-}" ] || fail "SYNTH_LIB_FILES is not set"
work=${EQUIVALENCE_DIR:-build/txeq_lp/equivalence_release/wrappers}
mkdir -p "$work"
work=$(realpath "$work")
lib_options=""
for lib in $SYNTH_LIB_FILES; do
  lib_options="$lib_options --lib $lib"
done

status=0
for pair in txeq_regfile_128x64:fakeregfile_128x64 txeq_ram_128x64:fakeram7_128x64; do
  wrapper=${pair%%:*}
  model=${pair##*:}
  dir=$work/$wrapper
  rm -rf "$dir"
  mkdir -p "$dir/in"
  # the model under a name of its own, since the libraries hold the macro's name as a black box
  for side in golden candidate; do
    [ $side = golden ] && root=$golden || root=$candidate
    for file in "$root/rtl/$wrapper.sv" "$root/macros/$model.v"; do
      [ -f "$file" ] || fail "no $file"
    done
    mkdir -p "$dir/$side"
    sed "s/\b$model\b/${model}_model/" "$root/rtl/$wrapper.sv" > "$dir/$side/$wrapper.sv"
    sed "s/\b$model\b/${model}_model/" "$root/macros/$model.v" > "$dir/$side/$model.v"
  done

  gatesyn ref --top "$wrapper" $lib_options -o "$dir/in/ref.v" "$dir/golden/$wrapper.sv" "$dir/golden/$model.v" \
    > "$dir/ref.log" 2>&1 || { tail -5 "$dir/ref.log"; fail "no reference of $wrapper (log $dir/ref.log)"; }
  gatesyn tools/eqcheck/synth_wrapper.tcl "$wrapper" "$dir/in/net.v" \
    "$dir/candidate/$wrapper.sv" "$dir/candidate/$model.v" > "$dir/synth.log" 2>&1 \
    || { tail -5 "$dir/synth.log"; fail "no netlist of $wrapper (log $dir/synth.log)"; }
  gates=$(grep -c "^ *ICG" "$dir/in/net.v")
  echo "eqcheck: $wrapper with its model, $gates clock gates in the candidate's netlist"
  [ "$gates" -gt 0 ] || fail "the candidate's $wrapper has no clock gate"
  clocks=$(sed -n "/^module $wrapper/,/);/p" "$golden/rtl/$wrapper.sv" | grep -o '\b[rw]\?clk\b' | sort -u | sed "s/.*/'&'/" | paste -sd,)

  {
    echo "input_paths:"
    echo "  - ['in/ref.v']"
    echo "  - ['in/net.v']"
    echo "verilog_design1_top: '$wrapper'"
    echo "verilog_design2_top: '$wrapper'"
    echo "liberty_files: [$(printf "'%s', " $SYNTH_LIB_FILES | sed 's/, $//')]"
    echo "clock: [$clocks]"
    echo "control_rule: off"
    echo "mode: replace"
    echo "coarse_cells: true"
    echo "clock_gates: as_enables"
    echo "threads: 4"
    echo "budget_wall_s: 900"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
  } > "$dir/job.yaml"
  start=$(date +%s)
  (cd "$dir" && eqcheck --config job.yaml > run.log 2>&1)
  result=$?
  grep -h "Verdict:" "$dir/run.log" | sed "s/^.*Verdict: /eqcheck $wrapper: /"
  echo "eqcheck $wrapper: exit $result after $(( $(date +%s) - start )) s (log $dir/run.log)"
  [ "$result" = 0 ] || status=1
done

if [ "${EXPECT_DIFFERENCE:-0}" = 1 ]; then
  grep -q "Verdict: NOT-EQUIVALENT" "$work"/*/run.log && [ $status = 1 ] \
    && { echo "EQCHECK SELF-TEST PASS: a wrapper is found different from the golden's"; exit 0; }
  fail "self-test: no wrapper found different"
fi
[ $status = 0 ] || fail "a wrapper is not proved equal to the golden's"
echo "EQCHECK PASS"
