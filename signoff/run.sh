#!/bin/bash
# Sign-off of every level: layouts to GDS with the ECOs, the sign-off command on each
# configuration, then every check-* target of the project
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
# SIGNOFF_ARGS=--release judges every configuration against the release bars
read -r -a signoff_args <<< "${SIGNOFF_ARGS:-}"
failures=()

# Layouts
# A level that fails to build is still judged, so the report names what is missing.
for target in lane top lane-eco top-eco; do
  make "$target" || failures+=("make $target")
done

# Sign-off command, lane then top, then any further configuration such as an ECO's
configs=(signoff/wrp_lane.toml signoff/wrp_top.toml)
for config in signoff/*.toml; do
  case $config in
    *.limits.toml | signoff/wrp_lane.toml | signoff/wrp_top.toml) ;;
    *) configs+=("$config") ;;
  esac
done
for config in "${configs[@]}"; do
  signoff run "$config" -j "$THREADS" "${signoff_args[@]}" || failures+=("signoff run $config ${signoff_args[*]}")
done

# The project's own checks
# All in one make run, so a check that an aggregate target also names runs once; -k goes on
# past a failure, and make's error lines name each check that failed.
checks=$(make -pRrq __list__ 2> /dev/null | sed -n 's/^\(check-[A-Za-z0-9_.-]*\):.*/\1/p' | sort -u)
if [ -z "$checks" ]; then
  failures+=("no check-* target found")
else
  mkdir -p build/signoff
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
