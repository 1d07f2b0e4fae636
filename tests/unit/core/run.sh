#!/usr/bin/env bash
# Lint of the whole top, and the unit testbenches of sequencer, scheduler, table and detect
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build}/core
here=$root/tests/unit/core
jobs=${THREADS:-2}
failures=0

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }
mkdir -p "$out"
cd "$root"

# Lint of the top with every unit, waivers in lint.vlt
mapfile -t sources < <(sed -e 's|//.*||' -e '/^ *$/d' rtl/files.f)
if verilator --lint-only -Wall --top-module markab_desp "$here/lint.vlt" "${sources[@]}" \
    "$here/macro_models.sv" >"$out/lint.log" 2>&1; then
  echo "pass  lint"
else
  echo "FAIL  lint (see $out/lint.log)"
  grep '^%' "$out/lint.log" | head -20
  failures=$((failures + 1))
fi

build() {
  local name=$1
  shift
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
      --top-module "${name}_tb" -Mdir "$out/$name" -o "V$name" "$@" "$here/${name}_tb.sv" \
      >"$out/$name.build.log" 2>&1; then
    echo "FAIL  $name does not build (see $out/$name.build.log)"
    failures=$((failures + 1))
    return 1
  fi
}

# A run passes when it prints NAME_tb PASS and exits 0
expect_pass() {
  local name=$1
  local log=$out/$name.log
  "$out/$name/V$name" >"$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q "^${name}_tb PASS" "$log" && ! grep -q 'ERROR\|%Error' "$log"; then
    echo "pass  $name: $(grep "^${name}_tb PASS" "$log")"
  else
    echo "FAIL  $name (see $log)"
    failures=$((failures + 1))
  fi
}

# With +fault the bench must fail with the given message
expect_fail() {
  local name=$1 pattern=$2
  local log=$out/$name.fault.log
  "$out/$name/V$name" +fault >"$log" 2>&1
  if grep -q "^${name}_tb PASS" "$log"; then
    echo "FAIL  $name +fault passed, but it must not (see $log)"
    failures=$((failures + 1))
  elif grep -q -- "$pattern" "$log"; then
    echo "pass  $name +fault caught: $(grep -m 1 -- "$pattern" "$log" | cut -c 1-100)"
  else
    echo "FAIL  $name +fault failed without '$pattern' (see $log)"
    failures=$((failures + 1))
  fi
}

if build seq rtl/desp_seq.sv; then
  expect_pass seq
  expect_fail seq "clear took"
fi

if build sched rtl/desp_sched.sv; then
  expect_pass sched
  expect_fail sched "expected"
fi

if build peak rtl/sram_256x32.sv rtl/desp_users.sv rtl/desp_peak.sv "$here/macro_models.sv"; then
  expect_pass peak
  expect_fail peak "word 0 is"
fi

if [ $failures -ne 0 ]; then
  echo "FAIL: $failures"
  exit 1
fi
echo "PASS"
