#!/bin/bash
# Lane unit test against the reference model, and the bench's own failure check
set -u
cd "$(dirname "$0")/../../.."
out=build/lane
mkdir -p "$out"
failures=0

report() {
  if [ "$2" -eq 0 ]; then
    echo "PASS $1"
  else
    echo "FAIL $1"
    failures=$((failures + 1))
  fi
}

verilator --binary --timing -j 2 -Wno-fatal --assert --timescale 1ns/1ps \
  --top-module lane_tb -Mdir "$out/lane_tb" \
  rtl/desp_code.sv rtl/clock_gate.sv rtl/desp_lane*.sv \
  tests/unit/lane/clock_gate_cell.sv tests/unit/lane/lane_tb.sv > "$out/lane_tb.build.log" 2>&1
report lane_tb.build $?

# Cosine and sine table, all 256 phase indices
verilator --binary --timing -j 2 -Wno-fatal --assert --timescale 1ns/1ps \
  --top-module trig_tb -Mdir "$out/trig_tb" rtl/desp_lane_trig.sv tests/unit/lane/trig_tb.sv > "$out/trig_tb.build.log" 2>&1
report trig_tb.build $?
python3 -c "import sys; sys.path.insert(0, '.'); from model import lane; \
print('\n'.join('%02x%02x' % (lane.COSINE[m] & 0xFF, lane.SINE[m] & 0xFF) for m in range(256)))" > "$out/trig.hex"
"$out/trig_tb/Vtrig_tb" +table="$out/trig.hex" > "$out/trig_tb.log" 2>&1
grep -q "^BENCH PASS: 256 table entries" "$out/trig_tb.log"
report trig_tb $?
sed '100s/^./f/' "$out/trig.hex" > "$out/trig_bad.hex"
"$out/trig_tb/Vtrig_tb" +table="$out/trig_bad.hex" > "$out/trig_bad.log" 2>&1
grep -q "BENCH FAIL" "$out/trig_bad.log" && grep -q "^MISMATCH index 99" "$out/trig_bad.log"
report trig_bad_flagged $?

# Scenario, then the number of passes
for case in "chain 6" "edges 6" "fast 4" "far 5" "jump_up 2" "jump_down 2"; do
  set -- $case
  vectors="$out/vectors_$1"
  python3 tests/unit/lane/make_vectors.py "$vectors" --scenario "$1" > "$out/vectors_$1.log" 2>&1
  report "vectors_$1" $?
  "$out/lane_tb/Vlane_tb" +vectors="$vectors" +passes="$2" > "$out/lane_$1.log" 2>&1
  grep -q "^BENCH PASS: $2 passes" "$out/lane_$1.log"
  report "lane_$1" $?
done

# Seven users at random phases, gains and frequencies, for a few seeds
for seed in 11 12 13 14 15 16; do
  vectors="$out/vectors_random$seed"
  python3 tests/unit/lane/make_vectors.py "$vectors" --scenario random --seed "$seed" > "$out/vectors_random$seed.log" 2>&1
  report "vectors_random$seed" $?
  "$out/lane_tb/Vlane_tb" +vectors="$vectors" +passes=8 > "$out/lane_random$seed.log" 2>&1
  grep -q "^BENCH PASS: 8 passes" "$out/lane_random$seed.log"
  report "lane_random$seed" $?
done

# Idle cycles between samples, which the frame never leaves, must change nothing
"$out/lane_tb/Vlane_tb" +vectors="$out/vectors_chain" +passes=6 +gaps=7 +verilator+seed+5 > "$out/lane_chain_gaps.log" 2>&1
grep -q "^BENCH PASS: 6 passes" "$out/lane_chain_gaps.log"
report lane_chain_gaps $?

# One wrong residual, one wrong symbol and one wrong end-of-pass result must each fail
for target in residuals2.hex symbols3.hex stats4.hex; do
  bad="$out/vectors_bad_${target%.hex}"
  rm -rf "$bad"
  cp -r "$out/vectors_chain" "$bad"
  python3 - "$bad/$target" <<'PY'
import sys
path = sys.argv[1]
lines = open(path).read().split()
line = min(5, len(lines) - 1)
lines[line] = format(int(lines[line], 16) ^ 1, "0%dx" % len(lines[line]))
open(path, "w").write("\n".join(lines) + "\n")
PY
  "$out/lane_tb/Vlane_tb" +vectors="$bad" > "$bad.log" 2>&1
  grep -q "BENCH FAIL" "$bad.log" && grep -q "^MISMATCH" "$bad.log"
  report "bad_${target%.hex}_flagged" $?
done

echo "$failures failed"
[ $failures -eq 0 ]
