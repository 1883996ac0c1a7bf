#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# project_checks.sh: runs the project's own checks for make signoff
# ---------------------------------------------------------------------------
# Usage: project_checks.sh LOG_DIR "CHECKS" "LISTED_MISSES" [MAKE_ARGS...]
#
# Runs `make CHECK MAKE_ARGS` for every check, each with its log in
# LOG_DIR/CHECK.log, and prints one line a check:
#   pass  CHECK    the check passed
#   MISS  CHECK    the check failed and is a listed miss; its FAIL lines,
#                  which carry the figures, follow indented
#   FAIL  CHECK    the check failed and is not listed, or it is listed as a
#                  miss and passed (the list is then out of date)
# A listed miss with no FAIL line in its log counts as FAIL: a check that
# stopped before judging is not a miss. The last line counts each kind. The
# exit status is 1 when any line is FAIL, else 0.
set -u

if [ $# -lt 3 ]; then
  echo "usage: $0 LOG_DIR \"CHECKS\" \"LISTED_MISSES\" [MAKE_ARGS...]" >&2
  exit 2
fi
log_dir=$1
checks=$2
listed=$3
shift 3
mkdir -p "$log_dir" || exit 1

for name in $listed; do
  case " $checks " in
    *" $name "*) ;;
    *) echo "FAIL  $name: listed as a miss but not among the checks"; exit 1 ;;
  esac
done

passed=0
misses=0
failed=0
for check in $checks; do
  log=$log_dir/$check.log
  is_listed=0
  case " $listed " in *" $check "*) is_listed=1 ;; esac
  if make --no-print-directory "$check" "$@" > "$log" 2>&1; then
    if [ $is_listed -eq 1 ]; then
      echo "FAIL  $check: passes, but is listed as a miss"
      failed=$((failed + 1))
    else
      echo "pass  $check"
      passed=$((passed + 1))
    fi
  elif [ $is_listed -eq 1 ] && grep -q "^FAIL" "$log"; then
    echo "MISS  $check (listed miss)"
    grep "^FAIL" "$log" | sed 's/^/        /'
    misses=$((misses + 1))
  else
    echo "FAIL  $check"
    failed=$((failed + 1))
  fi
done

echo "project checks: $passed passed, $misses listed misses, $failed failed"
[ $failed -eq 0 ]
