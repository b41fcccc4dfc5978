#!/bin/sh
set -u

# optional source root, such as the ECO's patched copy build/eco/src, and output folder
src=${1:+$1/}
out=${2:-build/bench}
period=8.6806
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl="${src}rtl/bp_pkg.sv $(ls ${src}rtl/*.sv | grep -v "^${src}rtl/bp_pkg.sv\$")"
models="$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v ${src}tb/sg13g2_slgcp_1.v"
cases=${src:++cases=${src}tests/cases}

mkdir -p $out/logs

# the kit's SRAM model has a width warning of its own
# both models build at once with three compile jobs each, since one large file of the bench takes most of either build
verilator --binary --timing -DFUNCTIONAL -Wno-fatal --build-jobs 3 --top-module bp_engine_tb -Mdir $out/obj \
  $rtl $models ${src}tb/bp_engine_tb.sv > $out/logs/build.log 2>&1 &
build=$!
verilator --binary --timing -DFUNCTIONAL -DBP_TILE=28 -Wno-fatal --build-jobs 3 --top-module bp_engine_tb -Mdir $out/obj_tile28 \
  $rtl $models ${src}tb/bp_engine_tb.sv > $out/logs/build_tile28.log 2>&1 &
build_tile28=$!
built=yes
wait $build || { tail -20 $out/logs/build.log; built=no; }
wait $build_tile28 || { tail -20 $out/logs/build_tile28.log; built=no; }
[ $built = yes ] || exit 1

summary=$out/logs/summary.txt
: > $summary

run() {
  binary=$1
  shift
  name=$(echo "$*" | sed 's/+//g; s/=/_/g; s/ /./g')
  start=$(date +%s.%N)
  $binary "$@" $cases +period_ns=$period > $out/logs/$name.log 2>&1
  status=$?
  end=$(date +%s.%N)
  last=$(grep -v '^- ' $out/logs/$name.log | tail -1)
  result=FAIL
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $out/logs/$name.log; then
    result=pass
  fi
  figure=$(grep '^FIGURE' $out/logs/$name.log)
  awk -v entry="$*" -v result=$result -v seconds="$(echo "$end - $start" | bc)" -v figure="$figure" \
    'BEGIN { printf "%-42s %-5s %6.2f  %s\n", entry, result, seconds, figure }' | tee -a $summary
}

while read -r entry; do
  run $out/obj/Vbp_engine_tb $entry
done <<RUNS
+test=workload
+test=backpressure +seed=1
+test=rowshare
+test=scans
+test=malformed
+test=saturate
+test=reset_core
+test=reset_axi
+test=reset_both +seed=1
+test=axi +axi_parity=1
+test=reset_both +seed=2 +axi_parity=1
+test=enable +seed=3 +axi_parity=1
+test=shift_change
RUNS

awk '{ for (i = 1; i <= NF; i++) if ($i == "pass" || $i == "FAIL") total += $(i + 1) } END { printf "run time of the thirteen runs: %.2f s\n", total }' $summary

run $out/obj_tile28/Vbp_engine_tb +test=tile28

! grep -q ' FAIL ' $summary
