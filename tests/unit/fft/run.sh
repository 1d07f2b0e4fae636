#!/bin/bash
# Unit tests of the code generator and the FFT engine, against model/
set -u
cd "$(dirname "$0")/../../.."
out=${BUILD:-build}/fft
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

# Build folder name, top module, then options and sources
build() {
  local name=$1
  local top=$2
  shift 2
  verilator --binary --timing -j 2 -Wno-fatal --assert --timescale 1ns/1ps \
    --top-module "$top" -Mdir "$out/$name" "$@" > "$out/$name.build.log" 2>&1
}

# Twiddle table against its generator
python3 tests/unit/fft/twiddle_table.py --check rtl/desp_fft_twiddle.sv
report twiddle_table $?

# Code generator
build code_tb code_tb rtl/desp_code.sv tests/unit/fft/code_tb.sv
report code_tb.build $?
python3 -c "import sys; sys.path.insert(0, '.'); from model import code; print('\n'.join(str(c) for c in code.CHIP_BITS))" > "$out/chips.txt"
"$out/code_tb/Vcode_tb" +chips="$out/chips.txt" > "$out/code_tb.log" 2>&1
grep -q "^model chips compared" "$out/code_tb.log" && grep -q "^BENCH PASS" "$out/code_tb.log"
report code_tb $?

# Butterfly on random full-scale operations
python3 tests/unit/fft/make_butterfly_vectors.py "$out/butterfly.txt" 30000
build butterfly_tb butterfly_tb rtl/desp_fft_butterfly.sv tests/unit/fft/butterfly_tb.sv
report butterfly_tb.build $?
"$out/butterfly_tb/Vbutterfly_tb" +vectors="$out/butterfly.txt" > "$out/butterfly_tb.log" 2>&1
grep -q "^BENCH PASS" "$out/butterfly_tb.log"
report butterfly_tb $?

# The memory model must flag a same-word read and write
build collision_tb collision_tb rtl/sram_512x32.sv tests/unit/fft/sky130_sram_2kbyte_1rw1r_32x512_8.sv tests/unit/fft/collision_tb.sv
report collision_tb.build $?
"$out/collision_tb/Vcollision_tb" > "$out/collision_tb.log" 2>&1
collision=$?
grep -q "read and write of word 17" "$out/collision_tb.log" && [ $collision -ne 0 ]
report collision_flagged $?

# FFT engine: frame kind, seed, hypothesis, segments
build fft_tb fft_tb rtl/desp_code.sv rtl/desp_fft_twiddle.sv rtl/desp_fft_butterfly.sv \
  rtl/desp_fft_control.sv rtl/desp_fft.sv rtl/sram_512x32.sv \
  tests/unit/fft/sky130_sram_2kbyte_1rw1r_32x512_8.sv tests/unit/fft/fft_tb.sv
report fft_tb.build $?
for case in "users 1 0 2" "users 5 -2 3" "users 3 127 1" "full 7 -5 1" "full 9 -128 1" "dc 1 0 1" "dc 1 -3 1"; do
  set -- $case
  name="fft_$1_seed$2_hyp$3_seg$4"
  vectors="$out/vectors/$name"
  python3 tests/unit/fft/make_vectors.py "$vectors" --frame "$1" --seed "$2" --hyp "$3" --segments "$4" > "$out/$name.log" 2>&1 &&
    "$out/fft_tb/Vfft_tb" +vectors="$vectors" +hyp="$3" +segments="$4" >> "$out/$name.log" 2>&1
  grep -q "^BENCH PASS" "$out/$name.log"
  report "$name" $?
  grep "^FIGURE" "$out/$name.log"
done

# A netlist of desp_fft, when NETLIST and CELL_MODELS name it and its cell
# models, runs every case from three random starts
if [ -n "${NETLIST:-}" ]; then
  build fft_gate fft_tb --x-initial unique --x-assign unique +define+GATE_LEVEL -Wno-lint -Wno-style \
    "$CELL_MODELS" "$NETLIST" tests/unit/fft/sky130_sram_2kbyte_1rw1r_32x512_8.sv tests/unit/fft/fft_tb.sv
  report fft_gate.build $?
  for vectors in "$out"/vectors/fft_*; do
    name=$(basename "$vectors")
    hyp=$(echo "$name" | sed 's/.*_hyp\(-\{0,1\}[0-9]*\)_seg.*/\1/')
    segments=$(echo "$name" | sed 's/.*_seg\([0-9]*\)$/\1/')
    for seed in 1 2 3; do
      "$out/fft_gate/Vfft_tb" +vectors="$vectors" +hyp="$hyp" +segments="$segments" \
        +verilator+rand+reset+2 +verilator+seed+$seed > "$out/gate_${name}_$seed.log" 2>&1
      grep -q "^BENCH PASS" "$out/gate_${name}_$seed.log"
      report "gate_${name}_start$seed" $?
    done
  done
fi

# The engine's own same-word assertion must fire on detect's colliding access
"$out/fft_tb/Vfft_tb" +collide +vectors="$out/vectors/fft_users_seed1_hyp0_seg2" > "$out/fft_collide.log" 2>&1
collision=$?
grep -q "acc0_same_word" "$out/fft_collide.log" && [ $collision -ne 0 ]
report fft_same_word_flagged $?

# 115 MHz grade
grade_butterfly=rtl/g115/desp_fft_butterfly.sv
grade_control=rtl/g115/desp_fft_control.sv

# Its butterfly on the same vectors, one cycle later
build g115_butterfly_tb butterfly_tb -GLATENCY=5 $grade_butterfly tests/unit/fft/butterfly_tb.sv
report g115_butterfly_tb.build $?
"$out/g115_butterfly_tb/Vbutterfly_tb" +vectors="$out/butterfly.txt" > "$out/g115_butterfly_tb.log" 2>&1
grep -q "^BENCH PASS" "$out/g115_butterfly_tb.log"
report g115_butterfly_tb $?

# Against the 105 MHz butterfly cycle by cycle, which is renamed so that both
# compile together
sed 's/^module desp_fft_butterfly (/module desp_fft_butterfly_105 (/' rtl/desp_fft_butterfly.sv > "$out/desp_fft_butterfly_105.sv"
grep -q "^module desp_fft_butterfly_105 (" "$out/desp_fft_butterfly_105.sv"
report g115_compare.rename $?
build g115_compare butterfly_compare_tb "$out/desp_fft_butterfly_105.sv" $grade_butterfly tests/unit/fft/butterfly_compare_tb.sv
report g115_compare.build $?
"$out/g115_compare/Vbutterfly_compare_tb" +seed=1 > "$out/g115_compare.log" 2>&1
grep -q "^BENCH PASS" "$out/g115_compare.log"
report g115_compare $?
grep "^results at a limit" "$out/g115_compare.log"

# The comparison must fail on results taken a cycle early, and on a grade
# butterfly that rounds the inverse's u on the wrong bit
"$out/g115_compare/Vbutterfly_compare_tb" +seed=1 +offset=0 > "$out/g115_compare_early.log" 2>&1
compare=$?
grep -q "105 MHz butterfly at offset 0 " "$out/g115_compare_early.log" && [ $compare -ne 0 ]
report g115_compare_early_flagged $?
sed 's/(sum_mode == MODE_DIT) ? sum_re\[14\]/(sum_mode == MODE_DIT) ? sum_re[13]/' $grade_butterfly > "$out/desp_fft_butterfly_fault.sv"
! cmp -s $grade_butterfly "$out/desp_fft_butterfly_fault.sv"
report g115_fault.planted $?
build g115_compare_fault butterfly_compare_tb "$out/desp_fft_butterfly_105.sv" "$out/desp_fft_butterfly_fault.sv" \
  tests/unit/fft/butterfly_compare_tb.sv
report g115_compare_fault.build $?
"$out/g115_compare_fault/Vbutterfly_compare_tb" +seed=1 > "$out/g115_compare_fault.log" 2>&1
compare=$?
grep -q "105 MHz butterfly at offset 1 " "$out/g115_compare_fault.log" && [ $compare -ne 0 ]
report g115_fault_flagged $?

# The engine on the grade's sources, one cycle more of drain, with the vectors
# of the cases above
build g115_fft_tb fft_tb -GDRAIN=7 rtl/desp_code.sv rtl/desp_fft_twiddle.sv $grade_butterfly \
  $grade_control rtl/desp_fft.sv rtl/sram_512x32.sv \
  tests/unit/fft/sky130_sram_2kbyte_1rw1r_32x512_8.sv tests/unit/fft/fft_tb.sv
report g115_fft_tb.build $?
for case in "users 1 0 2" "users 5 -2 3" "users 3 127 1" "full 7 -5 1" "full 9 -128 1" "dc 1 0 1" "dc 1 -3 1"; do
  set -- $case
  name="fft_$1_seed$2_hyp$3_seg$4"
  "$out/g115_fft_tb/Vfft_tb" +vectors="$out/vectors/$name" +hyp="$3" +segments="$4" > "$out/g115_$name.log" 2>&1
  grep -q "^BENCH PASS" "$out/g115_$name.log"
  report "g115_$name" $?
  grep "^FIGURE" "$out/g115_$name.log"
done

echo "$failures failed"
[ $failures -eq 0 ]
