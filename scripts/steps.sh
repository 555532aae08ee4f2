# step counting for scripts/check.sh and scripts/signoff.sh; a step that cannot run
# counts as failed
passed=0
failed=0
failures=()
waiting=()

count() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "   pass ($log_dir/$name.log)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($log_dir/$name.log)"
    tail -n 25 "$log_dir/$name.log" | sed 's/^/   | /'
  fi
}

step() {
  local name=$1
  shift
  echo "== $name ($(date -u +%H:%M))"
  local status=0 start=$SECONDS
  "$@" >"$log_dir/$name.log" 2>&1 || status=$?
  echo "   $((SECONDS - start)) s"
  count "$name" "$status"
}

# a step that runs beside the next ones; finish_steps collects it
background_step() {
  local name=$1
  shift
  "$@" >"$log_dir/$name.log" 2>&1 &
  waiting+=("$name:$!")
}

# waits for one background step and counts it
wait_step() {
  local name=$1 entry status=0 kept=()
  for entry in "${waiting[@]}"; do
    if [ "${entry%%:*}" = "$name" ]; then
      echo "== $name"
      wait "${entry##*:}" || status=$?
      count "$name" "$status"
    else
      kept+=("$entry")
    fi
  done
  waiting=("${kept[@]}")
}

finish_steps() {
  local entry status
  for entry in "${waiting[@]}"; do
    echo "== ${entry%%:*}"
    status=0
    wait "${entry##*:}" || status=$?
    count "${entry%%:*}" "$status"
  done
  if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
  fi
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
