#!/bin/bash
# Sign-off of every level: layouts to GDS with the ECOs, the sign-off command on each
# configuration, then every check-* target of the project.
# Each level's sign-off run starts as soon as its layout is built, and runs while the next
# layout is made; one sign-off run at a time, lane, top, then any further configuration such
# as an ECO's. Each run's output goes to build/signoff/NAME.log and is printed when it ends.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
# SIGNOFF_ARGS=--release judges every configuration against the release bars
read -r -a signoff_args <<< "${SIGNOFF_ARGS:-}"
failures=()
mkdir -p build/signoff

# Configurations in order, and the layout targets that each needs
configs=(signoff/wrp_lane.toml signoff/wrp_top.toml)
for config in signoff/*.toml; do
  case $config in
    *.limits.toml | signoff/wrp_lane.toml | signoff/wrp_top.toml) ;;
    *) configs+=("$config") ;;
  esac
done
declare -A layouts=([signoff/wrp_lane.toml]="lane" [signoff/wrp_top.toml]="top lane-eco")
for config in "${configs[@]}"; do
  [ -n "${layouts[$config]:-}" ] || layouts[$config]="top-eco"
done

running=""
finish_signoff() {
  [ -n "$running" ] || return 0
  local name
  name=$(basename "$running" .toml)
  if ! wait "$signoff_pid"; then
    failures+=("signoff run $running ${signoff_args[*]}")
  fi
  cat "build/signoff/$name.log"
  running=""
}

# A level that fails to build is still judged, so the report names what is missing.
for config in "${configs[@]}"; do
  for target in ${layouts[$config]}; do
    make "$target" || failures+=("make $target")
  done
  finish_signoff
  name=$(basename "$config" .toml)
  signoff run "$config" -j "$THREADS" "${signoff_args[@]}" > "build/signoff/$name.log" 2>&1 &
  signoff_pid=$!
  running=$config
done
finish_signoff

# The project's own checks
# All in one make run, so a check that an aggregate target also names runs once; -k goes on
# past a failure, and make's error lines name each check that failed.
checks=$(make -pRrq __list__ 2> /dev/null | sed -n 's/^\(check-[A-Za-z0-9_.-]*\):.*/\1/p' | sort -u)
if [ -z "$checks" ]; then
  failures+=("no check-* target found")
else
  make -k $checks 2>&1 | tee build/signoff/checks.log
  if [ "${PIPESTATUS[0]}" -ne 0 ]; then
    failed_checks=$(sed -n 's/.*\*\*\* \[[^]]*: \(check-[^]]*\)\] Error.*/\1/p' build/signoff/checks.log | sort -u | tr '\n' ' ')
    failures+=("make ${failed_checks:-check targets}")
  fi
fi

echo
if [ ${#failures[@]} -gt 0 ]; then
  printf 'failed: %s\n' "${failures[@]}"
  exit 1
fi
echo "every level and check passed"
