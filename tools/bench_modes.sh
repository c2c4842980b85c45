#!/usr/bin/env bash
# Top bench in each start mode
set -u

folder=$1
jobs=$2
files=$3
period=$4
unknown=$5
runs=$folder/runs.tsv
case $unknown in
  miss|pass) ;;
  *) echo "bench modes: the unknown start must be expected to miss or to pass, not '$unknown'"; exit 1 ;;
esac
mkdir -p "$folder/logs"

# List the runs: mode, test, seed, start
list_runs() {
  local start
  for start in $(seq 1 16); do
    for mode in min_tree top verilator_random; do
      echo "$mode one_flow 2 $start"
      echo "$mode contention $start $start"
    done
    echo "zero contention $start $start"
    echo "verilator_zero contention $start $start"
  done
  echo "zero one_flow 2 1"
  echo "verilator_zero one_flow 2 1"
  echo "unknown one_flow 2 1"
  echo "unknown contention 8 8"
}

# Run one bench run and print its row
run_one() {
  local mode=$1 test=$2 seed=$3 start=$4
  local log=$folder/logs/$mode-$test-$seed-$start.log
  local options=() status=0
  case $mode in
    unknown) ;;
    zero) options=(--x-initial 0) ;;
    min_tree) options=(--two-state=random:"$start" --two-state-module min_tree) ;;
    top) options=(--two-state=random:"$start" --two-state-module occupancy_sampler) ;;
  esac
  case $mode in
    verilator_zero)
      "$folder/verilator/occ_tb_v" +verilator+rand+reset+0 +test="$test" +seed="$seed" +period_ns="$period" \
          > "$log" 2>&1 || status=$? ;;
    verilator_random)
      "$folder/verilator/occ_tb_v" +verilator+rand+reset+2 +verilator+seed+"$start" +test="$test" +seed="$seed" \
          +period_ns="$period" > "$log" 2>&1 || status=$? ;;
    *)
      poppy sim -f "$files" --top occ_tb --timescale 1ns/1ps "${options[@]}" +test="$test" +seed="$seed" \
          +period_ns="$period" --seed "$start" --threads 1 --build-threads 1 \
          > "$log" 2>&1 || status=$? ;;
  esac

  # Take the bench's last verdict, since the two-state build prints its statistics after it
  local verdict=fail
  if [ $status -eq 0 ] && [ "$(grep '^BENCH ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
    verdict=pass
  fi
  local lost
  lost=$(grep -o 'probes lost [0-9]*' "$log" | awk 'BEGIN { most = 0 } $3 > most { most = $3 } END { print (NR ? most : "none") }')
  printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$mode" "$test" "$seed" "$start" "$verdict" "$lost" "$(grep -c '^ERROR' "$log")"
}
export -f run_one
export folder files period

# Compile the build's C++ at -O0, because at -O1 and above one file of the design takes about ten minutes
echo "bench modes: building the two-state bench in $folder/verilator"
if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --x-initial unique -f "$files" --top-module occ_tb \
    -j "$jobs" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$folder/verilator" -o occ_tb_v \
    > "$folder/verilator.log" 2>&1; then
  echo "bench modes: the two-state build failed, see $folder/verilator.log"
  exit 1
fi

echo "bench modes: $(list_runs | wc -l) runs on $jobs cores, logs in $folder/logs"
printf 'mode\ttest\tseed\tstart\tverdict\tprobes_lost\terrors\n' > "$runs"
list_runs | xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' run_one >> "$runs"

# Summarise each mode and test
awk -F '\t' 'NR > 1 {
    key = $1 " " $2
    if (!(key in runs)) order[++keys] = key
    runs[key]++
    if ($5 == "pass") passed[key]++
    if ($6 != "none" && $6 > lost[key]) lost[key] = $6
  }
  END {
    for (k = 1; k <= keys; k++)
      printf "bench modes: %-28s %2d of %2d pass, most probes lost %d\n", order[k], passed[order[k]], runs[order[k]], lost[order[k]]
  }' "$runs"
listed=$(awk -F '\t' 'NR > 1 && $1 == "unknown" && $6 == "none"' "$runs" | wc -l)
if [ "$listed" -ne 0 ]; then
  echo "bench modes: an unknown-start run ended without a loss count, see $folder/logs"
  exit 1
fi

# Judge every run, or every run but the unknown start where that is a listed miss: there release 1.2's unreset
# slow_id makes the minimum tree's slow path shift unknown, and the simulator never loads it
if [ "$unknown" = miss ]; then
  echo "bench modes: the unknown-start runs are a listed miss (probes lost through the minimum tree's slow path)"
else
  echo "bench modes: the unknown-start runs are judged like every other run and must lose no probe"
fi
awk -F '\t' -v unknown="$unknown" 'NR > 1 && !($1 == "unknown" && unknown == "miss") &&
    ($5 != "pass" || ($1 == "unknown" && $6 != 0))' "$runs" > "$folder/failed.tsv"
failed=$(wc -l < "$folder/failed.tsv")
if [ "$failed" -ne 0 ]; then
  echo "bench modes: $failed runs failed"
  awk -F '\t' '{ print "bench modes: failed " $1 " " $2 " seed " $3 " start " $4 ", probes lost " $6 }' "$folder/failed.tsv"
  exit 1
fi
echo "bench modes: every run passed"
