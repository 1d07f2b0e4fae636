#!/usr/bin/env bash
# AHB slave alone: reset testbench in Verilator and the simulator, bounded reset proofs
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/ahb
rtl=build/eco_rtl/revb/rtl/desp_ahb.sv
out=${BUILD:-$root/build}/ahb_unit
jobs=4

while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    *) echo "usage: $0 [--rtl FILE] [--out DIR] [--jobs N]"; exit 2 ;;
  esac
done

case $rtl in /*) ;; *) rtl=$root/$rtl ;; esac
mkdir -p "$out"
out=$(cd "$out" && pwd)
passed=0
failed=0
started=$SECONDS

result() {
  local verdict=$1 name=$2 text=$3
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
    printf 'pass  %s: %s\n' "$name" "$text"
  else
    failed=$((failed + 1))
    printf 'FAIL  %s: %s\n' "$name" "$text"
  fi
}

# Bench groups that failed, on one line
bench_misses() {
  grep '^FAIL  ' "$1" | sed 's/^FAIL  //' | paste -sd ';' | sed 's/;/; /g'
}

if [ ! -f "$rtl" ]; then
  result fail rtl "no file $rtl"
  echo "ahb-unit: $passed passed, $failed failed"
  exit 1
fi
echo "rtl: ${rtl#$root/} ($(sha1sum "$rtl" | cut -c 1-12)), results in $out"

# Testbench in Verilator. Registers that the bench does not deposit start
# random, and the X patterns of the bench are left out.
tb=$here/ahb_reset_tb.sv
if ! command -v verilator >/dev/null; then
  result fail verilator-build "verilator not found"
elif ! verilator --binary --timing -j "$jobs" -Wno-fatal --x-initial unique --top-module ahb_reset_tb \
    -Mdir "$out/verilator" -o Vahb_reset_tb "$tb" "$rtl" >"$out/verilator_build.log" 2>&1; then
  result fail verilator-build "see $out/verilator_build.log"
else
  result pass verilator-build "$(grep -c '%Warning' "$out/verilator_build.log") warnings"
  log=$out/verilator.log
  timeout 120 "$out/verilator/Vahb_reset_tb" +verilator+rand+reset+2 +verilator+seed+1 >"$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q '^ahb_reset_tb PASS' "$log" && ! grep -q '^MISS\|^FAIL' "$log"; then
    result pass verilator-run "$(grep -c '^pass  ' "$log") groups, $(grep '^pass  ' "$log" | awk -F': ' '{sum += $NF} END {print sum}') cases"
  elif grep -q '^ahb_reset_tb FAIL' "$log"; then
    result fail verilator-run "exit $status, $(bench_misses "$log")"
  else
    result fail verilator-run "no verdict, exit $status (see $log)"
  fi
fi

# Four-state run through the adapter, which the make include sets up with the
# simulator's command. Undeposited registers start X and the bench adds X
# patterns of hrst_n and of the record of starts.
if [ -z "${CHECK_TOOL:-}" ]; then
  result fail four-state "CHECK_TOOL is not set (run through make)"
else
  printf '%s\n' "$rtl" "$tb" >"$out/files.f"
  log=$out/four_state.log
  read -r -a check_tool <<<"$CHECK_TOOL"
  timeout 300 "${check_tool[@]}" simulate --top ahb_reset_tb --files "$out/files.f" --cwd "$root" \
    --log "$log" --plusarg four_state >"$out/four_state.call.log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q '^ahb_reset_tb PASS' "$log" && ! grep -q '^MISS\|^FAIL' "$log"; then
    result pass four-state "$(grep -c '^pass  ' "$log") groups, $(grep '^pass  ' "$log" | awk -F': ' '{sum += $NF} END {print sum}') cases"
  elif [ $status -ne 0 ] && grep -q '^ahb_reset_tb FAIL' "$log"; then
    result fail four-state "exit $status, $(bench_misses "$log")"
  else
    result fail four-state "no verdict, exit $status (see $log)"
  fi
fi

# Bounded proofs. Only the solver's SUCCESS with exit 0 passes. A
# counterexample is summed up from the model table: the start registers and
# the first step at which the claim fails.
summary() {
  awk '
    BEGIN {
      split("state 0 hreadyout 1 hresp 0 h_req 0 reg_write 0 addr_q 0 write_q 0 legal_q 0 core_q 0 cmd_q 0", pair, " ")
      for (item = 1; item < 20; item += 2) claim[pair[item]] = pair[item + 1]
    }
    $1 ~ /^(init|[0-9]+)$/ && $2 ~ /^\\/ {
      name = substr($2, 2)
      value = $NF ~ /x/ ? "x" : $3
      if ($1 == "init") {
        if (name in claim) start = start " " name "=" value
        next
      }
      step = $1 + 0
      if (name == "hrst_n" && step <= 2) lead = lead " " value
      if (step >= 4 && (name in claim) && value != claim[name] && (!first || step == first)) {
        first = step
        miss = miss " " name "=" value
      }
      if (step >= 4 && name ~ /^(reg_write|h_req|hresp)$/ && value == "1" && (!access || step == access)) {
        access = step
        what = what " " name
      }
    }
    END {
      if (!first) {
        printf "with no model table"
        exit
      }
      printf "from%s, hrst_n%s at steps 1 and 2; at step %d%s", start, lead, first, miss
      if (access) printf "; first access at step %d:%s", access, what
    }' "$1"
}

command -v yosys >/dev/null || result fail proof "yosys not found"
for proof in minimum 120ns minimum_x 120ns_x; do
  command -v yosys >/dev/null || break
  log=$out/proof_$proof.log
  AHB_RTL=$rtl AHB_OUT=$out AHB_PROOF=$proof timeout 300 yosys -c "$here/reset_proof.tcl" >"$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q 'SAT proof finished - no model found: SUCCESS!' "$log" \
      && grep -q "PROOF $proof: PASS" "$log"; then
    result pass "proof-$proof" "$(grep -m 1 "PROOF $proof:" "$log" | sed 's/.*: //'), no counterexample"
  elif [ $status -ne 0 ] && grep -q 'SAT proof finished - model found: FAIL!' "$log"; then
    result fail "proof-$proof" "counterexample $(summary "$log")"
  else
    result fail "proof-$proof" "no answer, exit $status (see $log)"
  fi
done

echo "ran on ${rtl#$root/} in $((SECONDS - started)) s"
echo "ahb-unit: $passed passed, $failed failed"
[ $failed -eq 0 ]
