#!/usr/bin/env bash
# Builds the upset bench with Verilator and runs its cases: run.sh upset|ports|survivors [plusargs...]
# UPSET_RTL=DIR takes any RTL file found in DIR instead of its namesake in rtl/,
# UPSET_WORK=DIR moves the build and the logs out of build/upset.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
mode=${1:-upset}
shift || true
extra=("$@")
work=${UPSET_WORK:-build/upset}
source tests/kit_models.sh

fail() {
  echo "$mode FAIL: $*"
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"

# Build the bench into $1 from rtl/, with the files found in directory $2 instead
build() {
  local obj=$1
  local replace=$2
  local sources=(
    "${kit_models[@]}"
  )
  [ -z "$replace" ] || [ -d "$replace" ] || fail "no directory $replace"
  for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
    if [ -n "$replace" ] && [ -f "$replace/$(basename "$file")" ]; then
      echo "using $replace/$(basename "$file")"
      file=$replace/$(basename "$file")
    fi
    sources+=("$file")
  done
  sources+=(tb/pfb_tb_model.sv tb/pfb_tb_axi_check.sv tests/upset/pfb_port_check.sv tests/upset/pfb_upset_tb.sv)
  for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "missing $file"
  done
  mkdir -p "$obj"
  echo "building the bench in $obj"
  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
    -DFUNCTIONAL --Mdir "$obj" --top-module pfb_upset_tb "${sources[@]}" > "$obj.log" 2>&1 \
    || { tail -20 "$obj.log"; fail "the bench did not build"; }
}

# One simulation; its last line must be the bench's PASS line
run() {
  local name=$1
  shift
  local log=$work/$name.log
  $work/obj/Vpfb_upset_tb "$@" "${extra[@]}" > "$log" 2>&1 || true
  if grep -q '^UPSET PASS' "$log"; then
    echo "  $name: pass"
    return 0
  fi
  grep -E '^ERROR|^UPSET FAIL' "$log" | head -8 | sed 's/^/    /'
  echo "  $name: FAIL (see $log)"
  return 1
}

mkdir -p $work
failed=0
case $mode in
  upset)
    build $work/obj "${UPSET_RTL:-}"
    for inject in none mac sequencer queue_head queue_idle plan control toggle_high toggle_low scan_en \
        top_domains samples history slice_resets store_word store_write reset_split; do
      run "upset_$inject" +test=upset +inject=$inject || failed=$((failed + 1))
    done
    grep -h 'corrected' $work/upset_queue_idle.log | sed 's/^/  /' || true

    # A pulse on scan_en in functional mode must leave the stream exactly as it was
    quiet=$(grep -h '^SIGNATURE' $work/upset_none.log || true)
    pulsed=$(grep -h '^SIGNATURE' $work/upset_scan_en.log || true)
    if [ -z "$quiet" ] || [ "$quiet" != "$pulsed" ]; then
      echo "  scan_en: the output stream differs from the run without injection ($quiet, $pulsed)"
      failed=$((failed + 1))
    else
      echo "  scan_en: output stream identical to the run without injection"
    fi
    ;;
  ports)
    build $work/obj "${UPSET_RTL:-}"
    run ports +test=ports || failed=$((failed + 1))
    grep -h '^port check' $work/ports.log | sed 's/^/  /' || true
    ;;
  survivors)
    # Each mutant that the sign-off bench cannot see must fail its upset case
    list=$(python3 tests/upset/survivors.py list) || fail "no mutant list"
    [ -n "$list" ] || fail "empty mutant list"
    while read -r name inject; do
      python3 tests/upset/survivors.py write "$name" $work/rtl_$name || fail "mutant $name not written"
      build $work/obj_$name $work/rtl_$name
      log=$work/$name.log
      $work/obj_$name/Vpfb_upset_tb +test=upset +inject=$inject "${extra[@]}" > "$log" 2>&1 || true
      if grep -q '^UPSET FAIL' "$log" && ! grep -q '^UPSET PASS' "$log"; then
        echo "  $name: caught by $inject ($(grep -m1 '^ERROR' "$log" | cut -c1-100))"
      else
        echo "  $name: NOT caught by $inject (see $log)"
        failed=$((failed + 1))
      fi
    done <<< "$list"
    ;;
  *)
    fail "unknown mode $mode"
    ;;
esac

if [ $failed -ne 0 ]; then
  echo "$mode FAIL: $failed runs failed"
  exit 1
fi
echo "$mode PASS"
