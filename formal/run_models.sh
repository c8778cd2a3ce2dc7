#!/usr/bin/env bash
# Tap link model checks
set -euo pipefail

root=$(cd "${BASH_SOURCE[0]%/*}/.." && pwd)
build=${RUN_MODELS_BUILD:-$root/build/formal}
limit=${RUN_MODELS_LIMIT:-300}
threads=4
models=(tap_link owed_turn)

# Each planted fault names one constant FAULT_NAME in one model. A setting
# that widens a model's environment or gives an earlier rule names a
# constant NAME.
known_faults=(stale_match no_settle tag_kept no_drain no_release no_keep_check
              no_skip wrong_seed seed_first no_wait drop_valid keep_by_state
              status_before no_owed any_owed no_give_up)
known_settings=(pulsed_enable no_hold held_ignores_enable take_ignores_enable)

usage() {
  cat <<'EOF'
usage: bash formal/run_models.sh [--fault NAME]... [--no-deadlock-check]
       bash formal/run_models.sh --check-faults

Without options every model is checked, owed_turn also with the setting
no_hold, and the script exits non-zero on an error, a deadlock, a liveness
violation or the 300 s limit. --fault builds the model that holds a planted
fault or setting (repeat it to combine them within one model) and prints the
counterexample. --check-faults runs every planted fault, the setting
pulsed_enable and the settings of release 1.2's rule for CONTROL.ENABLE, and
passes only if each one is caught by the property it breaks.
RUN_MODELS_LIMIT overrides the time limit in seconds, and RUN_MODELS_BUILD
the folder for scratch files and logs (build/formal).
EOF
  echo "faults: ${known_faults[*]}"
  echo "settings: ${known_settings[*]}"
}

say() {
  echo "run_models: $*"
}

constant_of() {
  if [[ " ${known_settings[*]} " == *" $1 "* ]]; then
    echo "${1^^}"
  else
    echo "FAULT_${1^^}"
  fi
}

# Find the model that holds a fault or setting
model_of() {
  local constant model
  constant=$(constant_of "$1")
  for model in "${models[@]}"; do
    if grep -q "^  $constant: false;\$" "$root/formal/$model.m"; then
      echo "$model"
      return
    fi
  done
  say "no model has the constant $constant" >&2
  exit 2
}

# Check the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    say "$tool not found on PATH" >&2
    exit 2
  fi
done

# Build, run and judge one variant: check NAME DEADLOCK FAULT...
# Sets outcome to pass, error or limit, and message to the first error line.
check() {
  local name=$1 deadlock=$2
  shift 2
  local source="$root/formal/${name%%.*}.m"
  local model="$build/$name.m"
  local fault constant rc start elapsed

  if [[ ! -f $source ]]; then
    say "$source is missing" >&2
    exit 2
  fi

  cp "$source" "$model"
  for fault in "$@"; do
    constant=$(constant_of "$fault")
    sed -i "s/^  $constant: false;\$/  $constant: true;/" "$model"
    if ! grep -q "^  $constant: true;\$" "$model"; then
      say "fault $fault has no constant $constant in $source" >&2
      exit 2
    fi
  done

  say "$name: generating C with rumur"
  rumur --quiet --threads "$threads" --pack-state off --deadlock-detection "$deadlock" \
    --output "$build/$name.c" "$model"

  say "$name: compiling"
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

  say "$name: checking, limit ${limit} s, log in $build/$name.log"
  start=$SECONDS
  set +e
  timeout "$limit" "$build/$name" 2>&1 | tee "$build/$name.log" | awk '
    BEGIN { shown = -10 }
    { sub(/^[ \t]+/, "") }
    / states explored in / {
      for (i = 1; i <= NF; i++) if ($i == "in") seconds = $(i + 1) + 0
      if (seconds >= shown + 10) { shown = seconds; print "    " $0 }
      next
    }
    / further liveness constraints proved / {
      if (++proved % 10 == 0) print "    " $0
      next
    }
    /constraints remaining|error\(s\) found|No error found|rules fired in/ { print "    " $0 }'
  rc=${PIPESTATUS[0]}
  set -e
  elapsed=$((SECONDS - start))

  message=$(awk '/error trace for the error/ { getline; getline; sub(/^[ \t]+/, ""); print; exit }' \
    "$build/$name.log")
  if [[ -z $message ]]; then
    message=$(grep -m1 -oE 'liveness property .* violated|deadlock' "$build/$name.log" || true)
  fi
  explored=$(grep -m1 -oE '[0-9]+ states, [0-9]+ rules fired in [0-9]+s' "$build/$name.log" || true)

  if (( rc == 124 )); then
    outcome=limit
    say "$name: stopped at the ${limit} s limit after ${elapsed} s" >&2
  elif (( rc == 0 )) && grep -q "No error found" "$build/$name.log"; then
    outcome=pass
    say "$name: no error, ${explored:-state count missing}, ${elapsed} s wall"
  else
    outcome=error
    say "$name: counterexample (exit $rc): ${message:-no message, see the log}" >&2
    say "$name: ${explored:-state count missing}, ${elapsed} s wall" >&2
  fi
}

# Print the rules of a counterexample
show_trace() {
  local name=$1
  say "$name: counterexample"
  awk '/error trace for the error|liveness property .* violated/ { on = 1 }
       on && /^(Startstate|Rule) / { sub(/ fired\.$/, ""); print "    " $0 }
       on && /^(End of the error trace|=====)/ { exit }' "$build/$name.log"
}

# Parse options
faults=()
deadlock=stuttering
check_faults=false
while (( $# > 0 )); do
  case $1 in
    --fault)
      [[ $# -ge 2 ]] || { usage >&2; exit 2; }
      if [[ " ${known_faults[*]} ${known_settings[*]} " != *" $2 "* ]]; then
        say "unknown fault $2" >&2
        usage >&2
        exit 2
      fi
      faults+=("$2")
      shift 2
      ;;
    --no-deadlock-check) deadlock=off; shift ;;
    --check-faults) check_faults=true; shift ;;
    -h|--help) usage; exit 0 ;;
    *) usage >&2; exit 2 ;;
  esac
done

mkdir -p "$build"

# Run planted faults
if $check_faults; then
  # fault list, rumur deadlock mode, expected first error (pass: none)
  cases=(
    "no_keep_check|stuttering|keep:"
    "no_settle|stuttering|stale status:"
    "no_settle tag_kept|stuttering|stale status:"
    "stale_match|stuttering|pass"
    "no_drain|stuttering|deadlock"
    "no_drain|off|liveness property"
    "no_release|stuttering|release:"
    "no_skip|stuttering|ownership:"
    "wrong_seed|stuttering|data:"
    "seed_first|stuttering|order: SEED"
    "no_wait|stuttering|order: second command"
    "drop_valid|stuttering|order: controller waits only"
    "keep_by_state|stuttering|ownership: FREEZE"
    "status_before|stuttering|accepted FREEZE"
    "no_owed|stuttering|fairness:"
    "pulsed_enable|stuttering|fairness: lane skipped"
    "held_ignores_enable|stuttering|enable: handoff started"
    "take_ignores_enable|stuttering|enable: handoff started"
    "held_ignores_enable take_ignores_enable|stuttering|enable: handoff started"
    "any_owed|stuttering|fairness: watched lane"
    "no_give_up|stuttering|service:"
    "no_hold no_give_up|stuttering|service:"
  )
  passed=0
  failed=0
  for entry in "${cases[@]}"; do
    IFS='|' read -r list mode expect <<< "$entry"
    read -r -a picked <<< "$list"
    name="$(model_of "${picked[0]}").${list// /.}"
    [[ $mode == off ]] && name+=".nodeadlock"
    check "$name" "$mode" "${picked[@]}"
    if [[ $expect == pass && $outcome == pass ]] \
       || [[ $expect != pass && $outcome == error && $message == *"$expect"* ]]; then
      say "$name: as expected (${expect})"
      passed=$((passed + 1))
    else
      say "$name: expected ${expect}, got ${outcome}: ${message}" >&2
      failed=$((failed + 1))
    fi
  done
  echo "$passed passed, $failed failed"
  (( failed == 0 ))
  exit
fi

# Run one faulty variant
if (( ${#faults[@]} > 0 )); then
  model=$(model_of "${faults[0]}")
  for fault in "${faults[@]}"; do
    if [[ $(model_of "$fault") != "$model" ]]; then
      say "$fault and ${faults[0]} are in different models" >&2
      exit 2
    fi
  done
  name="$model.$(IFS=.; echo "${faults[*]}")"
  [[ $deadlock == off ]] && name+=".nodeadlock"
  check "$name" "$deadlock" "${faults[@]}"
  [[ $outcome == error ]] && show_trace "$name"
  [[ $outcome == pass ]]
  exit
fi

# Run every model, then the turn rule without the held report
status=0
for model in "${models[@]}"; do
  check "$model" "$deadlock"
  [[ $outcome == pass ]] || status=1
done
check owed_turn.no_hold "$deadlock" no_hold
[[ $outcome == pass ]] || status=1
exit $status
