#!/bin/bash
# Early sign-off of several levels side by side: each argument is LEVEL=FILE or
# LEVEL=FILE,VAR=VALUE, where FILE is a placed DEF or a synthesized netlist. Each run writes
# LOG_DIR/LEVEL-early.log. Exits 1 unless every run exits 0 and ends on its verdict line.
set -u
log_dir=$1
shift
jobs=${EARLY_JOBS:-2}
pids=()
names=()

for level_spec in "$@"; do
  name=${level_spec%%=*}
  rest=${level_spec#*=}
  design=${rest%%,*}
  defines=()
  if [ "$rest" != "$design" ]; then
    defines=(-D "${rest#*,}")
  fi
  signoff run "signoff/$name.toml" --early "$design" "${defines[@]}" -j "$jobs" \
    --out "$log_dir/$name-early" > "$log_dir/$name-early.log" 2>&1 &
  pids+=($!)
  names+=("$name")
done

# The verdict of each run; an early run is at best SIGNOFF PARTIAL
failed=0
for index in "${!pids[@]}"; do
  name=${names[$index]}
  if wait "${pids[$index]}"; then
    status=0
  else
    status=$?
  fi
  verdict=$(tail -n 1 "$log_dir/$name-early.log")
  echo "$name: exit $status, $verdict"
  if [ "$status" -ne 0 ] || ! [[ "$verdict" == "SIGNOFF PARTIAL $name "* ]]; then
    failed=1
    grep -E "^(FAIL|ERROR|MISS)" "$log_dir/$name-early.log" | head -20
  fi
done
exit $failed
