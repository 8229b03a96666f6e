#!/bin/sh
# ============================================================================
# run.sh
# Build and check the release order models
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/model
mkdir -p "$build" || exit 1

bad=no
case ${1:-} in
  "")    ;;
  --bad) bad=yes ;;
  *)     echo "usage: $0 [--bad]" >&2; exit 2 ;;
esac

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    echo "run.sh: $tool not found (rumur is the Debian package rumur)" >&2
    exit 1
  fi
done

passed=0
failed=0

# A good model must print its normal completion with no error. A bad one
# must stop on the error named in its second argument.
check() {
  name=$(basename "$1" .m)
  expect=$2
  log=$build/$name.log

  if ! rumur --threads 4 --colour off --output "$build/$name.c" "$1" \
       > "$build/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur could not generate the checker ($build/$name.rumur.log)"
    failed=$((failed + 1))
    return
  fi
  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
       > "$build/$name.cc.log" 2>&1; then
    echo "FAIL $name: checker did not compile ($build/$name.cc.log)"
    failed=$((failed + 1))
    return
  fi

  start=$(date +%s)
  timeout 300 "$build/$name" > "$log" 2>&1
  status=$?
  seconds=$(($(date +%s) - start))
  explored=$(sed -n 's/^[[:space:]]*\([0-9]* states, [0-9]* rules fired\).*/\1/p' "$log")

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: timed out after 300 s ($log)"
    failed=$((failed + 1))
  elif [ -z "$explored" ]; then
    echo "FAIL $name: no completion line, exit status $status ($log)"
    failed=$((failed + 1))
  elif [ -z "$expect" ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found\.' "$log"; then
      echo "PASS $name: $explored, $seconds s"
      passed=$((passed + 1))
    else
      echo "FAIL $name: error found ($log)"
      grep -m 1 -A 2 'error trace for the error\|violated\|not hit' "$log"
      failed=$((failed + 1))
    fi
  else
    if [ "$status" -ne 0 ] && grep -q "$expect" "$log"; then
      echo "PASS $name: fails as it must ($expect), $explored, $seconds s"
      passed=$((passed + 1))
    else
      echo "FAIL $name: did not fail with \"$expect\", exit status $status ($log)"
      failed=$((failed + 1))
    fi
  fi
}

# Each broken variant is its good model with one patch applied
if [ "$bad" = yes ]; then
  for patch in "$root"/model/bad/*.patch; do
    name=$(basename "$patch" .patch)
    case $name in
      lpm_order_*) good=$root/model/lpm_order.m ;;
      *)           good=$root/model/lpm_pick.m ;;
    esac
    if ! patch -s -o "$build/$name.m" "$good" "$patch" > "$build/$name.patch.log" 2>&1; then
      echo "FAIL $name: patch does not apply ($build/$name.patch.log)"
      failed=$((failed + 1))
      continue
    fi
    case $name in
      lpm_order_data_credit_at_pick)
        check "$build/$name.m" 'payload row written before it was read' ;;
      lpm_pick_one_credit_bit)
        check "$build/$name.m" "TLP released beyond the partner's credits" ;;
      lpm_pick_tag_keeps_released_slot)
        check "$build/$name.m" 'invariant "no tag bit for a released or passable posted slot" failed' ;;
      lpm_pick_tag_from_readable)
        check "$build/$name.m" 'invariant "tag holds every posted slot the entry must follow" failed' ;;
      *)
        echo "FAIL $name: no expected error listed in run.sh"
        failed=$((failed + 1)) ;;
    esac
  done
else
  check "$root/model/lpm_order.m" ""
  check "$root/model/lpm_pick.m" ""
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
