#!/bin/bash
# Dry run of the whole sign-off: make resolves every target and prerequisite of `make signoff`
# and of the own checks that it runs, without running a stage or the sign-off command (only the
# recipe line that names $(MAKE) runs under -n, and it runs the own checks under -n too).
# Fails on a rule that cannot be made, on a variable that is read before it is set, on an own
# check whose dry run fails, or when make prints nothing of the sign-off command.
set -uo pipefail
cd "$(dirname "$0")/.."
out=$(mktemp)
err=$(mktemp)
trap 'rm -f "$out" "$err"' EXIT
make -n --warn-undefined-variables --no-print-directory signoff >"$out" 2>"$err"
rc=$?
status=0
if [ "$rc" -ne 0 ]; then echo "dry run: make -n signoff exited $rc"; status=1; fi
if grep -q . "$err"; then echo "dry run: make wrote to stderr:"; cat "$err"; status=1; fi
if grep -q "^own check .* failed" "$out"; then grep "^own check .* failed" "$out"; status=1; fi
for config in signoff/alness_sib.toml signoff/alness_sib_eco.toml; do
  if ! grep -q "^signoff run $config .*-j [0-9]* *||" "$out"; then
    echo "dry run: no sign-off command for $config in the dry run"; status=1
  fi
done
lines=$(grep -c . "$out")
if [ "$status" -eq 0 ]; then echo "dry run of make signoff: pass ($lines command lines)"; else echo "dry run of make signoff: FAIL"; fi
exit $status
