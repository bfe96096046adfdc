#!/usr/bin/env bash
# Lane time per block on literal-run streams, for each seed, pattern and lane count
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
rtl=$(cd "${RTL_DIR:-$root/rtl}" && pwd) || { echo "egress_workloads: FAIL no RTL at ${RTL_DIR:-}"; exit 1; }
work=${WORK_DIR:-$root/build/scripts/egress_workloads}
# Each run is a pattern at a lane count: one random block in 2 or 4 between blocks of three
# 1,000-literal runs (p2, p4), or the 80-block literal-run streams a and b
runs=${WORKLOAD_RUNS:-p2:8 p4:8 p2:6 p4:6 a:8 a:7 a:6 b:8 b:7}
seeds=${WORKLOAD_SEEDS:-1 2 3 4 5 6 7 8}
parallel=${WORKLOAD_JOBS:-4}
lane_counts=$(for run in $runs; do echo "${run#*:}"; done | sort -ru | tr '\n' ' ')
bound=4700

if [ -z "${FLOW_HOME:-}" ]; then
  echo "egress_workloads: FAIL FLOW_HOME is not set, so the kit's ICG model cannot be found"
  exit 1
fi
command -v verilator >/dev/null || { echo "egress_workloads: FAIL verilator not found"; exit 1; }
mkdir -p "$work"

# Bench builds, one for each lane count, with the options of the sign-off bench and the lane monitor.
# The top takes its lane count from its parameter's default, since the sign-off bench sets no parameter,
# so each count builds from a copy of the RTL with that default changed.
for lanes in $lane_counts; do
  sources=$work/rtl_$lanes
  rm -rf "$sources"
  mkdir -p "$sources"
  cp -r "$rtl"/common "$rtl"/lane "$rtl"/top "$sources"/
  default='^(\s*parameter int NUM_LANES = )[0-9]+$'
  if [ "$(grep -cE "$default" "$sources/top/cwe_top.sv")" != 1 ]; then
    echo "egress_workloads: FAIL cwe_top.sv has no single NUM_LANES default to set to $lanes"
    exit 1
  fi
  sed -i -E "s/$default/\1$lanes/" "$sources/top/cwe_top.sv"

  objects=$work/obj_$lanes
  rm -rf "$objects"
  # Verilator's --build runs $MAKE, which a calling make may have set with arguments
  if ! MAKE=make verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
      --cc --main --exe --build -j 4 --Mdir "$objects" --prefix Vbench --top-module cwe_top_tb -o bench \
      -DCWE_BENCH_LANES="$lanes" -I"$root/tb/top" \
      "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$root"/sim/*.sv \
      "$sources"/common/*.sv "$sources"/lane/*.sv "$sources"/top/*.sv "$root/tb/top/cwe_top_tb.sv" \
      "$here/egress_workloads/cwe_lane_monitor.sv" >"$work/build_$lanes.log" 2>&1; then
    grep -i error "$work/build_$lanes.log" | head -20
    echo "egress_workloads: FAIL the bench with $lanes lanes does not build (see $work/build_$lanes.log)"
    exit 1
  fi
done

# One run of the bench on one case set, written to its own log
run_one() {
  local pattern=$1 lanes=$2 seed=$3 cases test
  if [ "${pattern#p}" != "$pattern" ]; then
    cases=$work/cases/$pattern/s$seed
    test=literal_runs
    if [ ! -f "$cases/literal_runs_blocks.hex" ] &&
        ! python3 "$root/tests/cases/top/generate_literal_runs.py" --seed "$seed" --period "${pattern#p}" "$cases" \
          >/dev/null; then
      echo "could not write the case set $cases" >"$work/n${lanes}_${pattern}_s${seed}.log"
      return
    fi
  else
    cases=$work/cases/stream_$pattern/s$seed
    test=stream_$pattern
    if [ ! -f "$cases/stream_${pattern}_blocks.hex" ] &&
        ! python3 "$root/tests/cases/top/generate_literal_streams.py" --seed "$seed" --stream "$pattern" "$cases" \
          >/dev/null; then
      echo "could not write the case set $cases" >"$work/n${lanes}_${pattern}_s${seed}.log"
      return
    fi
  fi
  (cd "$root" && timeout 900 "$work/obj_$lanes/bench" +verilator+seed+1 +test=$test +cases="$cases/") \
    >"$work/n${lanes}_${pattern}_s${seed}.log" 2>&1
  echo "exit $?" >>"$work/n${lanes}_${pattern}_s${seed}.log"
}
export -f run_one
export work root

for run in $runs; do
  for seed in $seeds; do
    echo "${run%:*} ${run#*:} $seed"
  done
done | xargs -P "$parallel" -L 1 bash -c 'run_one "$@"' _

status=0
table=$work/table.txt
printf '%-6s %-8s %-5s %-7s %-10s %-6s %-7s %s\n' lanes pattern seed longest over_4700 errors figure rounds >"$table"
for run in $runs; do
  pattern=${run%:*}
  lanes=${run#*:}
  for seed in $seeds; do
    name=n${lanes}_${pattern}_s${seed}
    log=$work/$name.log
    code=$(sed -n 's/^exit \([0-9]*\)$/\1/p' "$log")
    longest=$(sed -n 's/^LONGEST lane time \([0-9]*\) .*/\1/p' "$log")
    over=$(sed -n "s/^LONGEST lane time .*, \([0-9]*\) blocks over .*/\1/p" "$log")
    errors=$(grep -c "ERROR" "$log")
    figure=$(sed -n 's/^FIGURE cycles_per_block \([0-9]*\)/\1/p' "$log")
    rounds=$(sed -n 's/^ROUND [0-9]* cycles \([0-9]*\)/\1/p' "$log" | paste -sd' ' -)
    printf '%-6s %-8s %-5s %-7s %-10s %-6s %-7s %s\n' "$lanes" "$pattern" "$seed" "${longest:--}" "${over:--}" \
      "$errors" "${figure:--}" "$rounds" >>"$table"
    if [ -z "$longest" ] || [ "${over:-1}" -ne 0 ] || [ "${code:-1}" -ne 0 ] || ! grep -q "^BENCH PASS" "$log"; then
      [ "${code:-}" = 124 ] && echo "egress_workloads: FAIL $name timed out"
      grep -m 3 "ERROR" "$log" | sed "s/^/egress_workloads: $name: /"
      echo "egress_workloads: FAIL $name: longest lane time ${longest:-not measured}, ${over:-?} blocks over $bound cycles, $errors errors (log $log)"
      status=1
    fi
  done
done

cat "$table"
if [ $status -eq 0 ]; then
  echo "egress_workloads: ok, no block over $bound cycles in its lane"
fi
exit $status
