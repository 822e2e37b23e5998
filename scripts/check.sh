#!/usr/bin/env bash
# Landing checks, in the order that fails fastest.
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

PYTEST=${PYTEST:-/usr/bin/python3 -m pytest}
OPENROAD_PY="openroad -no_init -no_splash -python -exit"

step "model tests" $PYTEST -q tests
step "engine bench, coverage and mutants" signoff run signoff/czc_engine.toml --only lock,design,bench,coverage,mutants
step "top bench, coverage and mutants" signoff run signoff/chalet_zc.toml --only lock,design,bench,coverage,mutants
step "engine flow to global placement" make engine-gpl
step "engine early sign-off" signoff run signoff/czc_engine.toml --early build/czc_engine/4_1_gpl.odb
step "engine floorplan and scan targets" $OPENROAD_PY scripts/check_floorplan.py czc_engine \
  build/czc_engine/4_1_gpl.odb --settings flow/czc_engine/config.mk flow/common/settings.mk
step "top synthesis" make top-synth
step "top early sign-off" signoff run signoff/chalet_zc.toml --early build/chalet_zc/1_synth.v
step "four-state reset" make reset-check

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
