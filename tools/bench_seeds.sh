#!/usr/bin/env bash
# Top bench runs of one test over seeds and core periods, four states from zero
set -u

folder=$1
jobs=$2
files=$3
test=$4
seeds=$5
periods=$6
mkdir -p "$folder/logs"

# Run one seed at one period and print its row
run_one() {
  local seed=$1 period=$2
  local log=$folder/logs/$test-$seed-$period.log
  local verdict=fail latency
  timeout 600 poppy sim -f "$files" --top occ_tb --timescale 1ns/1ps --x-initial 0 +test=$test +seed=$seed \
    +period_ns=$period --seed 1 --threads 1 --build-threads 1 > "$log" 2>&1 && grep -q "^BENCH PASS" "$log" \
    && verdict=pass
  latency=$(grep -o "LATENCY_MAX [0-9]*" "$log" | tail -1 | cut -d' ' -f2)
  printf "%s\t%s\t%s\t%s\t%s\n" "$test" "$seed" "$period" "$verdict" "${latency:--}"
}
export -f run_one
export folder test files

# Run every seed at every period
printf "test\tseed\tperiod_ns\tverdict\tlatency_max\n" > "$folder/runs.tsv"
for period in $periods; do
  for seed in $seeds; do
    echo "$seed $period"
  done
done | xargs -P "$jobs" -L 1 bash -c 'run_one "$0" "$1"' | sort -k3,3 -k2,2n | tee -a "$folder/runs.tsv"

# Judge the runs
total=$(($(wc -l < "$folder/runs.tsv") - 1))
failed=$(awk -F '\t' 'NR > 1 && $4 != "pass"' "$folder/runs.tsv" | wc -l)
expected=$(($(echo $seeds | wc -w) * $(echo $periods | wc -w)))
if [ "$total" -ne "$expected" ]; then
  echo "bench seeds: $total of $expected runs reported"
  exit 1
fi
if [ "$failed" -ne 0 ]; then
  echo "bench seeds: $failed of $total runs of $test fail, logs in $folder/logs"
  exit 1
fi
echo "bench seeds: $total of $total runs of $test pass"
