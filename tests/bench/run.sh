#!/bin/sh
# =============================================================================
# run.sh: runs every listed testbench run and times them
# =============================================================================

# Usage: tests/bench/run.sh "COMMAND" LOG_DIR [RUN_LIST] [LIMIT_SECONDS]
# COMMAND is the built bench or a simulator command line; each run's
# plusargs are added to it, with the core clock's period last.

command=$1
log_dir=$2
run_list=${3:-tests/bench/runs.txt}
limit=${4:-40}

if [ -z "$command" ] || [ -z "$log_dir" ]; then
  echo "usage: $0 COMMAND LOG_DIR [RUN_LIST] [LIMIT_SECONDS]"
  exit 2
fi
if [ ! -f "$run_list" ]; then
  echo "no run list $run_list"
  exit 2
fi

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || exit 2
mkdir -p "$log_dir"

failed=0
count=0
total_start=$(date +%s.%N)
printf "%-28s %-6s %8s\n" run result seconds
while read -r plusargs; do
  case "$plusargs" in
    ''|'#'*) continue ;;
  esac
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$log_dir/$name.log"
  start=$(date +%s.%N)
  $command $plusargs +period_ns=$period > "$log" 2>&1 < /dev/null
  status=$?
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)

  # A run passes on BENCH PASS as its last line, with no failure printed
  result=pass
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ "$last" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|^ERROR|%Error' "$log"; then
    result=FAIL
  fi
  if [ $status -ne 0 ]; then
    result=FAIL
  fi
  [ $result = pass ] || failed=$((failed + 1))
  count=$((count + 1))
  printf "%-28s %-6s %8.2f\n" "$name" $result "$seconds"
  grep '^FIGURE' "$log" | sed 's/^/  /'
done < "$run_list"
total_end=$(date +%s.%N)
total=$(echo "$total_end - $total_start" | bc)

printf "%-28s %-6s %8.2f\n" total "" "$total"
if [ $count -eq 0 ]; then
  echo "no runs in $run_list"
  exit 1
fi
echo "$((count - failed)) passed, $failed failed"
if [ $(echo "$total > $limit" | bc) -eq 1 ]; then
  echo "runs took $total s, over the $limit s allowed"
  exit 1
fi
[ $failed -eq 0 ]
