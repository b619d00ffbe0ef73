#!/bin/bash
# Scan shift simulation through every chain of a level: bank, engine, top or selftest
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export TMPDIR=/tmp
started=$SECONDS

case "${1:-}" in
  bank) level=indri_bank ;;
  engine) level=indri_engine ;;
  top) level=indri_dir ;;
  selftest) level=selftest ;;
  *) echo "usage: $0 bank|engine|top|selftest"; exit 2 ;;
esac

for tool in iverilog vvp python3 openroad timeout; do
  command -v "$tool" > /dev/null || { echo "scan: $tool not found"; exit 2; }
done
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
[ -d "$kit" ] || { echo "scan: no cell models in $kit"; exit 2; }

# Build folder of the revision: build, or build/coarse for the drop
build=${SCAN_BUILD:-build}
out=$build/scan/$level
rm -rf "$out"
mkdir -p "$out"

# Newest netlist of a level: final.v, or one written here from its newest database.
# Prints the file, or nothing when the level has neither.
netlist_of() {
  local dir=$build/$1
  local newest=""
  for file in $dir/final.v $dir/route.odb $dir/cts.odb $dir/place.odb; do
    if [ -f "$file" ] && { [ -z "$newest" ] || [ "$file" -nt "$newest" ]; }; then
      newest=$file
    fi
  done
  case "$newest" in
    "") return 0 ;;
    *.v) echo "$newest"; return 0 ;;
  esac

  # A database written in the last minute may still be open in the flow
  while [ $(($(date +%s) - $(stat -c %Y "$newest"))) -lt 60 ]; do
    sleep 10
  done

  local stage
  stage=$(basename "$newest" .odb)
  local written=$build/scan/netlists/$1_$stage.v
  mkdir -p $build/scan/netlists
  if [ ! -f "$written" ] || [ "$newest" -nt "$written" ]; then
    SCAN_DB=$newest SCAN_NETLIST=$written openroad -no_init -no_splash -exit -threads 1 tests/scan/write_netlist.tcl \
      > $build/scan/netlists/$1_$stage.log 2>&1 || { echo "scan: write_verilog failed on $newest" >&2; rm -f "$written"; return 1; }
  fi
  echo "$written"
}

arguments=(--kit "$kit" --out "$out")
if [ "$level" = selftest ]; then
  arguments+=(--top scan_case --netlist tests/cases/broken_scan_chain.v --chains "clk=0-3")
else
  netlist=$(netlist_of $level) || exit 2
  [ -n "$netlist" ] || { echo "scan: $level has no netlist or database"; exit 2; }
  echo "scan: $level from $netlist ($(date -r "$netlist" '+%F %T'))"
  arguments+=(--top $level --netlist "$netlist" --level-file flow/levels/$level.tcl --model sim/fakeram_256x128.sv --model sim/fakeregfile_128x64.sv)

  # Partitions: final netlist, else the newest database, else a black box. Either
  # stand-in fails every chain through that partition.
  if [ "$level" = indri_dir ]; then
    for partition in indri_bank indri_engine; do
      if [ -f $build/$partition/final.v ]; then
        partition_netlist=$build/$partition/final.v
      else
        partition_netlist=$(netlist_of $partition) || exit 2
        [ -n "$partition_netlist" ] && arguments+=(--not-final $partition)
      fi
      if [ -n "$partition_netlist" ]; then
        echo "scan: $partition from $partition_netlist ($(date -r "$partition_netlist" '+%F %T'))"
        arguments+=(--netlist "$partition_netlist")
      else
        echo "scan: $partition has no netlist, black box"
        arguments+=(--black-box $partition)
      fi
    done
  fi
fi

# Chains and bench
python3 tests/scan/scan_chains.py bench "${arguments[@]}" || { echo "scan: $level FAIL, tracing failed"; exit 2; }

# Simulation
iverilog -g2012 -o "$out/shift.vvp" -s scan_shift_tb -c "$out/sources.f" \
  "$kit"/asap7sc7p5t_*.v "$kit/empty.v" sim/fakeram_256x128.sv sim/fakeregfile_128x64.sv \
  > "$out/compile.log" 2>&1
if [ $? -ne 0 ]; then
  grep -v "sorry: ifnone" "$out/compile.log" | tail -20
  echo "scan: $level FAIL, iverilog failed"
  exit 2
fi
timeout 3600 vvp -n "$out/shift.vvp" > "$out/simulation.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$out/simulation.log"
  echo "scan: $level FAIL, simulation did not finish"
  exit 2
fi

# Results per chain
python3 tests/scan/scan_chains.py check --out "$out" | tee "$out/result.txt"
status=${PIPESTATUS[0]}

# The selftest case must pass chain 0 and fail chains 1 to 3
if [ "$level" = selftest ]; then
  verdicts=$(awk '$1 ~ /^[0-9]+$/ && $NF ~ /^(PASS|FAIL)$/ {printf "%s:%s ", $1, $NF}' "$out/result.txt")
  if [ "$status" -ne 0 ] && [ "$verdicts" = "0:PASS 1:FAIL 2:FAIL 3:FAIL " ]; then
    echo "scan: selftest PASS, the broken chains were rejected ($((SECONDS - started)) s)"
    exit 0
  fi
  echo "scan: selftest FAIL, verdicts $verdicts, exit $status"
  exit 1
fi

verdict=PASS
[ "$status" -eq 0 ] || verdict=FAIL
echo "scan: $level $verdict ($((SECONDS - started)) s)"
[ "$status" -eq 0 ]
