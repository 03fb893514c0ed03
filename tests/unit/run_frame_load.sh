#!/bin/sh
# Build and run the frame load counter unit testbench.

usage="usage: $0 [--counter PATH] [SEED ...]"
root=$(cd "$(dirname "$0")/../.." && pwd)
out="${FRAME_LOAD_OUT:-$root/build/frame_load}"
args="${FRAME_LOAD_ARGS:-}"

# read the options
counter=""
while [ $# -gt 0 ]; do
  case "$1" in
    --counter)
      [ $# -ge 2 ] || { echo "$usage"; echo "FAIL frame_load_tb: --counter needs a path"; exit 1; }
      counter="$2"
      shift 2
      ;;
    --counter=*)
      counter="${1#--counter=}"
      shift
      ;;
    -h|--help)
      echo "$usage"
      exit 0
      ;;
    -*)
      echo "$usage"
      echo "FAIL frame_load_tb: unknown option $1"
      exit 1
      ;;
    *)
      break
      ;;
  esac
done
seeds="${*:-1 2 3 4}"

# pick the counter source
if [ -n "$counter" ]; then
  [ -f "$counter" ] || { echo "FAIL frame_load_tb: no counter source $counter"; exit 1; }
  counter="$(cd "$(dirname "$counter")" && pwd)/$(basename "$counter")"
else
  counter="$root/rtl/status_counters.sv"
fi
tag=$(printf '%s' "$counter" | cksum | cut -d' ' -f1)
mkdir -p "$out/obj_$tag"

# Rename another counter and wrap it in the stand-in with the ECO 2 port
# list. A counter without score_wait leaves the input unused.
sources="$counter"
defines=""
if [ "$counter" != "$root/rtl/status_counters.sv" ]; then
  renamed="$out/counter_$tag.sv"
  sed 's/^\([[:space:]]*module[[:space:]][[:space:]]*\)status_counters\([^[:alnum:]_]\|$\)/\1status_counters_under_test\2/' \
    "$counter" > "$renamed"
  grep -q "module[[:space:]][[:space:]]*status_counters_under_test" "$renamed" || {
    echo "FAIL frame_load_tb: no module status_counters in $counter"
    exit 1
  }
  if grep -q "score_wait" "$counter"; then
    defines="+define+COUNTER_HAS_SCORE_WAIT"
    echo "frame_load: $counter has score_wait, the adapter connects it"
  else
    echo "frame_load: $counter has no score_wait, the adapter leaves it unused"
  fi
  sources="$renamed $root/tests/unit/stand_ins/status_counters_adapter.sv"
fi

# compile
echo "frame_load: building $counter in $out/obj_$tag"
verilator --binary --timing --assert -j 4 \
  -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique $defines \
  --Mdir "$out/obj_$tag" -o frame_load_sim --top-module frame_load_tb \
  "$root/rtl/wfst_pkg.sv" $sources \
  "$root/tests/unit/frame_load_tb.sv" > "$out/build_$tag.log" 2>&1 || {
  tail -30 "$out/build_$tag.log"
  echo "FAIL frame_load_tb: build failed, see $out/build_$tag.log"
  exit 1
}

# run each seed
passed=""
failed=""
for seed in $seeds; do
  echo "frame_load: running seed $seed $args"
  log="$out/run_${tag}_$seed.log"
  timeout 900 "$out/obj_$tag/frame_load_sim" +seed="$seed" +verilator+rand+reset+2 $args 2>&1 | tee "$log"
  if grep -q "^PASS frame_load_tb" "$log"; then
    passed="$passed $seed"
  else
    grep -q "^FAIL frame_load_tb" "$log" || echo "frame_load: seed $seed ended with no result"
    failed="$failed $seed"
  fi
done

if [ -z "$failed" ]; then
  echo "PASS frame_load_tb: seeds$passed on $counter"
  exit 0
fi
echo "FAIL frame_load_tb: seeds$failed failed, seeds${passed:- none} passed, on $counter"
exit 1
