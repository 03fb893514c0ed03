#!/bin/sh
# Build and run the word output unit testbench.

usage="usage: $0 [--rtl PATH] [SEED ...]"
root=$(cd "$(dirname "$0")/../.." && pwd)
out="${WORD_OUTPUT_OUT:-$root/build/word_output}"
args="${WORD_OUTPUT_ARGS:-}"
rtl="$root/rtl"
cells="${CELL_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}"

# read the options
source=""
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl)
      [ $# -ge 2 ] || { echo "$usage"; echo "FAIL word_output_tb: --rtl needs a path"; exit 1; }
      source="$2"
      shift 2
      ;;
    --rtl=*)
      source="${1#--rtl=}"
      shift
      ;;
    -h|--help)
      echo "$usage"
      exit 0
      ;;
    -*)
      echo "$usage"
      echo "FAIL word_output_tb: unknown option $1"
      exit 1
      ;;
    *)
      break
      ;;
  esac
done
seeds="${*:-1 2 3 4}"

# pick the word output source
if [ -n "$source" ]; then
  [ -f "$source" ] || { echo "FAIL word_output_tb: no word output source $source"; exit 1; }
  source="$(cd "$(dirname "$source")" && pwd)/$(basename "$source")"
else
  source="$rtl/word_output.sv"
fi
[ -f "$cells" ] || { echo "FAIL word_output_tb: no cell models at $cells"; exit 1; }
tag=$(printf '%s' "$source" | cksum | cut -d' ' -f1)
mkdir -p "$out/obj_$tag"

# compile
echo "word_output: building $source in $out/obj_$tag"
verilator --binary --timing --assert -j 4 \
  -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --Mdir "$out/obj_$tag" -o word_output_sim --top-module word_output_tb \
  "$rtl/wfst_pkg.sv" "$rtl/gated_register.sv" "$rtl/clock_gate.sv" "$cells" "$source" \
  "$root/tests/unit/word_output_tb.sv" > "$out/build_$tag.log" 2>&1 || {
  tail -30 "$out/build_$tag.log"
  echo "FAIL word_output_tb: build failed, see $out/build_$tag.log"
  exit 1
}

# run each seed
passed=""
failed=""
for seed in $seeds; do
  echo "word_output: running seed $seed $args"
  log="$out/run_${tag}_$seed.log"
  timeout 120 "$out/obj_$tag/word_output_sim" +seed="$seed" +verilator+rand+reset+2 $args 2>&1 | tee "$log"
  if grep -q "^PASS word_output_tb" "$log"; then
    passed="$passed $seed"
  else
    grep -q "^FAIL word_output_tb" "$log" || echo "word_output: seed $seed ended with no result"
    failed="$failed $seed"
  fi
done

if [ -z "$failed" ]; then
  echo "PASS word_output_tb: seeds$passed on $source"
  exit 0
fi
echo "FAIL word_output_tb: seeds$failed failed, seeds${passed:- none} passed, on $source"
exit 1
