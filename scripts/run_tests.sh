#!/usr/bin/env bash
# The landing checks, run by `make test`. Each step prints PASS or FAIL and
# the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
jobs="${SIGNOFF_JOBS:-8}"
log=build/test
mkdir -p "$log"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local started=$SECONDS
  if "$@" > "$log/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - started)) s), last lines of $log/$name.log:"
    tail -n 15 "$log/$name.log" | sed 's/^/        /'
  fi
}

# signoff exits 0 on PASS, OPEN and PARTIAL; the verdict line must not be FAIL or ERROR
signoff_step() {
  local out="$1"
  shift
  signoff run "$@" --out "build/signoff/$out" -j "$jobs" || return 1
}

# Reference model and its self-test
step reference_model python3 model/ref/test_indri_ref.py

# Generated design descriptions are up to date
step designs_current bash -c 'python3 scripts/make_designs.py && git diff --exit-code designs/'

# Bench on the RTL, with coverage and mutants, at every level. The levels run one after
# another, because each mutant draw holds about 15 GB in Yosys.
checks="${SIGNOFF_CHECKS:-lock,design,bench,coverage,mutants}"
step signoff_indri_dir signoff_step ci_indri_dir signoff/indri_dir.toml --only "$checks"
step signoff_indri_bank signoff_step ci_indri_bank signoff/indri_bank.toml --only "$checks"
step signoff_indri_engine signoff_step ci_indri_engine signoff/indri_engine.toml --only "$checks"

# The final drop's patches still apply to the base with no fuzz
step coarse_sources make REVISION=coarse sources

# The final drop's bench at every level, its message-rate run among them
step coarse_bench make REVISION=coarse bench

# Register file: no access repeated when the handshake clear splits across two edges
step regfile_reset bash tests/unit/top/regfile_reset.sh

# Register slave: no read ends OKAY with stale data when dir_rst_n splits across two edges
step slave_reset bash tests/unit/top/slave_reset.sh

# The hand-off's scan_en check on the shift-mode Liberty must reject a functional model
step liberty_scan_selftest bash tests/liberty_scan/selftest.sh

# Four-state reset check
step xprop bash tests/xprop/run.sh

# The scan shift simulation must reject a broken netlist
step scan_selftest bash tests/scan/run.sh selftest

# Every target script must reject its bad case
step targets_selftest make targets-selftest

# Flow through global placement of the bank, with its floorplan and scan checks
step flow_bank_gpl make ci-flow

# Early constraint checks: the bank on its placed database, the others on their netlists
step early_indri_bank signoff_step early_indri_bank signoff/indri_bank.toml --early build/indri_bank/gpl.odb
step synth_indri_engine make engine-synth
step early_indri_engine signoff_step early_indri_engine signoff/indri_engine.toml --early build/indri_engine/synth.v
step synth_indri_dir make top-synth
step early_indri_dir signoff_step early_indri_dir signoff/indri_dir.toml --early build/indri_dir/synth.v

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
