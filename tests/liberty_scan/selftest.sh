#!/bin/bash
# Self-test of scripts/check_liberty_scan.py: the shift-mode case must pass and
# every broken case must fail.
set -u
cd "$(dirname "$0")/../.."
cases=tests/cases/liberty_scan
status=0
expect() {
  local want="$1" file="$2" got
  if python3 scripts/check_liberty_scan.py "$cases/$file"; then got=pass; else got=fail; fi
  if [ "$got" = "$want" ]; then
    echo "ok   $file: $got as expected"
  else
    echo "MISS $file: $got, expected $want"
    status=1
  fi
}
expect pass shift_model.lib
expect fail func_model.lib
expect fail setup_only.lib
expect fail no_scan_en.lib
expect fail commented_arcs.lib
expect fail unbalanced.lib
# no file at all, and a file that is not there
if python3 scripts/check_liberty_scan.py > /dev/null; then echo "MISS no argument: pass"; status=1; else echo "ok   no argument: fail"; fi
if python3 scripts/check_liberty_scan.py "$cases/absent.lib" > /dev/null; then echo "MISS absent file: pass"; status=1; else echo "ok   absent file: fail"; fi
[ $status -eq 0 ] && echo "SELFTEST PASS" || echo "SELFTEST FAIL"
exit $status
