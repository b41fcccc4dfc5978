#!/bin/bash
set -u

rtl=${1:-rtl}
out=${2:-build/ownsim/xprop}
here=$(dirname "$0")
checkout=$(cd "$here/../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

models="$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tb/sg13g2_slgcp_1.v"

# paths relative to the checkout, the kit's by $PDK_ROOT
display_path() {
  case $1 in
    "$checkout"/*) echo "${1#"$checkout"/}" ;;
    "$PDK_ROOT"/*) echo "\$PDK_ROOT/${1#"$PDK_ROOT"/}" ;;
    *) echo "$1" ;;
  esac
}

# exit status 1 for an unknown or wrong output, 2 when the check could not run
for source in $rtl/bp_pkg.sv $rtl/bp_engine.sv $models; do
  if [ ! -f "$source" ]; then
    echo "FAIL xprop could not run: missing $(display_path "$source")"
    exit 2
  fi
done

mkdir -p "$out"
sources="$rtl/bp_pkg.sv $(ls "$rtl"/*.sv | grep -v '/bp_pkg\.sv$')"
echo "xprop of bp_engine: $(display_path "$rtl")"

# compile
start=$(date +%s.%N)
iverilog -g2012 -DFUNCTIONAL -o "$out/xprop.vvp" -s xprop_tb $sources $models "$here/xprop_tb.sv" > "$out/compile.log" 2>&1
status=$?
errors=$(grep -E '^[^:]+:[0-9]+: (error|syntax error)' "$out/compile.log")
if [ $status -ne 0 ] || [ -n "$errors" ]; then
  echo "FAIL xprop could not run: iverilog $(iverilog -V 2>&1 | head -1 | awk '{ print $4 }') cannot compile the sources"
  echo "$errors" | awk -F: 'NF > 1 && !seen[$1 ":" $2]++ { print $1 ":" $2 }' | while IFS=: read -r file line; do
    echo "  $(display_path "$file"):$line: $(sed -n "${line}p" "$file" | sed 's/^ *//')"
    echo "$errors" | grep "^$file:$line: " | sed 's/^[^:]*:[^:]*: /    /'
  done
  [ -n "$errors" ] || tail -20 "$out/compile.log"
  exit 2
fi
echo "compiled in $(echo "$(date +%s.%N) - $start" | bc | xargs printf '%.1f') s"

# simulate
start=$(date +%s.%N)
vvp -n "$out/xprop.vvp" > "$out/simulation.log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc | xargs printf '%.1f')
grep '^xprop\|^XPROP' "$out/simulation.log"
verdict=$(grep '^XPROP ' "$out/simulation.log" | tail -1)
flagged=$(grep -ci 'error\|assert' "$out/simulation.log")
if [ $status -ne 0 ] || [ -z "$verdict" ]; then
  echo "FAIL xprop could not run: simulation ended with status $status"
  tail -20 "$out/simulation.log"
  exit 2
fi
if [ "$flagged" -ne 0 ]; then
  grep -i 'error\|assert' "$out/simulation.log" | head -20
  echo "FAIL xprop: $flagged assertion or error messages from the RTL, simulated in $seconds s"
  exit 1
fi
case "$verdict" in
  "XPROP PASS"*)
    echo "PASS xprop, simulated in $seconds s"
    exit 0
    ;;
  *)
    echo "FAIL xprop, simulated in $seconds s"
    exit 1
    ;;
esac
