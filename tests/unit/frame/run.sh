#!/usr/bin/env bash
# Unit testbenches of ingest, frame buffer and output, with their error-injection runs
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build}/frame
here=$root/tests/unit/frame
jobs=${THREADS:-2}
failures=0

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }
mkdir -p "$out"

build() {
  local name=$1 top=$2 flags=$3
  shift 3
  echo "build $name"
  if ! verilator --binary --timing $flags -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
      --top-module "$top" -Mdir "$out/$name" -o "V$name" "$@" >"$out/$name.build.log" 2>&1; then
    echo "FAIL: $name does not build (see $out/$name.build.log)"
    failures=$((failures + 1))
  fi
}

# A run passes when its last words are BENCH PASS and it exits 0
expect_pass() {
  local name=$1 run=$2
  shift 2
  local log=$out/$name.$run.log
  "$out/$name/V$name" "$@" >"$log" 2>&1
  local status=$?
  grep '^FIGURE' "$log" | sed "s/^/  $name $run: /"
  if [ $status -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q '%Error' "$log"; then
    echo "pass  $name $run"
  else
    echo "FAIL  $name $run (see $log)"
    failures=$((failures + 1))
  fi
}

# An injected fault must end the run with the given message
expect_fail() {
  local name=$1 run=$2 pattern=$3
  shift 3
  local log=$out/$name.$run.log
  "$out/$name/V$name" "$@" >"$log" 2>&1
  local status=$?
  if grep -q 'BENCH PASS' "$log"; then
    echo "FAIL  $name $run passed, but it must not (see $log)"
    failures=$((failures + 1))
  elif grep -q -- "$pattern" "$log"; then
    echo "pass  $name $run caught (exit $status): $(grep -m 1 -- "$pattern" "$log" | cut -c 1-110)"
  else
    echo "FAIL  $name $run failed without '$pattern' (see $log)"
    failures=$((failures + 1))
  fi
}

frame_rtl=(rtl/sram_512x32.sv rtl/desp_ingest.sv rtl/desp_frame.sv rtl/desp_frame_lane.sv
           rtl/desp_frame_bank.sv rtl/desp_frame_rxbar.sv
           tests/unit/frame/sky130_sram_2kbyte_1rw1r_32x512_8.sv tests/unit/frame/tb_frame.sv)

cd "$root"
build tb_ingest tb_ingest --assert rtl/desp_ingest.sv "$here/tb_ingest.sv"
build tb_frame tb_frame --assert "${frame_rtl[@]}"
build tb_frame_model tb_frame --no-assert "${frame_rtl[@]}"
build tb_out tb_out --assert rtl/desp_out.sv rtl/desp_out_fifo.sv "$here/tb_out.sv"

# Random start state: every register and memory bit starts random
random_start="--assert --x-initial unique --x-assign unique"
build tb_ingest_random tb_ingest "$random_start" rtl/desp_ingest.sv "$here/tb_ingest.sv"
build tb_frame_random tb_frame "$random_start" "${frame_rtl[@]}"
build tb_out_random tb_out "$random_start" rtl/desp_out.sv rtl/desp_out_fifo.sv "$here/tb_out.sv"

for seed in 1 2 3; do
  expect_pass tb_ingest seed$seed +seed=$seed
  expect_pass tb_frame seed$seed +seed=$seed
  expect_pass tb_out seed$seed +seed=$seed
done

for seed in 4 5; do
  for name in tb_ingest_random tb_frame_random tb_out_random; do
    expect_pass $name seed$seed +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed
  done
done

expect_fail tb_ingest corrupt_expect 'expected pair' +fault=corrupt_expect
expect_fail tb_frame corrupt_expect 'expected' +fault=corrupt_expect
expect_fail tb_frame bank_conflict 'one_lane_read' +fault=bank_conflict
expect_fail tb_frame word_conflict 'same_word_read_write' +fault=word_conflict
expect_fail tb_frame late_residual 'residual_when_written' +fault=late_residual
expect_fail tb_frame_model word_conflict 'in one cycle' +fault=word_conflict
expect_fail tb_out corrupt_expect 'expected' +fault=corrupt_expect
expect_fail tb_out two_lanes 'one_symbol_a_cycle' +fault=two_lanes

if [ $failures -ne 0 ]; then
  echo "FAIL: $failures unit runs"
  exit 1
fi
echo "PASS: ingest, frame and output unit runs"
